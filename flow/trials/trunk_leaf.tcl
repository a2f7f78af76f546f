# Trunk leaves on the routed database (trial, not in the flow)
#
# This script is kept as the record of trial-Z in runs/runs.csv and is no
# stage of flow.mk. It ran on the threshold swaps' database (5_8_vt) of the
# build of commit 30b0a94's flow with the stages of commit e195bb5, with the
# flow files as they stood before commit 642c415, from flow/ as a stage
# between the threshold swaps and the clock balance. From here it runs as
#   LEVEL=bsi_top THREADS=8 openroad -no_init -no_splash -exit -threads 8 flow/trials/trunk_leaf.tcl
# It removed clktrunk_1_1; the trim's BUFx4 then drove the leaf net with 86
# to 88 ps of slew at SS at two partition pins, which stayed at 321.6 ps, so
# the flow does not use it.
#
# The clock trim puts its delay cells for an early column ahead of the
# column's trunk leaf buffer, on the trunk's long branch net, and decides on
# the parasitics of the route before it; its incremental route then gives
# that branch net other wires. On the build of commit 30b0a94's flow one
# column came out 45 ps later than the earliest, more than its whole leaf
# buffer. Threshold swaps cannot take that much from one column, and any
# edit on a branch net of the trunk gets new wires again.
#
# Here a column whose partition pins lie later than the earliest column's by
# at least its leaf buffer's own delay (on this database's extraction, at SS
# without derates) loses that buffer: the last delay cell of the trim's
# chain drives the leaf net itself. The branch net of the trunk keeps its
# pins, its cells and its wires; only the short leaf net is routed again.
# The clock balance stage after this one takes up what is left by threshold
# swaps.
source [file join [file dirname [file dirname [info script]]] config.tcl]
if {![info exists trunk_input]} {
  set trunk_input 5_8_vt
}
if {![info exists trunk_leaf_margin]} {
  set trunk_leaf_margin 0
}

suppress_message STA 1212
read_db $build_dir/$trunk_input.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/$trunk_input.odb EXTRACT_SPEF=$build_dir/${trunk_input}.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_trunk.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${trunk_input}.spef
}
report_stage_figures trunk_before

set block [ord::get_db_block]
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return {}
}

# The trim's delay cells ahead of a buffer, each driving only the next
proc delay_chain {inst} {
  set chain {}
  set cell $inst
  while {1} {
    set parent [driver_of [$cell findITerm A]]
    if {$parent eq {} || ![regexp {^clk(dly_eco|trim)_} [$parent getName]]
        || [llength [[[$parent findITerm Y] getNet] getITerms]] != 2} break
    set chain [linsert $chain 0 $parent]
    set cell $parent
  }
  return $chain
}

foreach kind {-early -late} {
  set_timing_derate $kind -cell_delay 1.0
  set_timing_derate $kind -net_delay 1.0
}
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Partition pins by column, each column behind its trunk leaf buffer
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [driver_of [$inst findITerm clk]]
  if {$driver eq {} || ![string match clktrunk_* [$driver getName]]} {
    error "trunk leaves: [$inst getName]/clk is not driven by a trunk leaf buffer"
  }
  dict lappend columns [$driver getName] [$inst getName]/clk
}
set means [dict create]
dict for {leaf pins} $columns {
  dict set means $leaf [expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / double([llength $pins])}]
}
set earliest [tcl::mathfunc::min {*}[dict values $means]]

# The router's incremental mode sees only the nets that change after it starts
global_route -start_incremental
set removed 0
dict for {leaf pins} $columns {
  set inst [$block findInst $leaf]
  set chain [delay_chain $inst]
  set excess [expr {[dict get $means $leaf] - $earliest}]
  set own [expr {[arrival $leaf/Y] - [arrival $leaf/A]}]
  puts [format "Trunk leaves: %s %.1f ps after the earliest column, leaf buffer %.1f ps, %d delay cells ahead" \
    $leaf $excess $own [llength $chain]]
  if {![llength $chain] || $excess < $own + $trunk_leaf_margin} continue
  set last [lindex $chain end]
  set input_net [[$inst findITerm A] getNet]
  set leaf_net [[$inst findITerm Y] getNet]
  foreach object [list $inst $last $input_net $leaf_net] {
    $object setDoNotTouch 0
  }
  [$last findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input_net
  [$last findITerm Y] connect $leaf_net
  $last setDoNotTouch 1
  $leaf_net setDoNotTouch 1
  puts "Trunk leaves: $leaf removed, [$last getName] drives [$leaf_net getName]"
  incr removed
}

set touched 0
if {$removed} {
  dict for {leaf pins} $columns {
    if {[$block findInst $leaf] ne "NULL"} continue
    set net [[$block findInst [file dirname [lindex $pins 0]]] findITerm clk]
    set wire [[$net getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Trunk leaves: $removed leaf buffers removed, $touched nets to route again"
global_route -end_incremental -verbose
if {$removed} {
  detailed_route -output_drc $build_dir/trunk_violations.rpt -or_seed 7 -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
}

foreach line [split [read [set handle [open $sdc_file]]] "\n"][close $handle] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
  }
}
report_stage_figures trunk
set handle [open $build_dir/trunk_report.txt a]
puts $handle "leaf_buffers_removed $removed"
puts $handle "nets_rerouted $touched"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the trunk leaves ends with $violations violations"
}
write_stage 5_9_trunk
