library (brotula_unit_asap7) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;

  /* BUS TYPES */
  type (bus_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (bus_11) {
    base_type : array;
    data_type : bit;
    bit_width : 11;
    bit_from : 10;
    bit_to : 0;
    downto : true;
  }
  type (bus_21) {
    base_type : array;
    data_type : bit;
    bit_width : 21;
    bit_from : 20;
    bit_to : 0;
    downto : true;
  }
  type (bus_32) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
    downto : true;
  }
  type (bus_39) {
    base_type : array;
    data_type : bit;
    bit_width : 39;
    bit_from : 38;
    bit_to : 0;
    downto : true;
  }
  type (bus_256) {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
    downto : true;
  }

  /* STANDARD CELLS */
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.05832;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!(A B)";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }

  cell (TIEHIx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (TIELOx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (L) {
      direction : output;
      function : "0";
    }
  }

  /* MACROS */
  cell (fakeram7_64x21) {
    area : 61.712;
    interface_timing : true;
    dont_use : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 25;
    }
    pin (ce_in) {
      direction : input;
      capacitance : 5;
    }
    pin (we_in) {
      direction : input;
      capacitance : 5;
    }
    bus (addr_in) {
      bus_type : bus_6;
      direction : input;
      capacitance : 5;
    }
    bus (wd_in) {
      bus_type : bus_21;
      direction : input;
      capacitance : 5;
    }
    bus (rd_out) {
      bus_type : bus_21;
      direction : output;
    }
  }

  cell (fakeram7_256x32) {
    area : 351.12;
    interface_timing : true;
    dont_use : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 25;
    }
    pin (ce_in) {
      direction : input;
      capacitance : 5;
    }
    pin (we_in) {
      direction : input;
      capacitance : 5;
    }
    bus (addr_in) {
      bus_type : bus_8;
      direction : input;
      capacitance : 5;
    }
    bus (wd_in) {
      bus_type : bus_32;
      direction : input;
      capacitance : 5;
    }
    bus (rd_out) {
      bus_type : bus_32;
      direction : output;
    }
  }

  cell (fakeram7_2048x39) {
    area : 3386.978;
    interface_timing : true;
    dont_use : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 25;
    }
    pin (ce_in) {
      direction : input;
      capacitance : 5;
    }
    pin (we_in) {
      direction : input;
      capacitance : 5;
    }
    bus (addr_in) {
      bus_type : bus_11;
      direction : input;
      capacitance : 5;
    }
    bus (wd_in) {
      bus_type : bus_39;
      direction : input;
      capacitance : 5;
    }
    bus (rd_out) {
      bus_type : bus_39;
      direction : output;
    }
  }

  cell (fakeram7_64x256) {
    area : 1556.1;
    interface_timing : true;
    dont_use : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 25;
    }
    pin (ce_in) {
      direction : input;
      capacitance : 5;
    }
    pin (we_in) {
      direction : input;
      capacitance : 5;
    }
    bus (addr_in) {
      bus_type : bus_6;
      direction : input;
      capacitance : 5;
    }
    bus (wd_in) {
      bus_type : bus_256;
      direction : input;
      capacitance : 5;
    }
    bus (rd_out) {
      bus_type : bus_256;
      direction : output;
    }
  }
}
