// Detection links from the partition port registers to the merger, and their credits back
module bsi_spine_detection
  import bsi_pkg::*;
(
    input  logic                  clk,
    input  logic                  run_sync,

    input  logic [PARTITIONS-1:0] port_valid,
    input  logic [63:0]           port_data[PARTITIONS],
    output logic [PARTITIONS-1:0] port_credit,

    output logic [PARTITIONS-1:0] merger_valid,
    output logic [63:0]           merger_data[PARTITIONS],
    input  logic [PARTITIONS-1:0] merger_credit
);

  // stages by distance from the merger at the east end
  localparam int STAGES[PARTITIONS] = '{2, 1, 1, 0, 0, 1, 1, 2};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_link
    if (STAGES[p] == 0) begin : g_direct
      assign merger_valid[p] = port_valid[p];
      assign merger_data[p]  = port_data[p];
      assign port_credit[p]  = merger_credit[p];
    end else begin : g_piped
      bsi_spine_link #(
          .WIDTH (64),
          .STAGES(STAGES[p])
      ) u_record (
          .clk      (clk),
          .run_sync (run_sync),
          .valid_in (port_valid[p]),
          .data_in  (port_data[p]),
          .valid_out(merger_valid[p]),
          .data_out (merger_data[p])
      );

      bsi_spine_pipe #(
          .WIDTH (1),
          .STAGES(STAGES[p])
      ) u_credit (
          .clk     (clk),
          .run_sync(run_sync),
          .pipe_in (merger_credit[p]),
          .pipe_out(port_credit[p])
      );
    end
  end

endmodule
