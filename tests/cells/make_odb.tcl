# ---------------------------------------------------------------------------
# make_odb.tcl : test database from a hand-written netlist
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

read_verilog $::env(NETLIST)
link_design $::env(TOP)
write_db $::env(DATABASE)
