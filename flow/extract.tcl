source flow/lib/openroad.tcl
source flow/$level/setup.tcl
source flow/lib/names.tcl

# Parasitics of the routed database for the route ECO, in a session of its own: extraction
# drops the router's patches from the database in memory, so the ECO reads the database
# afresh and these parasitics beside it.
read_stage $build_dir/5_route.odb func 1
rename_apart_from_nets
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
