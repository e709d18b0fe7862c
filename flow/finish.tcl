source flow/lib/openroad.tcl
source flow/$level/setup.tcl
source flow/lib/names.tcl

read_stage $build_dir/5_fix.odb func 1

# fill, as the platform fills its own blocks, in every threshold flavour, since a gap takes
# the implant of the cells beside it (DPL-0050 otherwise)
set fill_cells {}
foreach vt $kit_vt_order {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_[dict get $kit_vt_suffix $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# instances that share a net's name (flow/lib/names.tcl)
set block [ord::get_db_block]
rename_apart_from_nets

# the database and the DEF come before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef

# parasitics and the final timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# Timing on the parasitics that extraction leaves in this session read the cluster's run 5
# with its route ECO 118 ps too good in setup and 23 ps too bad in hold (+168.0 and -15.0 ps,
# against +50.4 and +7.7 ps on the written SPEF, runs/cluster_route.rst); the report reads
# the SPEF back, as sign-off and the route ECO do.
read_spef $build_dir/6_final.spef
report_area 6_final
report_timing_summary 6_final
report_clock_skew -setup > $reports_dir/6_final.skew.rpt
report_clock_skew -hold >> $reports_dir/6_final.skew.rpt
puts [exec cat $reports_dir/6_final.summary]
