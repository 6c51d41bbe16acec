# ------------------------------------------------------------------
# scan_enable_paths.tcl : worst paths of each shift enable in mode shift
# ------------------------------------------------------------------

# A report, not a check: on a sign-off output folder (SO), at one corner
# (CORNER, a Liberty corner name such as ss_100C_1v60), the worst setup and
# hold path from scan_en and scan_en_reg, and how many endpoints each
# reaches in each clock domain. ROOT is the repository.
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__${corner}.lib
foreach l [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/*_TT_1p8V_25C.lib] { read_liberty $l }
read_db $::env(SO)/layout/final.odb
read_spef $::env(SO)/parasitics/${corner}.spef
set ::clock_tree_built 1
read_sdc $::env(ROOT)/flow/constraints/shift.sdc
foreach port {scan_en scan_en_reg} {
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    foreach p $paths {
      puts [format "RESULT %s %s %s endpoint %s slack %.3f" $corner $port $side [get_full_name [$p pin]] [expr {[$p slack] * 1e9}]]
    }
  }
  foreach clk {clk reg_clk} {
    set n [llength [find_timing_paths -from [get_ports $port] -to [get_clocks $clk] -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
    puts "RESULT $corner $port endpoints on $clk: $n"
  }
}
