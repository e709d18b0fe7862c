kind = "block"
kit = "asap7"

# twice the planned 26,000 instances
cells = 52000

[limits]
# The clock-tree bar of 2% at 1.25 times power-virus power is 1.6% at the power-virus
# power. Every tile cell is held to it, clock cells or not, so the tile grid takes 0.6%
# and the cluster grid 1.0%, and their sum also meets the 3% bar of every other cell.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the 2:1 tile at 52% utilization, frozen at 132.84 x 66.42 um
[[goal]]
figure = "die_area_um2"
max = 8900
