source flow/lib/kit.tcl

proc problem {text} {
  global problems
  lappend problems $text
  puts "layout_targets: FAIL, $text"
}

proc finish {} {
  global problems
  if {[llength $problems]} {
    puts "layout_targets: FAIL, [llength $problems] problems"
    exit 1
  }
  puts "layout_targets: PASS"
  exit 0
}

set problems {}
foreach name {LEVEL DESIGN} {
  if {![info exists ::env($name)]} {
    problem "$name is not set"
    finish
  }
}
set level $::env(LEVEL)
set design $::env(DESIGN)
if {$level ni {tre_tile tre_cluster}} {
  problem "no targets for level $level"
  finish
}
if {![file readable $design]} {
  problem "$design not found"
  finish
}

# design; a DEF of the cluster needs the tile's abstract beside the kit's
if {[file extension $design] eq ".def"} {
  set lefs [concat [list $kit_tech_lef] [kit_cell_lefs $kit_vt_order]]
  if {$level eq "tre_cluster"} {
    if {![info exists ::env(TILE_LEF)] || ![file readable $::env(TILE_LEF)]} {
      problem "TILE_LEF, the tile abstract for $design, not found"
      finish
    }
    lappend lefs $::env(TILE_LEF)
  }
  foreach lef $lefs {
    read_lef $lef
  }
  set status [catch {read_def $design} message]
} else {
  set status [catch {read_db $design} message]
}
if {$status} {
  problem "$design not read: $message"
  finish
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "layout_targets: $level, $design"

# Vt of the level's own standard cells, counted as the flow's vt_counts does (taps, fill
# and decap are not of type CORE, and a hardened block counts at its own level), and the
# area of standard cells and taps
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  if {$type ne "CORE"} continue
  switch -glob [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set slvt_limit 25.0
if {!$cells} {
  problem "no standard cells in $design"
} else {
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  set text [format "SLVT %d of %d standard cells, %.2f%%, limit %.0f%%" [dict get $counts SLVT] $cells $share $slvt_limit]
  if {$share > $slvt_limit} {
    problem $text
  } else {
    puts "layout_targets: $text"
  }
}

# tile outline, 2:1 within 1% with the long edge horizontal
if {$level eq "tre_tile"} {
  set die [$block getDieArea]
  set aspect [expr {[$die dx] / double([$die dy])}]
  set text [format "outline %.3f x %.3f um, %.3f:1" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $aspect]
  if {abs($aspect - 2.0) > 0.02} {
    problem "$text, not 2:1"
  } else {
    puts "layout_targets: $text"
  }
}

# The requirement gives the tile's utilization as a whole percent, so what rounds to 52%
# meets it. Standard cells and taps count, fill and decap do not.
if {$level eq "tre_tile"} {
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  set text [format "utilization %.2f%%, %.1f um2 of cells in %.1f um2 of core" $utilization \
    [expr {$cell_area / $micron / $micron}] [expr {[$core dx] * double([$core dy]) / $micron / $micron}]]
  if {$utilization < 51.5 || $utilization >= 52.5} {
    problem "$text, not 52%"
  } else {
    puts "layout_targets: $text"
  }
}

# channels between the tile columns, in each row of four
if {$level eq "tre_cluster"} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tre_tile"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  if {[dict size $rows] != 2 || [lsort -unique [lmap {y tiles} $rows { llength $tiles }]] ne 4} {
    problem "tiles are not placed in two rows of four: [dict map {y tiles} $rows { llength $tiles }]"
  }
  dict for {y tiles} $rows {
    set tiles [lsort -integer -index 0 $tiles]
    for {set k 1} {$k < [llength $tiles]} {incr k} {
      lassign [lindex $tiles [expr {$k - 1}]] west_start west_end west_name
      lassign [lindex $tiles $k] east_start east_end east_name
      set width [expr {($east_start - $west_end) / $micron}]
      set text [format "channel %.2f um between %s and %s" $width $west_name $east_name]
      if {$width < 0 || $width > 12.0} {
        problem "$text, limit 0 to 12 um"
      } else {
        puts "layout_targets: $text"
      }
    }
  }
}

# signal pins clear of the supply shapes on their own layer: no pin may overlap or come
# within the layer's spacing, and at least the kit's 40 nm tip-to-tip spacing, of a strap,
# rail or via pad of VDD or VSS near the edge. The router does not check its wires against
# a pin's shape, so a pin placed on a pad's track is a spacing error in the GDS.
set tip_spacing [expr {round(0.040 * $micron)}]
set die [$block getDieArea]
set edge_reach [expr {round(2.0 * $micron)}]
proc near_edge {x0 y0 x1 y1} {
  global die edge_reach
  return [expr {$x0 < [$die xMin] + $edge_reach || $x1 > [$die xMax] - $edge_reach ||
                $y0 < [$die yMin] + $edge_reach || $y1 > [$die yMax] - $edge_reach}]
}
set supply_shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[near_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          dict lappend supply_shapes [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] via_x via_y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set shape [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] [$net getName]]
        if {[near_edge {*}[lrange $shape 0 3]]} {
          dict lappend supply_shapes [$layer getName] $shape
        }
      }
    }
  }
}
set pins_checked 0
set pins_near 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      incr pins_checked
      set spacing [expr {max([$layer getSpacing], $tip_spacing)}]
      if {![dict exists $supply_shapes [$layer getName]]} continue
      foreach shape [dict get $supply_shapes [$layer getName]] {
        lassign $shape x0 y0 x1 y1 net_name
        set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
        set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
        if {($gap_x == 0 && $gap_y < $spacing) || ($gap_y == 0 && $gap_x < $spacing)} {
          incr pins_near
          problem [format "pin %s on %s at (%.3f, %.3f) is %.3f um from a %s shape at (%.3f, %.3f), spacing %.3f um" \
            [$bterm getName] [$layer getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
            [expr {max($gap_x, $gap_y) / $micron}] $net_name [expr {$x0 / $micron}] [expr {$y0 / $micron}] \
            [expr {$spacing / $micron}]]
          break
        }
      }
    }
  }
}
if {!$pins_near} {
  puts "layout_targets: $pins_checked pin shapes clear of the supply shapes on their layers\
    ([tcl::mathop::+ 0 {*}[lmap {layer shapes} $supply_shapes { llength $shapes }]] supply shapes near the edges)"
}

finish
