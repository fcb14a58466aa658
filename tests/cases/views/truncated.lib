library (mwt_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  cell ("mwt") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin ("wr_valid") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120.0
