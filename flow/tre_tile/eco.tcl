# timing repair margins, in ps
# Setup keeps some margin at placement for the clock tree and routing to use. Hold keeps
# 10 ps because flat timing of the cluster reads hold inside a tile a few ps worse than
# the tile's own run.
set eco_setup_margin 20
set eco_hold_margin 10
set eco_max_utilization 70
# Global route repairs with a margin for the routed wires. On run E the global-route
# estimate read the worst crossbar input's slew at 300 ps at SS where the extracted layout
# gave 388 ps (4,656 pins over the 320 ps limit), and setup +21.3 ps where sign-off read
# -26.8 ps; a 25% slew and capacitance margin and a 40 ps setup margin cover those gaps.
set eco_grt_slew_margin 25
set eco_grt_setup_margin 40
