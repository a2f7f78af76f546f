# Clock balance by threshold swaps on the routed database
#
# The clock trim balances the partition pins and the spine leaves on the
# parasitics of the route before it, and its own incremental route gives the
# trunk's branch nets other wires: on the build of commit 30b0a94's flow the
# routed pins spread over 44.5 ps where the trim had read 4.1 ps. Any edit
# that needs routing meets the same problem again, so this stage balances the
# routed tree on its own extraction by threshold swaps alone. The kit's
# threshold variants of a cell share footprint and pins (see eco_vt.tcl), so
# a swap keeps every wire, and the extraction that the swaps were chosen on
# stays the layout's.
#
# Every cell of the clk tree from the trunk's root down to the registers and
# partition pins may take another threshold of the same size. Swaps are
# chosen cell by cell, trunk first, each where it lowers the cost below:
# - each partition's latency (clock pin plus the insertion midpoint of the
#   partition's view) away from the partitions' mean, and each spine register
#   at a partition port away from the partition that it faces, beyond a
#   window of balance_window ps, squared, at SS and FF;
# - the partitions' mean latency against the top registers' mean, linearly
#   with weight balance_partition_weight: the hierarchy's registers are
#   mostly the partitions', and the flat timing check counts the port budgets
#   from their mean, so partitions that sit earlier against the top registers
#   bring the flat budgets nearer sign-off's.
# Latencies are the midpoint of the early and late arrival, as sign-off's
# mean and the clock balance check count them.
#
# A swap is kept only if no clock pin below it gets a slew at SS over
# balance_slew ps (or over the slew it had), if the port registers stay within
# balance_port_skew ps of the top registers' mean at each corner (or no
# further than they were), and if neither the setup nor the hold slack summed
# over the endpoints below balance_setup_floor and balance_hold_floor ps gets
# worse. Where only the setup or hold guard fails, the leaves of the registers
# below the swap whose slack fell under the floor take the next threshold
# back, and the guards are read again.
#
# Before the swaps and after them, the leaf of each register whose setup (or
# hold) slack lies under its floor takes the next slower (or faster)
# threshold, where that raises the sum below the floor without lowering the
# other or breaking port skew. The stage before this one may change a
# column's clock by more than the registers' paths allow.
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/$balance_input.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/$balance_input.odb EXTRACT_SPEF=$build_dir/${balance_input}.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_balance.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${balance_input}.spef
}
report_stage_figures balance_before

set block [ord::get_db_block]
set corners {ss ff}

# Partition insertion at each corner, the midpoint of its view's clock tree paths
set insertion [dict create]
foreach corner $corners {
  set view [read [set handle [open [dict get $timing_views [string toupper $corner]]]]][close $handle]
  set paths {}
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $view -> value]} {
      error "clock balance: no $kind clock tree path in the partition's $corner view"
    }
    lappend paths $value
  }
  dict set insertion $corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Sinks: partition clock pins and the top's rising registers of clk, by
# their database names, which need no escaping
proc key_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set partitions {}
set registers {}
set pin_object [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set key [key_of $pin]
  dict set pin_object $key $pin
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend partitions $key
  } else {
    lappend registers $key
  }
}
if {[llength $partitions] != 8 || ![llength $registers]} {
  error "clock balance: [llength $partitions] partition pins and [llength $registers] registers on clk"
}
set sink_set [dict create]
foreach key [concat $partitions $registers] {
  dict set sink_set $key 1
}
proc clock_keys {cells} {
  global sink_set
  set keys {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set key [key_of $pin]
      if {[dict exists $sink_set $key]} {
        lappend keys $key
      }
    }
  }
  return $keys
}

# Spine registers at partition ports, each with the partition that it faces
set facing [dict create]
foreach key $partitions {
  set partition [dict get $pin_object $key]
  set inputs {}
  set outputs {}
  foreach port [get_pins -of_objects [get_cells -of_objects $partition]] {
    if {[get_property $port lib_pin_name] eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach register [clock_keys [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells]]] {
    if {[lsearch -exact $partitions $register] < 0} {
      dict set facing $register $key
    }
  }
}

# Registers on the core's data port paths, as sign-off's port skew counts them
set port_registers [lsort -unique [clock_keys [concat \
  [get_fanout -from [get_ports $balance_input_ports] -flat -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $balance_output_ports] -flat -startpoints_only -only_cells]]]]
puts "Clock balance: [llength $registers] registers, [dict size $facing] at partition ports, [llength $port_registers] on port paths"

# Latency of a sink at each corner (ps), midway between early and late
proc latency {name} {
  global pin_object
  set pin [dict get $pin_object $name]
  # Reading an arrival brings the search up to date at the pin first
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk]} {
    error "clock balance: no clk arrival at $name"
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}
set values [dict create]
proc measure {names} {
  global values
  foreach name $names {
    dict set values $name [latency $name]
  }
}

proc mean {list} {
  return [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
}

# Figures of one corner from the cached latencies
proc figures {corner} {
  global values partitions registers facing port_registers insertion
  set ins [dict get $insertion $corner]
  set partition_values [lmap pin $partitions {expr {[dict get $values $pin $corner] + $ins}}]
  set top_mean [mean [lmap pin $registers {dict get $values $pin $corner}]]
  set all $partition_values
  set worst_offset 0.0
  dict for {pin partition} $facing {
    set value [dict get $values $pin $corner]
    lappend all $value
    set offset [expr {$value - [dict get $values $partition $corner] - $ins}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
  }
  set port_skew 0.0
  foreach pin $port_registers {
    set port_skew [expr {max($port_skew, abs([dict get $values $pin $corner] - $top_mean))}]
  }
  return [dict create \
    pin_spread [expr {[tcl::mathfunc::max {*}$partition_values] - [tcl::mathfunc::min {*}$partition_values]}] \
    worst_offset $worst_offset \
    spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    partition_mean [mean $partition_values] top_mean $top_mean port_skew $port_skew]
}

proc excess {value} {
  global balance_window
  set over [expr {abs($value) - $balance_window / 2.0}]
  return [expr {$over > 0 ? $over * $over : 0.0}]
}

# The cost that the swaps lower
proc cost {} {
  global values partitions registers facing insertion corners balance_partition_weight
  set total 0.0
  foreach corner $corners {
    set ins [dict get $insertion $corner]
    set partition_values [lmap pin $partitions {dict get $values $pin $corner}]
    set centre [mean $partition_values]
    foreach value $partition_values {
      set total [expr {$total + [llength $partitions] * [excess [expr {$value - $centre}]]}]
    }
    dict for {pin partition} $facing {
      set total [expr {$total + [excess [expr {[dict get $values $pin $corner] - [dict get $values $partition $corner] - $ins}]]}]
    }
    set top_mean [mean [lmap pin $registers {dict get $values $pin $corner}]]
    set total [expr {$total + $balance_partition_weight * ($centre + $ins - $top_mean)}]
  }
  return $total
}

# Clock cells below the trunk's root, each with the sinks below it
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
set below [dict create]
set order [dict create]
set root [$block findInst clktrunk_root]
if {$root eq "NULL"} {
  error "clock balance: no clktrunk_root"
}
set queue [list [list $root 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] inst depth
  set queue [lrange $queue 1 end]
  dict set order [$inst getName] $depth
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set pin_name "[$load_inst getName]/[[$load getMTerm] getName]"
      if {[dict exists $sink_set $pin_name]} continue
      set load_master [[$load_inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $load_master] && ![dict exists $order [$load_inst getName]]} {
        lappend queue [list $load_inst [expr {$depth + 1}]]
      }
    }
  }
}
proc sinks_below {name} {
  global block sink_set
  set found {}
  set queue [list [$block findInst $name]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[dict exists $sink_set $pin_name]} {
          lappend found $pin_name
        } elseif {[regexp {^(BUF|INV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $found
}

# Threshold variants of a master that share its footprint
proc variants {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name -> base]} {
    return {}
  }
  set old [[ord::get_db] findMaster $master_name]
  set found {}
  foreach flavour {R L SL} {
    set name ${base}_ASAP7_75t_$flavour
    if {$name eq $master_name} continue
    set new [[ord::get_db] findMaster $name]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} continue
    lappend found $name
  }
  return $found
}

proc worst_clock_slew {names} {
  global pin_object
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [get_property [dict get $pin_object $name] slew_max_rise])}]
  }
  return $worst
}

# Endpoint slack below the floors, summed: the uncertainty is raised by the
# floor for the stage's own guard only, and nothing of it is written out
set uncertainty [dict create]
foreach line [split [read [set handle [open $sdc_file]]] "\n"][close $handle] {
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s} $line -> kind value]} {
    dict set uncertainty $kind $value
  }
}
if {[dict size $uncertainty] != 2} {
  error "clock balance: no setup and hold uncertainty found in $sdc_file"
}
set balance_setup_uncertainty [dict get $uncertainty setup]
set balance_hold_uncertainty [dict get $uncertainty hold]
set_clock_uncertainty -setup [expr {$balance_setup_uncertainty + $balance_setup_floor}] [get_clocks clk]
set_clock_uncertainty -hold [expr {$balance_hold_uncertainty + $balance_hold_floor}] [get_clocks clk]
proc guard_sums {} {
  return [list [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# The guards of a swap: port skew at each corner, then the setup and hold
# sums below the floors; the name of the first that fails, or nothing
proc guard {} {
  global corners port_bound setup_sum hold_sum new_setup new_hold
  foreach corner $corners {
    if {[dict get [figures $corner] port_skew] > [dict get $port_bound $corner] + 0.05} {
      return "port skew"
    }
  }
  lassign [guard_sums] new_setup new_hold
  if {$new_hold < $hold_sum - 0.05} {
    return "hold"
  }
  if {$new_setup < $setup_sum - 0.05} {
    return "setup"
  }
  return ""
}

# Registers below a swap whose setup (or hold) slack at D fell under its
# floor have their leaves take the next slower (or faster) threshold, so
# that they keep their place against the registers that they talk to; the
# changes as {leaf before after}
proc shift_leaves {sinks kind} {
  global pin_object block partitions
  set leaves [dict create]
  foreach sink $sinks {
    if {[lsearch -exact $partitions $sink] >= 0} continue
    set pin [dict get $pin_object $sink]
    set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==D"]
    if {[llength $data] != 1} continue
    set slack [get_property $data [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || $slack >= 0} continue
    set leaf [driver_of [sta::sta_to_db_pin $pin]]
    if {$leaf ne {} && ![$leaf isDoNotTouch]} {
      dict set leaves [$leaf getName] 1
    }
  }
  set step [expr {$kind eq "setup" ? {SL L L R} : {R L L SL}}]
  set changes {}
  foreach leaf [dict keys $leaves] {
    set inst [$block findInst $leaf]
    set before [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $before -> base flavour] || ![dict exists $step $flavour]} continue
    set after ${base}_ASAP7_75t_[dict get $step $flavour]
    set master [[ord::get_db] findMaster $after]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    lappend changes [list $leaf $before $after]
  }
  return $changes
}

measure [concat $partitions $registers]
set start [dict create]
foreach corner $corners {
  dict set start $corner [figures $corner]
}
set port_bound [dict create]
foreach corner $corners {
  dict set port_bound $corner [expr {max($balance_port_skew, [dict get $start $corner port_skew])}]
}
lassign [guard_sums] setup_sum hold_sum
set current [cost]
puts [format "Clock balance: cost %.1f, setup below floor %.1f ps, hold below floor %.1f ps before" $current $setup_sum $hold_sum]

set candidates {}
dict for {name depth} $order {
  set inst [$block findInst $name]
  if {![llength [variants [[$inst getMaster] getName]]]} continue
  set sinks [sinks_below $name]
  if {![llength $sinks]} continue
  lappend candidates [list $name $depth $sinks]
}
set candidates [lsort -integer -index 1 $candidates]
puts "Clock balance: [llength $candidates] clock cells with threshold variants"

# Slack below the floors that the database brings with it, or that the
# balance leaves: the leaf of each register whose setup (or hold) slack at D
# lies under its floor takes the next slower (or faster) threshold, kept only
# where that sum rises, the other does not fall and port skew holds
proc leaf_repair {kind} {
  global registers pin_object block setup_sum hold_sum new_setup new_hold values swaps corners port_bound
  set kept 0
  for {set round 1} {$round <= 3} {incr round} {
    set leaves [dict create]
    foreach sink $registers {
      set pin [dict get $pin_object $sink]
      set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==D"]
      if {[llength $data] != 1} continue
      set slack [get_property $data [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
      if {![string is double -strict $slack] || $slack >= 0} continue
      set leaf [driver_of [sta::sta_to_db_pin $pin]]
      if {$leaf ne {} && ![$leaf isDoNotTouch]} {
        dict set leaves [$leaf getName] 1
      }
    }
    set step [expr {$kind eq "setup" ? {SL L L R} : {R L L SL}}]
    set changed 0
    foreach leaf [dict keys $leaves] {
      set inst [$block findInst $leaf]
      set before [[$inst getMaster] getName]
      if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $before -> base flavour] || ![dict exists $step $flavour]} continue
      set after ${base}_ASAP7_75t_[dict get $step $flavour]
      set master [[ord::get_db] findMaster $after]
      if {$master eq "NULL"} continue
      set sinks [sinks_below $leaf]
      set saved [dict create]
      foreach sink $sinks {
        dict set saved $sink [dict get $values $sink]
      }
      $inst swapMaster $master
      measure $sinks
      set ok 1
      foreach corner $corners {
        if {[dict get [figures $corner] port_skew] > [dict get $port_bound $corner] + 0.05} {
          set ok 0
        }
      }
      if {$ok} {
        lassign [guard_sums] new_setup new_hold
        if {$kind eq "setup"} {
          set ok [expr {$new_setup > $setup_sum + 0.05 && $new_hold >= $hold_sum - 0.05}]
        } else {
          set ok [expr {$new_hold > $hold_sum + 0.05 && $new_setup >= $setup_sum - 0.05}]
        }
      }
      if {!$ok} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        dict for {sink value} $saved {
          dict set values $sink $value
        }
        continue
      }
      set setup_sum $new_setup
      set hold_sum $new_hold
      lappend swaps [list $leaf $before $after]
      puts [format "Clock balance: %s %s -> %s for %s, setup below floor %.1f ps, hold %.1f ps" \
        $leaf $before $after $kind $setup_sum $hold_sum]
      incr changed
      incr kept
    }
    if {$changed == 0} break
  }
  return $kept
}

set swaps {}
set rejected 0
foreach kind {setup hold} {
  puts "Clock balance: [leaf_repair $kind] leaves swapped for $kind before the balance"
}
set current [cost]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set kept 0
  foreach candidate $candidates {
    lassign $candidate name depth sinks
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    # The trunk's cells are marked do-not-touch for the repairs: the mark is
    # lifted for the swap alone
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set saved [dict create]
    foreach sink $sinks {
      dict set saved $sink [dict get $values $sink]
    }
    set slew_bound [expr {max($balance_slew, [sta::time_sta_ui [worst_clock_slew $sinks]])}]
    set best {}
    set best_cost [expr {$current - $balance_min_gain}]
    foreach master [variants $original] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      measure $sinks
      set trial [cost]
      if {$trial < $best_cost && [sta::time_sta_ui [worst_clock_slew $sinks]] <= $slew_bound} {
        set best $master
        set best_cost $trial
      }
      dict for {sink value} $saved {
        dict set values $sink $value
      }
    }
    if {$best eq {}} {
      $inst swapMaster [[ord::get_db] findMaster $original]
      $inst setDoNotTouch $untouchable
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    measure $sinks
    set reason [guard]
    # A swap that misses the setup or hold guard may have moved registers
    # below it too far against the registers that they talk to: their
    # leaves take the next threshold back, up to twice, and the guards are
    # read again
    set extra {}
    foreach round {1 2} {
      if {$reason ni {setup hold}} break
      set changes [shift_leaves $sinks $reason]
      if {![llength $changes]} break
      lappend extra {*}$changes
      measure $sinks
      set reason [guard]
    }
    if {$reason ne ""} {
      foreach change [lreverse $extra] {
        lassign $change leaf before after
        [$block findInst $leaf] swapMaster [[ord::get_db] findMaster $before]
      }
      $inst swapMaster [[ord::get_db] findMaster $original]
      $inst setDoNotTouch $untouchable
      dict for {sink value} $saved {
        dict set values $sink $value
      }
      incr rejected
      puts "Clock balance: $name $original -> $best refused by the $reason guard"
      continue
    }
    foreach change $extra {
      lappend swaps $change
      puts "Clock balance: [lindex $change 0] [lindex $change 1] -> [lindex $change 2] for its registers' slack"
    }
    $inst setDoNotTouch $untouchable
    set setup_sum $new_setup
    set hold_sum $new_hold
    set current [cost]
    lappend swaps [list $name $original $best]
    puts [format "Clock balance: %s %s -> %s, cost %.1f" $name $original $best $current]
    incr kept
  }
  puts [format "Clock balance: pass %d kept %d swaps, cost %.1f" $pass $kept $current]
  foreach corner $corners {
    set now [figures $corner]
    puts [format "  %s: pins %.1f ps apart, worst offset %+.1f ps, spread %.1f ps, partitions %+.1f ps from the top mean, port skew %.1f ps" \
      $corner [dict get $now pin_spread] [dict get $now worst_offset] [dict get $now spread] \
      [expr {[dict get $now partition_mean] - [dict get $now top_mean]}] [dict get $now port_skew]]
  }
  if {$kept == 0} break
}

foreach kind {setup hold} {
  puts "Clock balance: [leaf_repair $kind] leaves swapped for $kind after the balance"
}

# The swaps, net of cells swapped back to where they began
set handle [open $build_dir/balance_swaps.txt w]
set final_swaps 0
set seen [dict create]
foreach swap $swaps {
  lassign $swap name original best
  if {![dict exists $seen $name]} {
    dict set seen $name $original
  }
}
dict for {name original} $seen {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $original} {
    puts $handle "$name $original $now"
    incr final_swaps
  }
}
close $handle

set lines {}
foreach corner $corners {
  set before [dict get $start $corner]
  set after [figures $corner]
  foreach figure {pin_spread worst_offset spread partition_mean top_mean port_skew} {
    lappend lines [format "%s %s %.1f -> %.1f" $corner $figure [dict get $before $figure] [dict get $after $figure]]
  }
}
foreach line $lines {
  puts "Clock balance: $line"
}
puts "Clock balance: $final_swaps cells swapped, $rejected swaps refused by a guard"

# The SDC's own uncertainties for the stage's figures
set_clock_uncertainty -setup $balance_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $balance_hold_uncertainty [get_clocks clk]
check_placement -verbose
report_stage_figures balance
set handle [open $build_dir/balance_report.txt a]
foreach line $lines {
  puts $handle $line
}
puts $handle "cells_swapped $final_swaps"
puts $handle "swaps_refused $rejected"
close $handle
write_stage 5_9_balance
