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
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched by location after global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
