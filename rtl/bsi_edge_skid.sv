// Two-entry skid buffer at a chip port, placed beside its pins. The port's valid and data come
// straight from the output register, the ready returned to the source is registered, and the
// port's ready input steers only this module's registers. A word that arrives while the output
// register waits goes to the skid register, which holds the source off until it drains. Each
// transfer at the port can be repeated one cycle later on sent and sent_data.
//
// The module is kept whole through synthesis, so that every register keeps the instance's name
// and the flow can place the instance beside its pins. Flattened, the output registers took the
// top's port names (det_data).
(* keep_hierarchy *)
module bsi_edge_skid #(
    parameter int WIDTH = 64,
    parameter bit SENT_COPY = 1'b0
) (
    input  logic             clk,
    input  logic             run_sync,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,

    output logic             sent,
    output logic [WIDTH-1:0] sent_data,
    output logic             idle
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_q;
  logic             out_load;

  assign out_load = !out_valid_q || out_ready;
  assign in_ready = !skid_valid_q;

  // Output register
  // The reset term is the synchronizer output, so the port closes at edge 3. An empty load takes
  // in_data as it is, because both sources hold their port bits at zero without valid.
  always_ff @(posedge clk) begin
    out_valid_q <= run_sync & (out_load ? skid_valid_q || in_valid : 1'b1);
    if (!run_sync) begin
      out_q <= '0;
    end else if (out_load) begin
      out_q <= skid_valid_q ? skid_q : in_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    skid_valid_q <= run_sync & !out_load & (skid_valid_q || in_valid);
    if (!skid_valid_q) begin
      skid_q <= in_data;
    end
  end

  // Transfer copy
  if (SENT_COPY) begin : g_sent
    logic             sent_q;
    logic [WIDTH-1:0] sent_data_q;

    always_ff @(posedge clk) begin
      sent_q      <= run_sync & out_valid_q & out_ready;
      sent_data_q <= out_q;
    end

    assign sent      = sent_q;
    assign sent_data = sent_data_q;
  end else begin : g_no_sent
    assign sent      = 1'b0;
    assign sent_data = '0;
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_q;
  assign idle      = !out_valid_q && !skid_valid_q && !sent;

endmodule
