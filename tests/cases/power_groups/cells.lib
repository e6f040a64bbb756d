/* a small Liberty written for the power_groups test: cell and pin names as in the kit, no timing */
library (power_groups_test) {
  cell (sg13g2_buf_16) {
    pin (A) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
  }
  cell (sg13g2_inv_1) {
    pin (A) {
      direction : "input";
    }
    pin (Y) {
      direction : "output";
      function : "!(A)";
    }
  }
  cell (sg13g2_nand2_1) {
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
    }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge";
    pin (GATE) {
      direction : "input";
    }
    pin (SCE) {
      direction : "input";
    }
    pin (CLK) {
      direction : "input";
      clock_gate_clock_pin : true;
    }
    pin (GCLK) {
      direction : "output";
    }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : "input";
      clock : true;
    }
    pin (D) {
      direction : "input";
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
  }
  cell (sg13g2_antennanp) {
    pin (A) {
      direction : "input";
    }
  }
}
