# ============================================================================
# kannur_csb_reduced.toml  Sign-off configuration of the reduced outline
# ============================================================================

include = "signoff/kannur_csb.limits.toml"
design  = "design.json"
patience = 4

# The layout can be pointed at an earlier stage while working, for example
# -D layout=3_place. The full outline's results give the frozen start, its
# final layout unless full_layout names another stage's database (pins and
# ports are fixed at the floorplan, so any stage from placement on holds the
# same ports and pin order; a start before scan stitching does not).
[vars]
results     = "build/flow/results/asap7/kannur_csb/reduced"
full        = "build/flow/results/asap7/kannur_csb/full_eco"
full_layout = "6_final"
layout      = "6_final"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$layout.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The reduced outline starts from the full outline's routed layout. Its logic
# may differ only by repair buffering and sizing, its ports stay the same, and
# every pin keeps its edge and its place in the order along it.
#
# Left out, each for a reason:
#   pins         South pins rise by the 8.64 um strip, so their shapes move.
#                West, north and east pins keep their exact boxes, which
#                'make pin-compare' holds them to.
#   outline      Die and core lose the strip along the south edge.
#   netlist      Placement-driven repair adds, removes and sizes buffers.
#   clock_tree   The tree is built again for the new placement.
#   placement    Cells are placed again in the smaller core.
#   base_layers  Placement and routing are redone, so no layer is kept.
[frozen]
start = "$full/$full_layout.odb"
keep  = ["logic", "ports", "pin_order"]

# ----------------------------------------------------------------------------
# Targets of the reduced outline
# ----------------------------------------------------------------------------
# 322.92 x 152.82 um is 49,348.63 um2, rounded up here as the full outline's
# locked goal is. This goal stands beside the locked one, and both are judged.
# Utilization at the floorplan is held by the project's floorplan check in the
# same make run: 51% scaled by the full outline's free area over the reduced
# one's, about 54.3% of the core less the keep-out.
[[goal]]
figure = "die_area_um2"
max    = 49349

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
reason = "scan chains are stitched before global placement"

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
