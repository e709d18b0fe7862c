source flow/lib/openroad.tcl
source flow/$level/setup.tcl

read_db $build_dir/6_final.odb

# west pins short of the supply via pads
# The west block's M5 straps start 0.51 um from the edge, and their via stacks down to the
# rails put an M4 pad on every VSS rail track 18 nm past the tip of a 0.5 um pin there,
# under the kit's 40 nm M4 tip-to-tip spacing (M4.S.2). The router does not see that rule,
# so such a pin ends 40 nm before the pad.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
set tip_spacing [ord::microns_to_dbu 0.040]
set shortest_pin [ord::microns_to_dbu 0.2]

set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer} {
          lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $layer} {
          lappend pads [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
            [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
        }
      }
    }
  }
}

set trimmed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    if {[$box getTechLayer] ne $layer || [$box xMin] != [$die xMin]} continue
    set tip [$box xMax]
    foreach pad $pads {
      lassign $pad x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
      if {$x0 >= [$box xMax] && $x0 < [$box xMax] + $tip_spacing} {
        set tip [expr {min($tip, $x0 - $tip_spacing)}]
      }
    }
    if {$tip == [$box xMax]} continue
    if {$tip - [$box xMin] < $shortest_pin} {
      utl::error FLW 91 "pin [$bterm getName] would be shorter than 0.2 um"
    }
    set status [$bpin getPlacementStatus]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x0 [$box xMin]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $tip $y1
    $bpin setPlacementStatus $status
    utl::info FLW 90 "pin [$bterm getName] ends at [ord::dbu_to_microns $tip] um"
    incr trimmed
  }
}
utl::info FLW 92 "$trimmed west pins shortened"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
