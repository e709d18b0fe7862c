# timing repair margins, in ps
# Hold keeps 10 ps: with 30 ps the tree stage found 3,537 endpoints to mend, mostly scan
# inputs of the top, and stopped at the buffer limit (RSZ-0060).
set eco_setup_margin 20
set eco_hold_margin 10
# The tiles alone take 78% of the core, so 85% leaves the top's own cells at most about
# half of the spine rows.
set eco_max_utilization 85
