// Eight banks and the registered read ports of the integrator and the CFAR engine
module bsi_bank_array (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        test_mode,

    // integrator
    input  logic        integrator_enable,
    input  logic        integrator_write,
    input  logic [2:0]  integrator_bank,
    input  logic [7:0]  integrator_address,
    input  logic [63:0] integrator_data,
    output logic [63:0] integrator_read_data,

    // CFAR engine
    input  logic        engine_enable,
    input  logic [2:0]  engine_bank,
    input  logic [7:0]  engine_address,
    output logic [63:0] engine_read_data,

    // BIST
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_value,
    input  logic [2:0]  bist_bank,
    input  logic [7:0]  bist_address
);

  logic [63:0] bank_read_data [bsi_pkg::BANKS];

  bsi_bank #(
      .INDEX(3'd0)
  ) u_bank_0 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[0])
  );

  bsi_bank #(
      .INDEX(3'd1)
  ) u_bank_1 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[1])
  );

  bsi_bank #(
      .INDEX(3'd2)
  ) u_bank_2 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[2])
  );

  bsi_bank #(
      .INDEX(3'd3)
  ) u_bank_3 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[3])
  );

  bsi_bank #(
      .INDEX(3'd4)
  ) u_bank_4 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[4])
  );

  bsi_bank #(
      .INDEX(3'd5)
  ) u_bank_5 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[5])
  );

  bsi_bank #(
      .INDEX(3'd6)
  ) u_bank_6 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[6])
  );

  bsi_bank #(
      .INDEX(3'd7)
  ) u_bank_7 (
      .clk,
      .scan_en,
      .test_mode,
      .integrator_enable,
      .integrator_write,
      .integrator_bank,
      .integrator_address,
      .integrator_data,
      .engine_enable,
      .engine_bank,
      .engine_address,
      .bist_enable,
      .bist_write,
      .bist_value,
      .bist_bank,
      .bist_address,
      .read_data(bank_read_data[7])
  );

  // read ports
  // BIST reads come back through the integrator's port, which is idle while the banks are tested
  logic [2:0]  local_bank_q;
  logic [2:0]  engine_bank_q;
  logic [63:0] integrator_read_data_q;
  logic [63:0] engine_read_data_q;

  always_ff @(posedge clk) begin
    local_bank_q <= bist_enable ? bist_bank : integrator_bank;
    engine_bank_q <= engine_bank;
    integrator_read_data_q <= bank_read_data[local_bank_q];
    engine_read_data_q <= bank_read_data[engine_bank_q];
  end

  assign integrator_read_data = integrator_read_data_q;
  assign engine_read_data = engine_read_data_q;

endmodule
