# Fill, the final database, extraction and final timing
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
# A level may end its ECO with a stage of last fixes (eco_post.tcl)
read_db $build_dir/[expr {[info exists final_input] ? $final_input : "5_3_eco"}].odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1

# Fill
# Only cells without metal go in after routing, since a decap's rails could
# come too close to the wires
filler_placement $fill_cells

# Supplies of every cell
# global_connect passes over dont_touch instances, which left the top's
# clock trunk buffers without supply nets
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Extraction, one RC set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_figures final
