`timescale 1ns / 1ps
// MAC model and scoreboard for one port
module egr_mac_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);
  import egr_ref_model::*;
  import egr_bench_pkg::*;

  localparam int UNDERRUN_MARGIN = 16;
  localparam int RESET_GRACE = 8;

  bit judging;
  int reset_low;
  logic last_low_valid;
  bit in_frame;
  bit held;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  egr_frame current;
  egr_expect candidates [$];
  bit matching [$];
  bit mismatch_reported;
  byte unsigned received [$];
  longint taken [$];
  bit ready_high_throughout;
  bit previous_start_clear;
  longint previous_tlast;
  real pace_bucket;
  int pattern_index;
  int pattern_phase;
  int pattern_cycles;
  int pause_left;
  int trace_port;

  initial begin
    judging = 0;
    reset_low = 0;
    last_low_valid = 0;
    in_frame = 0;
    held = 0;
    current = null;
    mismatch_reported = 0;
    ready_high_throughout = 1;
    previous_tlast = 0;
    previous_start_clear = 0;
    pace_bucket = 0.0;
    pattern_index = 0;
    pattern_phase = 0;
    pattern_cycles = 0;
    pause_left = 0;
    tready = 0;
    if (!$value$plusargs("trace_port=%d", trace_port))
      trace_port = -1;
  end

  // Pattern i of all non-zero ready patterns with a period of 1 to 8
  function automatic void pattern_of(int index, output int period, output int bits);
    int base;
    base = 0;
    for (int length = 1; length <= 8; length++) begin
      if (index < base + (1 << length) - 1) begin
        period = length;
        bits = index - base + 1;
        return;
      end
      base += (1 << length) - 1;
    end
    period = 1;
    bits = 1;
  endfunction

  function automatic bit decide_ready();
    int period;
    int bits;
    bit value;
    if (pause_left > 0) begin
      pause_left--;
      return 0;
    end
    case (ready_mode[PORT])
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return $urandom_range(99) < ready_percent[PORT];
      READY_PACED: begin
        pace_bucket += 25.0 * period_ns;
        if (pace_bucket > 32.0)
          pace_bucket = 32.0;
        return pace_bucket > 0.0;
      end
      READY_PATTERNS: begin
        if (pattern_index != pattern_first[PORT] && pattern_cycles == 0) begin
          pattern_index = pattern_first[PORT];
          pattern_phase = 0;
        end
        pattern_of(pattern_index, period, bits);
        value = bits[pattern_phase % period];
        pattern_phase++;
        pattern_cycles++;
        if (pattern_cycles >= pattern_dwell[PORT] && pattern_phase % period == 0) begin
          pattern_cycles = 0;
          pattern_phase = 0;
          pattern_index += pattern_step[PORT];
          pattern_first[PORT] = pattern_index;
          if (pattern_index >= 510)
            ready_mode[PORT] = READY_HIGH;
        end
        return value;
      end
      default: return 1;
    endcase
  endfunction

  // Link beat edge of the sources of output beat b
  function automatic longint source_edge(egr_frame frame, egr_expect expect_value, int out_beat);
    int high;
    int source;
    high = 32 * out_beat + 31;
    if (high > expect_value.bytes.size() - 1)
      high = expect_value.bytes.size() - 1;
    source = expect_value.source_byte(high);
    if (source < 0)
      return frame.capture[frame.beats() - 1];
    return frame.capture[source / 32];
  endfunction

  function automatic void start_frame();
    longint first_capture;
    int header_last;
    int count;
    in_frame = 1;
    mismatch_reported = 0;
    received.delete();
    taken.delete();
    candidates.delete();
    matching.delete();
    ready_high_throughout = 1;
    mac_busy[PORT] = 1;
    if (expect_queue[PORT].size() == 0) begin
      current = null;
      fail($sformatf("port %0d: MAC frame presented with no frame sent on the link", PORT));
      return;
    end
    current = expect_queue[PORT].pop_front();
    current.presented = cycle;
    first_capture = current.capture[0];

    // Whole old or whole new configuration
    while (history_value[PORT].size() > 1 && history_end[PORT][1] + 16 < first_capture) begin
      void'(history_value[PORT].pop_front());
      void'(history_start[PORT].pop_front());
      void'(history_end[PORT].pop_front());
    end
    count = history_value[PORT].size();
    for (int k = count - 1; k >= 0; k--) begin
      if (history_start[PORT][k] <= cycle) begin
        candidates.push_back(process_frame(current.data, current.meta, history_value[PORT][k]));
        matching.push_back(1);
      end
    end
    if (candidates.size() == 0)
      fail($sformatf("port %0d: no configuration for frame %0d", PORT, current.id));

    // A frame starts only once its header cell has landed
    header_last = current.beats() < 8 ? current.beats() - 1 : 7;
    if (current.capture[header_last] == NEVER || cycle <= current.capture[header_last])
      fail($sformatf("port %0d frame %0d (%0d link bytes%s): first beat presented by edge %0d, before the header cell's last beat was captured%s",
                     PORT, current.id, current.data.size(), current.note == "" ? "" : {", ", current.note}, cycle,
                     current.capture[header_last] == NEVER ? "" : $sformatf(" at edge %0d", current.capture[header_last])));

    // Latency figures come from header cells sent at one beat a cycle
    if (current.capture[header_last] != NEVER && current.capture[header_last] - current.capture[0] == header_last) begin
      current.latency = int'(cycle - current.capture[header_last] + 1);
      latency_frames[PORT]++;
      if (current.latency > latency_max[PORT])
        latency_max[PORT] = current.latency;
      if (current.latency < latency_min[PORT])
        latency_min[PORT] = current.latency;
    end
    if (current.pause_after == 0)
      pause_left = current.pause_cycles;
  endfunction

  function automatic string beat_bytes();
    string text;
    text = "";
    for (int i = 0; i < 32; i++)
      text = {text, $sformatf("%02x", tdata[8 * i +: 8])};
    return text;
  endfunction

  function automatic void compare_beat(int index, int count, bit may_be_stomp);
    int offset;
    bit any;
    if (current == null || may_be_stomp)
      return;
    offset = 32 * index;
    any = 0;
    foreach (candidates[c]) begin
      if (matching[c]) begin
        int content;
        content = candidates[c].bytes.size() - 4;
        if (offset + count > candidates[c].bytes.size())
          matching[c] = 0;
        for (int i = 0; i < count && matching[c]; i++)
          if (offset + i < content && received[offset + i] != candidates[c].bytes[offset + i])
            matching[c] = 0;
      end
      any |= matching[c];
    end
    if (!any && !mismatch_reported) begin
      int first;
      first = -1;
      for (int i = 0; i < count && first < 0; i++)
        if (offset + i >= candidates[0].bytes.size() || received[offset + i] != candidates[0].bytes[offset + i])
          first = offset + i;
      mismatch_reported = 1;
      fail($sformatf("port %0d frame %0d (%0d link bytes, meta %06x%s): beat %0d byte %0d expected %s seen %s",
                     PORT, current.id, current.data.size(), current.meta, current.note == "" ? "" : {", ", current.note},
                     index, first, hex_bytes(candidates[0].bytes, offset, 32), beat_bytes()));
    end
  endfunction

  function automatic bit tail_equals(int start, bit [31:0] value);
    for (int i = 0; i < 4; i++)
      if (received[start + i] != value[8 * i +: 8])
        return 0;
    return 1;
  endfunction

  function automatic bit prefix_equals(egr_expect expect_value, int count);
    if (count > expect_value.bytes.size())
      return 0;
    for (int i = 0; i < count; i++)
      if (received[i] != expect_value.bytes[i])
        return 0;
    return 1;
  endfunction

  function automatic bit [31:0] received_crc(int count);
    byte unsigned sent [];
    sent = new[count];
    for (int i = 0; i < count; i++)
      sent[i] = received[i];
    return crc32(sent, count);
  endfunction

  // Outcome of a frame whose tlast beat was taken
  function automatic void finish_frame(bit [31:0] last_keep);
    int length;
    int beats;
    int normal_beats;
    int chosen;
    bit good;
    bit error_stomp;
    bit underrun;
    bit either;
    egr_expect expect_value;
    string where;

    length = received.size();
    beats = taken.size();
    in_frame = 0;
    mac_busy[PORT] = 0;
    frames_done[PORT]++;
    previous_tlast = taken[beats - 1];
    if (current == null)
      return;
    where = $sformatf("port %0d frame %0d (%0d link bytes, meta %06x, err %0d%s)", PORT, current.id,
                      current.data.size(), current.meta, current.err, current.note == "" ? "" : {", ", current.note});

    good = 0;
    error_stomp = 0;
    underrun = 0;
    either = 0;
    chosen = -1;
    foreach (candidates[c]) begin
      if (chosen < 0) begin
        int size;
        expect_value = candidates[c];
        size = expect_value.bytes.size();
        if (length == size && prefix_equals(expect_value, size - 4)) begin
          if (tail_equals(size - 4, expect_value.fcs)) begin
            good = 1;
            chosen = c;
          end else if (tail_equals(size - 4, expect_value.fcs ^ STOMP_MASK)) begin
            chosen = c;
            if (current.err && last_keep == 32'h0000_000F && beats >= 2)
              either = 1;
            else if (current.err)
              error_stomp = 1;
            else if (last_keep == 32'h0000_000F && beats >= 2)
              underrun = 1;
            else
              fail($sformatf("%s: stomped FCS with neither an ingress error nor a four-byte ending", where));
          end
        end else if (last_keep == 32'h0000_000F && beats >= 2 && length - 4 < size
                     && prefix_equals(expect_value, length - 4)
                     && tail_equals(length - 4, received_crc(length - 4) ^ STOMP_MASK)) begin
          underrun = 1;
          chosen = c;
        end
      end
    end
    if (chosen < 0) begin
      if (!mismatch_reported && candidates.size() > 0) begin
        expect_value = candidates[0];
        fail($sformatf("%s: MAC frame of %0d bytes matches no outcome, expected %0d bytes ending %s, seen ending %s",
                       where, length, expect_value.bytes.size(),
                       hex_bytes(expect_value.bytes, expect_value.bytes.size() - 8, 8),
                       $sformatf("%016x", {received[length - 8], received[length - 7], received[length - 6],
                                           received[length - 5], received[length - 4], received[length - 3],
                                           received[length - 2], received[length - 1]})));
      end
      return;
    end
    expect_value = candidates[chosen];
    if (good && current.err)
      fail($sformatf("%s: ingress error frame ended with a good FCS", where));

    // Underrun bounds
    if (underrun || either) begin
      int j;
      longint source;
      j = beats - 2;
      source = source_edge(current, expect_value, j + 1);
      stomps_seen[PORT]++;
      if (32 * (j + 1) > expect_value.bytes.size() - 4)
        fail($sformatf("%s: underrun stomp after beat %0d, which carried FCS bytes", where, j));
      if (either && source > taken[j]) begin
        either = 0;
        underrun = 1;
      end
      if (source <= taken[j] - UNDERRUN_MARGIN) begin
        if (either) begin
          either = 0;
          error_stomp = 1;
        end else begin
          fail($sformatf("%s: underrun stomp after beat %0d taken at edge %0d, but the next beat's sources were captured by edge %0d",
                         where, j, taken[j], source));
        end
      end else if (underrun && current.full_rate() && ready_high_throughout && previous_start_clear) begin
        fail($sformatf("%s: underrun stomp after beat %0d on a frame sent at full rate with ready held high", where, j));
      end
      if (!error_stomp)
        $display("bench: %s stomped after beat %0d (MAC edge %0d, source edge %0d)", where, j, taken[j], source);
    end
    normal_beats = (underrun || either) ? beats - 1 : beats;
    for (int i = 0; i + 1 < normal_beats; i++) begin
      longint source;
      source = source_edge(current, expect_value, i + 1);
      if (source > taken[i]) begin
        fail($sformatf("%s: beat %0d sent although its source was captured at edge %0d after beat %0d was taken at %0d",
                       where, i + 1, source, i, taken[i]));
        break;
      end
    end

    if (good) begin
      good_frames[PORT]++;
      good_bytes[PORT] += length;
    end else if (underrun) begin
      underrun_frames[PORT]++;
    end else if (either) begin
      either_frames[PORT]++;
    end else begin
      error_frames[PORT]++;
    end
    if (current.segment >= 0) begin
      int k;
      k = current.segment;
      if (segment_first[PORT][k] == NEVER)
        segment_first[PORT][k] = taken[0];
      segment_last[PORT][k] = taken[beats - 1];
      segment_bytes[PORT][k] += length + 20;
      segment_frames[PORT][k]++;
    end
  endfunction

  always @(negedge clk) begin
    bit ready_next;
    bit valid;
    int count;

    // Reset: judge nothing before the first one has acted
    if (rst_n !== 1'b1) begin
      reset_low++;
      last_low_valid = tvalid;
    end else if (reset_low > 0) begin
      if (last_low_valid !== 1'b0)
        fail($sformatf("port %0d: mac_tvalid not low at the end of a reset", PORT));
      expect_queue[PORT].delete();
      clear_outcomes(PORT);
      in_frame = 0;
      held = 0;
      current = null;
      pause_left = 0;
      mac_busy[PORT] = 0;
      previous_tlast = 0;
      judging = 1;
      reset_low = 0;
    end

    if (!judging || reset_low > RESET_GRACE) begin
      in_frame = 0;
      held = 0;
      mac_busy[PORT] = 0;
      tready <= judging ? 1'b0 : 1'($urandom());
    end else begin
      if (tvalid !== 1'b0 && tvalid !== 1'b1)
        fail($sformatf("port %0d: mac_tvalid unknown", PORT));
      valid = tvalid === 1'b1;

      // AXI4-Stream rules
      if (held && !valid) begin
        if (reset_low == 0)
          fail($sformatf("port %0d: tvalid fell before the beat was taken", PORT));
        in_frame = 0;
      end else if (held && (tdata !== held_data || tkeep !== held_keep || tlast !== held_last)) begin
        fail($sformatf("port %0d: beat changed while waiting for tready", PORT));
      end else if (in_frame && !valid) begin
        if (reset_low == 0)
          fail($sformatf("port %0d: tvalid low in mid-frame", PORT));
        in_frame = 0;
      end
      held = 0;

      if (valid) begin
        if (!in_frame) begin
          start_frame();
          previous_start_clear = 0;
          if (current != null)
            previous_start_clear = previous_tlast < current.capture[0];
        end
        if (!tlast && tkeep !== 32'hFFFF_FFFF)
          fail($sformatf("port %0d: tkeep %08x on a beat that is not the last", PORT, tkeep));
        count = 0;
        while (count < 32 && tkeep[count] === 1'b1)
          count++;
        if (count == 0 || (count < 32 && (tkeep >> count) != 0))
          fail($sformatf("port %0d: tkeep %08x is not contiguous from bit 0", PORT, tkeep));
        for (int i = count; i < 32; i++)
          if (tdata[8 * i +: 8] !== 8'h00) begin
            fail($sformatf("port %0d: byte %0d with tkeep low is %02x, not zero", PORT, i, tdata[8 * i +: 8]));
            break;
          end
      end

      ready_next = decide_ready();
      if (current != null && in_frame) begin
        if (current.pause_after > 0 && taken.size() == current.pause_after && pause_left == 0
            && current.pause_cycles > 0) begin
          pause_left = current.pause_cycles - 1;
          current.pause_cycles = 0;
          ready_next = 0;
        end
      end
      if (reset_low > 0)
        ready_next = ready_next & 1'($urandom());
      tready <= ready_next;

      if (trace_port == PORT)
        $display("bench: trace port %0d cycle %0d tvalid %b tready %b tlast %b tkeep %08x beat %0d mode %0d data %s",
                 PORT, cycle, tvalid, ready_next, tlast, tkeep, taken.size(), ready_mode[PORT], beat_bytes());
      if (valid && in_frame) begin
        if (!ready_next) begin
          held = 1;
          held_data = tdata;
          held_keep = tkeep;
          held_last = tlast;
          ready_high_throughout = 0;
        end else begin
          int index;
          index = taken.size();
          taken.push_back(cycle + 1);
          for (int i = 0; i < count; i++)
            received.push_back(tdata[8 * i +: 8]);
          if (ready_mode[PORT] == READY_PACED)
            pace_bucket -= real'(count + (tlast ? 20 : 0));
          compare_beat(index, count, tlast && tkeep == 32'h0000_000F);
          if (tlast)
            finish_frame(tkeep);
        end
      end
    end
  end

endmodule
