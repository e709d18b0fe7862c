kind = "block"
kit = "asap7"

# twice the planned 26,000 instances
cells = 52000

[limits]
# the 3% limit holds at 1.25 times power-virus power, so 2.4% at the power-virus power,
# of which the tile takes 1.0% (0.2% at its clock-tree cells) and the cluster grid 1.4%
ir_drop_pct = 1.0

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
