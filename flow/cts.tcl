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

# Hardened blocks wait off the tree
# With the blocks on it, the tree builder delayed the whole register tree by
# their insertion and left the clock gates 480 ps ahead of their registers.
# The blocks are hung on the built tree instead (see below).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} continue
  lappend held $iterm
  $iterm disconnect
}

# Tree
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

# Blocks on the tree
# Each block's clock pin joins the tree buffer near it whose arrival plus the
# block's mean insertion (its view's clock tree paths) comes nearest the mean
# arrival at the top's registers, so both sides of every link see one clock.
if {[llength $held]} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set handle [open [dict get $timing_views SS]]
  set view [read $handle]
  close $handle
  set paths {}
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $view -> value]} {
      error "no $kind clock tree path in the block's slow view"
    }
    lappend paths $value
  }
  set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  set target [expr {$register_mean - $insertion}]
  puts [format "Blocks: register mean %.1f ps, block insertion %.1f ps, target %.1f ps" $register_mean $insertion $target]
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_.*_clk(_regs)?$} [$inst getName]]} continue
    set output [[$inst getMaster] findMTerm Y]
    if {$output eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list $inst $arrival]
  }
  foreach iterm $held {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap inst arrival
      lassign [$inst getLocation] tx ty
      set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
      if {$distance > $clock_block_reach} continue
      set cost [expr {abs($arrival + $clock_wire_ps_per_um * $distance - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    if {$best eq {}} {
      error "no tree buffer within $clock_block_reach um of [[$iterm getInst] getName]"
    }
    lassign $best inst arrival
    $iterm connect [[$inst findITerm Y] getNet]
    puts [format "  %s on %s (%.1f ps)" [[$iterm getInst] getName] [$inst getName] $arrival]
  }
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
