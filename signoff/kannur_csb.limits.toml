# Kannur-CSB sign-off limits, from the specification's targets

kind = "block"
kit  = "asap7"

# about 50,000 cells planned; the ceiling is twice that estimate
cells = 100000

[limits]
ir_drop_pct = 3.0                     # static drop on each rail

[power]
macro_mw.fakeregfile_128x64 = 3.0     # counted for each SRAM macro
macro_mw.fakeregfile_64x64  = 3.0

[routing]
top_layer        = "M7"               # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power

[timing]
max_delay_ns = 0.941                  # crossings and asynchronous inputs, one core period

# Clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941                # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0                  # 250 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Ingress and GMP counts, west, from the abutting demapper
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.380]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "gmp_*"
modes    = ["func"]
input_ns = [0.0, 0.380]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Egress, east, to the client framers
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Phase codes, south, to the transmit synthesizers
[[timing.port]]
name      = "tx_*"
modes     = ["func"]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Register port, north, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Throughput: one client turn per cycle, and a full 200G port (23.53 bytes a cycle at 1.0625 GHz)
[[goal]]
figure = "bench_turns_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_egress_bytes_per_kcycle"
min    = 23530

# Outline fixed at RTL freeze: 322.92 x 161.46 um, about 2:1, from 51% starting
# utilization of the core less the keep-out. The reduced outline lies inside it.
[[goal]]
figure = "die_area_um2"
max    = 52140
