# Mudminnow-SMAP chain partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size, twice the partition's estimate of 15,000 cells
cells = 30000

# static IR drop, the partition's share of 3% per rail
[limits]
ir_drop_pct = 1.5

# Metal1 to TopMetal1, grid on Metal5 and TopMetal1
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, functional mode: closed at 6.25 ns as margin over the 137.5 MHz
# (7.27 ns) at which the block must run, since its slot timeline in cycles
# gives the 802.11n symbol and sample timing at that clock alone
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# outline at 53% starting utilization, about 1:1.3 tall (912.5 x 1,190.7 um
# in release 2.0, 934.08 x 1,217.16 um in release 2.1 with the memory
# self-test); about 925 x 1,205 um holds 243,500 um2 of cells at 53%
[[goal]]
figure = "die_area_um2"
max = 1115000
