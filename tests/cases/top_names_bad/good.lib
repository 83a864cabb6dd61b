/* Block timing view; release 1.x's was cell (im2c) */
library (im2c_n16_slow) {
  time_unit : "1ns";
  cell ("im2c_n16") {
    area : 6250;
    pin (clk_dsp) {
      direction : input;
      clock : true;
    }
  }
}
