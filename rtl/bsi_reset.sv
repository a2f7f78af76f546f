// Core reset synchronizer and the partition reset tree
module bsi_reset (
    input  logic clk,
    input  logic rst_n,
    output logic run_sync,
    output logic partition_run_west,
    output logic partition_run_east
);

  logic partition_run_q;
  logic west_q;
  logic east_q;

  bsi_sync u_sync (
      .clk     (clk),
      .async_in(rst_n),
      .sync_out(run_sync)
  );

  // root at edge 3, halves at edge 4, partition port flops at edge 5
  always_ff @(posedge clk) begin
    partition_run_q <= run_sync;
    west_q <= partition_run_q;
    east_q <= partition_run_q;
  end

  assign partition_run_west = west_q;
  assign partition_run_east = east_q;

endmodule
