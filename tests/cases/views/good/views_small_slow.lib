library (views_small_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,20,40");
  }
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_small") {
    area : 58.32;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("40.5,40.5,40.5");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[1]") {
        direction : input;
        capacitance : 0.6;
      }
      pin("data_in[0]") {
        direction : input;
        capacitance : 0.6;
      }
    }
    bus("data_out") {
      bus_type : data_in;
      direction : output;
      pin("data_out[1]") {
        direction : output;
      }
      pin("data_out[0]") {
        direction : output;
      }
    }
  }
}
