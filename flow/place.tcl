# Placement and timing repair at the slow corner
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/3_pdn.odb
read_corner_libs SS $place_views

# Scan flops in place of every core flop, before the constraints name them
source [file join $flow_dir scan.tcl]
scan_swap_flops

# Port registers held within reach of their edge
if {[info exists port_regions]} {
  set block [ord::get_db_block]
  set rows_y0 {}
  set rows_y1 {}
  foreach row [$block getRows] {
    lappend rows_y0 [[$row getBBox] yMin]
    lappend rows_y1 [[$row getBBox] yMax]
  }
  set die [$block getDieArea]
  foreach {name edge depth patterns} $port_regions {
    set region [odb::dbRegion_create $block $name]
    set reach [ord::microns_to_dbu $depth]
    switch $edge {
      east { odb::dbBox_create $region [expr {[$die xMax] - $reach}] [tcl::mathfunc::min {*}$rows_y0] [$die xMax] [tcl::mathfunc::max {*}$rows_y1] }
      west { odb::dbBox_create $region [$die xMin] [tcl::mathfunc::min {*}$rows_y0] [expr {[$die xMin] + $reach}] [tcl::mathfunc::max {*}$rows_y1] }
    }
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $region addInst $inst
          incr members
          break
        }
      }
    }
    puts "Region $name: $members instances within $depth um of the $edge edge"
  }
}
read_level_sdc 0
check_constraints
check_macros
set_layer_parasitics
set_dont_use $dont_use_cells
# SLVT stays out of placement and design repair, so that only timing repair can use it
set_dont_use *_ASAP7_75t_SL

# Global placement
global_placement -timing_driven -density $place_density

# Chains stitched by location
scan_stitch_chains $build_dir/scan_chains.txt
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# Setup repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_stage_figures place
write_stage 4_place
