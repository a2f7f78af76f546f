// CFAR detection engine of one partition.
// A pass reads the two edge word groups of its slot, sends the three outer range bins to each
// neighbour, then sweeps the slot group by group through the column buffer, evaluating
// CFAR_LANES cells under test per cycle. Records leave in sweep order through the detection
// FIFO, followed by the end-of-pass marker. A detection that finds the FIFO full stalls the whole
// compute pipeline, the column buffer then stops, and with it the bank reads.
module bsi_cfar #(
    parameter int CFAR_LANES = 2
) (
    input  logic        clk,
    input  logic        reset,
    input  logic [2:0]  part_index,
    input  logic        test_enable,
    // pass requests
    input  logic        pass_valid,
    input  logic [3:0]  pass_slot,
    input  logic [3:0]  pass_beam,
    input  logic [7:0]  pass_scale,
    // bank reads
    output logic        read_enable,
    output logic [2:0]  read_bank,
    output logic [7:0]  read_address,
    input  logic [63:0] read_data,
    // detection link
    output logic        det_valid,
    output logic [63:0] det_data,
    input  logic        det_credit,
    // halo links
    output logic        halo_lo_out_valid,
    output logic [63:0] halo_lo_out_data,
    input  logic        halo_lo_out_credit,
    input  logic        halo_lo_in_valid,
    input  logic [63:0] halo_lo_in_data,
    output logic        halo_lo_in_credit,
    output logic        halo_hi_out_valid,
    output logic [63:0] halo_hi_out_data,
    input  logic        halo_hi_out_credit,
    input  logic        halo_hi_in_valid,
    input  logic [63:0] halo_hi_in_data,
    output logic        halo_hi_in_credit,
    output logic        idle
);

  localparam int PHASES = (4 + CFAR_LANES - 1) / CFAR_LANES;
  localparam logic [1:0] LAST_PHASE = 2'(PHASES - 1);

  function automatic logic lane_in_range(logic [1:0] phase, int lane);
    return int'(phase) * CFAR_LANES + lane < 4;
  endfunction

  // The partition's place in the row is a strap tied at the top. It is
  // registered here so that no path starts at the port.
  logic lo_tied;
  logic hi_tied;

  always_ff @(posedge clk) begin
    lo_tied <= part_index == 3'd0;
    hi_tied <= part_index == 3'd7;
  end

  // pass queue and the running pass
  logic queue_not_empty;
  logic [3:0] queue_slot;
  logic [3:0] queue_beam;
  logic [7:0] queue_scale;
  logic start;
  logic marker_push;
  logic active_q;
  logic [3:0] slot_q;
  logic [3:0] beam_q;
  logic [7:0] scale_q;

  bsi_cfar_pass_queue u_pass_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (pass_valid),
      .push_slot (pass_slot),
      .push_beam (pass_beam),
      .push_scale(pass_scale),
      .pop       (start),
      .not_empty (queue_not_empty),
      .head_slot (queue_slot),
      .head_beam (queue_beam),
      .head_scale(queue_scale)
  );

  assign start = !active_q && queue_not_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (marker_push) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= queue_slot;
      beam_q <= queue_beam;
      scale_q <= queue_scale;
    end
  end

  // Read order: step 0 reads group 0 into staging and sends the lower halo, step 1 reads
  // group 7 for the upper halo, steps 2 to 8 read groups 1 to 7 into staging. A staging
  // group is read only after the shift that emptied staging.
  logic [3:0] read_step_q;
  logic [3:0] read_row_q;
  logic [3:0] shift_count_q;
  logic [2:0] read_group;
  logic read_allowed;
  logic read_issue;
  logic lo_credit_available;
  logic hi_credit_available;

  always_comb begin
    case (read_step_q)
      4'd0: begin
        read_group = 3'd0;
        read_allowed = lo_tied || lo_credit_available;
      end
      4'd1: begin
        read_group = 3'd7;
        read_allowed = hi_credit_available;
      end
      default: begin
        read_group = 3'(read_step_q - 4'd1);
        read_allowed = read_step_q <= 4'd8 && shift_count_q >= read_step_q - 4'd1;
      end
    endcase
  end

  assign read_issue = active_q && read_allowed;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_step_q <= '0;
      read_row_q <= '0;
    end else if (read_issue) begin
      read_row_q <= read_row_q + 4'd1;
      if (read_row_q == 4'd15) begin
        if (read_step_q == 4'd0 && hi_tied) begin
          read_step_q <= 4'd2;
        end else begin
          read_step_q <= read_step_q + 4'd1;
        end
      end
    end
  end

  // bank read port and the tags that meet the data two cycles later
  typedef struct packed {
    logic       valid;
    logic       to_stage;
    logic       send_lo;
    logic       send_hi;
    logic [3:0] row;
  } read_tag_t;

  read_tag_t read_tag_q [3];
  logic [2:0] read_bank_q;
  logic [7:0] read_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_tag_q[0] <= '0;
      read_tag_q[1] <= '0;
      read_tag_q[2] <= '0;
    end else begin
      read_tag_q[0].valid <= read_issue;
      read_tag_q[0].to_stage <= read_step_q != 4'd1;
      read_tag_q[0].send_lo <= read_step_q == 4'd0 && !lo_tied;
      read_tag_q[0].send_hi <= read_step_q == 4'd1;
      read_tag_q[0].row <= read_row_q;
      read_tag_q[1] <= read_tag_q[0];
      read_tag_q[2] <= read_tag_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank_q <= slot_q[2:0];
      read_address_q <= {slot_q[3], read_row_q, read_group};
    end
  end

  assign read_enable = read_tag_q[0].valid;
  assign read_bank = read_bank_q;
  assign read_address = read_address_q;

  logic stage_write;
  logic lo_send;
  logic hi_send;

  assign stage_write = read_tag_q[2].valid && read_tag_q[2].to_stage;
  assign lo_send = read_tag_q[2].valid && read_tag_q[2].send_lo;
  assign hi_send = read_tag_q[2].valid && read_tag_q[2].send_hi;

  // staging fill
  logic [4:0] stage_landed_q;
  logic stage_full;
  logic shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_landed_q <= '0;
    end else if (shift && shift_count_q <= 4'd7) begin
      stage_landed_q <= '0;
    end else if (stage_write) begin
      stage_landed_q <= stage_landed_q + 5'd1;
    end
  end

  assign stage_full = stage_landed_q == 5'd16;

  // Group shifts: shift 0 moves group 0 to the right, shift g + 1 starts group g. Shift 1 also
  // takes the lower halo and shift 8 the upper halo, so each waits for its neighbour's words.
  logic lo_ready;
  logic hi_ready;
  logic shift_ready;
  logic group_loaded_q;

  always_comb begin
    case (shift_count_q)
      4'd0: shift_ready = stage_full;
      4'd1: shift_ready = stage_full && lo_ready;
      4'd8: shift_ready = hi_ready;
      default: shift_ready = shift_count_q <= 4'd7 && stage_full;
    endcase
  end

  assign shift = active_q && !group_loaded_q && shift_ready;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      shift_count_q <= '0;
    end else if (shift) begin
      shift_count_q <= shift_count_q + 4'd1;
    end
  end

  // sweep, one step per cycle, PHASES steps per Doppler row
  logic advance;
  logic issue;
  logic last_phase;
  logic [2:0] sweep_group_q;
  logic [3:0] sweep_row_q;
  logic [1:0] sweep_phase_q;
  logic sweep_done_q;

  assign issue = group_loaded_q && advance;
  assign last_phase = sweep_phase_q == LAST_PHASE;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_loaded_q <= 1'b0;
      sweep_group_q <= '0;
      sweep_row_q <= '0;
      sweep_phase_q <= '0;
    end else if (shift && shift_count_q != 4'd0) begin
      group_loaded_q <= 1'b1;
    end else if (issue) begin
      if (last_phase) begin
        sweep_phase_q <= '0;
        sweep_row_q <= sweep_row_q + 4'd1;
        if (sweep_row_q == 4'd15) begin
          group_loaded_q <= 1'b0;
          sweep_group_q <= sweep_group_q + 3'd1;
        end
      end else begin
        sweep_phase_q <= sweep_phase_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      sweep_done_q <= 1'b0;
    end else if (issue && last_phase && sweep_row_q == 4'd15 && sweep_group_q == 3'd7) begin
      sweep_done_q <= 1'b1;
    end
  end

  // halo links
  logic [15:0][47:0] halo_lo_words;
  logic [15:0][47:0] halo_hi_words;

  bsi_cfar_halo u_halo_lo (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (test_enable),
      .tied            (lo_tied),
      .reserve         (read_issue && read_step_q == 4'd0 && !lo_tied),
      .credit_available(lo_credit_available),
      .send            (lo_send),
      .send_doppler    (read_tag_q[2].row),
      .send_sums       (read_data[47:0]),
      .release_words   (shift && shift_count_q == 4'd1),
      .words_ready     (lo_ready),
      .words           (halo_lo_words),
      .out_valid       (halo_lo_out_valid),
      .out_data        (halo_lo_out_data),
      .out_credit      (halo_lo_out_credit),
      .in_valid        (halo_lo_in_valid),
      .in_data         (halo_lo_in_data),
      .in_credit       (halo_lo_in_credit)
  );

  bsi_cfar_halo u_halo_hi (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (test_enable),
      .tied            (hi_tied),
      .reserve         (read_issue && read_step_q == 4'd1),
      .credit_available(hi_credit_available),
      .send            (hi_send),
      .send_doppler    (read_tag_q[2].row),
      .send_sums       (read_data[63:16]),
      .release_words   (shift && shift_count_q == 4'd8),
      .words_ready     (hi_ready),
      .words           (halo_hi_words),
      .out_valid       (halo_hi_out_valid),
      .out_data        (halo_hi_out_data),
      .out_credit      (halo_hi_out_credit),
      .in_valid        (halo_hi_in_valid),
      .in_data         (halo_hi_in_data),
      .in_credit       (halo_hi_in_credit)
  );

  // column buffer and Doppler sums
  logic [6:0][9:0][15:0] taps;
  logic [9:0][17:0] outer;
  logic [9:0][17:0] inner;
  logic [3:0][15:0] cut;

  bsi_cfar_column_buffer u_column_buffer (
      .clk          (clk),
      .test_enable  (test_enable),
      .stage_write  (stage_write),
      .stage_row    (read_tag_q[2].row),
      .stage_data   (read_data),
      .rotate       (issue && last_phase),
      .shift        (shift),
      .shift_first  (shift_count_q == 4'd1),
      .shift_last   (shift_count_q == 4'd8),
      .halo_lo_words(halo_lo_words),
      .halo_hi_words(halo_hi_words),
      .taps         (taps)
  );

  bsi_cfar_column_sums u_column_sums (
      .clk        (clk),
      .test_enable(test_enable),
      .load       (issue && sweep_phase_q == 2'd0),
      .taps       (taps),
      .outer      (outer),
      .inner      (inner),
      .cut        (cut)
  );

  // step tags along the lane pipeline
  typedef struct packed {
    logic [2:0] group;
    logic [3:0] row;
    logic [1:0] phase;
  } step_tag_t;

  logic v1_valid_q;
  step_tag_t v1_tag_q;
  step_tag_t h1_tag_q;
  step_tag_t h2_tag_q;
  step_tag_t m1_tag_q;
  step_tag_t result_tag_q;
  logic [CFAR_LANES-1:0] v1_lanes;
  logic [CFAR_LANES-1:0] h1_valid_q;
  logic [CFAR_LANES-1:0] h2_valid_q;
  logic [CFAR_LANES-1:0] m1_valid_q;
  logic [CFAR_LANES-1:0] result_valid_q;
  logic [CFAR_LANES-1:0] pending;
  logic [CFAR_LANES-1:0] pushed_lane;
  logic record_push;

  always_comb begin
    for (int lane = 0; lane < CFAR_LANES; lane++) begin
      v1_lanes[lane] = v1_valid_q && lane_in_range(v1_tag_q.phase, lane);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v1_valid_q <= 1'b0;
      h1_valid_q <= '0;
      h2_valid_q <= '0;
      m1_valid_q <= '0;
      result_valid_q <= '0;
    end else if (advance) begin
      v1_valid_q <= issue;
      h1_valid_q <= v1_lanes;
      h2_valid_q <= h1_valid_q;
      m1_valid_q <= h2_valid_q;
      result_valid_q <= m1_valid_q;
    end else if (record_push) begin
      result_valid_q <= result_valid_q & ~pushed_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      v1_tag_q <= '{group: sweep_group_q, row: sweep_row_q, phase: sweep_phase_q};
    end
    if (advance && v1_valid_q) begin
      h1_tag_q <= v1_tag_q;
    end
    if (advance && h1_valid_q != '0) begin
      h2_tag_q <= h1_tag_q;
    end
    if (advance && h2_valid_q != '0) begin
      m1_tag_q <= h2_tag_q;
    end
    if (advance && m1_valid_q != '0) begin
      result_tag_q <= m1_tag_q;
    end
  end

  // lanes
  logic [CFAR_LANES-1:0] lane_detect;
  logic [CFAR_LANES-1:0][15:0] lane_cut;
  logic [CFAR_LANES-1:0][21:0] lane_sum;

  for (genvar lane = 0; lane < CFAR_LANES; lane++) begin : g_lane
    bsi_cfar_lane #(
        .LANE (lane),
        .LANES(CFAR_LANES)
    ) u_lane (
        .clk         (clk),
        .test_enable (test_enable),
        .load_h1     (advance && v1_lanes[lane]),
        .load_h2     (advance && h1_valid_q[lane]),
        .load_m1     (advance && h2_valid_q[lane]),
        .load_result (advance && m1_valid_q[lane]),
        .phase       (v1_tag_q.phase),
        .group       (v1_tag_q.group),
        .part_index  (part_index),
        .scale       (scale_q),
        .outer       (outer),
        .inner       (inner),
        .cut         (cut),
        .detect      (lane_detect[lane]),
        .cut_value   (lane_cut[lane]),
        .training_sum(lane_sum[lane])
    );
  end

  // Serialize detections, lowest range bin first. The pipeline moves only when at most
  // one detection is left and it can go into the FIFO in the same cycle.
  logic fifo_full;
  logic fifo_empty;
  logic single_pending;
  logic [1:0] push_index;

  assign pending = result_valid_q & lane_detect;
  assign pushed_lane = pending & (~pending + CFAR_LANES'(1));
  assign single_pending = (pending & (pending - CFAR_LANES'(1))) == '0;
  assign record_push = pending != '0 && !fifo_full;
  assign advance = single_pending && (pending == '0 || !fifo_full);

  always_comb begin
    push_index = '0;
    for (int lane = CFAR_LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        push_index = 2'(lane);
      end
    end
  end

  // end of pass
  logic [9:0] detections_q;
  logic pipeline_empty;

  assign pipeline_empty = !v1_valid_q && h1_valid_q == '0 && h2_valid_q == '0 && m1_valid_q == '0 && pending == '0;
  assign marker_push = active_q && sweep_done_q && pipeline_empty && !fifo_full;

  always_ff @(posedge clk) begin
    if (start) begin
      detections_q <= '0;
    end else if (record_push) begin
      detections_q <= detections_q + 10'd1;
    end
  end

  // Records are kept without their kind and zero fields: marker flag, slot, beam, range bin,
  // Doppler bin, CUT and S. A marker carries its count in the low bits of S.
  logic [1:0] push_cut_index;
  logic [58:0] detection_record;
  logic [58:0] marker_record;

  assign push_cut_index = 2'(int'(result_tag_q.phase) * CFAR_LANES) + push_index;
  assign detection_record = {1'b0, slot_q, beam_q, part_index, result_tag_q.group, push_cut_index,
                             result_tag_q.row, lane_cut[push_index], lane_sum[push_index]};
  assign marker_record = {1'b1, slot_q, 32'd0, 12'd0, detections_q};

  logic [58:0] fifo_head;
  logic det_send;

  bsi_det_fifo #(
      .WIDTH(59)
  ) u_det_fifo (
      .clk        (clk),
      .reset      (reset),
      .test_enable(test_enable),
      .push       (record_push || marker_push),
      .push_data  (marker_push ? marker_record : detection_record),
      .pop        (det_send),
      .pop_data   (fifo_head),
      .empty      (fifo_empty),
      .full       (fifo_full)
  );

  // detection link, one record per credit
  logic det_valid_q;
  logic [63:0] det_data_q;
  logic det_credit_q;
  logic [3:0] det_credits_q;
  logic det_clk;

  assign det_send = !fifo_empty && det_credits_q != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      det_valid_q <= 1'b0;
      det_credit_q <= 1'b0;
      det_credits_q <= 4'(bsi_pkg::MERGER_BUFFER_DEPTH);
    end else begin
      det_valid_q <= det_send;
      det_credit_q <= det_credit;
      det_credits_q <= det_credits_q - 4'(det_send) + 4'(det_credit_q);
    end
  end

  bsi_clock_gate u_det_gate (
      .clk        (clk),
      .enable     (det_send),
      .test_enable(test_enable),
      .gated_clk  (det_clk)
  );

  always_ff @(posedge det_clk) begin
    det_data_q <= {fifo_head[58] ? bsi_pkg::KIND_END_OF_PASS : bsi_pkg::KIND_DETECTION, fifo_head[57:38], fifo_head[37:22], 2'd0,
                   fifo_head[21:0]};
  end

  assign det_valid = det_valid_q;
  assign det_data = det_data_q;

  // idle
  logic idle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= !active_q && !queue_not_empty && !pass_valid;
    end
  end

  assign idle = idle_q;

  // invariants
  stage_not_overwritten: assert property (@(posedge clk) disable iff (reset)
      !(stage_write && (stage_full || (shift && shift_count_q <= 4'd7))));
  merger_credits_bounded: assert property (@(posedge clk) disable iff (reset)
      !(det_credit_q && !det_send && det_credits_q == 4'(bsi_pkg::MERGER_BUFFER_DEPTH)));

endmodule
