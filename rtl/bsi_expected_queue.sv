// Expected-beam queue, oldest entry at position 0
module bsi_expected_queue
  import bsi_pkg::*;
  import bsi_top_pkg::*;
(
    input  logic      clk,
    input  logic      reset,
    input  logic      push,
    input  beam_tag_t push_tag,
    input  logic      pop,
    output beam_tag_t head,
    output logic [2:0] count
);

  beam_tag_t  entry_q[EXPECTED_QUEUE_DEPTH];
  logic [2:0] count_q;
  logic [2:0] write_index;

  assign write_index = count_q - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + {2'b0, push} - {2'b0, pop};
    end
  end

  // shift on pop, append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < EXPECTED_QUEUE_DEPTH; i++) begin
      if (push && write_index == 3'(i)) begin
        entry_q[i] <= push_tag;
      end else if (pop && i < EXPECTED_QUEUE_DEPTH - 1) begin
        entry_q[i] <= entry_q[(i+1)%EXPECTED_QUEUE_DEPTH];
      end
    end
  end

  assign head  = entry_q[0];
  assign count = count_q;

  // the scheduler never has more than four transfers outstanding
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count_q == 3'(EXPECTED_QUEUE_DEPTH)));
      assert (!(pop && count_q == 3'd0));
    end
  end

endmodule
