# timing repair margins, in ps
# Hold keeps 30 ps at global route, because the extracted routed cluster read the paths
# from the capture ports 20 ps worse than the estimate that the repair had worked from.
set eco_setup_margin 20
set eco_hold_margin 30
# The tiles alone take 78% of the core, so 85% leaves the top's own cells at most about
# half of the spine rows.
set eco_max_utilization 85
