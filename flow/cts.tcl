# Clock tree, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/4_place.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 0
set_layer_parasitics
set_dont_use $dont_use_cells

# Clock wires
# The platform's clock wire estimate is for thin layers. Our trees route on
# M5 and above, so the tree builder gets that layer's resistance.
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers -signal [join $signal_route_layers -]

# Clock gates that drive a bank alone
# The wrapper names ICGx1, which gave 0.39 ns of slew at a bank's clock pin
# across the bank's height. Such a gate gets the larger cell before the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      replace_cell [get_cells [$inst getName]] $macro_clock_gate
      break
    }
  }
}

# Tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Constraints again, now that port budgets follow the built tree
read_level_sdc 1
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Setup, then hold with a margin for the flat timing of the hierarchy
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
# The kit's hold buffers (HB) are barred with its other weak cells, but a
# scan hop needs only a few ps, which one of them gives in the least area
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_stage_figures cts
write_stage 5_cts
