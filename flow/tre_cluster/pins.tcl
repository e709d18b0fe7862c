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

# each pin on the first free track at or past its planned position, in order, and
# some tracks from the pin before it; the tracks taken leave the list
proc place_in_order {names positions tracks_name layer side depth separation} {
  upvar $tracks_name tracks
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$layer_object getWidth] / double($dbu)}]
  set separation [expr {$separation * [$layer_object getPitch]}]
  set index 0
  set last -1000000
  foreach name $names position $positions {
    set position [expr {max($position, $last + $separation)}]
    while {$index < [llength $tracks] && [lindex $tracks $index] < $position} {
      incr index
    }
    if {$index == [llength $tracks]} {
      error "no free $layer track left for $name"
    }
    set last [lindex $tracks $index]
    set track [expr {$last / double($dbu)}]
    set tracks [lreplace $tracks $index $index]
    if {$side eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $track [expr {$depth / 2.0}]] \
        -pin_size [list $width $depth] -placed_status
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2.0}] $track] \
        -pin_size [list $depth $width] -placed_status
    }
  }
}

proc port_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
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
# The pins keep 0.6 um, about one routing cell, from the M7 straps: the global router
# counts a cell that a strap half covers as full, and a pin there has to leave its
# column west to east over the tile.
set pin_depth 0.5
set south_tracks [free_tracks M7 x 0.6]
set segment [expr {[$die dx] / 8.0}]
set segment_gap [expr {2.0 * $dbu}]
for {set bank 0} {$bank < 8} {incr bank} {
  set names [concat \
    [bit_range instr_data [expr {20 * $bank}] 20] \
    [bit_range cap_data [expr {32 * $bank}] 32] "cap_valid\[$bank\]" "cap_ready\[$bank\]" \
    [bit_range res_data [expr {32 * $bank}] 32] "res_valid\[$bank\]" "res_ready\[$bank\]"]
  set low [expr {$bank * $segment + $segment_gap}]
  set step [expr {($segment - 2 * $segment_gap) / ([llength $names] - 1)}]
  set positions {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend positions [expr {round($low + $index * $step)}]
  }
  place_in_order $names $positions south_tracks M7 south $pin_depth 2
}

# instruction handshake, clock and reset between segments 3 and 4
set centre_names {instr_valid instr_ready clk rst_n}
set centre_step [expr {0.768 * $dbu}]
set positions {}
for {set index 0} {$index < 4} {incr index} {
  lappend positions [expr {round(4 * $segment + ($index - 1.5) * $centre_step)}]
}
place_in_order $centre_names $positions south_tracks M7 south $pin_depth 2

# west edge: AHB-Lite, hclk, hresetn and scan, north to south on M4, centred on the spine
set west_order {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready
  hreadyout hresp hrdata scan_en scan_in scan_out}
set west_names {}
foreach base $west_order {
  if {![dict exists $port_width $base]} {
    error "no port $base"
  }
  set width [dict get $port_width $base]
  if {$width == 1 && [$block findBTerm $base] ne "NULL"} {
    lappend west_names $base
  } else {
    set west_names [concat $west_names [lreverse [port_bits $base $width]]]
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

set west_step [expr {0.576 * $dbu}]
set west_top [expr {$spine_centre + ([llength $west_names] - 1) * $west_step / 2}]
set positions {}
for {set index [expr {[llength $west_names] - 1}]} {$index >= 0} {incr index -1} {
  lappend positions [expr {round($west_top - $index * $west_step)}]
}
set west_tracks [free_tracks M4 y 0.072]
place_in_order [lreverse $west_names] $positions west_tracks M4 west $pin_depth 3

# every signal port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    error "port [$bterm getName] has no place on the edge"
  }
}
