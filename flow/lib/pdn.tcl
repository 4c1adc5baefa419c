source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/rails.tcl
read_db $out/2_floorplan.odb
read_constraints

# supplies
add_global_connection -net $supply -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
foreach {block pin} $block_supplies {
  add_global_connection -net $pin -inst_pattern ^$block$ -pin_pattern ^$pin$ -power
}
global_connect
check_supplies

# M8 and M9 carry no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

if {$block_supplies eq ""} {
  set_voltage_domain -name CORE -power $supply -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
  set_voltage_domain -name CORE -power $supply -ground VSS -secondary_power [dict values $block_supplies]
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}

# rails and straps of the level's own rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $supply VSS]
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $supply VSS]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets [list $supply VSS]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets [list $supply VSS]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0 -nets [list $supply VSS]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between V6 cuts, pdngen's default array gives 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# All three supplies on M8 and M9 at the top. The pitch is kept under the 4.4 um of the north
# channel, so that every supply crosses it and no M7 strap there is left floating.
if {$block_supplies ne ""} {
  set top_nets [concat $supply [dict values $block_supplies] VSS]
  add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.4 -pitch 3.6 -offset 1.0 -nets $top_nets
  add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.4 -pitch 3.6 -offset 1.0 -nets $top_nets
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  foreach {block pin} $block_supplies {
    define_pdn_grid -name $block -macro -instances ^$block$ -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
    add_pdn_connect -grid $block -layers {M7 M8}
  }
}

# rams, fed by the M5 straps that cross them
define_pdn_grid -name rams -macro -cells $rams -halo [lrepeat 4 $ram_halo] -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
foreach net [concat $supply [dict values $block_supplies] VSS] {
  check_power_grid -net $net
}
check_supplies

# A rail that runs more than three strap pitches (16.2 um) without a via, an end counting twice,
# gives its rows' cells the drop of a long M2 wire (flow/lib/rails.tcl). Beside a ram's halo a rail
# ends up to 5.5 um after its last via, 11 um counted twice, and stays open.
file mkdir $out/reports
block_unfed_rails [list $supply VSS] 16.2 $out/reports/unfed_rails.txt

write_db $out/3_pdn.odb
