# bsi_top constraints, in ps and fF

set_units -time ps -capacitance fF

# Mode
# SDC_MODE picks func or shift for sign-off, or flow for implementation, which
# leaves scan_en and test_mode free so that shift paths are repaired too.
set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "SDC_MODE is '$sdc_mode', expected func, shift or flow"
}

# Clocks
set clk_period [dict get {func 941.18 shift 10000.0 flow 941.18} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock interfaces
set clk_mean [at_mean_arrival clk]

# West edge stream
set_input_delay {*}$clk_mean -max 425 [get_ports {stream_valid stream_data*}]
set_input_delay {*}$clk_mean -min 0 [get_ports {stream_valid stream_data*}]
set_output_delay {*}$clk_mean -max 425 [get_ports stream_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports stream_ready]

# East edge detections
set_input_delay {*}$clk_mean -max 470 [get_ports det_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports det_ready]
set_output_delay {*}$clk_mean -max 470 [get_ports {det_valid det_data*}]
set_output_delay {*}$clk_mean -min 0 [get_ports {det_valid det_data*}]

# East edge beam requests
set_input_delay {*}$clk_mean -max 515 [get_ports beam_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports beam_ready]
set_output_delay {*}$clk_mean -max 515 [get_ports {beam_valid beam_id*}]
set_output_delay {*}$clk_mean -min 0 [get_ports {beam_valid beam_id*}]

# Scan chains
# Outside shift the chains carry nothing, but the scan flops' SI checks stay
# live. The ports then keep a nominal 94 ps outside, which leaves the rest of
# the cycle to the route from the south edge and the partition's own share.
set scan_budget [dict get {func 94 shift 3000 flow 94} $sdc_mode]
set_input_delay {*}$clk_mean -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_mean -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]

# Test enables, timed only where no case analysis holds them
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$clk_mean -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_mean -min 0 [get_ports {scan_en test_mode}]
  # The tester changes scan_en and test_mode only around a shift, which runs
  # at 10 ns, so their fanout to every scan flop gets ten functional periods
  # here. Sign-off never reads this: shift times these paths at 10 ns and
  # func holds both pins by case analysis.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # The hold check stays at the launch edge
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# Test clock interfaces
set tck_mean [at_mean_arrival tck]

# Test access port
set_input_delay {*}$tck_mean -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tck_mean -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_mean -max 16000 [get_ports tdo]
set_output_delay {*}$tck_mean -min 0 [get_ports tdo]

# Crossings and asynchronous inputs
# clk and tck have no phase relation. Every path between them, and every
# path from rst_n or trst_n, is bounded at one core period with clock latency
# ignored, so a level crosses in less than one period of either clock
set crossing_bound 941.18
set first_stages [get_pins -hierarchical *meta_q*/D]
set test_register [get_pins -hierarchical *data_shift_q*/D]

# BIST start level, from the test register into its synchronizer in the core domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $first_stages
# The start level has no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks tck] -to $first_stages

# BIST done level, from the core into its synchronizer in the tck domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $first_stages
# The done level has no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Fail flags into the test register, which captures them only while the
# synchronized done is high. They change only together with done, so they
# have been stable for two tck edges by then.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $test_register
# The fail flags have no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to $test_register

# rst_n is asserted asynchronously outside and enters a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check, since its synchronizer resolves a late edge
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the test logic asynchronously. Its release is bounded here
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n]
# After trst_n rises the TAP stays in Test-Logic-Reset while tms is high,
# so a release close to a tck edge changes no state and needs no removal check
set_false_path -hold -from [get_ports trst_n]
