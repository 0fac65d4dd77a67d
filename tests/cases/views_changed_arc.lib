/* bdof timing view at SS with the setup of a rising cmd_valid 50 ps over the layout's */
library (bdof_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  cell ("bdof") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.7211;
    }
    pin("cmd_valid") {
      direction : input;
      capacitance : 0.6726;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
          values("97.53,83.48", "107.62,93.56");
        }
        fall_constraint(check_template) {
          values("96.89,83.42", "106.98,93.51");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
          values("153.15,118.68", "93.84,109.38");
        }
        fall_constraint(check_template) {
          values("95.5,110.39", "86.2,101.08");
        }
      }
    }
  }
}
