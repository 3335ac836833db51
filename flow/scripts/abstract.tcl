source flow/scripts/load.tcl
read_db $build/final.odb

# every used layer is covered whole, and M6 is opened over the bands afterwards
write_abstract_lef -bloat_occupied_layers $build/abstract_raw.lef
