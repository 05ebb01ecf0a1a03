// ============================================================================
// shift_tb.sv
// Scan shift flush through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_CYCLES = 4096;

  localparam realtime PAD_PERIOD = 10.0;

  // ==========================================================================
  // Chip pins
  // ==========================================================================

  logic [3:0]  lane_data [4];
  logic [15:0] host_data;
  logic        host_sof;
  logic        host_valid;
  logic        spi_miso;
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_enable;

  bologna dut (
    .lane0_data  (lane_data[0]),
    .lane0_frame (1'b0),
    .lane1_data  (lane_data[1]),
    .lane1_frame (1'b0),
    .lane2_data  (lane_data[2]),
    .lane2_frame (1'b0),
    .lane3_data  (lane_data[3]),
    .lane3_frame (1'b0),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_sof    (host_sof),
    .host_ready  (1'b0),
    .core_clk    (core_clk),
    .board_clk   (1'b0),
    .rst_n       (rst_n),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b0),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .bist_mode   (1'b0)
  );

  // ==========================================================================
  // Pad clock, 100 MHz
  // ==========================================================================

  bit     clock_running;
  longint edges;

  initial begin
    core_clk = 1'b0;
    edges    = 0;
    wait (clock_running);
    forever begin
      #(PAD_PERIOD / 2.0);
      core_clk = 1'b1;
      edges++;
      #(PAD_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  int length [CHAINS];
  int cycles;
  int seed;
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SHIFT FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 4 || length[chain] > MAX_LENGTH) begin
        $display("SHIFT FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 3 * longest;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < longest + 16 || cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL %0d shift cycles do not flush a chain of %0d", cycles, longest);
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  logic [CHAINS-1:0] scan_in  [MAX_CYCLES];
  logic [CHAINS-1:0] scan_out [MAX_CYCLES];
  int                errors;
  int                checked;
  int                phase_errors;

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    logic [CHAINS-1:0] bits;
    // Walking one, then walking zero, then random fill
    if (cycle < CHAINS) begin
      bits = CHAINS'(1) << cycle;
    end else if (cycle < 2 * CHAINS) begin
      bits = ~(CHAINS'(1) << (cycle - CHAINS));
    end else begin
      bits = CHAINS'($urandom());
    end
    return bits;
  endfunction

  task automatic drive_scan_in(logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lane_data[chain / 4][chain % 4] = bits[chain];
    end
  endtask

  // Pad edge k after scan_enable rises belongs to group k mod 4, and only
  // the group 0 edges may show on host_sof.
  task automatic check_phase(int edge_index);
    logic expected;
    #1.0;
    expected = (edge_index % 4 == 0);
    if (host_sof !== expected) begin
      phase_errors++;
      if (phase_errors <= 5) begin
        $display("ERROR pad edge %0d after scan_enable: host_sof %b during the high phase, expected %b",
                 edge_index, host_sof, expected);
      end
    end
    #(PAD_PERIOD / 2.0);
    if (host_sof !== 1'b0) begin
      phase_errors++;
      if (phase_errors <= 5) begin
        $display("ERROR pad edge %0d after scan_enable: host_sof %b during the low phase", edge_index, host_sof);
      end
    end
  endtask

  initial begin
    int unused;
    errors       = 0;
    checked      = 0;
    phase_errors = 0;
    unused       = $urandom(seed);

    // Reset in test mode, then a few capture edges with every group open
    test_mode   = 1'b1;
    scan_enable = 1'b0;
    rst_n       = 1'b0;
    drive_scan_in('0);
    #(3 * PAD_PERIOD);
    rst_n = 1'b1;
    clock_running = 1'b1;
    repeat (5) @(posedge core_clk);

    // scan_enable rises while the pad clock is high, so the next pad edge
    // is the first of the shift
    #2.0;
    scan_enable = 1'b1;
    drive_scan_in(pattern(0));
    scan_in[0] = pattern(0);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int step = 0; step < 4; step++) begin
        @(posedge core_clk);
        if (step == 0) begin
          // Group 0 has launched: the chain ends are on host_data now, and
          // the next scan-in bits go out for group 3 at step 3.
          fork
            check_phase(4 * cycle);
          join_none
          #(PAD_PERIOD / 2.0);
          scan_out[cycle] = host_data;
          if (cycle + 1 < cycles) begin
            scan_in[cycle + 1] = pattern(cycle + 1);
          end
        end else begin
          fork
            check_phase(4 * cycle + step);
          join_none
          if (step == 3) begin
            #(PAD_PERIOD / 2.0);
            if (cycle + 1 < cycles) begin
              drive_scan_in(scan_in[cycle + 1]);
            end
          end
        end
      end
    end
    #(PAD_PERIOD);

    // A bit taken by group 3 in cycle n leaves at group 0 in cycle n + L - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = scan_in[cycle - length[chain] + 1][chain];
        checked++;
        if (scan_out[cycle][chain] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR chain %0d shift cycle %0d: host_data %b, expected %b",
                     chain, cycle, scan_out[cycle][chain], expected);
          end
        end
      end
    end

    $display("FIGURE shift_cycles %0d", cycles);
    $display("FIGURE bits_checked %0d", checked);
    $display("FIGURE bit_errors %0d", errors);
    $display("FIGURE phase_errors %0d", phase_errors);
    if (errors == 0 && phase_errors == 0 && checked > 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

endmodule
