/* test input: written by the router's write_timing_model from tdc.def, tdc_TT.spef and tdc_shift.sdc of this folder, then the scan_en setup rise to core_clk raised by 20 ps */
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
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("2.81,1.14,-0.52,-3.66,-9.01,-16.29,-26.12,-38.81",\
 "4.51,2.84,1.17,-1.97,-7.32,-14.6,-24.43,-37.11",\
 "6.2,4.54,2.87,-0.27,-5.62,-12.9,-22.73,-35.42",\
 "9.99,8.32,6.65,3.51,-1.84,-9.12,-18.94,-31.63",\
 "17.02,15.35,13.68,10.54,5.19,-2.09,-11.92,-24.6",\
 "27.76,26.1,24.43,21.29,15.94,8.66,-1.17,-13.86",\
 "42.34,40.67,39,35.87,30.51,23.23,13.41,0.72",\
 "61.09,59.42,57.75,54.61,49.26,41.98,32.16,19.47");
        }
        fall_constraint(template_3) {
 values("16.63,15.02,13.4,9.94,3.58,-5.31,-17.7,-34.04",\
 "18.32,16.71,15.09,11.63,5.28,-3.62,-16.01,-32.35",\
 "20.02,18.4,16.79,13.33,6.97,-1.93,-14.31,-30.66",\
 "23.8,22.19,20.57,17.11,10.76,1.86,-10.53,-26.87",\
 "30.93,29.32,27.7,24.24,17.88,8.99,-3.4,-19.74",\
 "42.02,40.41,38.8,35.33,28.98,20.08,7.7,-8.65",\
 "57.17,55.56,53.94,50.48,44.12,35.23,22.84,6.5",\
 "76.81,75.19,73.58,70.12,63.76,54.86,42.48,26.13");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("29.28,31.12,32.95,36.42,42.29,50.27,61.01,75.33",\
 "27.76,29.6,31.44,34.9,40.77,48.75,59.49,73.81",\
 "26.24,28.08,29.92,33.38,39.25,47.23,57.97,72.29",\
 "22.8,24.64,26.48,29.94,35.81,43.79,54.53,68.85",\
 "16.39,18.23,20.07,23.53,29.41,37.38,48.13,62.45",\
 "6.53,8.37,10.2,13.67,19.54,27.52,38.26,52.58",\
 "-6.89,-5.05,-3.21,0.25,6.13,14.1,24.84,39.16",\
 "-23.9,-22.07,-20.23,-16.77,-10.89,-2.92,7.83,22.15");
        }
        fall_constraint(template_3) {
 values("3.44,5.22,7.01,10.83,17.9,27.84,41.69,60.3",\
 "1.92,3.71,5.49,9.31,16.38,26.33,40.17,58.79",\
 "0.4,2.19,3.98,7.79,14.87,24.81,38.65,57.27",\
 "-3.04,-1.25,0.54,4.35,11.43,21.37,35.21,53.83",\
 "-9.5,-7.71,-5.93,-2.11,4.96,14.91,28.75,47.37",\
 "-19.56,-17.77,-15.98,-12.17,-5.09,4.85,18.69,37.31",\
 "-33.29,-31.5,-29.71,-25.9,-18.82,-8.88,4.96,23.58",\
 "-51.65,-49.86,-48.08,-44.26,-37.19,-27.24,-13.4,5.22");
        }
      }
      timing() {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("-17.06,-18.73,-20.39,-23.54,-28.97,-36.37,-46.43,-59.43",\
 "-15.42,-17.09,-18.76,-21.91,-27.33,-34.73,-44.79,-57.8",\
 "-13.79,-15.45,-17.12,-20.27,-25.69,-33.1,-43.15,-56.16",\
 "-9.94,-11.6,-13.27,-16.42,-21.84,-29.25,-39.3,-52.31",\
 "-2.9,-4.57,-6.23,-9.38,-14.81,-22.21,-32.27,-45.27",\
 "7.8,6.13,4.46,1.31,-4.11,-11.51,-21.57,-34.58",\
 "22.27,20.6,18.94,15.79,10.36,2.96,-7.1,-20.1",\
 "40.82,39.15,37.49,34.34,28.91,21.51,11.45,-1.55");
        }
        fall_constraint(template_3) {
 values("-4.41,-6.03,-7.65,-11.11,-17.59,-26.75,-39.53,-56.81",\
 "-2.79,-4.4,-6.02,-9.49,-15.96,-25.12,-37.9,-55.18",\
 "-1.16,-2.77,-4.39,-7.86,-14.33,-23.49,-36.27,-53.55",\
 "2.7,1.08,-0.53,-4,-10.48,-19.64,-32.42,-49.69",\
 "9.85,8.23,6.62,3.15,-3.33,-12.49,-25.27,-42.54",\
 "20.91,19.3,17.68,14.21,7.73,-1.42,-14.2,-31.48",\
 "35.98,34.37,32.75,29.28,22.8,13.64,0.86,-16.41",\
 "55.45,53.84,52.22,48.75,42.27,33.11,20.33,3.06");
        }
      }
      timing() {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("31.49,33.33,35.17,38.65,44.64,52.82,63.96,78.37",\
 "30.02,31.86,33.7,37.18,43.17,51.35,62.49,76.9",\
 "28.55,30.39,32.23,35.7,41.7,49.88,61.02,75.43",\
 "25.06,26.89,28.73,32.21,38.21,46.39,57.53,71.94",\
 "18.64,20.48,22.32,25.79,31.79,39.97,51.11,65.52",\
 "8.81,10.65,12.49,15.96,21.96,30.14,41.28,55.69",\
 "-4.53,-2.69,-0.86,2.62,8.62,16.8,27.94,42.35",\
 "-21.66,-19.82,-17.98,-14.5,-8.51,-0.33,10.81,25.22");
        }
        fall_constraint(template_3) {
 values("26.34,28.13,29.92,33.74,40.91,51.06,65.23,84.4",\
 "24.88,26.66,28.45,32.27,39.44,49.6,63.77,82.94",\
 "23.41,25.19,26.98,30.81,37.98,48.13,62.3,81.47",\
 "19.91,21.7,23.49,27.31,34.48,44.63,58.8,77.97",\
 "13.43,15.22,17.01,20.83,28,38.16,52.32,71.5",\
 "3.4,5.19,6.98,10.8,17.97,28.13,42.29,61.47",\
 "-10.26,-8.47,-6.69,-2.86,4.31,14.46,28.63,47.8",\
 "-28.21,-26.42,-24.64,-20.81,-13.64,-3.49,10.68,29.85");
        }
      }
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
