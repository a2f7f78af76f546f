// BIST control in the core clock domain. A rising start level, seen through the synchronizer,
// holds the intake and scheduler until the traffic has drained, then pulses bist_start to every
// partition and collects done and the fail flags. Done and the flags stay until the next start.
module bsi_bist_control
  import bsi_pkg::*;
(
    input  logic                  clk,
    input  logic                  run_sync,

    input  logic                  start_level,
    output logic                  done_level,
    output logic [63:0]           fail_flags,

    output logic                  hold,
    input  logic                  drained,

    output logic                  bist_start,
    input  logic [PARTITIONS-1:0] bist_done,
    input  logic [7:0]            bist_fail[PARTITIONS]
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN
  } phase_t;

  logic                  reset_q;
  logic                  start_sync;
  logic                  start_previous_q;
  logic                  start_edge;
  phase_t                phase_q;
  logic                  drain_armed_q;
  logic                  start_q;
  logic [PARTITIONS-1:0] armed_q;
  logic                  done_q;
  logic [63:0]           fail_q;
  logic [63:0]           fail_collected;
  logic                  all_done;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  bsi_sync u_start_sync (
      .clk     (clk),
      .async_in(start_level),
      .sync_out(start_sync)
  );

  // a start level already high when reset ends starts nothing
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_previous_q <= 1'b1;
    end else begin
      start_previous_q <= start_sync;
    end
  end

  assign start_edge = start_sync & ~start_previous_q;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      fail_collected[8*p+:8] = bist_fail[p];
    end
  end

  assign all_done = (armed_q & bist_done) == '1;

  // Each partition must be seen with done low after the pulse before its done counts, and the
  // intake's drained level likewise, so a level left over from the last run is never taken.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      phase_q       <= IDLE;
      drain_armed_q <= 1'b0;
      start_q       <= 1'b0;
      armed_q       <= '0;
      done_q        <= 1'b0;
      fail_q        <= '0;
    end else begin
      start_q <= 1'b0;
      unique case (phase_q)
        IDLE: begin
          if (start_edge) begin
            phase_q       <= DRAIN;
            drain_armed_q <= 1'b0;
            done_q        <= 1'b0;
            fail_q        <= '0;
          end
        end
        DRAIN: begin
          drain_armed_q <= drain_armed_q | ~drained;
          if (drain_armed_q && drained) begin
            phase_q <= RUN;
            start_q <= 1'b1;
            armed_q <= '0;
          end
        end
        RUN: begin
          armed_q <= armed_q | ~bist_done;
          if (all_done) begin
            phase_q <= IDLE;
            done_q  <= 1'b1;
            fail_q  <= fail_collected;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  assign hold       = phase_q != IDLE;
  assign bist_start = start_q;
  assign done_level = done_q;
  assign fail_flags = fail_q;

endmodule
