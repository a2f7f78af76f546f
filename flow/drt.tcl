# Detailed routing and antenna repair
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_1_grt.odb
read_corner_libs SS $timing_views
read_level_sdc 1

set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]
set route_args [list -output_drc $build_dir/drt_violations.rpt -output_maze $build_dir/drt_maze.log \
  -or_seed 7 -drc_report_iter_step 10 -verbose 1]
# A level may stop the router's iterations early: at the top, 121 violations
# stood from the fourth iteration to the twelfth
if {[info exists route_end_iteration]} {
  lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route {*}$route_args

# Antennas that the router leaves get a diode and a second pass
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build_dir/drt_antennas.rpt

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
set handle [open $build_dir/drt_report.txt w]
puts $handle "violations $violations"
puts $handle "antenna_rounds $rounds"
close $handle
write_stage 5_2_route
