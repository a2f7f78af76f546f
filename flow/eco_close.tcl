# Setup and hold closure on the trimmed database, on its own extraction
#
# The clock trim times its edits on the extraction of the database before
# it, and the nets that it routes again carry other wires afterwards. On the
# build of commit 02e6103 the trim read setup at +15.6 ps and the final
# extraction -1.7 ps at SS: the branch net clknet_clktrunk_0, routed again
# after its load was resized, went from 3.6 to 6.1 kOhm and moved a spine
# column's clock 22 ps later, so a merger register's path into a clock gate
# enable in another merger buffer missed. This stage extracts the trimmed
# result, repairs setup by sizing and pin swaps and hold by hold cells, and
# routes again only the nets whose pins changed. Registers and clock gates
# are kept as they are during the setup repair, so that it changes no clock
# net; the stage reports any clock net that it routes again.
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_5_trim.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/5_5_trim.odb EXTRACT_SPEF=$build_dir/5_5_trim.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_close.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_5_trim.spef
}
report_stage_figures close_before

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set block [ord::get_db_block]
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Registers, clock gates and clock buffers stay as they are
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} continue
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "Closure: [llength $kept] registers and clock gates kept"

global_route -start_incremental

repair_timing -setup -setup_margin $close_setup_margin -sequence "sizeup,swap"
# Hold repair puts its cells ahead of the loads, which a kept register would
# refuse (RSZ-3009)
foreach inst $kept {
  $inst setDoNotTouch 0
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $close_hold_margin -setup_margin $close_setup_margin -max_buffer_percent 1
set_dont_use $dont_use_cells
report_stage_figures close_repaired

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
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
set clock_nets 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "Closure: $touched nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/close_violations.rpt -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
report_stage_figures close
set handle [open $build_dir/close_report.txt a]
puts $handle "nets_rerouted $touched"
puts $handle "clock_nets_rerouted $clock_nets"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the closure ends with $violations violations"
}
write_stage 5_6_close
