// rbd shared constants
package rbd_pkg;

  // lanes and row sizes
  localparam int LANES = 16;
  localparam int BEATS_MAX = 64;
  localparam int ROWS_MAX = 1024;

  // committed configuration bus, field offsets
  localparam int CFG_A2 = 0;
  localparam int CFG_A1 = 128;
  localparam int CFG_A0 = 256;
  localparam int CFG_P0 = 384;
  localparam int CFG_LAMBDA = 416;
  localparam int CFG_CX = 448;
  localparam int CFG_K2 = 464;
  localparam int CFG_K1 = 496;
  localparam int CFG_DMIN = 528;
  localparam int CFG_POLARITY = 544;
  localparam int CFG_SHIFT = 548;
  localparam int CFG_PENALTY = 612;
  localparam int CFG_ROWS = 620;
  localparam int CFG_WIDTH = 631;
  localparam int CFG_BITS = 642;

  // map result bus, field offsets
  localparam int RES_K1 = 0;
  localparam int RES_K0 = 32;
  localparam int RES_PSI = 64;
  localparam int RES_Y0 = 96;
  localparam int RES_ROWS = 128;
  localparam int RES_ERRORS = 139;
  localparam int RES_PAIR = 143;
  localparam int RES_LOST = 145;
  localparam int RES_BITS = 146;

endpackage
