// Sweep scheduler at the east end. It offers beams in sweep order on the beam port, at most four
// transfers ahead of the intake's retirements, and sends each transferred beam's tag west to the
// expected-beam queue. Configuration beats from the spine fill a staging set that moves to the
// shadow on the third body beat; the shadow becomes active when the first beam of a frame is offered.
module bsi_scheduler
  import bsi_pkg::*;
  import bsi_top_pkg::*;
(
    input  logic        clk,
    input  logic        run_sync,

    output logic        beam_valid,
    input  logic        beam_ready,
    output logic [3:0]  beam_id,

    input  logic        config_valid,
    input  logic        config_header,
    input  logic [63:0] config_data,

    output logic        tag_valid,
    output beam_tag_t   tag,
    output logic        quiet,
    input  logic        retire,

    input  logic        bist_hold
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~run_sync;
  end

  // Configuration sets

  logic [3:0]  staging_revisits_q;
  logic [63:0] staging_codebook_q;
  logic [63:0] staging_scales_q;
  logic [1:0]  body_index_q;
  logic [3:0]  shadow_revisits_q;
  logic [63:0] shadow_codebook_q;
  logic [127:0] shadow_scales_q;
  logic [3:0]  active_revisits_q;
  logic [63:0] active_codebook_q;
  logic [127:0] active_scales_q;

  logic [63:0]  identity_codebook;
  logic [127:0] reset_scales;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      identity_codebook[4*s+:4] = 4'(s);
      reset_scales[8*s+:8]      = RESET_SCALE;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid && config_header) begin
      staging_revisits_q <= config_data[3:0];
    end
    if (config_valid && !config_header && body_index_q == 2'd1) begin
      staging_codebook_q <= config_data;
    end
    if (config_valid && !config_header && body_index_q == 2'd2) begin
      staging_scales_q <= config_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      body_index_q <= 2'd0;
    end else if (config_valid && config_header) begin
      body_index_q <= 2'd1;
    end else if (config_valid && body_index_q != 2'd0) begin
      body_index_q <= body_index_q + 2'd1;
    end
  end

  // Offer register

  logic        offer_q;
  logic [3:0]  beam_id_q;
  logic        transferred_q;
  logic [3:0]  offer_beam_q;
  logic [3:0]  offer_slot_q;
  logic        offer_last_q;
  logic [7:0]  offer_scale_q;
  logic [7:0]  number_q;
  logic [2:0]  outstanding_q;
  logic [3:0]  slot_q;
  logic [3:0]  visit_q;
  logic        frame_start;
  logic        load;
  logic        transfer;
  logic        offer_next;
  logic [3:0]  load_beam;
  logic [3:0]  load_revisits;
  logic [7:0]  load_scale;

  assign frame_start = slot_q == 4'd0 && visit_q == 4'd0;
  assign load = !reset_q && !offer_q && !transferred_q && !bist_hold
              && outstanding_q != 3'(EXPECTED_QUEUE_DEPTH);
  assign transfer = offer_q & beam_ready;

  always_comb begin
    if (frame_start) begin
      load_beam     = shadow_codebook_q[3:0];
      load_revisits = shadow_revisits_q;
      load_scale    = shadow_scales_q[7:0];
    end else begin
      load_beam     = active_codebook_q[4*slot_q+:4];
      load_revisits = active_revisits_q;
      load_scale    = active_scales_q[8*slot_q+:8];
    end
  end

  // Port registers take the synchronizer output so the port closes at edge 3. After a transfer
  // we drop valid for a cycle, which keeps beam_ready off every path but these three flops.
  assign offer_next = offer_q ? !beam_ready : load;

  always_ff @(posedge clk) begin
    offer_q       <= run_sync & offer_next;
    beam_id_q     <= run_sync & offer_next ? (offer_q ? beam_id_q : load_beam) : 4'd0;
    transferred_q <= run_sync & transfer;
  end

  assign beam_valid = offer_q;
  assign beam_id    = beam_id_q;

  always_ff @(posedge clk) begin
    if (load) begin
      offer_beam_q  <= load_beam;
      offer_slot_q  <= slot_q;
      offer_last_q  <= visit_q == load_revisits;
      offer_scale_q <= load_scale;
    end
  end

  // Sweep position, sequence numbers and outstanding transfers

  always_ff @(posedge clk) begin
    if (reset_q) begin
      number_q      <= '0;
      outstanding_q <= '0;
      slot_q        <= '0;
      visit_q       <= '0;
    end else begin
      outstanding_q <= outstanding_q + {2'd0, transferred_q} - {2'd0, retire};
      if (transferred_q) begin
        number_q <= number_q + 8'd1;
        slot_q   <= slot_q + 4'd1;
        if (slot_q == 4'(SLOTS - 1)) begin
          visit_q <= offer_last_q ? 4'd0 : visit_q + 4'd1;
        end
      end else if (quiet) begin
        slot_q  <= '0;
        visit_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      shadow_revisits_q <= '0;
      shadow_codebook_q <= identity_codebook;
      shadow_scales_q   <= reset_scales;
      active_revisits_q <= '0;
      active_codebook_q <= identity_codebook;
      active_scales_q   <= reset_scales;
    end else begin
      if (config_valid && !config_header && body_index_q == 2'd3) begin
        shadow_revisits_q <= staging_revisits_q;
        shadow_codebook_q <= staging_codebook_q;
        shadow_scales_q   <= {config_data, staging_scales_q};
      end
      if (load && frame_start) begin
        active_revisits_q <= shadow_revisits_q;
        active_codebook_q <= shadow_codebook_q;
        active_scales_q   <= shadow_scales_q;
      end
    end
  end

  // Tag to the intake

  assign tag_valid  = transferred_q;
  assign tag.number = number_q;
  assign tag.beam   = offer_beam_q;
  assign tag.slot   = offer_slot_q;
  assign tag.last   = offer_last_q;
  assign tag.scale  = offer_scale_q;
  assign quiet      = bist_hold && !offer_q && !transferred_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(retire && outstanding_q == 3'd0));
    end
  end

endmodule
