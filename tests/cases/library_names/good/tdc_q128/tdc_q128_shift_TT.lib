/* cell (not_a_cell) { } in a comment */
library (tdc_q128_shift_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 20");
    index_2 ("1, 10");
  }
  cell (tdc_q128) {
    area : 1200.0;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 2.1;
    }
    pin (desc_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (delay_template_2x2) {
          values ("31.0, 32.5", "33.0, 34.5");
        }
      }
    }
  }
}
