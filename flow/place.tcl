# Placement and timing repair at the slow corner
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/3_pdn.odb
read_corner_libs SS $place_views

# Scan flops in place of every core flop, before the constraints name them
source [file join $flow_dir scan.tcl]
scan_swap_flops

# Gated clock nets held against repair until the tree stage frees them
# Until the tree is built the timer takes a clock gate's output for data. At
# the top, setup repair put split, rebuffer and clone cells into the merger's
# gated nets (951 register clock pins behind them), which the tree builder
# then balanced as macros.
if {[info exists hold_gated_nets] && $hold_gated_nets} {
  set gated_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr gated_nets
    }
  }
  puts "Gated clock nets held until the tree: $gated_nets"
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
