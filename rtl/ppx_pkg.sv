package ppx_pkg;

  localparam int BIST_STEP_WIDTH = 24;

endpackage
