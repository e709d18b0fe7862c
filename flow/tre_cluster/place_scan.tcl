# scan chains
# The netlist already joins tile k's two chains behind scan_in[k]. Chain k (0 to 7) goes on
# from the tile's scan_out[1] through an equal share of the top's clk flops, those nearest
# tile k, to scan_out[k]. Chain 8 runs from scan_in[8] through every hclk flop to
# scan_out[8]. Within a share the flops follow the nearest unvisited flop from where the
# chain enters the top. SDFH has only QN, so every flop inverts the shifted data.
set block [ord::get_db_block]

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc flop_point {inst} {
  return [iterm_point [$inst findITerm SI]]
}

proc box_distance {point box} {
  lassign $point x y
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

# names as the netlist writes them, without the database's escapes
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# A synchronizer's first stage is never last in a chain, because the crossing check fails
# a first stage that drives an output port.
proc order_flops {flops start} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[flop_point $inst]]
  }
  set order {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.first_stage*_reg [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 80 "every flop of a chain is a synchronizer's first stage"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# threads the chain from net through the flops to the output port, whose RTL tie is removed
proc stitch_chain {net flops out_port} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan_out"]
      [$inst findITerm QN] connect $net
    }
  }
  set out [$block findBTerm $out_port]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
    remove_dangling_driver $tied
  }
}

# tiles by index
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set chain_count [dict size $tiles]
if {$chain_count != 8} {
  utl::error FLW 85 "expected 8 tiles, found $chain_count"
}

# shares of the clk flops: each flop goes to the nearest tile that has room left
set core_flops [scan_flops clk]
set share_size [expr {int(ceil([llength $core_flops] / double($chain_count)))}]
set pairs {}
foreach inst $core_flops {
  set point [flop_point $inst]
  dict for {index tile} $tiles {
    lappend pairs [list [box_distance $point [$tile getBBox]] $index [$inst getName] $inst]
  }
}
set shares [dict create]
set placed [dict create]
foreach pair [lsort -integer -index 0 [lsort -index 2 $pairs]] {
  lassign $pair distance index name inst
  if {[dict exists $placed $name]} continue
  if {[dict exists $shares $index] && [llength [dict get $shares $index]] >= $share_size} continue
  dict lappend shares $index $inst
  dict set placed $name 1
}

set report [open $reports_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile [dict get $tiles $chain]
  set tile_out [$tile findITerm "scan_out\[1\]"]
  set flops [order_flops [dict get $shares $chain] [iterm_point $tile_out]]
  stitch_chain [$tile_out getNet] $flops "scan_out\[$chain\]"

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  puts $report "tile [plain_name $tile] scan_in\[0\] scan_out\[0\]"
  puts $report "tile [plain_name $tile] scan_in\[1\] scan_out\[1\]"
  foreach inst $flops {
    puts $report "flop [plain_name $inst]"
  }
  utl::info FLW 81 "scan chain $chain holds tile [plain_name $tile] and [llength $flops] flops of the top"
}

# chain 8, the fabric clock's flops
set fabric_flops [scan_flops hclk]
set in [$block findBTerm "scan_in\[$chain_count\]"]
set net [$in getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in\[$chain_count\]"]
  $in connect $net
}
set flops [order_flops $fabric_flops [bterm_point $in]]
stitch_chain $net $flops "scan_out\[$chain_count\]"
puts $report "chain $chain_count scan_in\[$chain_count\] scan_out\[$chain_count\]"
foreach inst $flops {
  puts $report "flop [plain_name $inst]"
}
close $report
utl::info FLW 82 "scan chain $chain_count holds [llength $flops] flops of the fabric clock"

# every flop of the top is on a chain
set stitched [expr {[llength $core_flops] + [llength $fabric_flops]}]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      utl::error FLW 83 "[$inst getName] is on no scan chain"
    }
  }
}
if {$stitched != $total} {
  utl::error FLW 84 "$stitched of $total scan flops belong to clk or hclk"
}

# signal trunks and the scan-enable tree, built here as the last steps ahead of the
# electrical repair
source flow/$level/place_trunk.tcl
source flow/tre_cluster/place_scan_enable.tcl
