source flow/lib/kit.tcl

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc problem {text} {
  global problems
  lappend problems $text
  puts "flat_timing: FAIL, $text"
}

proc finish {} {
  global problems
  if {[llength $problems]} {
    puts "flat_timing: FAIL, [llength $problems] problems"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

set problems {}
set corner [option FLAT_CORNER ss]
set mode [option FLAT_MODE func]
set top [option FLAT_TOP tre_cluster]
set block [option FLAT_BLOCK tre_tile]
set parasitics [option FLAT_PARASITICS spef]
if {$corner ni {ss ff}} {
  problem "corner $corner is neither ss nor ff"
  finish
}
set tag [dict get $kit_corner_tag $corner]

# inputs, by default the sign-off runs' own netlists and parasitics; a module read
# twice keeps its last definition, so the block's netlist comes after any stub of it
set netlists [option FLAT_NETLISTS [list build/signoff/$top/layout/final.v build/signoff/$block/layout/final.v]]
set top_spef [option FLAT_SPEF build/signoff/$top/parasitics/$tag.spef]
set block_spef [option FLAT_BLOCK_SPEF build/signoff/$block/parasitics/$tag.spef]
# The constraints are those that sign-off timed: the effective SDC that its timing step
# wrote for this mode and corner, with each port budget's reference register resolved.
# Read afresh from sdc/, the budgets would count from the mean arrival of every register,
# the tiles' among them, where sign-off, which reads each tile as a block, counts from the
# top's registers alone (533.8 against 556.2 ps at SS on cluster run 8).
set sdc [option FLAT_SDC build/signoff/$top/timing/$mode/[string toupper $tag]/effective.sdc]
# the effective SDC is written in ns; the project's own SDCs are in ps
set sdc_time_unit [option FLAT_SDC_TIME_UNIT ns]
set report_dir [option FLAT_REPORTS build/checks/flat_timing/$top.$mode.$corner]
set inputs [concat $netlists [list $sdc]]
if {$parasitics eq "spef"} {
  lappend inputs $top_spef
  if {$top ne $block} {
    lappend inputs $block_spef
  }
} elseif {$parasitics ne "none"} {
  problem "FLAT_PARASITICS is $parasitics, not spef or none"
}
foreach path $inputs {
  if {![file readable $path]} {
    problem "$path not found"
  }
}
if {[llength $problems]} {
  finish
}
file mkdir $report_dir
puts "flat_timing: $top, mode $mode, corner $corner"

# libraries and netlists
suppress_msg 1212
foreach library [kit_libraries $corner $kit_vt_order] {
  read_liberty $library
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    problem "$netlist not read: $message"
    finish
  }
}
if {[catch {link_design $top} message]} {
  problem "$top not linked: $message"
  finish
}

# every leaf instance has a Liberty cell, except the kit's taps, fill and decap
set physical_cells {^(TAPCELL|FILLER|DECAP)}
set instances [lsort [lmap instance [get_cells -hierarchical -filter "ref_name == $block" *] {
  get_full_name $instance
}]]
set leaves [dict create $top 0]
foreach instance $instances {
  dict set leaves $instance 0
}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set cell [get_property $instance ref_name]
  if {[regexp $physical_cells $cell]} continue
  set owner [lindex [split [get_full_name $instance] /] 0]
  dict incr leaves [expr {$owner in $instances ? $owner : $top}]
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ($cell)"
  }
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] instances not linked: [join [lrange $unlinked 0 9] {, }]"
}
if {[llength $instances]} {
  set first [lindex $instances 0]
  foreach instance $instances {
    set count [dict get $leaves $instance]
    if {!$count} {
      problem "$instance holds no cells"
    } elseif {$count != [dict get $leaves $first]} {
      problem "$instance holds $count cells and $first [dict get $leaves $first]"
    }
  }
  puts "flat_timing: [llength $instances] instances of $block with [dict get $leaves $first] cells each, [dict get $leaves $top] other cells"
} elseif {$top ne $block} {
  problem "$top holds no instance of $block"
} else {
  puts "flat_timing: [dict get $leaves $top] cells"
}
if {[llength $problems]} {
  finish
}

# parasitics, the block's once for each instance
if {$parasitics eq "spef"} {
  if {[catch {read_spef $top_spef} message]} {
    problem "$top_spef not read: $message"
  }
  foreach instance $instances {
    if {[catch {read_spef -path $instance $block_spef} message]} {
      problem "$block_spef not read for $instance: $message"
    }
  }
  report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
  set channel [open $report_dir/annotation.rpt]
  set lines [split [read $channel] \n]
  close $channel

  # Each driver is listed with one leading space, and the loads that a partly annotated
  # driver misses follow it with two. An output that drives no net, such as a clock
  # tree's dummy load, has nothing to annotate.
  set missing [dict create unannotated 0 partial 0]
  set section ""
  set sections 0
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly eq "" ? "unannotated" : "partial"}]
      incr sections
    } elseif {$line eq "" || [regexp {^  \S+$} $line]} {
      continue
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin in {NULL ""} || [$pin net] ne "NULL"} {
        dict incr missing $section
      }
    } else {
      set sections -1
      break
    }
  }
  if {$sections != 2} {
    problem "annotation report not read, see $report_dir/annotation.rpt"
  } elseif {[dict get $missing unannotated] + [dict get $missing partial]} {
    problem "[dict get $missing unannotated] drivers without parasitics and [dict get $missing partial] with part of them, see $report_dir/annotation.rpt"
  }
} else {
  problem "no parasitics read, so every figure below is an estimate without wires"
}

# constraints of the mode, after the tree
# A constant on a block instance's own pin is meant for the block's timing view, which
# sign-off reads. Read flat, it would reach the cells behind the pin: the cluster's shift
# constraints hold each tile's scan_en pin at 1, which reaches the tile's clock gates, and
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every register
# behind a gate would go untimed. Such constants are left out, and each block instance
# takes its own constants below instead.
namespace eval ::flat {
  variable block_constants 0
}
rename set_case_analysis ::flat::set_case_analysis
proc set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]
        && [lindex [split [get_full_name $object] /] 0] in $::instances} {
      incr ::flat::block_constants
      continue
    }
    lappend kept $object
  }
  if {[llength $kept]} {
    ::flat::set_case_analysis $value $kept
  }
}
set ::clock_tree_built 1
set_cmd_units -time $sdc_time_unit
set failed [catch {read_sdc $sdc} message]
set_cmd_units -time ps
rename set_case_analysis {}
rename ::flat::set_case_analysis set_case_analysis
if {$failed} {
  problem "$sdc not read: $message"
  finish
}
puts "flat_timing: $::flat::block_constants constants on block instances' pins left out"
# The block's own shift constraints hold the SE pin of every register at 1, which the
# top's constraints do only for the top's registers.
if {$mode eq "shift" && [llength $instances]} {
  set block_enables {}
  foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SE"] {
    if {[lindex [split [get_full_name $pin] /] 0] in $instances} {
      lappend block_enables $pin
    }
  }
  if {![llength $block_enables]} {
    problem "shift mode, and no register in a block instance has an SE pin"
  } else {
    set_case_analysis 1 $block_enables
    puts "flat_timing: SE pins of [llength $block_enables] block registers held at 1"
  }
}
set_propagated_clock [all_clocks]

# worst slack and path
if {$corner eq "ss"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set worst [worst_slack -$side]
set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
if {![llength $ends]} {
  problem "no constrained $check path"
} else {
  set end [lindex $ends 0]
  set text [format "%s slack %.1f ps, from %s to %s" $check $worst \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$worst < 0} {
    problem $text
  } else {
    puts "flat_timing: $text"
  }
}
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
  > $report_dir/$check.rpt
report_tns -$side -digits 1 >> $report_dir/$check.rpt

# The arrival at each register clock pin is the mean of its early and late arrival, so
# the 5% derates, which the slack already carries, are not counted again as skew.
proc clock_arrival {pin edge clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  set edge_time [[sta::find_clock $clock] time $edge]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [expr {(($low + $high) / 2 - $edge_time) * 1e12}]
}

# clock skew within each block instance and across the whole design
# The libraries leave out the IR drop. At 2% of the supply at clock-tree cells, its limit,
# the kit's clock cells are up to 2.9% slower at SS, which at about 550 ps of insertion
# delay moves an arrival by up to 16 ps, so that much of each limit is held back.
set ir_allowance 16.0
set block_limit [expr {80.0 - $ir_allowance}]
set whole_limit [expr {$top eq $block ? $block_limit : 100.0 - $ir_allowance}]
set channel [open $report_dir/skew.rpt w]
puts $channel "clock\tregisters of\tregisters\tearliest_ps\tlatest_ps\tspread_ps\tlimit_ps"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set arrivals [dict create]
  set unclocked 0
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      set arrival [clock_arrival $pin $edge $clock]
      if {$arrival eq ""} {
        incr unclocked
        continue
      }
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {$owner ni $instances} {
        set owner $top
      }
      dict lappend arrivals $owner $arrival
      if {$owner ne $top} {
        dict lappend arrivals $top $arrival
      }
    }
  }
  if {$unclocked} {
    problem "$unclocked register clock pins of $clock have no arrival"
  }
  dict for {owner times} $arrivals {
    set limit [expr {$owner eq $top ? $whole_limit : $block_limit}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set spread [expr {$latest - $earliest}]
    puts $channel [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.0f" $clock $owner [llength $times] $earliest $latest $spread $limit]
    set text [format "%s skew in %s %.1f ps over %d registers (%.1f to %.1f ps), limit %.0f ps" \
      $clock $owner $spread [llength $times] $earliest $latest $limit]
    if {$spread > $limit} {
      problem $text
    } else {
      puts "flat_timing: $text"
    }
  }
}
close $channel

finish
