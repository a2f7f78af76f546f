# Fill, the final database, extraction and final timing
source [file join [file dirname [info script]] config.tcl]

suppress_message STA 1212
read_db $build_dir/5_3_eco.odb
read_corner_libs {SS FF} $timing_views
read_level_sdc 1

# Fill
# Only cells without metal go in after routing, since a decap's rails could
# come too close to the wires
filler_placement $fill_cells
global_connect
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
