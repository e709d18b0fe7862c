source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/$level/setup.tcl

if {![file exists flow/$level/floorplan.tcl]} {
  utl::error FLW 10 "$level has no floorplan script (flow/$level/floorplan.tcl)"
}

read_kit_views
read_verilog $build_dir/1_synth.v
link_design $top
read_sdc sdc/$level.func.sdc

source flow/$level/floorplan.tcl

report_area 2_floorplan
puts [exec cat $reports_dir/2_floorplan.summary]
write_db $build_dir/2_floorplan.odb
