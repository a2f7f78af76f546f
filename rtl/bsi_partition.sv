// Partition of 32 range bins: input FIFO, integrator, banks, BIST and CFAR engine
module bsi_partition #(
    parameter int CFAR_LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   part_index,

    // stream
    input  logic         in_valid,
    input  logic         in_ctrl,
    input  logic [127:0] in_data,
    output logic         in_credit,

    // detection
    output logic         det_valid,
    output logic [63:0]  det_data,
    input  logic         det_credit,

    // halo, lower range side
    output logic         halo_lo_out_valid,
    output logic [63:0]  halo_lo_out_data,
    input  logic         halo_lo_out_credit,
    input  logic         halo_lo_in_valid,
    input  logic [63:0]  halo_lo_in_data,
    output logic         halo_lo_in_credit,

    // halo, upper range side
    output logic         halo_hi_out_valid,
    output logic [63:0]  halo_hi_out_data,
    input  logic         halo_hi_out_credit,
    input  logic         halo_hi_in_valid,
    input  logic [63:0]  halo_hi_in_data,
    output logic         halo_hi_in_credit,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         bist_start,
    output logic         bist_done,
    output logic [7:0]   bist_fail
);

  // reset, registered at the port and once more to reach every unit
  logic rst_n_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    reset_q <= !rst_n_q;
  end

  // input FIFO
  logic        fifo_empty;
  logic        head_ctrl;
  logic [47:0] head_low;
  logic [59:0] head_cells;
  logic        fifo_pop;

  bsi_input_fifo u_input_fifo (
      .clk,
      .reset      (reset_q),
      .test_enable(scan_en),
      .in_valid,
      .in_ctrl,
      .in_data,
      .in_credit,
      .empty      (fifo_empty),
      .head_ctrl,
      .head_low,
      .head_cells,
      .pop        (fifo_pop)
  );

  // integrator
  logic        integrator_enable;
  logic        integrator_write;
  logic [2:0]  integrator_bank;
  logic [7:0]  integrator_address;
  logic [63:0] integrator_data;
  logic [63:0] integrator_read_data;
  logic        integrator_idle;
  logic        pass_valid;
  logic [3:0]  pass_slot;
  logic [3:0]  pass_beam;
  logic [7:0]  pass_scale;

  bsi_integrator u_integrator (
      .clk,
      .reset          (reset_q),
      .fifo_empty,
      .head_ctrl,
      .head_low,
      .head_cells,
      .fifo_pop,
      .bank_enable    (integrator_enable),
      .bank_write     (integrator_write),
      .bank_select    (integrator_bank),
      .bank_address   (integrator_address),
      .bank_write_data(integrator_data),
      .bank_read_data (integrator_read_data),
      .pass_valid,
      .pass_slot,
      .pass_beam,
      .pass_scale,
      .idle           (integrator_idle)
  );

  // CFAR engine
  logic        read_enable;
  logic [2:0]  read_bank;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        engine_idle;

  bsi_cfar #(
      .CFAR_LANES(CFAR_LANES)
  ) u_cfar (
      .clk,
      .reset      (reset_q),
      .part_index,
      .test_enable(scan_en),
      .pass_valid,
      .pass_slot,
      .pass_beam,
      .pass_scale,
      .read_enable,
      .read_bank,
      .read_address,
      .read_data,
      .det_valid,
      .det_data,
      .det_credit,
      .halo_lo_out_valid,
      .halo_lo_out_data,
      .halo_lo_out_credit,
      .halo_lo_in_valid,
      .halo_lo_in_data,
      .halo_lo_in_credit,
      .halo_hi_out_valid,
      .halo_hi_out_data,
      .halo_hi_out_credit,
      .halo_hi_in_valid,
      .halo_hi_in_data,
      .halo_hi_in_credit,
      .idle       (engine_idle)
  );

  // BIST engine
  logic       bist_enable;
  logic       bist_write;
  logic       bist_value;
  logic [2:0] bist_bank;
  logic [7:0] bist_address;

  bsi_bist_engine u_bist_engine (
      .clk,
      .reset          (reset_q),
      .scan_en,
      .bist_start,
      .bist_done,
      .bist_fail,
      .fifo_empty,
      .integrator_idle,
      .engine_idle,
      .bank_enable    (bist_enable),
      .bank_write     (bist_write),
      .bank_value     (bist_value),
      .bank_select    (bist_bank),
      .bank_address   (bist_address),
      .bank_read_data (integrator_read_data)
  );

  // banks
  bsi_bank_array u_bank_array (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .integrator_read_data,
      .engine_enable     (read_enable),
      .engine_bank       (read_bank),
      .engine_address    (read_address),
      .engine_read_data  (read_data),
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address
  );

  // Scan chains are stitched in the flow, which also takes over scan_in
  assign scan_out = '0;

  // one user of a bank a cycle
  assert property (@(posedge clk) disable iff (reset_q)
      !(integrator_enable && read_enable && integrator_bank == read_bank));
  assert property (@(posedge clk) disable iff (reset_q) !(bist_enable && (integrator_enable || read_enable)));

endmodule
