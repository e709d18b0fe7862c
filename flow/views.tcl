source flow/lib/openroad.tcl
source flow/$level/setup.tcl

# one corner a session: with several loaded, every arc takes the slow clock-to-output
set corner $::env(CORNER)
define_corners $corner
foreach library [kit_libraries $corner $kit_vt_order] {
  read_liberty $library
}

# hardened blocks: each one's view of this corner stands beside its abstract
foreach lef [expr {[info exists level_macro_lefs] ? $level_macro_lefs : {}}] {
  set block_view [file rootname $lef]_$corner.lib
  if {![file exists $block_view]} {
    error "no $corner view $block_view of the hardened block $lef"
  }
  read_liberty $block_view
}
read_db $::env(VIEW_DB)

set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc sdc/$level.func.sdc
set_propagated_clock [all_clocks]

# ideal drivers, so that no arc counts the SDC's driving cell
set_drive 0 [all_inputs]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_kit_parasitics
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_DIR)/${top}_$corner.lib
