// Detection merger at the east end. Events from the intake (slot closes and status records) are
// handled in arrival order. A close with a pass forwards the slot's detection records from the
// eight partition buffers, round robin, until every partition has delivered its end-of-pass marker,
// and then emits the end-of-beam record, frees the bank and returns the event's credit. Buffers and
// the event queue keep only the bits that vary, and full records are rebuilt at the merge register.
module bsi_merger
  import bsi_pkg::*;
(
    input  logic                  clk,
    input  logic                  run_sync,
    input  logic                  scan_en,

    input  logic                  event_valid,
    input  logic                  event_control,
    // a status record's kind and bits [39:32] are fixed, so they are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]           event_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  event_credit,
    output logic                  bank_free_valid,
    output logic [2:0]            bank_free,

    input  logic [PARTITIONS-1:0] link_valid,
    // slot, beam and partition bits of a detection are known from the pass and the link
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]           link_data[PARTITIONS],
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [PARTITIONS-1:0] link_credit,

    output logic                  det_valid,
    input  logic                  det_ready,
    output logic [63:0]           det_data
);

  localparam int EVENT_WIDTH = 36;
  localparam int LINK_WIDTH = 48;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  // Event entry format
  //
  // An entry is a pass flag, a 3-bit tag and a 32-bit payload. The pass flag marks a close with
  // accepted visits and saves a compare after the queue's read multiplexer. A malformed-packet
  // status keeps reason[1:0] in the tag (reason 4 becomes 0) and bits [31:0] of the offending beat
  // in the payload. Any other event has tag {0, code[2], code[0]}, so a close is 0. A close keeps
  // its beat bits [31:0], a dropped dwell or a time-out keeps record bits [55:40] in
  // payload[31:16], and a BIST status keeps its slot mask in payload[15:0].

  function automatic logic [63:0] status_record(input logic [EVENT_WIDTH-2:0] entry);
    logic [1:0]  tag;
    logic [31:0] payload;
    tag     = entry[33:32];
    payload = entry[31:0];
    if (entry[34]) begin
      status_record = {KIND_STATUS, STATUS_MALFORMED, 12'd0, 1'b0, tag == 2'd0, tag, 8'd0, payload};
    end else if (tag == 2'd0) begin
      status_record = {KIND_STATUS, STATUS_SLOT_EMPTY, payload[7:4], payload[11:8], 48'd0};
    end else if (tag[0]) begin
      status_record = {KIND_STATUS, 1'b0, tag[1], 2'b01, payload[31:16], 40'd0};
    end else begin
      status_record = {KIND_STATUS, STATUS_BIST, 40'd0, payload[15:0]};
    end
  endfunction

  // Event queue

  logic                   event_malformed;
  logic                   event_fields_high;
  logic [EVENT_WIDTH-1:0] event_entry;
  logic                   event_pop;
  logic                   event_head_valid;
  logic [EVENT_WIDTH-1:0] event_head;
  logic                   head_pass;

  assign event_malformed   = !event_control && event_data[57];
  assign event_fields_high = !event_control && event_data[56];
  assign event_entry       = {event_control && event_data[24:20] != 5'd0,
                              event_malformed,
                              event_malformed ? event_data[41:40] : {!event_control && event_data[58], event_fields_high},
                              event_fields_high ? event_data[55:40] : event_data[31:16],
                              event_data[15:0]};

  bsi_merger_event_queue #(
      .WIDTH(EVENT_WIDTH)
  ) u_events (
      .clk        (clk),
      .reset      (reset_q),
      .test_enable(scan_en),
      .push       (event_valid),
      .push_entry (event_entry),
      .pop        (event_pop),
      .head_valid (event_head_valid),
      .head_entry (event_head)
  );

  assign head_pass = event_head[EVENT_WIDTH-1];

  // every status the intake sends must survive its entry unchanged
  event_fits_entry: assert property (@(posedge clk) disable iff (reset_q)
      event_valid && !event_control |-> status_record(event_entry[EVENT_WIDTH-2:0]) == event_data);

  // Partition buffers

  logic [PARTITIONS-1:0] front_valid;
  logic [LINK_WIDTH-1:0] front_record[PARTITIONS];
  logic [PARTITIONS-1:0] front_marker;
  logic [PARTITIONS-1:0] front_pop;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_buffer
    logic [LINK_WIDTH-1:0] link_record;

    // marker flag, local range bin, Doppler bin, CUT and S
    assign link_record = {link_data[p][63:60] == KIND_END_OF_PASS, link_data[p][48:24], link_data[p][21:0]};

    bsi_merger_buffer #(
        .WIDTH(LINK_WIDTH)
    ) u_buffer (
        .clk         (clk),
        .reset       (reset_q),
        .test_enable (scan_en),
        .link_valid  (link_valid[p]),
        .link_record (link_record),
        .pop         (front_pop[p]),
        .front_valid (front_valid[p]),
        .front_record(front_record[p])
    );

    assign front_marker[p] = front_record[p][LINK_WIDTH-1];
  end

  assign link_credit = front_pop;

  // Pass state

  logic                  pass_q;
  logic [3:0]            pass_slot_q;
  logic [3:0]            pass_beam_q;
  logic [4:0]            pass_visits_q;
  logic [12:0]           detections_q;
  logic [PARTITIONS-1:0] finished_q;
  logic [PARTITIONS-1:0] priority_q;
  logic [PARTITIONS-1:0] request;
  logic [PARTITIONS-1:0] grant;
  logic                  all_finished;
  logic                  advance;
  logic                  forward;
  logic                  end_of_beam;

  assign request      = {PARTITIONS{pass_q}} & front_valid & ~front_marker & ~finished_q;
  assign all_finished = finished_q == '1;

  // Round robin: the first request at or above the priority mask, else the first overall. Each
  // partition's term is built from prefix ORs of the requests, so the winner is a few gate levels
  // from the registers, and the next mask (every partition above the winner) is formed beside it.
  logic [PARTITIONS-1:0] masked;
  logic                  masked_any;
  logic [PARTITIONS-1:0] masked_below;
  logic [PARTITIONS-1:0] request_below;
  logic [PARTITIONS-1:0] winner;
  logic [PARTITIONS-1:0] priority_next;

  assign masked     = request & priority_q;
  assign masked_any = masked != '0;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      masked_below[p]  = (masked & PARTITIONS'((1 << p) - 1)) != '0;
      request_below[p] = (request & PARTITIONS'((1 << p) - 1)) != '0;
      winner[p]        = request[p] && (priority_q[p] ? !masked_below[p] : !masked_any && !request_below[p]);
    end
  end

  assign grant         = advance ? winner : '0;
  assign priority_next = masked_any ? masked_below : request_below;
  assign forward       = advance && request != '0;
  assign end_of_beam   = advance && pass_q && all_finished;

  assign front_pop = grant | ({PARTITIONS{pass_q}} & front_valid & front_marker & ~finished_q);

  assign event_pop = advance && !pass_q && event_head_valid && !head_pass || end_of_beam;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pass_q       <= 1'b0;
      finished_q   <= '0;
      detections_q <= '0;
      priority_q   <= '1;
    end else begin
      if (!pass_q && event_head_valid && head_pass) begin
        pass_q <= 1'b1;
      end else if (end_of_beam) begin
        pass_q <= 1'b0;
      end
      if (end_of_beam) begin
        finished_q   <= '0;
        detections_q <= '0;
      end else begin
        finished_q <= finished_q | (front_pop & front_marker);
        if (forward) begin
          detections_q <= detections_q + 13'd1;
        end
      end
      if (forward) begin
        priority_q <= priority_next;
      end
    end
  end

  // pass fields, loaded while idle
  logic pass_clk;

  bsi_clock_gate u_pass_gate (
      .clk        (clk),
      .enable     (!pass_q),
      .test_enable(scan_en),
      .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_slot_q   <= event_head[7:4];
    pass_beam_q   <= event_head[11:8];
    pass_visits_q <= event_head[24:20];
  end

  assign bank_free_valid = end_of_beam;
  assign bank_free       = pass_slot_q[2:0];
  assign event_credit    = event_pop;

  // Record rebuild

  logic [LINK_WIDTH-2:0] granted;
  logic [2:0]            granted_partition;
  logic                  produce;
  logic [63:0]           record;

  always_comb begin
    granted           = '0;
    granted_partition = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      granted           = granted | ({(LINK_WIDTH - 1){winner[p]}} & front_record[p][LINK_WIDTH-2:0]);
      granted_partition = granted_partition | ({3{winner[p]}} & 3'(p));
    end
  end

  // The selects are registered, so the late winner only reaches the detection fields. The fields
  // are taken from the winner before advance gates it, because merge_q loads only on advance.
  always_comb begin
    if (!pass_q) begin
      record = status_record(event_head[EVENT_WIDTH-2:0]);
    end else if (all_finished) begin
      record = {KIND_END_OF_BEAM, pass_slot_q, pass_beam_q, 31'd0, pass_visits_q, 3'd0, detections_q};
    end else begin
      record = {KIND_DETECTION, pass_slot_q, pass_beam_q, granted_partition, granted[46:22], 2'd0, granted[21:0]};
    end
  end

  assign produce = forward || event_pop;

  // Output: merge register, port register and skid register. det_ready only steers the port
  // and skid loads, because it arrives late in the cycle.

  logic        merge_valid_q;
  logic [63:0] merge_q;
  logic        out_valid_q;
  logic [63:0] out_q;
  logic        skid_valid_q;
  logic [63:0] skid_q;
  logic        take;
  logic        move;
  logic        out_load;
  logic        out_next_valid;
  logic [63:0] out_next;
  logic        merge_clk;
  logic        skid_clk;

  assign advance = !merge_valid_q || !skid_valid_q;
  assign move    = merge_valid_q && !skid_valid_q;
  assign take    = out_valid_q && det_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      merge_valid_q <= 1'b0;
    end else if (advance) begin
      merge_valid_q <= produce;
    end
  end

  bsi_clock_gate u_merge_gate (
      .clk        (clk),
      .enable     (advance && produce),
      .test_enable(scan_en),
      .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_q <= record;
  end

  assign out_load       = take || !out_valid_q;
  assign out_next_valid = out_load ? skid_valid_q || move : out_valid_q;
  assign out_next       = out_load ? (skid_valid_q ? skid_q : (move ? merge_q : 64'd0)) : out_q;

  always_ff @(posedge clk) begin
    out_valid_q <= run_sync & out_next_valid;
    out_q       <= run_sync ? out_next : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      skid_valid_q <= !out_load;
    end else begin
      skid_valid_q <= move && !out_load;
    end
  end

  bsi_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (move),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= merge_q;
  end

  assign det_valid = out_valid_q;
  assign det_data  = out_q;

endmodule
