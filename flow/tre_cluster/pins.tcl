set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# tracks of a layer that no supply strap covers anywhere, since a pin's wire runs on
# along its track, and that keep a clearance from every strap
proc free_tracks {layer_name axis clearance} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set clearance [expr {[$layer getWidth] / 2 + round($clearance * [$block getDbUnitsPerMicron])}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lappend blocked [list [$box xMin] [$box xMax]]
        } else {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach span $blocked {
      if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return [lsort -integer $free]
}

# pins in order on free tracks spread evenly from low to high; the tracks taken leave
# the list
proc place_evenly {names low high tracks_name layer side depth} {
  upvar $tracks_name tracks
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set window {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend window $track
    }
  }
  set count [llength $names]
  if {[llength $window] < $count} {
    utl::error FLW 64 "[llength $window] free $layer tracks for $count pins from [lindex $names 0]"
  }
  set step [expr {$count > 1 ? ([llength $window] - 1) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set track [lindex $window [expr {round($index * $step)}]]
    set tracks [lsearch -all -inline -not -exact $tracks $track]
    set location [expr {$track / double($dbu)}]
    if {$side eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $location [expr {$depth / 2.0}]] \
        -pin_size [list $width $depth] -placed_status
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2.0}] $location] \
        -pin_size [list $depth $width] -placed_status
    }
    incr index
  }
}

proc bit_range {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# every port, by name and width, from the netlist
set port_width [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set known 0
    if {[dict exists $port_width $base]} {
      set known [dict get $port_width $base]
    }
    dict set port_width $base [expr {max($known, $bit + 1)}]
  } else {
    dict set port_width $name 1
  }
}

# south edge: eight equal segments, bank 0 at the west, on M7 over the bottom tiles.
# The pins keep 0.1 um from the M7 straps, which leaves four tracks in each 0.5 um gap
# between strap pairs.
set pin_depth 0.5
set south_tracks [free_tracks M7 x 0.1]
set segment [expr {[$die dx] / 8.0}]
set segment_gap [expr {2.0 * $dbu}]
for {set bank 0} {$bank < 8} {incr bank} {
  set names [concat \
    [bit_range instr_data [expr {20 * $bank}] 20] \
    [bit_range cap_data [expr {32 * $bank}] 32] "cap_valid\[$bank\]" "cap_ready\[$bank\]" \
    [bit_range res_data [expr {32 * $bank}] 32] "res_valid\[$bank\]" "res_ready\[$bank\]"]
  place_evenly $names [expr {$bank * $segment + $segment_gap}] [expr {($bank + 1) * $segment - $segment_gap}] \
    south_tracks M7 south $pin_depth
}

# instruction handshake, clock and reset between segments 3 and 4
set centre [expr {4 * $segment}]
place_evenly {instr_valid instr_ready clk rst_n} [expr {$centre - 1.5 * $dbu}] [expr {$centre + 1.5 * $dbu}] \
  south_tracks M7 south $pin_depth

# west edge: AHB-Lite, hclk, hresetn and scan, north to south on M4, centred on the spine
set west_order {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready
  hreadyout hresp hrdata scan_en scan_in scan_out}
set west_names {}
foreach base $west_order {
  if {![dict exists $port_width $base]} {
    utl::error FLW 65 "no port $base"
  }
  set width [dict get $port_width $base]
  if {$width == 1 && [$block findBTerm $base] ne "NULL"} {
    lappend west_names $base
  } else {
    set west_names [concat $west_names [lreverse [bit_range $base 0 $width]]]
  }
}

set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_centre [expr {($spine_low + $spine_high) / 2}]

# M4 shapes of the supply nets near the west edge: strap wires and the M4 pads of the
# via stacks from the west block's M5 straps down to the rails. The M5 straps start
# 0.51 um from the edge, so a stack's M4 pad ends 18 nm past the tip of a 0.5 um pin on a
# rail track, under the kit's 40 nm M4 tip-to-tip spacing (M4.S.2), which the router
# does not check against pins. A track whose pin would come within that spacing of such a
# shape, along or across its track, takes no pin.
proc west_supply_shapes {layer_name reach} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set edge [[$block getDieArea] xMin]
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer && [$box xMin] < $edge + $reach} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer && $via_x + [$via_box xMin] < $edge + $reach} {
            lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
          }
        }
      }
    }
  }
  return $shapes
}

set west_step [expr {0.576 * $dbu}]
set west_span [expr {([llength $west_names] - 1) * $west_step}]
set west_spacing [expr {round(0.040 * $dbu)}]
set west_half_width [expr {[[$tech findLayer M4] getWidth] / 2}]
set west_shapes [west_supply_shapes M4 [expr {round($pin_depth * $dbu) + $west_spacing}]]
set west_tracks {}
foreach track [free_tracks M4 y 0.072] {
  set clear 1
  foreach shape $west_shapes {
    lassign $shape x0 y0 x1 y1
    if {$track + $west_half_width + $west_spacing > $y0 && $track - $west_half_width - $west_spacing < $y1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend west_tracks $track
  }
}
utl::info FLW 93 "[llength $west_shapes] supply shapes on M4 within reach of the west pins"
place_evenly [lreverse $west_names] [expr {$spine_centre - $west_span / 2}] [expr {$spine_centre + $west_span / 2}] \
  west_tracks M4 west $pin_depth

# every signal port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    utl::error FLW 66 "port [$bterm getName] has no place on the edge"
  }
}
