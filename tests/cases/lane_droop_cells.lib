library (lane_droop_cells) {
  capacitive_load_unit (1,ff);
  nom_voltage : 0.7;
  cell (DFF_T) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (D) {
      direction : input;
      capacitance : 0.5;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (XOR_T) {
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (B) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(A ^ B)";
    }
  }
  cell (INV_T) {
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
}
