// Stream port registers, eight-beat input FIFO and credit return.
// We keep only the bits that a beat can carry: fields 0 to 2 whole (tags and close fields)
// and the 12-bit cells of fields 3 to 7. Each entry has its own clock gate. After reset the
// eight initial credits go back one a cycle, and every entry freed later returns one more.
module bsi_input_fifo (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // stream link
    input  logic         in_valid,
    input  logic         in_ctrl,
    input  logic [127:0] in_data,
    output logic         in_credit,

    // head beat
    output logic         empty,
    output logic         head_ctrl,
    output logic [47:0]  head_low,
    output logic [59:0]  head_cells,
    input  logic         pop
);

  localparam int DEPTH = bsi_pkg::INPUT_FIFO_DEPTH;
  localparam int WIDTH = 1 + 60 + 48;

  // port registers
  logic             in_valid_q;
  logic [WIDTH-1:0] in_beat_q;
  logic             in_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q <= {in_ctrl, in_data[123:112], in_data[107:96], in_data[91:80], in_data[75:64], in_data[59:48],
                  in_data[47:0]};
  end

  // storage
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [3:0]                  write_pointer_q;
  logic [3:0]                  read_pointer_q;
  logic                        push;

  assign push = in_valid_q;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] beat_q;

    bsi_clock_gate u_clock_gate (
        .clk,
        .enable     (push && write_pointer_q[2:0] == 3'(entry)),
        .test_enable,
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= in_beat_q;
    end

    assign entries[entry] = beat_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
    end
  end

  assign empty = write_pointer_q == read_pointer_q;
  assign {head_ctrl, head_cells, head_low} = entries[read_pointer_q[2:0]];

  // credit return
  logic [3:0] initial_credits_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_credits_q <= 4'(DEPTH);
      in_credit_q <= 1'b0;
    end else begin
      in_credit_q <= pop || initial_credits_q != '0;
      if (!pop && initial_credits_q != '0) begin
        initial_credits_q <= initial_credits_q - 4'd1;
      end
    end
  end

  assign in_credit = in_credit_q;

  // link rules
  assert property (@(posedge clk) disable iff (reset) !(push && (write_pointer_q ^ read_pointer_q) == 4'b1000));
  assert property (@(posedge clk) disable iff (reset) !(pop && empty));
  assert property (@(posedge clk) disable iff (reset)
      !(in_valid && !in_ctrl) || {in_data[127:124], in_data[111:108], in_data[95:92], in_data[79:76], in_data[63:60]} == '0);
  assert property (@(posedge clk) disable iff (reset) !(in_valid && in_ctrl) || in_data[127:25] == '0);

endmodule
