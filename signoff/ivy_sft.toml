# ==============================================================================
# ivy_sft.toml : sign-off configuration of the flow table
# ==============================================================================

include = "signoff/ivy_sft.limits.toml"
design  = "design.json"

# A whole run shares the machine among every check, and the rtl check's
# register pairing then takes up to 40 minutes, against 2 to 12 alone
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------
[vars]
flow = "build/flow"                 # the flow's output folder; -D flow=... for another build

[files]
synth = "build/flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/ivy_sft_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ivy_sft_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, drivers and loads
# ------------------------------------------------------------------------------
[[timing.port]]
name    = "*"                       # chip-level repeater on every input, a neighbour's input on every output
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = "rst_*"
modes     = ["func"]                # times the asynchronous assertion: the reset stages and the clear of the link outputs
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]                # not sampled in this mode, so the link budgets serve
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["desc_*", "dec_*", "reg_*", "rst_*", "scan_in*", "scan_out*"]
modes     = ["shift"]               # one tester timing set at 100 MHz
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q"]
reason = "register request level, clk_reg to clk_core, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.acknowledge_q"]
reason = "core acknowledge level, clk_core to clk_reg, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write_q", "u_reg_port.request_address_q", "u_reg_port.request_data_q"]
reason = "held under the request level and captured once, when the synchronized request first reads high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.read_data_q"]
reason = "held until the request falls and captured when the synchronized acknowledge reads high"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer of each clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are built in the layout, and the RTL ties scan_out low"
