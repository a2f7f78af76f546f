// Merger buffer for one detection link. The arbiter reads the front register directly, and the
// records behind it wait in stored entries with one-hot pointers. Every entry, the front register
// included, has its own clock gate, so a held record needs no multiplexer.
module bsi_merger_buffer #(
    parameter int WIDTH = 48
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             link_valid,
    input  logic [WIDTH-1:0] link_record,
    input  logic             pop,
    output logic             front_valid,
    output logic [WIDTH-1:0] front_record
);

  localparam int STORED = bsi_pkg::MERGER_BUFFER_DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(STORED + 1);

  logic [STORED-1:0]      write_q;
  logic [STORED-1:0]      read_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   front_valid_q;
  logic [WIDTH-1:0]       front_q;
  logic [WIDTH-1:0]       stored[STORED];
  logic [WIDTH-1:0]       stored_head;
  logic                   stored_any;
  logic                   store;
  logic                   refill;
  logic                   unload;

  assign stored_any = count_q != '0;
  assign store      = link_valid && front_valid_q && !(pop && !stored_any);
  assign refill     = pop || !front_valid_q;
  assign unload     = refill && stored_any;

  // Stored entries

  for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] record_q;

    bsi_clock_gate u_gate (
        .clk        (clk),
        .enable     (store && write_q[entry]),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record_q <= link_record;
    end

    assign stored[entry] = record_q;
  end

  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < STORED; entry++) begin
      stored_head = stored_head | ({WIDTH{read_q[entry]}} & stored[entry]);
    end
  end

  // Front register

  logic front_clk;

  bsi_clock_gate u_front_gate (
      .clk        (clk),
      .enable     (refill && (stored_any || link_valid)),
      .test_enable(test_enable),
      .gated_clk  (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_q <= stored_any ? stored_head : link_record;
  end

  // Pointers and count

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q       <= STORED'(1);
      read_q        <= STORED'(1);
      count_q       <= '0;
      front_valid_q <= 1'b0;
    end else begin
      if (store) begin
        write_q <= {write_q[STORED-2:0], write_q[STORED-1]};
      end
      if (unload) begin
        read_q <= {read_q[STORED-2:0], read_q[STORED-1]};
      end
      if (store && !unload) begin
        count_q <= count_q + 1'b1;
      end else if (unload && !store) begin
        count_q <= count_q - 1'b1;
      end
      if (refill) begin
        front_valid_q <= stored_any || link_valid;
      end
    end
  end

  assign front_valid  = front_valid_q;
  assign front_record = front_q;

  // the partition holds one credit per entry, so a full buffer never receives
  buffer_never_overflows: assert property (@(posedge clk) disable iff (reset)
      !(store && count_q == COUNT_WIDTH'(STORED)));

endmodule
