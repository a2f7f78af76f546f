# Clock trim on the routed database, on its own extraction
#
# The ECO stage balances the spine's clock leaves in whole delay cells (23 ps
# at SS), and the trunk's routed branch nets are less equal than its layout:
# on the build of commit 7167662 they gave 11.8 to 34.5 ps of wire delay and
# spread the partition pins over 22.5 ps. Here each early column gets delay
# cells ahead of its trunk leaf buffer, and each free spine leaf is sized,
# with the delay cells ahead of it, towards its column's target. Every size
# is timed in place.
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_4_post.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/5_4_post.odb EXTRACT_SPEF=$build_dir/5_4_post.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_trim.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_4_post.spef
}
report_stage_figures trim_before

# A resized cell's pins have new shapes, so its nets are routed again too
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
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set block [ord::get_db_block]

# The router's incremental mode sees only the nets that change after it
# starts: started after the trim, it left 11 of the trim's new nets open.
global_route -start_incremental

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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# The cells of a chain are sized one at a time, twice over, each master timed
# in place. A master is kept when it brings the pins' mean arrival nearer the
# target and no clock pin of the chain gets a slew over the bound, or over
# the slew that it had.
proc size_chain {cells choices pins target slew_bound} {
  set watched [concat $pins [lmap cell $cells {get_pins $cell/A}]]
  set slew_bound [expr {max($slew_bound, [worst_slew $watched])}]
  set best_error [expr {abs([mean_arrival $pins] - $target)}]
  foreach round {1 2} {
    foreach cell $cells {
      set best [[[[ord::get_db_block] findInst $cell] getMaster] getName]
      foreach master [dict get $choices $cell] {
        replace_cell $cell $master
        set error [expr {abs([mean_arrival $pins] - $target)}]
        if {$error < $best_error - 0.2 && [worst_slew $watched] <= $slew_bound} {
          set best $master
          set best_error $error
        }
      }
      replace_cell $cell $best
    }
  }
  return $best_error
}

# Delay cells that drive nothing but the next cell of the chain ahead of a
# clock buffer
proc delay_chain {driver} {
  global block
  set chain {}
  set cell [$block findInst $driver]
  while {1} {
    set parent [driver_of [$cell findITerm A]]
    if {$parent eq {} || ![regexp {^clk(dly_eco|trim)_} [$parent getName]]
        || [llength [[[$parent findITerm Y] getNet] getITerms]] != 2} break
    set chain [linsert $chain 0 [$parent getName]]
    set cell $parent
  }
  return $chain
}

# A clock buffer and its delay chain are trimmed towards a target. An early
# one gets another delay cell ahead of its chain while it lies more than half
# a cell early, and a late one loses the first cell of its chain while it
# lies more than half a cell late.
proc trim_chain {driver pins target driver_choices} {
  global block trim_tolerance trim_slew trim_delay_cells trim_delay_step trim_chain_length trimmed_cells
  set choices [dict create $driver $driver_choices]
  set changed 0
  set chain [delay_chain $driver]
  foreach cell $chain {
    dict set choices $cell $trim_delay_cells
  }
  set offset [expr {[mean_arrival $pins] - $target}]
  if {abs($offset) <= $trim_tolerance} {
    return 0
  }
  while {$offset > $trim_delay_step / 2.0 && [llength $chain]} {
    set first [$block findInst [lindex $chain 0]]
    set input_net [[$first findITerm A] getNet]
    set next [lindex [concat [lrange $chain 1 end] [list $driver]] 0]
    set next_input [[$block findInst $next] findITerm A]
    $next_input disconnect
    $next_input connect $input_net
    set output_net [[$first findITerm Y] getNet]
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output_net
    dict unset choices [lindex $chain 0]
    set chain [lrange $chain 1 end]
    set offset [expr {[mean_arrival $pins] - $target}]
    set changed 1
  }
  while {$offset < -$trim_delay_step / 2.0 && [llength $chain] < $trim_chain_length} {
    set first [$block findInst [lindex [concat $chain [list $driver]] 0]]
    lassign [$first getLocation] x y
    set name clktrim_[incr trimmed_cells]
    insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell [lindex $trim_delay_cells end] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a number to the name, so the cell is found by its net
    set chain [linsert $chain 0 [[driver_of [$first findITerm A]] getName]]
    dict set choices [lindex $chain 0] $trim_delay_cells
    set offset [expr {[mean_arrival $pins] - $target}]
    set changed 1
  }
  set present [lmap cell [dict keys $choices] {[[$block findInst $cell] getMaster] getName}]
  size_chain [dict keys $choices] $choices $pins $target $trim_slew
  set sized [lmap cell [dict keys $choices] {[[$block findInst $cell] getMaster] getName}]
  return [expr {$changed || $present ne $sized}]
}

# Arrivals are read without the SDC's derates, as the partition's insertion is
set view [read [set handle [open [dict get $timing_views SS]]]][close $handle]
set paths {}
foreach kind {min max} {
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $view -> value]} {
    error "no $kind clock tree path in the partition's slow view"
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
foreach kind {-early -late} {
  set_timing_derate $kind -cell_delay 1.0
  set_timing_derate $kind -net_delay 1.0
}

# Partition pins by column, each column behind its trunk leaf buffer
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [driver_of [$inst findITerm clk]]
  if {$driver eq {}} {
    error "clock trim: [$inst getName]/clk has no driver"
  }
  dict lappend columns [$driver getName] [get_pins [$inst getName]/clk]
}
set column_means [dict create]
dict for {driver pins} $columns {
  dict set column_means $driver [mean_arrival $pins]
}
set pins_before [concat {*}[dict values $columns]]
set pin_low [tcl::mathfunc::min {*}[lmap pin $pins_before {get_property $pin arrival_max_rise}]]
set pin_high [tcl::mathfunc::max {*}[lmap pin $pins_before {get_property $pin arrival_max_rise}]]
set pin_target [tcl::mathfunc::max {*}[dict values $column_means]]

# Early columns
# The trunk's leaf buffers are marked do-not-touch for the repairs, so the
# mark is lifted while a column is trimmed
set trimmed_cells 0
set trunk_trims 0
dict for {driver pins} $columns {
  if {$pin_target - [dict get $column_means $driver] <= $trim_tolerance} continue
  set inst [$block findInst $driver]
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  foreach object [concat [list $inst] $nets] {
    $object setDoNotTouch 0
  }
  incr trunk_trims [trim_chain $driver $pins $pin_target $trim_trunk_cells]
  foreach object [concat [list $inst] $nets [lmap cell [delay_chain $driver] {$block findInst $cell}]] {
    $object setDoNotTouch 1
  }
}
dict for {driver pins} $columns {
  dict set column_means $driver [mean_arrival $pins]
}
set pins_after [concat {*}[dict values $columns]]
puts [format "Clock trim: partition pins %.1f to %.1f ps before, %.1f to %.1f ps after, %d columns trimmed" \
  $pin_low $pin_high [tcl::mathfunc::min {*}[lmap pin $pins_after {get_property $pin arrival_max_rise}]] \
  [tcl::mathfunc::max {*}[lmap pin $pins_after {get_property $pin arrival_max_rise}]] $trunk_trims]

# Free spine leaves
# A leaf is a buffer that drives register clock pins of clk only, with no
# clock gate between it and the trunk. Its target is the mean of the nearest
# column's partition pins plus the partition's insertion.
set column_x [dict create]
dict for {driver pins} $columns {
  lassign [[$block findInst $driver] getLocation] x y
  dict set column_x $driver $x
}
set leaves [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set driver [driver_of [sta::sta_to_db_pin $pin]]
  if {$driver eq {}} continue
  dict lappend leaves [$driver getName] $pin
}
set trimmed 0
set offsets_before {}
set offsets_after {}
dict for {name pins} $leaves {
  set leaf [$block findInst $name]
  if {[$leaf isDoNotTouch] || [[$leaf getMaster] getName] ni $trim_leaf_cells} continue
  set loads 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != [llength $pins]} continue
  set free 1
  set cell $leaf
  set depth 0
  while {![string match clktrunk_spine_* [$cell getName]]} {
    set input [$cell findITerm A]
    if {[string match ICG* [[$cell getMaster] getName]] || $input eq "NULL" || [incr depth] > 32} {
      set free 0
      break
    }
    set cell [driver_of $input]
    if {$cell eq {}} {
      set free 0
      break
    }
  }
  if {!$free} continue

  lassign [lindex [lmap pin $pins {[sta::sta_to_db_pin $pin] getAvgXY}] 0] found x y
  set column {}
  dict for {driver driver_x} $column_x {
    if {$column eq {} || abs($driver_x - $x) < $distance} {
      set column $driver
      set distance [expr {abs($driver_x - $x)}]
    }
  }
  set target [expr {[dict get $column_means $column] + $insertion}]
  set offset [expr {[mean_arrival $pins] - $target}]
  lappend offsets_before $offset
  incr trimmed [trim_chain $name $pins $target $trim_leaf_cells]
  lappend offsets_after [expr {[mean_arrival $pins] - $target}]
}
puts [format "Clock trim: %d free leaves from %+.1f to %+.1f ps off their column's target before, %+.1f to %+.1f ps after, %d trimmed" \
  [llength $offsets_before] [tcl::mathfunc::min {*}$offsets_before] [tcl::mathfunc::max {*}$offsets_before] \
  [tcl::mathfunc::min {*}$offsets_after] [tcl::mathfunc::max {*}$offsets_after] $trimmed]

# Derates back for the repair
set derates 0
foreach line [split [read [set handle [open $sdc_file]]] "\n"][close $handle] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
    incr derates
  }
}
if {$derates == 0} {
  error "clock trim: no set_timing_derate in $sdc_file to restore"
}

# Hold and setup on paths whose clocks moved, with the last fixes' margins
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $post_hold_margin -setup_margin $post_setup_margin -max_buffer_percent 2
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $post_setup_margin -sequence "sizeup,swap"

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
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "Clock trim: $touched nets to route again"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/trim_violations.rpt -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
report_stage_figures trim
set handle [open $build_dir/trim_report.txt a]
puts $handle "columns_trimmed $trunk_trims"
puts $handle "delay_cells_inserted $trimmed_cells"
puts $handle "leaves_trimmed $trimmed"
puts $handle "nets_rerouted $touched"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the clock trim ends with $violations violations"
}
write_stage 5_5_trim
