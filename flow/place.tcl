# Placement and timing repair at the slow corner
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/3_pdn.odb
read_corner_libs SS $place_views

# Scan flops in place of every core flop, before the constraints name them
source [file join $flow_dir scan.tcl]
scan_swap_flops

# Gated clock nets held against repair until the tree stage frees them
# Until the tree is built the timer takes a clock gate's output for data. At
# the top, setup repair put split, rebuffer and clone cells into the merger's
# gated nets (951 register clock pins behind them), which the tree builder
# then balanced as macros.
if {[info exists hold_gated_nets] && $hold_gated_nets} {
  set gated_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr gated_nets
    }
  }
  puts "Gated clock nets held until the tree: $gated_nets"
}
read_level_sdc 0
check_constraints
check_macros
set_layer_parasitics
set_dont_use $dont_use_cells
# SLVT stays out of placement and design repair, so that only timing repair can use it
set_dont_use *_ASAP7_75t_SL

# Edge-port registers beside their pins
# The placer spread the east-edge port logic along the spine (a register on
# beam_ready's path sat 570 um from its pin), so each edge unit's registers
# are placed against the core edge level with their ports and fixed there.
# A register that drives a port goes to the row of that port, the others to
# the middle of the unit's ports.
if {[info exists edge_units]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
  }}} [$block getRows]]
  set cursors [dict create]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach {prefix patterns} $edge_units {
    set port_y [dict create]
    set east 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      dict set port_y [$bterm getNet] [expr {([$box yMin] + [$box yMax]) / 2}]
      set east [expr {[$box xMin] > ([$core xMin] + [$core xMax]) / 2}]
    }
    if {![dict size $port_y]} {
      error "edge unit $prefix: no port matches $patterns"
    }
    set middle [expr {[tcl::mathop::+ {*}[dict values $port_y]] / [dict size $port_y]}]
    set registers {}
    foreach inst [$block getInsts] {
      if {![string match $prefix/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      set y $middle
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $port_y [$iterm getNet]]} {
          set y [dict get $port_y [$iterm getNet]]
        }
      }
      lappend registers [list $inst $y]
    }
    if {![llength $registers]} {
      error "edge unit $prefix: no registers"
    }
    foreach entry [lsort -integer -index 1 $registers] {
      lassign $entry inst y
      set width [[$inst getMaster] getWidth]
      # The row nearest the wanted height with room left, from the edge inwards
      set best {}
      foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set row_box [$row getBBox]
        if {![dict exists $cursors $row]} {
          dict set cursors $row [expr {$east ? [$row_box xMax] : [$row_box xMin]}]
        }
        set cost [expr {abs($row_y + [$row_box dy] / 2 - $y)}]
        if {$best ne {} && $cost >= $best_cost} continue
        set best $row
        set best_cost $cost
      }
      set site [[$best getSite] getWidth]
      lassign [$best getOrigin] row_x row_y
      set cursor [dict get $cursors $best]
      set x [expr {$east ? $cursor - $width : $cursor}]
      set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
      # Step past cells already placed in the row, such as taps
      set moved 1
      while {$moved} {
        set moved 0
        foreach box $placed {
          lassign $box x0 y0 x1 y1
          if {$y0 >= $row_y + [[$best getBBox] dy] || $y1 <= $row_y || $x1 <= $x || $x0 >= $x + $width} continue
          set x [expr {$east ? $row_x + (($x0 - $width - $row_x) / $site) * $site : $row_x + (($x1 - $row_x + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
      $inst setOrient [$best getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict set cursors $best [expr {$east ? $x : $x + $width}]
      set box [$inst getBBox]
      lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Edge unit $prefix: [llength $registers] registers fixed beside [dict size $port_y] ports"
  }
}

# Global placement
global_placement -timing_driven -density $place_density

# Chains stitched by location
scan_stitch_chains $build_dir/scan_chains.txt
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# Setup repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_stage_figures place
write_stage 4_place
