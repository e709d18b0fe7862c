# timing repair margins, in ps
# Setup keeps some margin at placement for the clock tree and routing to use. Hold keeps
# 10 ps because flat timing of the cluster reads hold inside a tile a few ps worse than
# the tile's own run.
set eco_setup_margin 20
set eco_hold_margin 10
set eco_max_utilization 70
