// Stream distribution along the spine and the input FIFO credits back to the intake
module bsi_spine_stream
  import bsi_pkg::*;
  import bsi_top_pkg::*;
(
    input  logic                  clk,
    input  logic                  run_sync,

    input  logic                  beat_valid,
    input  logic [TARGETS-1:0]    beat_target,
    input  logic                  beat_control,
    input  logic [127:0]          beat_data,

    output logic [PARTITIONS-1:0] port_valid,
    output logic                  port_control[PARTITIONS],
    output logic [127:0]          port_data[PARTITIONS],

    output logic                  merger_valid,
    output logic                  scheduler_valid,
    output logic                  east_control,
    output logic [63:0]           east_data,

    input  logic [PARTITIONS-1:0] port_credit,
    output logic [PARTITIONS-1:0] stream_credit
);

  // Stages from the intake: first at a quarter of the spine, second at the middle, third near
  // the east end for the merger and scheduler. Partitions 0 and 7 tap the intake register,
  // 1 and 6 the first stage, 2 to 5 the second.
  localparam int TAP[PARTITIONS] = '{0, 1, 2, 2, 2, 2, 1, 0};
  localparam int CREDIT_STAGES[PARTITIONS] = '{0, 1, 1, 2, 2, 1, 1, 0};

  logic               reset_q;
  logic               valid_q[2];
  logic [TARGETS-1:0] target_q[2];
  logic               control_q[2];
  logic [127:0]       data_q[2];
  logic               merger_q;
  logic               scheduler_q;
  logic               east_control_q;
  logic [63:0]        east_data_q;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_q[0]  <= 1'b0;
      valid_q[1]  <= 1'b0;
      merger_q    <= 1'b0;
      scheduler_q <= 1'b0;
    end else begin
      valid_q[0]  <= beat_valid;
      valid_q[1]  <= valid_q[0];
      merger_q    <= valid_q[1] & target_q[1][TARGET_MERGER];
      scheduler_q <= valid_q[1] & target_q[1][TARGET_SCHEDULER];
    end
  end

  always_ff @(posedge clk) begin
    target_q[0]    <= beat_target;
    target_q[1]    <= target_q[0];
    control_q[0]   <= beat_control;
    control_q[1]   <= control_q[0];
    data_q[0]      <= beat_data;
    data_q[1]      <= data_q[0];
    east_control_q <= control_q[1];
    east_data_q    <= data_q[1][63:0];
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    if (TAP[p] == 0) begin : g_intake
      assign port_valid[p]   = beat_valid & beat_target[p];
      assign port_control[p] = beat_control;
      assign port_data[p]    = beat_data;
    end else begin : g_stage
      assign port_valid[p]   = valid_q[TAP[p]-1] & target_q[TAP[p]-1][p];
      assign port_control[p] = control_q[TAP[p]-1];
      assign port_data[p]    = data_q[TAP[p]-1];
    end

    if (CREDIT_STAGES[p] == 0) begin : g_direct
      assign stream_credit[p] = port_credit[p];
    end else begin : g_piped
      bsi_spine_pipe #(
          .WIDTH (1),
          .STAGES(CREDIT_STAGES[p])
      ) u_credit (
          .clk     (clk),
          .run_sync(run_sync),
          .pipe_in (port_credit[p]),
          .pipe_out(stream_credit[p])
      );
    end
  end

  assign merger_valid    = merger_q;
  assign scheduler_valid = scheduler_q;
  assign east_control    = east_control_q;
  assign east_data       = east_data_q;

endmodule
