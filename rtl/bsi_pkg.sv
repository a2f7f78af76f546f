// Shared widths and codes
package bsi_pkg;

  localparam int PARTITIONS = 8;
  localparam int BANKS = 8;
  localparam int SLOTS = 16;
  localparam int DOPPLER_BINS = 16;
  localparam int RANGE_BINS = 256;
  localparam int BINS_PER_PARTITION = 32;
  localparam int DATA_BEATS = 512;

  // stream headers
  localparam logic [3:0] MARKER = 4'hA;
  localparam logic [3:0] TYPE_DWELL = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;

  // spine control beat
  localparam logic [3:0] CTRL_CLOSE = 4'h1;

  // output record kinds
  localparam logic [3:0] KIND_DETECTION = 4'h1;
  localparam logic [3:0] KIND_END_OF_BEAM = 4'h2;
  localparam logic [3:0] KIND_STATUS = 4'h3;
  localparam logic [3:0] KIND_END_OF_PASS = 4'h4;

  // status codes
  localparam logic [3:0] STATUS_DWELL_DROPPED = 4'h1;
  localparam logic [3:0] STATUS_MALFORMED = 4'h2;
  localparam logic [3:0] STATUS_SLOT_EMPTY = 4'h3;
  localparam logic [3:0] STATUS_BIST = 4'h4;
  localparam logic [3:0] STATUS_TIMEOUT = 4'h5;

  // reset configuration
  localparam logic [7:0] RESET_SCALE = 8'h20;

  // link depths
  localparam int INPUT_FIFO_DEPTH = 8;
  localparam int DETECTION_FIFO_DEPTH = 16;
  localparam int MERGER_BUFFER_DEPTH = 4;
  localparam int EVENT_QUEUE_DEPTH = 16;
  localparam int EXPECTED_QUEUE_DEPTH = 4;
  localparam int HALO_BEATS = 16;
  localparam int HEADER_TIMEOUT = 4096;

endpackage
