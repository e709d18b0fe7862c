# late rise arrival of a clock pin at one corner, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the mean arrival of the tile registers at a corner: each tile's clock pin plus the
# middle of its insertion delays
proc tile_register_arrival {corner} {
  lassign [tile_insertion_delay $corner] earliest latest
  set pins [get_pins -of_objects [get_cells g_tile*] -filter "name==clk"]
  return [expr {[mean_arrival $pins $corner] + ($earliest + $latest) / 2}]
}

# a buffer ahead of a clock pin, where the pin stands
proc delay_before {iterm name} {
  set location [lmap value [lrange [$iterm getAvgXY] 1 2] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins [iterm_name $iterm]] \
    -location $location -buffer_name $name -net_name $name
}

proc update_arrivals {} {
  estimate_parasitics -placement
  # arrivals are searched on demand, so the timing is brought up to date first
  sta::worst_slack_cmd max
}

# the builder's delay buffers
# The builder balances the gated trees below each gate tap by delay buffers, which it also
# puts on the trunk. They are taken out, since the chains below balance every group of
# registers against the tiles.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 92 "$removed delay buffers of the tree builder removed"

# delay chains
# Each tap gets buffers ahead of it while the latest of its groups is early by more than
# half a buffer delay, and then each gate gets its own while its registers still are.
# Should any group be later than the tile registers from the start, the tile branches
# are delayed first.
set clock_groups [lmap group $clock_groups {
  lassign $group tap members
  list $tap [lmap member $members {
    list [lindex $member 0] [lmap name [lindex $member 1] { get_pins $name }]
  }]
}]
update_arrivals
set step $clock_delay_step
set latest_group 0.0
foreach group $clock_groups {
  foreach member [lindex $group 1] {
    set latest_group [expr {max($latest_group, [mean_arrival [lindex $member 1] ss])}]
  }
}
set round 0
while {[tile_register_arrival ss] + $clock_tile_offset < $latest_group - $step / 2} {
  foreach inst [$block getInsts] {
    if {[string match clk_tile_* [$inst getName]]} {
      delay_before [$inst findITerm A] clk_delay_[$inst getName]_$round
    }
  }
  update_arrivals
  incr round
}
set target [expr {[tile_register_arrival ss] + $clock_tile_offset}]

set early $clock_groups
set round 0
while {[llength $early]} {
  set still_early {}
  foreach group $early {
    lassign $group tap members
    set latest [tcl::mathfunc::max {*}[lmap member $members { mean_arrival [lindex $member 1] ss }]]
    if {$latest < $target - $step / 2} {
      delay_before [[$block findInst $tap] findITerm A] clk_delay_${tap}_$round
      lappend still_early $group
    }
  }
  update_arrivals
  set early $still_early
  incr round
}

set early {}
foreach group $clock_groups {
  foreach member [lindex $group 1] {
    if {[lindex $member 0] ne ""} {
      lappend early $member
    }
  }
}
set delay_count 0
while {[llength $early]} {
  set still_early {}
  foreach member $early {
    lassign $member gate pins
    if {[mean_arrival $pins ss] < $target - $step / 2} {
      delay_before [[$block findInst $gate] findITerm CLK] clk_delay_gate_[incr delay_count]
      lappend still_early $member
    }
  }
  update_arrivals
  set early $still_early
}

# The port budgets count from the mean arrival of the top's registers, which the chains
# have moved, so the constraints are read once more.
read_sdc sdc/$level.func.sdc

# register clock arrivals of the top and of the tiles at each corner; a tile's registers
# lie between its clock pin arrival plus its earliest and its latest insertion delay
set channel [open $reports_dir/4_cts.clock_groups.rpt w]
update_arrivals
puts $channel [format "ss target %.1f ps" $target]
foreach group $clock_groups {
  lassign $group tap members
  foreach member $members {
    lassign $member gate pins
    set arrivals [lmap pin $pins { clock_arrival $pin ss }]
    puts $channel [format "ss %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $tap $gate [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $pins ss]]
  }
}
foreach corner {ss ff} {
  lassign [tile_insertion_delay $corner] earliest latest
  set arrivals {}
  foreach cell [all_registers -clock clk] {
    if {[[sta::sta_to_db_inst $cell] isBlock]} continue
    lappend arrivals [clock_arrival [get_pins -of_objects $cell -filter "name==CLK"] $corner]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $channel [format "%s top registers: %d, %.1f to %.1f ps, mean %.1f ps" $corner [llength $arrivals] \
    $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  foreach pin [get_pins -of_objects [get_cells g_tile*] -filter "name==clk"] {
    set arrival [clock_arrival $pin $corner]
    puts $channel [format "%s %s: clock pin %.1f ps, registers %.1f to %.1f ps" $corner [get_full_name $pin] \
      $arrival [expr {$arrival + $earliest}] [expr {$arrival + $latest}]]
    set low [expr {min($low, $arrival + $earliest)}]
    set high [expr {max($high, $arrival + $latest)}]
  }
  puts $channel [format "%s cluster registers: %.1f to %.1f ps, spread %.1f ps" $corner $low $high [expr {$high - $low}]]
}
close $channel
puts [exec cat $reports_dir/4_cts.clock_groups.rpt]

# scan enable of the copied clock gates
# The gate copies in cts_pre hang their test enables on the scan enable net of the gate
# they copy, up to 440 um away. Both modes hold scan_en by case analysis, which hides that
# load from repair: the first cluster layout left 32 test-enable pins at up to 566 ps of
# slew at SS. The enable's nets are repaired here with the case analysis lifted, as the
# placement stage does for the rest of its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
