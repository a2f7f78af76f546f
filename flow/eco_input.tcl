# Setup margin on the core's input paths by threshold swaps
#
# The flat timing check links both levels and counts the input budgets from
# the mean clock arrival of every register of the hierarchy, most of them
# inside the partitions, where sign-off and this flow count them from the
# top's own registers. The partitions' registers sit later, so the flat check
# reads the input paths shorter than sign-off does. This stage asks the
# paths from the core's data inputs for input_margin ps of setup slack at SS
# in the flow's own timing, and gets it by threshold swaps alone on the data
# cells of the paths that miss it: each cell in turn takes the next faster
# threshold, kept where the slack missing from the margin, summed over the
# endpoints, falls, the worst slack does not, and neither the setup nor the hold
# slack summed below the stage's floors falls. No wire changes (see
# eco_vt.tcl).
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/$input_stage_input.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1

exec env LEVEL=$level EXTRACT_DATABASE=$build_dir/$input_stage_input.odb EXTRACT_SPEF=$build_dir/${input_stage_input}.spef \
  openroad -no_init -no_splash -exit -threads $threads [file join $flow_dir extract.tcl] >& $build_dir/extract_input.log
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${input_stage_input}.spef
}
report_stage_figures input_before
set block [ord::get_db_block]

# The SDC's uncertainties, raised by the floors for the guard sums
set uncertainty [dict create]
foreach line [split [read [set handle [open $sdc_file]]] "\n"][close $handle] {
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s} $line -> kind value]} {
    dict set uncertainty $kind $value
  }
}
if {[dict size $uncertainty] != 2} {
  error "input paths: no setup and hold uncertainty found in $sdc_file"
}
proc guard_sums {} {
  global uncertainty input_setup_floor input_hold_floor
  set_clock_uncertainty -setup [expr {[dict get $uncertainty setup] + $input_setup_floor}] [get_clocks clk]
  set_clock_uncertainty -hold [expr {[dict get $uncertainty hold] + $input_hold_floor}] [get_clocks clk]
  set sums [list [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  set_clock_uncertainty -setup [dict get $uncertainty setup] [get_clocks clk]
  set_clock_uncertainty -hold [dict get $uncertainty hold] [get_clocks clk]
  return $sums
}

# The paths from the data inputs at SS, one per endpoint, the worst first:
# the worst slack, the slack missing from the margin summed over the
# endpoints, and the data cells of the paths that miss it
proc input_paths {} {
  global input_ports input_margin input_path_count block
  utl::redirectStringBegin
  report_checks -from [get_ports $input_ports] -path_delay max -group_path_count $input_path_count \
    -endpoint_path_count 1 -format full -digits 3
  set text [utl::redirectStringEnd]
  set worst {}
  set missing 0.0
  set cells [dict create]
  set path {}
  set in_data 0
  foreach line [split $text "\n"] {
    if {[string match "*input external delay*" $line]} {
      set in_data 1
      set path {}
      continue
    }
    if {[string match "*data arrival time*" $line] && $in_data} {
      set in_data 0
      # The last is the capturing register, which is no data cell
      set path [lrange $path 0 end-1]
      continue
    }
    if {$in_data && [regexp {[v^] (\S+)/\S+ \((\S+)\)\s*$} $line -> name master]} {
      lappend path $name
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < $input_margin} {
        set missing [expr {$missing + $input_margin - $slack}]
        foreach name $path {
          dict set cells $name 1
        }
      }
    }
  }
  if {$worst eq {}} {
    error "input paths: no slack in the report of the input paths"
  }
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      error "input paths: cell $name of an input path not found in the database"
    }
  }
  return [list [expr {$worst * 1.0}] $missing [dict keys $cells]]
}

proc faster {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return ""
  }
  return ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
}

lassign [guard_sums] setup_sum hold_sum
lassign [input_paths] slack missing cells
puts [format "Input paths: worst slack %.1f ps (asked %.1f ps), %.1f ps missing in all, setup below floor %.1f ps, hold below floor %.1f ps" \
  $slack $input_margin $missing $setup_sum $hold_sum]
set swaps {}
set tried [dict create]
while {$missing > 0} {
  set gained 0
  foreach name $cells {
    set inst [$block findInst $name]
    set before [[$inst getMaster] getName]
    set after [faster $before]
    if {$after eq "" || [dict exists $tried $name,$after]} continue
    dict set tried $name,$after 1
    set master [[ord::get_db] findMaster $after]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $master
    lassign [input_paths] new_slack new_missing new_cells
    lassign [guard_sums] new_setup new_hold
    if {$new_missing < $missing - 0.2 && $new_slack >= $slack - 0.05 && $new_setup >= $setup_sum - 0.05
        && $new_hold >= $hold_sum - 0.05} {
      lappend swaps [list $name $before $after]
      puts [format "Input paths: %s %s -> %s, worst slack %.1f ps, %.1f ps missing" $name $before $after $new_slack $new_missing]
      set slack $new_slack
      set missing $new_missing
      set cells $new_cells
      set setup_sum $new_setup
      set hold_sum $new_hold
      set gained 1
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $before]
  }
  if {!$gained} break
}
puts [format "Input paths: %d cells swapped, worst slack %.1f ps (asked %.1f ps)" [llength $swaps] $slack $input_margin]

check_placement -verbose
report_stage_figures input
set handle [open $build_dir/input_report.txt a]
puts $handle [format "input_slack_ps %.1f" $slack]
puts $handle "cells_swapped [llength $swaps]"
foreach swap $swaps {
  puts $handle "swap $swap"
}
close $handle
write_stage 5_10_input
