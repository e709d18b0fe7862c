source tests/cases/flat_timing/small_cluster.sdc

# a constant on the input of one tile's clock buffer, a leaf pin: its register gets no clock
set_case_analysis 0 [get_pins {g_tile[0].u_tile/first_clock_buffer/A}]
