# Partition settings, by stage

# Synthesis
set synth_file_lists {rtl/partition.f}
set synth_black_boxes {}
set synth_vts {LVT RVT}
set synth_vt_tags {L R}
set synth_keep_cost 500
set synth_clock_period 941
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Floorplan
set target_utilization 0.56
set outline_aspect 2.0
set scan_flop_area 0.3645
# The margin is 40 sites and 8 rows, so the banks' M4 pins land on M4 tracks
set core_margin 2.16
set bank_master fakeram_256x64
set bank_channel 10.0
set bank_pair_orients {MY R0}
set macro_row_halo 1.08
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.24
# Edge, share of the edge, and pins in order
set pin_groups {
  north 0.06 0.46 {in_valid in_ctrl in_data[*] in_credit}
  north 0.50 0.50 {clk}
  north 0.52 0.64 {rst_n part_index[*] scan_en test_mode scan_in[*] scan_out[*] bist_start bist_done bist_fail[*]}
  north 0.68 0.94 {det_valid det_data[*] det_credit}
  west 0.50 0.92 {halo_lo_in_valid halo_lo_in_data[*] halo_lo_in_credit halo_lo_out_valid halo_lo_out_data[*] halo_lo_out_credit}
  east 0.50 0.92 {halo_hi_out_valid halo_hi_out_data[*] halo_hi_out_credit halo_hi_in_valid halo_hi_in_data[*] halo_hi_in_credit}
}
set signal_layers {M1 M6}

# Power grid
# M7 straps are the supply pins. VDD is centred on the partition and VSS
# half a pitch away, so both sets map onto themselves under a 180 degree turn.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set m7_strap {width 0.544 pitch 10.8}
set m6_m7_cut_pitch {0.34 0.08}
set supply_pin_layer M7

# Placement
set place_density 0.55
set place_views {}

# Clock tree
# LVT buffers, like the flops, keep the insertion delay short
set timing_views {}
set clock_layers M4-M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Leaf clusters are small enough to keep the clock pins' slew under 60 ps at TT
set clock_cluster_size 14
set clock_cluster_diameter 30
set macro_clock_gate ICGx4_ASAP7_75t_R
# Flat timing of the hierarchy reads hold a few ps worse than the block alone
set hold_margin 6
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set signal_route_layers {M2 M6}
set route_adjustment 0.25
set route_layer_adjustments {}
set route_critical_nets 10
set route_macro_extension 2

# ECO
# Margins over the flow's extraction. Sign-off read a halo output 13 ps and a
# scan input's hold 4 ps worse than the flow's final stage did.
set eco_setup_margin 15
set eco_hold_margin 6
# The delay cell put ahead of a pin that hold repair left, and the setup
# slack (ps) that a pin needs for it: HB1xp67 added 47 ps at SS to a scan
# input's path in a placement-estimate trial
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_cell_setup_room 65

# Fill
# Cells of each threshold, since the placer keeps implants apart
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
