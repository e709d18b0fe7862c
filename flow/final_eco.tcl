source flow/lib/openroad.tcl
source flow/$level/setup.tcl
source flow/lib/names.tcl

# Last fixes on the routed database, after the route ECO
# Output slew: the route ECO repairs on extracted wires and then routes every signal net
# again, so a port's final wire can take a longer way than the one it was repaired on.
# This stage reads the ECO's database with its own extracted wires and, for each output
# port whose slew comes within 5% of the constraints' max_transition, moves the port's
# driver along the rows to the point where the routed wire leaves them, so that the wire
# from the rows to the pin is no longer than the way that the router found round the
# tiles. A level's own edits stand in flow/LEVEL/final_eco.tcl, where there is one; it
# appends the cells that it adds to final_eco_cells and the nets that it changes to
# final_eco_nets. Only the moved and new cells' nets are routed again.
# PHASE=extract writes the parasitics in a session of its own, since extraction drops the
# router's patches from the database in memory; PHASE=fix edits and routes.
set phase $::env(PHASE)
if {$phase eq "extract"} {
  read_stage $build_dir/5_eco.odb func 1
  rename_apart_from_nets
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/5_eco.spef
  exit 0
}
# The parasitics come before the constraints, as in sign-off: the port budgets count from
# the registers' mean clock arrival when the SDC is read, and read_stage, which reads the
# SDC first, measures it without wires. On cluster run 9 that reference was 20.5 ps earlier
# than sign-off's, and the flow read the instr_valid input path at +20.6 ps where sign-off
# read -0.1 ps.
set ::clock_tree_built 1
read_kit_libraries
read_db $build_dir/5_eco.odb
rename_apart_from_nets
read_spef $build_dir/5_eco.spef
read_sdc sdc/$level.func.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

# the limit, from the level's constraints, or else the one that the timer applies at the
# pin with the least slew slack (the libraries' default)
set channel [open sdc/$level.func.sdc]
set sdc [read $channel]
close $channel
if {[regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> slew_limit]} {
  utl::info FLW 146 "slew limit $slew_limit ps, from sdc/$level.func.sdc"
} else {
  set slew_limit [sta::max_slew_check_limit]
  if {!($slew_limit > 0)} {
    error "no slew limit in sdc/$level.func.sdc or from the timer"
  }
  utl::info FLW 146 "slew limit $slew_limit ps, from the timer"
}
set slew_threshold [expr {0.95 * $slew_limit}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the y span of the rows, and the sites' grid
set rows_low [[$block getDieArea] yMax]
set rows_high 0
set row_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_low [expr {min($rows_low, [$box yMin])}]
  set rows_high [expr {max($rows_high, [$box yMax])}]
  lappend row_y [$box yMin]
}
set row_y [lsort -integer -unique $row_y]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the x at which a net's routed wire crosses the lower or upper edge of the rows, nearest
# to its pin side; empty if no segment crosses
proc wire_crossing {net low high} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set crossings {}
  while 1 {
    set op [$decoder next]
    # PATH, JUNCTION and SHORT start a new path; POINT and POINT_EXT continue it; END_DECODE
    if {$op == 12} break
    if {$op in {0 1 2}} {
      set previous {}
    }
    if {$op in {4 5}} {
      set point [$decoder getPoint]
      if {$previous ne {}} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$x0 == $x1} {
          foreach edge [list $low $high] {
            if {min($y0, $y1) < $edge && max($y0, $y1) > $edge} {
              lappend crossings [list $x0 $edge]
            }
          }
        }
      }
      set previous $point
    }
  }
  return $crossings
}

# Setup by threshold flavour: a cell on a path whose setup slack is under the margin takes
# the LVT twin of its RVT master, which has the same footprint and pins, so its wires stand.
# A swap is undone where the hold slack at the cell's output then falls under the hold
# margin. Cells of the clock network and the path's start register are left as they are.
# A level calls it from its own edits; it returns the swapped cells.
proc swap_vt_for_setup {setup_margin hold_margin rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  set undone 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    # the candidates of every path first: a swap invalidates the timer's paths
    set candidates {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $setup_margin] {
      # the data part of the path, from its end back to the start register or port
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} break
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        # the kit's flops, latches and clock gates
        set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
        if {$sequential && [sta::pin_direction $pin] eq "output"} break
        if {$sequential || [sta::pin_direction $pin] ne "output"} continue
        if {![regexp {_ASAP7_75t_R$} $master] || [dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        lappend candidates [list [$inst getName] [get_full_name $pin]]
      }
    }
    if {![llength $candidates]} break
    foreach candidate $candidates {
      lassign $candidate name pin_name
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      regexp {^(.+)_ASAP7_75t_R$} $master -> base
      if {[$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} continue
      replace_cell $name ${base}_ASAP7_75t_L
      if {[get_property [get_pins $pin_name] slack_min] < $hold_margin} {
        replace_cell $name $master
        incr undone
        continue
      }
      lappend swapped $inst
      utl::info FLW 151 "$name: $master to ${base}_ASAP7_75t_L"
    }
  }
  utl::info FLW 147 "[llength $swapped] cells swapped to LVT for setup under [format %.1f $setup_margin] ps; $undone swaps undone for hold"
  utl::info FLW 148 "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  return $swapped
}

set moves {}
foreach port [get_ports -filter "direction == output"] {
  set slew [get_property $port slew_max]
  if {$slew < $slew_threshold} continue
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    utl::warn FLW 130 "[get_full_name $port]: slew [format %.1f $slew] ps, and no cell drives it"
    continue
  }
  # the crossing on the pin's side of the rows
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set edge [expr {$pin_y < $rows_low ? $rows_low : $rows_high}]
  set target {}
  foreach crossing [wire_crossing $net $rows_low $rows_high] {
    if {[lindex $crossing 1] == $edge} {
      set target $crossing
    }
  }
  lassign [$driver getLocation] x y
  if {$target eq {}} {
    utl::warn FLW 131 "[get_full_name $port]: slew [format %.1f $slew] ps, and its wire does not cross the rows' edge; not moved"
    continue
  }
  set target_x [expr {[lindex $target 0] / $site_width * $site_width}]
  # the row next to the edge
  set target_y [expr {$edge == $rows_low ? [lindex $row_y 0] : [lindex $row_y end]}]
  if {abs($target_x - $x) < 2 * $dbu} {
    utl::warn FLW 132 "[get_full_name $port]: slew [format %.1f $slew] ps, and its driver [$driver getName] already stands where the wire leaves the rows; not moved"
    continue
  }
  utl::info FLW 133 [format "%s: slew %.1f ps against %.1f ps; driver %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" \
    [get_full_name $port] $slew $slew_limit [$driver getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
  lappend moves [list $driver $target_x $target_y [get_full_name $port]]
}

if {![llength $moves]} {
  utl::info FLW 134 "no output port within 5% of the [format %.0f $slew_limit] ps slew limit"
}

# the level's own edits, then the moves; only the moved and new cells are legalized
global_route -start_incremental
set final_eco_cells {}
set final_eco_nets {}
level_hook final_eco
# FINAL_ECO_DRY=1 reports what the stage would change, and writes nothing
if {[info exists ::env(FINAL_ECO_DRY)] && $::env(FINAL_ECO_DRY) eq "1"} {
  utl::info FLW 149 "dry run: [llength $moves] drivers to move, [llength $final_eco_cells] cells to add, [llength $final_eco_nets] nets to route again"
  exit 0
}
if {![llength $moves] && ![llength $final_eco_cells] && ![llength $final_eco_nets]} {
  utl::info FLW 139 "nothing to change; database unchanged"
  write_db $build_dir/5_fix.odb
  exit 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $final_eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set nets [dict create]
foreach net $final_eco_nets {
  dict set nets [$net getName] $net
}
set edited $final_eco_cells
foreach move $moves {
  lassign $move inst target_x target_y
  $inst setPlacementStatus PLACED
  $inst setLocation $target_x $target_y
  lappend edited $inst
}
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $edited {
  lassign [$inst getLocation] x y
  utl::info FLW 135 [format "%s (%s) legalized at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 136 "[llength $moves] drivers moved, [llength $final_eco_cells] cells added; [dict size $nets] nets routed again"
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_fix.congestion.rpt

# A pin left without an access point (DRT-1231) stops the router; its net's wires are
# taken out and the router runs again, up to three times in all, as in the route ECO.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports_dir/5_fix.drc.rpt -droute_end_iter 64 -verbose 1} message]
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
  utl::warn FLW 137 "attempt $attempt: no access point on $pin_name; the wires of [$net getName] are routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
check_antennas -report_file $reports_dir/5_fix.antenna.rpt
write_db $build_dir/5_fix.odb

# The finish stage extracts this database, and sign-off judges the ports' slew. An
# extraction here, after the detailed route, stopped the cluster's first run of this stage
# with a garbled rules path (RCX-0468) and a crash, after the database had been written.
