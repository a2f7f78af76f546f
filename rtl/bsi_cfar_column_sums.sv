// Doppler sums of the ten window columns, shared by all lanes
module bsi_cfar_column_sums (
    input  logic                  clk,
    input  logic                  test_enable,
    input  logic                  load,
    input  logic [6:0][9:0][15:0] taps,
    output logic [9:0][17:0]      outer,
    output logic [9:0][17:0]      inner,
    output logic [3:0][15:0]      cut
);

  logic sums_clk;
  logic [9:0][17:0] outer_q;
  logic [9:0][17:0] inner_q;
  logic [3:0][15:0] cut_q;

  bsi_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (sums_clk)
  );

  // rows at Doppler offsets 2 and 3, and the three inner rows
  always_ff @(posedge sums_clk) begin
    for (int j = 0; j < 10; j++) begin
      outer_q[j] <= 18'(taps[0][j]) + 18'(taps[1][j]) + 18'(taps[5][j]) + 18'(taps[6][j]);
      inner_q[j] <= 18'(taps[2][j]) + 18'(taps[3][j]) + 18'(taps[4][j]);
    end
    for (int k = 0; k < 4; k++) begin
      cut_q[k] <= taps[3][k+3];
    end
  end

  assign outer = outer_q;
  assign inner = inner_q;
  assign cut = cut_q;

endmodule
