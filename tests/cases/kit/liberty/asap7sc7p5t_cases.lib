/* ----------------------------------------------------------------------
   asap7sc7p5t_cases.lib    Cells for the ban-list cases
   ---------------------------------------------------------------------- */

library (asap7sc7p5t_cases) {
  delay_model : table_lookup;

  cell (INVx1_ASAP7_75t_SL) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
    pin (A) {
      direction : input;
    }
  }

  cell (INVxp67_ASAP7_75t_SL) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
    pin (A) {
      direction : input;
    }
  }

  cell (INVx1_ASAP7_75t_L) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
    pin (A) {
      direction : input;
    }
  }

  cell (AOI21x1_ASAP7_75t_SL) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B) + (!A2 * !B)";
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
  }

  cell (OAI22xp5_ASAP7_75t_L) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !A2) + (!B1 * !B2)";
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
  }

  cell (AOI221xp5_ASAP7_75t_L) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B1 * !C) + (!A1 * !B2 * !C) + (!A2 * !B1 * !C) + (!A2 * !B2 * !C)";
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
  }

  cell (A2O1A1O1Ixp25_ASAP7_75t_R) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B * !D) + (!A2 * !B * !D) + (!C * !D)";
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
  }

  cell (AO221x1_ASAP7_75t_L) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(A1 * A2) + (B1 * B2) + (C)";
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
  }

  cell (NAND5xp2_ASAP7_75t_SRAM) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B) + (!C) + (!D) + (!E)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (E) {
      direction : input;
    }
  }

}
