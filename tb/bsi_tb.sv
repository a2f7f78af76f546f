// Self-checking top-level testbench of bsi_top, driven by tests/cases/NAME.scn and NAME.exp

module bsi_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ScenarioDepth = 4096;
  localparam int ExpectDepth = 32768;
  localparam int TargetDepth = 64;
  localparam int ProgressLimit = 30000;
  localparam longint NoLimit = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real TckHalf = 20.0;
  // Inputs change at the falling edge of clk and outputs are read 1 ps later
  localparam real Settle = 0.001;

  // Scenario commands (see model/stimulus.py)
  localparam byte OpDwell = 8'h01;
  localparam byte OpRaw = 8'h02;
  localparam byte OpWait = 8'h03;
  localparam byte OpBeamLimit = 8'h04;
  localparam byte OpWaitTransfers = 8'h05;
  localparam byte OpDetReady = 8'h06;
  localparam byte OpBeamReady = 8'h07;
  localparam byte OpReset = 8'h08;
  localparam byte OpTap = 8'h09;
  localparam byte OpTapWait = 8'h0A;
  localparam byte OpFigure = 8'h0B;
  localparam byte OpEnd = 8'h0C;
  localparam byte OpTarget = 8'h0D;
  localparam byte OpStreamGaps = 8'h0E;
  localparam byte OpMaxCycles = 8'h0F;
  localparam byte OpBistBeamHold = 8'h10;
  localparam byte OpDrain = 8'h11;

  localparam int PauseBist = 1;
  localparam int PauseReset = 2;
  localparam int PauseBistPulse = 3;

  // Cells of a dwell
  localparam int CellsNoise = 0;
  localparam int CellsUniform = 1;
  localparam int CellsZero = 2;

  // Ready changes tied to a core reset
  localparam int ReadyAtAssert = 1;
  localparam int ReadyAtRelease = 2;

  localparam int ReadyHigh = 0;
  localparam int ReadyLow = 1;
  localparam int ReadyRandom = 2;
  localparam int ReadyOneIn = 3;
  localparam int ReadyOneDwell = 4;

  localparam int TapIdcode = 1;
  localparam int TapBypass = 2;
  localparam int TapStart = 3;
  localparam int TapPoll = 4;
  localparam int TapTrst = 5;
  localparam int TapRead = 6;

  localparam logic [31:0] Idcode = 32'h1B51_0001;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         stream_valid;
  logic         stream_ready;
  logic [127:0] stream_data;
  logic         beam_valid;
  logic         beam_ready;
  logic [3:0]   beam_id;
  logic         det_valid;
  logic         det_ready;
  logic [63:0]  det_data;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic         test_mode;
  logic [67:0]  scan_in;
  logic [67:0]  scan_out;

  bsi_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_data  (stream_data),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_id      (beam_id),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_data     (det_data),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run files and plusargs
  string       test_name;
  real         period_ns;
  logic [127:0] scenario [ScenarioDepth];
  logic [63:0] expected [ExpectDepth];
  longint      max_cycles;
  bit          trace;

  // Cycle count, reset tracking and failure
  longint      cycle;
  longint      last_progress;
  int          low_edges;
  int          high_edges;
  bit          judging;
  bit          resetting;
  bit          finished;

  task automatic fail(input string message);
    if (!finished) begin
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
      finished = 1'b1;
      $finish(0);
    end
  endtask

  function automatic string describe(input logic [63:0] record);
    case (record[63:60])
      4'h1: return $sformatf("detection slot %0d beam %0d range %0d doppler %0d cut %0d s %0d",
                             record[59:56], record[55:52], record[51:44], record[43:40],
                             record[39:24], record[21:0]);
      4'h2: return $sformatf("end-of-beam slot %0d beam %0d visits %0d detections %0d",
                             record[59:56], record[55:52], record[20:16], record[12:0]);
      4'h3: return $sformatf("status code %0d fields %h", record[59:56], record[55:0]);
      default: return $sformatf("record %h", record);
    endcase
  endfunction

  // Scene, as in model/scene.py
  int          target_count;
  logic [3:0]  target_set [TargetDepth];
  logic [7:0]  target_range [TargetDepth];
  logic [3:0]  target_doppler [TargetDepth];
  logic [11:0] target_power [TargetDepth];

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] cell_word(input logic [31:0] salt, input int doppler,
                                           input int range_bin);
    logic [31:0] key;
    key = 32'(doppler * 256 + range_bin);
    return mix32(salt ^ (key * 32'h9E37_79B9));
  endfunction

  function automatic logic [11:0] noise_cell(input logic [31:0] salt, input int doppler,
                                             input int range_bin, input int shift);
    logic [31:0] word;
    logic [3:0]  level;
    word = cell_word(salt, doppler, range_bin);
    level = 4'd15;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (word[16 + bit_index]) begin
        level = 4'(15 - bit_index);
        break;
      end
    end
    return 12'({level, word[5:0]}) << shift;
  endfunction

  function automatic logic [127:0] data_beat(input logic [31:0] salt, input int shift,
                                             input logic [3:0] set_id, input int index,
                                             input int cells);
    logic [127:0] beat;
    logic [31:0]  word;
    logic [11:0]  power;
    int           doppler;
    int           range_bin;
    beat = '0;
    doppler = index / 32;
    for (int k = 0; k < 8; k++) begin
      range_bin = 8 * (index % 32) + k;
      case (cells)
        CellsUniform: begin
          word = cell_word(salt, doppler, range_bin);
          power = word[11:0];
        end
        CellsZero: power = '0;
        default: power = noise_cell(salt, doppler, range_bin, shift);
      endcase
      if (set_id != 0) begin
        for (int target = 0; target < target_count; target++) begin
          if (target_set[target] == set_id && target_range[target] == 8'(range_bin)
              && target_doppler[target] == 4'(doppler))
            power = target_power[target];
        end
      end
      beat[16 * k +: 16] = {4'h0, power};
    end
    return beat;
  endfunction

  function automatic logic [127:0] dwell_header(input logic [3:0] beam, input logic [7:0] sequence_number);
    return {104'h0, sequence_number, 4'hA, 4'h1, 4'h0, beam};
  endfunction

  // Ready patterns
  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int          det_mode;
  int          det_parameter;
  longint      det_hold;
  int          det_pattern_phase;
  logic [31:0] det_random;
  int          beam_mode;
  int          beam_parameter;
  longint      beam_hold;
  int          beam_pattern_phase;
  logic [31:0] beam_random;
  int          gap_rate;
  logic [31:0] gap_random;

  function automatic bit ready_pattern(input int mode, input int parameter_value, inout int phase,
                                       inout logic [31:0] state);
    state = next_random(state);
    phase = phase + 1;
    case (mode)
      ReadyLow: return 1'b0;
      ReadyRandom: return state[7:0] < 8'(parameter_value);
      ReadyOneIn: begin
        if (phase >= parameter_value) begin
          phase = 0;
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Expected beams and events, parsed from the .exp file
  logic [3:0]  beam_expected [$];
  int          beam_phase_first [$];
  int          beam_phase_count [$];
  int          event_first [$];
  int          event_last [$];
  bit          event_is_pass [$];
  int          group_first [$];
  int          group_size [$];
  int          phase_first_group [$];
  int          phase_groups [$];

  task automatic parse_expected();
    int     free_left;
    int     pass_first;
    int     phase;
    logic [3:0] kind;
    free_left = 0;
    pass_first = -1;
    phase = 0;
    beam_phase_first.push_back(0);
    phase_first_group.push_back(0);
    for (int index = 0; index < ExpectDepth; index++) begin
      kind = expected[index][63:60];
      if (kind == 4'hC) begin
        beam_expected.push_back(expected[index][3:0]);
      end else if (kind == 4'hE || kind == 4'hF) begin
        if (pass_first >= 0 || free_left != 0)
          fail($sformatf("expectation file breaks off inside an event at word %0d", index));
        beam_phase_count.push_back(beam_expected.size() - beam_phase_first[phase]);
        phase_groups.push_back(group_first.size() - phase_first_group[phase]);
        if (kind == 4'hF)
          return;
        phase++;
        beam_phase_first.push_back(beam_expected.size());
        phase_first_group.push_back(group_first.size());
      end else if (kind == 4'hD) begin
        free_left = int'(expected[index][7:0]);
        group_first.push_back(event_first.size());
        group_size.push_back(free_left);
      end else if (kind == 4'h1 || kind == 4'h2 || kind == 4'h3) begin
        if (kind == 4'h1 && pass_first < 0)
          pass_first = index;
        if (kind != 4'h1) begin
          if (kind == 4'h3 && pass_first >= 0)
            fail($sformatf("status word %0d inside a pass in the expectation file", index));
          event_first.push_back(kind == 4'h2 && pass_first >= 0 ? pass_first : index);
          event_last.push_back(index);
          event_is_pass.push_back(kind == 4'h2);
          pass_first = -1;
          if (free_left > 0) begin
            free_left--;
          end else begin
            group_first.push_back(event_first.size() - 1);
            group_size.push_back(1);
          end
        end
      end else begin
        fail($sformatf("unknown word %h at %0d of the expectation file", expected[index], index));
      end
    end
    fail("expectation file has no end word");
  endtask

  // Output sink state
  int          sink_phase;
  int          sink_group;
  bit [7:0]    group_done;
  int          active_pass;
  int          part_next [8];
  int          part_end [8];
  longint      records_seen;
  bit          bist_status_seen;

  // From status code 4 to the last capture of done = 0, no beam may be shown and no beat taken
  localparam longint SyncMargin = 200;
  bit          bist_watch;
  longint      bist_first_activity;
  longint      bist_running_until;
  longint      capture_cycle;

  // From the packet boundary at which the intake stops for a BIST to the last capture of done = 0,
  // no beat may be taken and no beam offered. Under the hold the intake goes on taking packets
  // until every beam issued before it has been taken, so the boundary is the end of the first
  // dwell whose header follows the last beam offer, or a time between packets when the port has
  // been quiet for SyncMargin cycles. The interface gives no latency for the hold, and the intake
  // does take a beat or two past the boundary, so the check starts SyncMargin later.
  bit          hold_requested;
  longint      hold_request_cycle;
  longint      last_offer_cycle;
  bit          packet_open;
  longint      packet_header_cycle;

  // Beams that the next BIST start finds issued and waiting at the beam port, and for how long.
  // The limit is lowered at once, because the scheduler issues four beams ahead of the headers.
  int          start_beams_waiting;
  longint      start_beams_cycles;
  longint      start_beams_limit;
  bit          hold_watch;
  longint      hold_boundary;
  longint      hold_first_activity;
  longint      hold_running_until;

  function automatic bit phase_complete();
    return sink_group >= phase_first_group[sink_phase] + phase_groups[sink_phase];
  endfunction

  function automatic bit all_consumed();
    return sink_phase == phase_groups.size() - 1 && phase_complete();
  endfunction

  // The start must reach the core well before this boundary, or the hold check is not armed
  task automatic arm_hold();
    if (cycle - hold_request_cycle < SyncMargin)
      fail($sformatf("packet boundary only %0d cycles after the BIST start was written",
                     cycle - hold_request_cycle));
    hold_requested = 1'b0;
    hold_watch = 1'b1;
    hold_boundary = cycle;
    hold_first_activity = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_running_until = cycle;
  endtask

  task automatic open_pass(input int event_index);
    int first;
    int last;
    int partition;
    first = event_first[event_index];
    last = event_last[event_index];
    for (int p = 0; p < 8; p++) begin
      part_next[p] = -1;
      part_end[p] = -1;
    end
    for (int index = first; index < last; index++) begin
      partition = int'(expected[index][51:49]);
      if (part_next[partition] < 0)
        part_next[partition] = index;
      else if (part_end[partition] != index)
        fail($sformatf("expected records of partition %0d are not contiguous at word %0d",
                       partition, index));
      part_end[partition] = index + 1;
    end
    for (int p = 0; p < 8; p++) begin
      if (part_next[p] < 0) begin
        part_next[p] = 0;
        part_end[p] = 0;
      end
    end
    active_pass = event_index;
  endtask

  task automatic next_group_if_done();
    int size;
    size = group_size[sink_group];
    for (int member = 0; member < size; member++)
      if (!group_done[member])
        return;
    sink_group++;
    group_done = '0;
  endtask

  task automatic expect_listing(output string listing);
    int first;
    listing = "";
    if (phase_complete()) begin
      listing = "nothing more in this phase";
      return;
    end
    first = group_first[sink_group];
    for (int member = 0; member < group_size[sink_group]; member++) begin
      if (!group_done[member])
        listing = {listing, " | ", event_is_pass[first + member]
                   ? {"pass, ", describe(expected[event_last[first + member]])}
                   : describe(expected[event_first[first + member]])};
    end
  endtask

  task automatic pass_record(input logic [63:0] record);
    int partition;
    int last;
    last = event_last[active_pass];
    if (record[63:60] == 4'h1) begin
      partition = int'(record[51:49]);
      if (part_next[partition] >= part_end[partition])
        fail($sformatf("extra record from partition %0d: %s (pass ends with %s)", partition,
                       describe(record), describe(expected[last])));
      else if (expected[part_next[partition]] != record)
        fail($sformatf("partition %0d record %s, expected %s", partition, describe(record),
                       describe(expected[part_next[partition]])));
      else
        part_next[partition]++;
    end else if (record[63:60] == 4'h2) begin
      for (int p = 0; p < 8; p++)
        if (part_next[p] != part_end[p])
          fail($sformatf("%s arrived with %0d records of partition %0d still missing, next %s",
                         describe(record), part_end[p] - part_next[p], p,
                         describe(expected[part_next[p]])));
      if (record != expected[last])
        fail($sformatf("%s, expected %s", describe(record), describe(expected[last])));
      group_done[active_pass - group_first[sink_group]] = 1'b1;
      active_pass = -1;
      next_group_if_done();
    end else begin
      fail($sformatf("%s inside the records of %s", describe(record), describe(expected[last])));
    end
  endtask

  task automatic consume_record(input logic [63:0] record);
    int    first;
    string listing;
    records_seen++;
    if (active_pass >= 0) begin
      pass_record(record);
      return;
    end
    if (phase_complete()) begin
      fail($sformatf("unexpected %s after every expected record", describe(record)));
      return;
    end
    first = group_first[sink_group];
    for (int member = 0; member < group_size[sink_group]; member++) begin
      if (group_done[member])
        continue;
      if (record[63:60] == 4'h3 && !event_is_pass[first + member]
          && expected[event_first[first + member]] == record) begin
        if (record[59:56] == 4'd4) begin
          bist_status_seen = 1'b1;
          bist_watch = 1'b1;
          bist_first_activity = 64'h7FFF_FFFF_FFFF_FFFF;
          bist_running_until = cycle;
        end
        group_done[member] = 1'b1;
        next_group_if_done();
        return;
      end
      if ((record[63:60] == 4'h1 || record[63:60] == 4'h2) && event_is_pass[first + member]) begin
        open_pass(first + member);
        pass_record(record);
        return;
      end
    end
    expect_listing(listing);
    fail($sformatf("got %s, expected%s", describe(record), listing));
  endtask

  // Beam port state and upstream's list of transfers to answer
  int          beam_phase;
  longint      beam_count;
  longint      beam_limit;
  logic [3:0]  owed_beam [$];
  logic [7:0]  owed_sequence [$];
  longint      answered;
  bit          dwell_open;

  task automatic beam_transfer(input logic [3:0] beam);
    longint position;
    if (beam_count >= longint'(beam_phase_count[beam_phase]))
      fail($sformatf("beam transfer %0d (beam %0d) beyond the %0d the model allows", beam_count, beam,
                     beam_phase_count[beam_phase]));
    position = longint'(beam_phase_first[beam_phase]) + beam_count;
    if (beam != beam_expected[position])
      fail($sformatf("beam transfer %0d gave beam %0d, expected %0d", beam_count, beam,
                     beam_expected[position]));
    if (trace)
      $display("trace %0d beam %0d transfer %0d", cycle, beam, beam_count);
    owed_beam.push_back(beam);
    owed_sequence.push_back(8'(beam_count));
    beam_count++;
    last_progress = cycle;
  endtask

  // First transfer on each port after a core reset, as an edge count from the release
  longint      release_cycle;
  bit [2:0]    reopened;

  task automatic note_reopened(input int port, input string name);
    if (sink_phase > 0 && !reopened[port]) begin
      $display("note: first %s at edge %0d after rst_n rose", name, cycle + 1 - release_cycle);
      reopened[port] = 1'b1;
    end
  endtask

  // Start a new phase after a core reset: nothing of the old one is owed any more
  task automatic new_phase();
    sink_phase++;
    beam_phase++;
    if (sink_phase >= phase_groups.size())
      fail("core reset beyond the phases of the expectation file");
    $display("note: reset at cycle %0d, %0d of %0d expected event groups had arrived", cycle,
             sink_group - phase_first_group[sink_phase - 1], phase_groups[sink_phase - 1]);
    sink_group = phase_first_group[sink_phase];
    group_done = '0;
    active_pass = -1;
    beam_count = 0;
    owed_beam.delete();
    owed_sequence.delete();
    answered = 0;
    bist_watch = 1'b0;
    hold_requested = 1'b0;
    hold_watch = 1'b0;
    release_cycle = cycle;
    reopened = '0;
  endtask

  // Clock, cycle count, reset edge count and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      low_edges <= high_edges != 0 ? 1 : low_edges + 1;
      high_edges <= 0;
    end else if (high_edges < 1000) begin
      high_edges <= high_edges + 1;
    end
    if (!rst_n && low_edges >= 2)
      judging <= 1'b1;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
    if (cycle - last_progress > ProgressLimit)
      fail($sformatf("no transfer or test access for %0d cycles", ProgressLimit));
  end

  // Every output in every cycle: data 0 without valid, valids held until taken, quiet in reset.
  // A valid that waits must hold through the first two edges of a reset as well, because the logic
  // behind the port leaves normal operation only at the third.
  bit          det_held;
  logic [63:0] det_last;
  bit          beam_held;
  logic [3:0]  beam_last;

  function automatic bit ports_quiet();
    return low_edges >= 3 && (rst_n ? high_edges <= 2 : high_edges == 0);
  endfunction

  // Outputs as the rising edge left them. A valid/ready port output must not follow the inputs
  // that change at the falling edge, since each edge's budget leaves no room for such a path.
  logic         ready_at_edge;
  logic         det_valid_at_edge;
  logic [63:0]  det_data_at_edge;
  logic         beam_valid_at_edge;
  logic [3:0]   beam_id_at_edge;

  always @(posedge clk) begin
    #(Settle);
    ready_at_edge = stream_ready;
    det_valid_at_edge = det_valid;
    det_data_at_edge = det_data;
    beam_valid_at_edge = beam_valid;
    beam_id_at_edge = beam_id;
  end

  always @(negedge clk) begin
    #(Settle);
    if (judging) begin
      if (stream_ready !== ready_at_edge || det_valid !== det_valid_at_edge
          || det_data !== det_data_at_edge || beam_valid !== beam_valid_at_edge
          || beam_id !== beam_id_at_edge)
        fail($sformatf("port output changed between clock edges: stream_ready %b to %b, det_valid %b to %b, beam_valid %b to %b",
                       ready_at_edge, stream_ready, det_valid_at_edge, det_valid, beam_valid_at_edge,
                       beam_valid));
      if (ports_quiet() && (stream_ready || beam_valid || det_valid))
        fail($sformatf("port open in reset: stream_ready %b beam_valid %b det_valid %b (%0d low, %0d high edges)",
                       stream_ready, beam_valid, det_valid, low_edges, high_edges));
      if (!det_valid && det_data != '0)
        fail($sformatf("det_data %h while det_valid is low", det_data));
      if (!beam_valid && beam_id != '0)
        fail($sformatf("beam_id %0d while beam_valid is low", beam_id));
    end
  end

  // Output sink
  initial begin : sink
    forever begin
      @(negedge clk);
      if (det_hold > 0) begin
        det_hold--;
        if (det_hold == 0)
          det_mode = ReadyHigh;
      end
      det_ready = ready_pattern(det_mode, det_parameter, det_pattern_phase, det_random);
      #(Settle);
      if (judging && !ports_quiet() && det_held && (!det_valid || det_data != det_last))
        fail($sformatf("det_valid or det_data changed before the transfer of %s", describe(det_last)));
      det_held = det_valid && !det_ready;
      det_last = det_data;
      if (judging && det_valid && det_ready) begin
        last_progress = cycle;
        note_reopened(1, "record taken");
        if (trace)
          $display("trace %0d record %s", cycle, describe(det_data));
        consume_record(det_data);
      end
    end
  end

  // Beam port
  initial begin : beam_port
    forever begin
      @(negedge clk);
      if (beam_hold > 0) begin
        beam_hold--;
        if (beam_hold == 0)
          beam_mode = ReadyHigh;
      end
      if (beam_mode == ReadyOneDwell)
        beam_ready = owed_beam.size() == 0 && !dwell_open && beam_count < beam_limit;
      else
        beam_ready = ready_pattern(beam_mode, beam_parameter, beam_pattern_phase, beam_random)
                     && beam_count < beam_limit;
      #(Settle);
      if (judging && !ports_quiet() && beam_held && (!beam_valid || beam_id != beam_last))
        fail($sformatf("beam_valid or beam_id changed before the transfer of beam %0d", beam_last));
      if (beam_valid)
        last_offer_cycle = cycle;
      if (hold_requested && !packet_open && cycle >= hold_request_cycle + SyncMargin
          && cycle > last_offer_cycle + SyncMargin)
        arm_hold();
      if (hold_watch && beam_valid && cycle > hold_boundary + SyncMargin
          && cycle < hold_first_activity)
        hold_first_activity = cycle;
      beam_held = beam_valid && !beam_ready;
      beam_last = beam_id;
      if (bist_watch && beam_valid && cycle < bist_first_activity)
        bist_first_activity = cycle;
      if (judging && beam_valid && beam_ready) begin
        note_reopened(2, "beam taken");
        beam_transfer(beam_id);
      end
    end
  end

  // Test access port
  typedef enum logic [3:0] {
    TestLogicReset, RunTestIdle, SelectDr, CaptureDr, ShiftDr, Exit1Dr, PauseDr, Exit2Dr, UpdateDr,
    SelectIr, CaptureIr, ShiftIr, Exit1Ir, PauseIr, Exit2Ir, UpdateIr
  } tap_state_t;

  tap_state_t  tap_state;
  bit          tap_checking;
  bit          tap_busy;
  bit          start_level;
  int          tap_queue_operation [$];
  logic [127:0] tap_queue_argument [$];
  longint      tap_queue_delay [$];
  bit          tap_queue_after_status [$];

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode_select);
    case (state)
      TestLogicReset: return mode_select ? TestLogicReset : RunTestIdle;
      RunTestIdle:    return mode_select ? SelectDr : RunTestIdle;
      SelectDr:       return mode_select ? SelectIr : CaptureDr;
      CaptureDr:      return mode_select ? Exit1Dr : ShiftDr;
      ShiftDr:        return mode_select ? Exit1Dr : ShiftDr;
      Exit1Dr:        return mode_select ? UpdateDr : PauseDr;
      PauseDr:        return mode_select ? Exit2Dr : PauseDr;
      Exit2Dr:        return mode_select ? UpdateDr : ShiftDr;
      UpdateDr:       return mode_select ? SelectDr : RunTestIdle;
      SelectIr:       return mode_select ? TestLogicReset : CaptureIr;
      CaptureIr:      return mode_select ? Exit1Ir : ShiftIr;
      ShiftIr:        return mode_select ? Exit1Ir : ShiftIr;
      Exit1Ir:        return mode_select ? UpdateIr : PauseIr;
      PauseIr:        return mode_select ? Exit2Ir : PauseIr;
      Exit2Ir:        return mode_select ? UpdateIr : ShiftIr;
      default:        return mode_select ? SelectDr : RunTestIdle;
    endcase
  endfunction

  // One TCK period: tms and tdi change after the falling edge, tdo is read before the rising edge
  task automatic tck_cycle(input bit mode_select, input bit data_in, output bit data_out);
    tms = mode_select;
    tdi = data_in;
    #(TckHalf - 1.0);
    data_out = tdo;
    if (tap_checking && tap_state != ShiftDr && tap_state != ShiftIr && tdo != 1'b0)
      fail($sformatf("tdo is 1 in TAP state %s", tap_state.name()));
    #1.0;
    tck = 1'b1;
    tap_state = tap_next(tap_state, mode_select);
    last_progress = cycle;
    #(TckHalf);
    tck = 1'b0;
  endtask

  // Shift state through Exit1, Pause and Exit2 and back, with no shift on the way
  task automatic pause_shift();
    bit data_out;
    tck_cycle(1'b0, 1'b0, data_out);
    tck_cycle(1'b0, 1'b0, data_out);
    tck_cycle(1'b1, 1'b0, data_out);
    tck_cycle(1'b0, 1'b0, data_out);
  endtask

  task automatic ir_scan(input logic [3:0] code, input int pause_after = 0);
    bit         data_out;
    logic [3:0] captured;
    tck_cycle(1'b1, 1'b0, data_out);
    tck_cycle(1'b1, 1'b0, data_out);
    tck_cycle(1'b0, 1'b0, data_out);
    tck_cycle(1'b0, 1'b0, data_out);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3 || index + 1 == pause_after, code[index], data_out);
      captured[index] = data_out;
      if (index + 1 == pause_after && index != 3)
        pause_shift();
    end
    tck_cycle(1'b1, 1'b0, data_out);
    tck_cycle(1'b0, 1'b0, data_out);
    if (captured != 4'b0101)
      fail($sformatf("instruction register captured %b, expected 0101", captured));
  endtask

  task automatic dr_scan(input int length, input logic [65:0] data_in, output logic [65:0] data_out,
                         input int pause_after = 0);
    bit bit_out;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    capture_cycle = cycle;
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1 || index + 1 == pause_after, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index + 1 == pause_after && index != length - 1)
        pause_shift();
    end
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic read_idcode(input string when, input int pause_after = 0);
    logic [65:0] captured;
    dr_scan(32, '0, captured, pause_after);
    if (captured[31:0] != Idcode)
      fail($sformatf("IDCODE %h %s, expected %h", captured[31:0], when, Idcode));
  endtask

  // Test register scan that keeps the start level unless told otherwise
  task automatic test_register(input bit new_level, output logic [65:0] captured);
    dr_scan(66, {64'h0, 1'b0, new_level}, captured);
    if (captured[0] != start_level)
      fail($sformatf("test register start level %b, expected %b", captured[0], start_level));
    if (!captured[1] && captured[65:2] != '0)
      fail($sformatf("fail flags %h while done is 0", captured[65:2]));
    if (bist_watch && !captured[1])
      bist_running_until = capture_cycle - SyncMargin;
    if (bist_watch && captured[1]) begin
      if (bist_first_activity < bist_running_until)
        fail($sformatf("beam shown or beat taken at cycle %0d while the BIST ran (done read 0 at %0d)",
                       bist_first_activity, bist_running_until + SyncMargin));
      bist_watch = 1'b0;
    end
    if (hold_watch && !captured[1])
      hold_running_until = capture_cycle - SyncMargin;
    if (hold_watch && captured[1]) begin
      if (hold_first_activity < hold_running_until)
        fail($sformatf("beat taken or beam offered at cycle %0d, after the packet boundary at %0d that honours the BIST start (done read 0 at %0d)",
                       hold_first_activity, hold_boundary, hold_running_until + SyncMargin));
      $display("note: stream and beam port held from cycle %0d to at least %0d around the BIST",
               hold_boundary + SyncMargin, hold_running_until);
      hold_watch = 1'b0;
    end
    start_level = new_level;
  endtask

  task automatic tap_operation(input int operation, input logic [127:0] argument);
    logic [65:0] captured;
    logic [15:0] pattern;
    int          polls;
    bit          unused;
    case (operation)
      TapIdcode: begin
        ir_scan(4'b1111);
        repeat (5) tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        read_idcode("after five TCK cycles with tms high");
        ir_scan(4'b0001);
        read_idcode("after an IR scan with a pause", 16);
      end
      TapBypass: begin
        ir_scan(argument[3:0], 2);
        pattern = 16'hB4C5;
        dr_scan(17, {50'h0, pattern}, captured);
        if (captured[16:0] != {pattern, 1'b0})
          fail($sformatf("bypass with instruction %b shifted %h, expected %h", argument[3:0],
                         captured[16:0], {pattern, 1'b0}));
      end
      TapStart: begin
        ir_scan(4'b0100);
        test_register(argument[0], captured);
      end
      TapPoll: begin
        ir_scan(4'b0100);
        polls = 0;
        do begin
          test_register(start_level, captured);
          polls++;
          if (polls > 200)
            fail("BIST done not read after 200 polls");
        end while (!captured[1]);
        if (captured[65:2] != argument[63:0])
          fail($sformatf("BIST fail flags %h, expected %h", captured[65:2], argument[63:0]));
        $display("note: BIST done after %0d polls, flags %h", polls, captured[65:2]);
      end
      TapTrst: begin
        trst_n = 1'b0;
        #(2.0 * TckHalf);
        trst_n = 1'b1;
        tap_state = TestLogicReset;
        start_level = 1'b0;
        tck_cycle(1'b0, 1'b0, unused);
        read_idcode("in the first scan after trst_n");
      end
      TapRead: begin
        ir_scan(4'b0100);
        test_register(start_level, captured);
        if (captured[1] != argument[64] || captured[65:2] != argument[63:0])
          fail($sformatf("test register done %b flags %h, expected done %b flags %h", captured[1],
                         captured[65:2], argument[64], argument[63:0]));
      end
      default: fail($sformatf("unknown TAP operation %0d", operation));
    endcase
  endtask

  initial begin : tap_port
    bit unused;
    tap_checking = 1'b0;
    tap_busy = 1'b1;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    start_level = 1'b0;
    // trst_n starts high for 1 ns so that the TAP's asynchronous reset sees a falling edge. A run
    // that starts every variable at random may start trst_n at 0, and no reset would then happen.
    trst_n = 1'b1;
    #1.0;
    trst_n = 1'b0;
    #(5.0 * TckHalf);
    trst_n = 1'b1;
    tap_state = TestLogicReset;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tap_checking = 1'b1;
    tck_cycle(1'b0, 1'b0, unused);
    tap_busy = 1'b0;
    forever begin
      wait (tap_queue_operation.size() > 0);
      tap_busy = 1'b1;
      if (tap_queue_after_status[0])
        wait (bist_status_seen);
      repeat (tap_queue_delay[0]) @(negedge clk);
      tap_operation(tap_queue_operation[0], tap_queue_argument[0]);
      void'(tap_queue_operation.pop_front());
      void'(tap_queue_argument.pop_front());
      void'(tap_queue_delay.pop_front());
      void'(tap_queue_after_status.pop_front());
      tap_busy = 1'b0;
    end
  end

  always @(negedge clk) begin
    #(Settle);
    if (tap_checking && !tap_busy && tdo != 1'b0)
      fail("tdo is 1 while the TAP is idle");
  end

  task automatic tap_enqueue(input int operation, input logic [127:0] argument, input longint delay,
                             input bit after_status);
    tap_queue_operation.push_back(operation);
    tap_queue_argument.push_back(argument);
    tap_queue_delay.push_back(delay);
    tap_queue_after_status.push_back(after_status);
  endtask

  task automatic tap_idle();
    if (tap_queue_operation.size() > 0 || tap_busy) begin
      wait (tap_queue_operation.size() == 0 && !tap_busy);
      @(negedge clk);
    end
  endtask

  // Upstream: every task starts and ends at a falling edge of clk
  longint      figure_first;
  longint      figure_last;
  longint      figure_count;
  real         figure_first_ns;
  real         figure_last_ns;
  bit          figure_on;
  longint      dwells_sent;

  task automatic stream_idle(input longint cycles);
    stream_valid = 1'b0;
    stream_data = '0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_beat(input logic [127:0] beat, input bit is_header, input bit is_last);
    bit taken;
    while (gap_rate != 0) begin
      gap_random = next_random(gap_random);
      if (gap_random[7:0] >= 8'(gap_rate))
        break;
      stream_idle(1);
    end
    stream_valid = 1'b1;
    stream_data = beat;
    taken = 1'b0;
    while (!taken) begin
      #(Settle);
      taken = stream_ready;
      if (taken) begin
        last_progress = cycle;
        if (bist_watch && cycle < bist_first_activity)
          bist_first_activity = cycle;
        if (hold_watch && cycle > hold_boundary + SyncMargin && cycle < hold_first_activity)
          hold_first_activity = cycle;
        note_reopened(0, "beat taken");
        if (is_header) begin
          packet_open = 1'b1;
          packet_header_cycle = cycle;
        end
        if (is_last) begin
          packet_open = 1'b0;
          dwell_open = 1'b0;
        end
        if (trace)
          $display("trace %0d stream %h", cycle, beat);
        if (is_header && figure_on) begin
          if (figure_count == 0) begin
            figure_first = cycle;
            figure_first_ns = $realtime;
          end
          figure_last = cycle;
          figure_last_ns = $realtime;
          figure_count++;
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_owed();
    if (owed_beam.size() == 0 || resetting) begin
      stream_idle(0);
      wait (owed_beam.size() > 0 && !resetting);
      @(negedge clk);
    end
  endtask

  task automatic ready_high();
    det_mode = ReadyHigh;
    det_hold = 0;
    beam_mode = ReadyHigh;
    beam_hold = 0;
  endtask

  task automatic core_reset(input int cycles, input int idle_edges, input int ready_flags);
    $display("note: rst_n falls at cycle %0d with det_valid %b beam_valid %b stream_valid %b",
             cycle, det_valid, beam_valid, stream_valid);
    rst_n = 1'b0;
    resetting = 1'b1;
    if (ready_flags & ReadyAtAssert)
      ready_high();
    fork
      begin
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        if (ready_flags & ReadyAtRelease)
          ready_high();
        new_phase();
        resetting = 1'b0;
      end
    join_none
    if (idle_edges > 0)
      stream_idle(idle_edges);
  endtask

  task automatic pause_dwell(input int action, input longint argument);
    longint limit_after;
    longint waiting_cycles;
    if (action == PauseBist || action == PauseBistPulse) begin
      stream_idle(0);
      limit_after = start_beams_waiting > 0 ? start_beams_limit : beam_limit;
      if (beam_limit != NoLimit && beam_count < beam_limit) begin
        wait (beam_count >= beam_limit);
        @(negedge clk);
      end
      tap_enqueue(TapStart, 128'h1, 0, 1'b0);
      if (action == PauseBistPulse)
        tap_enqueue(TapStart, 128'h0, 0, 1'b0);
      tap_idle();
      hold_requested = 1'b1;
      hold_request_cycle = cycle;
      if (start_beams_waiting > 0) begin
        waiting_cycles = start_beams_cycles;
        fork
          begin
            repeat (waiting_cycles) @(negedge clk);
            beam_limit = limit_after;
          end
        join_none
        start_beams_waiting = 0;
      end
      stream_idle(40);
    end else if (action == PauseReset) begin
      core_reset(int'(argument[15:0]), int'(argument[23:16]), int'(argument[31:24]));
    end
  endtask

  task automatic dwell(input logic [127:0] command);
    logic [31:0]  salt;
    logic [3:0]   beam;
    logic [7:0]   sequence_number;
    logic [127:0] header;
    int           data_beats;
    int           pause_beat;
    int           pause_action;
    int           cells;
    salt = command[31:0];
    data_beats = int'(command[53:44]);
    pause_beat = int'(command[75:66]);
    pause_action = int'(command[79:76]);
    cells = int'(command[114:113]);
    if (command[61]) begin
      if (command[112])
        wait_owed();
      header = dwell_header(command[65:62], 8'(answered) + command[43:36]);
    end else begin
      wait_owed();
      beam = owed_beam.pop_front();
      sequence_number = owed_sequence.pop_front();
      answered++;
      if (command[60])
        return;
      header = dwell_header(beam ^ command[35:32], sequence_number + command[43:36]);
    end
    dwell_open = 1'b1;
    for (int number = 0; number <= data_beats; number++) begin
      if (pause_action != 0 && number == pause_beat)
        pause_dwell(pause_action, longint'(command[111:80]));
      send_beat(number == 0 ? header
                            : data_beat(salt, int'(command[55:54]), command[59:56], number - 1,
                                        cells),
                number == 0, number == data_beats);
    end
    dwells_sent++;

    if (hold_requested && packet_header_cycle > last_offer_cycle)
      arm_hold();
  endtask

  task automatic report_figures();
    longint mean;
    if (figure_count >= 2) begin
      mean = (figure_last - figure_first + figure_count - 2) / (figure_count - 1);
      $display("FIGURE dwell_cycles %0d", mean);
      $display("FIGURE workload_start_ns %0d", longint'(figure_first_ns));
      $display("FIGURE workload_end_ns %0d", longint'(figure_last_ns));
      $display("note: %0d dwells in %0d cycles", figure_count - 1, figure_last - figure_first);
    end
  endtask

  initial begin : upstream
    int           pc;
    logic [127:0] command;
    byte          operation;
    longint       value;

    // The design's assertions are off until the power-on reset has reached every register,
    // because gate-level runs start every flop at random and a check may fire before that.
    $assertoff;

    // Defaults, set here because gate-level runs fill every variable at random
    cycle = 0;
    last_progress = 0;
    low_edges = 0;
    high_edges = 0;
    judging = 1'b0;
    resetting = 1'b1;
    finished = 1'b0;
    rst_n = 1'b0;
    stream_valid = 1'b0;
    stream_data = '0;
    det_ready = 1'b0;
    beam_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    det_mode = ReadyHigh;
    det_parameter = 0;
    det_hold = 0;
    det_pattern_phase = 0;
    det_random = 32'h1234_5678;
    beam_mode = ReadyHigh;
    beam_parameter = 0;
    beam_hold = 0;
    beam_pattern_phase = 0;
    beam_random = 32'h0BAD_F00D;
    gap_rate = 0;
    gap_random = 32'h2468_ACE1;
    det_held = 1'b0;
    det_last = '0;
    beam_held = 1'b0;
    beam_last = '0;
    sink_phase = 0;
    sink_group = 0;
    group_done = '0;
    active_pass = -1;
    records_seen = 0;
    bist_status_seen = 1'b0;
    bist_watch = 1'b0;
    bist_first_activity = 0;
    bist_running_until = 0;
    capture_cycle = 0;
    hold_requested = 1'b0;
    hold_request_cycle = 0;
    last_offer_cycle = 0;
    packet_open = 1'b0;
    packet_header_cycle = 0;
    dwell_open = 1'b0;
    start_beams_waiting = 0;
    start_beams_cycles = 0;
    start_beams_limit = 0;
    hold_watch = 1'b0;
    hold_boundary = 0;
    hold_first_activity = 0;
    hold_running_until = 0;
    release_cycle = 0;
    reopened = '0;
    beam_phase = 0;
    beam_count = 0;
    beam_limit = NoLimit;
    answered = 0;
    figure_on = 1'b0;
    figure_count = 0;
    figure_first = 0;
    figure_last = 0;
    figure_first_ns = 0.0;
    figure_last_ns = 0.0;
    dwells_sent = 0;
    target_count = 0;
    max_cycles = 2_000_000;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int index = 0; index < ScenarioDepth; index++)
      scenario[index] = '0;
    for (int index = 0; index < ExpectDepth; index++)
      expected[index] = '0;
    $readmemh({"tests/cases/", test_name, ".scn"}, scenario);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
    parse_expected();
    for (int index = 0; index < ScenarioDepth; index++) begin
      command = scenario[index];
      if (command[127:120] == OpMaxCycles)
        max_cycles = longint'(command[31:0]);
      if (command[127:120] == OpTarget) begin
        target_set[target_count] = command[3:0];
        target_range[target_count] = command[11:4];
        target_doppler[target_count] = command[15:12];
        target_power[target_count] = command[27:16];
        target_count++;
      end
    end
    $display("note: run %s, clk period %0.5f ns, %0d phases, %0d event groups, %0d beams expected",
             test_name, period_ns, phase_groups.size(), group_first.size(), beam_expected.size());

    // Power-on reset, longer than the 16 cycles required
    repeat (20) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    resetting = 1'b0;

    pc = 0;
    forever begin
      if (pc >= ScenarioDepth)
        fail("scenario has no end command");
      command = scenario[pc];
      operation = byte'(command[127:120]);
      value = longint'(command[31:0]);
      pc++;
      case (operation)
        OpDwell: dwell(command);
        OpRaw: begin
          send_beat(scenario[pc], 1'b0, 1'b0);
          pc++;
        end
        OpWait: stream_idle(value);
        OpBeamLimit: beam_limit = value == 64'hFFFF_FFFF ? NoLimit : value;
        OpWaitTransfers: begin
          stream_idle(0);
          if (beam_count < value) begin
            wait (beam_count >= value);
            @(negedge clk);
          end
        end
        OpDetReady: begin
          det_mode = int'(command[7:0]);
          det_parameter = int'(command[15:8]);
          det_hold = longint'(command[47:16]);
          det_pattern_phase = 0;
        end
        OpBeamReady: begin
          beam_mode = int'(command[7:0]);
          beam_parameter = int'(command[15:8]);
          beam_hold = longint'(command[47:16]);
          beam_pattern_phase = 0;
        end
        OpReset: core_reset(int'(command[15:0]), int'(command[23:16]), int'(command[31:24]));
        OpTap: begin
          tap_enqueue(int'(command[7:0]), scenario[pc], longint'(command[39:8]), command[40]);
          pc++;
        end
        OpTapWait: begin
          stream_idle(0);
          tap_idle();
        end
        OpFigure: figure_on = command[0];
        OpBistBeamHold: begin
          start_beams_waiting = int'(command[7:0]);
          start_beams_cycles = longint'(command[47:16]);
          start_beams_limit = beam_limit;
          beam_limit = beam_limit - start_beams_waiting;
        end
        OpStreamGaps: gap_rate = int'(command[7:0]);
        OpDrain: begin
          stream_idle(0);
          tap_idle();
          while (!phase_complete())
            @(negedge clk);
        end
        OpTarget, OpMaxCycles: ;
        OpEnd: begin
          stream_idle(0);
          tap_idle();
          // a polling loop, because Verilator mis-compiles wait() on a function call
          while (!all_consumed())
            @(negedge clk);
          repeat (value) @(negedge clk);
          report_figures();
          $display("note: %0d dwells, %0d records, %0d beam transfers in the last phase, %0d cycles",
                   dwells_sent, records_seen, beam_count, cycle);
          $display("BENCH PASS");
          finished = 1'b1;
          $finish(0);
        end
        default: fail($sformatf("unknown scenario command %h at %0d", command, pc - 1));
      endcase
    end
  end

endmodule
