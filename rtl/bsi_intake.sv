// Stream intake at the west edge. Beats land in a two-entry input buffer, are framed into packets
// and leave on the spine bus with a target mask, one beat a cycle. Dwell headers are checked
// against the expected-beam queue one queue entry per cycle, and every close, status and
// configuration beat is inserted into the same ordered bus, so the stream stalls while we insert.
module bsi_intake
  import bsi_pkg::*;
  import bsi_top_pkg::*;
(
    input  logic                 clk,
    input  logic                 run_sync,

    input  logic                 stream_valid,
    output logic                 stream_ready,
    input  logic [127:0]         stream_data,

    output logic                 beat_valid,
    output logic [TARGETS-1:0]   beat_target,
    output logic                 beat_control,
    output logic [127:0]         beat_data,

    input  logic [PARTITIONS-1:0] stream_credit,
    input  logic                 event_credit,
    input  logic                 bank_free_valid,
    input  logic [2:0]           bank_free,

    input  logic                 tag_valid,
    input  beam_tag_t            tag,
    input  logic                 scheduler_quiet,
    output logic                 retire,

    input  logic                 bist_hold,
    output logic                 drained
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    CLASSIFY,
    CHECK,
    DROP,
    DATA,
    CLOSE,
    BODY,
    TIMEOUT,
    DRAIN,
    FLUSH,
    PAUSED
  } state_t;

  typedef enum logic [2:0] {
    EMIT_NONE,
    EMIT_DATA,
    EMIT_CLOSE,
    EMIT_STATUS,
    EMIT_CONFIG
  } emit_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  // Input buffer

  logic [127:0] buffer_q[2];
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   buffer_count_q;
  logic         ready_q;
  logic         stream_push;
  logic         take;
  logic [127:0] head;
  logic         head_valid;
  logic         bist_stop;

  assign stream_push = stream_valid & ready_q;
  assign head        = buffer_q[read_pointer_q];
  assign head_valid  = buffer_count_q != 2'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (stream_push && write_pointer_q == 1'(i)) begin
        buffer_q[i] <= stream_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      buffer_count_q  <= 2'd0;
    end else begin
      write_pointer_q <= write_pointer_q ^ stream_push;
      read_pointer_q  <= read_pointer_q ^ take;
      buffer_count_q  <= buffer_count_q + {1'b0, stream_push} - {1'b0, take};
    end
  end

  // The ready register assumes a beat arrives whenever it is high, so stream_valid stays off
  // this path. The reset term is the synchronizer output, which closes the port at edge 3.
  always_ff @(posedge clk) begin
    ready_q <= run_sync & ~bist_stop
             & ({1'b0, buffer_count_q} + {2'b0, ready_q} - {2'b0, take} <= 3'd1);
  end

  assign stream_ready = ready_q;

  // Beat decode

  logic       marker;
  logic [3:0] packet_type;
  logic       dwell_header;
  logic       config_header;
  logic [3:0] malformed_reason;
  logic       body_clean;
  logic [7:0] header_number;
  logic [3:0] header_beam;

  assign marker        = head[15:12] == MARKER;
  assign packet_type   = head[11:8];
  assign header_number = head[23:16];
  assign header_beam   = head[3:0];
  assign dwell_header  = marker && packet_type == TYPE_DWELL && head[7:4] == 4'd0 && head[127:24] == '0;
  assign config_header = marker && packet_type == TYPE_CONFIG && head[7:4] == 4'd0 && head[127:16] == '0;

  always_comb begin
    if (!marker) begin
      malformed_reason = 4'd1;
    end else if (packet_type != TYPE_DWELL && packet_type != TYPE_CONFIG) begin
      malformed_reason = 4'd2;
    end else begin
      malformed_reason = 4'd3;
    end
  end

  always_comb begin
    body_clean = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (head[16*k+8+:8] != 8'd0) begin
        body_clean = 1'b0;
      end
    end
  end

  // Expected-beam queue

  beam_tag_t  queue_head;
  logic [2:0] queue_count;
  logic [7:0] distance;

  bsi_expected_queue u_queue (
      .clk     (clk),
      .reset   (reset_q),
      .push    (tag_valid),
      .push_tag(tag),
      .pop     (retire),
      .head    (queue_head),
      .count   (queue_count)
  );


  // State

  state_t     state_q;
  logic       hunting_q;
  logic [7:0] dwell_number_q;
  logic [3:0] dwell_beam_q;
  logic [3:0] dwell_slot_q;
  logic [7:0] dwell_scale_q;
  logic       dwell_last_q;
  logic       dwell_first_q;
  logic       dwell_accept_q;
  logic [8:0] beat_index_q;
  logic [1:0] miss_count_q;
  logic [3:0] drop_reason_q;
  logic [1:0] body_index_q;
  logic [11:0] wait_count_q;
  logic       timeout_pending_q;
  logic [3:0] credit_q[PARTITIONS];
  logic [4:0] event_free_q;
  logic [1:0] bank_busy_q[BANKS];
  logic [4:0] visits_q[SLOTS];

  logic       event_room;
  logic       credits_all;
  logic       credits_full;
  logic       banks_idle;
  logic [SLOTS-1:0] open_slots;
  logic [2:0] data_partition;
  logic [4:0] head_slot_visits;
  logic [4:0] dwell_slot_visits;
  logic       head_close_ready;
  logic       dwell_close_ready;

  assign distance          = dwell_number_q - queue_head.number;
  assign event_room        = event_free_q >= 5'd8;
  assign data_partition    = beat_index_q[4:2];
  assign head_slot_visits  = visits_q[queue_head.slot];
  assign dwell_slot_visits = visits_q[dwell_slot_q];
  assign head_close_ready  = head_slot_visits == 5'd0 || credits_all;
  assign dwell_close_ready = credits_all;

  always_comb begin
    credits_all  = 1'b1;
    credits_full = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credit_q[p] == 4'd0) begin
        credits_all = 1'b0;
      end
      if (credit_q[p] != 4'(INPUT_FIFO_DEPTH)) begin
        credits_full = 1'b0;
      end
    end
  end

  always_comb begin
    banks_idle = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_busy_q[b] != 2'd0) begin
        banks_idle = 1'b0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      open_slots[s] = visits_q[s] != 5'd0;
    end
  end

  assign bist_stop = state_q == DRAIN || state_q == FLUSH || state_q == PAUSED;
  assign drained   = state_q == PAUSED;

  // Sequencing

  state_t     state_next;
  emit_t      emit;
  logic       emit_close_head;
  logic [63:0] status_record;
  logic       accept;
  logic       clear_all_slots;
  logic       header_taken;
  logic       wait_counts;

  always_comb begin
    state_next      = state_q;
    emit            = EMIT_NONE;
    emit_close_head = 1'b0;
    status_record   = '0;
    take            = 1'b0;
    retire          = 1'b0;
    accept          = 1'b0;
    clear_all_slots = 1'b0;
    header_taken    = 1'b0;
    wait_counts     = 1'b0;

    unique case (state_q)
      IDLE: begin
        if (timeout_pending_q) begin
          if (!queue_head.last || head_close_ready) begin
            retire          = 1'b1;
            emit_close_head = queue_head.last;
            state_next      = TIMEOUT;
          end
        end else if (bist_hold && scheduler_quiet) begin
          // Packets keep flowing under the hold until every issued beam has been taken: an
          // upstream may take the next beam only once the stream has taken the dwell before it
          state_next = DRAIN;
        end else if (event_room) begin
          wait_counts = !head_valid;
          if (head_valid) begin
            if (hunting_q && !marker) begin
              take        = 1'b1;
              wait_counts = 1'b1;
            end else if (dwell_header) begin
              take         = 1'b1;
              header_taken = 1'b1;
              state_next   = WAIT;
            end else if (config_header) begin
              take       = 1'b1;
              emit       = EMIT_CONFIG;
              state_next = BODY;
            end else begin
              take          = 1'b1;
              wait_counts   = 1'b1;
              emit          = EMIT_STATUS;
              status_record = {KIND_STATUS, STATUS_MALFORMED, 12'd0, malformed_reason, 8'd0, head[31:0]};
            end
          end
        end
      end

      // A header can arrive one cycle after its beam transfer, while the tag is still on its way
      // from the east end. We wait until every tag of an earlier transfer is in the queue.
      WAIT: begin
        state_next = CLASSIFY;
      end

      CLASSIFY: begin
        if (queue_count != 3'd0 && distance == 8'd0 && queue_head.beam == dwell_beam_q) begin
          retire     = 1'b1;
          accept     = 1'b1;
          state_next = DATA;
        end else if (queue_count != 3'd0 && {5'd0, queue_count} > distance) begin
          state_next = CHECK;
        end else begin
          state_next = DROP;
        end
      end

      CHECK: begin
        if (miss_count_q != 2'd0) begin
          if (!queue_head.last || head_close_ready) begin
            retire          = 1'b1;
            emit_close_head = queue_head.last;
          end
        end else if (queue_head.beam == dwell_beam_q) begin
          retire     = 1'b1;
          accept     = 1'b1;
          state_next = DATA;
        end else if (!queue_head.last || head_close_ready) begin
          retire          = 1'b1;
          emit_close_head = queue_head.last;
          state_next      = DROP;
        end
      end

      DROP: begin
        emit          = EMIT_STATUS;
        status_record = {KIND_STATUS, STATUS_DWELL_DROPPED, dwell_beam_q, dwell_number_q, drop_reason_q, 40'd0};
        state_next    = DATA;
      end

      DATA: begin
        if (head_valid) begin
          if (!dwell_accept_q) begin
            take = 1'b1;
          end else if (credit_q[data_partition] != 4'd0 && bank_busy_q[dwell_slot_q[2:0]] == 2'd0) begin
            take = 1'b1;
            emit = EMIT_DATA;
          end
          if (take && beat_index_q == 9'(DATA_BEATS - 1)) begin
            state_next = dwell_accept_q && dwell_last_q ? CLOSE : IDLE;
          end
        end
      end

      CLOSE: begin
        if (dwell_close_ready) begin
          emit        = EMIT_CLOSE;
          state_next  = IDLE;
        end
      end

      BODY: begin
        if (head_valid) begin
          if (body_clean) begin
            take = 1'b1;
            emit = EMIT_CONFIG;
            if (body_index_q == 2'd3) begin
              state_next = IDLE;
            end
          end else begin
            // the offending beat stays in the buffer and opens the hunt
            emit          = EMIT_STATUS;
            status_record = {KIND_STATUS, STATUS_MALFORMED, 12'd0, 4'd4, 8'd0, head[31:0]};
            state_next    = IDLE;
          end
        end
      end

      TIMEOUT: begin
        emit          = EMIT_STATUS;
        status_record = {KIND_STATUS, STATUS_TIMEOUT, dwell_slot_q, dwell_beam_q, dwell_number_q, 40'd0};
        state_next    = IDLE;
      end

      DRAIN: begin
        if (credits_full && event_free_q == 5'(EVENT_QUEUE_DEPTH) && banks_idle && scheduler_quiet) begin
          emit            = EMIT_STATUS;
          status_record   = {KIND_STATUS, STATUS_BIST, 40'd0, open_slots};
          clear_all_slots = 1'b1;
          state_next      = FLUSH;
        end
      end

      FLUSH: begin
        if (queue_count != 3'd0) begin
          retire = 1'b1;
        end else begin
          state_next = PAUSED;
        end
      end

      PAUSED: begin
        if (!bist_hold) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (emit_close_head) begin
      emit = EMIT_CLOSE;
    end
  end

  // Close beat fields

  logic [3:0] close_slot;
  logic [3:0] close_beam;
  logic [7:0] close_scale;
  logic [4:0] close_visits;

  always_comb begin
    if (emit_close_head) begin
      close_slot   = queue_head.slot;
      close_beam   = queue_head.beam;
      close_scale  = queue_head.scale;
      close_visits = head_slot_visits;
    end else begin
      close_slot   = dwell_slot_q;
      close_beam   = dwell_beam_q;
      close_scale  = dwell_scale_q;
      close_visits = dwell_slot_visits;
    end
  end

  // Spine beat

  logic [127:0]       tagged_data;
  logic [127:0]       config_data;
  logic [127:0]       emit_data;
  logic [TARGETS-1:0] emit_target;
  logic               emit_control;
  logic               close_pass;

  assign close_pass = emit == EMIT_CLOSE && close_visits != 5'd0;

  always_comb begin
    tagged_data = head;
    for (int k = 0; k < 8; k++) begin
      tagged_data[16*k+12+:4] = 4'd0;
    end
    tagged_data[15:12] = dwell_slot_q;
    tagged_data[31:28] = beat_index_q[8:5];
    tagged_data[47:44] = {dwell_first_q, 1'b0, beat_index_q[1:0]};
  end

  // configuration beats keep the low byte of each field
  always_comb begin
    config_data = '0;
    if (state_q == IDLE) begin
      config_data[3:0] = head[3:0];
    end else begin
      for (int k = 0; k < 8; k++) begin
        config_data[8*k+:8] = head[16*k+:8];
      end
    end
  end

  always_comb begin
    emit_data    = tagged_data;
    emit_target  = '0;
    emit_control = 1'b0;
    unique case (emit)
      EMIT_DATA: begin
        emit_target[{1'b0, data_partition}] = 1'b1;
      end
      EMIT_CLOSE: begin
        emit_data    = {103'd0, close_visits, close_scale, close_beam, close_slot, CTRL_CLOSE};
        emit_target  = close_pass ? TARGET_ALL_PARTITIONS : '0;
        emit_target[TARGET_MERGER] = 1'b1;
        emit_control = 1'b1;
      end
      EMIT_STATUS: begin
        emit_data = {64'd0, status_record};
        emit_target[TARGET_MERGER] = 1'b1;
      end
      EMIT_CONFIG: begin
        emit_data = config_data;
        emit_target[TARGET_SCHEDULER] = 1'b1;
        emit_control = state_q == IDLE;
      end
      default: begin
      end
    endcase
  end

  logic               beat_valid_q;
  logic [TARGETS-1:0] beat_target_q;
  logic               beat_control_q;
  logic [127:0]       beat_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= emit != EMIT_NONE;
    end
    beat_target_q  <= emit_target;
    beat_control_q <= emit_control;
    beat_data_q    <= emit_data;
  end

  assign beat_valid   = beat_valid_q;
  assign beat_target  = beat_target_q;
  assign beat_control = beat_control_q;
  assign beat_data    = beat_data_q;

  // Framing and dwell registers

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q   <= IDLE;
      hunting_q <= 1'b1;
    end else begin
      state_q <= state_next;
      if (state_q == IDLE && take) begin
        hunting_q <= emit == EMIT_STATUS || (hunting_q && !marker);
      end
      if (state_q == BODY && emit == EMIT_STATUS) begin
        hunting_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      dwell_number_q <= header_number;
      dwell_beam_q   <= header_beam;
    end
    if (state_q == CLASSIFY) begin
      miss_count_q <= distance[1:0];
      if (queue_count != 3'd0 && distance[7]) begin
        drop_reason_q <= 4'd2;
      end else begin
        drop_reason_q <= 4'd3;
      end
    end else if (state_q == CHECK && retire && !accept) begin
      miss_count_q  <= miss_count_q - 2'd1;
      drop_reason_q <= 4'd1;
    end
    if (accept) begin
      dwell_slot_q  <= queue_head.slot;
      dwell_scale_q <= queue_head.scale;
      dwell_last_q  <= queue_head.last;
      dwell_first_q <= head_slot_visits == 5'd0;
    end
    // the time-out status names the retired entry
    if (state_q == IDLE && timeout_pending_q) begin
      dwell_slot_q   <= queue_head.slot;
      dwell_beam_q   <= queue_head.beam;
      dwell_number_q <= queue_head.number;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != DATA) begin
      beat_index_q <= '0;
    end else if (take) begin
      beat_index_q <= beat_index_q + 9'd1;
    end
    if (accept) begin
      dwell_accept_q <= 1'b1;
    end
    if (state_q == DROP) begin
      dwell_accept_q <= 1'b0;
    end
    if (state_q == IDLE) begin
      body_index_q <= 2'd1;
    end else if (state_q == BODY && take) begin
      body_index_q <= body_index_q + 2'd1;
    end
  end

  // Header time-out

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wait_count_q      <= '0;
      timeout_pending_q <= 1'b0;
    end else begin
      if (queue_count == 3'd0 || header_taken) begin
        wait_count_q <= '0;
      end else if (wait_counts) begin
        wait_count_q <= wait_count_q + 12'd1;
      end
      if (wait_counts && queue_count != 3'd0 && wait_count_q == 12'(HEADER_TIMEOUT - 1)) begin
        timeout_pending_q <= 1'b1;
      end else if (state_q == IDLE && retire) begin
        timeout_pending_q <= 1'b0;
      end
    end
  end

  // Credits, event room, bank use and slot visits

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credit_q[p] <= '0;
      end
      event_free_q <= 5'(EVENT_QUEUE_DEPTH);
      for (int b = 0; b < BANKS; b++) begin
        bank_busy_q[b] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        visits_q[s] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credit_q[p] <= credit_q[p] + {3'd0, stream_credit[p]} - {3'd0, emit_target[p]};
      end
      event_free_q <= event_free_q + {4'd0, event_credit} - {4'd0, emit_target[TARGET_MERGER]};
      for (int b = 0; b < BANKS; b++) begin
        bank_busy_q[b] <= bank_busy_q[b]
                        + {1'b0, close_pass && close_slot[2:0] == 3'(b)}
                        - {1'b0, bank_free_valid && bank_free == 3'(b)};
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (clear_all_slots || (emit == EMIT_CLOSE && close_slot == 4'(s))) begin
          visits_q[s] <= '0;
        end else if (accept && queue_head.slot == 4'(s)) begin
          visits_q[s] <= visits_q[s] + 5'd1;
        end
      end
    end
  end

  // a close with a pass waits for a free entry in every partition
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!(emit_target[p] && credit_q[p] == 4'd0));
      end
      assert (!(emit_target[TARGET_MERGER] && event_free_q == 5'd0));
    end
  end

endmodule
