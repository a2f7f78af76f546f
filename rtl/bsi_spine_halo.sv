// Row-end halo pair between partitions 3 and 4, two stages each way in the east column
module bsi_spine_halo (
    input  logic        clk,
    input  logic        run_sync,

    input  logic        upper_out_valid,
    input  logic [63:0] upper_out_data,
    output logic        upper_out_credit,
    output logic        upper_in_valid,
    output logic [63:0] upper_in_data,
    input  logic        upper_in_credit,

    input  logic        lower_out_valid,
    input  logic [63:0] lower_out_data,
    output logic        lower_out_credit,
    output logic        lower_in_valid,
    output logic [63:0] lower_in_data,
    input  logic        lower_in_credit
);

  // partition 3 upward to partition 4
  bsi_spine_link #(
      .WIDTH (64),
      .STAGES(2)
  ) u_upward (
      .clk      (clk),
      .run_sync (run_sync),
      .valid_in (upper_out_valid),
      .data_in  (upper_out_data),
      .valid_out(lower_in_valid),
      .data_out (lower_in_data)
  );

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(2)
  ) u_upward_credit (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (lower_in_credit),
      .pipe_out(upper_out_credit)
  );

  // partition 4 downward to partition 3
  bsi_spine_link #(
      .WIDTH (64),
      .STAGES(2)
  ) u_downward (
      .clk      (clk),
      .run_sync (run_sync),
      .valid_in (lower_out_valid),
      .data_in  (lower_out_data),
      .valid_out(upper_in_valid),
      .data_out (upper_in_data)
  );

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(2)
  ) u_downward_credit (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (upper_in_credit),
      .pipe_out(lower_out_credit)
  );

endmodule
