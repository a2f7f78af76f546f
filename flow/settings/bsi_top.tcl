# Top settings, by stage

# Synthesis
set synth_file_lists {rtl/partition.f rtl/top.f}
set synth_black_boxes {bsi_partition}
set synth_vts {LVT RVT}
set synth_vt_tags {L R}
set synth_keep_cost 500
set synth_clock_period 941
# The test port keeps its asynchronous reset, so the top may use DFFASRHQNx1
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Floorplan
# Channels and the spine are an odd number of half tracks, as the partition
# is, so that both orientations of the partition keep their pins on track
set partition_master bsi_partition
set partition_channel 9.984
set spine_height 40.008
set east_column 10.008
# Partitions 0 and 7 have their unused halo inputs on the west edge, where the
# top ties them, so a west column gives those ties a way in
set west_column 9.984
set south_row {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set north_row {u_partition_7 u_partition_6 u_partition_5 u_partition_4}
set macro_row_halo 1.08
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.24
# Edge, the place along it (the spine, channel 0 to 2 from the west, or the
# east column) and pins in order. Scan chain 8p+c belongs to partition p, so
# each chain's ports sit in the channel next to its partition.
proc scan_ports {ranges} {
  set names {}
  foreach {first last} $ranges {
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  return $names
}
set pin_groups [list \
  west spine {stream_valid stream_ready stream_data[*]} \
  east spine {det_valid det_ready det_data[*] beam_valid beam_ready beam_id[*]} \
  south channel_1 {tck tms tdi rst_n clk scan_en test_mode trst_n tdo} \
  south channel_0 [scan_ports {0 15 48 63}] \
  south channel_2 [scan_ports {16 47}] \
  south column [scan_ports {64 67}]]
set signal_layers {M1 M7}

# Power grid
# Bumps sit on a 50 um checkerboard centred on the die. Each lands on seven
# 2 um M9 fingers, which are the only supply pins. M8 straps run under the
# fingers and over the partitions' M7 straps, and M9 straps between the bump
# columns tie the M8 straps together.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
# The offset puts two straps of each net wholly inside every bump's 20 um
# footprint (at 2.0, a VSS bump's lower strap began 0.5 um below it and the
# bump landed on one strap only)
set m8_strap {width 2.0 spacing 3.0 pitch 10.0 offset 2.5}
set m9_strap {width 2.0 spacing 3.0 pitch 50.0}
set bump_pitch 50.0
set bump_size 20.0
set finger_width 2.0
set finger_pitch 3.0
set m8_m9_cut_pitch 0.114
# Spine stacks from M5 to M8: cut pitch (um) and cut rows a stack
set m5_m8_cut_pitch 0.078
set m5_m8_max_rows 6
# An M5 strap stops this deep (um) short of the spine's edge where it would
# pass within this width (um) of a partition's M5 pin
set m5_pin_keepout_width 0.3
set m5_pin_keepout_depth 1.0

# Placement
set place_density 0.55
# Gated clock nets stay out of repair until the tree (see place.tcl)
set hold_gated_nets 1
# Edge units whose registers are fixed beside their ports before placement
set edge_units {u_det_edge {det_*} u_beam_edge {beam_*}}
set place_views [dict create SS [file join $root_dir build bsi_partition views bsi_partition_ss.lib]]

# Clock tree
set timing_views [dict create \
  SS [file join $root_dir build bsi_partition views bsi_partition_ss.lib] \
  FF [file join $root_dir build bsi_partition views bsi_partition_ff.lib]]
set clock_layers M4-M7
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_clock_gate ICGx4_ASAP7_75t_R
# The tree builder takes clock gates for macro sinks. By default it clustered
# the top's 51 gates in groups of four across up to 424 um of the spine.
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 40
# Trunk from the clock port to the partition pins and the spine's columns,
# with a repeater at most this far (um) apart
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_segment 115
# Clock gates whose registers come more than the tolerance (ps) off their
# column's free registers move to a buffer within reach (um), or get a delay
# cell, for a few rounds
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_gate_tolerance 10
set clock_gate_reach 150
set clock_gate_rounds 10
# Each column's registers are delayed, one cell a round, to within the
# tolerance (ps) of the partition pins plus the partition's insertion
set clock_spine_tolerance 8
set clock_spine_delay_rounds 24
set clock_wire_ps_per_um 0.3
# Registers on these ports' paths move to a tree buffer within reach (um)
# when their arrival is off the mean by more than the tolerance (ps), at most
# this many to a buffer
set clock_port_patterns {stream_* det_* beam_*}
set clock_port_tolerance 20
set clock_port_reach 80
set clock_port_tap_load 6
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set signal_route_layers {M2 M7}
set route_adjustment 0.25
set route_layer_adjustments {}
# The router's obstruction adjustment crashed at the top (signal 11 in
# adjustTransitionLayers) with the partitions' blockages extended by two
# tiles, so the top extends them by none
set route_critical_nets 10
set route_macro_extension 0
# Iterations of the detailed router at most
set route_end_iteration 30

# ECO
# Margins over the flow's extraction. Sign-off read a halo output 13 ps and a
# scan input's hold 4 ps worse than the flow's final stage did, and routing
# every net again after the repair took another 15 ps of hold from scan hops
# between the spine's columns (+6.0 ps after the repair, -9.3 ps final).
set eco_setup_margin 15
# Slew and capacitance repair on extracted parasitics, with this margin (%)
set eco_slew_margin 10
set eco_max_wire_length 200
# The design's slew limit (ps), which the ECO also applies to the partitions'
# input pins (their views carry none)
set eco_max_transition 320
# With the clock nets kept as routed, the margin covers the difference
# between the flow's extraction and sign-off's (4 ps on a scan input) and
# the signal nets routed again; at 20 ps, 2,327 hold cells went in and some
# took setup from the stream port
set eco_hold_margin 10
set eco_keep_clock_wires 1
# Hold cells may not take a path's setup slack (ps) below this
set eco_hold_setup_margin 15
# Clock balance on the extracted tree: a leaf more than the tolerance (ps)
# early or late against its column's target is moved; the delay cell gave
# 22.4 to 25.6 ps a stage at SS in the tree stage's chains
set eco_clock_balance_tolerance 10
set eco_clock_delay_cell BUFx4_ASAP7_75t_L
set eco_clock_delay_step 23
# A late leaf moves up a level only onto a net whose driver lies within this
# distance (um, x plus y) of the leaf's driver
set eco_clock_move_reach 60
# A clock leaf whose register pins spread over more than this (um, x plus y)
# is split in two
set eco_clock_leaf_span 80
# A partition output whose loads lie further than this (um) from its pin gets
# a buffer beside the pin
set eco_block_output_reach 90
set eco_block_output_buffer BUFx6f_ASAP7_75t_R
# Clock ports whose nets get a tree here if one still drives more register
# clock pins than a cluster
set eco_clock_ports {tck}
set eco_clock_cluster_buffer BUFx8_ASAP7_75t_L
set eco_clock_cluster_size 12
# The delay cell put ahead of a pin that hold repair left, and the setup
# slack (ps) that a pin needs for it: HB1xp67 added 47 ps at SS to a scan
# input's path in a placement-estimate trial
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_cell_setup_room 65
# Every net is routed again after the repair (see eco.tcl)
set eco_route_all 1

# Last fixes
# Setup by sizing and hold cells on the ECO stage's extracted result, with
# margins (ps) for sign-off's own extraction, which read a scan input's hold
# 4 ps and a halo output 13 ps worse than the flow's
set post_setup_margin 15
set post_hold_margin 8
# Slew and capacitance repair margin (%) and longest wire (um)
set post_slew_margin 10
set post_max_wire_length 200
# Route every signal net again after the last fixes (clock nets that they did
# not touch keep their wires)
set post_route_all 1

# Clock trim
# A column or leaf more than the tolerance (ps) off its target is trimmed,
# and no trim may take a clock pin's slew at SS over the bound (ps) where it
# was below it. An early one gets delay cells (the last of the list, about
# the step in ps at SS), at most this many ahead of one buffer.
set trim_tolerance 2
set trim_slew 50
set trim_delay_step 20
set trim_chain_length 3
set trim_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set trim_trunk_cells {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trim_leaf_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Closure
# Setup and hold margins (ps) of the repair on the trimmed database's own
# extraction, as in the last fixes
set close_setup_margin 15
set close_hold_margin 8

# Sign-off fixes
set fix_input 5_6_close
# Named edits on the closed database (flow/eco_fix.tcl). On the build of
# commit 30b0a94's flow, sign-off's clocks and electrical checks missed on
# the closed database while setup and hold passed:
# - Port skew 58.3 ps at SS against 47.1 ps: 30 of u_beam_edge's output
#   registers sat on four leaves that the clock trim had delayed toward the
#   spine registers beside them. Their clock buffers take the SLVT cell of the
#   same size, which brings them 4 to 14 ps earlier. A larger shift would cost
#   out_data's setup, which had 26 to 49 ps, so the leaves are not moved
#   further.
set fix_vt_swaps {
  clktrim_3713614 BUFx8_ASAP7_75t_SL
  clkbuf_leaf_25_clknet_clktrunk_spine_3 BUFx4_ASAP7_75t_SL
  clktrim_3813615 BUFx4_ASAP7_75t_SL
  clkbuf_leaf_26_clknet_clktrunk_spine_3 BUFx5_ASAP7_75t_SL
  clktrim_2813605 BUFx4_ASAP7_75t_SL
  clktrim_2713604 BUFx4_ASAP7_75t_SL
}
# - Clock slew 84.9 ps at TT against 60 ps at 17 of the TAP's data shift
#   registers: their tck buffer drove them over 70 um of wire.
set fix_centred_drivers {wire9793}
# - Transition 353.8 ps at SS against 320 ps at one buffer input, 131 um from
#   its BUFx2 driver on a partition's detection output.
set fix_repeaters {place8369/A BUFx4_ASAP7_75t_R}

# Threshold swaps
set vt_input 5_7_fix
# Swaps on the routed database (flow/eco_vt.tcl), which route nothing again.
# On the build of commit 30b0a94's flow, moving wire9793 (above) lengthened
# the net of load_slew9794, which also drives the TAP's clkbuf_eco_3, and the
# final stage read hold -4.55 ps at FF from u_tap.state_q[5] to
# u_tap.instruction_shift_q[1] and [3]. The launching register takes the
# slower RVT cell and the capturing leaf the faster SLVT cell, which gave
# +9.5 ps on those paths and +7.6 ps as the TAP's worst hold in a session
# with the final stage's parasitics. Both are on tck, whose setup has over
# 3.8 ns to spare.
# The sign-off fixes' swaps left one u_beam_edge output register 0.4 ps over
# the port skew limit at SS (47.5 ps against 47.1 ps, in a sign-off run
# limited to slack, clocks and electrical). The branch buffer above the four
# leaves takes the SLVT cell too: in a session with that run's parasitics it
# brought them about 5 ps earlier, with setup into u_beam_edge's output
# registers about 5 ps smaller and hold unchanged.
set vt_swaps {
  {u_tap.state_q\[5\]$_DFF_PN0_} DFFASRHQNx1_ASAP7_75t_R
  clkbuf_eco_3 BUFx8_ASAP7_75t_SL
  clkbuf_2_3__f_clknet_clktrunk_spine_3 BUFx12f_ASAP7_75t_SL
}

# Clock balance
set balance_input 5_8_vt
# Threshold swaps on the routed clock tree (flow/clock_balance.tcl), chosen on
# the extraction of the database before it. Partitions and the spine
# registers that face them are drawn into a window (ps) around the
# partitions' mean; the weight (cost per ps) draws the partitions' mean
# earlier against the top registers' mean. Port registers are those of the
# core's data ports, held within the bound (ps) of the top registers' mean,
# under sign-off's 5% of the period (47.1 ps). A swap may not take a clock
# pin's slew at SS over the bound (ps), nor the setup or hold slack summed
# below the floors (ps, the margins of the last fixes) lower. The cells are
# gone through at most this many times, and a swap must lower the cost by
# the gain at least.
set balance_window 10
set balance_partition_weight 20
set balance_input_ports {stream_valid stream_data* det_ready beam_ready}
set balance_output_ports {stream_ready det_valid det_data* beam_valid beam_id*}
set balance_port_skew 44
set balance_slew 55
set balance_setup_floor 15
set balance_hold_floor 8
set balance_passes 2
set balance_min_gain 0.5

# Input paths
set input_stage_input 5_9_balance
# Setup slack (ps) that the paths from the data inputs need in the flow's own
# timing at SS (flow/eco_input.tcl). On the build of commit 30b0a94's flow
# with the stages of commit e195bb5, the flat timing check read beam_ready's
# path 18.1 ps shorter than sign-off did (-9.5 against +8.6 ps), and the
# flow's own extraction read it 7.8 ps longer (+16.4 ps): 30 ps in the flow
# leaves about 4 ps in the flat check.
# A swap may not lower the setup or hold slack summed below the floors (ps):
# the hold floor is the flow's own extraction against sign-off's, which read
# hold on the east edge's input paths 6 ps better (-1.5 against +4.6 ps).
set input_ports {stream_valid stream_data* det_ready beam_ready}
set input_margin 30
set input_path_count 200
set input_setup_floor 15
set input_hold_floor 4

# Fill
set final_input 5_10_input
# Cells of each threshold, since the placer keeps implants apart
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
