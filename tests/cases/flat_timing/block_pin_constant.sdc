source tests/cases/flat_timing/small_cluster.sdc

# a constant on a tile instance's own clock pin, as the cluster's shift constraints put
# one on each tile's scan_en pin for the tile's timing view: read flat it is left out,
# and every register keeps its clock
set_case_analysis 0 [get_pins {g_tile[0].u_tile/clk}]
