# Layout picture of the finished level
source [file join [file dirname [info script]] config.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Cells and macros over the upper supply layers, without the rails
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
set trunk [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clktrunk_*]
if {[llength $trunk]} {
  # The top: partitions, spine and channels under M5 to M7, with the clock
  # trunk from the port to the partition pins highlighted
  foreach layer {M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach group {Power Ground Signal} {
    gui::set_display_controls "Nets/$group" visible false
  }
  foreach name $trunk {
    select -type Inst -name $name -highlight 0
  }
  select -type Net -name clk -highlight 1
  select -type Net -name clknet_clktrunk* -highlight 1
} else {
  foreach layer {M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1200.0}] $build_dir/layout.png
