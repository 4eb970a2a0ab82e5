library (sample_ss) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("sample") {
    pin("clock") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.7000;
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.00000");
        }
        fall_constraint(scalar) {
          values("-30.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 12.4764;
      timing() {
        related_pin : "clock";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("433.54218,437.76340,445.42749");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("14.72199,22.35054,38.18038");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("430.85605,434.59399,440.89209");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("12.89823,18.38942,29.44784");
        }
      }
    }
  }
}
