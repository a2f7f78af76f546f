# Clock insertion delay and skew of one level after the tree, one corner a session
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL check_clocks: $message"
  exit 1
}

if {[setting LEVEL] ni {bsi_partition bsi_top}} {
  fail "LEVEL is '[setting LEVEL]', expected bsi_partition or bsi_top"
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set database [setting DATABASE]
set corner [setting CORNER SS]
set spef [setting SPEF]
if {$corner ni {SS FF}} {
  fail "CORNER is '$corner', expected SS or FF"
}
foreach file [list $database {*}$spef] {
  if {![file exists $file]} {
    fail "'$file' does not exist"
  }
}
set result_file [setting RESULT $root_dir/build/checks/clocks_${level}_[string tolower $corner].txt]

# The timing chapter's bound on the top's tree: partitions' mean register
# arrivals and the spine registers at partition ports within 25 ps
set spread_limit 25.0

suppress_message STA 1212
read_db $database
read_corner_libs $corner $timing_views
set ::env(SDC_MODE) func
read_level_sdc 1
if {$spef ne ""} {
  read_spef $spef
} else {
  # Wire estimate as in the flow's tree stage
  set_layer_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A tree hangs a few root buffers on the clock port. Without a tree the port
# drives the sinks itself, and the figures below only describe that net.
set root_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set tree_built [expr {$root_loads <= 8}]

# Latency of a sink is midway between its early and late rising arrival
if {[llength [all_registers -fall_clock clk -edge_triggered -clock_pins]]} {
  fail "falling-edge sinks of clk are not measured"
}
set sinks {registers {} banks {} partitions {}}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  switch [get_property [get_cells -of_objects $pin] ref_name] {
    fakeram_256x64 {set group banks}
    bsi_partition {set group partitions}
    default {set group registers}
  }
  dict lappend sinks $group [get_full_name $pin] [expr {($early + $late) / 2}]
}
if {![llength [dict get $sinks registers]]} {
  fail "no register is clocked by clk"
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines [list "$level $corner [expr {$spef eq {} ? {estimated} : $spef}] $database"]
dict for {group entries} $sinks {
  if {![llength $entries]} continue
  lassign [stats [dict values $entries]] count low mean high
  lappend lines [format "%-10s %5d sinks, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $group $count $low $mean $high [expr {$high - $low}]]
}

# Partitions against the spine registers at their ports
# A partition's mean register arrival is the arrival at its clock pin plus
# the mean latency inside, taken from the partition's own run at this corner
set failures {}
if {$level eq "bsi_top"} {
  set partition_result [setting PARTITION_RESULT $root_dir/build/checks/clocks_bsi_partition_[string tolower $corner].txt]
  if {![file exists $partition_result]} {
    fail "no partition result '$partition_result' for the partitions' inner latency"
  }
  set handle [open $partition_result]
  set text [read $handle]
  close $handle
  if {![regexp -line {^registers\s+\d+ sinks, latency min \S+ mean (\S+)} $text -> inner]} {
    fail "no mean register latency in $partition_result"
  }
  if {[dict size [dict get $sinks partitions]] != 8} {
    fail "[dict size [dict get $sinks partitions]] partition clock pins, expected 8"
  }
  set arrivals {}
  dict for {pin value} [dict get $sinks partitions] {
    dict set arrivals [file dirname $pin] [expr {$value + $inner}]
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells -quiet [dict keys $arrivals]]] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set facing [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set spine 0
  foreach cell $facing {
    set name [get_full_name $cell]
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[dict exists $sinks registers [get_full_name $pin]]} {
        dict set arrivals $name [dict get $sinks registers [get_full_name $pin]]
        incr spine
      }
    }
  }
  if {!$spine} {
    fail "no spine register found at a partition port"
  }
  lassign [stats [dict values $arrivals]] count low mean high
  set spread [expr {$high - $low}]
  lappend lines [format "partitions (mean inside %.1f ps) and %d spine registers at their ports: arrival %.1f to %.1f ps, spread %.1f ps (limit %.0f ps)" \
    $inner $spine $low $high $spread $spread_limit]
  if {$spread > $spread_limit} {
    lappend failures "partitions and spine registers spread over more than $spread_limit ps"
  }
}

if {!$tree_built} {
  lappend failures "the clock port drives $root_loads loads, so no tree is built"
}
file mkdir [file dirname $result_file]
set handle [open $result_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
foreach message $failures {
  puts "FAIL check_clocks: $message"
}
exit [expr {[llength $failures] > 0}]
