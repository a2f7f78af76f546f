# Clock tree, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/4_place.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 0
set_layer_parasitics
set_dont_use $dont_use_cells

# Gated clock nets that placement held against repair are free for the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Clock wires
# The platform's clock wire estimate is for thin layers. Our trees route on
# M5 and above, so the tree builder gets that layer's resistance.
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

# Clock gates that drive a bank alone
# The wrapper names ICGx1, which gave 0.39 ns of slew at a bank's clock pin
# across the bank's height. Such a gate gets the larger cell before the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      replace_cell [get_cells [$inst getName]] $macro_clock_gate
      break
    }
  }
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Tree
# The top builds its own trunk to the partitions (clock_trunk.tcl)
if {[info exists clock_trunk_buffer]} {
  source [file join $flow_dir clock_trunk.tcl]
} else {
  repair_clock_inverters
  set tree_args {}
  if {[info exists clock_macro_cluster_size]} {
    lappend tree_args -macro_clustering_size $clock_macro_cluster_size \
      -macro_clustering_max_diameter $clock_macro_cluster_diameter
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -dont_use_dummy_load {*}$tree_args
  set_propagated_clock [all_clocks]
}

# Whether a cell hangs on the free clock tree: its input traces back through
# buffers to the clock port's net without a clock gate on the way. A gate's
# own subtree is named after its output net, which can end in _clk as the
# free tree's names do: a name match had put two ungated merger registers on
# the skid registers' gated clock.
proc on_free_tree {inst clock_net} {
  for {set step 0} {$step < 64} {incr step} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $clock_net} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Port registers near the mean arrival
# Port budgets count from the mean arrival at the registers, so a register on
# a port path must sit near that mean. Along the top's 900 um spine the tree
# left the port registers at the ends up to 110 ps late. Each ungated one that
# is off by more than the tolerance moves to the tree buffer within reach whose
# arrival, with the wire, comes nearest the mean, a few registers a buffer.
if {[info exists clock_port_patterns]} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  # Every path property is read before the next query
  set port_registers {}
  foreach port [get_ports $clock_port_patterns] {
    set points {}
    if {[get_property $port direction] eq "input"} {
      foreach path [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend points [get_full_name [get_property $path endpoint]]
      }
    } else {
      foreach path [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1000] {
        lappend points [get_full_name [get_property $path startpoint]]
      }
    }
    foreach point $points {
      set pin [get_pins -quiet $point]
      if {$pin eq ""} continue
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || ![on_free_tree $inst $clock_net]} continue
    lappend taps [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
  set moved 0
  set kept 0
  set added [dict create]
  foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {abs($arrival - $register_mean) <= $clock_port_tolerance} continue
    # Only a register on the free tree moves; a gated one keeps its gate
    set driver {}
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![on_free_tree $driver $clock_net]} {
      incr kept
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set best_cost [expr {abs($arrival - $register_mean)}]
    foreach tap $taps {
      lassign $tap tap_inst tap_arrival
      if {[dict exists $added [$tap_inst getName]] && [dict get $added [$tap_inst getName]] >= $clock_port_tap_load} continue
      lassign [$tap_inst getLocation] tx ty
      set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
      if {$distance > $clock_port_reach} continue
      set cost [expr {abs($tap_arrival + $clock_wire_ps_per_um * $distance - $register_mean)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap_inst
      }
    }
    if {$best eq {}} {
      incr kept
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [[$best findITerm Y] getNet]
    dict incr added [$best getName]
    incr moved
  }
  puts [format "Port registers: %d found, mean arrival %.1f ps, %d moved to other tree buffers, %d gated or without a nearer buffer" \
    [dict size $port_registers] $register_mean $moved $kept]
}

# Constraints again, now that port budgets follow the built tree
read_level_sdc 1
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Setup, then hold with a margin for the flat timing of the hierarchy
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
# The kit's hold buffers (HB) are barred with its other weak cells, but a
# scan hop needs only a few ps, which one of them gives in the least area
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_stage_figures cts
write_stage 5_cts
