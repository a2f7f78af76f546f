# Partition utilization and outline against the specification's 56% and 2:1
set target_pct 56.0
set target_aspect 2.0
# The outline snaps to whole sites and rows, so it may miss 2:1 slightly
set aspect_tolerance 0.01

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL check_utilization: database '$database' does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set name [$block getName]

# Areas
# Taps count as cells, fillers and decaps as free space
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || $cell_area <= 0 || !$macros} {
  puts "FAIL check_utilization: $name has no core, no cells or no macros"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set aspect [expr {$width / $height}]

puts [format "%s in %s" $name $database]
puts [format "  cells %.1f um2, taps %.1f um2, %d macros %.1f um2, core %.1f um2" \
  $cell_area $tap_area $macros $macro_area $core_area]
puts [format "  utilization %.2f%% (target %.0f%%, %+.2f points)" $utilization $target_pct [expr {$utilization - $target_pct}]]
puts [format "  die %.3f x %.3f um, aspect %.4f (target %.1f within %.0f%%)" $width $height $aspect $target_aspect \
  [expr {100 * $aspect_tolerance}]]

set failed 0
if {$utilization < $target_pct} {
  puts "FAIL check_utilization: utilization is under the target, so the outline is larger than it needs to be"
  set failed 1
}
if {abs($aspect / $target_aspect - 1) > $aspect_tolerance} {
  puts "FAIL check_utilization: the outline is not 2:1"
  set failed 1
}
exit $failed
