# Clock tree and balance of one level after the tree, one corner a session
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
set block [ord::get_db_block]
# Sign-off extracts after undoing the tree builder's escaped slashes and
# writes its own divider, so its SPEF is read back the same way
if {$spef ne ""} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}
read_corner_libs $corner $timing_views
set ::env(SDC_MODE) func
read_level_sdc 1
if {$spef ne ""} {
  set handle [open $spef]
  set header [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # A loaded driver without parasitics would be timed as a bare pin
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[string match Found* $line] || [string trim $line] eq ""} continue
    set name [string trim $line]
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {[llength $driver] != 1} {
      fail "cannot find the unannotated driver $name"
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no or partial parasitics, such as [lindex $missing 0]"
  }
} else {
  # Wire estimate as in the flow's tree stage
  set_layer_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sinks by kind
# Latency of a sink is midway between its early and late rising arrival
if {[llength [all_registers -fall_clock clk -edge_triggered -clock_pins]]} {
  fail "falling-edge sinks of clk are not measured"
}
set sinks {registers {} banks {} partitions {}}
set sink_pins {}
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
  lappend sink_pins $pin
}
if {![llength [dict get $sinks registers]]} {
  fail "no register is clocked by clk"
}

# Tree structure
# Each sink's clock is traced back cell by cell to the clock port's net. A
# tree is built when every sink reaches that net through at least one
# buffer, inverter or clock gate, and none hangs on it directly.
set port_net [[$block findBTerm clk] getNet]
if {$port_net eq "NULL"} {
  fail "the clock port drives no net"
}
set net_depth [dict create [$port_net getName] 0]
set stops [dict create]

proc clock_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

proc trace_depth {net} {
  global net_depth stops
  set path {}
  set depth -1
  while {1} {
    set name [$net getName]
    if {[dict exists $net_depth $name]} {
      set depth [dict get $net_depth $name]
      break
    }
    lappend path $name
    if {[llength $path] > 256} {
      dict set stops $name "a loop"
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      dict set stops $name "no driver"
      break
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      dict set stops $name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
      break
    }
    set net [$input getNet]
  }
  set steps [llength $path]
  foreach name $path {
    dict set net_depth $name [expr {$depth < 0 ? -1 : $depth + $steps}]
    incr steps -1
  }
  return [dict get $net_depth [lindex [concat $path [list [$net getName]]] 0]]
}

set on_port {}
set untraced {}
set depths {}
foreach pin $sink_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[get_full_name $pin] is not in the database"
  }
  set depth [trace_depth [$iterm getNet]]
  if {$depth < 0} {
    lappend untraced [get_full_name $pin]
  } elseif {$depth == 0} {
    lappend on_port [get_full_name $pin]
  } else {
    lappend depths $depth
  }
}
set tree_nets [llength [lsearch -all -regexp [dict values $net_depth] {^[1-9]}]]

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines [list "$level $corner [expr {$spef eq {} ? {estimated} : $spef}] $database"]
lappend lines [format "tree       %d nets below the port, %d port loads, sinks %d to %d cells from the port, %d on the port's net, %d not traced" \
  $tree_nets [llength [$port_net getITerms]] [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : 0}] \
  [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}] [llength $on_port] [llength $untraced]]
dict for {group entries} $sinks {
  if {![llength $entries]} continue
  lassign [stats [dict values $entries]] count low mean high
  lappend lines [format "%-10s %5d sinks, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $group $count $low $mean $high [expr {$high - $low}]]
}

set failures {}
if {[llength $on_port]} {
  lappend failures "[llength $on_port] clock sinks hang on the clock port's net, such as [lindex $on_port 0], so no tree is built"
}
if {[llength $untraced]} {
  set net [lindex [dict keys $stops] 0]
  lappend failures "[llength $untraced] clock sinks do not trace back to the port, such as [lindex $untraced 0] (net $net stops at [dict get $stops $net])"
}

# Partitions against each other and against the spine registers at their ports
# A partition counts at its clock pin's arrival plus its mean insertion,
# the midpoint of its view's clock tree paths at this corner
if {$level eq "bsi_top"} {
  set view [setting PARTITION_VIEW [expr {[dict exists $timing_views $corner] ? [dict get $timing_views $corner] : ""}]]
  if {$view eq "" || ![file exists $view]} {
    fail "no partition view '$view' for the partitions' insertion"
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  set paths {}
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      fail "no $kind clock tree path in $view"
    }
    lappend paths $value
  }
  set inner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
  if {[dict size [dict get $sinks partitions]] != 8} {
    fail "[dict size [dict get $sinks partitions]] partition clock pins, expected 8"
  }

  set pin_arrivals [dict create]
  dict for {pin value} [dict get $sinks partitions] {
    dict set pin_arrivals [file dirname $pin] $value
  }
  lassign [stats [dict values $pin_arrivals]] count pin_low pin_mean pin_high
  set pin_spread [expr {$pin_high - $pin_low}]

  # Spine registers facing each partition, against that partition
  set arrivals [dict create]
  dict for {name value} $pin_arrivals {
    dict set arrivals $name [expr {$value + $inner}]
  }
  set worst_offset 0.0
  set worst_register ""
  set facing_lines {}
  foreach partition [dict keys $pin_arrivals] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $partition]] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set facing [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
    set reference [dict get $arrivals $partition]
    set offsets {}
    foreach cell $facing {
      foreach pin [get_pins -quiet -of_objects $cell] {
        set pin_name [get_full_name $pin]
        if {![dict exists $sinks registers $pin_name]} continue
        set value [dict get $sinks registers $pin_name]
        dict set arrivals [get_full_name $cell] $value
        lappend offsets [expr {$value - $reference}]
        if {abs($value - $reference) > abs($worst_offset)} {
          set worst_offset [expr {$value - $reference}]
          set worst_register "[get_full_name $cell] against $partition"
        }
      }
    }
    if {[llength $offsets]} {
      lassign [stats $offsets] count low mean high
      lappend facing_lines [format "  %s %4d spine registers, offset %+.1f to %+.1f ps, mean %+.1f ps" \
        $partition $count $low $high $mean]
    }
  }
  set spine [expr {[dict size $arrivals] - 8}]
  if {$spine <= 0} {
    fail "no spine register found at a partition port"
  }
  lassign [stats [dict values $arrivals]] count low mean high
  set spread [expr {$high - $low}]

  lappend lines [format "partition pins %.1f to %.1f ps, spread %.1f ps (limit %.0f ps), mean insertion %.1f ps (view %.1f to %.1f ps)" \
    $pin_low $pin_high $pin_spread $spread_limit $inner {*}$paths]
  lappend lines [format "spine registers %d, worst %+.1f ps from the partition they face (%s, limit %.0f ps)" \
    $spine $worst_offset $worst_register $spread_limit] {*}$facing_lines
  lappend lines [format "partitions with insertion and spine registers: %.1f to %.1f ps, spread %.1f ps (limit %.0f ps)" \
    $low $high $spread $spread_limit]
  if {$pin_spread > $spread_limit} {
    lappend failures "partition clock pins spread over $spread_limit ps"
  }
  if {abs($worst_offset) > $spread_limit} {
    lappend failures "a spine register is more than $spread_limit ps from the partition it faces"
  }
  if {$spread > $spread_limit} {
    lappend failures "partitions and spine registers spread over more than $spread_limit ps"
  }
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
