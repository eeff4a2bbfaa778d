# Mudminnow-SMAP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic, twice its estimate of 11,000 cells
cells = 22000

# static IR drop, the top's share of 3% per rail
[limits]
ir_drop_pct = 1.5

# signals up to TopMetal1, TopMetal2 for power only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, functional mode: closed at 6.25 ns as margin over the 137.5 MHz
# (7.27 ns) at which the block must run, since its slot timeline in cycles
# gives the 802.11n symbol and sample timing at that clock alone
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# point port
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# matrix port
[[timing.port]]
name = "mat_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# sample outputs of the four chains
[[timing.port]]
name = "smp*"
modes = ["func"]
output_ns = [0.0, 2.9]

# receive front end feedthrough
[[timing.port]]
name = "rxf_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained symbol period, 40 MHz, short guard interval, four streams
[[goal]]
figure = "bench_symbol_cycles"
max = 495

# last point of a symbol in to its first sample out
[[goal]]
figure = "bench_latency_cycles"
max = 1000

# outline of the assembly: four partitions in a row with channels of at most
# 20 um, under the stream-bank strip, about 2.5:1 (3,800 x 1,510 um in
# release 2.0, 3,926 x 1,536 um in release 2.1). Partitions at their goal of
# 1,115,000 um2 and 1:1.3 (about 925 x 1,205 um) give about 3,890 x 1,524 um
# with release 2.1's channels, strip, columns and sample band; the top's own
# floorplan gives up the rest.
[[goal]]
figure = "die_area_um2"
max = 5870000
