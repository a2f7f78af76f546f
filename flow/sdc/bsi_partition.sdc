# bsi_partition constraints, in ps and fF

set_units -time ps -capacitance fF

# Mode and views
# SDC_MODE picks func or shift for sign-off, or flow for implementation, which
# leaves scan_en and test_mode free so that shift paths are repaired too.
# SDC_DRIVING_CELLS=0 drops the input drivers for write_timing_model, which
# would otherwise count the driver into every arc of the view.
set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "SDC_MODE is '$sdc_mode', expected func, shift or flow"
}
set sdc_driving_cells 1
if {[info exists ::env(SDC_DRIVING_CELLS)]} {
  set sdc_driving_cells $::env(SDC_DRIVING_CELLS)
}

# Core clock
set clk_period [dict get {func 941.18 shift 10000.0 flow 941.18} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The bank has one typical Liberty view for every corner, so its delays get
# 10% each way instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test pins
if {$sdc_mode eq "func"} {
  # Functional operation holds scan_en and test_mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$sdc_mode eq "shift"} {
  # Scan shift holds scan_en and test_mode high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port drive and load
if {$sdc_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports {in_credit det_valid det_data* bist_done bist_fail* scan_out*}]
set_load 12 [get_ports {halo_*_out_valid halo_*_out_data* halo_*_in_credit}]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Spine side
# Each port faces a register in the spine, so the top and the partition
# split the cycle evenly
set spine_inputs [get_ports {in_valid in_ctrl in_data* det_credit rst_n bist_start}]
set spine_outputs [get_ports {in_credit det_valid det_data* bist_done bist_fail*}]
set_input_delay {*}$clk_mean -max 470 $spine_inputs
set_input_delay {*}$clk_mean -min 0 $spine_inputs
set_output_delay {*}$clk_mean -max 470 $spine_outputs
set_output_delay {*}$clk_mean -min 0 $spine_outputs

# Halo links
# Both ends of a link lie in partitions with no cell between them. The
# budgets add up to more than the cycle, and the negative minimums keep a
# hold margin for the neighbour's clock arrival.
set halo_inputs [get_ports {halo_*_in_valid halo_*_in_data* halo_*_out_credit}]
set halo_outputs [get_ports {halo_*_out_valid halo_*_out_data* halo_*_in_credit}]
set_input_delay {*}$clk_mean -max 520 $halo_inputs
set_input_delay {*}$clk_mean -min -15 $halo_inputs
set_output_delay {*}$clk_mean -max 520 $halo_outputs
set_output_delay {*}$clk_mean -min -20 $halo_outputs

# Scan chains
# The top's pin budget plus its route from the south edge
set scan_budget [dict get {func 650 shift 4000 flow 650} $sdc_mode]
set_input_delay {*}$clk_mean -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_mean -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]

# Test enables, timed only where no case analysis holds them
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$clk_mean -max 470 [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_mean -min 0 [get_ports {scan_en test_mode}]
  # The tester changes scan_en and test_mode only around a shift, which runs
  # at 10 ns, so their fanout to every scan flop gets ten functional periods
  # here. Sign-off never reads this: shift times these paths at 10 ns and
  # func holds both pins by case analysis.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # The hold check stays at the launch edge
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# Strap
set_input_delay {*}$clk_mean -max 470 [get_ports part_index*]
set_input_delay {*}$clk_mean -min 0 [get_ports part_index*]
