library (tv_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  voltage_map (VDD_SENSOR, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 0.320;
  default_fanout_load : 1;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.320");
    index_2 ("0.001, 0.020");
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.020");
  }
  lu_table_template (sensor_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.005, 0.320");
    index_2 ("0.005, 0.320");
  }
  type (sensor_select) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  type (sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (tv_sensor) {
    area : 96.0;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 0.5;
    pg_pin (VDD_SENSOR) {
      voltage_name : VDD_SENSOR;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0008;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.0006;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.200, 0.200", "0.200, 0.200");
        }
        fall_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.200, 0.200", "0.200, 0.200");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.060, 0.060", "0.060, 0.060");
        }
        fall_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.060, 0.060", "0.060, 0.060");
        }
      }
    }
    bus (select) {
      bus_type : sensor_select;
      pin (select[2:0]) {
        direction : input;
        capacitance : 0.0006;
        related_power_pin : VDD_SENSOR;
        related_ground_pin : VSS;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (sensor_check) {
            index_1 ("0.005, 0.320");
            index_2 ("0.005, 0.320");
            values ("0.200, 0.200", "0.200, 0.200");
          }
          fall_constraint (sensor_check) {
            index_1 ("0.005, 0.320");
            index_2 ("0.005, 0.320");
            values ("0.200, 0.200", "0.200, 0.200");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (sensor_check) {
            index_1 ("0.005, 0.320");
            index_2 ("0.005, 0.320");
            values ("0.060, 0.060", "0.060, 0.060");
          }
          fall_constraint (sensor_check) {
            index_1 ("0.005, 0.320");
            index_2 ("0.005, 0.320");
            values ("0.060, 0.060", "0.060, 0.060");
          }
        }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.0006;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.200, 0.200", "0.200, 0.200");
        }
        fall_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.200, 0.200", "0.200, 0.200");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.060, 0.060", "0.060, 0.060");
        }
        fall_constraint (sensor_check) {
          index_1 ("0.005, 0.320");
          index_2 ("0.005, 0.320");
          values ("0.060, 0.060", "0.060, 0.060");
        }
      }
    }
    bus (code) {
      bus_type : sensor_code;
      pin (code[9:0]) {
        direction : output;
        max_capacitance : 0.020;
        related_power_pin : VDD_SENSOR;
        related_ground_pin : VSS;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          timing_sense : non_unate;
          cell_rise (sensor_delay) {
            index_1 ("0.005, 0.320");
            index_2 ("0.001, 0.020");
            values ("0.150, 0.150", "0.150, 0.150");
          }
          cell_fall (sensor_delay) {
            index_1 ("0.005, 0.320");
            index_2 ("0.001, 0.020");
            values ("0.150, 0.150", "0.150, 0.150");
          }
          rise_transition (sensor_slew) {
            index_1 ("0.001, 0.020");
            values ("0.010, 0.054");
          }
          fall_transition (sensor_slew) {
            index_1 ("0.001, 0.020");
            values ("0.010, 0.054");
          }
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.020");
          values ("0.150, 0.150", "0.150, 0.150");
        }
        cell_fall (sensor_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.020");
          values ("0.150, 0.150", "0.150, 0.150");
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.020");
          values ("0.010, 0.054");
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.020");
          values ("0.010, 0.054");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.020");
          values ("0.150, 0.150", "0.150, 0.150");
        }
        cell_fall (sensor_delay) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.020");
          values ("0.150, 0.150", "0.150, 0.150");
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.020");
          values ("0.010, 0.054");
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.020");
          values ("0.010, 0.054");
        }
      }
    }
  }
}
