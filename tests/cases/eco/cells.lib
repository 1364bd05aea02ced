library (eco_cases) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A)";
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
    }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A * !B)";
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (AND3x1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B * C)";
    }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) {
      direction : output;
      function : "0";
    }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    pin (H) {
      direction : output;
      function : "1";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
