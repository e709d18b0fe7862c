# timing repair margins, in ps
# Hold keeps 10 ps: with 30 ps the tree stage found 3,537 endpoints to mend, mostly scan
# inputs of the top, and stopped at the buffer limit (RSZ-0060).
set eco_setup_margin 20
set eco_hold_margin 10
# The tiles alone take 78% of the core, so 85% leaves the top's own cells at most about
# half of the spine rows.
set eco_max_utilization 85
# Global route repairs with a margin for the routed wires. On cluster run 2 sign-off found
# 24 status-block pins over the 320 ps slew limit and setup -29.4 ps at SS on the reset
# fan-out, which global route had read as met; a 25% slew and capacitance margin and a
# 40 ps setup margin cover those gaps.
set eco_grt_slew_margin 25
set eco_grt_setup_margin 40
