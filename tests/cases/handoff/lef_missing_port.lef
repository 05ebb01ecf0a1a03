# Abstract of the chip without the spi_mosi pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bologna
  CLASS BLOCK ;
  SIZE 1947 BY 2666 ;
  PIN lane0_data[3] DIRECTION INPUT ; USE SIGNAL ; END lane0_data[3]
  PIN lane0_data[2] DIRECTION INPUT ; USE SIGNAL ; END lane0_data[2]
  PIN lane0_data[1] DIRECTION INPUT ; USE SIGNAL ; END lane0_data[1]
  PIN lane0_data[0] DIRECTION INPUT ; USE SIGNAL ; END lane0_data[0]
  PIN lane0_frame DIRECTION INPUT ; USE SIGNAL ; END lane0_frame
  PIN lane1_data[3] DIRECTION INPUT ; USE SIGNAL ; END lane1_data[3]
  PIN lane1_data[2] DIRECTION INPUT ; USE SIGNAL ; END lane1_data[2]
  PIN lane1_data[1] DIRECTION INPUT ; USE SIGNAL ; END lane1_data[1]
  PIN lane1_data[0] DIRECTION INPUT ; USE SIGNAL ; END lane1_data[0]
  PIN lane1_frame DIRECTION INPUT ; USE SIGNAL ; END lane1_frame
  PIN lane2_data[3] DIRECTION INPUT ; USE SIGNAL ; END lane2_data[3]
  PIN lane2_data[2] DIRECTION INPUT ; USE SIGNAL ; END lane2_data[2]
  PIN lane2_data[1] DIRECTION INPUT ; USE SIGNAL ; END lane2_data[1]
  PIN lane2_data[0] DIRECTION INPUT ; USE SIGNAL ; END lane2_data[0]
  PIN lane2_frame DIRECTION INPUT ; USE SIGNAL ; END lane2_frame
  PIN lane3_data[3] DIRECTION INPUT ; USE SIGNAL ; END lane3_data[3]
  PIN lane3_data[2] DIRECTION INPUT ; USE SIGNAL ; END lane3_data[2]
  PIN lane3_data[1] DIRECTION INPUT ; USE SIGNAL ; END lane3_data[1]
  PIN lane3_data[0] DIRECTION INPUT ; USE SIGNAL ; END lane3_data[0]
  PIN lane3_frame DIRECTION INPUT ; USE SIGNAL ; END lane3_frame
  PIN host_data[15] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[15]
  PIN host_data[14] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[14]
  PIN host_data[13] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[13]
  PIN host_data[12] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[12]
  PIN host_data[11] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[11]
  PIN host_data[10] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[10]
  PIN host_data[9] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[9]
  PIN host_data[8] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[8]
  PIN host_data[7] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[7]
  PIN host_data[6] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[6]
  PIN host_data[5] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[5]
  PIN host_data[4] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[4]
  PIN host_data[3] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[3]
  PIN host_data[2] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[2]
  PIN host_data[1] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[1]
  PIN host_data[0] DIRECTION OUTPUT ; USE SIGNAL ; END host_data[0]
  PIN host_valid DIRECTION OUTPUT ; USE SIGNAL ; END host_valid
  PIN host_sof DIRECTION OUTPUT ; USE SIGNAL ; END host_sof
  PIN host_ready DIRECTION INPUT ; USE SIGNAL ; END host_ready
  PIN core_clk DIRECTION INPUT ; USE SIGNAL ; END core_clk
  PIN board_clk DIRECTION INPUT ; USE SIGNAL ; END board_clk
  PIN rst_n DIRECTION INPUT ; USE SIGNAL ; END rst_n
  PIN spi_sck DIRECTION INPUT ; USE SIGNAL ; END spi_sck
  PIN spi_cs_n DIRECTION INPUT ; USE SIGNAL ; END spi_cs_n
  PIN spi_miso DIRECTION OUTPUT ; USE SIGNAL ; END spi_miso
  PIN test_mode DIRECTION INPUT ; USE SIGNAL ; END test_mode
  PIN scan_enable DIRECTION INPUT ; USE SIGNAL ; END scan_enable
  PIN bist_mode DIRECTION INPUT ; USE SIGNAL ; END bist_mode
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
  PIN IOVDD DIRECTION INOUT ; USE POWER ; END IOVDD
  PIN IOVSS DIRECTION INOUT ; USE GROUND ; END IOVSS
END bologna

END LIBRARY
