// ============================================================================
// shift_tb.sv
// Scan shift flush through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS     = 16;
  localparam int WINDOWS    = 3;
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

  bit clock_running;

  initial begin
    core_clk = 1'b0;
    wait (clock_running);
    forever begin
      #(PAD_PERIOD / 2.0);
      core_clk = 1'b1;
      #(PAD_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  int length [CHAINS];
  int window_cycles [WINDOWS];
  int seed;
  int longest;
  bit settings_bad;

  initial begin
    longest      = 0;
    settings_bad = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL no length given for chain %0d", chain);
        settings_bad = 1;
      end else if (length[chain] < 4 || length[chain] > MAX_LENGTH) begin
        $display("FAIL chain %0d length %0d out of range", chain, length[chain]);
        settings_bad = 1;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    window_cycles[0] = 3 * longest;
    void'($value$plusargs("cycles=%d", window_cycles[0]));
    window_cycles[1] = longest + 40;
    window_cycles[2] = longest + 40;
    if (window_cycles[0] < longest + 16 || window_cycles[0] > MAX_CYCLES) begin
      $display("FAIL %0d shift cycles do not flush a chain of %0d", window_cycles[0], longest);
      settings_bad = 1;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  logic [CHAINS-1:0] scan_in  [MAX_CYCLES];
  logic [CHAINS-1:0] scan_out [MAX_CYCLES];
  int                checked;
  int                errors;
  int                phase_errors;
  int                chain_errors [CHAINS];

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

  function automatic void phase_error(int window, int edge_index, string text);
    phase_errors++;
    if (phase_errors <= 8) begin
      $display("ERROR window %0d pad edge %0d: %s", window, edge_index, text);
    end
  endfunction

  // One pad edge of a shift window. Edge k after the start belongs to group
  // k mod 4, so host_sof must be high in the high phase of group 0 edges
  // only. The scan-out is read and the scan-in changed 5 ns after the edge.
  task automatic shift_edge(int window, int edge_index, bit read_out, int cycle, bit next_in);
    @(posedge core_clk);
    #1.0;
    if (host_sof !== (edge_index % 4 == 0)) begin
      phase_error(window, edge_index, $sformatf("host_sof %b in the high phase, expected %b",
                                                host_sof, edge_index % 4 == 0));
    end
    #(PAD_PERIOD / 2.0 - 1.0);
    if (read_out) begin
      scan_out[cycle] = host_data;
    end
    if (next_in) begin
      scan_in[cycle + 1] = pattern(cycle + 1);
      drive_scan_in(scan_in[cycle + 1]);
    end
    #1.0;
    if (host_sof !== 1'b0) begin
      phase_error(window, edge_index, $sformatf("host_sof %b in the low phase", host_sof));
    end
  endtask

  // A bit taken by group 3 in cycle n leaves at group 0 in cycle n + L - 1
  task automatic check_window(int window, int cycles);
    int window_errors [CHAINS];
    int window_checked [CHAINS];
    int first_cycle [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      window_errors[chain]  = 0;
      window_checked[chain] = 0;
      first_cycle[chain]    = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = scan_in[cycle - length[chain] + 1][chain];
        window_checked[chain]++;
        if (scan_out[cycle][chain] !== expected) begin
          window_errors[chain]++;
          if (first_cycle[chain] < 0) begin
            first_cycle[chain] = cycle;
          end
        end
      end
      checked += window_checked[chain];
      errors  += window_errors[chain];
      chain_errors[chain] += window_errors[chain];
      if (window_errors[chain] > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong in window %0d, first at shift cycle %0d",
                 chain, window_errors[chain], window_checked[chain], window, first_cycle[chain]);
      end
    end
  endtask

  // Shift cycles of one window, then extra pad edges that leave the phase
  // counter away from 0 for the next window
  task automatic shift_window(int window, int cycles, int extra_edges);
    scan_in[0] = pattern(0);
    drive_scan_in(scan_in[0]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int step = 0; step < 4; step++) begin
        shift_edge(window, 4 * cycle + step, step == 0, cycle, step == 3 && cycle + 1 < cycles);
      end
    end
    for (int step = 0; step < extra_edges; step++) begin
      shift_edge(window, 4 * cycles + step, 0, 0, 0);
    end
    check_window(window, cycles);
  endtask

  initial begin
    int unused;
    checked      = 0;
    errors       = 0;
    phase_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
    end
    #0.1;
    if (settings_bad) begin
      $display("SHIFT FAIL");
      $finish;
    end
    unused = $urandom(seed);

    // Reset in test mode, then a few capture edges with every group open.
    // The cell models reset on an edge only, so rst_n falls after time zero.
    test_mode   = 1'b1;
    scan_enable = 1'b0;
    rst_n       = 1'b1;
    drive_scan_in('0);
    #1.0;
    rst_n = 1'b0;
    #(3 * PAD_PERIOD);
    rst_n = 1'b1;
    clock_running = 1'b1;
    repeat (5) @(posedge core_clk);

    // Window 0: scan_enable rises while the pad clock is high, so the next
    // pad edge is the first of the shift
    #2.0;
    scan_enable = 1'b1;
    shift_window(0, window_cycles[0], 2);

    // Window 1: three capture edges, then scan_enable rises again and must
    // find the phase counter cleared
    #2.0;
    scan_enable = 1'b0;
    repeat (3) @(posedge core_clk);
    #2.0;
    scan_enable = 1'b1;
    shift_window(1, window_cycles[1], 1);

    // Window 2: a pulse on rst_n in the low phase, with scan_enable held
    // high, also clears the phase counter
    #1.0;
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;
    shift_window(2, window_cycles[2], 0);
    #(PAD_PERIOD);

    if (phase_errors > 0) begin
      $display("FAIL phase: %0d pad edges with host_sof out of step with the first edge of a window", phase_errors);
    end
    $display("FIGURE windows %0d", WINDOWS);
    $display("FIGURE shift_cycles %0d", window_cycles[0] + window_cycles[1] + window_cycles[2]);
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
