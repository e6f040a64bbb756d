package ppx_pkg;

  localparam int BIST_STEP_WIDTH = 15;

  // bist_step fields, one memory operation per cycle on every bank
  localparam int BIST_STEP_ADDRESS = 0;
  localparam int BIST_STEP_DATA = 8;
  localparam int BIST_STEP_WRITE = 9;
  localparam int BIST_STEP_PORT_A = 10;
  localparam int BIST_STEP_PORT_B = 11;
  localparam int BIST_STEP_ENABLE = 12;
  localparam int BIST_STEP_HOLD = 13;
  localparam int BIST_STEP_CLEAR = 14;

endpackage
