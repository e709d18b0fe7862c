source flow/lib/openroad.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
source flow/lib/names.tcl

read_stage $build_dir/5_route.odb func 1
rename_apart_from_nets
# the slew and capacitance margin of the repair, in percent (see repair_design below), and
# the setup margin in ps
set eco_slew_margin 25
set eco_route_setup_margin 5
set_dont_use $kit_dont_use_repair

# repair on the routed database, then route again
# Every cell that is not new or resized is locked around legalization, so that the
# router's work elsewhere stands.
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
# ECO_REPAIR=0 leaves the repair out, and the routed database stands as it is
set changed 0
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"} {
  # timing on the wires that flow/extract.tcl extracted in a session of its own
  # Nets that the repair changes take placement estimates; without them it timed them on
  # wire-load models (EST-0027).
  estimate_parasitics -placement
  read_spef $build_dir/5_route.spef
  # report_area starts the summary file afresh, so it comes first
  report_area 5_route
  report_timing_summary 5_route

  global_route -start_incremental
  # The nets that the repair changes are timed on estimated wires. On run E's tile the
  # placement estimate read the crossbar inputs' slew a quarter below the extracted one
  # (300 against 388 ps at SS), so the slew limit keeps a margin.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  # Removing a buffer merges two routed nets, which the incremental global router could
  # not join on cluster run 8 (GRT-0703 at the first move, on an ICG enable path), so
  # buffers stay.
  repair_timing -setup -setup_margin $eco_route_setup_margin -repair_tns 100 -max_utilization $eco_max_utilization \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
  repair_shift_hold $eco_hold_margin

  # the cell that the repair takes for hold buffers
  set eco_hold_buffer BUFx2_ASAP7_75t_R
  # On extracted wires the repair leaves endpoints that it cannot mend (RSZ-0064); each
  # gets a buffer on its own pin, for up to three rounds.
  proc mend_hold {margin rounds} {
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
      set pins {}
      foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} continue
        lappend pins $pin
      }
      if {![llength $pins]} break
      foreach pin [lsort -unique $pins] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $::eco_hold_buffer -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        incr count
      }
    }
    utl::info FLW 72 "$count hold buffers put on single pins"
  }
  mend_hold $eco_hold_margin 3
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net on a new, resized or moved cell are routed again; the repair
  # itself already leaves the nets that it reconnected without wires
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    incr changed
    if {$changed <= 20} {
      utl::info FLW 73 "changed: $name [cell_state $inst]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  utl::info FLW 70 "$changed cells new, resized or moved; [dict size $nets] nets routed again"

  # The router found no access point on pins near changed cells whose old wires it kept
  # (DRT-1231: window.entry[56]_reg/SI in the tile's first route ECO, and
  # g_port[1].u_capture_slice.out_data[24]_reg/SE in the cluster's, both in the third
  # pass, also with the nets of cells within 0.5 um routed again). Every signal net is
  # therefore routed again from its guide, which takes about the route stage's time.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 75 "$rerouted more nets routed again from their guides"
  check_placement -verbose
  global_connect
  # The incremental router works on the routed database, whose detailed wires take up
  # capacity that the global route counted differently; the detailed router settles what is left.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_eco.congestion.rpt
} else {
  utl::info FLW 74 "repair left out (ECO_REPAIR=0)"
}

set route_passes [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne "" ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
# With no cell changed, the routed database stands as it is: its markers are the route
# stage's, and are reported there.
if {$changed > 0} {
  # A pin left without an access point (DRT-1231) stops the router; its net's wires are
  # taken out and the router runs again, up to three times in all.
  for {set attempt 1} {1} {incr attempt} {
    # the error names only its code, and the pin stands in the router's messages, which
    # are not yet in the stage's log when the error returns, so they are kept in a string
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports_dir/5_eco.drc.rpt -droute_end_iter $route_passes -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pin_name ""
    if {[string match *DRT-1231* $message]} {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $output - pin_name
    }
    unset output
    if {$attempt >= 3 || $pin_name eq ""} {
      error $message
    }
    set pin_name [string map {\\ {}} $pin_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 76 "attempt $attempt: no access point on $pin_name; the wires of [$net getName] are routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
} else {
  utl::info FLW 71 "no cell changed; detailed routing skipped"
}
check_antennas -report_file $reports_dir/5_eco.antenna.rpt

write_db $build_dir/5_eco.odb
