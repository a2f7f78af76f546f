// Port registers of one partition, placed in the spine next to its ports
module bsi_spine_port (
    input  logic         clk,
    input  logic         run_sync,
    input  logic         partition_run,

    input  logic         stream_valid,
    input  logic         stream_control,
    input  logic [127:0] stream_data,
    output logic         stream_credit,

    output logic         detection_valid,
    output logic [63:0]  detection_data,
    input  logic         detection_credit,

    input  logic         start,
    output logic         done,
    output logic [7:0]   fail,

    output logic         rst_n,
    output logic         in_valid,
    output logic         in_ctrl,
    output logic [127:0] in_data,
    input  logic         in_credit,
    input  logic         det_valid,
    input  logic [63:0]  det_data,
    output logic         det_credit,
    output logic         bist_start,
    input  logic         bist_done,
    input  logic [7:0]   bist_fail
);

  // Every register here is kept. The ports' inputs are equal where their
  // partitions tap the same stream stage, and synthesis merged equal
  // registers: 320 of the 1,024 in_data registers remained, one of them
  // driving the pins of up to four partitions, and one reset register served
  // all eight. Flat timing at SS missed setup on those pins (-19.2 ps).
  // Kept, each port's registers stay beside its own partition's pins.
  (* keep *) logic         reset_q;
  (* keep *) logic         rst_n_q;
  (* keep *) logic         in_valid_q;
  (* keep *) logic         in_ctrl_q;
  (* keep *) logic [127:0] in_data_q;
  (* keep *) logic         in_credit_q;
  (* keep *) logic         det_valid_q;
  (* keep *) logic [63:0]  det_data_q;
  (* keep *) logic         det_credit_q;
  (* keep *) logic         bist_start_q;
  (* keep *) logic         bist_done_q;
  (* keep *) logic [7:0]   bist_fail_q;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
    rst_n_q <= partition_run;
  end

  // Handshakes and pulses

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q   <= 1'b0;
      in_credit_q  <= 1'b0;
      det_valid_q  <= 1'b0;
      det_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      in_valid_q   <= stream_valid;
      in_credit_q  <= in_credit;
      det_valid_q  <= det_valid;
      det_credit_q <= detection_credit;
      bist_start_q <= start;
    end
  end

  // Data and levels

  always_ff @(posedge clk) begin
    in_ctrl_q   <= stream_control;
    in_data_q   <= stream_data;
    det_data_q  <= det_data;
    bist_done_q <= bist_done;
    bist_fail_q <= bist_fail;
  end

  assign rst_n           = rst_n_q;
  assign in_valid        = in_valid_q;
  assign in_ctrl         = in_ctrl_q;
  assign in_data         = in_data_q;
  assign stream_credit   = in_credit_q;
  assign detection_valid = det_valid_q;
  assign detection_data  = det_data_q;
  assign det_credit      = det_credit_q;
  assign bist_start      = bist_start_q;
  assign done            = bist_done_q;
  assign fail            = bist_fail_q;

endmodule
