// ============================================================================
// bist_tb.sv
// Memory BIST in bist mode through the chip pins
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  localparam realtime CORE_PERIOD  = 8.474;
  localparam realtime BOARD_PERIOD = 40.0;
  localparam realtime SPI_HALF     = 50.0;

  localparam int MARCH_CYCLES = 5155;
  localparam int MARCH_SLACK  = 40;

  localparam logic [6:0]  ADDR_BIST_CTRL   = 7'h03;
  localparam logic [6:0]  ADDR_BIST_STATUS = 7'h04;
  localparam logic [15:0] STATUS_RUNNING   = 16'h0001;
  localparam logic [15:0] STATUS_DONE      = 16'h0002;

  // ==========================================================================
  // Chip pins
  // ==========================================================================

  logic [15:0] host_data;
  logic        host_valid;
  logic        host_sof;
  logic        core_clk;
  logic        board_clk;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        bist_mode;

  bologna dut (
    .lane0_data  (4'h0),
    .lane0_frame (1'b0),
    .lane1_data  (4'h0),
    .lane1_frame (1'b0),
    .lane2_data  (4'h0),
    .lane2_frame (1'b0),
    .lane3_data  (4'h0),
    .lane3_frame (1'b0),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_sof    (host_sof),
    .host_ready  (1'b1),
    .core_clk    (core_clk),
    .board_clk   (board_clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .test_mode   (1'b0),
    .scan_enable (1'b0),
    .bist_mode   (bist_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The board clock starts 3 ns late, so its edges fall between core edges
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    board_clk = 1'b0;
    #3.0;
    forever begin
      #(BOARD_PERIOD / 2.0);
      board_clk = ~board_clk;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int marches_passed;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // host_data must stay 0 in bist mode while the chip is out of reset
  initial begin
    forever begin
      @(posedge board_clk);
      #20.0;
      if (rst_n === 1'b1 && host_data !== 16'h0000) begin
        error($sformatf("host_data %h in bist mode", host_data));
      end
    end
  end

  function automatic string mask_names(logic [5:0] mask);
    string names;
    names = "";
    for (int index = 0; index < 6; index++) begin
      if (mask[index]) begin
        names = {names, (names.len() > 0) ? ", " : "",
                 (index < 4) ? $sformatf("lane buffer %0d", index) : $sformatf("output buffer %0d", index - 4)};
      end
    end
    return (names.len() > 0) ? names : "none";
  endfunction

  // ==========================================================================
  // SPI host, mode 0, 10 MHz
  // ==========================================================================

  realtime last_cs_rise;
  realtime edge24;

  task automatic spi_transfer(logic [31:0] bits, int edges, output logic [15:0] data);
    data = '0;
    if ($realtime < last_cs_rise + 100.0) begin
      #(last_cs_rise + 100.0 - $realtime);
    end
    spi_cs_n = 1'b0;
    spi_mosi = bits[edges - 1];
    #70.0;
    for (int index = 1; index <= edges; index++) begin
      spi_sck = 1'b1;
      if (index == 24) begin
        edge24 = $realtime;
      end
      if (edges == 32 && index >= 17) begin
        data[32 - index] = spi_miso;
      end
      if (index == edges) begin
        #20.0;
        spi_cs_n     = 1'b1;
        last_cs_rise = $realtime;
        #(SPI_HALF - 20.0);
        spi_sck = 1'b0;
      end else begin
        #(SPI_HALF);
        spi_sck = 1'b0;
        #5.0;
        spi_mosi = bits[edges - 1 - index];
        #(SPI_HALF - 5.0);
      end
    end
    spi_mosi = 1'b0;
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_transfer({8'h00, 1'b1, address, value}, 24, unused);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b0, address, 8'h00, 16'h0000}, 32, value);
  endtask

  // ==========================================================================
  // March
  // ==========================================================================

  // host_valid is sampled 20 ns after each board edge, so the edge at which
  // the pin register changed is known exactly
  task automatic wait_host_valid(logic level, realtime limit, output realtime seen, output bit timed_out);
    realtime deadline;
    deadline  = $realtime + limit;
    timed_out = 0;
    forever begin
      @(posedge board_clk);
      seen = $realtime;
      #20.0;
      if (host_valid === level) begin
        break;
      end
      if ($realtime >= deadline) begin
        timed_out = 1;
        break;
      end
    end
  endtask

  // A march takes 5,155 core cycles from the cycle that takes its start
  // until done rises. The slack covers the start's crossing into the core
  // and done's two synchronizer stages and pin register on the board clock.
  task automatic check_march(int number, string what, realtime start);
    realtime     seen;
    bit          timed_out;
    int          cycles;
    logic [15:0] status;
    logic        fail_pin;
    int          march_errors;

    march_errors = errors;

    wait_host_valid(1'b1, (MARCH_CYCLES + 4 * MARCH_SLACK) * CORE_PERIOD, seen, timed_out);
    if (timed_out) begin
      error($sformatf("march %0d (%s): host_valid (BIST done) not high %0.0f ns after the start",
                      number, what, $realtime - start));
      $display("FAIL march %0d (%s): done never rose", number, what);
      return;
    end
    cycles = int'((seen - start) / CORE_PERIOD);
    $display("FIGURE march%0d_core_cycles %0d", number, cycles);
    if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + MARCH_SLACK) begin
      error($sformatf("march %0d (%s): done after %0d core cycles, expected %0d to %0d",
                      number, what, cycles, MARCH_CYCLES, MARCH_CYCLES + MARCH_SLACK));
    end

    // Result on the pins, then in BIST_STATUS
    repeat (4) @(posedge board_clk);
    #20.0;
    fail_pin = host_sof;
    if (host_valid !== 1'b1) begin
      error($sformatf("march %0d (%s): host_valid %b after done", number, what, host_valid));
    end
    reg_read(ADDR_BIST_STATUS, status);
    $display("FIGURE march%0d_status %04h", number, status);
    if (fail_pin !== 1'b0 || status[2] !== 1'b0) begin
      $display("FAIL march %0d (%s): fail flag set, host_sof %b, BIST_STATUS %04h, fail mask %02h (%s)",
               number, what, fail_pin, status, status[9:4], mask_names(status[9:4]));
      errors++;
    end
    if (status[1:0] !== 2'b10 || status[3] !== 1'b0 || status[15:10] !== '0 ||
        (status[2] === 1'b0 && status[9:4] !== '0)) begin
      error($sformatf("march %0d (%s): BIST_STATUS %04h, expected done alone (%04h)",
                      number, what, status, STATUS_DONE));
    end
    if (fail_pin !== status[2]) begin
      error($sformatf("march %0d (%s): host_sof %b differs from the fail bit of BIST_STATUS %04h",
                      number, what, fail_pin, status));
    end
    if (errors == march_errors) begin
      marches_passed++;
      $display("march %0d (%s): done after %0d core cycles, pass on all six memories", number, what, cycles);
    end
  endtask

  initial begin
    logic [15:0] status;
    realtime     start;
    realtime     seen;
    bit          timed_out;

    errors         = 0;
    marches_passed = 0;
    last_cs_rise   = -1000.0;
    spi_sck        = 1'b0;
    spi_mosi       = 1'b0;

    // The cell models reset on an edge only, and two-state values start
    // random. Every reset source is therefore released at time zero and
    // asserted 1 ns later, so that each flip-flop sees its reset edge.
    rst_n     = 1'b1;
    spi_cs_n  = 1'b0;
    bist_mode = 1'b0;
    #1.0;
    rst_n     = 1'b0;
    spi_cs_n  = 1'b1;
    bist_mode = 1'b1;

    // rst_n rises with spi_cs_n high
    #300.0;
    rst_n = 1'b1;
    start = $realtime;

    // March 0 starts by itself as the core leaves reset
    #2000.0;
    reg_read(ADDR_BIST_STATUS, status);
    if (status !== STATUS_RUNNING) begin
      error($sformatf("march 0: BIST_STATUS %04h while running, expected %04h", status, STATUS_RUNNING));
    end
    if (host_valid !== 1'b0 || host_sof !== 1'b0) begin
      error($sformatf("march 0: host_valid %b host_sof %b while running", host_valid, host_sof));
    end
    check_march(0, "after reset", start);

    // March 1 is started over SPI
    reg_write(ADDR_BIST_CTRL, 16'h0001);
    start = edge24;
    wait_host_valid(1'b0, 10 * BOARD_PERIOD, seen, timed_out);
    if (timed_out) begin
      error("march 1: host_valid (BIST done) still high after a start over SPI");
    end
    reg_read(ADDR_BIST_STATUS, status);
    if (status !== STATUS_RUNNING) begin
      error($sformatf("march 1: BIST_STATUS %04h after a start, expected %04h", status, STATUS_RUNNING));
    end
    check_march(1, "started over SPI", start);

    $display("FIGURE marches_passed %0d", marches_passed);
    $display("FIGURE errors %0d", errors);
    if (errors == 0 && marches_passed == 2) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL");
    end
    $finish;
  end

endmodule
