# ------------------------------------------------------------------
# report_timing.tcl : slack of a placed database at both corners
# ------------------------------------------------------------------

set root    [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set stage   $::env(STAGE)
set kit     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams   [glob $root/build/platform/*.lib]

define_corners slow fast
foreach lib [concat $kit/sky130_fd_sc_hd__ss_100C_1v60.lib $srams] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib $srams] {
    read_liberty -corner fast $lib
}
read_db  $results/$stage.odb
read_sdc $root/flow/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Summary
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Worst setup paths by group, and the worst hold path
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
