/* Power-fail sensor, typical corner */

library (power_fail_sensor_TT) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;

  /* corner */
  nom_process : 1 ;
  nom_voltage : 0.7 ;
  nom_temperature : 25 ;
  operating_conditions (PVT_0P7V_25C) {
    process : 1 ;
    voltage : 0.7 ;
    temperature : 25 ;
  }
  default_operating_conditions : PVT_0P7V_25C ;
  voltage_map (VDD_PFS, 0.7) ;
  voltage_map (VSS, 0) ;

  /* thresholds as in the standard cells */
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
  default_cell_leakage_power : 0 ;
  default_fanout_load : 1 ;

  /* tables */
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition ;
    variable_2 : related_pin_transition ;
    index_1 ("5, 320") ;
    index_2 ("5, 320") ;
  }
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("5, 320") ;
    index_2 ("0.72, 46.08") ;
  }

  /* buses */
  type (bus_4) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (bus_8) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (power_fail_sensor) {
    area : 360 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;

    /* The 1.05 mW bias draw (1.5 mA at 0.7 V) is left out of leakage here, because
       the power analysis adds it to each instance and would otherwise count it twice. */
    cell_leakage_power : 0 ;

    pg_pin (VDD_PFS) {
      voltage_name : VDD_PFS ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }

    /* clock from apb_clk */
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 2.0 ;
      max_transition : 320 ;
      related_power_pin : VDD_PFS ;
      related_ground_pin : VSS ;
    }

    /* control inputs */
    pin (en) {
      direction : input ;
      capacitance : 1.2 ;
      max_transition : 320 ;
      related_power_pin : VDD_PFS ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (constraint_2x2) {
          values ("200, 200", "200, 200") ;
        }
        fall_constraint (constraint_2x2) {
          values ("200, 200", "200, 200") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (constraint_2x2) {
          values ("80, 80", "80, 80") ;
        }
        fall_constraint (constraint_2x2) {
          values ("80, 80", "80, 80") ;
        }
      }
    }
    bus (trim) {
      bus_type : bus_4 ;
      direction : input ;
      capacitance : 1.2 ;
      max_transition : 320 ;
      related_power_pin : VDD_PFS ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (constraint_2x2) {
          values ("200, 200", "200, 200") ;
        }
        fall_constraint (constraint_2x2) {
          values ("200, 200", "200, 200") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (constraint_2x2) {
          values ("80, 80", "80, 80") ;
        }
        fall_constraint (constraint_2x2) {
          values ("80, 80", "80, 80") ;
        }
      }
    }

    /* level, valid 1.2 ns after the clock */
    bus (level) {
      bus_type : bus_8 ;
      direction : output ;
      max_capacitance : 46.08 ;
      related_power_pin : VDD_PFS ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (delay_2x2) {
          values ("1200, 1200", "1200, 1200") ;
        }
        cell_fall (delay_2x2) {
          values ("1200, 1200", "1200, 1200") ;
        }
        rise_transition (delay_2x2) {
          values ("12, 96", "12, 96") ;
        }
        fall_transition (delay_2x2) {
          values ("12, 96", "12, 96") ;
        }
      }
    }

    /* The warning is asynchronous, so it has no arc. */
    pin (warn) {
      direction : output ;
      max_capacitance : 46.08 ;
      related_power_pin : VDD_PFS ;
      related_ground_pin : VSS ;
    }
  }
}
