source flow/scripts/load.tcl
read_db $build/floorplan.odb

# rows stop 2.16 um (40 sites, 8 rows) short of every macro, so that row ends stay on the site grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16

write_db $build/tap.odb
