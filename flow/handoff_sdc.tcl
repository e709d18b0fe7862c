source flow/lib/openroad.tcl

set mode $::env(HANDOFF_MODE)
set source_sdc sdc/$level.$mode.sdc
set corners {ss tt ff}

# every corner of the timing views, hardened blocks by their own views
define_corners {*}$corners
foreach corner $corners {
  foreach library [kit_libraries $corner $kit_vt_order] {
    read_liberty -corner $corner $library
  }
  foreach folder $::env(HANDOFF_BLOCK_VIEWS) {
    read_liberty -corner $corner $folder/[file tail $folder]_$corner.lib
  }
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_sdc $source_sdc

# The sign-off helper is replaced by what it set up: propagated clocks, and for each
# port budget the register clock pin that it picked as the reference.
set channel [open $source_sdc]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend output "# clocks of the built tree"
    lappend output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
      utl::error FLW 111 "$source_sdc: $variable is '$words', with no reference pin"
    }
    set pin [get_full_name [lindex $words 3]]
    lappend output "${indent}# Port budgets on $clock count from its arrival at $pin, the"
    lappend output "${indent}# register nearest the tree's mean arrival at SS, TT and FF in this layout."
    lappend output "${indent}set $variable \[list -clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]\]"
    continue
  }
  if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    utl::error FLW 112 "$source_sdc: no stand-alone form of '$line'"
  }
  lappend output $line
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join $output \n]
close $channel
