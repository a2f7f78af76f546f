# Holds the placed partition to its floorplan settings; exits non-zero on any miss
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root_dir/build/bsi_partition/4_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root_dir/flow/settings/bsi_partition.tcl"}]
set utilization_tolerance 0.01
set aspect_tolerance 0.02

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

foreach file [list $database $settings] {
  if {![file exists $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
source $settings
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

# Utilization
# Synthesized cells (not taps, not repair buffers) count with flops at scan
# size, as the outline was computed
set planned 0.0
set placed 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set placed [expr {$placed + $area}]
  if {[$inst getSourceType] in {TIMING DIST}} continue
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {max($area, $scan_flop_area)}]
  }
  set planned [expr {$planned + $area}]
}
set utilization [expr {($planned + $macro_area) / $core_area}]
set message [format "utilization %.2f%% of synthesized cells and banks (target %.0f%%), %.2f%% with taps and repair" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * ($placed + $macro_area) / $core_area}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set message [format "outline %.3f x %.3f um, aspect %.3f (target %.1f)" [um [$die dx]] [um [$die dy]] $aspect $outline_aspect]
if {abs($aspect / $outline_aspect - 1) > $aspect_tolerance} {
  fail $message
} else {
  pass $message
}

# Banks
# One row on the core's south edge, west to east in mirrored pairs whose pin
# edges face a channel
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  fail "[llength $banks] banks, expected 8"
}
set index 0
set previous ""
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set name [$inst getName]
  set expected [lindex $bank_pair_orients [expr {$index % 2}]]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], planned $expected"
  }
  if {[$box yMin] != [$core yMin]} {
    fail "$name is not flush with the core's south edge"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0} {
    fail "$name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "$name is outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {$index % 2 == 1} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$channel < $bank_channel || $channel > $bank_channel + 0.2} {
      fail [format "pin channel of %.3f um left of %s, planned %.1f" $channel $name $bank_channel]
    }
  }
  set previous $inst
  incr index
}
pass "[llength $banks] banks checked for row, orientation, grid and channels"

# Keep-outs
# No standard cell within the halo of a bank, nor on a placement blockage
set keepouts {}
set halo [ord::microns_to_dbu $macro_row_halo]
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}] "halo of [[lindex $entry 1] getName]"]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} continue
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 what
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the $what"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells in keep-outs"
} else {
  pass "no cell in [llength $keepouts] keep-outs"
}

# Pins
set planned_edge {}
foreach {edge first last patterns} $pin_groups {
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched 0
    foreach term [$block getBTerms] {
      if {[string match $glob [$term getName]]} {
        dict set planned_edge [$term getName] $edge
        set matched 1
      }
    }
    if {!$matched} {
      fail "pin group $pattern matches no port"
    }
  }
}
set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned_edge $name]} {
    fail "$name has no planned edge"
    continue
  }
  set edge [dict get $planned_edge $name]
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on $edge]} {
        fail "$name is not on the $edge edge"
      }
      if {$layer ni $pin_layers} {
        fail "$name is on $layer, planned $pin_layers"
      }
    }
  }
  incr checked
}
pass "$checked signal pins checked for edge and layer"

# Routing layers
# Signals stay at or below the top signal layer; supply pins are only on M7
set top_signal [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high signal shapes above [lindex $signal_layers 1]"
} else {
  pass "no signal shape above [lindex $signal_layers 1]"
}
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    fail "no $name pin"
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fail "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Supply pins under a 180 degree turn
# Each strap must land on a strap of the same net
set straps {}
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} continue
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set straps $name [lsort -unique $boxes]
}
set x0 [$die xMin]
set x1 [$die xMax]
set y0 [$die yMin]
set y1 [$die yMax]
foreach name [dict keys $straps] {
  set boxes [dict get $straps $name]
  set turned [lsort -unique [lmap box $boxes {
    lassign $box a b c d
    list [expr {$x0 + $x1 - $c}] [expr {$y0 + $y1 - $d}] [expr {$x0 + $x1 - $a}] [expr {$y0 + $y1 - $b}]
  }]]
  if {$turned ne $boxes || ![llength $boxes]} {
    fail "$name pins do not map onto themselves under a 180 degree turn"
  } else {
    pass "$name pins ([llength $boxes] shapes) map onto themselves under a 180 degree turn"
  }
}

# Scan chains
# Each chain is traced back from scan_out[n] through buffers, inverters and
# the scan flops' QN and SI to scan_in[n], and must match the chain file
# that the stitch wrote next to the database
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : [file join [file dirname $database] scan_chains.txt]}]
set planned_chains [dict get {bsi_partition 8 bsi_top 4} [$block getName]]
set core_clock clk
set first_stage *meta_q*

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Every flop on the core clock is a scan flop
set scan_flops 0
set plain_flops {}
set other_domain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[clock_port [$inst findITerm CLK]] ne $core_clock} {
    incr other_domain
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}

set planned {}
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  # Instance names keep their backslashes, so lines are split as text
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is digit -strict [lindex $fields 0]] \
        || ![string is digit -strict [lindex $fields 1]] || ![string is digit -strict [lindex $fields 2]]} {
      fail "unreadable line in $chain_file: $line"
      continue
    }
    dict set planned [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
}
if {!$scan_flops && ![file exists $chain_file]} {
  puts "note no scan flops and no chain file yet, so scan is not checked"
} else {
  if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops on $core_clock are no scan flops: [lrange $plain_flops 0 4]"
  } else {
    pass "all $scan_flops flops on $core_clock are scan flops, $other_domain flops on other clocks stay off the chains"
  }
  if {![file exists $chain_file]} {
    fail "$scan_flops scan flops but no chain file $chain_file"
  } elseif {[dict size $planned] != $planned_chains} {
    fail "[dict size $planned] chains in $chain_file, planned $planned_chains"
  } else {
    set lengths {}
    set on_chains 0
    dict for {chain entry} $planned {
      lassign $entry planned_length planned_inversions planned_first planned_last
      set term [$block findBTerm "scan_out\[$chain\]"]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
      set length 0
      set inversions 0
      set flops {}
      set reached 0
      while {$net ne "NULL" && $length <= $planned_length + 1} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        set source ""
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
          }
        }
        if {$source ne ""} {
          set reached [expr {$source eq "scan_in\[$chain\]"}]
          break
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
          incr length
          incr inversions
          set flops [linsert $flops 0 [$inst getName]]
          set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
          incr inversions
          set net [[$inst findITerm A] getNet]
        } else {
          break
        }
      }
      lappend lengths $length
      incr on_chains $length
      if {!$reached} {
        fail "scan_out\[$chain\] does not trace back to scan_in\[$chain\]"
      } elseif {$length != $planned_length || $inversions % 2 != $planned_inversions % 2} {
        fail "chain $chain has $length flops and $inversions inversions, chain file $planned_length and $planned_inversions"
      } elseif {[lindex $flops 0] ne $planned_first || [lindex $flops end] ne $planned_last} {
        fail "chain $chain runs from [lindex $flops 0] to [lindex $flops end], chain file $planned_first to $planned_last"
      }
      if {[string match $first_stage [lindex $flops end]]} {
        fail "chain $chain ends on the synchronizer stage [lindex $flops end]"
      }
    }
    if {$on_chains != $scan_flops} {
      fail "$on_chains flops on the chains, $scan_flops scan flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      fail "scan chains are not balanced: $lengths"
    } else {
      pass "[llength $lengths] scan chains balanced: $lengths"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0
