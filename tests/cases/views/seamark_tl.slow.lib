library (seamark_tl_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  type ("scan_in") { base_type : array; data_type : bit; bit_width : 1; bit_from : 0; bit_to : 0; }
  type ("ini_arburst") { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  type ("ini_rid") { base_type : array; data_type : bit; bit_width : 1; bit_from : 0; bit_to : 0; }
  type ("scan_out") { base_type : array; data_type : bit; bit_width : 1; bit_from : 0; bit_to : 0; }
  cell ("seamark_tl") {
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin("clk_fab") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin("clk_lnk") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin("clk_ring") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin("clk_scan") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
    }
    pin("lnk_rx_valid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      timing() { related_pin : "clk_lnk"; timing_type : hold_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
      timing() { related_pin : "clk_lnk"; timing_type : setup_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
    }
    pin("lnk_tx_valid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      capacitance : 1.0;
      timing() { related_pin : "clk_lnk"; timing_type : rising_edge; cell_rise(scalar) { values("420"); } rise_transition(scalar) { values("20"); } cell_fall(scalar) { values("430"); } fall_transition(scalar) { values("20"); } }
    }
    pin("ring_in_valid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      timing() { related_pin : "clk_ring"; timing_type : hold_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
      timing() { related_pin : "clk_ring"; timing_type : setup_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
    }
    pin("ring_out_valid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      capacitance : 1.0;
      timing() { related_pin : "clk_ring"; timing_type : rising_edge; cell_rise(scalar) { values("420"); } rise_transition(scalar) { values("20"); } cell_fall(scalar) { values("430"); } fall_transition(scalar) { values("20"); } }
    }
    pin("rst_lnk_n") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      timing() { related_pin : "clk_lnk"; timing_type : setup_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
    }
    pin("scan_en") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
    }
    pin("test_mode") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
    }
    pin("tgt_awready") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      capacitance : 1.0;
      timing() { related_pin : "clk_fab"; timing_type : rising_edge; cell_rise(scalar) { values("420"); } rise_transition(scalar) { values("20"); } cell_fall(scalar) { values("430"); } fall_transition(scalar) { values("20"); } }
    }
    pin("tgt_awvalid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 1.0;
      timing() { related_pin : "clk_fab"; timing_type : hold_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
      timing() { related_pin : "clk_fab"; timing_type : setup_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
    }
    bus("ini_arburst") {
      bus_type : ini_arburst;
      direction : output;
      pin("ini_arburst[1]") {
        related_power_pin : VDD;
        related_ground_pin : VSS;
        direction : output;
        capacitance : 0.0;
      }
      pin("ini_arburst[0]") {
        related_power_pin : VDD;
        related_ground_pin : VSS;
        direction : output;
        capacitance : 0.0;
      }
    }
    bus("ini_rid") {
      bus_type : ini_rid;
      direction : input;
      pin("ini_rid[0]") {
        related_power_pin : VDD;
        related_ground_pin : VSS;
        direction : input;
        capacitance : 0.0;
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
        related_power_pin : VDD;
        related_ground_pin : VSS;
        direction : input;
        capacitance : 1.0;
        timing() { related_pin : "clk_lnk"; timing_type : setup_rising; rise_constraint(scalar) { values("40"); } fall_constraint(scalar) { values("50"); } }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        related_power_pin : VDD;
        related_ground_pin : VSS;
        direction : output;
        capacitance : 1.0;
        timing() { related_pin : "clk_lnk"; timing_type : rising_edge; cell_rise(scalar) { values("420"); } rise_transition(scalar) { values("20"); } cell_fall(scalar) { values("430"); } fall_transition(scalar) { values("20"); } }
      }
    }
  }
}
