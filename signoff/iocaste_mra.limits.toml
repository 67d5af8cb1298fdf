# Iocaste-MRA: limits from the statement of work (long-life grade, ASAP7, 1.0 GHz)
kind = "block"
kit = "asap7"
# planned size: about 50,000 placed standard cells
cells = 50000

[limits]
ir_drop_pct = 3
# 40 ps on clock nets
clock_slew_ps = 40

[routing]
# signals on M1 to M7, power alone on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

[power]
# assumed macro power for the static drop
macro_mw = { fakeregfile_128x64 = 1.2, fakeram_256x128 = 2.5, fakeram7_256x32 = 0.8 }

[timing]
# 75 ps on data nets
max_slew_ns = 0.075

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# descriptor input, north edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# per-descriptor completion, south edge
[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# membership join and leave stream, east edge
[[timing.port]]
name = "memb_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite on hclk, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# sustained counter updates per cycle on uniformly spread counters,
# printed by the workload run as 'FIGURE updates_per_cycle N'
[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

# outline fixed at RTL freeze: 5:1 at 52% starting utilization,
# die 81.486 x 407.430 um
[[goal]]
figure = "die_area_um2"
max = 33200
