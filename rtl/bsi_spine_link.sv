// Spine pipeline for a valid and its data; only the valid is reset
module bsi_spine_link #(
    parameter int WIDTH = 64,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic             run_sync,
    input  logic             valid_in,
    input  logic [WIDTH-1:0] data_in,
    output logic             valid_out,
    output logic [WIDTH-1:0] data_out
);

  logic             reset_q;
  logic             valid_q[STAGES];
  logic [WIDTH-1:0] data_q [STAGES];

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < STAGES; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= valid_in;
      for (int i = 1; i < STAGES; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_q[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      data_q[i] <= data_q[i-1];
    end
  end

  assign valid_out = valid_q[STAGES-1];
  assign data_out  = data_q[STAGES-1];

endmodule
