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

  localparam int DEPTH = 8;

  logic [15:0] entry_q [DEPTH];
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [3:0] count_q;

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
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  assign not_empty = count_q != 4'd0;
  assign head_slot = entry_q[read_pointer_q][15:12];
  assign head_beam = entry_q[read_pointer_q][11:8];
  assign head_scale = entry_q[read_pointer_q][7:0];

  // One pass per bank can be waiting, so eight entries never overflow
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset)
      !(push && !pop && count_q == 4'(DEPTH)));
  queue_pop_only_when_filled: assert property (@(posedge clk) disable iff (reset)
      !(pop && count_q == 4'd0));

endmodule
