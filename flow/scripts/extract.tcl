source flow/scripts/load.tcl
read_db $build/eco_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
