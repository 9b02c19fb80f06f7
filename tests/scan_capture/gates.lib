library (gates) {
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : "output";
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : "input";
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : "input";
    }
    pin (SCE) {
      clock_gate_test_pin : true;
      direction : "input";
    }
  }
}
