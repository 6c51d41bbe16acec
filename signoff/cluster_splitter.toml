# ------------------------------------------------------------------
# cluster_splitter.toml : sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/cluster_splitter.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/cluster_splitter/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/cluster_splitter/base/6_final.odb"
gds   = "build/flow/results/sky130hd/cluster_splitter/base/6_final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# LEF copies carry antenna gate area on the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Timing cases
# ------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no cell of the kit meets; the SDC holds them to its own max transition"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched by location after global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
