# Placement and timing repair at the slow corner
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/3_pdn.odb
read_corner_libs SS $place_views
read_level_sdc 0
check_constraints
check_macros
set_layer_parasitics
set_dont_use $dont_use_cells
# SLVT stays out of placement and design repair, so that only timing repair can use it
set_dont_use *_ASAP7_75t_SL

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# Setup repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $build_dir/place_report.txt
set handle [open $report w]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $build_dir/place_paths.txt
report_design_area >> $report
exec cat $report

write_stage 4_place
