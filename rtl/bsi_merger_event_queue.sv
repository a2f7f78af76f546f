// Merger event queue, one clock gate per entry
module bsi_merger_event_queue #(
    parameter int WIDTH = 35
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_entry
);

  localparam int DEPTH = bsi_pkg::EVENT_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entries[DEPTH];
  logic [POINTER_WIDTH-1:0] write_q;
  logic [DEPTH-1:0]         read_q;
  logic [POINTER_WIDTH:0]   count_q;

  // Entries

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] event_q;

    bsi_clock_gate u_gate (
        .clk        (clk),
        .enable     (push && write_q == POINTER_WIDTH'(entry)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      event_q <= push_entry;
    end

    assign entries[entry] = event_q;
  end

  // Pointers and count

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
      read_q  <= DEPTH'(1);
      count_q <= '0;
    end else begin
      write_q <= write_q + POINTER_WIDTH'(push);
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign head_valid = count_q != '0;
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | ({WIDTH{read_q[entry]}} & entries[entry]);
    end
  end

  // the intake sends only against its own count of free entries
  event_queue_never_overflows: assert property (@(posedge clk) disable iff (reset)
      !(push && count_q == (POINTER_WIDTH + 1)'(DEPTH)));

  event_queue_never_underflows: assert property (@(posedge clk) disable iff (reset)
      !(pop && count_q == '0));

endmodule
