# Partition power grid
source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]

# Supply pins, symmetric about the centre
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2.0}]
set m7_width [dict get $m7_strap width]
set m7_pitch [dict get $m7_strap pitch]
set core_left [ord::dbu_to_microns [$core xMin]]
set straps_left [expr {int(floor(($centre - $core_left - $m7_width / 2.0) / ($m7_pitch / 2.0)))}]
set m7_offset [expr {$centre - $straps_left * $m7_pitch / 2.0 - $core_left}]
set m7_first [expr {$straps_left % 2 ? "GROUND" : "POWER"}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with $m7_first -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Banks: their M4 supply bars join the core grid's M5 straps
define_pdn_grid -macro -name banks -cells $bank_master -voltage_domains CORE \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_supplies

write_stage 3_pdn
