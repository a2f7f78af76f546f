# Layout picture of the finished level
source [file join [file dirname [info script]] config.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Cells and macros over the upper supply layers, without the rails
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1200.0}] $build_dir/layout.png
