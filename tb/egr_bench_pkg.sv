`timescale 1ns / 1ps
// Frames, shared queues and checks of the egress pipe testbench
package egr_bench_pkg;
  import egr_ref_model::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int PORTS = 8;
  localparam int CREDITS = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int SEGMENTS = 4;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_PACED,
    READY_PATTERNS
  } ready_mode_t;

  // One frame on a link, with what the testbench learns while sending and receiving it
  class egr_frame;
    int id;
    int port;
    byte unsigned data[];
    bit [22:0] meta;
    bit err;
    int gap_before[];        // idle link cycles ahead of each beat
    bit ignore_credits;      // sent without credits, so the port must drop it
    bit expect_drop;
    int pause_after;         // MAC lowers ready after this many beats of the frame, or -1
    int pause_cycles;
    int segment;             // workload segment whose rate the frame counts in, or -1
    string note;
    longint capture[];       // edge that captured each link beat
    longint presented;
    int latency;

    function new(int frame_port, int length);
      port = frame_port;
      data = new[length];
      gap_before = new[(length + 31) / 32];
      capture = new[(length + 31) / 32];
      foreach (capture[i])
        capture[i] = NEVER;
      foreach (gap_before[i])
        gap_before[i] = 0;
      meta = 0;
      err = 0;
      ignore_credits = 0;
      expect_drop = 0;
      pause_after = -1;
      pause_cycles = 0;
      segment = -1;
      presented = NEVER;
      latency = -1;
      note = "";
    endfunction

    function int beats();
      return (data.size() + 31) / 32;
    endfunction

    function bit full_rate();
      for (int i = 1; i < capture.size(); i++)
        if (capture[i] != capture[i - 1] + 1)
          return 0;
      return 1;
    endfunction
  endclass

  // Clock, reset and error state
  longint cycle;
  real period_ns;
  longint reset_rise_edge;
  int errors;
  int next_frame_id;

  egr_frame tx_queue [PORTS][$];
  egr_frame expect_queue [PORTS][$];

  // MAC behaviour
  ready_mode_t ready_mode [PORTS];
  int ready_percent [PORTS];
  int pattern_first [PORTS];
  int pattern_step [PORTS];
  int pattern_dwell [PORTS];

  // Outcomes since the last core reset
  longint good_frames [PORTS];
  longint good_bytes [PORTS];
  longint underrun_frames [PORTS];
  longint error_frames [PORTS];
  longint either_frames [PORTS];     // stomped where an underrun and an ingress error look the same
  longint frames_done [PORTS];
  longint stomps_seen [PORTS];
  longint cells_sent [PORTS];
  longint credits_seen [PORTS];
  int credits_held [PORTS];
  bit link_busy [PORTS];
  bit finish_cut_cell [PORTS];       // after a reset, send the rest of the cell that the reset cut
  bit mac_busy [PORTS];

  // Configuration history, for frames that pass while software changes a port
  egr_config_t history_value [PORTS][$];
  longint history_start [PORTS][$];
  longint history_end [PORTS][$];

  // Line rate and latency measurement
  longint segment_first [PORTS][SEGMENTS];
  longint segment_last [PORTS][SEGMENTS];
  longint segment_bytes [PORTS][SEGMENTS];
  longint segment_frames [PORTS][SEGMENTS];
  int latency_max [PORTS];
  int latency_min [PORTS];
  int latency_frames [PORTS];

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void clear_outcomes(int port);
    good_frames[port] = 0;
    good_bytes[port] = 0;
    underrun_frames[port] = 0;
    error_frames[port] = 0;
    either_frames[port] = 0;
  endfunction

  function automatic void reset_history(int port, egr_config_t value);
    history_value[port].delete();
    history_start[port].delete();
    history_end[port].delete();
    history_value[port].push_back(value);
    history_start[port].push_back(0);
    history_end[port].push_back(0);
  endfunction

  function automatic void add_history(int port, egr_config_t value, longint start_edge, longint end_edge);
    history_value[port].push_back(value);
    history_start[port].push_back(start_edge);
    history_end[port].push_back(end_edge);
  endfunction

  function automatic void bench_init(real period);
    cycle = 0;
    period_ns = period;
    reset_rise_edge = NEVER;
    errors = 0;
    next_frame_id = 0;
    for (int p = 0; p < PORTS; p++) begin
      tx_queue[p].delete();
      expect_queue[p].delete();
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      pattern_first[p] = 0;
      pattern_step[p] = 1;
      pattern_dwell[p] = 32;
      clear_outcomes(p);
      frames_done[p] = 0;
      stomps_seen[p] = 0;
      cells_sent[p] = 0;
      credits_seen[p] = 0;
      credits_held[p] = 0;
      link_busy[p] = 0;
      finish_cut_cell[p] = 0;
      mac_busy[p] = 0;
      for (int k = 0; k < SEGMENTS; k++) begin
        segment_first[p][k] = NEVER;
        segment_last[p][k] = 0;
        segment_bytes[p][k] = 0;
        segment_frames[p][k] = 0;
      end
      latency_max[p] = 0;
      latency_min[p] = 1 << 30;
      latency_frames[p] = 0;
      history_value[p].delete();
      history_start[p].delete();
      history_end[p].delete();
    end
  endfunction

  function automatic string hex_bytes(input byte unsigned data[], input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

endpackage
