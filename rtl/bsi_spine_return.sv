// Returns between the east end and the intake: beam tags, event credits, bank releases, retires
module bsi_spine_return
  import bsi_top_pkg::*;
(
    input  logic      clk,
    input  logic      run_sync,

    input  logic      scheduler_tag_valid,
    input  beam_tag_t scheduler_tag,
    input  logic      scheduler_quiet,
    output logic      intake_tag_valid,
    output beam_tag_t intake_tag,
    output logic      intake_quiet,

    input  logic      merger_event_credit,
    input  logic      merger_bank_free_valid,
    input  logic [2:0] merger_bank_free,
    output logic      intake_event_credit,
    output logic      intake_bank_free_valid,
    output logic [2:0] intake_bank_free,

    input  logic      intake_retire,
    output logic      scheduler_retire
);

  // two stages each way across the spine
  localparam int STAGES = 2;

  // the quiet level runs beside the tags, so it arrives after the last tag
  bsi_spine_link #(
      .WIDTH (TAG_WIDTH),
      .STAGES(STAGES)
  ) u_tag (
      .clk      (clk),
      .run_sync (run_sync),
      .valid_in (scheduler_tag_valid),
      .data_in  (scheduler_tag),
      .valid_out(intake_tag_valid),
      .data_out (intake_tag)
  );

  bsi_spine_pipe #(
      .WIDTH (2),
      .STAGES(STAGES)
  ) u_control_west (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in ({scheduler_quiet, merger_event_credit}),
      .pipe_out({intake_quiet, intake_event_credit})
  );

  bsi_spine_link #(
      .WIDTH (3),
      .STAGES(STAGES)
  ) u_bank_free (
      .clk      (clk),
      .run_sync (run_sync),
      .valid_in (merger_bank_free_valid),
      .data_in  (merger_bank_free),
      .valid_out(intake_bank_free_valid),
      .data_out (intake_bank_free)
  );

  bsi_spine_pipe #(
      .WIDTH (1),
      .STAGES(STAGES)
  ) u_retire (
      .clk     (clk),
      .run_sync(run_sync),
      .pipe_in (intake_retire),
      .pipe_out(scheduler_retire)
  );

endmodule
