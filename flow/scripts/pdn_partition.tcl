source flow/scripts/load.tcl
read_db $build/tap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 strap centres sit between the reserved bands, VDD 3.84 um and VSS 6.72 um into each period
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.336 -pitch 8.64 -offset 2.76
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name rams -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
