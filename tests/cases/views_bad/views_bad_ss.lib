/* Timing model of tests/cases/views_bad/views_bad.v at SS, written by write_timing_model
   from views_bad.sdc without its set_driving_cell line. The setup arcs of d[1] are then
   raised by 40 ps, so that the view no longer matches the netlist. */
library (views_bad_ss) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,160,320");
    index_2("0,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : total_output_net_capacitance;
    index_1("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("views_bad") {
    area : 1.021;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.9222;
      rise_capacitance : 0.920844;
      rise_capacitance_range (0.688986, 0.920844);
      fall_capacitance : 0.922166;
      fall_capacitance_range (0.675528, 0.922166);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("35.8,37.92,40.04,40.04,42.8,80.57,161.13,321.05");
        }
        fall_constraint(template_1) {
 values("30.21,30.21,30.21,32.96,40.28,80.57,161.13,321.05");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
    }
    pin("en") {
      direction : input;
      capacitance : 1.0153;
      rise_capacitance : 1.014460;
      rise_capacitance_range (0.563534, 1.014460);
      fall_capacitance : 1.015304;
      fall_capacitance_range (0.580538, 1.015304);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-19.47,-20.7,-21.92,-24.4,-28.25,-32.95,-38.94,-45.4",\
 "-18.78,-20.01,-21.23,-23.71,-27.56,-32.26,-38.25,-44.71",\
 "-18.09,-19.32,-20.54,-23.02,-26.87,-31.57,-37.56,-44.02",\
 "-16.77,-17.99,-19.21,-21.7,-25.54,-30.24,-36.24,-42.7",\
 "-14.39,-15.61,-16.84,-19.32,-23.17,-27.86,-33.86,-40.32",\
 "-14.08,-15.3,-16.53,-19.01,-22.86,-27.55,-33.55,-40.01",\
 "-13.54,-14.77,-15.99,-18.47,-22.32,-27.02,-33.01,-39.47",\
 "-12.47,-13.69,-14.91,-17.4,-21.24,-25.94,-31.94,-38.4");
        }
        fall_constraint(template_2) {
 values("-9.11,-10.42,-11.73,-14.9,-20.53,-27.9,-38.52,-54.13",\
 "-4.88,-6.18,-7.49,-10.67,-16.29,-23.67,-34.28,-49.9",\
 "-0.64,-1.95,-3.26,-6.43,-12.06,-19.43,-30.05,-45.66",\
 "1.72,0.42,-0.89,-4.07,-9.69,-17.07,-27.68,-43.3",\
 "5.52,4.21,2.91,-0.27,-5.9,-13.27,-23.89,-39.5",\
 "9.82,8.51,7.2,4.02,-1.6,-8.97,-19.59,-35.2",\
 "16.35,15.05,13.74,10.56,4.94,-2.44,-13.05,-28.67",\
 "22.26,20.95,19.65,16.47,10.85,3.47,-7.14,-22.76");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("33.87,35.22,36.57,39.32,43.69,49.05,56.03,63.9",\
 "32.71,34.06,35.42,38.16,42.53,47.9,54.87,62.74",\
 "31.56,32.91,34.26,37,41.38,46.74,53.72,61.58",\
 "29.33,30.69,32.04,34.78,39.15,44.52,51.49,59.36",\
 "25.25,26.61,27.96,30.7,35.07,40.44,47.41,55.28",\
 "24.39,25.74,27.09,29.84,34.21,39.57,46.55,54.41",\
 "22.65,24,25.36,28.1,32.47,37.84,44.81,52.68",\
 "23.18,24.53,25.89,28.63,33,38.37,45.34,53.21");
        }
        fall_constraint(template_2) {
 values("27.69,29.13,30.57,33.8,39.37,47.08,58.15,75.48",\
 "26.37,27.81,29.25,32.49,38.06,45.76,56.83,74.16",\
 "25.05,26.5,27.94,31.17,36.74,44.44,55.52,72.84",\
 "18.49,19.94,21.38,24.61,30.18,37.88,48.96,66.28",\
 "13.84,15.28,16.72,19.95,25.53,33.23,44.3,61.63",\
 "9.14,10.58,12.02,15.25,20.82,28.53,39.6,56.92",\
 "0.7,2.14,3.58,6.81,12.39,20.09,31.16,48.49",\
 "-9.74,-8.3,-6.86,-3.63,1.95,9.65,20.72,38.05");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      capacitance : 0.0000;
    pin("d[1]") {
      direction : input;
      capacitance : 0.5199;
      rise_capacitance : 0.519810;
      rise_capacitance_range (0.388363, 0.519810);
      fall_capacitance : 0.519932;
      fall_capacitance_range (0.380282, 0.519932);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-35.1,-36.51,-37.91,-40.69,-45.07,-50.63,-57.85,-66.35",\
 "-34.41,-35.82,-37.22,-40,-44.38,-49.94,-57.16,-65.65",\
 "-33.72,-35.12,-36.53,-39.31,-43.69,-49.25,-56.47,-64.96",\
 "-32.4,-33.8,-35.2,-37.98,-42.37,-47.93,-55.14,-63.64",\
 "-30.02,-31.42,-32.82,-35.61,-39.99,-45.55,-52.76,-61.26",\
 "-29.71,-31.11,-32.51,-35.3,-39.68,-45.24,-52.45,-60.95",\
 "-29.17,-30.57,-31.98,-34.76,-39.14,-44.7,-51.92,-60.41",\
 "-28.1,-29.5,-30.9,-33.69,-38.07,-43.63,-50.84,-59.34");
        }
        fall_constraint(template_2) {
 values("-28.36,-29.62,-30.89,-33.87,-39.34,-46.81,-57.49,-72.77",\
 "-24.12,-25.39,-26.66,-29.63,-35.11,-42.58,-53.26,-68.54",\
 "-19.89,-21.15,-22.42,-25.4,-30.87,-38.34,-49.02,-64.3",\
 "-17.52,-18.79,-20.06,-23.03,-28.51,-35.98,-46.66,-61.94",\
 "-13.72,-14.99,-16.26,-19.24,-24.71,-32.18,-42.86,-58.14",\
 "-9.43,-10.69,-11.96,-14.94,-20.41,-27.89,-38.56,-53.84",\
 "-2.89,-4.16,-5.43,-8.4,-13.88,-21.35,-32.03,-47.31",\
 "3.02,1.75,0.48,-2.49,-7.97,-15.44,-26.12,-41.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("92.9,94.45,96,99.07,103.92,110.08,118.07,127.5",\
 "91.75,93.3,94.85,97.92,102.76,108.92,116.91,126.34",\
 "90.59,92.14,93.69,96.76,101.61,107.77,115.76,125.18",\
 "88.37,89.92,91.47,94.54,99.38,105.54,113.53,122.96",\
 "84.29,85.84,87.39,90.46,95.3,101.46,109.45,118.88",\
 "83.42,84.97,86.52,89.59,94.44,100.6,108.59,118.01",\
 "81.69,83.24,84.79,87.86,92.7,98.86,106.85,116.28",\
 "82.22,83.77,85.32,88.39,93.23,99.39,107.38,116.81");
        }
        fall_constraint(template_2) {
 values("88.21,89.62,91.02,94.31,100.37,108.65,120.47,137.39",\
 "86.9,88.3,89.7,92.99,99.05,107.33,119.15,136.07",\
 "85.58,86.98,88.39,91.67,97.73,106.02,117.83,134.75",\
 "79.02,80.42,81.83,85.12,91.17,99.46,111.27,128.19",\
 "74.37,75.77,77.17,80.46,86.52,94.8,106.62,123.54",\
 "69.66,71.06,72.47,75.76,81.81,90.1,101.92,118.84",\
 "61.23,62.63,64.03,67.32,73.38,81.66,93.48,110.4",\
 "50.79,52.19,53.59,56.88,62.94,71.22,83.04,99.96");
        }
      }
    }
    pin("d[0]") {
      direction : input;
      capacitance : 0.5199;
      rise_capacitance : 0.519810;
      rise_capacitance_range (0.388363, 0.519810);
      fall_capacitance : 0.519932;
      fall_capacitance_range (0.380282, 0.519932);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-35.1,-36.51,-37.91,-40.69,-45.07,-50.63,-57.85,-66.35",\
 "-34.41,-35.82,-37.22,-40,-44.38,-49.94,-57.16,-65.65",\
 "-33.72,-35.12,-36.53,-39.31,-43.69,-49.25,-56.47,-64.96",\
 "-32.4,-33.8,-35.2,-37.98,-42.37,-47.93,-55.14,-63.64",\
 "-30.02,-31.42,-32.82,-35.61,-39.99,-45.55,-52.76,-61.26",\
 "-29.71,-31.11,-32.51,-35.3,-39.68,-45.24,-52.45,-60.95",\
 "-29.17,-30.57,-31.98,-34.76,-39.14,-44.7,-51.92,-60.41",\
 "-28.1,-29.5,-30.9,-33.69,-38.07,-43.63,-50.84,-59.34");
        }
        fall_constraint(template_2) {
 values("-28.36,-29.62,-30.89,-33.87,-39.34,-46.81,-57.49,-72.77",\
 "-24.12,-25.39,-26.66,-29.63,-35.11,-42.58,-53.26,-68.54",\
 "-19.89,-21.15,-22.42,-25.4,-30.87,-38.34,-49.02,-64.3",\
 "-17.52,-18.79,-20.06,-23.03,-28.51,-35.98,-46.66,-61.94",\
 "-13.72,-14.99,-16.26,-19.24,-24.71,-32.18,-42.86,-58.14",\
 "-9.43,-10.69,-11.96,-14.94,-20.41,-27.89,-38.56,-53.84",\
 "-2.89,-4.16,-5.43,-8.4,-13.88,-21.35,-32.03,-47.31",\
 "3.02,1.75,0.48,-2.49,-7.97,-15.44,-26.12,-41.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("52.9,54.45,56,59.07,63.92,70.08,78.07,87.5",\
 "51.75,53.3,54.85,57.92,62.76,68.92,76.91,86.34",\
 "50.59,52.14,53.69,56.76,61.61,67.77,75.76,85.18",\
 "48.37,49.92,51.47,54.54,59.38,65.54,73.53,82.96",\
 "44.29,45.84,47.39,50.46,55.3,61.46,69.45,78.88",\
 "43.42,44.97,46.52,49.59,54.44,60.6,68.59,78.01",\
 "41.69,43.24,44.79,47.86,52.7,58.86,66.85,76.28",\
 "42.22,43.77,45.32,48.39,53.23,59.39,67.38,76.81");
        }
        fall_constraint(template_2) {
 values("48.21,49.62,51.02,54.31,60.37,68.65,80.47,97.39",\
 "46.9,48.3,49.7,52.99,59.05,67.33,79.15,96.07",\
 "45.58,46.98,48.39,51.67,57.73,66.02,77.83,94.75",\
 "39.02,40.42,41.83,45.12,51.17,59.46,71.27,88.19",\
 "34.37,35.77,37.17,40.46,46.52,54.8,66.62,83.54",\
 "29.66,31.06,32.47,35.76,41.81,50.1,61.92,78.84",\
 "21.23,22.63,24.03,27.32,33.38,41.66,53.48,70.4",\
 "10.79,12.19,13.59,16.88,22.94,31.22,43.04,59.96");
        }
      }
    }
    }
    bus("q") {
      bus_type : q;
      direction : output;
      capacitance : 0.0000;
    pin("q[1]") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("56.9,66.6,74.46,176.73,293.7",\
 "59.93,69.64,77.49,179.76,296.73",\
 "62.61,72.31,80.17,182.44,299.4",\
 "67.22,76.92,84.78,187.05,304.01",\
 "73.17,82.88,90.75,193.02,309.99",\
 "81.12,90.84,98.72,200.99,317.96",\
 "91.03,100.79,108.7,210.97,327.94");
        }
        rise_transition(template_4) {
 values("8.64,23.24,38.23,69.8,135.25,267.93,533.94",\
 "8.68,23.28,38.27,69.83,135.25,267.93,533.94",\
 "8.76,23.39,38.35,69.88,135.27,267.93,533.94");
        }
        cell_fall(template_5) {
 values("56.82,64.96,71.26,82.62,149.19,238.04",\
 "59.89,68.03,74.33,85.69,152.26,241.11",\
 "62.59,70.73,77.04,88.4,154.97,243.82",\
 "67.06,75.2,81.51,92.87,159.44,248.29",\
 "72.95,81.09,87.39,98.75,165.32,254.17",\
 "80.66,88.81,95.11,106.47,173.05,261.89",\
 "90.23,98.38,104.69,116.05,182.62,271.47");
        }
        fall_transition(template_6) {
 values("7.14,27.96,49.99,95.75,189.31,377.19");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("59.93,70.04,78.18,180.47,297.48",\
 "62.92,73.03,81.18,183.47,300.47",\
 "65.61,75.72,83.87,186.16,303.16",\
 "70.22,80.33,88.48,190.77,307.77",\
 "76.17,86.29,94.44,196.74,313.74",\
 "84.11,94.24,102.39,204.69,321.69",\
 "94,104.18,112.36,214.66,331.67");
        }
        rise_transition(template_7) {
 values("9.43,39.07,70.39,135.49,268.01,534.03",\
 "9.47,39.1,70.42,135.5,268.01,534.03",\
 "9.54,39.19,70.47,135.52,268.01,534.03");
        }
        cell_fall(template_5) {
 values("59.55,68.17,74.85,86.38,152.94,241.82",\
 "62.62,71.23,77.92,89.45,156.01,244.88",\
 "65.33,73.95,80.63,92.16,158.72,247.59",\
 "69.8,78.42,85.1,96.63,163.19,252.06",\
 "75.69,84.3,90.99,102.52,169.08,257.95",\
 "83.4,92.02,98.71,110.24,176.8,265.67",\
 "92.96,101.58,108.27,119.81,186.37,275.24");
        }
        fall_transition(template_8) {
 values("7.88,18.62,29.04,50.81,96.2,189.41,377.28");
        }
      }
    }
    pin("q[0]") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("56.9,66.6,74.46,176.73,293.7",\
 "59.93,69.64,77.49,179.76,296.73",\
 "62.61,72.31,80.17,182.44,299.4",\
 "67.22,76.92,84.78,187.05,304.01",\
 "73.17,82.88,90.75,193.02,309.99",\
 "81.12,90.84,98.72,200.99,317.96",\
 "91.03,100.79,108.7,210.97,327.94");
        }
        rise_transition(template_4) {
 values("8.64,23.24,38.23,69.8,135.25,267.93,533.94",\
 "8.68,23.28,38.27,69.83,135.25,267.93,533.94",\
 "8.76,23.39,38.35,69.88,135.27,267.93,533.94");
        }
        cell_fall(template_5) {
 values("56.82,64.96,71.26,82.62,149.19,238.04",\
 "59.89,68.03,74.33,85.69,152.26,241.11",\
 "62.59,70.73,77.04,88.4,154.97,243.82",\
 "67.06,75.2,81.51,92.87,159.44,248.29",\
 "72.95,81.09,87.39,98.75,165.32,254.17",\
 "80.66,88.81,95.11,106.47,173.05,261.89",\
 "90.23,98.38,104.69,116.05,182.62,271.47");
        }
        fall_transition(template_6) {
 values("7.14,27.96,49.99,95.75,189.31,377.19");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("59.93,70.04,78.18,180.47,297.48",\
 "62.92,73.03,81.18,183.47,300.47",\
 "65.61,75.72,83.87,186.16,303.16",\
 "70.22,80.33,88.48,190.77,307.77",\
 "76.17,86.29,94.44,196.74,313.74",\
 "84.11,94.24,102.39,204.69,321.69",\
 "94,104.18,112.36,214.66,331.67");
        }
        rise_transition(template_7) {
 values("9.43,39.07,70.39,135.49,268.01,534.03",\
 "9.47,39.1,70.42,135.5,268.01,534.03",\
 "9.54,39.19,70.47,135.52,268.01,534.03");
        }
        cell_fall(template_5) {
 values("59.55,68.17,74.85,86.38,152.94,241.82",\
 "62.62,71.23,77.92,89.45,156.01,244.88",\
 "65.33,73.95,80.63,92.16,158.72,247.59",\
 "69.8,78.42,85.1,96.63,163.19,252.06",\
 "75.69,84.3,90.99,102.52,169.08,257.95",\
 "83.4,92.02,98.71,110.24,176.8,265.67",\
 "92.96,101.58,108.27,119.81,186.37,275.24");
        }
        fall_transition(template_8) {
 values("7.88,18.62,29.04,50.81,96.2,189.41,377.28");
        }
      }
    }
    }
  }

}
