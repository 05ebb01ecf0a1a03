/* Timing model of the chip with a scan_out pin that the RTL lacks */
library (bologna_slow_1p08V_125C) {
  type (host_data) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  cell (bologna) {
    bus (host_data) {
      bus_type : host_data;
      direction : output;
    }
    pin ("lane0_data[3]") { direction : input; }
    pin ("lane0_data[2]") { direction : input; }
    pin ("lane0_data[1]") { direction : input; }
    pin ("lane0_data[0]") { direction : input; }
    pin ("lane0_frame") { direction : input; }
    pin ("lane1_data[3]") { direction : input; }
    pin ("lane1_data[2]") { direction : input; }
    pin ("lane1_data[1]") { direction : input; }
    pin ("lane1_data[0]") { direction : input; }
    pin ("lane1_frame") { direction : input; }
    pin ("lane2_data[3]") { direction : input; }
    pin ("lane2_data[2]") { direction : input; }
    pin ("lane2_data[1]") { direction : input; }
    pin ("lane2_data[0]") { direction : input; }
    pin ("lane2_frame") { direction : input; }
    pin ("lane3_data[3]") { direction : input; }
    pin ("lane3_data[2]") { direction : input; }
    pin ("lane3_data[1]") { direction : input; }
    pin ("lane3_data[0]") { direction : input; }
    pin ("lane3_frame") { direction : input; }
    pin ("host_valid") { direction : output; }
    pin ("host_sof") { direction : output; }
    pin ("host_ready") { direction : input; }
    pin ("core_clk") { direction : input; }
    pin ("board_clk") { direction : input; }
    pin ("rst_n") { direction : input; }
    pin ("spi_sck") { direction : input; }
    pin ("spi_cs_n") { direction : input; }
    pin ("spi_mosi") { direction : input; }
    pin ("spi_miso") { direction : output; }
    pin ("test_mode") { direction : input; }
    pin ("scan_enable") { direction : input; }
    pin ("bist_mode") { direction : input; }
    pin ("scan_out") { direction : output; }
  }
}
