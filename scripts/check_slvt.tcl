# SLVT share of the standard cells in one level's database
set limit_pct 28.0

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL check_slvt: database '$database' does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Count by flavour
# Well taps, end caps, fillers and decaps hold no logic, so they are left out
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set others [llength $unknown]

set name [$block getName]
if {$others} {
  puts "FAIL check_slvt: $name has $others cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {!$cells} {
  puts "FAIL check_slvt: $name has no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%, limit %.0f%%) in %s" $name $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct $database]
if {$share > $limit_pct} {
  puts "FAIL check_slvt: SLVT share of $name is over the limit"
  exit 1
}
exit 0
