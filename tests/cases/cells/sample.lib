library (sample_cells) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  /* fractional drive, one input */
  cell (INVxp33_ASAP7_75t_R) {
    pg_pin (VDD) { pg_type : primary_power; }
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pg_pin (VDD) { pg_type : primary_power; }
    pg_pin (VSS) { pg_type : primary_ground; }
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (HB1xp67_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (CKINVDCx5p33_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AO222x2_ASAP7_75t_L) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C1) { direction : input; }
    pin (C2) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A1 * A2) + (B1 * B2) + (C1 * C2)";
      timing () {
        related_pin : "A1";
        timing_sense : positive_unate;
      }
    }
  }
  cell (AO221x1_ASAP7_75t_L) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B1 * B2) + C"; }
  }
  cell (AOI21xp5_ASAP7_75t_SL) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 * A2) + B)"; }
  }
  cell (NAND2x2_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
}
