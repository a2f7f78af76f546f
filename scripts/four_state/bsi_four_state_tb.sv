// Four-state run of the elaborated bsi_top: no control output may be X or Z once reset has acted
`timescale 1ns/1ps

module bsi_four_state_tb;

  localparam real Period = 0.94118;
  localparam real TckHalf = 20.0;
  localparam integer PowerOnCycles = 24;
  localparam integer MidResetCycle = 1900;
  localparam integer EndCycle = 2600;
  localparam integer OwedDepth = 64;

  reg          clk;
  reg          rst_n;
  reg          stream_valid;
  wire         stream_ready;
  reg  [127:0] stream_data;
  wire         beam_valid;
  reg          beam_ready;
  wire [3:0]   beam_id;
  wire         det_valid;
  reg          det_ready;
  wire [63:0]  det_data;
  reg          tck;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          trst_n;
  wire [67:0]  scan_out;

  bsi_top dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .stream_valid(stream_valid),
      .stream_ready(stream_ready),
      .stream_data (stream_data),
      .beam_valid  (beam_valid),
      .beam_ready  (beam_ready),
      .beam_id     (beam_id),
      .det_valid   (det_valid),
      .det_ready   (det_ready),
      .det_data    (det_data),
      .tck         (tck),
      .tms         (tms),
      .tdi         (tdi),
      .tdo         (tdo),
      .trst_n      (trst_n),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .scan_in     (68'd0),
      .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(Period / 2.0) clk = ~clk;
  end

  integer cycle;
  integer reset_edges;
  integer failures;
  integer checked;
  integer partition_activity [0:3];
  reg     judging;
  reg     tap_judging;

  initial begin
    cycle = 0;
    reset_edges = 0;
    failures = 0;
    checked = 0;
    partition_activity[0] = 0;
    partition_activity[1] = 0;
    partition_activity[2] = 0;
    partition_activity[3] = 0;
    judging = 1'b0;
    tap_judging = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // Outputs judged every cycle

  task automatic judge(input [8*40-1:0] name, input [63:0] value, input integer width);
    integer index;
    for (index = 0; index < width; index = index + 1) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        if (failures < 20)
          $display("FOUR-STATE FAIL cycle %0d: %0s bit %0d is %b", cycle, name, index, value[index]);
        failures = failures + 1;
      end
    end
  endtask

  // The top's reset reaches the partitions' control registers within 10 edges, and the
  // specification asks for at least 16 cycles of rst_n
  always @(negedge clk) begin
    #0.001;
    if (reset_edges >= 16)
      judging = 1'b1;
    if (judging) begin
      judge("stream_ready", stream_ready, 1);
      judge("beam_valid", beam_valid, 1);
      judge("det_valid", det_valid, 1);
      judge("beam_id", beam_id, 4);
      judge("det_data", det_data, 64);
      judge("scan_out", scan_out[63:0], 64);
      judge("u_partition_0 outputs", partition_controls(0), 8);
      judge("u_partition_1 outputs", partition_controls(1), 8);
      judge("u_partition_2 outputs", partition_controls(2), 8);
      judge("u_partition_3 outputs", partition_controls(3), 8);
      judge("u_partition_4 outputs", partition_controls(4), 8);
      judge("u_partition_5 outputs", partition_controls(5), 8);
      judge("u_partition_6 outputs", partition_controls(6), 8);
      judge("u_partition_7 outputs", partition_controls(7), 8);
      checked = checked + 1;
      count_activity();
    end
    if (tap_judging)
      judge("tdo", tdo, 1);
  end

  // in_credit, det_valid, both halo valids and credits, bist_done, then bist_fail as one bit
  function automatic [63:0] partition_controls(input integer partition);
    case (partition)
      0: partition_controls = {56'd0, ^dut.u_partition_0.bist_fail, dut.u_partition_0.bist_done,
                               dut.u_partition_0.halo_hi_in_credit, dut.u_partition_0.halo_hi_out_valid,
                               dut.u_partition_0.halo_lo_in_credit, dut.u_partition_0.halo_lo_out_valid,
                               dut.u_partition_0.det_valid, dut.u_partition_0.in_credit};
      1: partition_controls = {56'd0, ^dut.u_partition_1.bist_fail, dut.u_partition_1.bist_done,
                               dut.u_partition_1.halo_hi_in_credit, dut.u_partition_1.halo_hi_out_valid,
                               dut.u_partition_1.halo_lo_in_credit, dut.u_partition_1.halo_lo_out_valid,
                               dut.u_partition_1.det_valid, dut.u_partition_1.in_credit};
      2: partition_controls = {56'd0, ^dut.u_partition_2.bist_fail, dut.u_partition_2.bist_done,
                               dut.u_partition_2.halo_hi_in_credit, dut.u_partition_2.halo_hi_out_valid,
                               dut.u_partition_2.halo_lo_in_credit, dut.u_partition_2.halo_lo_out_valid,
                               dut.u_partition_2.det_valid, dut.u_partition_2.in_credit};
      3: partition_controls = {56'd0, ^dut.u_partition_3.bist_fail, dut.u_partition_3.bist_done,
                               dut.u_partition_3.halo_hi_in_credit, dut.u_partition_3.halo_hi_out_valid,
                               dut.u_partition_3.halo_lo_in_credit, dut.u_partition_3.halo_lo_out_valid,
                               dut.u_partition_3.det_valid, dut.u_partition_3.in_credit};
      4: partition_controls = {56'd0, ^dut.u_partition_4.bist_fail, dut.u_partition_4.bist_done,
                               dut.u_partition_4.halo_hi_in_credit, dut.u_partition_4.halo_hi_out_valid,
                               dut.u_partition_4.halo_lo_in_credit, dut.u_partition_4.halo_lo_out_valid,
                               dut.u_partition_4.det_valid, dut.u_partition_4.in_credit};
      5: partition_controls = {56'd0, ^dut.u_partition_5.bist_fail, dut.u_partition_5.bist_done,
                               dut.u_partition_5.halo_hi_in_credit, dut.u_partition_5.halo_hi_out_valid,
                               dut.u_partition_5.halo_lo_in_credit, dut.u_partition_5.halo_lo_out_valid,
                               dut.u_partition_5.det_valid, dut.u_partition_5.in_credit};
      6: partition_controls = {56'd0, ^dut.u_partition_6.bist_fail, dut.u_partition_6.bist_done,
                               dut.u_partition_6.halo_hi_in_credit, dut.u_partition_6.halo_hi_out_valid,
                               dut.u_partition_6.halo_lo_in_credit, dut.u_partition_6.halo_lo_out_valid,
                               dut.u_partition_6.det_valid, dut.u_partition_6.in_credit};
      default: partition_controls = {56'd0, ^dut.u_partition_7.bist_fail, dut.u_partition_7.bist_done,
                               dut.u_partition_7.halo_hi_in_credit, dut.u_partition_7.halo_hi_out_valid,
                               dut.u_partition_7.halo_lo_in_credit, dut.u_partition_7.halo_lo_out_valid,
                               dut.u_partition_7.det_valid, dut.u_partition_7.in_credit};
    endcase
  endfunction

  // Cycles with a partition's credit, detection or halo valid high, to show the traffic reached them
  task automatic count_activity();
    integer partition;
    reg [63:0] controls;
    for (partition = 0; partition < 8; partition = partition + 1) begin
      controls = partition_controls(partition);
      if (controls[0] === 1'b1)
        partition_activity[0] = partition_activity[0] + 1;
      if (controls[1] === 1'b1)
        partition_activity[1] = partition_activity[1] + 1;
      if (controls[2] === 1'b1 || controls[4] === 1'b1)
        partition_activity[2] = partition_activity[2] + 1;
      if (controls[3] === 1'b1 || controls[5] === 1'b1)
        partition_activity[3] = partition_activity[3] + 1;
    end
  endtask

  // Random ready patterns and payloads

  reg [31:0] random_state;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // Beam port: every transfer is owed a dwell, numbered by the transfer count since reset

  reg [3:0]  owed_beam [0:OwedDepth-1];
  reg [7:0]  owed_sequence [0:OwedDepth-1];
  integer    owed_head;
  integer    owed_tail;
  reg [7:0]  transfers;
  integer    transfer_count;
  integer    record_count;

  always @(negedge clk) begin
    random_state = next_random(random_state);
    beam_ready = random_state[2:0] != 3'd0;
    det_ready = random_state[9:8] != 2'd0;
    #0.001;
    if (rst_n && beam_valid && beam_ready) begin
      owed_beam[owed_tail % OwedDepth] = beam_id;
      owed_sequence[owed_tail % OwedDepth] = transfers;
      owed_tail = owed_tail + 1;
      transfers = transfers + 8'd1;
      transfer_count = transfer_count + 1;
    end
    if (rst_n && det_valid && det_ready)
      record_count = record_count + 1;
  end

  // Upstream: dwells answer the owed transfers in order

  integer beat_count;

  task automatic send_beat(input [127:0] beat);
    reg taken;
    begin
      stream_valid = 1'b1;
      stream_data = beat;
      taken = 1'b0;
      while (!taken) begin
        #0.001;
        taken = stream_ready === 1'b1;
        @(negedge clk);
      end
      beat_count = beat_count + 1;
    end
  endtask

  function automatic [127:0] data_beat(input [31:0] salt);
    integer field;
    reg [31:0] value;
    begin
      data_beat = 128'd0;
      value = salt;
      for (field = 0; field < 8; field = field + 1) begin
        value = next_random(value);
        data_beat[16 * field +: 12] = value[11:0] >> value[15:12];
      end
    end
  endfunction

  integer dwell_count;

  initial begin : upstream
    integer beat;
    reg [3:0] beam;
    reg [7:0] sequence_number;
    random_state = 32'h1357_9BDF;
    owed_head = 0;
    owed_tail = 0;
    transfers = 8'd0;
    transfer_count = 0;
    record_count = 0;
    beat_count = 0;
    dwell_count = 0;
    stream_valid = 1'b0;
    stream_data = 128'd0;
    @(negedge clk);
    forever begin
      while (owed_head == owed_tail) begin
        stream_valid = 1'b0;
        stream_data = 128'd0;
        @(negedge clk);
      end
      beam = owed_beam[owed_head % OwedDepth];
      sequence_number = owed_sequence[owed_head % OwedDepth];
      owed_head = owed_head + 1;
      send_beat({104'd0, sequence_number, 4'hA, 4'h1, 4'h0, beam});
      for (beat = 0; beat < 512; beat = beat + 1)
        send_beat(data_beat({dwell_count[15:0], beat[15:0]}));
      dwell_count = dwell_count + 1;
    end
  end

  // Core reset at power-on and once in mid-traffic, where every owed dwell is forgotten

  initial begin
    rst_n = 1'b0;
    repeat (PowerOnCycles) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle >= MidResetCycle);
    @(negedge clk);
    rst_n = 1'b0;
    owed_head = owed_tail;
    transfers = 8'd0;
    repeat (PowerOnCycles) @(negedge clk);
    rst_n = 1'b1;
  end

  // Test access port: trst_n, then an IDCODE scan while the traffic runs

  task automatic tck_cycle(input mode_select, input data_in);
    begin
      tms = mode_select;
      tdi = data_in;
      #(TckHalf);
      tck = 1'b1;
      #(TckHalf);
      tck = 1'b0;
    end
  endtask

  reg [31:0] idcode;

  initial begin : tap
    integer index;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #(4.0 * TckHalf);
    trst_n = 1'b1;
    tap_judging = 1'b1;
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (index = 0; index < 32; index = index + 1) begin
      #(TckHalf - 1.0);
      idcode[index] = tdo;
      #1.0;
      tck_cycle(index == 31, 1'b0);
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  end

  // End of the run

  initial begin
    wait (cycle >= EndCycle);
    @(negedge clk);
    #0.01;
    $display("note: %0d cycles judged, %0d beam transfers, %0d beats, %0d dwells, %0d records, IDCODE %h",
             checked, transfer_count, beat_count, dwell_count, record_count, idcode);
    $display("note: partition outputs high in partition-cycles: in_credit %0d, det_valid %0d, halo valid %0d, halo credit %0d",
             partition_activity[0], partition_activity[1], partition_activity[2], partition_activity[3]);
    if (record_count == 0 || transfer_count == 0 || idcode !== 32'h1B51_0001 || partition_activity[0] == 0
        || partition_activity[1] == 0 || partition_activity[2] == 0 || partition_activity[3] == 0) begin
      $display("FOUR-STATE FAIL: the traffic did not reach every port");
      failures = failures + 1;
    end
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown output bits", failures);
    $finish;
  end

endmodule
