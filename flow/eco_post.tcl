# Last slew and timing fixes on the ECO stage's routed database, on its own extraction
#
# The ECO stage repairs on the routed database's parasitics, but the nets
# that it creates or changes (clock delay cells, split leaves, slew buffers)
# have none until they are routed, so its repair reads them without wire.
# On the trunk build that left hold at -23.9 ps (FF) on scan hops behind
# rebalanced clock leaves and setup at -23.8 ps (SS) on a stream net's slew
# buffers, where the ECO stage had read +10.0 and +15.7 ps. This stage
# extracts the routed result, repairs slew, then setup by sizing and hold
# with hold cells, and routes again only the nets whose pins changed.
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_3_eco.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/5_3_eco.odb EXTRACT_SPEF=$build_dir/5_3_eco.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_post.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_stage_figures post_before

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
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Slew on the extracted result, with the design's limit on the partitions'
# input pins as in the ECO stage. The ECO's buffers beside partition outputs
# drove wires of 162 and 170 um that it read without wire, and sign-off then
# read 404 ps of slew at their far ends (limit 320 ps).
if {[info exists eco_max_transition]} {
  set_max_transition $eco_max_transition [current_design]
}
repair_design -slew_margin $post_slew_margin -cap_margin $post_slew_margin -max_wire_length $post_max_wire_length

# Setup by sizing and pin swaps only
repair_timing -setup -setup_margin $post_setup_margin -sequence "sizeup,swap"

# Hold cells ahead of the pins that need them; a hold cell's own net is a few
# um long at the load, so its missing parasitics matter little here
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $post_hold_margin -setup_margin $post_setup_margin -max_buffer_percent 5
set_dont_use $dont_use_cells

# Only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins]
set touched 0
set changed [dict create]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed $name 1
  incr touched
}
# A level may route every signal net again, keeping the guides and the clock
# wires that the repair did not touch, as the ECO stage does: routing only
# the changed nets, the router stopped in its second repair pass on a pin
# without an access point (DRT-1231, the scan input of a merger register) on
# a net that the repair had not touched
if {[info exists post_route_all] && $post_route_all} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Post ECO: $touched nets to route again"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/post_violations.rpt -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
report_stage_figures post
set handle [open $build_dir/post_report.txt a]
puts $handle "nets_rerouted $touched"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the last timing fixes ends with $violations violations"
}
write_stage 5_4_post
