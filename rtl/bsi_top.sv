// Top level: intake at the west end, scheduler and merger at the east end with their port registers
// beside the east pins, TAP and BIST control in the centre, and eight partitions along the spine in
// two rows
module bsi_top
  import bsi_pkg::*;
  import bsi_top_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         stream_valid,
    output logic         stream_ready,
    input  logic [127:0] stream_data,

    output logic         det_valid,
    input  logic         det_ready,
    output logic [63:0]  det_data,

    output logic         beam_valid,
    input  logic         beam_ready,
    output logic [3:0]   beam_id,

    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    input  logic         trst_n,

    input  logic         scan_en,
    input  logic         test_mode,
    // chains 64 to 67 are the top's own and are stitched later in the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [67:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [67:0]  scan_out
);

  // Reset

  logic run_sync;
  logic partition_run_west;
  logic partition_run_east;

  bsi_reset u_reset (
      .clk               (clk),
      .rst_n             (rst_n),
      .run_sync          (run_sync),
      .partition_run_west(partition_run_west),
      .partition_run_east(partition_run_east)
  );

  // Intake

  logic                  beat_valid;
  logic [TARGETS-1:0]    beat_target;
  logic                  beat_control;
  logic [127:0]          beat_data;
  logic [PARTITIONS-1:0] stream_credit;
  logic                  intake_event_credit;
  logic                  intake_bank_free_valid;
  logic [2:0]            intake_bank_free;
  logic                  intake_tag_valid;
  beam_tag_t             intake_tag;
  logic                  intake_quiet;
  logic                  intake_retire;
  logic                  intake_hold;
  logic                  intake_drained;

  bsi_intake u_intake (
      .clk            (clk),
      .run_sync       (run_sync),
      .stream_valid   (stream_valid),
      .stream_ready   (stream_ready),
      .stream_data    (stream_data),
      .beat_valid     (beat_valid),
      .beat_target    (beat_target),
      .beat_control   (beat_control),
      .beat_data      (beat_data),
      .stream_credit  (stream_credit),
      .event_credit   (intake_event_credit),
      .bank_free_valid(intake_bank_free_valid),
      .bank_free      (intake_bank_free),
      .tag_valid      (intake_tag_valid),
      .tag            (intake_tag),
      .scheduler_quiet(intake_quiet),
      .retire         (intake_retire),
      .bist_hold      (intake_hold),
      .drained        (intake_drained)
  );

  // Stream spine

  logic [PARTITIONS-1:0] port_valid;
  logic                  port_control[PARTITIONS];
  logic [127:0]          port_data[PARTITIONS];
  logic [PARTITIONS-1:0] port_credit;
  logic                  merger_event_valid;
  logic                  scheduler_config_valid;
  logic                  east_control;
  logic [63:0]           east_data;

  bsi_spine_stream u_stream (
      .clk            (clk),
      .run_sync       (run_sync),
      .beat_valid     (beat_valid),
      .beat_target    (beat_target),
      .beat_control   (beat_control),
      .beat_data      (beat_data),
      .port_valid     (port_valid),
      .port_control   (port_control),
      .port_data      (port_data),
      .merger_valid   (merger_event_valid),
      .scheduler_valid(scheduler_config_valid),
      .east_control   (east_control),
      .east_data      (east_data),
      .port_credit    (port_credit),
      .stream_credit  (stream_credit)
  );

  // Scheduler

  logic       scheduler_beam_valid;
  logic       scheduler_beam_ready;
  logic [3:0] scheduler_beam_id;
  beam_tag_t  scheduler_tag;
  logic       scheduler_quiet;
  logic       scheduler_retire;
  logic       scheduler_hold;

  /* verilator lint_off PINCONNECTEMPTY */
  bsi_scheduler u_scheduler (
      .clk          (clk),
      .run_sync     (run_sync),
      .beam_valid   (scheduler_beam_valid),
      .beam_ready   (scheduler_beam_ready),
      .beam_id      (scheduler_beam_id),
      .config_valid (scheduler_config_valid),
      .config_header(east_control),
      .config_data  (east_data),
      .tag_valid    (),
      .tag          (scheduler_tag),
      .quiet        (scheduler_quiet),
      .retire       (scheduler_retire),
      .bist_hold    (scheduler_hold)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Beam port registers
  // Each beam carries its tag through the skid, and the tag goes west only once the beam has
  // transferred at the port, so the expected-beam queue never holds a beam that waits for
  // beam_ready. The scheduler's tag fields stand still from its offer to the cycle after.

  logic                 beam_sent;
  // the sent beam_id and the waiting beam's tag are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_WIDTH+3:0] beam_sent_data;
  logic [TAG_WIDTH-1:0] beam_waiting_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 beam_edge_idle;
  beam_tag_t            beam_sent_tag;
  logic                 beam_quiet;

  bsi_edge_skid #(
      .WIDTH    (TAG_WIDTH + 4),
      .SENT_COPY(1'b1)
  ) u_beam_edge (
      .clk      (clk),
      .run_sync (run_sync),
      .in_valid (scheduler_beam_valid),
      .in_ready (scheduler_beam_ready),
      .in_data  ({scheduler_tag, scheduler_beam_id}),
      .out_valid(beam_valid),
      .out_ready(beam_ready),
      .out_data ({beam_waiting_tag, beam_id}),
      .sent     (beam_sent),
      .sent_data(beam_sent_data),
      .idle     (beam_edge_idle)
  );

  assign beam_sent_tag = beam_sent_data[TAG_WIDTH+3:4];

  // the quiet level must also wait for the beams still in the skid and for their tags
  assign beam_quiet = scheduler_quiet && beam_edge_idle;

  tag_steady: assert property (@(posedge clk) disable iff (!run_sync)
      scheduler_beam_valid && scheduler_beam_ready |=> scheduler_tag == $past(scheduler_tag));

  // Merger and detection spine

  logic                  merger_event_credit;
  logic                  merger_bank_free_valid;
  logic [2:0]            merger_bank_free;
  logic [PARTITIONS-1:0] detection_port_valid;
  logic [63:0]           detection_port_data[PARTITIONS];
  logic [PARTITIONS-1:0] detection_port_credit;
  logic [PARTITIONS-1:0] merger_link_valid;
  logic [63:0]           merger_link_data[PARTITIONS];
  logic [PARTITIONS-1:0] merger_link_credit;
  logic                  merger_det_valid;
  logic                  merger_det_ready;
  // record kinds 0x1 to 0x3 keep bits 63 and 62 at zero, so the port registers leave them out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           merger_det_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [61:0]           det_edge_data;

  bsi_merger u_merger (
      .clk            (clk),
      .run_sync       (run_sync),
      .scan_en        (scan_en),
      .event_valid    (merger_event_valid),
      .event_control  (east_control),
      .event_data     (east_data),
      .event_credit   (merger_event_credit),
      .bank_free_valid(merger_bank_free_valid),
      .bank_free      (merger_bank_free),
      .link_valid     (merger_link_valid),
      .link_data      (merger_link_data),
      .link_credit    (merger_link_credit),
      .det_valid      (merger_det_valid),
      .det_ready      (merger_det_ready),
      .det_data       (merger_det_data)
  );

  // Detection port registers

  /* verilator lint_off PINCONNECTEMPTY */
  bsi_edge_skid #(
      .WIDTH(62)
  ) u_det_edge (
      .clk      (clk),
      .run_sync (run_sync),
      .in_valid (merger_det_valid),
      .in_ready (merger_det_ready),
      .in_data  (merger_det_data[61:0]),
      .out_valid(det_valid),
      .out_ready(det_ready),
      .out_data (det_edge_data),
      .sent     (),
      .sent_data(),
      .idle     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign det_data = {2'b00, det_edge_data};

  bsi_spine_detection u_detection (
      .clk          (clk),
      .run_sync     (run_sync),
      .port_valid   (detection_port_valid),
      .port_data    (detection_port_data),
      .port_credit  (detection_port_credit),
      .merger_valid (merger_link_valid),
      .merger_data  (merger_link_data),
      .merger_credit(merger_link_credit)
  );

  // Returns to the intake and retires to the scheduler

  bsi_spine_return u_return (
      .clk                   (clk),
      .run_sync              (run_sync),
      .scheduler_tag_valid   (beam_sent),
      .scheduler_tag         (beam_sent_tag),
      .scheduler_quiet       (beam_quiet),
      .intake_tag_valid      (intake_tag_valid),
      .intake_tag            (intake_tag),
      .intake_quiet          (intake_quiet),
      .merger_event_credit   (merger_event_credit),
      .merger_bank_free_valid(merger_bank_free_valid),
      .merger_bank_free      (merger_bank_free),
      .intake_event_credit   (intake_event_credit),
      .intake_bank_free_valid(intake_bank_free_valid),
      .intake_bank_free      (intake_bank_free),
      .intake_retire         (intake_retire),
      .scheduler_retire      (scheduler_retire)
  );

  // Test access port and BIST

  logic                  start_level;
  logic                  done_level;
  logic [63:0]           fail_flags;
  logic                  bist_hold;
  logic                  bist_drained;
  logic                  bist_pulse;
  logic [PARTITIONS-1:0] port_start;
  logic [PARTITIONS-1:0] port_done;
  logic [7:0]            port_fail[PARTITIONS];
  logic [PARTITIONS-1:0] collected_done;
  logic [7:0]            collected_fail[PARTITIONS];

  bsi_tap u_tap (
      .tck        (tck),
      .trst_n     (trst_n),
      .tms        (tms),
      .tdi        (tdi),
      .tdo        (tdo),
      .start_level(start_level),
      .done_level (done_level),
      .fail_flags (fail_flags)
  );

  bsi_bist_control u_bist (
      .clk        (clk),
      .run_sync   (run_sync),
      .start_level(start_level),
      .done_level (done_level),
      .fail_flags (fail_flags),
      .hold       (bist_hold),
      .drained    (bist_drained),
      .bist_start (bist_pulse),
      .bist_done  (collected_done),
      .bist_fail  (collected_fail)
  );

  bsi_spine_test u_test (
      .clk           (clk),
      .run_sync      (run_sync),
      .hold          (bist_hold),
      .intake_hold   (intake_hold),
      .scheduler_hold(scheduler_hold),
      .intake_drained(intake_drained),
      .drained       (bist_drained),
      .start         (bist_pulse),
      .port_start    (port_start),
      .port_done     (port_done),
      .port_fail     (port_fail),
      .done          (collected_done),
      .fail          (collected_fail)
  );

  // Partition port registers and partitions

  logic         partition_rst_n[PARTITIONS];
  logic         partition_in_valid[PARTITIONS];
  logic         partition_in_ctrl[PARTITIONS];
  logic [127:0] partition_in_data[PARTITIONS];
  logic         partition_in_credit[PARTITIONS];
  logic         partition_det_valid[PARTITIONS];
  logic [63:0]  partition_det_data[PARTITIONS];

  // Link bits that the partition always drives 0 (detection kinds 0x1 and 0x4, bits 23:22,
  // and the halo beat above its Doppler index) get no spine register.
  localparam logic [63:0] DETECTION_LINK_BITS = 64'h5FFF_FFFF_FF3F_FFFF;
  localparam logic [63:0] HALO_LINK_BITS = 64'h000F_FFFF_FFFF_FFFF;
  logic         partition_det_credit[PARTITIONS];
  logic         partition_bist_start[PARTITIONS];
  logic         partition_bist_done[PARTITIONS];
  logic [7:0]   partition_bist_fail[PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    bsi_spine_port u_port (
        .clk             (clk),
        .run_sync        (run_sync),
        .partition_run   (p >= 2 && p <= 5 ? partition_run_east : partition_run_west),
        .stream_valid    (port_valid[p]),
        .stream_control  (port_control[p]),
        .stream_data     (port_data[p]),
        .stream_credit   (port_credit[p]),
        .detection_valid (detection_port_valid[p]),
        .detection_data  (detection_port_data[p]),
        .detection_credit(detection_port_credit[p]),
        .start           (port_start[p]),
        .done            (port_done[p]),
        .fail            (port_fail[p]),
        .rst_n           (partition_rst_n[p]),
        .in_valid        (partition_in_valid[p]),
        .in_ctrl         (partition_in_ctrl[p]),
        .in_data         (partition_in_data[p]),
        .in_credit       (partition_in_credit[p]),
        .det_valid       (partition_det_valid[p]),
        .det_data        (partition_det_data[p] & DETECTION_LINK_BITS),
        .det_credit      (partition_det_credit[p]),
        .bist_start      (partition_bist_start[p]),
        .bist_done       (partition_bist_done[p]),
        .bist_fail       (partition_bist_fail[p])
    );
  end

  // Halo links: partition p sends upward on halo_hi_out and downward on halo_lo_out

  logic        halo_up_valid[PARTITIONS];
  logic [63:0] halo_up_data[PARTITIONS];
  logic        halo_up_credit[PARTITIONS];
  logic        halo_down_valid[PARTITIONS];
  logic [63:0] halo_down_data[PARTITIONS];
  logic        halo_down_credit[PARTITIONS];
  logic        row_end_up_valid;
  logic [63:0] row_end_up_data;
  logic        row_end_up_credit;
  logic        row_end_down_valid;
  logic [63:0] row_end_down_data;
  logic        row_end_down_credit;

  bsi_spine_halo u_halo (
      .clk             (clk),
      .run_sync        (run_sync),
      .upper_out_valid (halo_up_valid[3]),
      .upper_out_data  (halo_up_data[3] & HALO_LINK_BITS),
      .upper_out_credit(halo_up_credit[3]),
      .upper_in_valid  (row_end_down_valid),
      .upper_in_data   (row_end_down_data),
      .upper_in_credit (row_end_down_credit),
      .lower_out_valid (halo_down_valid[4]),
      .lower_out_data  (halo_down_data[4] & HALO_LINK_BITS),
      .lower_out_credit(halo_down_credit[4]),
      .lower_in_valid  (row_end_up_valid),
      .lower_in_data   (row_end_up_data),
      .lower_in_credit (row_end_up_credit)
  );

  // partition 0 has no lower neighbour and partition 7 no upper one
  assign halo_down_credit[0] = 1'b0;
  assign halo_up_credit[7]   = 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  bsi_partition u_partition_0 (
      .clk               (clk),
      .rst_n             (partition_rst_n[0]),
      .part_index        (3'd0),
      .in_valid          (partition_in_valid[0]),
      .in_ctrl           (partition_in_ctrl[0]),
      .in_data           (partition_in_data[0]),
      .in_credit         (partition_in_credit[0]),
      .det_valid         (partition_det_valid[0]),
      .det_data          (partition_det_data[0]),
      .det_credit        (partition_det_credit[0]),
      .halo_lo_out_valid (),
      .halo_lo_out_data  (),
      .halo_lo_out_credit(halo_down_credit[0]),
      .halo_lo_in_valid  (1'b0),
      .halo_lo_in_data   (64'd0),
      .halo_lo_in_credit (),
      .halo_hi_out_valid (halo_up_valid[0]),
      .halo_hi_out_data  (halo_up_data[0]),
      .halo_hi_out_credit(halo_up_credit[0]),
      .halo_hi_in_valid  (halo_down_valid[1]),
      .halo_hi_in_data   (halo_down_data[1]),
      .halo_hi_in_credit (halo_down_credit[1]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[7:0]),
      .scan_out          (scan_out[7:0]),
      .bist_start        (partition_bist_start[0]),
      .bist_done         (partition_bist_done[0]),
      .bist_fail         (partition_bist_fail[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  bsi_partition u_partition_1 (
      .clk               (clk),
      .rst_n             (partition_rst_n[1]),
      .part_index        (3'd1),
      .in_valid          (partition_in_valid[1]),
      .in_ctrl           (partition_in_ctrl[1]),
      .in_data           (partition_in_data[1]),
      .in_credit         (partition_in_credit[1]),
      .det_valid         (partition_det_valid[1]),
      .det_data          (partition_det_data[1]),
      .det_credit        (partition_det_credit[1]),
      .halo_lo_out_valid (halo_down_valid[1]),
      .halo_lo_out_data  (halo_down_data[1]),
      .halo_lo_out_credit(halo_down_credit[1]),
      .halo_lo_in_valid  (halo_up_valid[0]),
      .halo_lo_in_data   (halo_up_data[0]),
      .halo_lo_in_credit (halo_up_credit[0]),
      .halo_hi_out_valid (halo_up_valid[1]),
      .halo_hi_out_data  (halo_up_data[1]),
      .halo_hi_out_credit(halo_up_credit[1]),
      .halo_hi_in_valid  (halo_down_valid[2]),
      .halo_hi_in_data   (halo_down_data[2]),
      .halo_hi_in_credit (halo_down_credit[2]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[15:8]),
      .scan_out          (scan_out[15:8]),
      .bist_start        (partition_bist_start[1]),
      .bist_done         (partition_bist_done[1]),
      .bist_fail         (partition_bist_fail[1])
  );

  bsi_partition u_partition_2 (
      .clk               (clk),
      .rst_n             (partition_rst_n[2]),
      .part_index        (3'd2),
      .in_valid          (partition_in_valid[2]),
      .in_ctrl           (partition_in_ctrl[2]),
      .in_data           (partition_in_data[2]),
      .in_credit         (partition_in_credit[2]),
      .det_valid         (partition_det_valid[2]),
      .det_data          (partition_det_data[2]),
      .det_credit        (partition_det_credit[2]),
      .halo_lo_out_valid (halo_down_valid[2]),
      .halo_lo_out_data  (halo_down_data[2]),
      .halo_lo_out_credit(halo_down_credit[2]),
      .halo_lo_in_valid  (halo_up_valid[1]),
      .halo_lo_in_data   (halo_up_data[1]),
      .halo_lo_in_credit (halo_up_credit[1]),
      .halo_hi_out_valid (halo_up_valid[2]),
      .halo_hi_out_data  (halo_up_data[2]),
      .halo_hi_out_credit(halo_up_credit[2]),
      .halo_hi_in_valid  (halo_down_valid[3]),
      .halo_hi_in_data   (halo_down_data[3]),
      .halo_hi_in_credit (halo_down_credit[3]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[23:16]),
      .scan_out          (scan_out[23:16]),
      .bist_start        (partition_bist_start[2]),
      .bist_done         (partition_bist_done[2]),
      .bist_fail         (partition_bist_fail[2])
  );

  bsi_partition u_partition_3 (
      .clk               (clk),
      .rst_n             (partition_rst_n[3]),
      .part_index        (3'd3),
      .in_valid          (partition_in_valid[3]),
      .in_ctrl           (partition_in_ctrl[3]),
      .in_data           (partition_in_data[3]),
      .in_credit         (partition_in_credit[3]),
      .det_valid         (partition_det_valid[3]),
      .det_data          (partition_det_data[3]),
      .det_credit        (partition_det_credit[3]),
      .halo_lo_out_valid (halo_down_valid[3]),
      .halo_lo_out_data  (halo_down_data[3]),
      .halo_lo_out_credit(halo_down_credit[3]),
      .halo_lo_in_valid  (halo_up_valid[2]),
      .halo_lo_in_data   (halo_up_data[2]),
      .halo_lo_in_credit (halo_up_credit[2]),
      .halo_hi_out_valid (halo_up_valid[3]),
      .halo_hi_out_data  (halo_up_data[3]),
      .halo_hi_out_credit(halo_up_credit[3]),
      .halo_hi_in_valid  (row_end_down_valid),
      .halo_hi_in_data   (row_end_down_data),
      .halo_hi_in_credit (row_end_down_credit),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[31:24]),
      .scan_out          (scan_out[31:24]),
      .bist_start        (partition_bist_start[3]),
      .bist_done         (partition_bist_done[3]),
      .bist_fail         (partition_bist_fail[3])
  );

  bsi_partition u_partition_4 (
      .clk               (clk),
      .rst_n             (partition_rst_n[4]),
      .part_index        (3'd4),
      .in_valid          (partition_in_valid[4]),
      .in_ctrl           (partition_in_ctrl[4]),
      .in_data           (partition_in_data[4]),
      .in_credit         (partition_in_credit[4]),
      .det_valid         (partition_det_valid[4]),
      .det_data          (partition_det_data[4]),
      .det_credit        (partition_det_credit[4]),
      .halo_lo_out_valid (halo_down_valid[4]),
      .halo_lo_out_data  (halo_down_data[4]),
      .halo_lo_out_credit(halo_down_credit[4]),
      .halo_lo_in_valid  (row_end_up_valid),
      .halo_lo_in_data   (row_end_up_data),
      .halo_lo_in_credit (row_end_up_credit),
      .halo_hi_out_valid (halo_up_valid[4]),
      .halo_hi_out_data  (halo_up_data[4]),
      .halo_hi_out_credit(halo_up_credit[4]),
      .halo_hi_in_valid  (halo_down_valid[5]),
      .halo_hi_in_data   (halo_down_data[5]),
      .halo_hi_in_credit (halo_down_credit[5]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[39:32]),
      .scan_out          (scan_out[39:32]),
      .bist_start        (partition_bist_start[4]),
      .bist_done         (partition_bist_done[4]),
      .bist_fail         (partition_bist_fail[4])
  );

  bsi_partition u_partition_5 (
      .clk               (clk),
      .rst_n             (partition_rst_n[5]),
      .part_index        (3'd5),
      .in_valid          (partition_in_valid[5]),
      .in_ctrl           (partition_in_ctrl[5]),
      .in_data           (partition_in_data[5]),
      .in_credit         (partition_in_credit[5]),
      .det_valid         (partition_det_valid[5]),
      .det_data          (partition_det_data[5]),
      .det_credit        (partition_det_credit[5]),
      .halo_lo_out_valid (halo_down_valid[5]),
      .halo_lo_out_data  (halo_down_data[5]),
      .halo_lo_out_credit(halo_down_credit[5]),
      .halo_lo_in_valid  (halo_up_valid[4]),
      .halo_lo_in_data   (halo_up_data[4]),
      .halo_lo_in_credit (halo_up_credit[4]),
      .halo_hi_out_valid (halo_up_valid[5]),
      .halo_hi_out_data  (halo_up_data[5]),
      .halo_hi_out_credit(halo_up_credit[5]),
      .halo_hi_in_valid  (halo_down_valid[6]),
      .halo_hi_in_data   (halo_down_data[6]),
      .halo_hi_in_credit (halo_down_credit[6]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[47:40]),
      .scan_out          (scan_out[47:40]),
      .bist_start        (partition_bist_start[5]),
      .bist_done         (partition_bist_done[5]),
      .bist_fail         (partition_bist_fail[5])
  );

  bsi_partition u_partition_6 (
      .clk               (clk),
      .rst_n             (partition_rst_n[6]),
      .part_index        (3'd6),
      .in_valid          (partition_in_valid[6]),
      .in_ctrl           (partition_in_ctrl[6]),
      .in_data           (partition_in_data[6]),
      .in_credit         (partition_in_credit[6]),
      .det_valid         (partition_det_valid[6]),
      .det_data          (partition_det_data[6]),
      .det_credit        (partition_det_credit[6]),
      .halo_lo_out_valid (halo_down_valid[6]),
      .halo_lo_out_data  (halo_down_data[6]),
      .halo_lo_out_credit(halo_down_credit[6]),
      .halo_lo_in_valid  (halo_up_valid[5]),
      .halo_lo_in_data   (halo_up_data[5]),
      .halo_lo_in_credit (halo_up_credit[5]),
      .halo_hi_out_valid (halo_up_valid[6]),
      .halo_hi_out_data  (halo_up_data[6]),
      .halo_hi_out_credit(halo_up_credit[6]),
      .halo_hi_in_valid  (halo_down_valid[7]),
      .halo_hi_in_data   (halo_down_data[7]),
      .halo_hi_in_credit (halo_down_credit[7]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[55:48]),
      .scan_out          (scan_out[55:48]),
      .bist_start        (partition_bist_start[6]),
      .bist_done         (partition_bist_done[6]),
      .bist_fail         (partition_bist_fail[6])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  bsi_partition u_partition_7 (
      .clk               (clk),
      .rst_n             (partition_rst_n[7]),
      .part_index        (3'd7),
      .in_valid          (partition_in_valid[7]),
      .in_ctrl           (partition_in_ctrl[7]),
      .in_data           (partition_in_data[7]),
      .in_credit         (partition_in_credit[7]),
      .det_valid         (partition_det_valid[7]),
      .det_data          (partition_det_data[7]),
      .det_credit        (partition_det_credit[7]),
      .halo_lo_out_valid (halo_down_valid[7]),
      .halo_lo_out_data  (halo_down_data[7]),
      .halo_lo_out_credit(halo_down_credit[7]),
      .halo_lo_in_valid  (halo_up_valid[6]),
      .halo_lo_in_data   (halo_up_data[6]),
      .halo_lo_in_credit (halo_up_credit[6]),
      .halo_hi_out_valid (),
      .halo_hi_out_data  (),
      .halo_hi_out_credit(halo_up_credit[7]),
      .halo_hi_in_valid  (1'b0),
      .halo_hi_in_data   (64'd0),
      .halo_hi_in_credit (),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[63:56]),
      .scan_out          (scan_out[63:56]),
      .bist_start        (partition_bist_start[7]),
      .bist_done         (partition_bist_done[7]),
      .bist_fail         (partition_bist_fail[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The top's own chains are stitched in the flow, which replaces these ties
  assign scan_out[67:64] = 4'd0;

endmodule
