/* Timing view cut off inside a pin */
library (kvs_slice_truncated) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (kvs_slice) {
    pin (clk) {
      direction : input;
      capacitance : 1.2;
    }
    pin (tdo) {
      direction : output;
      function : "
