# Top power grid: spine rails, M8 and M9 mesh and bump landings
source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps, and the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
  -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset] -starts_with POWER

# M9 straps midway between bump columns
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9_width [dict get $m9_strap width]
set m9_offset [expr {$bump_x0 + $bump_pitch / 2 - ($m9_width + [dict get $m9_strap spacing]) / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [expr {$m9_offset - floor($m9_offset / $bump_pitch) * $bump_pitch}] \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A stack from a 0.12 um M5 strap onto a 2 um M8 strap would leave M6
# pads as tall as the M8 strap (over the 640 nm M6 width limit) and V6 cuts
# 34 nm apart (45 nm is the least): the stack is one column of a few cuts
add_pdn_connect -grid core -layers {M5 M8} -max_rows $m5_m8_max_rows \
  -cut_pitch [list $m5_m8_cut_pitch $m5_m8_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Partitions join the mesh at their M7 straps
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M7 M8}

# Channels between the partitions stay free for signals
# Temporary M5 obstructions there keep pdngen's spine straps out of them,
# and are removed again once the grid is drawn.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getBBox]
  }
}
set spine_bottom [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box yMin] == [$die yMin] ? [$box yMax] : [$die yMin]}}]]
set spine_top [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box yMin] > [$die yMin] ? [$box yMin] : [$die yMax]}}]]
set m5 [$tech findLayer M5]
set keepouts {}
foreach {y0 y1} [list [$die yMin] $spine_bottom $spine_top [$die yMax]] {
  set edges [lsort -integer -index 0 [lmap box $partitions {
    expr {[$box yMin] >= $y0 && [$box yMax] <= $y1 ? [list [$box xMin] [$box xMax]] : [continue]}
  }]]
  set x [$die xMin]
  foreach edge [concat $edges [list [list [$die xMax] [$die xMax]]]] {
    if {[lindex $edge 0] > $x} {
      lappend keepouts [odb::dbObstruction_create $block $m5 $x $y0 [lindex $edge 0] $y1]
    }
    set x [lindex $edge 1]
  }
}

# Partition pins on M5 face the spine. A strap that runs over one to the
# spine's edge leaves no way in: in detailed routing the straps shorted 44
# routes to such pins and left 77 spacing errors. A strap stops short of the
# edge wherever it would pass within reach of an M5 pin.
set reach [ord::microns_to_dbu $m5_pin_keepout_width]
set depth [ord::microns_to_dbu $m5_pin_keepout_depth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set inst_box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 R180}} {
    error "[$inst getName]: orientation $orient"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m5} continue
        if {$orient eq "R0"} {
          set pin_x0 [expr {[$inst_box xMin] + [$geometry xMin]}]
          set pin_x1 [expr {[$inst_box xMin] + [$geometry xMax]}]
          set top_edge [expr {[$geometry yMax] > [[$inst getMaster] getHeight] / 2}]
        } else {
          set pin_x0 [expr {[$inst_box xMax] - [$geometry xMax]}]
          set pin_x1 [expr {[$inst_box xMax] - [$geometry xMin]}]
          set top_edge [expr {[$geometry yMax] <= [[$inst getMaster] getHeight] / 2}]
        }
        set x0 [expr {$pin_x0 - $reach}]
        set x1 [expr {$pin_x1 + $reach}]
        if {$top_edge} {
          lappend keepouts [odb::dbObstruction_create $block $m5 $x0 [$inst_box yMax] $x1 [expr {[$inst_box yMax] + $depth}]]
        } else {
          lappend keepouts [odb::dbObstruction_create $block $m5 $x0 [expr {[$inst_box yMin] - $depth}] $x1 [$inst_box yMin]]
        }
      }
    }
  }
}

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Bump landings
# pdngen has no pattern for short fingers that alternate in net along a
# column, so the fingers and their via arrays onto M8 are drawn here. Each
# array is the one pdngen made where an M9 strap crosses an M8 strap, since
# both are 2 um wide.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
proc strap_via {net} {
  global m8
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
        return [$box getBlockVia]
      }
    }
  }
  error "no M8 to M9 via array on [$net getName]"
}
proc m8_straps {net} {
  global m8
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

set fingers [expr {int(round(($bump_size - $finger_width) / $finger_pitch)) + 1}]
set finger_dbu [ord::microns_to_dbu $finger_width]
set bumps 0
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType $type
  $term setIoType INOUT
  set via [strap_via $net]
  set straps [m8_straps $net]
  set swire [odb::dbSWire_create $net ROUTED]
  dict set landing $name [list $term $via $straps $swire]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lassign [dict get $landing $name] term via straps swire
    set x0 [expr {$bump_x0 + $column * $bump_pitch - $bump_size / 2}]
    set y0 [ord::microns_to_dbu [expr {$bump_y0 + $row * $bump_pitch - $bump_size / 2}]]
    set y1 [ord::microns_to_dbu [expr {$bump_y0 + $row * $bump_pitch + $bump_size / 2}]]
    set pin [odb::dbBPin_create $term]
    for {set finger 0} {$finger < $fingers} {incr finger} {
      set fx0 [ord::microns_to_dbu [expr {$x0 + $finger * $finger_pitch}]]
      set fx1 [expr {$fx0 + $finger_dbu}]
      odb::dbSBox_create $swire $m9 $fx0 $y0 $fx1 $y1 STRIPE
      odb::dbBox_create $pin $m9 $fx0 $y0 $fx1 $y1
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 >= $y0 && $sy1 <= $y1 && $sx0 <= $fx0 && $sx1 >= $fx1} {
          odb::dbSBox_create $swire $via [expr {($fx0 + $fx1) / 2}] [expr {($sy0 + $sy1) / 2}] STRIPE
        }
      }
    }
    $pin setPlacementStatus FIRM
    incr bumps
  }
}
puts "Drew $bumps bump landings of $fingers fingers"

check_supplies

write_stage 3_pdn
