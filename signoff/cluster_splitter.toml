# ------------------------------------------------------------------
# cluster_splitter.toml : sign-off configuration of the block
# ------------------------------------------------------------------

include = ["signoff/cluster_splitter.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# The flow variant whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/cluster_splitter/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/cluster_splitter/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/cluster_splitter/$variant/6_final.gds"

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
# Constant outputs and unread inputs
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pc_data[0]", "pc_data[1]", "pc_data[2]", "pc_data[3]", "pc_data[4]", "pc_data[5]", "pc_data[6]", "pc_data[19]"]
reason = "bits 6 to 0 are reserved in every output word; bit 19 is reserved in cluster and event-end words and is bit 12 of the column sum, which cannot exceed 3,360 (64 pixels of charge 15 at offsets up to 7)"

[[allow]]
what   = "constant_output"
names  = ["rg_rdata[19]", "rg_rdata[21]", "rg_rdata[23]", "rg_rdata[26]", "rg_rdata[27]", "rg_rdata[28]", "rg_rdata[29]", "rg_rdata[31]"]
reason = "no register has these bits: they are 0 in the ID value 0x435350 and unused in every other register of the map"

[[allow]]
what   = "unread_input"
names  = ["rg_wdata[4]", "rg_wdata[5]", "rg_wdata[6]", "rg_wdata[7]", "rg_wdata[8]", "rg_wdata[9]", "rg_wdata[10]", "rg_wdata[11]", "rg_wdata[12]", "rg_wdata[13]", "rg_wdata[14]", "rg_wdata[15]", "rg_wdata[16]", "rg_wdata[17]", "rg_wdata[18]", "rg_wdata[19]", "rg_wdata[20]", "rg_wdata[21]", "rg_wdata[22]", "rg_wdata[23]", "rg_wdata[24]", "rg_wdata[25]", "rg_wdata[26]", "rg_wdata[27]", "rg_wdata[28]", "rg_wdata[29]", "rg_wdata[30]", "rg_wdata[31]"]
reason = "every writable register holds at most four bits, and a write of any value clears a counter"

[[retimed]]
registers = ["g_engine[0].u_engine.u_piece_sums.select*"]
reason    = "synthesis merges the one-hot piece select with its three-bit code, so the netlist keeps fewer select registers under other encodings"

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request_level", "u_registers.core_acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, two flip-flops each"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes  = ["func"]
reason = "register reset asserts asynchronously and is released through its own two-flop synchronizer"

# In mode shift (scan_mode = 1) each reset bypasses its synchronizer and
# reaches its registers from the pin (reset_sync.sv), so that the tester
# controls it; the functional release through two flip-flops is judged in
# mode func above
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test mode drives every reset from its pin; the tester asserts and releases it with the clocks held"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2", "u_reg_reset.stage2"]
reason = "each domain's reset enters the other domain through a two-flop synchronizer and clears the handshake there"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.hold_address", "u_registers.hold_write", "u_registers.hold_data"]
reason = "address, direction and write data are held while the request level crosses and are read only after it"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_hold"]
reason = "read data is held before the acknowledge level rises and is taken into rg_rdata only after it crosses"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_en_reg = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched by location after global placement"

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

# A seed that loads into a window of 16 entries fills the last place of the
# momentum list from the wrong place
[[fault]]
patch = "tests/faults/rank_order_last.patch"
fails = "bench:run/test=limits"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
