// Detection merger at the east end. Events from the intake (slot closes and status records) are
// handled in arrival order. A close with a pass forwards the slot's detection records from the
// eight partition buffers, round robin, until every partition has delivered its end-of-pass marker,
// and then emits the end-of-beam record, frees the bank and returns the event's credit.
module bsi_merger
  import bsi_pkg::*;
(
    input  logic                  clk,
    input  logic                  run_sync,

    input  logic                  event_valid,
    input  logic                  event_control,
    // the kind and bits [39:32] of a status record are fixed, so they are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]           event_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  event_credit,
    output logic                  bank_free_valid,
    output logic [2:0]            bank_free,

    input  logic [PARTITIONS-1:0] link_valid,
    input  logic [63:0]           link_data[PARTITIONS],
    output logic [PARTITIONS-1:0] link_credit,

    output logic                  det_valid,
    input  logic                  det_ready,
    output logic [63:0]           det_data
);

  localparam int EVENT_WIDTH = 53;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  // Event queue: close flag, status code, bits [55:40] and bits [31:0] of the record

  logic [EVENT_WIDTH-1:0] event_q[EVENT_QUEUE_DEPTH];
  logic [3:0]             event_write_q;
  logic [3:0]             event_read_q;
  logic [4:0]             event_count_q;
  logic                   event_pop;
  logic [EVENT_WIDTH-1:0] event_head;
  logic                   event_head_valid;
  logic                   head_close;
  logic [3:0]             head_code;
  logic [15:0]            head_fields;
  logic [31:0]            head_low;

  always_ff @(posedge clk) begin
    if (event_valid) begin
      event_q[event_write_q] <= {event_control, event_data[59:40], event_data[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_write_q <= '0;
      event_read_q  <= '0;
      event_count_q <= '0;
    end else begin
      event_write_q <= event_write_q + {3'd0, event_valid};
      event_read_q  <= event_read_q + {3'd0, event_pop};
      event_count_q <= event_count_q + {4'd0, event_valid} - {4'd0, event_pop};
    end
  end

  assign event_head       = event_q[event_read_q];
  assign event_head_valid = event_count_q != 5'd0;
  assign head_close       = event_head[52];
  assign head_code        = event_head[51:48];
  assign head_fields      = event_head[47:32];
  assign head_low         = event_head[31:0];

  // Partition buffers: a head register in front of seven stored records

  logic [63:0]           buffer_q[PARTITIONS][MERGER_BUFFER_DEPTH-1];
  logic [2:0]            buffer_write_q[PARTITIONS];
  logic [2:0]            buffer_read_q[PARTITIONS];
  logic [2:0]            buffer_count_q[PARTITIONS];
  logic [63:0]           front_q[PARTITIONS];
  logic [PARTITIONS-1:0] front_valid_q;
  logic [PARTITIONS-1:0] front_pop;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_buffer
    logic store;
    logic refill;

    assign store  = link_valid[p] && front_valid_q[p] && !(front_pop[p] && buffer_count_q[p] == 3'd0);
    assign refill = front_pop[p] || !front_valid_q[p];

    always_ff @(posedge clk) begin
      if (store) begin
        buffer_q[p][buffer_write_q[p]] <= link_data[p];
      end
      if (refill) begin
        front_q[p] <= buffer_count_q[p] != 3'd0 ? buffer_q[p][buffer_read_q[p]] : link_data[p];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        buffer_write_q[p] <= '0;
        buffer_read_q[p]  <= '0;
        buffer_count_q[p] <= '0;
        front_valid_q[p]  <= 1'b0;
      end else begin
        if (store) begin
          buffer_write_q[p] <= buffer_write_q[p] == 3'(MERGER_BUFFER_DEPTH - 2) ? 3'd0 : buffer_write_q[p] + 3'd1;
        end
        if (refill && buffer_count_q[p] != 3'd0) begin
          buffer_read_q[p] <= buffer_read_q[p] == 3'(MERGER_BUFFER_DEPTH - 2) ? 3'd0 : buffer_read_q[p] + 3'd1;
        end
        buffer_count_q[p] <= buffer_count_q[p] + {2'd0, store}
                           - {2'd0, refill && buffer_count_q[p] != 3'd0};
        if (refill) begin
          front_valid_q[p] <= buffer_count_q[p] != 3'd0 || link_valid[p];
        end
      end
    end

    // the partition holds eight credits, so a full buffer never receives
    always_ff @(posedge clk) begin
      if (!reset_q) begin
        assert (!(store && buffer_count_q[p] == 3'(MERGER_BUFFER_DEPTH - 1)));
      end
    end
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
  logic [PARTITIONS-1:0] front_marker;
  logic [PARTITIONS-1:0] request;
  logic [PARTITIONS-1:0] grant;
  logic                  advance;
  logic                  forward;
  logic                  end_of_beam;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      front_marker[p] = front_q[p][63:60] == KIND_END_OF_PASS;
    end
  end

  assign request = {PARTITIONS{pass_q}} & front_valid_q & ~front_marker & ~finished_q;

  // round robin: the first request at or above the priority mask, else the first overall
  logic [PARTITIONS-1:0] masked;
  logic [PARTITIONS-1:0] masked_grant;
  logic [PARTITIONS-1:0] plain_grant;

  assign masked       = request & priority_q;
  assign masked_grant = masked & ~(masked - 1'b1);
  assign plain_grant  = request & ~(request - 1'b1);
  assign grant        = advance ? (masked != '0 ? masked_grant : plain_grant) : '0;
  assign forward      = grant != '0;
  assign end_of_beam  = advance && pass_q && finished_q == '1;

  assign front_pop = grant | ({PARTITIONS{pass_q}} & front_valid_q & front_marker & ~finished_q);

  assign event_pop = advance && !pass_q && event_head_valid && !(head_close && head_low[24:20] != 5'd0)
                   || end_of_beam;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pass_q       <= 1'b0;
      finished_q   <= '0;
      detections_q <= '0;
      priority_q   <= '1;
    end else begin
      if (!pass_q && event_head_valid && head_close && head_low[24:20] != 5'd0) begin
        pass_q <= 1'b1;
      end else if (end_of_beam) begin
        pass_q <= 1'b0;
      end
      if (end_of_beam) begin
        finished_q   <= '0;
        detections_q <= '0;
      end else begin
        finished_q   <= finished_q | (front_pop & front_marker);
        detections_q <= detections_q + {12'd0, forward};
      end
      if (forward) begin
        priority_q <= ~((grant << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_q) begin
      pass_slot_q   <= head_low[7:4];
      pass_beam_q   <= head_low[11:8];
      pass_visits_q <= head_low[24:20];
    end
  end

  assign bank_free_valid = end_of_beam;
  assign bank_free       = pass_slot_q[2:0];
  assign event_credit    = event_pop;

  // Record selection

  logic        produce;
  logic [63:0] record;
  logic [63:0] detection;

  always_comb begin
    detection = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      detection = detection | ({64{grant[p]}} & front_q[p]);
    end
  end

  always_comb begin
    produce = 1'b0;
    record  = detection;
    if (forward) begin
      produce = 1'b1;
    end else if (end_of_beam) begin
      produce = 1'b1;
      record  = {KIND_END_OF_BEAM, pass_slot_q, pass_beam_q, 31'd0, pass_visits_q, 3'd0, detections_q};
    end else if (event_pop) begin
      produce = 1'b1;
      if (head_close) begin
        record = {KIND_STATUS, STATUS_SLOT_EMPTY, head_low[7:4], head_low[11:8], 48'd0};
      end else begin
        record = {KIND_STATUS, head_code, head_fields, 8'd0, head_low};
      end
    end
  end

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

  assign advance = !merge_valid_q || !skid_valid_q;
  assign move    = merge_valid_q && !skid_valid_q;
  assign take    = out_valid_q && det_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      merge_valid_q <= 1'b0;
    end else if (advance) begin
      merge_valid_q <= produce;
    end
    if (advance) begin
      merge_q <= record;
    end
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
    if (!skid_valid_q) begin
      skid_q <= merge_q;
    end
  end

  assign det_valid = out_valid_q;
  assign det_data  = out_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(event_valid && event_count_q == 5'(EVENT_QUEUE_DEPTH)));
    end
  end

endmodule
