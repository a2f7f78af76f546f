// One side of the halo exchange: send register, receive buffer and credits
module bsi_cfar_halo (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             tied,
    // sending
    input  logic             reserve,
    output logic             credit_available,
    input  logic             send,
    input  logic [3:0]       send_doppler,
    input  logic [47:0]      send_sums,
    // receiving
    input  logic             release_words,
    output logic             words_ready,
    output logic [15:0][47:0] words,
    // link
    output logic             out_valid,
    output logic [63:0]      out_data,
    input  logic             out_credit,
    input  logic             in_valid,
    input  logic [63:0]      in_data,
    output logic             in_credit
);

  localparam logic [4:0] BEATS = 5'(bsi_pkg::HALO_BEATS);

  // send side
  logic out_valid_q;
  logic [63:0] out_data_q;
  logic out_credit_q;
  logic [4:0] send_credits_q;
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      send_credits_q <= BEATS;
    end else begin
      out_valid_q <= send;
      out_credit_q <= out_credit && !tied;
      send_credits_q <= send_credits_q - 5'(reserve) + 5'(out_credit_q);
    end
  end

  bsi_clock_gate u_out_gate (
      .clk        (clk),
      .enable     (send),
      .test_enable(test_enable),
      .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= {12'd0, send_doppler, send_sums};
  end

  assign credit_available = send_credits_q != 5'd0;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // receive port register
  logic in_valid_q;
  logic [51:0] in_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid && !tied;
    end
    in_data_q <= in_data[51:0];
  end

  // receive buffer, filed by Doppler bin
  // At the end of the row the buffer is written with zeros during reset, so the
  // missing range bins add nothing to the training sums.
  logic [47:0] write_data;

  assign write_data = tied ? 48'd0 : in_data_q[47:0];

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic row_clk;
    logic row_write;
    logic [47:0] word_q;

    assign row_write = tied ? reset : in_valid_q && in_data_q[51:48] == 4'(row);

    bsi_clock_gate u_gate (
        .clk        (clk),
        .enable     (row_write),
        .test_enable(test_enable),
        .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word_q <= write_data;
    end

    assign words[row] = word_q;
  end

  // beats held and credits owed
  logic [4:0] received_q;
  logic [4:0] credits_owed_q;
  logic in_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      received_q <= '0;
      credits_owed_q <= '0;
      in_credit_q <= 1'b0;
    end else begin
      if (release_words) begin
        received_q <= '0;
      end else if (in_valid_q) begin
        received_q <= received_q + 5'd1;
      end
      if (release_words && !tied) begin
        credits_owed_q <= BEATS;
      end else if (credits_owed_q != 5'd0) begin
        credits_owed_q <= credits_owed_q - 5'd1;
      end
      in_credit_q <= credits_owed_q != 5'd0;
    end
  end

  assign words_ready = tied || received_q == BEATS;
  assign in_credit = in_credit_q;

  // link protocol
  halo_send_has_credit: assert property (@(posedge clk) disable iff (reset)
      !(reserve && send_credits_q == 5'd0));
  halo_credits_bounded: assert property (@(posedge clk) disable iff (reset)
      !(out_credit_q && !reserve && send_credits_q == BEATS));
  halo_receive_bounded: assert property (@(posedge clk) disable iff (reset)
      !(in_valid_q && (received_q == BEATS || release_words)));
  halo_release_when_returned: assert property (@(posedge clk) disable iff (reset)
      !(release_words && credits_owed_q != 5'd0));
  halo_reserved_bits_zero: assert property (@(posedge clk) disable iff (reset)
      !(in_valid && !tied && in_data[63:52] != 12'd0));

endmodule
