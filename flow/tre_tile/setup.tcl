# floorplan
set floorplan_utilization 0.52
# The core is sized for the routed layout: the clock tree, hold buffers and repair added
# 13.5% to the synthesized cell area in the run that first routed the tile (3,797 um2 after
# synthesis, 4,308.6 um2 after global route), so the placed design sits near 46% and the
# routed one near 52%. Run E, on 1.135, ended at 52.48% (15.1% growth); the margins of the
# global-route repair (flow/tre_tile/eco.tcl) add about 1% more, so 1.16.
set floorplan_growth 1.16
set floorplan_aspect 2.0
set floorplan_pin_depth 0.6
set floorplan_pin_layers {M5 M3}
set floorplan_pin_end_margin 1.0
# taps 25 um apart keep every cell within the 30 um tap distance
set floorplan_tap_spacing 25
set floorplan_guide_density 0.5

# south edge, west to east, each bus in bit order
set floorplan_pin_order {
  cap_data cap_valid cap_ready
  instr_data instr_valid instr_credit
  clk rst_n
  res_data res_valid res_ready
  cfg_enable stat_bundle stat_stall stat_cap_row stat_res_word stat_error
  scan_en scan_in scan_out
}

# routing layers
set level_signal_layers M2-M6
set level_clock_layers M4-M6

# placement
set place_density 0.56
# The first routed tile kept 10,071 detailed-route markers after two passes, 90% of them in
# the crossbar and window block at the centre (x 40 to 120 um, y 30 to 60 um), which the
# timing-driven placer had packed to the density target.
set place_routability_driven 1
set place_scan_chains 2
