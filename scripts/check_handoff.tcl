# Hand-off views of bsi_top read back: the LEF, every Liberty view and the netlist agree pin for pin
set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach message $::failures {
    puts "FAIL check_handoff: $message"
  }
  if {[llength $::failures]} {
    exit 1
  }
}

foreach name {HANDOFF_LEF HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
finish
set lef_file $::env(HANDOFF_LEF)
set lib_files $::env(HANDOFF_LIBS)
set netlist_file $::env(HANDOFF_NETLIST)
set work_dir $::env(HANDOFF_WORK)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach file [list $tech_lef $lef_file {*}$lib_files $netlist_file] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {[llength $lib_files] != 3} {
  fail "three Liberty views expected, got [llength $lib_files]"
}
finish

# Netlist ports
# Bus ports are taken bit by bit, as the LEF names them
set handle [open $netlist_file]
set text [read $handle]
close $handle
set start [string first "module bsi_top " $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  fail "$netlist_file has no module bsi_top"
  finish
}
set body [string range $text $start $end]
set netlist_ports {}
set buses {}
foreach line [split $body "\n"] {
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} continue
  if {$msb eq ""} {
    dict set netlist_ports $name $direction
    lappend buses $name 0
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set netlist_ports "$name\[$bit\]" $direction
  }
  lappend buses $name [list $msb $lsb]
}
unset text body
set supplies {}
foreach name {VDD VSS} {
  if {[dict exists $netlist_ports $name]} {
    dict set supplies $name [dict get $netlist_ports $name]
    dict unset netlist_ports $name
  }
}
puts "netlist: [dict size $netlist_ports] signal ports"

# LEF pins
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster bsi_top]
if {$master eq "NULL"} {
  fail "$lef_file has no macro bsi_top"
  finish
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not only on M9"
          break
        }
      }
    }
    continue
  }
  dict set lef_pins $name $direction
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $name] || [dict get $supply_pins $name] ne $type} {
    fail "the LEF has no $type pin $name"
  }
}
puts "LEF: [dict size $lef_pins] signal pins, supply pins [dict keys $supply_pins]"

# Liberty pins, one view a corner
foreach lib_file $lib_files {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {(?:^|\n)library \((\S+)\)} $text -> library_name]} {
    fail "[file tail $lib_file] names no library"
    continue
  }
  read_liberty $lib_file
  set cell [[sta::find_liberty $library_name] find_liberty_cell bsi_top]
  if {$cell eq "NULL"} {
    fail "[file tail $lib_file] has no cell bsi_top"
    continue
  }
  set lib_pins {}
  set lib_supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend lib_supplies [$port name]
      continue
    }
    set direction [string map {bidirect inout} [sta::liberty_port_direction $port]]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [$member name] [string map {bidirect inout} [sta::liberty_port_direction $member]]
      }
      $members finish
    } else {
      dict set lib_pins [$port name] $direction
    }
  }
  $ports finish
  dict set lib_views $lib_file $lib_pins
  if {[lsort $lib_supplies] ne [lsort [dict keys $supply_pins]]} {
    fail "[file tail $lib_file] has supply pins {$lib_supplies}, the LEF {[dict keys $supply_pins]}"
  }
  puts "[file tail $lib_file]: [dict size $lib_pins] pins"

  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  foreach type {min max} {
    if {$start < 0 || [string first "timing_type : ${type}_clock_tree_path;" $clock_pin] < 0} {
      fail "[file tail $lib_file] gives clk no ${type}_clock_tree_path"
    }
  }
}

# Pin for pin
proc compare {from_name from to_name to} {
  dict for {name direction} $from {
    if {![dict exists $to $name]} {
      fail "$name is in the $from_name but not in the $to_name"
    } elseif {[dict get $to $name] ne $direction} {
      fail "$name is an $direction in the $from_name but an [dict get $to $name] in the $to_name"
    }
  }
}
compare LEF $lef_pins netlist $netlist_ports
compare netlist $netlist_ports LEF $lef_pins
dict for {lib_file lib_pins} $lib_views {
  set view "Liberty view [file tail $lib_file]"
  compare LEF $lef_pins $view $lib_pins
  compare $view $lib_pins LEF $lef_pins
}
finish

# Two panels linked
# A chip netlist with one block for each antenna panel, every port on a
# wire of its own, must link to the LEF and the Liberty without a warning
file mkdir $work_dir
set chip_file [file join $work_dir handoff_chip.v]
set handle [open $chip_file w]
puts $handle "module handoff_chip ();"
foreach panel {panel_0 panel_1} {
  foreach {name range} $buses {
    if {$range eq "0"} {
      puts $handle "  wire ${panel}_$name;"
    } else {
      puts $handle "  wire \[[join $range :]\] ${panel}_$name;"
    }
  }
  set connections {}
  foreach {name range} $buses {
    lappend connections "    .$name\(${panel}_$name\)"
  }
  puts $handle "  bsi_top $panel (\n[join $connections ",\n"]\n  );"
}
puts $handle "endmodule"
close $handle

utl::teeStringBegin
set link_failed [catch {
  read_verilog $chip_file
  link_design handoff_chip
} link_error]
set messages [utl::teeStringEnd]
if {$link_failed} {
  fail "the chip netlist does not link: $link_error"
}
if {[regexp -nocase {warning|error|not found} $messages]} {
  fail "linking the chip netlist gave: [string trim $messages]"
}
finish
set block [ord::get_db_block]
set panels 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bsi_top"} continue
  incr panels
  set panel [$inst getName]
  foreach name [dict keys $netlist_ports] {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      fail "$panel/$name has no pin in the linked LEF macro"
    } elseif {[$iterm getNet] eq "NULL"} {
      fail "$panel/$name is left open after linking"
    }
    if {[get_pins -quiet $panel/$name] eq ""} {
      fail "$panel/$name has no pin in the linked Liberty cell"
    }
  }
}
if {$panels != 2} {
  fail "the linked chip holds $panels copies of bsi_top, not 2"
}
finish
puts "PASS check_handoff: [dict size $lef_pins] signal pins and VDD, VSS agree in the LEF, [llength $lib_files] Liberty views and the netlist; two copies link"
