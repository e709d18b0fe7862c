# scan flops
swap_scan_flops scan_en

# outline
# The core is sized from the cell area with the scan flops in and the growth that the
# flow adds after synthesis, at the planned utilization.
# It starts four rows above the south edge, so that no cell or strap sits under the pins,
# and two rows inside the other edges, so that no rail reaches the edge and becomes a pin.
set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $kit_site] ne "NULL"} {
    set site [$library findSite $kit_site]
  }
}
set row_height [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]
set pin_margin [expr {4 * $row_height}]
set edge_margin [expr {2 * $row_height}]
set synthesized_area [cell_area [$block getInsts]]
set core_area [expr {$synthesized_area * $floorplan_growth / $floorplan_utilization}]
set height [expr {floor(sqrt($core_area / $floorplan_aspect) / $row_height) * $row_height}]
while {($floorplan_aspect * $height - 2 * $edge_margin) * ($height - $pin_margin - $edge_margin) < $core_area} {
  set height [expr {$height + $row_height}]
}
set width [expr {$floorplan_aspect * $height}]
utl::info FLW 20 [format "cell area %.1f um2, outline %.3f x %.3f um" $synthesized_area $width $height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $edge_margin $pin_margin [expr {$width - $edge_margin}] [expr {$height - $edge_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# south edge pins
# Pins are spread evenly, alternate between M5 and M3, and sit on their layer's tracks.
set pins {}
foreach group $floorplan_pin_order {
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $group} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit] && $base eq $group} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 21 "no port matches the pin group $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
set signal_ports [lmap term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  $term getName
}]
if {[llength $pins] != [llength $signal_ports]} {
  utl::error FLW 22 "the pin order names [llength $pins] of [llength $signal_ports] signal ports"
}

set step [expr {($width - 2 * $floorplan_pin_end_margin) / ([llength $pins] - 1)}]
set pin_x {}
set index 0
foreach pin $pins {
  set layer [lindex $floorplan_pin_layers [expr {$index % 2}]]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set offset [lindex $tracks 0]
  set grid [expr {[lindex $tracks 1] - $offset}]
  set target [ord::microns_to_dbu [expr {$floorplan_pin_end_margin + $index * $step}]]
  set centre [expr {$offset + round(($target - $offset) / double($grid)) * $grid}]
  set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  place_pin -pin_name $pin -layer $layer \
    -location [list [ord::dbu_to_microns $centre] [expr {$floorplan_pin_depth / 2}]] \
    -pin_size [list $pin_width $floorplan_pin_depth] -placed_status
  dict set pin_x $pin [ord::dbu_to_microns $centre]
  incr index
}

# taps and end caps
tapcell -distance $floorplan_tap_spacing \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell

# power grid
# M1 and M2 rails on every row, M5 straps across the rows and M6 straps over them, which are
# also the tile's supply pins for the cluster's M7 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# placement guides, from the data flow
# The transpose array takes the west end behind the capture pins, the queue and decode
# registers a band along the instruction pins, egress the same band behind the result
# pins, and the window, crossbar and LUT units the centre above them, which is left the
# rest of the core because most repair buffers land there. The south-east corner is left
# to the cells of the top. The guides hold their cells during global placement only, and
# each is one rectangle, since the placer spreads a region over its bounding box.
proc pin_span {pattern} {
  global pin_x
  set xs [dict values [dict filter $pin_x key $pattern]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc guide_area {patterns} {
  global floorplan_guide_density
  set insts [lmap cell [get_cells $patterns] { sta::sta_to_db_inst $cell }]
  return [expr {[cell_area $insts] / $floorplan_guide_density}]
}

set transpose_cells {transpose.* capture_port.*}
set decode_cells {queue.* decode.* port_data* port_valid*}
set egress_cells {egress.*}
set centre_cells {window.* crossbar.* gen_lut*}

set west $edge_margin
set east [expr {$width - $edge_margin}]
set bottom $pin_margin
set top [expr {$height - $edge_margin}]
lassign [pin_span cap_*] - capture_east
lassign [pin_span res_*] result_west result_east
set transpose_east [expr {max($capture_east, $west + [guide_area $transpose_cells] / ($top - $bottom))}]
set band_top [expr {$bottom + [guide_area $decode_cells] / ($result_west - $transpose_east)}]

create_guide transpose [list $west $bottom $transpose_east $top] $transpose_cells
create_guide decode [list $transpose_east $bottom $result_west $band_top] $decode_cells
create_guide egress [list $result_west $bottom $result_east $band_top] $egress_cells
create_guide centre [list $transpose_east $band_top $east $top] $centre_cells
