# ------------------------------------------------------------------
# shift.sdc : scan-shift constraints of cluster_splitter
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk     -period 50.0   [get_ports clk]
create_clock -name reg_clk -period 50.0   [get_ports reg_clk]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Scan test: test mode is on. The shift enables are left free, so that this
# mode times both the shift and the capture cycle, and each enable against
# its input budget on the clock of its own domain.
set_case_analysis 1 [get_ports scan_mode]

# ==================================================================
# Drivers, loads and derates
# ==================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAM views allow 0.04 ns of slew on address and mask pins, which no
# cell of the kit can drive. Those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Cluster input (west)
set cluster_inputs [get_ports {cl_valid cl_last cl_data[*]}]
set_input_delay  {*}$core_clock -max 5.0 $cluster_inputs
set_input_delay  {*}$core_clock -min 0.1 $cluster_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports cl_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports cl_ready]

# Seed input (north)
set seed_inputs [get_ports {sd_valid sd_data[*]}]
set_input_delay  {*}$core_clock -max 6.2 $seed_inputs
set_input_delay  {*}$core_clock -min 0.1 $seed_inputs
set_output_delay {*}$core_clock -max 6.2 [get_ports sd_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sd_ready]

# Piece output (east)
set piece_outputs [get_ports {pc_valid pc_data[*]}]
set_output_delay {*}$core_clock -max 5.6 $piece_outputs
set_output_delay {*}$core_clock -min 0.0 $piece_outputs
set_input_delay  {*}$core_clock -max 5.6 [get_ports pc_ready]
set_input_delay  {*}$core_clock -min 0.1 [get_ports pc_ready]

# Register port (south)
set register_inputs  [get_ports {rg_req rg_write rg_addr[*] rg_wdata[*]}]
set register_outputs [get_ports {rg_ack rg_rdata[*]}]
set_input_delay  {*}$register_clock -max 20.0 $register_inputs
set_input_delay  {*}$register_clock -min 0.1  $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# Test (south); chain 7 holds the reg_clk registers. Each shift enable
# reaches the SE pins of its own domain alone: scan_en those of chains 0
# to 6, scan_en_reg those of chain 7.
set core_scan_inputs      [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_inputs  [get_ports {scan_en_reg scan_in[7]}]
set register_scan_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$core_clock     -max 20.0 $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0.1  $core_scan_inputs
set_output_delay {*}$core_clock     -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock     -min 0.0  $core_scan_outputs
set_input_delay  {*}$register_clock -max 20.0 $register_scan_inputs
set_input_delay  {*}$register_clock -min 0.1  $register_scan_inputs
set_output_delay {*}$register_clock -max 20.0 $register_scan_outputs
set_output_delay {*}$register_clock -min 0.0  $register_scan_outputs

# ==================================================================
# Asynchronous inputs and clock crossings
# ==================================================================

# Resets assert asynchronously and are released through synchronizers, so
# the assertion is bounded to one core period and needs no hold check. The
# bound counts from the port, not from the registers' clock arrival.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The clk and reg_clk domains meet only at the register handshake and the
# reset synchronizers. Each crossing is bounded to one core period so that a
# synchronizer sees a fresh level within a cycle, and has no hold relation.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
