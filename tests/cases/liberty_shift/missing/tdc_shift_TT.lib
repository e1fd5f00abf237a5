/* test input: written by the router's write_timing_model from tdc.def, tdc_TT.spef and tdc_shift.sdc of this folder, then the scan_en arcs taken out */
library (tdc_shift_TT) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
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
    index_1("0,5,10,20,40,80,160,319.974");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.974");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.974");
    index_2("0,5,10,20,40,80,160,319.968");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.974");
    index_2("0.9,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.9,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.974");
    index_2("0.9,2.88,5.76,11.52,46.08,92.16");
  }

  cell ("tdc") {
    area : 1.371;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("cfg_clk") {
      direction : input;
      clock : true;
      capacitance : 1.4388;
      rise_capacitance : 1.438751;
      rise_capacitance_range (1.299823, 1.438751);
      fall_capacitance : 1.438594;
      fall_capacitance_range (1.295309, 1.438594);
      max_transition : 319.97394;
      timing() {
        related_pin : "cfg_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("35.24,35.29,35.34,35.8,35.69,34.81,33.48,31.44");
        }
        fall_constraint(template_1) {
 values("30.78,31.05,31.32,31.58,33.23,36.76,41.82,50.42");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("20.08,21.64,23.19,26.86,33.5,43.44,56.84,73.92");
        }
        cell_fall(template_2) {
 values("22.54,24.21,25.88,29.45,36.89,48.82,65.05,86.93");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("20.24,21.8,23.36,27.03,33.66,43.62,57.03,74.13");
        }
        cell_fall(template_2) {
 values("22.7,24.37,26.04,29.61,37.05,48.99,65.24,87.15");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.4388;
      rise_capacitance : 1.438751;
      rise_capacitance_range (1.299823, 1.438751);
      fall_capacitance : 1.438594;
      fall_capacitance_range (1.295309, 1.438594);
      max_transition : 319.97394;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("35.5,35.61,35.73,36.12,36.01,35.14,33.81,32.11");
        }
        fall_constraint(template_1) {
 values("31.43,31.65,31.88,32.19,33.82,37.35,42.44,51.64");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("21.11,22.71,24.31,27.93,34.56,44.57,58.06,75.31");
        }
        cell_fall(template_2) {
 values("23.56,25.23,26.89,30.47,37.91,49.9,66.25,88.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("21.41,23.03,24.65,28.25,34.88,44.9,58.43,75.73");
        }
        cell_fall(template_2) {
 values("23.88,25.54,27.21,30.78,38.22,50.23,66.62,88.72");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.4343;
      rise_capacitance : 1.434279;
      rise_capacitance_range (1.299338, 1.434279);
      fall_capacitance : 1.434230;
      fall_capacitance_range (1.294041, 1.434230);
      max_transition : 319.96756;
    }
    pin("scan_in") {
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
        rise_constraint(template_3) {
 values("5.49,3.79,2.08,-1.06,-6.38,-13.64,-23.34,-35.74",\
 "7.19,5.48,3.78,0.64,-4.68,-11.94,-21.64,-34.05",\
 "8.88,7.18,5.47,2.34,-2.99,-10.25,-19.95,-32.35",\
 "12.67,10.96,9.26,6.12,0.8,-6.46,-16.16,-28.57",\
 "19.7,17.99,16.29,13.15,7.83,0.57,-9.13,-21.54",\
 "30.45,28.74,27.03,23.9,18.58,11.31,1.61,-10.79",\
 "45.02,43.32,41.61,38.47,33.15,25.89,16.19,3.79",\
 "63.77,62.06,60.36,57.22,51.9,44.64,34.94,22.54");
        }
        fall_constraint(template_3) {
 values("18.89,17.29,15.68,12.17,5.88,-2.9,-15.11,-31.48",\
 "20.58,18.98,17.37,13.86,7.57,-1.21,-13.42,-29.79",\
 "22.27,20.67,19.07,15.56,9.26,0.49,-11.72,-28.09",\
 "26.06,24.46,22.85,19.34,13.05,4.27,-7.94,-24.31",\
 "33.19,31.58,29.98,26.47,20.18,11.4,-0.81,-17.18",\
 "44.28,42.68,41.08,37.56,31.27,22.49,10.28,-6.09",\
 "59.43,57.83,56.22,52.71,46.42,37.64,25.43,9.06",\
 "79.09,77.49,75.88,72.37,66.08,57.3,45.09,28.72");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("6.14,8.03,9.91,13.37,19.19,27.13,37.69,51.17",\
 "4.62,6.51,8.39,11.85,17.67,25.61,36.18,49.65",\
 "3.1,4.99,6.87,10.33,16.16,24.09,34.66,48.13",\
 "-0.34,1.55,3.43,6.89,12.71,20.65,31.22,44.69",\
 "-6.74,-4.86,-2.97,0.48,6.31,14.24,24.81,38.28",\
 "-16.61,-14.72,-12.84,-9.38,-3.56,4.38,14.95,28.42",\
 "-30.02,-28.14,-26.26,-22.8,-16.97,-9.04,1.53,15",\
 "-47.28,-45.4,-43.51,-40.06,-34.23,-26.3,-15.73,-2.26");
        }
        fall_constraint(template_3) {
 values("0.39,2.16,3.94,7.82,14.82,24.6,38.22,56.52",\
 "-1.12,0.65,2.42,6.3,13.3,23.08,36.71,55.01",\
 "-2.64,-0.87,0.9,4.79,11.78,21.57,35.19,53.49",\
 "-6.08,-4.31,-2.54,1.34,8.34,18.12,31.75,50.05",\
 "-12.54,-10.77,-9,-5.12,1.88,11.66,25.29,43.59",\
 "-22.6,-20.83,-19.05,-15.17,-8.18,1.61,15.23,33.53",\
 "-36.33,-34.56,-32.79,-28.9,-21.91,-12.12,1.5,19.8",\
 "-54.68,-52.91,-51.13,-47.25,-40.26,-30.47,-16.85,1.45");
        }
      }
    }
    pin("scan_out") {
      direction : output;
      capacitance : 0.9000;
      rise_capacitance : 0.900000;
      rise_capacitance_range (0.900000, 0.900000);
      fall_capacitance : 0.900000;
      fall_capacitance_range (0.900000, 0.900000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("96.07,100.66,106.71,141.22,187,278.47",\
 "99.26,103.85,109.9,144.41,190.19,281.66",\
 "102.88,107.47,113.52,148.04,193.82,285.29",\
 "109.7,114.29,120.35,154.86,200.64,292.11",\
 "120.36,124.95,131,165.52,211.3,302.77",\
 "134.93,139.52,145.58,180.09,225.87,317.34",\
 "153.74,158.33,164.38,198.89,244.67,336.14");
        }
        rise_transition(template_5) {
 values("8.55,16.97,29.74,56.06,109.31,216.22,430.32");
        }
        cell_fall(template_6) {
 values("96.85,101.01,106.25,116.06,172.66,247.83",\
 "100.04,104.2,109.44,119.25,175.85,251.02",\
 "103.66,107.83,113.06,122.87,179.48,254.65",\
 "110.49,114.65,119.89,129.69,186.3,261.47",\
 "121.15,125.31,130.55,140.35,196.96,272.13",\
 "135.73,139.89,145.12,154.93,211.54,286.71",\
 "154.57,158.73,163.96,173.77,230.38,305.55");
        }
        fall_transition(template_5) {
 values("7.99,14.65,24.62,44.87,86.48,170.31,338.56");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("97.86,102.46,108.52,143.03,188.81,280.28",\
 "101.09,105.69,111.75,146.26,192.04,283.51",\
 "104.69,109.29,115.35,149.86,195.64,287.11",\
 "111.51,116.11,122.17,156.68,202.46,293.93",\
 "122.17,126.77,132.83,167.34,213.12,304.59",\
 "136.76,141.36,147.42,181.93,227.71,319.18",\
 "155.59,160.19,166.25,200.76,246.54,338.01");
        }
        rise_transition(template_5) {
 values("8.64,17.04,29.79,56.1,109.35,216.25,430.36");
        }
        cell_fall(template_6) {
 values("98.79,102.97,108.21,118.01,174.61,249.78",\
 "102.01,106.19,111.43,121.24,177.83,253",\
 "105.62,109.8,115.04,124.84,181.44,256.61",\
 "112.44,116.61,121.85,131.66,188.25,263.42",\
 "123.1,127.28,132.52,142.32,198.92,274.09",\
 "137.69,141.87,147.11,156.91,213.51,288.68",\
 "156.56,160.74,165.98,175.78,232.38,307.55");
        }
        fall_transition(template_5) {
 values("8.08,14.71,24.66,44.9,86.5,170.33,338.58");
        }
      }
    }
  }

}
