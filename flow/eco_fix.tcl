# Sign-off fixes: named edits on the closed database
#
# Sign-off reads the closed database with its own extraction and its own
# limits on clock slew, port skew and transition. Where a figure misses there
# and the flow's own repair does not act on it, this stage makes the edit by
# name, each with its reason in the level's settings (section "Sign-off
# fixes"):
# - fix_vt_swaps: a cell given another threshold voltage of the same size. The
#   kit's threshold variants share footprint and pins, so the cell keeps its
#   place and wires unless legalization has to move it.
# - fix_centred_drivers: a buffer moved to the centre of its loads, so that
#   the long wire lies ahead of it, not behind it.
# - fix_repeaters: a buffer put halfway between a net's driver and one load.
# The stage then legalizes the edited cells only, routes again the nets whose
# pins moved, and reports the stage figures. It repairs nothing by itself.
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/$fix_input.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/$fix_input.odb EXTRACT_SPEF=$build_dir/$fix_input.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_fix.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$fix_input.spef
}
report_stage_figures fix_before

# Pins of every net with their instance's place, not its master, since a
# threshold swap leaves the pins where they were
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
set block [ord::get_db_block]
set before [net_pins]
set edited {}
global_route -start_incremental

proc centre_of_loads {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "net [$net getName] has no loads"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach {name master} $fix_vt_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "threshold swap: no instance $name"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "threshold swap: $master does not share the footprint of [$old getName] ($name)"
  }
  replace_cell $name $master
  puts "Fix: $name [$old getName] -> $master"
  lappend edited $inst
}

foreach name $fix_centred_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "centred driver: no instance $name"
  }
  set net [[$inst findITerm Y] getNet]
  lassign [centre_of_loads $net] x y
  lassign [$inst getLocation] x0 y0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "Fix: %s moved %.1f um to the centre of the loads of %s" $name \
    [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] [$net getName]]
  lappend edited $inst
}

set repeaters 0
foreach {load_pin master} $fix_repeaters {
  lassign [split $load_pin /] load_name load_mterm
  set load [$block findInst $load_name]
  if {$load eq "NULL"} {
    error "repeater: no instance $load_name"
  }
  set iterm [$load findITerm $load_mterm]
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq {}} {
    error "repeater: net [$net getName] has no driving cell"
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  set name fixrep_[incr repeaters]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block net_$name]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm connect $new_net
  puts [format "Fix: %s (%s) halfway along %s, %.1f um from driver to %s" $name $master [$net getName] \
    [ord::dbu_to_microns [expr {abs($lx - $dx) + abs($ly - $dy)}]] $load_pin]
  lappend edited $inst
}
global_connect

# Only the edited cells move
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $edited $inst] >= 0} continue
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
  puts "Fix: net $name to route again"
  incr touched
}
puts "Fix: $touched nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -verbose

detailed_route -output_drc $build_dir/fix_violations.rpt -or_seed 7 -verbose 1
set violations [detailed_route_num_drvs]
report_stage_figures fix
set handle [open $build_dir/fix_report.txt a]
puts $handle "nets_rerouted $touched"
puts $handle "clock_nets_rerouted $clock_nets"
puts $handle "violations $violations"
close $handle
if {$violations > 0} {
  error "detailed route after the sign-off fixes ends with $violations violations"
}
write_stage 5_7_fix
