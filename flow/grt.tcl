# Global routing, antenna repair and the last timing repair on routed parasitics
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_cts.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells

# Layers and capacity
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]
set_global_routing_layer_adjustment [join $signal_route_layers -] $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension $route_macro_extension

# Route, keeping the overflow that the router's last congestion table gives
proc route_and_count {args} {
  global overflow
  utl::teeStringBegin
  global_route -verbose {*}$args
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $messages -> horizontal vertical total]} {
    set overflow $total
  }
}
set overflow unknown
route_and_count -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion \
  -critical_nets_percentage $route_critical_nets
if {$overflow eq "unknown"} {
  error "global route printed no congestion table"
}
puts "Global route overflow: $overflow"

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
route_and_count -end_incremental -congestion_report_file $build_dir/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
# The kit's hold buffers (HB) are barred with its other weak cells, but a
# scan hop needs only a few ps, which one of them gives in the least area
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
route_and_count -end_incremental -congestion_report_file $build_dir/grt_congestion_timing.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build_dir/grt_antennas.rpt
estimate_parasitics -global_routing

report_stage_figures grt
set handle [open $build_dir/grt_report.txt a]
puts $handle "overflow $overflow"
close $handle
if {$overflow > 0} {
  write_stage 5_1_grt_overflow
  error "global route ends with overflow $overflow"
}
write_stage 5_1_grt
