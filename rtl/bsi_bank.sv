// One 256x64 bank with its clock gate and BIST multiplexers
module bsi_bank #(
    parameter logic [2:0] INDEX = 3'd0
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        test_mode,

    // integrator
    input  logic        integrator_enable,
    input  logic        integrator_write,
    input  logic [2:0]  integrator_bank,
    input  logic [7:0]  integrator_address,
    input  logic [63:0] integrator_data,

    // CFAR engine
    input  logic        engine_enable,
    input  logic [2:0]  engine_bank,
    input  logic [7:0]  engine_address,

    // BIST
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_value,
    input  logic [2:0]  bist_bank,
    input  logic [7:0]  bist_address,

    output logic [63:0] read_data
);

  logic integrator_select;
  logic engine_select;
  logic bist_select;

  assign integrator_select = integrator_enable && integrator_bank == INDEX;
  assign engine_select = engine_enable && engine_bank == INDEX;
  assign bist_select = bist_enable && bist_bank == INDEX;

  // BIST multiplexers
  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;

  // Scan test deselects the bank, so the clock gate only opens with scan_en
  assign access = (integrator_select || engine_select || bist_select) && !test_mode;
  assign write = bist_select ? bist_write : integrator_select && integrator_write;
  assign write_data = bist_select ? {64{bist_value}} : integrator_data;

  always_comb begin
    if (bist_select) begin
      address = bist_address;
    end else if (integrator_select) begin
      address = integrator_address;
    end else begin
      address = engine_address;
    end
  end

  // The macro is clocked only on its own accesses, because its Liberty charges every edge
  logic gated_clk;

  bsi_clock_gate u_clock_gate (
      .clk,
      .enable     (access),
      .test_enable(scan_en),
      .gated_clk
  );

  fakeram_256x64 u_ram (
      .clk    (gated_clk),
      .ce_in  (access),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
  );

endmodule
