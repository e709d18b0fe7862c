# scan-enable distribution
# The scan enable reaches every scan flop and clock gate of the top and the eight tiles'
# scan_en pins, about 2,700 loads along the whole spine and channels. Left to the
# electrical repair, it became a daisy chain of more than fifty buffers of 20 to 30 loads
# each, and the clock-gate copies of the clock tree hung their test enables on buffers up
# to 176 um away: run 5's worst slew pin of the block was such a test enable,
# u_ingress.u_skid_gate.icg_sector0/SE, at 315.4 ps at SS against the 320 ps limit, both
# modes (runs/cluster_route.rst, run 5).
#
# The tree is planned here instead, before the repair: the loads are split by recursive
# bisection into leaf groups of at most 16 loads within 25 um (half-perimeter of their
# box), each driven by a buffer at the group's centre; the leaf buffers are grouped the
# same way, with wider spans and fewer loads at each higher level, up to one root buffer
# on the port's net. A leaf group's load is then a few femtofarads and a short wire, which
# keeps its pins far under the limit; the electrical repair that follows only adds
# repeaters on the long upper wires. The clock tree's gate copies take the test enable
# from the nearest leaf (cts_pre.tcl).
set block [ord::get_db_block]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 101 "no scan_en net"
}

# level: most loads, largest half-perimeter in um, buffer cell
set scan_enable_levels {
  {16 25 BUFx4f_ASAP7_75t_R}
  {12 80 BUFx8_ASAP7_75t_R}
  {8 200 BUFx12f_ASAP7_75t_R}
  {4 100000 BUFx16f_ASAP7_75t_R}
}

proc se_span {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# groups of items {x y payload} of at most max_loads with a box of at most max_span
proc se_groups {items max_loads max_span} {
  lassign [se_span $items] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {[llength $items] <= $max_loads && $width + $height <= $max_span} {
    return [list $items]
  }
  if {[llength $items] == 1} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [se_groups [lrange $sorted $half end] $max_loads $max_span]]
}

set items {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    utl::error FLW 102 "scan_en is driven by [$iterm getInst] before its tree is built"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend items [list $x $y $iterm]
}
utl::info FLW 103 "scan_en: [llength $items] loads"

set dbu [$block getDbUnitsPerMicron]
set se_level 0
while {1} {
  set settings [lindex $scan_enable_levels [expr {min($se_level, [llength $scan_enable_levels] - 1)}]]
  lassign $settings max_loads max_span cell
  set groups [se_groups $items $max_loads [expr {$max_span * $dbu}]]
  set master [[ord::get_db] findMaster $cell]
  set next {}
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # the cell's name stays apart from its output net's (place_trunk.tcl)
    set inst [odb::dbInst_create $block $master scan_enable_${se_level}_${index}_cell]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_${se_level}_$index]
    [$inst findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$inst findITerm A]]
    incr index
  }
  utl::info FLW 104 "scan_en level $se_level: [llength $groups] buffers $cell for [llength $items] loads"
  set items $next
  incr se_level
  if {[llength $items] == 1} {
    break
  }
}
[lindex $items 0 2] connect $scan_enable_net
