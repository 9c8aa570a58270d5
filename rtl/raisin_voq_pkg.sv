// Raisin-VOQ shared sizes

package raisin_voq_pkg;

  localparam int NUM_PORTS      = 8;
  localparam int PORT_BITS      = 3;
  localparam int BEAT_BITS      = 128;
  localparam int BEATS_PER_FLIT = 16;
  localparam int WORDS_PER_FLIT = 8;
  localparam int SLOTS          = 32;
  localparam int SLOT_BITS      = 5;
  localparam int NUM_CLASSES    = 3;
  localparam int CLASS_BITS     = 2;
  localparam int LIMIT_BITS     = 6;
  localparam int ORDER_BITS     = 7;

  localparam logic [1:0] CLASS_POSTED     = 2'd0;
  localparam logic [1:0] CLASS_NON_POSTED = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'h5256_0001;

endpackage
