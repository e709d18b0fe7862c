# signal trunks
# A signal net of more than 32 loads spread over more than half the die gets a binary
# trunk of buffers along the spine, like the clock's, with a leaf for each eighth of the
# die, and the electrical repair then buffers each leaf's loads. Left to the repair, the
# status counters' clear (1,000 loads along the whole spine, and its inverse) became
# chains of up to nine buffers with up to 65 loads on each, whose setup slack at sign-off
# moved between +1.8 and -59.5 ps from one route to the next.
set block [ord::get_db_block]
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_load_limit 32
set trunk_depth 3
set die_width [[$block getDieArea] dx]
set spine_low [[$block getDieArea] yMax]
set spine_high [[$block getDieArea] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_low [expr {min($spine_low, [$box yMin])}]
  set spine_high [expr {max($spine_high, [$box yMax])}]
}
set spine_y [expr {($spine_low + $spine_high) / 2}]

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driven 0
  set loads 0
  set west $die_width
  set east 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set driven 0
      break
    } elseif {[$iterm isInputSignal]} {
      incr loads
      set x [lindex [$iterm getAvgXY] 1]
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
    }
  }
  if {$driven && $loads > $trunk_load_limit && $east - $west > $die_width / 2} {
    lappend trunk_nets $net
  }
}

# A net that drives another trunk's net through one gate keeps its loads as they are,
# because two trunks in series cost more than the chain that they replace.
set feeding {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] in $trunk_nets} {
        lappend feeding $net
      }
    }
  }
}
set trunk_nets [lmap net $trunk_nets { expr {$net in $feeding ? [continue] : $net} }]

# The cell takes a name apart from its output net's: the final netlist's writer renames a
# cell that shares its net's name (FLW-0080), and a route ECO's parasitics, extracted
# before that, then name pins that the database no longer has (STA-1652).
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] ${name}_cell]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set index 0
foreach net $trunk_nets {
  set leaf_count [expr {1 << $trunk_depth}]
  set by_leaf [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set x [lindex [$iterm getAvgXY] 1]
    dict lappend by_leaf [expr {min(int($x * $leaf_count / $die_width), $leaf_count - 1)}] $iterm
  }
  set count [llength [concat {*}[dict values $by_leaf]]]
  dict for {leaf iterms} $by_leaf {
    foreach iterm $iterms {
      $iterm disconnect
    }
  }

  # levels of the trunk, each node at the middle of the span it serves
  # The clock's trunk and taps stand on the spine's centre line at the same points, so
  # each trunk keeps to a line of its own, 1 um further from the centre per pair of
  # trunks. On the centre line the legalizer pushed the clock buffers aside and the
  # global route read the tap of port 6's capture slice 104 ps after the port budget.
  set y [expr {$spine_y + ($index % 2 ? -1 : 1) * ($index / 2 + 1) * 1000}]
  set level [list $net]
  for {set depth 0} {$depth <= $trunk_depth} {incr depth} {
    set width [expr {1 << $depth}]
    set next {}
    for {set node 0} {$node < $width} {incr node} {
      set first [expr {$node * $leaf_count / $width}]
      set last [expr {($node + 1) * $leaf_count / $width - 1}]
      set used 0
      for {set leaf $first} {$leaf <= $last} {incr leaf} {
        if {[dict exists $by_leaf $leaf]} {
          set used 1
        }
      }
      if {!$used} {
        lappend next ""
        continue
      }
      set x [expr {$die_width * (2 * $node + 1) / double(2 * $width)}]
      lappend next [trunk_buffer trunk_${index}_${depth}_$node $x $y [lindex $level [expr {$node / 2}]]]
    }
    set level $next
  }
  dict for {leaf iterms} $by_leaf {
    foreach iterm $iterms {
      $iterm connect [lindex $level $leaf]
    }
  }
  utl::info FLW 94 "[$net getName]: $count loads on a trunk of depth $trunk_depth"
  incr index
}
