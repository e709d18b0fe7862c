# The tile's floorplan and scan targets, from the specification's floorplan and scan
# sections, held against a placed design (odb or DEF) and the flow's settings.
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 2.0
set aspect_tolerance 0.01
set pin_layers {M3 M5}
set supply_layers {M1 M2 M5 M6}
set top_signal_layer M6
set chains 2

set level $::env(LEVEL)
set design $::env(DESIGN)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
}

# settings
if {$floorplan_utilization != $target_utilization / 100} {
  problem "settings: floorplan_utilization is $floorplan_utilization"
}
if {$floorplan_growth < 1.0 || $floorplan_growth > 1.2} {
  problem "settings: floorplan_growth is $floorplan_growth"
}
if {$floorplan_aspect != $target_aspect} {
  problem "settings: floorplan_aspect is $floorplan_aspect"
}
foreach layer $floorplan_pin_layers {
  if {$layer ni $pin_layers} {
    problem "settings: pin layer $layer"
  }
}
if {[lindex [split $level_signal_layers -] end] ne $top_signal_layer
    || [lindex [split $level_clock_layers -] end] ne $top_signal_layer} {
  problem "settings: routing layers $level_signal_layers and $level_clock_layers do not end at $top_signal_layer"
}
if {$place_scan_chains != $chains} {
  problem "settings: $place_scan_chains scan chains"
}

# design
if {[file extension $design] eq ".def"} {
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $kit_vt_order] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# outline, long edge horizontal
set die [$block getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
  problem [format "outline: %.3f x %.3f um is %.3f:1" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $aspect]
}

# utilization, taps included
# The placed design may sit below the target by the growth that the flow plans between
# placement and the routed layout, where scripts/layout_targets.tcl holds it to 52%.
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {$utilization > $target_utilization + $utilization_tolerance
    || $utilization < $target_utilization / $floorplan_growth - $utilization_tolerance} {
  problem [format "utilization: %.2f%%" $utilization]
}

# signal pins on the south edge, supply pins on M6 straps
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  if {![llength [$term getBPins]]} {
    problem "pin: [$term getName] has no shape"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_signal_layer} {
          problem "pin: supply pin [$term getName] on $layer"
        }
      } elseif {[$box yMin] != [$die yMin] || $layer ni $pin_layers} {
        problem [format "pin: %s on %s at (%.3f %.3f) is not on the south edge on %s" \
          [$term getName] $layer [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [join $pin_layers /]]
      }
    }
  }
}

# no wire above the top signal layer; supply straps only on the grid's layers, with
# the via stacks' landing pads between them
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set length [expr {max([$box getDX], [$box getDY]) / $micron}]
      if {[$layer getRoutingLevel] > $top_level || ($length > 2.0 && [$layer getName] ni $supply_layers)} {
        problem [format "grid: %s has a %.1f um wire on %s" [$net getName] $length [$layer getName]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        problem "routing: [$net getName] has a wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# scan flops only, with SE on scan_en or on its buffer tree
set flops {}
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $enable_nets} {
        lappend enable_nets $output
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern {DFF* SDFL* DHL* DLL*} {
    if {[string match $pattern $master]} {
      problem "scan: [$inst getName] is a $master"
    }
  }
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      problem "scan: [$inst getName] has SE off scan_en"
    }
  }
}

# chains from scan_in to scan_out through SI and QN, across any buffers
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [$term getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $end] eq "NULL"} {
    problem "scan: chain $chain has no ports"
    continue
  }
  set net [$start getNet]
  set length 0
  while 1 {
    set next [lmap item [scan_successors $net] {
      if {[string match scan_out* $item]} {
        if {$item ne $end} {
          problem "scan: chain $chain ends at $item"
        }
        continue
      }
      set item
    }]
    if {$end in [scan_successors $net] && ![llength $next]} break
    if {[llength $next] != 1} {
      problem "scan: chain $chain forks or stops after $length flops at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict get $flops [$inst getName]]} {
      problem "scan: chain $chain meets [$inst getName] twice"
      break
    }
    dict set flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  utl::info FLW 40 "scan chain $chain holds $length flops"
}
set unchained [llength [dict keys [dict filter $flops value 0]]]
if {$unchained} {
  problem "scan: $unchained flops are on no chain"
}

utl::info FLW 41 [format "outline %.3f x %.3f um, utilization %.2f%%, %d scan flops" \
  [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $utilization [dict size $flops]]
if {[llength $problems]} {
  puts [join $problems \n]
  utl::error FLW 42 "[llength $problems] floorplan or scan problems in $design"
}
utl::info FLW 43 "$design meets the floorplan and scan targets"
