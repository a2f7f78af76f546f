// BIST hold, start and done signals between the centre and the rest of the spine
module bsi_spine_test
  import bsi_pkg::*;
(
    input  logic                  clk,
    input  logic                  run_sync,

    input  logic                  hold,
    output logic                  intake_hold,
    output logic                  scheduler_hold,
    input  logic                  intake_drained,
    output logic                  drained,

    input  logic                  start,
    output logic [PARTITIONS-1:0] port_start,
    input  logic [PARTITIONS-1:0] port_done,
    input  logic [7:0]            port_fail[PARTITIONS],
    output logic [PARTITIONS-1:0] done,
    output logic [7:0]            fail[PARTITIONS]
);

  logic start_west;
  logic start_east;

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(1)
  ) u_hold_west (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (hold),
      .pipe_out(intake_hold)
  );

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(1)
  ) u_hold_east (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (hold),
      .pipe_out(scheduler_hold)
  );

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(1)
  ) u_drained (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (intake_drained),
      .pipe_out(drained)
  );

  // start pulse: one stage per half, then the port registers, same depth for all eight
  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(1)
  ) u_start_west (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (start),
      .pipe_out(start_west)
  );

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(1)
  ) u_start_east (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (start),
      .pipe_out(start_east)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    assign port_start[p] = p >= 2 && p <= 5 ? start_east : start_west;

    bsi_spine_pipe #(
        .WIDTH (9),
        .STAGES(1)
    ) u_result (
        .clk     (clk),
        .run_sync(run_sync),
        .pipe_in ({port_done[p], port_fail[p]}),
        .pipe_out({done[p], fail[p]})
    );
  end

endmodule
