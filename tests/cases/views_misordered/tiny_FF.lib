library (tiny_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("tiny_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.52;
    }
    pin("m_axis_tvalid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("251.3");
        }
        cell_fall(scalar) {
          values("251.3");
        }
      }
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
    pin("s_axis_tdata[1]") {
      direction : input;
      capacitance : 0.61;
    }
    pin("s_axis_tdata[0]") {
      direction : input;
      capacitance : 0.61;
    }
    }
  }
}
