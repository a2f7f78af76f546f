# Threshold swaps on the routed database, by name
#
# A cell given another threshold voltage of the same size keeps its place, its
# pins and every wire, since the kit's threshold variants share footprint and
# pins and differ only in their implant layers. This stage makes such swaps
# (vt_swaps in the level's settings, section "Threshold swaps", each with its
# reason) on the database after the sign-off fixes, without legalizing or
# routing anything, so it can answer a figure of the stage before it without
# another detailed route. Any swap whose cells differ in size stops it.
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/$vt_input.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1

set block [ord::get_db_block]
foreach {name master} $vt_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "threshold swap: no instance $name"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "threshold swap: $master does not share the footprint of [$old getName] ($name)"
  }
  foreach mterm [$old getMTerms] {
    if {[$new findMTerm [$mterm getName]] eq "NULL"} {
      error "threshold swap: $master has no pin [$mterm getName]"
    }
  }
  replace_cell $name $master
  puts "Threshold swap: $name [$old getName] -> $master"
}
check_placement -verbose
write_stage 5_8_vt
