# ------------------------------------------------------------------
# cluster_splitter.limits.toml : sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000                      # ceiling, twice the planned 38,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
max_delay_ns = 12.475              # register handshake and reset inputs

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.475            # 80.16 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0              # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.37]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = ["cl_*"]
modes     = ["func", "shift"]
input_ns  = [0.1, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["sd_*"]
modes     = ["func", "shift"]
input_ns  = [0.1, 6.2]             # far neighbor
output_ns = [0.0, 6.2]

[[timing.port]]
name      = ["pc_*"]
modes     = ["func", "shift"]
input_ns  = [0.1, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = ["rg_*"]
modes     = ["func", "shift"]
input_ns  = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.1, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

[[goal]]
figure = "engine_cycles_per_cluster"   # one cluster every 32/N cycles
value  = "bench_cluster_interval_cycles * bench_split_engines"
max    = 32

[[goal]]
figure = "bench_latency_cycles"        # last cluster word in to first piece out
max    = 44

# The same with up to 16 seeds of earlier modules queued ahead in an idle
# block: they compete with nothing, so they are not contention
[[goal]]
figure = "bench_seeds_ahead_latency_cycles"
max    = 44

# The same for the first window of a module whose later windows' seeds are
# queued as well (up to 16 seeds of the module), with up to 16 seeds of
# earlier modules ahead: they compete with nothing either
[[goal]]
figure = "bench_module_windows_latency_cycles"
max    = 44

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 45% starting utilization of the frozen one-engine netlist: 1.898 mm2 of
# SRAM, about 0.293 mm2 of cells after the scan swap and 0.052 mm2 of taps
# give a 4.98 mm2 core (2,734 x 1,823 um at 3:2) and, with 10 um margins,
# a 5.08 mm2 die
[[goal]]
figure = "die_area_um2"
max    = 5.10e6
