# Scan insertion: flop swap before global placement, chain stitch after it

# Port that clocks a pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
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

proc scan_print_left {left} {
  dict for {reason names} $left {
    set shown [lrange $names 0 3]
    set more [expr {[llength $names] > 4 ? " and [expr {[llength $names] - 4}] more" : ""}]
    puts [format "  %5d %s: %s%s" [llength $names] $reason [join $shown " "] $more]
  }
}

# Flop swap
# Every flop on the core clock becomes the SDFH of its size and threshold,
# under the same instance name, with SE on the scan enable. SI shares the D
# net until the stitch, so that the timer finds no open endpoint.
proc scan_swap_flops {{core_clock clk} {enable_port scan_en}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "no port $enable_port for the scan flops' SE"
  }
  set enable [$enable_term getNet]
  set swapped 0
  set area_before 0
  set area_after 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} continue
    set name [$inst getName]

    # The TCK domain stays off the chains, because the tester needs the TAP
    # working to set up a scan test. Its flops also use the asynchronous
    # trst_n, which no ASAP7 scan flop has.
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock ne $core_clock} {
      dict lappend left "clocked by [expr {$clock eq {} ? {no port} : $clock}]" $name
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      dict lappend left "core flops without a scan twin ([$master getName])" $name
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set module [$inst getModule]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name 0 $module]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
  }

  set left_count [tcl::mathop::+ 0 {*}[lmap names [dict values $left] {llength $names}]]
  puts [format "Scan swap: %d flops to SDFH, %.1f um2 of flops grew to %.1f um2, %d flops left off" \
    $swapped [expr {$area_before / 1e6}] [expr {$area_after / 1e6}] $left_count]
  scan_print_left $left
  return $swapped
}

# Removes a tie-off net and whatever buffers and ties drove only that net
proc scan_drop_tie {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

proc scan_tie_driven {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flop whose D the flop's QN drives, through buffers and inverters
proc scan_next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over one leg of a chain, in bands across the leg, starting at
# the end nearest the ports
proc scan_serpentine {flops long short near band} {
  set keyed {}
  foreach flop $flops {
    set center [scan_center $flop]
    set along [expr {abs([lindex $center $long] - $near)}]
    set across [lindex $center $short]
    set index [expr {$along / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$across : $across}] $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
}

# Chain stitch
# The scan flops are cut into one region per chain by x, west to east in
# chain order, with lengths within one flop. Each chain runs out along one
# half of its region and back along the other, so that it starts and ends
# on the side facing its ports. Bands of six rows gave the shortest chains
# at both levels, against bands of four and ten rows.
proc scan_stitch_chains {chain_file {band_um 1.62} {first_stage *meta_q*}} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_um]

  # The chains of this level have scan_in ports that nothing reads yet, and
  # scan_out ports that the RTL tied low
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} continue
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || ![scan_tie_driven [$out getNet]]} {
      error "scan_out\[$chain\] is not tied off, so chain $chain cannot be stitched"
    }
    lappend chains $chain
  }
  set chains [lsort -integer $chains]
  set count [llength $chains]
  if {!$count} {
    error "no free scan ports to stitch"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [scan_center $inst] 0] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set total [llength $flops]
  if {$total < $count} {
    error "$total scan flops for $count chains"
  }

  # Port centroid, which sets the open side of each chain
  set port_x 0
  set port_y 0
  foreach chain $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      incr port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set port [list [expr {$port_x / (2 * $count)}] [expr {$port_y / (2 * $count)}]]

  # Regions
  set groups {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count)}]
    lappend groups [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }

  # A synchronizer's first stage is followed by its own second stage, so
  # that the chain neither ends on it nor gives it another load
  set partners {}
  foreach flop $flops {
    set name [$flop getName]
    if {![string match $first_stage $name]} continue
    set partner [scan_next_stage $flop]
    if {$partner ne ""} {
      dict set partners $flop $partner
    }
  }
  dict for {flop partner} $partners {
    set home -1
    set away -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lsearch -exact [lindex $groups $index] $flop] >= 0} {
        set home $index
      }
      if {[lsearch -exact [lindex $groups $index] $partner] >= 0} {
        set away $index
      }
    }
    if {$home == $away} continue
    set target [scan_center $partner]
    set best ""
    foreach candidate [lindex $groups $home] {
      if {$candidate eq $flop || [dict exists $partners $candidate] || $candidate in [dict values $partners]} continue
      set center [scan_center $candidate]
      set distance [expr {abs([lindex $center 0] - [lindex $target 0]) + abs([lindex $center 1] - [lindex $target 1])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
    set swap [lindex $best 1]
    set home_group [lindex $groups $home]
    set away_group [lindex $groups $away]
    lset home_group [lsearch -exact $home_group $swap] $partner
    lset away_group [lsearch -exact $away_group $partner] $swap
    lset groups $home $home_group
    lset groups $away $away_group
  }

  # Order and connect each chain
  set handle [open $chain_file w]
  puts $handle "# Generated by scan_stitch_chains in flow/scan.tcl when the chains were stitched"
  puts $handle "# chain length inversions first last"
  set lengths {}
  set wire 0
  foreach chain $chains group $groups {
    set x_values [lmap flop $group {lindex [scan_center $flop] 0}]
    set y_values [lmap flop $group {lindex [scan_center $flop] 1}]
    set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    set long [expr {$width >= $height ? 0 : 1}]
    set short [expr {1 - $long}]
    set values [expr {$long ? $y_values : $x_values}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set near [expr {abs([lindex $port $long] - $low) <= abs([lindex $port $long] - $high) ? $low : $high}]

    set by_short [lsort -integer -index 0 [lmap flop $group {list [lindex [scan_center $flop] $short] $flop}]]
    set half [expr {[llength $by_short] / 2}]
    set out_leg [lmap entry [lrange $by_short 0 [expr {$half - 1}]] {lindex $entry 1}]
    set back_leg [lmap entry [lrange $by_short $half end] {lindex $entry 1}]
    set order [concat [scan_serpentine $out_leg $long $short $near $band] \
      [lreverse [scan_serpentine $back_leg $long $short $near $band]]]

    foreach flop $order {
      if {[dict exists $partners $flop]} {
        set partner [dict get $partners $flop]
        set order [lreplace $order [lsearch -exact $order $partner] [lsearch -exact $order $partner]]
        set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $partner]
      }
    }
    # A last flop whose output already reaches a port would give that net
    # two ports, so an earlier flop takes its place
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      set qn [[$flop findITerm QN] getNet]
      if {$index != $last && ([dict exists $partners $flop] || $flop in [dict values $partners])} continue
      if {![string match $first_stage [$flop getName]] && ($qn eq "NULL" || ![llength [$qn getBTerms]])} break
    }
    if {$index < 0} {
      error "chain $chain has no flop that may end it"
    }
    if {$index != $last} {
      set order [lreplace $order $index $index]
      lappend order $flop
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_center ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$qn getNet]
      set center [scan_center $flop]
      if {$last_center ne ""} {
        incr wire [expr {abs([lindex $center 0] - [lindex $last_center 0]) + abs([lindex $center 1] - [lindex $last_center 1])}]
      }
      set last_center $center
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    scan_drop_tie $tie

    set length [llength $order]
    lappend lengths $length
    puts $handle [format "%d %d %d %s %s" $chain $length $length [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $handle

  puts [format "Scan stitch: %d flops in %d chains (%s), %.0f um between flops, written to %s" \
    $total $count [join $lengths " "] [ord::dbu_to_microns $wire] $chain_file]
  if {[dict size $partners]} {
    puts "  [dict size $partners] synchronizer first stages followed by their second stage"
  }
  return $lengths
}
