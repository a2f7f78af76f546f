// Pass requests waiting for the CFAR engine, oldest first
module bsi_cfar_pass_queue (
    input  logic       clk,
    input  logic       reset,
    input  logic       push,
    input  logic [3:0] push_slot,
    input  logic [3:0] push_beam,
    input  logic [7:0] push_scale,
    input  logic       pop,
    output logic       not_empty,
    output logic [3:0] head_slot,
    output logic [3:0] head_beam,
    output logic [7:0] head_scale
);

  localparam int DEPTH = 16;

  logic [15:0] entry_q [DEPTH];
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [4:0] count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= {push_slot, push_beam, push_scale};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      count_q <= count_q + 5'(push) - 5'(pop);
    end
  end

  assign not_empty = count_q != 5'd0;
  assign head_slot = entry_q[read_pointer_q][15:12];
  assign head_beam = entry_q[read_pointer_q][11:8];
  assign head_scale = entry_q[read_pointer_q][7:0];

  // Every pass in flight has its close event in the merger's 16-entry event
  // queue until its end-of-beam record. The intake decodes a header only while
  // 8 of those entries are free, and one packet (or one header time-out) adds
  // at most five events, so at most 13 closes are in flight: one pass running
  // and at most 12 waiting here. A missed or dropped last visit closes its slot
  // at once, whatever pass its bank already has pending, so the bank stall
  // does not bound this queue. Sixteen entries hold the 12.
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset)
      !(push && !pop && count_q == 5'(DEPTH)));
  queue_pop_only_when_filled: assert property (@(posedge clk) disable iff (reset)
      !(pop && count_q == 5'd0));

endmodule
