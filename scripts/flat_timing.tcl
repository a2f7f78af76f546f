# Flat timing of bsi_top with all eight partitions, one corner a session (OpenSTA)
set root_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

set corner [setting CORNER SS]
set top_netlist [setting TOP_NETLIST]
set partition_netlist [setting PARTITION_NETLIST]
set top_spef [setting TOP_SPEF]
set partition_spef [setting PARTITION_SPEF]
set report [setting REPORT $root_dir/build/checks/flat_timing_[string tolower $corner].txt]
set ::env(SDC_MODE) [setting SDC_MODE func]

if {$corner ni {SS FF}} {
  fail "CORNER is '$corner', expected SS or FF"
}
foreach file [list $top_netlist $partition_netlist] {
  if {$file eq "" || ![file exists $file]} {
    fail "netlist '$file' does not exist"
  }
}
# Without parasitics only the reading is tested
set with_parasitics [expr {$top_spef ne "" || $partition_spef ne ""}]
if {$with_parasitics} {
  foreach file [list $top_spef $partition_spef] {
    if {$file eq "" || ![file exists $file]} {
      fail "parasitics '$file' do not exist"
    }
  }
}

# Kit views of the corner, and the bank's single typical view
suppress_msg 1212
set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Both levels, linked as one design
read_verilog $partition_netlist
read_verilog $top_netlist
link_design bsi_top
# Partitions by their cell, since the top's clock buffers for them carry
# their names too (clkbuf_block_u_partition_0 and so on)
set partitions [get_cells -filter "ref_name == bsi_partition" *]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] partition instances in the top, expected 8"
}
foreach instance $partitions {
  if {![get_property $instance is_hierarchical]} {
    fail "[get_full_name $instance] is not linked to the partition netlist"
  }
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked [get_property $cell ref_name]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] leaf cells have no Liberty view, such as [lindex $unlinked 0]"
}

# Parasitics, each partition's under its instance
if {$with_parasitics} {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $partition_spef
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  # A driver with no load has no parasitics in an extracted SPEF, so only
  # loaded drivers count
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
}

# The top's constraints, with clocks propagated once parasitics are read
set ::clock_tree_built $with_parasitics
read_sdc $root_dir/flow/sdc/bsi_top.sdc

# The partition's own SDC gives the bank 10% each way, since its single
# typical view stands in for every corner. The top's SDC has no bank, so the
# derate is set again here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Boundary pins
set halo_pins {}
set spine_pins {}
foreach pin [get_pins -of_objects $partitions] {
  set port [get_property $pin lib_pin_name]
  if {$port eq "clk"} continue
  if {[string match halo_* $port]} {
    lappend halo_pins $pin
  } else {
    lappend spine_pins $pin
  }
}

proc worst {side through} {
  set paths [find_timing_paths -path_delay $side -through $through]
  if {![llength $paths]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Slack, overall and across the boundary
set figures {}
foreach side {max min} check {setup hold} {
  dict set figures "$check wns" [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set figures "$check tns" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures "$check spine" [worst $side $spine_pins]
  dict set figures "$check halo" [worst $side $halo_pins]
}

# Side of the boundary that a pin is on
proc owner {pin} {
  global partition_names
  set name [get_full_name $pin]
  foreach partition $partition_names {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}
set partition_names [lmap instance $partitions {get_full_name $instance}]

# Hold on paths that start and end in one partition, to set beside the
# partition's own run
set inside_pins {}
foreach pin [all_registers -data_pins] {
  if {[owner $pin] ne "top"} {
    lappend inside_pins $pin
  }
}
dict set figures "hold inside" ""
foreach path [find_timing_paths -path_delay min -to $inside_pins -group_path_count 1000 -endpoint_path_count 1] {
  if {[owner [get_property $path startpoint]] eq [owner [get_property $path endpoint]]} {
    dict set figures "hold inside" [sta::time_sta_ui [$path slack]]
    break
  }
}

# Slew and load inside a partition on nets that cross its boundary
# Neither level's sign-off judges these pins: the top's reading ends at a
# view pin that has no limit and whose checks take no slew, and the
# partition's reading ends at its own port budget. Pins in the top on such
# nets are the top's sign-off's to judge.
proc crosses_boundary {pin} {
  set own [owner $pin]
  if {$own eq "top"} {
    return 0
  }
  foreach other [concat [get_fanin -to $pin -flat -pin_levels 1] [get_fanout -from $pin -flat -pin_levels 1]] {
    if {[owner $other] ne $own} {
      return 1
    }
  }
  return 0
}

with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -violators
}
set boundary {slew {} capacitance {}}
set kind ""
foreach line [split $electrical "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} continue
  if {$line in {"max slew" "max capacitance"}} {
    set kind [lindex $line 1]
    continue
  }
  if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
    fail "cannot read the line '$line' of report_check_types"
  }
  set pin [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {[llength $pin] != 1} {
    fail "cannot find the pin $name of report_check_types"
  }
  if {[crosses_boundary $pin]} {
    dict lappend boundary $kind [list $name $value $limit]
  }
}
foreach kind {slew capacitance} unit {ps fF} {
  set entries [lsort -real -decreasing -index 1 [dict get $boundary $kind]]
  if {[llength $entries]} {
    lassign [lindex $entries 0] name value limit
    dict set figures "boundary $kind" [format "%d pins over the limit, worst %.1f %s at %s (limit %.1f %s)" \
      [llength $entries] $value $unit $name $limit $unit]
  } else {
    dict set figures "boundary $kind" "within the limit"
  }
}

set summary [list "Flat timing of bsi_top, corner $corner, mode $::env(SDC_MODE)" \
  "top $top_netlist $top_spef" "partition $partition_netlist $partition_spef"]
if {!$with_parasitics} {
  lappend summary "no parasitics and ideal clocks: only the reading is tested"
}
dict for {name value} $figures {
  if {[string match boundary* $name]} {
    lappend summary [format "%-20s %s" $name $value]
  } else {
    lappend summary [format "%-20s %s" $name [expr {$value eq "" ? "no path" : [format "%.1f ps" $value]}]]
  }
}
set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

# Worst paths across the boundary, then the boundary pins over a limit
foreach side {max min} {
  foreach group [list $spine_pins $halo_pins] {
    report_checks -path_delay $side -through $group -group_path_count 3 -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 >> $report
  }
}
set handle [open $report a]
foreach kind {slew capacitance} {
  foreach entry [lsort -real -decreasing -index 1 [dict get $boundary $kind]] {
    puts $handle [format "boundary %-12s %s %.1f (limit %.1f)" $kind {*}$entry]
  }
}
close $handle
puts "Worst paths and boundary pins in $report"

set failures {}
dict for {name value} $figures {
  if {$value eq ""} {
    lappend failures "no path for $name"
  }
}
foreach name {"setup wns" "hold wns"} {
  if {[dict get $figures $name] < 0} {
    lappend failures "$name is [format %.1f [dict get $figures $name]] ps"
  }
}
foreach kind {slew capacitance} {
  if {[llength [dict get $boundary $kind]]} {
    lappend failures "[llength [dict get $boundary $kind]] partition pins on nets across the boundary are over their $kind limit"
  }
}
foreach message $failures {
  puts "FAIL flat_timing: $message"
}
if {[llength $failures]} {
  exit 1
}
puts "flat_timing: passed at $corner[expr {$with_parasitics ? {} : { without parasitics}}]"
exit 0
