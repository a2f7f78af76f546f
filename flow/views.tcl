# Partition views for the top: abstract LEF and a Liberty timing model per corner
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
set corner $::env(CORNER)
set name [string tolower $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
read_corner_libs $corner

# The model leaves out the input drivers, which would otherwise add the
# driver's delay to every arc that the top then times again
set ::env(SDC_DRIVING_CELLS) 0
if {$stage eq "6_final"} {
  read_level_sdc 1
  read_spef $build_dir/6_final.spef
} else {
  read_level_sdc [expr {$stage ne "4_place"}]
  set_layer_parasitics
  estimate_parasitics -placement
}

file mkdir $build_dir/views
set in_obstruction 0
write_timing_model -library_name ${level}_$name -scene $name $build_dir/views/${level}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef

  # M7 holds only the supply pins, so its blanket obstruction is dropped and
  # the top can join the straps and route between them
  set handle [open $build_dir/views/$level.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$in_obstruction && $layer eq $supply_pin_layer}]
    } elseif {[regexp {^\s*(OBS|END)\M} $line -> keyword]} {
      set in_obstruction [expr {$keyword eq "OBS"}]
      set skipping 0
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set handle [open $build_dir/views/$level.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
