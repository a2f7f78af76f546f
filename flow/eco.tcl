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

# Clocks that the tree stage left without a tree
# The top's tree stage builds trees on the clk trunk's nets only, so tck
# reached the test register's flops on three nets behind its port buffer
# (26 to 32 clock pins each, 95 ps of clock slew at TT, limit 60 ps). Such a
# net's clock pins are split by position into clusters, each behind a
# buffer of its own. The tree builder crashed on these nets on a routed
# database (signal 11 in forkRegisterClockNetwork), and the tck domain runs
# at 25 MHz, so one level of buffers is enough.
if {[info exists eco_clock_ports]} {
  set block [ord::get_db_block]
  set cluster_master [[ord::get_db] findMaster $eco_clock_cluster_buffer]
  set clustered 0
  foreach port $eco_clock_ports {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set sinks {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        } elseif {[$master getType] eq "CORE" && [llength [$master getMTerms]] <= 4 && [[$iterm getMTerm] getName] eq "A"} {
          lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      # Every load counts against the bound, buffers too: a net that the
      # placement's repair left with 14 register clock pins and 8 buffer
      # inputs over 63 um gave 78.9 ps of clock slew at TT
      if {$loads <= $clock_cluster_size || [llength $sinks] < 2} continue
      set groups [expr {int(ceil([llength $sinks] / double($eco_clock_cluster_size)))}]
      set sorted [lsort -integer -index 1 $sinks]
      set size [expr {int(ceil([llength $sorted] / double($groups)))}]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set name clkbuf_eco_[incr clustered]
        set buffer [odb::dbInst_create $block $cluster_master $name]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set cluster_net [odb::dbNet_create $block clknet_eco_$clustered]
        $cluster_net setSigType CLOCK
        [$buffer findITerm Y] connect $cluster_net
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $cluster_net
        }
      }
      puts "ECO: [$net getName] behind $port drove [llength $sinks] clock pins, now $groups clusters"
    }
  }
  global_connect
}

# Clock balance on the routed tree
# The tree stage balances on placement estimates. Routed and extracted, the
# trunk build's spine leaves (the buffers and clock gates that drive
# registers) came out between 506 and 604 ps at SS, and the spine registers
# facing a partition lay -55.8 to +38.1 ps from that partition's pin plus its
# insertion (limit 25 ps), while the registers of one leaf stayed within
# 20 ps of each other. So each leaf is measured here, on the extracted
# parasitics, against its column's target: the mean arrival at the column's
# partition clock pins plus the partition's insertion (the midpoint of its
# slow view's clock tree paths, as in the tree stage). An early leaf gets
# delay cells ahead of its input, one for each step of delay it lacks; a
# late leaf that hangs on a buffer of a cluster tree moves to that buffer's
# input net when that brings it nearer the target.
if {[info exists eco_clock_balance_tolerance]} {
  set block [ord::get_db_block]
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
  # Arrivals are read without the SDC's derates, as the partition's insertion
  # is, and every one before the first edit
  foreach kind {-early -late} {
    set_timing_derate $kind -cell_delay 1.0
    set_timing_derate $kind -net_delay 1.0
  }
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict lappend columns $x [get_property $pin arrival_max_rise]
  }
  if {[dict size $columns] == 0} {
    error "clock balance: no partition clock pins"
  }
  set leaves [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend leaves [$driver getName] [list [get_property $pin arrival_max_rise] $x]
  }
  set derates 0
  foreach line [split [read [set handle [open $sdc_file]]] "\n"][close $handle] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      incr derates
    }
  }
  if {$derates == 0} {
    error "clock balance: no set_timing_derate in $sdc_file to restore"
  }
  set leaf_delays 0
  set leaf_moves 0
  set offsets_before {}
  dict for {name sinks} $leaves {
    set driver [$block findInst $name]
    if {[$driver isDoNotTouch]} continue
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set column {}
    dict for {column_x pins} $columns {
      if {$column eq {} || abs($column_x - $x) < $column_distance} {
        set column $pins
        set column_distance [expr {abs($column_x - $x)}]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$column] / double([llength $column]) + $insertion}]
    set offset [expr {$mean - $target}]
    lappend offsets_before $offset
    set gate [string match ICG* [[$driver getMaster] getName]]
    set input [expr {$gate ? "CLK" : "A"}]
    lassign [$driver getLocation] lx ly
    set location [list [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]]
    if {$offset < -$eco_clock_balance_tolerance} {
      set cells [expr {int(round(-$offset / $eco_clock_delay_step))}]
      for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -load_pins [get_pins $name/$input] -buffer_cell $eco_clock_delay_cell -location $location \
          -buffer_name clkdly_eco_$leaf_delays -net_name clkdly_eco_net_$leaf_delays
        incr leaf_delays
      }
    } elseif {$offset > $eco_clock_balance_tolerance && !$gate} {
      set input_iterm [$driver findITerm A]
      set parent {}
      foreach other [[$input_iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set parent [$other getInst]
        }
      }
      if {$parent eq {} || [$parent isDoNotTouch] || [$parent findITerm A] eq "NULL"} continue
      # A leaf moves only onto a net that a buffer drives. Moved onto clock
      # gates' outputs, leaves left 33 ICGx1 gates driving up to nine
      # buffers over 28 um, with 189 ps of slew and 181 ps of delay at FF
      # behind the gate, and hold at -15.1 ps after the last fixes.
      set grandparent {}
      foreach other [[[$parent findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set grandparent [$other getInst]
        }
      }
      if {$grandparent eq {} || [string match ICG* [[$grandparent getMaster] getName]]} continue
      # The parent's gain is read with the leaf's present wire. A move onto a
      # net whose driver lies far from the leaf adds a wire that the gain
      # does not show: seven leaves moved onto a net driven 100 to 145 um
      # away came out 34 to 58 ps late. A level may bound that distance.
      if {[info exists eco_clock_move_reach]} {
        lassign [$grandparent getLocation] gx gy
        set reach [ord::dbu_to_microns [expr {abs($gx - $lx) + abs($gy - $ly)}]]
        if {$reach > $eco_clock_move_reach} continue
      }
      set parent_name [$parent getName]
      set gain [expr {[get_property [get_pins $parent_name/Y] arrival_max_rise] - [get_property [get_pins $parent_name/A] arrival_max_rise]}]
      if {abs($offset - $gain) >= abs($offset)} continue
      set grandparent_net [[$parent findITerm A] getNet]
      $input_iterm disconnect
      $input_iterm connect $grandparent_net
      incr leaf_moves
    }
  }
  puts [format "ECO: clock balance, %d leaves from %.1f to %.1f ps off their column's target (insertion %.1f ps), %d delay cells, %d leaves moved up a level" \
    [llength $offsets_before] [tcl::mathfunc::min {*}$offsets_before] [tcl::mathfunc::max {*}$offsets_before] $insertion $leaf_delays $leaf_moves]
  global_connect
}

# Clock leaves that reach too far
# Along the spine the registers are dense, and the tree builder's clusters of
# 20 clock pins spread over up to 121 um (x plus y), which gave 75.3 ps of
# clock slew at TT (limit 60 ps) at the far pins of one leaf. Such a leaf's
# pins are split in halves along the span's longer axis, and the half whose
# centre lies further from the leaf buffer moves to a twin of that buffer,
# fed from the same net and placed at that half's centre, so that both
# halves keep one buffer stage.
if {[info exists eco_clock_leaf_span]} {
  set block [ord::get_db_block]
  set split_leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq {} || [llength $sinks] < 4 || [$driver findITerm A] eq "NULL"} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns [expr {$dx + $dy}]] <= $eco_clock_leaf_span} continue
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    set far_distance -1
    foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $part $cx $cy]
      }
    }
    lassign $far part cx cy
    set name clkbuf_eco_leaf_[incr split_leaves]
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    $twin setLocation $cx $cy
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block clknet_eco_leaf_$split_leaves]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts [format "ECO: clock leaf %s spread over %.1f um, %d of its %d clock pins moved to %s" [$net getName] \
      [ord::dbu_to_microns [expr {$dx + $dy}]] [llength $part] [llength $sinks] $name]
  }
  puts "ECO: $split_leaves clock leaves split"
  global_connect
}

# Partition outputs that drive a long wire
# A partition's output pin is driven from inside the partition, and the
# nets from partition 4's test flags and partition 7's detection data to the
# spine's far registers are 125 to 160 um long in one piece: 402 ps of slew
# at SS at the load (limit 320 ps), which the slew repair did not buffer. A
# buffer beside the pin drives such a net.
if {[info exists eco_block_output_reach]} {
  set block [ord::get_db_block]
  set output_buffers 0
  set long_outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      lassign [$iterm getAvgXY] found px py
      set reach 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] found lx ly
        set reach [expr {max($reach, abs($lx - $px) + abs($ly - $py))}]
      }
      if {[ord::dbu_to_microns $reach] > $eco_block_output_reach} {
        lappend long_outputs [list [$net getName] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
      }
    }
  }
  foreach output $long_outputs {
    lassign $output name px py
    insert_buffer -net [get_nets $name] -buffer_cell $eco_block_output_buffer -location [list $px $py] \
      -buffer_name eco_out_$output_buffers -net_name eco_out_net_$output_buffers
    incr output_buffers
  }
  puts "ECO: $output_buffers partition outputs over $eco_block_output_reach um get a buffer beside the pin"
}

# Slew on routed wires
# At the top, partition outputs that cross 170 um of spine to the BIST
# control came out at 340 to 450 ps of slew at SS once routed, over the
# 320 ps limit that placement estimates had met.
# The partitions' views give their input pins no slew limit, so a stream
# net into three partitions was left 440 um long without a repeater (1.35 ns
# of slew at the pins, read only by flat timing); a longest wire bounds them.
# The partitions' views give their input pins no slew limit, so the design's
# limit is set here and binds those pins as well; without it a stream net
# reached partition 4 with 446 ps of slew at SS.
if {[info exists eco_max_transition]} {
  set_max_transition $eco_max_transition [current_design]
}
if {[info exists eco_slew_margin]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -max_wire_length $eco_max_wire_length
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer"
unset_dont_use $hold_cells
# A level may bar hold cells that would take a path's setup slack below a
# margin: at the top, with a 20 ps hold margin, hold cells on stream_valid's
# fan-out cost 53.5 ps of setup
set hold_args {}
if {[info exists eco_hold_setup_margin]} {
  lappend hold_args -setup_margin $eco_hold_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 {*}$hold_args

# repair_timing can leave endpoints below the margin (RSZ-0064), such as a
# scan input whose chain head sits behind a late clock gate. A delay cell
# goes right ahead of each such pin where its setup slack leaves room for it.
# Every path property is read before the first pin query, which starts a new
# timing update that invalidates the paths.
set leftover {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_hold_margin] {
  lappend leftover [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_cells_added 0
foreach {name slack} $leftover {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < $eco_hold_cell_setup_room} {
    puts "ECO: no hold cell ahead of $name (hold slack $slack, setup slack $setup)"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$hold_cells_added -net_name eco_hold_net_$hold_cells_added
  puts "ECO: hold cell ahead of $name (hold slack $slack, setup slack $setup)"
  incr hold_cells_added
}
puts "ECO: $hold_cells_added hold cells inserted"
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [net_pins]
set touched 0
set changed {}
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
# A level may route every net again, keeping the guides: at the top, the
# router stopped on a pin without an access point (DRT-1231) on a net that
# the repair had not touched, next to cells that it had moved
# A level may keep the wires of clock nets that the repair did not touch: at
# the top, routed again, they moved the arrivals at the ends of the scan hops
# between the spine's columns, and hold there went from +6.0 ps after the
# repair to -9.3 ps.
if {[info exists eco_route_all] && $eco_route_all} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires && [$net getSigType] eq "CLOCK"
        && ![dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/eco_violations.rpt -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
report_stage_figures eco
set handle [open $build_dir/eco_report.txt a]
puts $handle "hold_cells_inserted $hold_cells_added"
puts $handle "nets_rerouted $touched"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the ECO ends with $violations violations"
}
write_stage 5_3_eco
