source flow/lib/kit.tcl
source flow/lib/scan.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/route

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs {LVT}] {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design tre_cluster

source flow/tre_cluster/floorplan.tcl

# the top's own cells, with the tiles fixed
global_placement -density 0.6 -pad_left 1 -pad_right 1
detailed_placement
check_placement

# where the top's cells went
set spine_cells 0
set other_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    incr spine_cells
  } else {
    incr other_cells
  }
}
puts "top cells: $spine_cells in the spine, $other_cells in the west block and channels"

# top routes M2 to M7 with the kit's stock adjustment. M8 is in the router's range at
# no capacity: with M7 as its top layer, the global router takes M7 over a block that
# obstructs M6 as unreachable and removes it, which leaves the south nets no way across
# the bottom tiles.
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
global_route -guide_file $build_dir/route/route.guide \
  -congestion_report_file $build_dir/route/congestion.rpt -allow_congestion -verbose

# spine track use: nets whose guides cross a north-south cut of the spine on a
# west-to-east layer, against the tracks of that layer in the spine
set horizontal {M2 M4 M6}
set cuts {}
for {set x [expr {$first_column + $tile_width / 2}]} {$x < [[$block getDieArea] xMax]} {incr x [microns 10.0]} {
  lappend cuts $x
}
set guide [open $build_dir/route/route.guide]
set crossings [dict create]
while {[gets $guide line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    set counted [dict create]
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line low_x low_y high_x high_y layer
  if {$layer ni $horizontal || $high_y <= $spine_bottom || $low_y >= $spine_top} {
    continue
  }
  foreach x $cuts {
    if {$low_x < $x && $high_x > $x && ![dict exists $counted $x,$layer]} {
      dict set counted $x,$layer 1
      dict incr crossings $x,$layer
    }
  }
}
close $guide

set report [open $build_dir/route/spine_cut.rpt w]
foreach layer $horizontal {
  set tracks [expr {$spine_height / [[$tech findLayer $layer] getPitch]}]
  set worst 0
  set worst_x 0
  foreach x $cuts {
    set count 0
    if {[dict exists $crossings $x,$layer]} {
      set count [dict get $crossings $x,$layer]
    }
    if {$count > $worst} {
      set worst $count
      set worst_x $x
    }
  }
  set line [format "%s: at most %d nets cross the spine (at x = %.1f um) on %d tracks, %.0f%%" \
    $layer $worst [expr {$worst_x / double($dbu)}] $tracks [expr {100.0 * $worst / $tracks}]]
  puts $line
  puts $report $line
}
set line "cuts every 10 um from [expr {[lindex $cuts 0] / double($dbu)}] um"
foreach x $cuts {
  set total 0
  foreach layer $horizontal {
    if {[dict exists $crossings $x,$layer]} {
      incr total [dict get $crossings $x,$layer]
    }
  }
  append line [format " %d" $total]
}
puts $line
puts $report $line
close $report

write_db $build_dir/route/route_early.odb
