source flow/lib/kit.tcl

# the plain netlist at SS, hardened blocks by their own views
foreach library [kit_libraries ss $kit_vt_order] {
  read_liberty $library
}
foreach folder $::env(HANDOFF_BLOCK_VIEWS) {
  read_liberty $folder/[file tail $folder]_ss.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

# Any warning from here on is the constraints' own, and fails the hand-off.
puts "handoff: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read $::env(HANDOFF_SDC)"
