# ============================================================================
# kannur_csb.toml  Sign-off configuration of the full outline
# ============================================================================

include = "signoff/kannur_csb.limits.toml"
design  = "design.json"
patience = 4

# The layout can be pointed at an earlier stage while working, for example
# -D layout=3_place
[vars]
results = "build/flow/results/asap7/kannur_csb/full"
layout  = "6_final"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$layout.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/kannur_csb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kannur_csb.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request", "u_regport.done"]
reason = "request and done levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously into the two-flop reset synchronizers of each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.pin_we", "u_regport.pin_addr", "u_regport.pin_wdata"]
reason = "command held stable by the four-phase handshake; the core captures it when the synchronized request first rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.read_hold"]
reason = "read data held from the core's serve edge until the next request; clk_reg takes it when the synchronized done rises"

# ----------------------------------------------------------------------------
# Ports that the locked limits leave out
# ----------------------------------------------------------------------------
# Scan ports in mission mode, on the clock of their chain, at 40% of its period
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 1.6]
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.3764]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3764]
load_ff   = 5

# Clocks, resets and scan enable: driver only, since the resets are bounded by
# set_max_delay and scan enable is held by case analysis
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# Shift mode keeps the mission budgets on the functional ports and gives the
# scan ports 40% of the 10 ns shift period
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "gmp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tx_*"
modes     = ["shift"]
output_ns = [0.0, 0.52]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
