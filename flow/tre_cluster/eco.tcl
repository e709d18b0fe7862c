# timing repair margins, in ps
set eco_setup_margin 20
set eco_hold_margin 10
set eco_max_utilization 70
