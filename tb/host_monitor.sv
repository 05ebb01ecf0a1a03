// ============================================================================
// host_monitor.sv
// Host port model: ready patterns, frame collection, handshake checks
// ============================================================================

`timescale 1ns / 1ps

module host_monitor
  import bench_pkg::*;
(
  input  logic        board_clk,
  input  longint      board_edge,
  input  logic [15:0] host_data,
  input  logic        host_valid,
  input  logic        host_sof,
  output logic        host_ready
);

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // Controls set by the bench
  int  ready_mode;
  int  ready_percent;
  bit  checking;
  bit  frames_on;
  bit  idle_required;
  bit  reset_pending;
  int  max_words;
  int  cut_count;

  // Results
  frame_record done[$];
  frame_record current;
  int          errors;
  longint      ready_low_edge;

  // Samples of the pins for the edge about to come
  logic [15:0] sample_data;
  logic        sample_valid;
  logic        sample_sof;
  logic        sample_ready;
  bit          previous_waiting;
  logic [15:0] previous_data;
  logic        previous_sof;
  bit          ready_held;

  // Host ready changes 12 ns after the edge, inside the input window
  localparam realtime READY_DELAY  = 12.0;
  localparam realtime SAMPLE_DELAY = 38.0;

  initial begin
    host_ready       = 1'b0;
    ready_mode       = READY_HIGH;
    ready_percent    = 50;
    checking         = 0;
    frames_on        = 1;
    idle_required    = 0;
    reset_pending    = 0;
    max_words        = 500;
    cut_count        = 0;
    errors           = 0;
    current          = null;
    previous_waiting = 0;
    ready_held       = 0;
    ready_low_edge   = 0;
  end

  function automatic void complain(string message);
    errors++;
    $display("BENCH FAIL %0t host: %s", $realtime, message);
  endfunction

  // A reset reaches the host port: the frame in progress is cut
  function automatic void reset_cut();
    if (current != null) begin
      current.truncated = 1;
      current.last_time = $realtime;
      done.push_back(current);
      current = null;
      cut_count++;
    end
    previous_waiting = 0;
    reset_pending    = 0;
  endfunction

  always @(posedge board_clk) begin
    #(READY_DELAY);
    case (ready_mode)
      READY_LOW: begin
        host_ready = 1'b0;
      end
      READY_HIGH: begin
        host_ready = 1'b1;
      end
      default: begin
        host_ready = (($urandom() % 100) < ready_percent);
      end
    endcase
  end

  // Sample just before the next edge and act as that edge does
  always @(posedge board_clk) begin
    longint this_edge;
    #(SAMPLE_DELAY);
    this_edge    = board_edge + 1;
    sample_data  = host_data;
    sample_valid = host_valid;
    sample_sof   = host_sof;
    sample_ready = host_ready;
    if (checking) begin
      observe(this_edge);
    end else begin
      previous_waiting = 0;
    end
  end

  function automatic void observe(longint this_edge);
    bit transfer;
    if (idle_required && sample_valid !== 1'b0) begin
      complain("host_valid is high while the host port is in reset");
    end
    if (sample_valid !== 1'b0 && sample_valid !== 1'b1) begin
      complain("host_valid is unknown");
    end
    if (!frames_on) begin
      previous_waiting = 0;
      return;
    end

    // A presented half holds until it is taken
    if (previous_waiting && !idle_required && !reset_pending) begin
      if (sample_valid !== 1'b1) begin
        complain("host_valid fell before its half was taken");
      end else if (sample_data !== previous_data || sample_sof !== previous_sof) begin
        complain($sformatf("presented half changed from %04h/%b to %04h/%b before it was taken",
                           previous_data, previous_sof, sample_data, sample_sof));
      end
    end
    if (sample_ready !== 1'b1) begin
      ready_low_edge = this_edge;
    end
    transfer         = (sample_valid === 1'b1) && (sample_ready === 1'b1);
    previous_waiting = (sample_valid === 1'b1) && (sample_ready !== 1'b1);
    previous_data    = sample_data;
    previous_sof     = sample_sof;

    // No gap inside a frame while ready stays high
    if (current != null) begin
      if (sample_ready !== 1'b1) begin
        ready_held = 0;
      end else if (ready_held && sample_valid !== 1'b1 && !reset_pending) begin
        complain($sformatf("gap inside frame of chirp %04h with host_ready high", current.words.size() > 0 ? current.words[0][31:16] : 16'hxxxx));
        ready_held = 0;
      end
    end

    if (!transfer) begin
      return;
    end
    if (sample_sof === 1'b1) begin
      if (current != null) begin
        complain($sformatf("host_sof high inside a frame, after %0d words and %0d halves", current.words.size(), current.half_pending));
        current.truncated = 1;
        done.push_back(current);
      end
      current             = new();
      current.first_cycle = this_edge;
      current.first_time  = $realtime;
      ready_held          = 1;
    end else if (current == null) begin
      complain($sformatf("half %04h transferred outside a frame", sample_data));
      return;
    end
    if (current.half_pending) begin
      current.words.push_back({current.first_half, sample_data});
      current.half_pending = 0;
      if (current.words.size() == 1) begin
        if (current.words[0][15:8] == 8'd0 || 4 * int'(current.words[0][15:8]) + 4 > max_words) begin
          complain($sformatf("frame word 0 %08h gives an impossible length", current.words[0]));
        end
      end
      if (current.words.size() >= 4 * int'(current.words[0][15:8]) + 4) begin
        current.last_cycle = this_edge;
        current.last_time  = $realtime;
        done.push_back(current);
        current = null;
      end
    end else begin
      current.first_half   = sample_data;
      current.half_pending = 1;
    end
  endfunction

endmodule
