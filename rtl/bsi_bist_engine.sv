// March C- over the eight banks, one bank at a time.
// A start pulse clears done and the flags, then we wait until the FIFO, the integrator and
// the CFAR engine are idle. Each bank gets w0, up r0w1, up r1w0, down r0w1, down r1w0 and r0,
// and a read that differs from its expected word sets the bank's flag two cycles later, when
// its data has come back through the registered read port. Done and the flags then hold, and
// the registers run on a gated clock whenever nothing is pending.
module bsi_bist_engine (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // port
    input  logic        bist_start,
    output logic        bist_done,
    output logic [7:0]  bist_fail,

    // users of the banks
    input  logic        fifo_empty,
    input  logic        integrator_idle,
    input  logic        engine_idle,

    // bank requests
    output logic        bank_enable,
    output logic        bank_write,
    output logic        bank_value,
    output logic [2:0]  bank_select,
    output logic [7:0]  bank_address,
    input  logic [63:0] bank_read_data
);

  // start pulse register
  logic start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  // clock gate
  logic pending_q;
  logic active_q;
  logic [1:0] final_q;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = reset || start_q || pending_q || active_q || final_q != '0;

  bsi_clock_gate u_clock_gate (
      .clk,
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk
  );

  // march sequence
  logic [2:0] bank_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       operation_q;
  logic       busy;
  logic       drained;
  logic       write;
  logic       value;
  logic       last_operation;
  logic       descending;
  logic       element_end;
  logic       next_descending;
  logic       run_end;

  assign busy = pending_q || active_q || final_q != '0;
  assign drained = fifo_empty && integrator_idle && engine_idle;

  // Elements 1 to 4 read the value that the element before them wrote
  always_comb begin
    case (element_q)
      3'd1,
      3'd3: value = operation_q;
      3'd2,
      3'd4: value = !operation_q;
      default: value = 1'b0;
    endcase
  end

  assign write = element_q == 3'd0 || operation_q;
  assign last_operation = element_q == 3'd0 || element_q == 3'd5 || operation_q;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign element_end = descending ? address_q == 8'd0 : address_q == 8'd255;
  assign next_descending = element_q == 3'd2 || element_q == 3'd3;
  assign run_end = last_operation && element_end && element_q == 3'd5 && bank_q == 3'd7;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
    end else if (start_q && !busy) begin
      pending_q <= 1'b1;
    end else if (pending_q && drained) begin
      pending_q <= 1'b0;
      active_q <= 1'b1;
    end else if (active_q && run_end) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!active_q) begin
      bank_q <= '0;
      element_q <= '0;
      address_q <= '0;
      operation_q <= 1'b0;
    end else if (!last_operation) begin
      operation_q <= 1'b1;
    end else begin
      operation_q <= 1'b0;
      if (!element_end) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else if (element_q != 3'd5) begin
        element_q <= element_q + 3'd1;
        address_q <= next_descending ? 8'd255 : 8'd0;
      end else begin
        element_q <= '0;
        address_q <= '0;
        bank_q <= bank_q + 3'd1;
      end
    end
  end

  assign bank_enable = active_q;
  assign bank_write = write;
  assign bank_value = value;
  assign bank_select = bank_q;
  assign bank_address = address_q;

  // read check, two cycles behind the access
  logic [1:0] check_q;
  logic [1:0] expected_q;
  logic [2:0] check_bank_q [2];
  logic       mismatch;
  logic [7:0] flags_q;
  logic [7:0] flags;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      check_q <= '0;
      final_q <= '0;
    end else begin
      check_q <= {check_q[0], active_q && !write};
      final_q <= {final_q[0], active_q && run_end};
    end
  end

  always_ff @(posedge gated_clk) begin
    expected_q <= {expected_q[0], value};
    check_bank_q[0] <= bank_q;
    check_bank_q[1] <= check_bank_q[0];
  end

  assign mismatch = check_q[1] && bank_read_data != {64{expected_q[1]}};

  always_comb begin
    flags = flags_q;
    flags[check_bank_q[1]] = flags_q[check_bank_q[1]] || mismatch;
  end

  // flags and port registers
  logic       done_q;
  logic [7:0] fail_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (start_q && !busy) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (final_q[1]) begin
      done_q <= 1'b1;
      fail_q <= flags;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pending_q) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags;
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
