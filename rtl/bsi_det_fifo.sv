// Detection record FIFO, one clock gate per entry
module bsi_det_fifo #(
    parameter int WIDTH = 59
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] pop_data,
    output logic             empty,
    output logic             full
);

  localparam int DEPTH = bsi_pkg::DETECTION_FIFO_DEPTH;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [4:0] count_q;

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] record_q;

    bsi_clock_gate u_gate (
        .clk        (clk),
        .enable     (push && write_pointer_q == 4'(entry)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record_q <= push_data;
    end

    assign entries[entry] = record_q;
  end

  // pointers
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

  assign pop_data = entries[read_pointer_q];
  assign empty = count_q == 5'd0;
  assign full = count_q == 5'(DEPTH);

  fifo_never_overflows: assert property (@(posedge clk) disable iff (reset) !(push && full));
  fifo_never_underflows: assert property (@(posedge clk) disable iff (reset) !(pop && empty));

endmodule
