/* PLL timing view, typ_1p20V_25C */

/* The figures are those of the analog block as the requirements give them: a 260 x 220 um
   black box, 6 mA from AVDD, at most 0.1 pF on CLKOUT, an asynchronous LOCK and CFG changed
   only in reset. The pin capacitances and the load limit on LOCK are planning values. */

library (stm_pll_typ_1p20V_25C) {
  delay_model : table_lookup;
  technology (cmos);
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  bus_naming_style : "%s[%d]";

  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  operating_conditions (stm_pll_typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.2;
  }
  default_operating_conditions : stm_pll_typ_1p20V_25C;

  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  slew_derate_from_library : 1;

  default_fanout_load : 1;
  default_input_pin_cap : 0.003;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;
  default_max_transition : 1.0;

  voltage_map (AVDD, 1.2);
  voltage_map (AVSS, 0);

  type (CFG_7_0) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (stm_pll) {
    area : 57200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (AVDD) {
      pg_type : primary_power;
      voltage_name : AVDD;
    }
    pg_pin (AVSS) {
      pg_type : primary_ground;
      voltage_name : AVSS;
    }

    /* Draw the analog supply current, 6 mA at the corner's voltage */
    cell_leakage_power : 7200.0;
    leakage_power () {
      related_pg_pin : AVDD;
      value : 7200.0;
    }

    /* Reference clock; the output clock is created on CLKOUT, so REF has no arc */
    pin (REF) {
      direction : input;
      clock : true;
      capacitance : 0.004;
      max_transition : 0.5;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }

    /* Reset and configuration; CFG changes only while RESET is high, so neither has a check */
    pin (RESET) {
      direction : input;
      capacitance : 0.003;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }
    bus (CFG) {
      bus_type : CFG_7_0;
      direction : input;
      capacitance : 0.002;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }

    /* Lock indication, asynchronous to every clock */
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }

    /* Output clock */
    pin (CLKOUT) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }
  }
}
