// Top-level spine targets and the expected-beam tag
package bsi_top_pkg;

  // spine beat targets
  localparam int TARGETS = 10;
  localparam int TARGET_MERGER = 8;
  localparam int TARGET_SCHEDULER = 9;
  localparam logic [TARGETS-1:0] TARGET_ALL_PARTITIONS = 10'h0ff;

  typedef struct packed {
    logic [7:0] number;
    logic [3:0] beam;
    logic [3:0] slot;
    logic       last;
    logic [7:0] scale;
  } beam_tag_t;

  localparam int TAG_WIDTH = $bits(beam_tag_t);

endpackage
