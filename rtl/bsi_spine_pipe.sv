// Spine pipeline for pulses and levels, reset to zero
module bsi_spine_pipe #(
    parameter int WIDTH = 1,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic             run_sync,
    input  logic [WIDTH-1:0] pipe_in,
    output logic [WIDTH-1:0] pipe_out
);

  // Each pipe keeps its own registers: they are distance stages along the
  // spine, and synthesis would otherwise merge pipes that carry the same
  // signal (the intake's and the scheduler's hold, every reset stage) into
  // one register that drives both ends of the spine.
  (* keep *) logic             reset_q;
  (* keep *) logic [WIDTH-1:0] stage_q[STAGES];

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_q[i] <= '0;
      end
    end else begin
      stage_q[0] <= pipe_in;
      for (int i = 1; i < STAGES; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign pipe_out = stage_q[STAGES-1];

endmodule
