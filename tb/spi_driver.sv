// ============================================================================
// spi_driver.sv
// SPI mode 0 host for register access
// ============================================================================

`timescale 1ns / 1ps

module spi_driver (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // A transfer of `edges` clocks sends bits[edges-1] first. miso is read
  // at edges data_from to data_from + 15 (none when 0) and must be 0 at
  // every other edge. spi_cs_n falls 70 ns before the first rising edge and
  // rises 20 ns after the last one, inside the windows of the pin timing.
  typedef struct {
    logic [63:0] bits;
    int          edges;
    int          data_from;
  } spi_request;

  spi_request  requests[$];
  logic [15:0] answers[int];
  realtime     edge8_of[int];
  realtime     edge24_of[int];
  int          issued;
  int          completed;

  realtime half_ns;
  realtime select_ns;
  realtime deselect_ns;
  realtime cs_high_ns;
  realtime last_cs_rise;
  realtime edge8;
  realtime edge24;
  int      errors;

  initial begin
    sck           = 1'b0;
    cs_n          = 1'b1;
    mosi          = 1'b0;
    half_ns       = 50.0;
    select_ns     = 70.0;
    deselect_ns   = 20.0;
    cs_high_ns    = 100.0;
    last_cs_rise  = -1000.0;
    edge8         = 0.0;
    edge24        = 0.0;
    errors        = 0;
    issued        = 0;
    completed     = 0;
  end

  // The tester holds spi_cs_n low in shift and capture
  function automatic void hold_select(bit low);
    cs_n         = !low;
    last_cs_rise = $realtime;
  endfunction

  function automatic int submit(logic [63:0] bits, int edges, int data_from);
    spi_request item;
    item.bits      = bits;
    item.edges     = edges;
    item.data_from = data_from;
    requests.push_back(item);
    issued++;
    return issued - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Transfer server
  // --------------------------------------------------------------------------
  initial begin
    spi_request  item;
    logic [15:0] received;
    forever begin
      wait (requests.size() > 0);
      item     = requests.pop_front();
      received = '0;
      if ($realtime < last_cs_rise + cs_high_ns) begin
        #(last_cs_rise + cs_high_ns - $realtime);
      end
      cs_n = 1'b0;
      mosi = item.bits[item.edges - 1];
      #(select_ns);
      for (int index = 1; index <= item.edges; index++) begin
        sck = 1'b1;
        if (index == 8) begin
          edge8 = $realtime;
        end
        if (index == 24) begin
          edge24 = $realtime;
        end
        if (item.data_from > 0 && index >= item.data_from && index < item.data_from + 16) begin
          received[15 - (index - item.data_from)] = miso;
        end else if (miso !== 1'b0) begin
          errors++;
          $display("BENCH FAIL %0t spi: miso is %b at edge %0d outside the read data", $realtime, miso, index);
        end
        if (index == item.edges) begin
          #(deselect_ns);
          cs_n         = 1'b1;
          last_cs_rise = $realtime;
          #(half_ns - deselect_ns);
          sck = 1'b0;
        end else begin
          #(half_ns);
          sck = 1'b0;
          #(5.0);
          mosi = item.bits[item.edges - 1 - index];
          #(half_ns - 5.0);
        end
      end
      answers[completed]   = received;
      edge8_of[completed]  = edge8;
      edge24_of[completed] = edge24;
      completed++;
    end
  end

endmodule
