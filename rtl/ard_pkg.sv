// Sousse-ARD parameters and codes

package ard_pkg;

  // Decoder sizes
`ifdef ARD_LANE_MULTS
  localparam int ARD_LANE_MULTS = `ARD_LANE_MULTS;
`else
  localparam int ARD_LANE_MULTS = 6;
`endif
  localparam int ARD_BEAMS = 4;
  localparam int ARD_DMODEL = 128;
  localparam int ARD_DFF = 256;
  localparam int ARD_VOCAB = 1024;
  localparam int ARD_MAX_TOKENS = 24;
  localparam int ARD_MAX_FRAMES = 64;

  // Packed activation layout: whole chunks of M bytes in each 32-byte word
  localparam int ARD_CHUNKS_PER_WORD = 32 / ARD_LANE_MULTS;
  localparam int ARD_PACK_BYTES = ARD_CHUNKS_PER_WORD * ARD_LANE_MULTS;

  // Lane cache map
  localparam logic [7:0] ARD_ADDR_VALUE = 8'd96;
  localparam logic [7:0] ARD_ADDR_X = 8'd224;
  localparam logic [7:0] ARD_ADDR_H = 8'd228;
  localparam logic [7:0] ARD_ADDR_Q = 8'd234;
  localparam logic [7:0] ARD_ADDR_U = 8'd234;
  localparam logic [7:0] ARD_ADDR_S = 8'd238;
  localparam logic [7:0] ARD_ADDR_P = 8'd246;
  localparam logic [7:0] ARD_ADDR_O = 8'd248;

  // Requantize modes
  localparam logic [2:0] ARD_RQ_INT8 = 3'd0;
  localparam logic [2:0] ARD_RQ_SCORE = 3'd1;
  localparam logic [2:0] ARD_RQ_NORM_SETUP = 3'd2;
  localparam logic [2:0] ARD_RQ_NORM_APPLY = 3'd3;
  localparam logic [2:0] ARD_RQ_PROB = 3'd4;

endpackage
