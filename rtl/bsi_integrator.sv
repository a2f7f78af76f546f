// Saturating non-coherent integrator between the input FIFO and the banks.
// Each data beat is taken as two words. A word is read from its slot's bank, added cell by
// cell with 16-bit saturation and written back, while a first beat skips the read and writes
// its cells as they are. Reads leave on even cycles and their writes three cycles later on odd
// ones, so one request register serves both and a beat costs four bank cycles. A close beat
// waits until the last write of its slot is at the bank and then starts the pass.
module bsi_integrator (
    input  logic        clk,
    input  logic        reset,

    // input FIFO head
    input  logic        fifo_empty,
    input  logic        head_ctrl,
    input  logic [47:0] head_low,
    input  logic [59:0] head_cells,
    output logic        fifo_pop,

    // bank requests
    output logic        bank_enable,
    output logic        bank_write,
    output logic [2:0]  bank_select,
    output logic [7:0]  bank_address,
    output logic [63:0] bank_write_data,
    input  logic [63:0] bank_read_data,

    // pass start
    output logic        pass_valid,
    output logic [3:0]  pass_slot,
    output logic [3:0]  pass_beam,
    output logic [7:0]  pass_scale,
    output logic        idle
);

  localparam int STAGES = 3;

  // beat fields
  logic [3:0]  beat_slot;
  logic [3:0]  beat_doppler;
  logic        beat_first;
  logic [1:0]  beat_index;
  logic [2:0]  word_bank;
  logic [7:0]  word_address;
  logic [47:0] word_cells;
  logic        word_half_q;

  assign beat_slot = head_low[15:12];
  assign beat_doppler = head_low[31:28];
  assign beat_first = head_low[47];
  assign beat_index = head_low[45:44];
  assign word_bank = beat_slot[2:0];
  assign word_address = {beat_slot[3], beat_doppler, beat_index, word_half_q};
  assign word_cells = word_half_q ? head_cells[59:12] : {head_cells[11:0], head_low[43:32], head_low[27:16], head_low[11:0]};

  // word issue
  logic read_phase_q;
  logic issue;
  logic write_back;
  logic close;

  logic [STAGES-1:0] stage_valid_q;
  logic              stage_first_q [STAGES];
  logic [2:0]        stage_bank_q [STAGES];
  logic [7:0]        stage_address_q [STAGES];
  logic [47:0]       stage_cells_q [STAGES];

  assign issue = read_phase_q && !fifo_empty && !head_ctrl;
  assign write_back = stage_valid_q[STAGES-1];
  assign close = !fifo_empty && head_ctrl && stage_valid_q == '0;
  assign fifo_pop = (issue && word_half_q) || close;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase_q <= 1'b1;
      word_half_q <= 1'b0;
      stage_valid_q <= '0;
    end else begin
      read_phase_q <= !read_phase_q;
      if (issue) begin
        word_half_q <= !word_half_q;
      end
      stage_valid_q <= {stage_valid_q[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first_q[0] <= beat_first;
    stage_bank_q[0] <= word_bank;
    stage_address_q[0] <= word_address;
    stage_cells_q[0] <= word_cells;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_first_q[stage] <= stage_first_q[stage-1];
      stage_bank_q[stage] <= stage_bank_q[stage-1];
      stage_address_q[stage] <= stage_address_q[stage-1];
      stage_cells_q[stage] <= stage_cells_q[stage-1];
    end
  end

  // saturating add
  function automatic logic [15:0] saturating_add(input logic [15:0] sum, input logic [11:0] power);
    logic [16:0] total;
    total = {1'b0, sum} + {5'd0, power};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  logic [63:0] previous_sums;
  logic [63:0] new_sums;

  assign previous_sums = stage_first_q[STAGES-1] ? '0 : bank_read_data;

  for (genvar bin = 0; bin < 4; bin++) begin : gen_bin
    assign new_sums[16*bin+:16] = saturating_add(previous_sums[16*bin+:16], stage_cells_q[STAGES-1][12*bin+:12]);
  end

  // request register
  logic        bank_enable_q;
  logic        bank_write_q;
  logic [2:0]  bank_select_q;
  logic [7:0]  bank_address_q;
  logic [63:0] bank_write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable_q <= 1'b0;
    end else begin
      bank_enable_q <= write_back || (issue && !beat_first);
    end
  end

  always_ff @(posedge clk) begin
    bank_write_q <= write_back;
    bank_write_data_q <= new_sums;
    if (write_back) begin
      bank_select_q <= stage_bank_q[STAGES-1];
      bank_address_q <= stage_address_q[STAGES-1];
    end else begin
      bank_select_q <= word_bank;
      bank_address_q <= word_address;
    end
  end

  assign bank_enable = bank_enable_q;
  assign bank_write = bank_write_q;
  assign bank_select = bank_select_q;
  assign bank_address = bank_address_q;
  assign bank_write_data = bank_write_data_q;

  // pass start
  logic       pass_valid_q;
  logic [3:0] pass_slot_q;
  logic [3:0] pass_beam_q;
  logic [7:0] pass_scale_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      pass_slot_q <= head_low[7:4];
      pass_beam_q <= head_low[11:8];
      pass_scale_q <= head_low[19:12];
    end
  end

  assign pass_valid = pass_valid_q;
  assign pass_slot = pass_slot_q;
  assign pass_beam = pass_beam_q;
  assign pass_scale = pass_scale_q;

  assign idle = stage_valid_q == '0 && !bank_enable_q && !pass_valid_q;

  // beat formats, where the visit count of a close is not needed here
  assert property (@(posedge clk) disable iff (reset) !issue || !head_low[46]);
  assert property (@(posedge clk) disable iff (reset)
      !close || (head_low[3:0] == bsi_pkg::CTRL_CLOSE && head_low[47:25] == '0 && head_cells == '0));
  assert property (@(posedge clk) disable iff (reset) !close || (head_low[24:20] != '0 && head_low[24:20] <= 5'd16));

  // writes land on odd cycles only
  assert property (@(posedge clk) disable iff (reset) !(write_back && read_phase_q));

  // no read of a word whose write is still in the pipeline
  assert property (@(posedge clk) disable iff (reset)
      !(issue && !beat_first) ||
      !(stage_valid_q[0] && stage_bank_q[0] == word_bank && stage_address_q[0] == word_address) &&
      !(stage_valid_q[1] && stage_bank_q[1] == word_bank && stage_address_q[1] == word_address) &&
      !(stage_valid_q[2] && stage_bank_q[2] == word_bank && stage_address_q[2] == word_address));

endmodule
