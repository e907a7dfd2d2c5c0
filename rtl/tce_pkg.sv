package tce_pkg;

  // sizing
  parameter int LANES = 4;

  // stream formats
  parameter int PEAK_W = 16;
  parameter int ROW_W = 12;
  parameter logic [15:0] EMPTY_PEAK = 16'hFFFF;

  // tuser types
  parameter logic [1:0] TYPE_ROW = 2'd0;
  parameter logic [1:0] TYPE_FIRST = 2'd1;
  parameter logic [1:0] TYPE_LAST = 2'd2;
  parameter logic [1:0] TYPE_CONFIG = 2'd3;

  // window
  parameter int WINDOW_ROWS = 256;
  parameter int BANKS = 4;
  parameter int SEQ_W = 16;

endpackage
