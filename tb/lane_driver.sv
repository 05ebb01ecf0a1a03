// ============================================================================
// lane_driver.sv
// Transceiver lane model sending scheduled packets
// ============================================================================

`timescale 1ns / 1ps

module lane_driver
  import bench_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic       board_clk,
  input  longint     board_edge,
  output logic [3:0] data,
  output logic       frame
);

  // Packets wait here in start order; started ones go to the model
  lane_packet jobs[$];
  lane_packet started[$];
  lane_packet active;
  longint     busy_until;
  int         errors;

  // Scan-in fill, driven by the bench in shift
  bit         fill_mode;
  logic [3:0] fill_value;

  // Lane pins change 10 ns after the board edge, inside the input window
  localparam realtime DRIVE_DELAY = 10.0;

  function automatic void schedule(lane_packet packet);
    if (packet.start_edge <= busy_until) begin
      errors++;
      $display("BENCH FAIL %0t lane %0d: packet at edge %0d overlaps the one before (busy until edge %0d)",
               $realtime, LANE, packet.start_edge, busy_until);
    end
    busy_until = packet.start_edge + packet.nibbles();
    jobs.push_back(packet);
  endfunction

  function automatic longint free_edge();
    return busy_until + 1;
  endfunction

  function automatic bit idle();
    return (jobs.size() == 0) && (active == null);
  endfunction

  initial begin
    data       = 4'h0;
    frame      = 1'b0;
    active     = null;
    busy_until = 0;
    errors     = 0;
    fill_mode  = 0;
    fill_value = 4'h0;
  end

  // Edge e has just passed: set the pins that edge e + 1 samples
  always @(posedge board_clk) begin
    longint next_edge;
    #(DRIVE_DELAY);
    next_edge = board_edge + 1;
    if (active != null && next_edge >= active.start_edge + active.nibbles()) begin
      active = null;
    end
    if (active == null && jobs.size() > 0 && jobs[0].start_edge == next_edge) begin
      active = jobs.pop_front();
      started.push_back(active);
    end else if (active == null && jobs.size() > 0 && jobs[0].start_edge < next_edge) begin
      errors++;
      $display("BENCH FAIL %0t lane %0d: packet scheduled at edge %0d missed its start", $realtime, LANE, jobs[0].start_edge);
      void'(jobs.pop_front());
    end
    if (fill_mode) begin
      frame = 1'b0;
      data  = fill_value;
    end else if (active != null) begin
      frame = 1'b1;
      data  = active.nibble(int'(next_edge - active.start_edge));
    end else begin
      frame = 1'b0;
      data  = 4'($urandom());
    end
  end

endmodule
