place_pin -pin_name {core_clk} -layer M5 -location {6.012 3.904} -pin_size {0.024 0.192}
place_pin -pin_name {cpl_valid} -layer M5 -location {5.052 3.904} -pin_size {0.024 0.192}
place_pin -pin_name {sreq_valid} -layer M5 -location {5.052 0.096} -pin_size {0.024 0.192}
place_pin -pin_name {desc_valid} -layer M5 -location {6.012 0.096} -pin_size {0.024 0.192}
place_pin -pin_name {cfg_in_valid} -layer M4 -location {0.096 2.028} -pin_size {0.192 0.024}
place_pin -pin_name {scan_in[0]} -layer M4 -location {11.904 2.028} -pin_size {0.192 0.024}
