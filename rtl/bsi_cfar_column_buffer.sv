// CFAR column buffer: left, centre and right word groups plus the staging group.
// The three groups in use rotate by one Doppler row on every step of the sweep, so the
// seven window rows always sit at the taps (row 3 holds the cells under test). At a
// group boundary the groups move one place left and the staging group becomes the right
// group; the halo words enter as the left group of group 0 and the right group of group 7.
module bsi_cfar_column_buffer (
    input  logic                  clk,
    input  logic                  test_enable,
    input  logic                  stage_write,
    input  logic [3:0]            stage_row,
    input  logic [63:0]           stage_data,
    input  logic                  rotate,
    input  logic                  shift,
    input  logic                  shift_first,
    input  logic                  shift_last,
    input  logic [15:0][47:0]     halo_lo_words,
    input  logic [15:0][47:0]     halo_hi_words,
    output logic [6:0][9:0][15:0] taps
);

  // Ring position p holds Doppler row (p - 3) mod 16 at the start of a group, so a
  // word filed by row r enters at position (r + 3) mod 16.
  logic [47:0] left_q [16];
  logic [63:0] centre_q [16];
  logic [63:0] right_q [16];
  logic [15:0][63:0] stage_words;

  // staging rows
  for (genvar row = 0; row < 16; row++) begin : g_stage_row
    logic row_clk;
    logic [63:0] word_q;

    bsi_clock_gate u_gate (
        .clk        (clk),
        .enable     (stage_write && stage_row == 4'(row)),
        .test_enable(test_enable),
        .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word_q <= stage_data;
    end

    assign stage_words[row] = word_q;
  end

  // rings
  logic left_clk;
  logic centre_clk;
  logic right_clk;

  bsi_clock_gate u_left_gate (
      .clk        (clk),
      .enable     (rotate || shift),
      .test_enable(test_enable),
      .gated_clk  (left_clk)
  );

  bsi_clock_gate u_centre_gate (
      .clk        (clk),
      .enable     (rotate || shift),
      .test_enable(test_enable),
      .gated_clk  (centre_clk)
  );

  bsi_clock_gate u_right_gate (
      .clk        (clk),
      .enable     (rotate || shift),
      .test_enable(test_enable),
      .gated_clk  (right_clk)
  );

  always_ff @(posedge left_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (!shift) begin
        left_q[p] <= left_q[(p + 1) % 16];
      end else if (shift_first) begin
        left_q[p] <= halo_lo_words[(p + 13) % 16];
      end else begin
        left_q[p] <= centre_q[p][63:16];
      end
    end
  end

  always_ff @(posedge centre_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (!shift) begin
        centre_q[p] <= centre_q[(p + 1) % 16];
      end else begin
        centre_q[p] <= right_q[p];
      end
    end
  end

  always_ff @(posedge right_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (!shift) begin
        right_q[p] <= right_q[(p + 1) % 16];
      end else if (shift_last) begin
        right_q[p] <= {16'd0, halo_hi_words[(p + 13) % 16]};
      end else begin
        right_q[p] <= stage_words[(p + 13) % 16];
      end
    end
  end

  // taps, columns -3 to +6 around the group's first bin
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      for (int j = 0; j < 3; j++) begin
        taps[t][j] = left_q[t][16*j+:16];
      end
      for (int j = 0; j < 4; j++) begin
        taps[t][j+3] = centre_q[t][16*j+:16];
      end
      for (int j = 0; j < 3; j++) begin
        taps[t][j+7] = right_q[t][16*j+:16];
      end
    end
  end

endmodule
