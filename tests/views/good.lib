library (ppe_SS) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.1369,11.52");
  }
  lu_table_template(tree_2) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell ("ppe") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 11.7;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree_2) {
 values("195.6,199.4");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree_2) {
 values("233.7,237.5");
        }
      }
    }
    pin("pt_in_valid") {
      direction : input;
      capacitance : 3.35;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("137.15,130.19",\
 "148.22,141.26");
        }
        fall_constraint(constraint_2x2) {
 values("146.83,137.68",\
 "157.9,148.75");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("36.28,43.91",\
 "26.19,33.82");
        }
        fall_constraint(constraint_2x2) {
 values("26.75,36.63",\
 "20.1,30.2");
        }
      }
    }
    pin("pt_out_valid") {
      direction : output;
      capacitance : 0.1369;
      max_capacitance : 92.16;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("353.65,385.2",\
 "364.27,395.83");
        }
        cell_fall(delay_2x2) {
 values("348.9,363.08",\
 "359.53,373.7");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("366.35,397.92",\
 "376.89,408.46");
        }
        cell_fall(delay_2x2) {
 values("361.64,375.85",\
 "372.18,386.39");
        }
      }
    }
  }
}
