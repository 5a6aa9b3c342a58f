# Countdown issue scheduler (isq): the specification's limits.
# ASAP7, one flat level. Corners are the kit's SS, TT and FF.

kind = "block"
kit = "asap7"
cells = 150000                         # planned size after trial synthesis; sign-off bars 1.5 times it

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M7"                       # signals on M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5       # wheel macros, for IR
macro_mw.fakeregfile_32x46 = 0.8       # ready-time table macros, for IR

# Clocks: core 850 MHz and ring 100 MHz in func; both at 100 MHz in shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in func, against the mean clock arrival at the registers.
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.470]                # rename, adjacent
output_ns = [0.0, 0.470]               # disp_ready back to rename

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.640]                # load unit, across the cluster

[[timing.port]]
name = "kill_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.590]               # execution ports

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift at 100 MHz: every port at 40% of the period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every port and mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latencies, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_gops"                  # sustained issue rate, G ops/s, no bank conflicts
min = 3.4

[[goal]]
figure = "bench_issue_latency"         # worst dispatch-in to issue-out, ready operands, cycles
max = 8

[[goal]]
figure = "bench_kill_latency"          # worst miss-in to kill-out, cycles
max = 4

# Outline: 3:2 at 48% starting utilization, fixed at RTL freeze. Ceiling at
# the frozen die of 266.544 x 179.280 um (47,786.0 um2).
[[goal]]
figure = "die_area_um2"
max = 47786.1
