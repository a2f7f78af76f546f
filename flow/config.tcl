# Kit files and common settings for every OpenROAD stage

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set build_dir [file join $root_dir build $level]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

source [file join $flow_dir settings $level.tcl]
set sdc_file [file join $root_dir flow sdc $level.sdc]
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file [file normalize $::env(SDC_FILE)]
}

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set bank_lef $platform_dir/lef/fakeram_256x64.lef
set bank_lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# Corner names follow the kit's Liberty files
set corner_libs {}
foreach corner {SS FF TT} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120 220122 211120 211120} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}

# The kit's bars, flops without a scan twin, and the slow clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Signal layers per level, supply layers above them
set site asap7sc7p5t

proc read_kit_lefs {extra_lefs} {
  global tech_lef cell_lefs bank_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $bank_lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# One corner per session unless a stage needs more
proc read_corner_libs {corners {extra_libs {}}} {
  global corner_libs bank_lib
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $name $lib
    }
    # The bank has one typical view, used at every corner
    read_liberty -corner $name $bank_lib
    foreach lib [expr {[dict exists $extra_libs $corner] ? [dict get $extra_libs $corner] : {}}] {
      read_liberty -corner $name $lib
    }
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Stages stop on a constraint that names nothing or leaves an endpoint
# untimed, since either would hide a path from the repair
proc read_level_sdc {built} {
  global sdc_file
  set ::clock_tree_built $built
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp {not found|no valid objects} $messages]} {
    error "$sdc_file names objects that the design does not have"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "check_setup found unclocked logic, a loop or a bad generated clock"
  }

  # An endpoint that only an asynchronous input reaches has no setup check,
  # but its set_max_delay still bounds it. Only endpoints with no finite
  # required time anywhere count as untimed.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set untimed {}
  foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set paths {}
    if {$pin ne ""} {
      set paths [find_timing_paths -to $pin -path_delay max -unconstrained]
    }
    set bounded 0
    foreach path $paths {
      if {[$path slack] < 1e20} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    error "untimed endpoints: [join [lrange $untimed 0 9] { }]"
  }
}

# Every macro placed and fixed, on the manufacturing grid, inside the die
# and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Both supply nets reach every instance and every shape
proc check_supplies {} {
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} result]
    set messages [utl::teeStringEnd]
    if {$failed || ![regexp {All shapes on net \S+ are connected} $messages] || [regexp -nocase {unconnected|floating} $messages]} {
      error "$net is not connected throughout: $result"
    }
  }
}

# Cells, area, SLVT share and slack, written beside the stage database
proc report_stage_figures {stage} {
  global build_dir
  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set handle [open $build_dir/${stage}_report.txt w]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $handle
  report_design_area
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $build_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded >> $build_dir/${stage}_paths.txt
  puts [exec cat $build_dir/${stage}_report.txt]
}

proc write_stage {name} {
  global build_dir level
  write_db $build_dir/$name.odb
}
