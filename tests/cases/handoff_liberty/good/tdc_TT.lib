library (tdc_TT) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.975");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.975");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.975");
    index_2("1,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("1,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.975");
    index_2("1,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("1,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.975");
    index_2("1,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.975");
    index_2("1,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.975");
    index_2("0,5,10,20,40,80,160,319.968");
  }

  cell ("tdc") {
    area : 0.889;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.3388;
      rise_capacitance : 1.338751;
      rise_capacitance_range (1.199823, 1.338751);
      fall_capacitance : 1.338594;
      fall_capacitance_range (1.195309, 1.338594);
      max_transition : 319.97525;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("35.59,35.76,35.92,36.26,36.15,35.28,33.93,32.49");
        }
        fall_constraint(template_1) {
 values("31.86,32.05,32.23,32.59,34.2,37.73,42.82,52.48");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("109.87012");
        }
        fall_constraint(scalar) {
          values("109.87012");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("22.05,23.69,25.34,28.91,35.54,45.59,59.18,76.6");
        }
        cell_fall(template_2) {
 values("24.5,26.16,27.82,31.4,38.84,50.89,67.36,89.55");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("22.35,24.01,25.67,29.23,35.86,45.93,59.55,77.02");
        }
        cell_fall(template_2) {
 values("24.82,26.48,28.14,31.72,39.16,51.22,67.73,89.98");
        }
      }
    }
    pin("cpl_ready") {
      direction : output;
      capacitance : 1.0000;
      rise_capacitance : 1.000000;
      rise_capacitance_range (1.000000, 1.000000);
      fall_capacitance : 1.000000;
      fall_capacitance_range (1.000000, 1.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("108.63,112.94,119.09,199.29,290.68",\
 "111.92,116.24,122.38,202.58,293.98",\
 "115.49,119.8,125.95,206.15,297.54",\
 "122.29,126.6,132.75,212.95,304.35",\
 "132.97,137.28,143.43,223.63,315.03",\
 "147.59,151.9,158.05,238.25,329.65",\
 "166.51,170.82,176.97,257.17,348.57");
        }
        rise_transition(template_4) {
 values("8.68,16.84,29.62,55.96,109.23,216.08,430.02");
        }
        cell_fall(template_5) {
 values("108.57,112.59,117.87,127.58,184.12,259.23",\
 "111.86,115.88,121.17,130.88,187.41,262.52",\
 "115.43,119.45,124.73,134.44,190.98,266.09",\
 "122.23,126.25,131.53,141.24,197.78,272.89",\
 "132.91,136.93,142.21,151.92,208.46,283.57",\
 "147.52,151.54,156.83,166.54,223.07,298.18",\
 "166.4,170.42,175.7,185.41,241.95,317.06");
        }
        fall_transition(template_6) {
 values("8.02,24.35,44.75,86.31,170.12,338.21");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_7) {
 values("112.24,116.55,122.68,202.89,294.28",\
 "125.91,130.22,136.36,216.56,307.96",\
 "136.6,140.91,147.04,227.25,318.64",\
 "151.23,155.54,161.68,241.89,333.28",\
 "170.18,174.49,180.62,260.83,352.22");
        }
        rise_transition(template_4) {
 values("8.73,16.87,29.65,55.99,109.26,216.1,430.05");
        }
        cell_fall(template_8) {
 values("112.08,116.09,121.36,131.09,187.63,262.74",\
 "125.75,129.76,135.04,144.76,201.3,276.41",\
 "136.44,140.45,145.72,155.44,211.98,287.09",\
 "151.07,155.08,160.35,170.07,226.61,301.72",\
 "169.96,173.97,179.25,188.97,245.51,320.62");
        }
        fall_transition(template_6) {
 values("8.07,24.41,44.8,86.36,170.16,338.25");
        }
      }
    }
    pin("cpl_valid") {
      direction : input;
      capacitance : 1.4343;
      rise_capacitance : 1.434279;
      rise_capacitance_range (1.299338, 1.434279);
      fall_capacitance : 1.434230;
      fall_capacitance_range (1.294041, 1.434230);
      max_transition : 319.96756;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_9) {
 values("5.75,4.06,2.37,-0.77,-6.1,-13.37,-23.11,-35.62",\
 "7.49,5.8,4.11,0.97,-4.36,-11.62,-21.37,-33.88",\
 "9.24,7.55,5.86,2.72,-2.61,-9.88,-19.62,-32.13",\
 "12.97,11.28,9.59,6.45,1.12,-6.15,-15.89,-28.4",\
 "19.99,18.3,16.61,13.47,8.14,0.88,-8.87,-21.38",\
 "30.78,29.09,27.4,24.26,18.93,11.67,1.92,-10.59",\
 "45.44,43.75,42.06,38.92,33.59,26.32,16.58,4.07",\
 "64.34,62.65,60.96,57.82,52.49,45.22,35.48,22.97");
        }
        fall_constraint(template_9) {
 values("19.56,17.96,16.35,12.86,6.54,-2.27,-14.54,-31.02",\
 "21.31,19.7,18.1,14.6,8.29,-0.53,-12.79,-29.28",\
 "23.06,21.45,19.84,16.35,10.04,1.22,-11.05,-27.53",\
 "26.79,25.18,23.57,20.08,13.76,4.95,-7.32,-23.8",\
 "33.9,32.29,30.68,27.19,20.88,12.06,-0.21,-16.69",\
 "45.02,43.41,41.8,38.31,32,23.18,10.91,-5.57",\
 "60.22,58.61,57,53.51,47.2,38.38,26.11,9.63",\
 "79.97,78.37,76.76,73.27,66.95,58.14,45.87,29.39");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_9) {
 values("5.89,7.76,9.63,13.09,18.93,26.87,37.49,51.13",\
 "4.33,6.2,8.06,11.52,17.36,25.31,35.93,49.56",\
 "2.76,4.63,6.5,9.96,15.8,23.74,34.36,48",\
 "-0.63,1.24,3.11,6.57,12.41,20.35,30.97,44.61",\
 "-7.02,-5.15,-3.29,0.17,6.01,13.96,24.58,38.21",\
 "-16.92,-15.05,-13.18,-9.72,-3.88,4.06,14.68,28.32",\
 "-30.39,-28.53,-26.66,-23.2,-17.36,-9.41,1.2,14.84",\
 "-47.65,-45.79,-43.92,-40.46,-34.62,-26.67,-16.06,-2.42");
        }
        fall_constraint(template_9) {
 values("-0.03,1.74,3.52,7.38,14.4,24.23,37.92,56.33",\
 "-1.6,0.18,1.96,5.82,12.84,22.67,36.35,54.76",\
 "-3.16,-1.39,0.39,4.25,11.27,21.1,34.79,53.2",\
 "-6.55,-4.77,-2.99,0.86,7.88,17.71,31.4,49.81",\
 "-13,-11.22,-9.44,-5.58,1.44,11.27,24.95,43.36",\
 "-23.07,-21.3,-19.52,-15.66,-8.64,1.19,14.88,33.29",\
 "-36.85,-35.07,-33.29,-29.44,-22.42,-12.59,1.1,19.51",\
 "-55.56,-53.78,-52,-48.15,-41.13,-31.3,-17.61,0.8");
        }
      }
    }
  }

}
