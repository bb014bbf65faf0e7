/*
  Small view of bfw for scripts/port_timing.py, with 2-D tables both ways round
*/
library (bfw_func_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,ff);
  area : 100.0
  lu_table_template(check_2d) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01, 0.1");
    index_2("0.01, 0.1");
  }
  lu_table_template(delay_slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01, 0.1");
    index_2("1, 10, 30, 100");
  }
  lu_table_template(delay_load_slew) {
    variable_1 : total_output_net_capacitance;
    variable_2 : related_pin_transition;
    index_1("1, 10, 30, 100");
    index_2("0.02, 0.2");
  }
  lu_table_template(delay_load) {
    variable_1 : total_output_net_capacitance;
    index_1("1, 23.4, 39");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("bfw") {
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.6");
        }
      }
    }
    pin("pclk") {
      direction : input;
      clock : true;
    }
    pin("rst_core_n") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("-1.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : removal_rising;
        rise_constraint(scalar) {
          values("0.2");
        }
      }
    }
    pin("presetn") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.3");
        }
      }
    }
    pin("test_mode") {
      direction : input;
    }
    bus("scan_in") {
      bus_type : scan_in;
      pin("scan_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(check_2d) {
            values("0.20, 0.25", \
                   "0.22, 0.30");
          }
          fall_constraint(check_2d) {
            values("0.18, 0.20", "0.19, 0.21");
          }
        }
        timing() {
          related_pin : "clk_core";
          timing_type : hold_rising;
          rise_constraint(check_2d) {
            values("0.80, 0.70", "0.85, 0.75");
          }
          fall_constraint(check_2d) {
            values("0.78, 0.70", "0.80, 0.70");
          }
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_slew_load) {
          values("3.0, 3.1, 3.3, 4.0", "3.2, 3.3, 3.5, 4.2");
        }
        cell_fall(delay_slew_load) {
          values("2.9, 3.0, 3.4, 4.0", "3.1, 3.2, 3.6, 4.2");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("3.5");
        }
        fall_constraint(scalar) {
          values("2.7");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.13");
        }
        fall_constraint(scalar) {
          values("0.10");
        }
      }
    }
    pin("apb_pready") {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(delay_load) {
          values("1.70, 1.82, 1.90");
        }
        cell_fall(delay_load) {
          values("1.75, 1.85, 1.91");
        }
      }
    }
    pin("ch_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_2d) {
          values("1.16, 1.40", "1.30, 1.50");
        }
        fall_constraint(check_2d) {
          values("1.15, 1.20", "1.10, 1.30");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_2d) {
          values("0.81, 0.70", "0.90, 0.75");
        }
        fall_constraint(check_2d) {
          values("0.79, 0.70", "0.80, 0.70");
        }
      }
    }
    pin("ch_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_load_slew) {
          values("5.5, 5.9", "5.6, 6.0", "5.8, 6.2", "6.5, 6.9");
        }
        cell_fall(delay_load_slew) {
          values("5.0, 5.4", "5.1, 5.5", "5.3, 5.7", "6.0, 6.4");
        }
      }
    }
    pin("txs_in_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.07");
        }
        fall_constraint(scalar) {
          values("-0.10");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.90");
        }
        fall_constraint(scalar) {
          values("0.85");
        }
      }
    }
    pin("txs_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_load) {
          values("4.1, 4.2, 4.3");
        }
        cell_fall(delay_load) {
          values("4.0, 4.1, 4.2");
        }
      }
    }
    pin("wgt_rd_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.21");
        }
        fall_constraint(scalar) {
          values("0.20");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.79");
        }
        fall_constraint(scalar) {
          values("0.78");
        }
      }
    }
    pin("wgt_avail") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_load) {
          values("3.7, 3.8, 3.9");
        }
        cell_fall(delay_load) {
          values("3.6, 3.7, 3.8");
        }
      }
    }
  }
}
