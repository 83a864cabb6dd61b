library (im2c_n16_fast) {
  time_unit : "1ns";
  cell ("im2c") {
    area : 6250;
    pin (clk_dsp) {
      direction : input;
      clock : true;
    }
  }
}
