# Timing ECO on the routed database, on extracted parasitics
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_2_route.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/5_2_route.odb EXTRACT_SPEF=$build_dir/5_2_route.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_stage_figures eco_before

# Pins of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# Repair with a margin for the sign-off's own extraction
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/eco_violations.rpt -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
report_stage_figures eco
set handle [open $build_dir/eco_report.txt a]
puts $handle "nets_rerouted $touched"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the ECO ends with $violations violations"
}
write_stage 5_3_eco
