// One CFAR lane: training sum, threshold and comparison for one cell under test.
// The training sum takes both Doppler sums of the four outer columns and only the
// outer rows of the three guard columns. The lane detects when 8 * CUT * N exceeds
// scale * S, computed exactly with the product split into two 22 x 4 halves.
module bsi_cfar_lane #(
    parameter int LANE = 0,
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             test_enable,
    input  logic             load_h1,
    input  logic             load_h2,
    input  logic             load_m1,
    input  logic             load_result,
    input  logic [1:0]       phase,
    input  logic [2:0]       group,
    input  logic [2:0]       part_index,
    input  logic [7:0]       scale,
    input  logic [9:0][17:0] outer,
    input  logic [9:0][17:0] inner,
    input  logic [3:0][15:0] cut,
    output logic             detect,
    output logic [15:0]      cut_value,
    output logic [21:0]      training_sum
);

  localparam int PHASES = (4 + LANES - 1) / LANES;

  // window columns for this phase's cell under test
  logic [6:0][17:0] outer_window;
  logic [3:0][17:0] inner_window;
  logic [15:0] cut_selected;
  logic [1:0] cut_index;

  always_comb begin
    outer_window = '0;
    inner_window = '0;
    cut_selected = '0;
    cut_index = '0;
    for (int k = 0; k < PHASES; k++) begin
      if (phase == 2'(k) && k * LANES + LANE < 4) begin
        for (int t = 0; t < 7; t++) begin
          outer_window[t] = outer[(k*LANES+LANE+t)%10];
        end
        inner_window[0] = inner[(k*LANES+LANE)%10];
        inner_window[1] = inner[(k*LANES+LANE+1)%10];
        inner_window[2] = inner[(k*LANES+LANE+5)%10];
        inner_window[3] = inner[(k*LANES+LANE+6)%10];
        cut_selected = cut[(k*LANES+LANE)%4];
        cut_index = 2'(k * LANES + LANE);
      end
    end
  end

  // Training count code: 0 for N = 40, then 1, 2, 3 for N = 22, 26, 33.
  // Bins 0, 1, 2 of the range give codes 1, 2, 3 and bins 253, 254, 255 codes 3, 2, 1.
  logic [1:0] weight_code;

  always_comb begin
    weight_code = 2'd0;
    if (part_index == 3'd0 && group == 3'd0 && cut_index != 2'd3) begin
      weight_code = cut_index + 2'd1;
    end
    if (part_index == 3'd7 && group == 3'd7 && cut_index != 2'd0) begin
      weight_code = 2'd0 - cut_index;
    end
  end

  // stage h1: three partial training sums
  logic h1_clk;
  logic [19:0] part_a_q;
  logic [19:0] part_b_q;
  logic [19:0] part_c_q;
  logic [15:0] cut_h1_q;
  logic [1:0] weight_h1_q;

  bsi_clock_gate u_h1_gate (
      .clk        (clk),
      .enable     (load_h1),
      .test_enable(test_enable),
      .gated_clk  (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    part_a_q <= 20'(outer_window[0]) + 20'(inner_window[0]) + 20'(outer_window[1]) + 20'(inner_window[1]);
    part_b_q <= 20'(outer_window[2]) + 20'(outer_window[3]) + 20'(outer_window[4]);
    part_c_q <= 20'(outer_window[5]) + 20'(inner_window[2]) + 20'(outer_window[6]) + 20'(inner_window[3]);
    cut_h1_q <= cut_selected;
    weight_h1_q <= weight_code;
  end

  // stage h2: training sum S
  logic h2_clk;
  logic [21:0] sum_h2_q;
  logic [15:0] cut_h2_q;
  logic [1:0] weight_h2_q;

  bsi_clock_gate u_h2_gate (
      .clk        (clk),
      .enable     (load_h2),
      .test_enable(test_enable),
      .gated_clk  (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    sum_h2_q <= 22'(part_a_q) + 22'(part_b_q) + 22'(part_c_q);
    cut_h2_q <= cut_h1_q;
    weight_h2_q <= weight_h1_q;
  end

  // stage m1: scale * S in two halves, CUT * N from shifted terms
  logic [21:0] weight_term_a;
  logic [21:0] weight_term_b;
  logic [21:0] weight_term_c;

  always_comb begin
    case (weight_h2_q)
      2'd1: begin
        weight_term_a = {2'd0, cut_h2_q, 4'd0};
        weight_term_b = {4'd0, cut_h2_q, 2'd0};
        weight_term_c = {5'd0, cut_h2_q, 1'd0};
      end
      2'd2: begin
        weight_term_a = {2'd0, cut_h2_q, 4'd0};
        weight_term_b = {3'd0, cut_h2_q, 3'd0};
        weight_term_c = {5'd0, cut_h2_q, 1'd0};
      end
      2'd3: begin
        weight_term_a = {1'd0, cut_h2_q, 5'd0};
        weight_term_b = {6'd0, cut_h2_q};
        weight_term_c = 22'd0;
      end
      default: begin
        weight_term_a = {1'd0, cut_h2_q, 5'd0};
        weight_term_b = {3'd0, cut_h2_q, 3'd0};
        weight_term_c = 22'd0;
      end
    endcase
  end

  logic m1_clk;
  logic [25:0] product_low_q;
  logic [25:0] product_high_q;
  logic [21:0] weighted_cut_q;
  logic [21:0] sum_m1_q;
  logic [15:0] cut_m1_q;

  bsi_clock_gate u_m1_gate (
      .clk        (clk),
      .enable     (load_m1),
      .test_enable(test_enable),
      .gated_clk  (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    product_low_q <= 26'(sum_h2_q) * 26'(scale[3:0]);
    product_high_q <= 26'(sum_h2_q) * 26'(scale[7:4]);
    weighted_cut_q <= weight_term_a + weight_term_b + weight_term_c;
    sum_m1_q <= sum_h2_q;
    cut_m1_q <= cut_h2_q;
  end

  // result: detect when 8 * CUT * N - scale * S - 1 is not negative
  logic [31:0] margin;

  assign margin = {7'd0, weighted_cut_q, 3'd0} + ~{6'd0, product_low_q} + ~{2'd0, product_high_q, 4'd0} + 32'd1;

  logic result_clk;
  logic detect_q;
  logic [21:0] sum_q;
  logic [15:0] cut_q;

  bsi_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (load_result),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    detect_q <= margin < 32'h8000_0000;
    sum_q <= sum_m1_q;
    cut_q <= cut_m1_q;
  end

  assign detect = detect_q;
  assign cut_value = cut_q;
  assign training_sum = sum_q;

endmodule
