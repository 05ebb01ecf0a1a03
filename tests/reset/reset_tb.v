// ============================================================================
// reset_tb.v
// Four-state reset check of the chip netlist
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // ID of the release under test
  parameter [15:0] CHIP_ID = 16'hB010;

  localparam real CORE_PERIOD  = 8.474;
  localparam real BOARD_PERIOD = 40.0;
  localparam real BOARD_OFFSET = 3.1;
  localparam real SPI_PERIOD   = 100.0;

  localparam integer RESET_CYCLES  = 20;
  localparam integer SETTLE_CYCLES = 8;
  localparam integer IDLE_CYCLES   = 64;
  localparam integer SOFT_CYCLES   = 32;

  // March C- takes 5,155 core cycles from its start
  localparam integer BIST_CYCLES = 5155;

  localparam integer ERRORS_SHOWN = 4;

  // ==========================================================================
  // Chip pins
  // ==========================================================================

  // Every input is x until the testbench drives it
  reg  [3:0]  lane0_data;
  reg         lane0_frame;
  reg  [3:0]  lane1_data;
  reg         lane1_frame;
  reg  [3:0]  lane2_data;
  reg         lane2_frame;
  reg  [3:0]  lane3_data;
  reg         lane3_frame;
  reg         host_ready;
  reg         core_clk;
  reg         board_clk;
  reg         rst_n;
  reg         spi_sck;
  reg         spi_cs_n;
  reg         spi_mosi;
  reg         test_mode;
  reg         scan_enable;
  reg         bist_mode;

  wire [15:0] host_data;
  wire        host_valid;
  wire        host_sof;
  wire        spi_miso;

  bologna dut (
    .lane0_data  (lane0_data),
    .lane0_frame (lane0_frame),
    .lane1_data  (lane1_data),
    .lane1_frame (lane1_frame),
    .lane2_data  (lane2_data),
    .lane2_frame (lane2_frame),
    .lane3_data  (lane3_data),
    .lane3_frame (lane3_frame),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_sof    (host_sof),
    .host_ready  (host_ready),
    .core_clk    (core_clk),
    .board_clk   (board_clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .bist_mode   (bist_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    board_clk = 1'b0;
    #(BOARD_OFFSET);
    forever begin
      #(BOARD_PERIOD / 2.0);
      board_clk = ~board_clk;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  localparam integer VALID     = 0;
  localparam integer SOF       = 1;
  localparam integer DATA      = 2;
  localparam integer MISO      = 3;
  localparam integer REGISTERS = 4;

  reg [8*24-1:0] phase;
  reg            checking;
  reg            bist_phase;
  reg            done_seen;
  integer        samples [0:4];
  integer        errors [0:4];
  integer        miso_skipped;
  integer        index;

  initial begin
    for (index = 0; index <= REGISTERS; index = index + 1) begin
      samples[index] = 0;
      errors[index]  = 0;
    end
    miso_skipped = 0;
  end

  function [8*16-1:0] pin_name;
    input integer pin;
    begin
      case (pin)
        VALID:   pin_name = "host_valid";
        SOF:     pin_name = "host_sof";
        DATA:    pin_name = "host_data";
        MISO:    pin_name = "spi_miso";
        default: pin_name = "spi_miso read";
      endcase
    end
  endfunction

  function [7:0] level;
    input value;
    begin
      level = (value === 1'bz) ? "z" : (value === 1'bx) ? "x" : (value === 1'b1) ? "1" : "0";
    end
  endfunction

  task report;
    input integer    pin;
    input [8*56-1:0] problem;
    begin
      errors[pin] = errors[pin] + 1;
      if (errors[pin] <= ERRORS_SHOWN) begin
        $display("ERROR %0s at %0.1f ns: %0s %0s", phase, $realtime, pin_name(pin), problem);
      end
    end
  endtask

  // Host pins change on the rising board clock edge, so they are sampled on
  // the falling one.
  always @(negedge board_clk) begin
    if (checking) begin
      samples[VALID] = samples[VALID] + 1;
      samples[SOF]   = samples[SOF] + 1;
      samples[DATA]  = samples[DATA] + 1;

      if (host_valid === 1'bx || host_valid === 1'bz) begin
        report(VALID, {"is ", level(host_valid)});
      end else if (!bist_phase && host_valid !== 1'b0) begin
        report(VALID, "is 1 with no frame waiting");
      end else if (bist_phase && done_seen && host_valid !== 1'b1) begin
        report(VALID, "fell after BIST done");
      end

      if (host_sof === 1'bx || host_sof === 1'bz) begin
        report(SOF, {"is ", level(host_sof)});
      end else if (host_sof !== 1'b0) begin
        report(SOF, "is 1 with no frame and no BIST fail");
      end

      if (^host_data === 1'bx) begin
        report(DATA, "has x or z bits");
      end else if (bist_phase && host_data !== 16'h0000) begin
        report(DATA, "is not 0 in bist mode");
      end

      if (spi_cs_n === 1'b1) begin
        samples[MISO] = samples[MISO] + 1;
        if (spi_miso !== 1'bz) begin
          report(MISO, {"is ", level(spi_miso), " while spi_cs_n is high"});
        end
      end else if (spi_cs_n === 1'b0) begin
        samples[MISO] = samples[MISO] + 1;
        if (spi_miso === 1'bx || spi_miso === 1'bz) begin
          report(MISO, {"is ", level(spi_miso), " while selected"});
        end
      end else begin
        miso_skipped = miso_skipped + 1;
      end

      if (bist_phase && host_valid === 1'b1) begin
        done_seen = 1'b1;
      end
    end
  end

  // ==========================================================================
  // SPI host, mode 0
  // ==========================================================================

  // Rising edges are counted from 1. spi_mosi changes 10 ns after each
  // falling edge and is left x wherever the target ignores it.
  task spi_transfer;
    input         write;
    input  [6:0]  address;
    input  [15:0] write_value;
    output [15:0] read_value;
    integer edges;
    integer edge_index;
    begin
      edges      = write ? 24 : 32;
      read_value = 16'hxxxx;
      spi_sck    = 1'b0;
      spi_cs_n   = 1'b0;
      #(SPI_PERIOD / 5.0);

      // Shifter reset value before the first falling edge
      samples[MISO] = samples[MISO] + 1;
      if (spi_miso !== 1'b0) begin
        report(MISO, {"is ", level(spi_miso), " after spi_cs_n falls"});
      end

      for (edge_index = 1; edge_index <= edges; edge_index = edge_index + 1) begin
        if (edge_index == 1) begin
          spi_mosi = write;
        end else if (edge_index <= 8) begin
          spi_mosi = address[8 - edge_index];
        end else if (write) begin
          spi_mosi = write_value[24 - edge_index];
        end else begin
          spi_mosi = 1'bx;
        end
        #(SPI_PERIOD * 0.4);
        spi_sck = 1'b1;

        if (!write && edge_index >= 17) begin
          read_value[32 - edge_index] = spi_miso;
        end else if (!write) begin
          samples[MISO] = samples[MISO] + 1;
          if (spi_miso !== 1'b0) begin
            report(MISO, {"is ", level(spi_miso), " outside the read data"});
          end
        end

        if (edge_index < edges) begin
          #(SPI_PERIOD / 2.0);
          spi_sck = 1'b0;
          #(SPI_PERIOD / 10.0);
        end
      end

      // spi_cs_n rises within 40 ns of the last rising edge
      #(SPI_PERIOD * 0.3);
      spi_cs_n = 1'b1;
      spi_mosi = 1'bx;
      #(SPI_PERIOD * 0.2);
      spi_sck = 1'b0;
      #(SPI_PERIOD * 1.5);
    end
  endtask

  task write_register;
    input [6:0]  address;
    input [15:0] value;
    reg   [15:0] unused;
    begin
      spi_transfer(1'b1, address, value, unused);
    end
  endtask

  task check_register;
    input [6:0]      address;
    input [15:0]     expected;
    input [8*16-1:0] name;
    reg   [15:0]     value;
    begin
      spi_transfer(1'b0, address, 16'h0000, value);
      samples[REGISTERS] = samples[REGISTERS] + 1;
      if (value !== expected) begin
        errors[REGISTERS] = errors[REGISTERS] + 1;
        if (errors[REGISTERS] <= ERRORS_SHOWN) begin
          $display("ERROR %0s at %0.1f ns: spi_miso read %0s (0x%02h) as %b, expected 0x%04h",
                   phase, $realtime, name, address, value, expected);
        end
      end
    end
  endtask

  task board_cycles;
    input integer count;
    begin
      repeat (count) @(posedge board_clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer lane;

  initial begin
    checking   = 1'b0;
    bist_phase = 1'b0;
    done_seen  = 1'b0;

    // Chip reset in func mode. The mode pins are static, and rst_n must end
    // while spi_cs_n is high.
    phase       = "reset asserted";
    test_mode   = 1'b0;
    scan_enable = 1'b0;
    bist_mode   = 1'b0;
    rst_n       = 1'b0;
    board_cycles(1);
    checking = 1'b1;
    board_cycles(RESET_CYCLES / 2);
    spi_cs_n = 1'b1;
    spi_sck  = 1'b0;
    board_cycles(RESET_CYCLES / 2);

    // Release between clock edges, with the lanes idle from then on
    phase = "reset release";
    #(BOARD_PERIOD * 0.37);
    rst_n       = 1'b1;
    lane0_frame = 1'b0;
    lane1_frame = 1'b0;
    lane2_frame = 1'b0;
    lane3_frame = 1'b0;
    board_cycles(SETTLE_CYCLES);

    phase = "idle after reset";
    board_cycles(IDLE_CYCLES);

    // Reset values, starting with the first transfer after reset
    phase = "register reads";
    check_register(7'h00, CHIP_ID, "ID");
    check_register(7'h01, 16'h000F, "CTRL");
    check_register(7'h02, 16'h0280, "TIMEOUT");
    check_register(7'h03, 16'h0000, "BIST_CTRL");
    check_register(7'h04, 16'h0000, "BIST_STATUS");
    check_register(7'h05, 16'h0000, "SLOT_STATUS");
    for (lane = 0; lane < 4; lane = lane + 1) begin
      check_register(7'h08 + lane, 16'h0000, "LANE_ERRORS");
      check_register(7'h0C + lane, 16'h0000, "LANE_ERASURES");
      check_register(7'h10 + lane, 16'h0000, "LANE_DROPS");
    end
    check_register(7'h14, 16'h0000, "EMPTY_SLOTS");
    check_register(7'h15, 16'h0000, "FRAMES");
    check_register(7'h7F, 16'h0000, "unlisted");

    // Core soft reset
    phase = "core soft reset";
    write_register(7'h01, 16'h001F);
    board_cycles(SOFT_CYCLES);
    check_register(7'h01, 16'h001F, "CTRL");
    phase = "core soft reset release";
    write_register(7'h01, 16'h000F);
    board_cycles(SETTLE_CYCLES + SOFT_CYCLES);
    check_register(7'h05, 16'h0000, "SLOT_STATUS");

    // Board soft reset
    phase = "board soft reset";
    write_register(7'h01, 16'h002F);
    board_cycles(SOFT_CYCLES);
    check_register(7'h01, 16'h002F, "CTRL");
    phase = "board soft reset release";
    write_register(7'h01, 16'h000F);
    board_cycles(SETTLE_CYCLES + SOFT_CYCLES);
    check_register(7'h05, 16'h0000, "SLOT_STATUS");

    // Chip reset into bist mode. The march starts by itself when the core
    // leaves reset, and host_valid shows done when it ends.
    phase = "bist reset asserted";
    rst_n = 1'b0;
    board_cycles(2);
    bist_mode = 1'b1;
    board_cycles(RESET_CYCLES);
    phase      = "bist running";
    bist_phase = 1'b1;
    #(BOARD_PERIOD * 0.37);
    rst_n = 1'b1;
    repeat (BIST_CYCLES - 32) @(posedge core_clk);
    if (done_seen) begin
      report(VALID, "showed BIST done before the march could end");
    end
    repeat (64) @(posedge core_clk);
    board_cycles(SETTLE_CYCLES);
    phase = "bist done";
    if (!done_seen) begin
      report(VALID, "shows no BIST done after the march");
    end
    board_cycles(SETTLE_CYCLES);
    check_register(7'h04, 16'h0002, "BIST_STATUS");

    checking = 1'b0;
    summary(1'b1);
    $finish;
  end

  // ==========================================================================
  // Watchdog and summary
  // ==========================================================================

  initial begin
    #(400_000.0);
    $display("ERROR watchdog at %0.1f ns in %0s", $realtime, phase);
    summary(1'b0);
    $finish;
  end

  task summary;
    input   complete;
    integer total;
    begin
      total = 0;
      for (index = 0; index <= REGISTERS; index = index + 1) begin
        total = total + errors[index];
      end
      $display("CHECKED     host_valid     %6d samples  %4d errors  known, 0 in func, BIST done in bist mode",
               samples[VALID], errors[VALID]);
      $display("CHECKED     host_sof       %6d samples  %4d errors  known and 0",
               samples[SOF], errors[SOF]);
      $display("CHECKED     host_data      %6d samples  %4d errors  known in func, 0 in bist mode",
               samples[DATA], errors[DATA]);
      $display("CHECKED     spi_miso       %6d samples  %4d errors  z while spi_cs_n is high, known while low, 0 outside read data",
               samples[MISO], errors[MISO]);
      $display("CHECKED     spi_miso read  %6d reads    %4d errors  reset values of the registers",
               samples[REGISTERS], errors[REGISTERS]);
      $display("NOT CHECKED spi_miso       %6d samples  while spi_cs_n floats, because the pad enable follows it",
               miso_skipped);
      $display("NOT CHECKED host_data value in func mode, because it is not specified while host_valid is low");
      $display("NOT CHECKED every output in shift and capture, where the pins carry scan data");
      if (total == 0 && complete) begin
        $display("RESET PASS");
      end else begin
        $display("RESET FAIL %0d errors", total);
      end
    end
  endtask

endmodule
