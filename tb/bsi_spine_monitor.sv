// Spine latency monitor, bound into bsi_top by tb/latency.mk and never part of the sign-off bench
module bsi_spine_monitor #(
    parameter int PARTITIONS = 8
) (
    input logic                  clk,

    // intake input buffer
    input logic                  stream_push,
    input logic                  take,
    input logic [PARTITIONS-1:0] emit_target,
    input logic                  emit_control,

    // input FIFO writes
    input logic [PARTITIONS-1:0] fifo_push,
    input logic [PARTITIONS-1:0] fifo_control,

    // halo send registers and receive buffers
    input logic [PARTITIONS-1:0] up_send,
    input logic [PARTITIONS-1:0] down_send,
    input logic [PARTITIONS-1:0] lo_receive,
    input logic [PARTITIONS-1:0] hi_receive
);

  longint cycle;
  int     stream_bound;
  int     halo_bound;
  bit     failed;

  // Each sample is taken at the rising edge that loads the register named in the port list, so a
  // difference of cycle numbers is the latency in cycles.
  longint buffered [$];
  longint stream_capture [PARTITIONS][$];
  longint stream_leave [PARTITIONS][$];
  longint up_sent [PARTITIONS][$];
  longint down_sent [PARTITIONS][$];

  longint stream_beats;
  longint halo_beats;
  longint row_end_beats;
  int     stream_max;
  int     stream_held_max;
  int     halo_max;
  int     row_max;
  int     row_end_max;

  initial begin
    cycle = 0;
    failed = 1'b0;
    stream_beats = 0;
    halo_beats = 0;
    row_end_beats = 0;
    stream_max = 0;
    stream_held_max = 0;
    halo_max = 0;
    row_max = 0;
    row_end_max = 0;
    if (!$value$plusargs("stream_latency_bound=%d", stream_bound))
      stream_bound = 6;
    if (!$value$plusargs("halo_latency_bound=%d", halo_bound))
      halo_bound = 5;
  end

  task automatic over_bound(input string what, input int cycles, input int bound);
    if (!failed)
      $display("LATENCY FAIL cycle %0d: %s took %0d cycles, bound %0d", cycle, what, cycles, bound);
    failed = 1'b1;
  endtask

  task automatic halo_arrival(input int from, input int to, input longint sent);
    int latency;
    bit row_end;
    latency = int'(cycle - sent);
    row_end = (from == 3 && to == 4) || (from == 4 && to == 3);
    halo_beats++;
    if (latency > halo_max)
      halo_max = latency;
    if (row_end) begin
      row_end_beats++;
      if (latency > row_end_max)
        row_end_max = latency;
    end else if (latency > row_max) begin
      row_max = latency;
    end
    if (latency > halo_bound)
      over_bound($sformatf("halo beat from partition %0d to %0d", from, to), latency, halo_bound);
  endtask

  always @(posedge clk) begin
    longint captured;
    int     latency;
    int     held;
    cycle <= cycle + 1;

    // The head leaves the input buffer before a new beat lands behind it
    if (take) begin
      if (buffered.size() == 0) begin
        $display("LATENCY FAIL cycle %0d: the intake took a beat from an empty input buffer", cycle);
        failed = 1'b1;
        captured = cycle;
      end else begin
        captured = buffered.pop_front();
      end
      if (!emit_control) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (emit_target[p]) begin
            stream_capture[p].push_back(captured);
            stream_leave[p].push_back(cycle);
          end
        end
      end
    end
    if (stream_push)
      buffered.push_back(cycle);

    // Waiting in the input buffer for flow control is not spine latency, so the figure counts
    // from the first edge at which the beat could have left the buffer
    for (int p = 0; p < PARTITIONS; p++) begin
      if (fifo_push[p] && !fifo_control[p]) begin
        if (stream_capture[p].size() == 0) begin
          $display("LATENCY FAIL cycle %0d: partition %0d wrote a data beat that the intake never sent", cycle, p);
          failed = 1'b1;
        end else begin
          captured = stream_capture[p].pop_front();
          held = int'(stream_leave[p].pop_front() - captured) - 1;
          latency = int'(cycle - captured) - held;
          stream_beats++;
          if (latency > stream_max)
            stream_max = latency;
          if (latency + held > stream_held_max)
            stream_held_max = latency + held;
          if (latency > stream_bound)
            over_bound($sformatf("data beat to partition %0d", p), latency, stream_bound);
        end
      end
    end

    // Halo beats arrive in the order they were sent on each link
    for (int p = 0; p < PARTITIONS; p++) begin
      if (up_send[p])
        up_sent[p].push_back(cycle);
      if (down_send[p])
        down_sent[p].push_back(cycle);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (lo_receive[p]) begin
        if (p == 0 || up_sent[p - 1].size() == 0) begin
          $display("LATENCY FAIL cycle %0d: partition %0d received a lower halo beat never sent", cycle, p);
          failed = 1'b1;
        end else begin
          halo_arrival(p - 1, p, up_sent[p - 1].pop_front());
        end
      end
      if (hi_receive[p]) begin
        if (p == PARTITIONS - 1 || down_sent[p + 1].size() == 0) begin
          $display("LATENCY FAIL cycle %0d: partition %0d received an upper halo beat never sent", cycle, p);
          failed = 1'b1;
        end else begin
          halo_arrival(p + 1, p, down_sent[p + 1].pop_front());
        end
      end
    end
  end

  final begin
    $display("FIGURE stream_latency_cycles %0d", stream_max);
    $display("FIGURE halo_latency_cycles %0d", halo_max);
    $display("note: %0d data beats, longest %0d cycles counting the wait in the input buffer",
             stream_beats, stream_held_max);
    $display("note: %0d halo beats, longest %0d cycles within a row and %0d over the %0d row-end beats",
             halo_beats, row_max, row_end_max, row_end_beats);
    if (stream_beats == 0 || halo_beats == 0 || row_end_beats == 0) begin
      $display("LATENCY FAIL: the run measured %0d data beats, %0d halo beats and %0d row-end beats",
               stream_beats, halo_beats, row_end_beats);
      failed = 1'b1;
    end
    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
  end

endmodule

bind bsi_top bsi_spine_monitor u_spine_monitor (
    .clk         (clk),
    .stream_push (u_intake.stream_push),
    .take        (u_intake.take),
    .emit_target (u_intake.emit_target[7:0]),
    .emit_control(u_intake.emit_control),
    .fifo_push   ({u_partition_7.u_input_fifo.push, u_partition_6.u_input_fifo.push,
                   u_partition_5.u_input_fifo.push, u_partition_4.u_input_fifo.push,
                   u_partition_3.u_input_fifo.push, u_partition_2.u_input_fifo.push,
                   u_partition_1.u_input_fifo.push, u_partition_0.u_input_fifo.push}),
    .fifo_control({u_partition_7.u_input_fifo.in_beat_q[108], u_partition_6.u_input_fifo.in_beat_q[108],
                   u_partition_5.u_input_fifo.in_beat_q[108], u_partition_4.u_input_fifo.in_beat_q[108],
                   u_partition_3.u_input_fifo.in_beat_q[108], u_partition_2.u_input_fifo.in_beat_q[108],
                   u_partition_1.u_input_fifo.in_beat_q[108], u_partition_0.u_input_fifo.in_beat_q[108]}),
    .up_send     ({u_partition_7.u_cfar.u_halo_hi.send, u_partition_6.u_cfar.u_halo_hi.send,
                   u_partition_5.u_cfar.u_halo_hi.send, u_partition_4.u_cfar.u_halo_hi.send,
                   u_partition_3.u_cfar.u_halo_hi.send, u_partition_2.u_cfar.u_halo_hi.send,
                   u_partition_1.u_cfar.u_halo_hi.send, u_partition_0.u_cfar.u_halo_hi.send}),
    .down_send   ({u_partition_7.u_cfar.u_halo_lo.send, u_partition_6.u_cfar.u_halo_lo.send,
                   u_partition_5.u_cfar.u_halo_lo.send, u_partition_4.u_cfar.u_halo_lo.send,
                   u_partition_3.u_cfar.u_halo_lo.send, u_partition_2.u_cfar.u_halo_lo.send,
                   u_partition_1.u_cfar.u_halo_lo.send, u_partition_0.u_cfar.u_halo_lo.send}),
    .lo_receive  ({u_partition_7.u_cfar.u_halo_lo.in_valid_q, u_partition_6.u_cfar.u_halo_lo.in_valid_q,
                   u_partition_5.u_cfar.u_halo_lo.in_valid_q, u_partition_4.u_cfar.u_halo_lo.in_valid_q,
                   u_partition_3.u_cfar.u_halo_lo.in_valid_q, u_partition_2.u_cfar.u_halo_lo.in_valid_q,
                   u_partition_1.u_cfar.u_halo_lo.in_valid_q, u_partition_0.u_cfar.u_halo_lo.in_valid_q}),
    .hi_receive  ({u_partition_7.u_cfar.u_halo_hi.in_valid_q, u_partition_6.u_cfar.u_halo_hi.in_valid_q,
                   u_partition_5.u_cfar.u_halo_hi.in_valid_q, u_partition_4.u_cfar.u_halo_hi.in_valid_q,
                   u_partition_3.u_cfar.u_halo_hi.in_valid_q, u_partition_2.u_cfar.u_halo_hi.in_valid_q,
                   u_partition_1.u_cfar.u_halo_hi.in_valid_q, u_partition_0.u_cfar.u_halo_hi.in_valid_q})
);
