# Top floorplan: two rows of partitions around the spine, pins and taps
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
set views [file join $root_dir build bsi_partition views]
read_kit_lefs [list $views/$partition_master.lef]
read_corner_libs SS [dict create SS [list $views/${partition_master}_ss.lib]]
read_verilog $build_dir/1_synth.v
link_design $level
read_level_sdc 0
check_constraints
set block [ord::get_db_block]

# Outline
# The die is the two rows, the spine between them and the west and east
# columns, with the partitions flush with its south edge. It is rounded up to
# whole rows and sites, so that the core can be the whole die.
set master [[ord::get_db] findMaster $partition_master]
set part_width [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]
set part_pitch [expr {$part_width + $partition_channel}]
set die_width [expr {ceil(($west_column + 4 * $part_width + 3 * $partition_channel + $east_column) / 0.054) * 0.054}]
set die_height [expr {ceil((2 * $part_height + $spine_height) / 0.27) * 0.27}]
set spine_bottom $part_height
set spine_top [expr {$part_height + $spine_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]

# Partitions
# South row west to east at R0, north row over it at R180
set column 0
foreach south $south_row north $north_row {
  set x [expr {$west_column + $column * $part_pitch}]
  place_macro -macro_name $south -location [list $x 0] -orientation R0
  place_macro -macro_name $north -location [list $x $spine_top] -orientation R180
  incr column
}

# Channels and the columns hold no cells
foreach {y0 y1} [list 0 $spine_bottom $spine_top $die_height] {
  odb::dbBlockage_create $block 0 [ord::microns_to_dbu $y0] [ord::microns_to_dbu $west_column] [ord::microns_to_dbu $y1]
}
set gaps {}
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$west_column + $column * $part_pitch + $part_width}]
  set x1 [expr {$column < 3 ? $west_column + ($column + 1) * $part_pitch : $die_width}]
  lappend gaps [list $x0 $x1]
  foreach {y0 y1} [list 0 $spine_bottom $spine_top $die_height] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
}

# Pins
proc edge_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[$grid getNumGridPatternsX] > 0} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

proc matching_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$term getName]]} {
        lappend found [$term getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set placed {}
foreach {edge place patterns} $pin_groups {
  set names [matching_pins $patterns]
  if {$place eq "spine"} {
    set range [list [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
  } elseif {$place eq "column"} {
    set range [list [expr {[lindex $gaps 3 0] + 1}] [expr {[lindex $gaps 3 1] - 1}]]
  } else {
    set gap [lindex $gaps [string range $place end end]]
    set range [list [expr {[lindex $gap 0] + 1}] [expr {[lindex $gap 1] - 1}]]
  }
  lassign $range start last
  set vertical [expr {$edge in {north south}}]
  set layer [expr {$vertical ? $pin_layer_vertical : $pin_layer_horizontal}]
  set step [expr {[llength $names] > 1 ? ($last - $start) / ([llength $names] - 1) : 0}]
  if {[llength $names] == 1} {
    set start [expr {($start + $last) / 2}]
  }
  foreach name $names {
    set along [edge_track $layer $start]
    switch $edge {
      north { set location [list $along $die_height]; set size [list 0.024 $pin_depth] }
      south { set location [list $along 0]; set size [list 0.024 $pin_depth] }
      west { set location [list 0 $along]; set size [list $pin_depth 0.024] }
      east { set location [list $die_width $along]; set size [list $pin_depth 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    set start [expr {$start + $step}]
  }
}
foreach term [$block getBTerms] {
  if {[$term getName] ni $placed} {
    error "port [$term getName] has no planned edge"
  }
}

# Rows only in the spine
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [ord::microns_to_dbu $spine_bottom] || [$box yMax] > [ord::microns_to_dbu $spine_top]} {
    odb::dbRow_destroy $row
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Tie cells
# Synthesis leaves one tie cell for the whole level. At the top its net
# reached 168 partition pins across the die and overflowed global routing
# along the west edge, so each load gets a tie cell of its own.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
# The new ties sit beside partition pins, off the rows, so placement places them
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

check_macros
write_stage 2_floorplan
