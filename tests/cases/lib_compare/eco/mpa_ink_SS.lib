library (mpa_ink_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.33,1.44");
  }
  cell ("mpa_ink") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 6.4391;
    }
    pin("cfg_valid") {
      direction : input;
      capacitance : 0.7120;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-116.05,-114.05",\
 "-117.85,-115.85");
        }
      }
    }
    pin("cov_valid") {
      direction : output;
      capacitance : 0.3300;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("328.11,338.21",\
 "335.31,345.4");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("330.11,340.21",\
 "339.56,347.4");
        }
      }
    }
  }
}
