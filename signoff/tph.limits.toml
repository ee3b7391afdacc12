# Sumbawa-TPH sign-off limits, taken from the specification's targets.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup at SS, hold at FF too.
kind = "block"
kit = "asap7"

# planned size: 48,000 instances estimated; the ceiling is twice that
cells = 96000

[limits]
# 3% per rail at 1.25 times the functional peak; static drop is linear in
# current, so the drop at the workload's own power must stay within 3 / 1.25
ir_drop_pct = 2.4

[routing]
# signal routing on M1-M7, M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

# clocks: the first entry that matches binds, so the test-mode clocks come first.
# Speed grade of release 3.0: the core clock at 1.1 GHz in func and at-speed
# capture, the AXI clock divided by two from it. In shift the tester drives the
# core clock at 1.0 GHz, so the four shift clocks stay at 250 MHz, 1 ns apart.
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ports: the first entry that matches binds. The external delays are the
# specification's, kept in ns at the faster grade: the paths outside the
# block do not get shorter with the clock.
# ingress from the transaction layer, west edge
[[timing.port]]
name = "tl_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# credit return, east edge
[[timing.port]]
name = "cr_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# egress data, east edge
[[timing.port]]
name = "eg_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# queue read port, north edge
[[timing.port]]
name = "qr_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite on the divided clock, north edge
[[timing.port]]
name = "s_axil_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan data on the four shift clocks, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, printed by the bench's workload run
[[goal]]
figure = "bench_full_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_partial_lines_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 1.2 tall by 1 wide at 54% utilization of the
# scan-inserted netlist, die 187.812 x 225.450 um
[[goal]]
figure = "die_area_um2"
min = 42300
max = 42400

# power at TT on the peak window of the workload run, run at the 1.1 GHz
# period (sign-off runs the workload at the SDC's period); the SRAMs at the
# specification's estimates of one access per cycle, scaled from 1.0 GHz by
# 1.1, added to macro views without power groups
[power]
macro_mw.fakeram_256x128 = 4.4
macro_mw.fakeram7_256x32 = 1.65
macro_mw.fakeram7_256x34 = 1.65
workload = "+test=workload +seed=1 +period_ns=0.909"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# standard-cell power, the SRAM estimates apart: release 2.0's bar of 41.5 mW
# at 1.0 GHz held as energy per cycle (41.5 pJ), so 45.6 mW at 1.1 GHz
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 45.6
