# Top clock: a buffered H-tree trunk from the clock port to the partitions,
# with the spine's registers in one cluster tree a partition column
#
# The clock port sits in the middle channel at the south edge. The trunk
# climbs the channel to the spine's centre line and splits in halves along
# it until it reaches the partition columns, with the same wire length and
# the same buffers on every branch. At each column a leaf buffer drives one
# buffer beside each partition's clock pin and the root of that column's
# spine registers. The spine registers' trees are then delayed by the mean
# insertion inside a partition, so that every spine link and halo link sees
# one clock at both ends.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

proc place_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A branch from one point of the trunk to the next, with repeaters at even
# steps no longer than the segment setting
proc trunk_branch {name input x0 y0 x1 y1} {
  global clock_trunk_segment trunk_master
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $clock_trunk_segment - 1e-6)))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set net [place_buffer ${name}_rep$step $trunk_master \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return [place_buffer $name $trunk_master $x1 $y1 $net]
}

# Partition clock pins and spine sinks
set partition_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}

set columns [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [ord::dbu_to_microns $x] $iterm
}
set column_x [lsort -real [dict keys $columns]]
set column_count [llength $column_x]
if {$column_count & ($column_count - 1) || $column_count < 2} {
  error "clock trunk: [llength $partition_pins] partition clock pins in $column_count columns"
}
set south_y {}
set north_y {}
dict for {x iterms} $columns {
  if {[llength $iterms] != 2} {
    error "clock trunk: column at $x um holds [llength $iterms] clock pins"
  }
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set inst_box [[$iterm getInst] getBBox]
    if {$py > ([$inst_box yMin] + [$inst_box yMax]) / 2} {
      lappend south_y [ord::dbu_to_microns $py]
    } else {
      lappend north_y [ord::dbu_to_microns $py]
    }
  }
}
set spine_bottom [tcl::mathfunc::max {*}$south_y]
set spine_top [tcl::mathfunc::min {*}$north_y]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

# Root on the centre line above the clock port
# Every buffer stage costs about 40 ps at SS, so the port's own wire climbs
# the channel to the root rather than a buffer at the spine's edge.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set centre_net [place_buffer clktrunk_root $trunk_master $port_x $centre_y $clock_net]

# H-tree along the centre line
proc split_trunk {name input x xs} {
  global centre_y
  if {[llength $xs] == 1} {
    return [list [list [lindex $xs 0] [trunk_branch $name $input $x $centre_y [lindex $xs 0] $centre_y]]]
  }
  set half [expr {[llength $xs] / 2}]
  set leaves {}
  foreach side {0 1} part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
    set branch_x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    if {[llength $part] == 1} {
      set net $input
      set branch_x $x
    } else {
      set net [trunk_branch ${name}_$side $input $x $centre_y $branch_x $centre_y]
    }
    lappend leaves {*}[split_trunk ${name}_$side $net $branch_x $part]
  }
  return $leaves
}
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
if {abs($centre_x - $port_x) > 1.0} {
  error "clock trunk: the clock port at $port_x um is off the columns' centre at $centre_x um"
}
set leaves [split_trunk clktrunk $centre_net $port_x $column_x]

# Partition pins and spine roots at each column
# The leaf buffer drives both partition pins of its column, 20 um away, and
# the root of the column's spine registers.
set spine_roots {}
foreach leaf $leaves {
  lassign $leaf x net
  foreach iterm [dict get $columns $x] {
    $iterm connect $net
  }
  lappend spine_roots [list $x [place_buffer clktrunk_spine_[lsearch $column_x $x] $trunk_master $x $centre_y $net]]
}

# Spine sinks join the root of the nearest column
foreach iterm $spine_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set best {}
  foreach root $spine_roots {
    lassign $root root_x net
    if {$best eq {} || abs($root_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($root_x - $x)}]
    }
  }
  $iterm connect $best
}

# Cluster trees on the spine roots and behind every clock gate
set tree_nets [lmap root $spine_roots {[lindex $root 1] getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_macro_cluster_size \
  -macro_clustering_max_diameter $clock_macro_cluster_diameter -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition insertion from the slow view's clock tree paths
set handle [open [dict get $timing_views SS]]
set view [read $handle]
close $handle
set paths {}
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $view -> value]} {
    error "no $kind clock tree path in the partition's slow view"
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

# A delay cell ahead of some loads of one net
proc delay_ahead {iterms name x y} {
  global block clock_delay_cell
  set net [[lindex $iterms 0] getNet]
  set delay_net [place_buffer $name [[ord::get_db] findMaster $clock_delay_cell] $x $y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delay_net
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc partition_arrivals {} {
  global partition_pins
  return [lmap iterm $partition_pins {arrival [[$iterm getInst] getName]/clk}]
}

# Registers behind each clock gate, and the gate's own arrival
proc gate_groups {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set queue [list $gated]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match {clkbuf_*} [$load getName]] || [string match {delaybuf_*} [$load getName]]} {
          lappend queue [[$load findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [$load getName]/CLK
        }
      }
    }
    if {[llength $sinks]} {
      lappend groups [list $inst $sinks]
    }
  }
  return $groups
}

# Registers that hang on the free tree, by spine root
proc free_sinks {root_net} {
  set sinks {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} continue
      if {[[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$load getName]/CLK
      }
    }
  }
  return $sinks
}

# Gated groups brought to their column's free registers
# A gate adds its own delay and its cluster tree ahead of its registers, and
# the tree builder does not balance listed nets against each other. A late
# group moves its gate to an earlier buffer of the same tree, an early one
# gets a delay cell ahead of the gate.
proc free_mean {} {
  global spine_roots
  set means {}
  foreach root $spine_roots {
    lassign $root x net
    dict set means [$net getName] [mean [lmap pin [free_sinks $net] {arrival $pin}]]
  }
  return $means
}
proc spine_root_of {inst {through_gates 1}} {
  global spine_roots
  for {set step 0} {$step < 64} {incr step} {
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$gate && !$through_gates} {
      return NULL
    }
    set net [[$inst findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
    foreach root $spine_roots {
      if {[lindex $root 1] eq $net} {
        return $net
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return NULL
    }
    set inst $driver
  }
  return NULL
}
set gate_delays 0
for {set round 0} {$round < $clock_gate_rounds} {incr round} {
  set means [free_mean]
  set changed 0
  foreach group [gate_groups] {
    lassign $group gate sinks
    set root [spine_root_of $gate]
    if {$root eq "NULL"} continue
    set offset [expr {[mean [lmap pin $sinks {arrival $pin}]] - [dict get $means [$root getName]]}]
    if {abs($offset) <= $clock_gate_tolerance} continue
    set gate_pin [$gate getName]/CLK
    if {$offset < 0} {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      delay_ahead [list [$gate findITerm CLK]] clkdly_gate_${round}_[incr gate_delays] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      incr changed
      continue
    }
    # Earlier buffer on the same free tree, within reach
    set wanted [expr {[arrival $gate_pin] - $offset}]
    lassign [$gate getLocation] gx gy
    set best {}
    set best_cost [expr {abs($offset)}]
    foreach inst [$block getInsts] {
      if {![string match {clkbuf_*} [$inst getName]] && ![string match {clktrunk_spine_*} [$inst getName]]} continue
      if {[spine_root_of $inst 0] ne $root && [[$inst findITerm Y] getNet] ne $root} continue
      lassign [$inst getLocation] tx ty
      set distance [ord::dbu_to_microns [expr {abs($tx - $gx) + abs($ty - $gy)}]]
      if {$distance > $clock_gate_reach} continue
      set cost [expr {abs([arrival [$inst getName]/Y] + $clock_wire_ps_per_um * $distance - $wanted)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $inst
      }
    }
    if {$best eq {}} continue
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect [[$best findITerm Y] getNet]
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}

# Spine registers delayed by the partition insertion
# Each column's root gets delay cells, one a round, until the mean arrival
# at its registers reaches the partition pins' mean plus the insertion
# inside a partition.
for {set round 0} {$round < $clock_spine_delay_rounds} {incr round} {
  set target [expr {[mean [partition_arrivals]] + $insertion}]
  set added 0
  foreach root $spine_roots {
    lassign $root x net
    set sinks [free_sinks $net]
    foreach group [gate_groups] {
      lassign $group gate gated_sinks
      if {[spine_root_of $gate] eq $net} {
        lappend sinks {*}$gated_sinks
      }
    }
    set column_mean [mean [lmap pin $sinks {arrival $pin}]]
    if {$column_mean >= $target - $clock_spine_tolerance} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    delay_ahead $loads clkdly_spine_${round}_[lsearch $column_x $x] $x $centre_y
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}

foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Figures of the trunk
set pin_arrivals [partition_arrivals]
puts [format "Clock trunk: partition pins %.1f to %.1f ps (spread %.1f ps), partition insertion %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] \
  [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}] $insertion]
set all_sinks {}
foreach root $spine_roots {
  lassign $root x net
  set sinks [free_sinks $net]
  foreach group [gate_groups] {
    lassign $group gate gated_sinks
    if {[spine_root_of $gate] eq $net} {
      lappend sinks {*}$gated_sinks
    }
  }
  set arrivals [lmap pin $sinks {arrival $pin}]
  lappend all_sinks {*}$arrivals
  puts [format "  column at %.1f um: %d registers, mean %.1f ps, %.1f to %.1f ps" $x [llength $arrivals] \
    [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts [format "  spine registers: mean %.1f ps, %.1f to %.1f ps, target %.1f ps" [mean $all_sinks] \
  [tcl::mathfunc::min {*}$all_sinks] [tcl::mathfunc::max {*}$all_sinks] [expr {[mean $pin_arrivals] + $insertion}]]
set means [free_mean]
set offsets {}
foreach group [gate_groups] {
  lassign $group gate sinks
  set root [spine_root_of $gate]
  if {$root eq "NULL"} continue
  lappend offsets [expr {[mean [lmap pin $sinks {arrival $pin}]] - [dict get $means [$root getName]]}]
}
puts [format "  %d clock gate groups, %d off their column's free registers by more than %.0f ps (%.1f to %.1f ps)" \
  [llength $offsets] [llength [lsearch -all -inline -not [lmap o $offsets {expr {abs($o) > $clock_gate_tolerance}}] 0]] \
  $clock_gate_tolerance [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
