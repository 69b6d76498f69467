// Unit testbench of the output side: rewrite, FCS, beat FIFO and MAC transmitter against a byte-level model
module output_tb #(
  parameter int FIFO_DEPTH = 4
);

  // frame under test and what the model expects of it
  class frame_c;
    byte unsigned data[$];
    logic [22:0]  meta;
    bit           err;
    byte unsigned expected[$];
    int           length_out;
    int           op;
    int           rd_cycle[$];
  endclass

  localparam int MAX_FRAMES = 4000;

  // clock and reset
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always begin
    #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic              rd_valid;
  logic [255:0]      rd_data;
  logic              rd_first;
  logic              rd_last;
  logic [4:0]        rd_bytes;
  logic              rd_err;
  logic [22:0]       rd_meta;
  logic              rd_ready;
  logic              cfg_addr_en;
  logic              cfg_ttl_en;
  logic [47:0]       cfg_sa;
  logic [15:0][47:0] cfg_da;
  logic [255:0]      mac_tdata;
  logic [31:0]       mac_tkeep;
  logic              mac_tlast;
  logic              mac_tvalid;
  logic              mac_tready;
  logic              ev_good;
  logic [13:0]       ev_good_bytes;
  logic              ev_underrun;
  logic              ev_error;

  logic              rw_valid;
  logic [255:0]      rw_data;
  logic [5:0]        rw_count;
  logic [4:0]        rw_align;
  logic              rw_absorb;
  logic              rw_first;
  logic              rw_last;
  logic              rw_err;
  logic [31:0]       rw_dterm;
  logic [7:0]        rw_delta_ttl;
  logic [15:0]       rw_delta_sum;
  logic              rw_delta_tagged;
  logic              rw_ready;
  logic              fc_valid;
  logic [255:0]      fc_data;
  logic [5:0]        fc_count;
  logic              fc_last;
  logic              fc_err;
  logic [31:0]       fc_fcs;
  logic              fc_stall;
  logic              head_valid;
  logic [255:0]      head_data;
  logic [5:0]        head_count;
  logic              head_last;
  logic              head_err;
  logic [31:0]       head_fcs;
  logic              head_pop;

  egr_rewrite u_rewrite (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_bytes        (rd_bytes),
    .rd_err          (rd_err),
    .rd_meta         (rd_meta),
    .rd_ready        (rd_ready),
    .cfg_addr_en     (cfg_addr_en),
    .cfg_ttl_en      (cfg_ttl_en),
    .cfg_sa          (cfg_sa),
    .cfg_da          (cfg_da),
    .rw_valid        (rw_valid),
    .rw_data         (rw_data),
    .rw_count        (rw_count),
    .rw_align        (rw_align),
    .rw_absorb       (rw_absorb),
    .rw_first        (rw_first),
    .rw_last         (rw_last),
    .rw_err          (rw_err),
    .rw_dterm        (rw_dterm),
    .rw_delta_ttl    (rw_delta_ttl),
    .rw_delta_sum    (rw_delta_sum),
    .rw_delta_tagged (rw_delta_tagged),
    .rw_ready        (rw_ready)
  );

  egr_fcs u_fcs (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .rw_valid        (rw_valid),
    .rw_data         (rw_data),
    .rw_count        (rw_count),
    .rw_align        (rw_align),
    .rw_absorb       (rw_absorb),
    .rw_first        (rw_first),
    .rw_last         (rw_last),
    .rw_err          (rw_err),
    .rw_dterm        (rw_dterm),
    .rw_delta_ttl    (rw_delta_ttl),
    .rw_delta_sum    (rw_delta_sum),
    .rw_delta_tagged (rw_delta_tagged),
    .rw_ready        (rw_ready),
    .fc_valid        (fc_valid),
    .fc_data         (fc_data),
    .fc_count        (fc_count),
    .fc_last         (fc_last),
    .fc_err          (fc_err),
    .fc_fcs          (fc_fcs),
    .fc_stall        (fc_stall)
  );

  egr_beat_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (fc_valid),
    .in_data     (fc_data),
    .in_count    (fc_count),
    .in_last     (fc_last),
    .in_err      (fc_err),
    .in_fcs      (fc_fcs),
    .in_stall    (fc_stall),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_count  (head_count),
    .head_last   (head_last),
    .head_err    (head_err),
    .head_fcs    (head_fcs),
    .head_pop    (head_pop)
  );

  egr_mac_tx u_mac_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_count    (head_count),
    .head_last     (head_last),
    .head_err      (head_err),
    .head_fcs      (head_fcs),
    .head_pop      (head_pop),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_tvalid    (mac_tvalid),
    .mac_tready    (mac_tready),
    .ev_good       (ev_good),
    .ev_good_bytes (ev_good_bytes),
    .ev_underrun   (ev_underrun),
    .ev_error      (ev_error)
  );

  // reference model
  localparam logic [31:0] STOMP_MASK = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32(input byte unsigned bytes[$]);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      for (int k = 0; k < 8; k++) begin
        if ((state[0] ^ bytes[i][k]) == 1'b1) begin
          state = (state >> 1) ^ 32'hEDB8_8320;
        end else begin
          state = state >> 1;
        end
      end
    end
    return ~state;
  endfunction

  function automatic bit is_tpid(input byte unsigned high, input byte unsigned low);
    return (high == 8'h81 && low == 8'h00) || (high == 8'h88 && low == 8'hA8);
  endfunction

  function automatic void model(frame_c f);
    byte unsigned out[$];
    int           nh;
    int           base;
    int           op;
    bit           ipv4;
    logic [15:0]  sum;
    logic [16:0]  total;
    logic [31:0]  fcs;

    out = f.data;
    nh  = int'(f.meta[3:0]);
    if (cfg_addr_en) begin
      for (int i = 0; i < 6; i++) begin
        out[i]     = cfg_da[nh][8*(5-i) +: 8];
        out[i + 6] = cfg_sa[8*(5-i) +: 8];
      end
    end

    op = 0;
    if (f.meta[21:20] == 2'd1) begin
      op = 1;
      out.insert(12, f.meta[11:4]);
      out.insert(12, f.meta[19:12]);
      out.insert(12, 8'h00);
      out.insert(12, 8'h81);
    end else if (f.meta[21:20] == 2'd2 && is_tpid(out[12], out[13])) begin
      op = 2;
      for (int i = 0; i < 4; i++) begin
        out.delete(12);
      end
    end
    f.op = op;

    ipv4 = 1'b0;
    base = 0;
    if (!is_tpid(out[12], out[13])) begin
      base = 14;
      ipv4 = out[12] == 8'h08 && out[13] == 8'h00 && out[14][7:4] == 4'h4;
    end else if (!is_tpid(out[16], out[17])) begin
      base = 18;
      ipv4 = out[16] == 8'h08 && out[17] == 8'h00 && out[18][7:4] == 4'h4;
    end
    if (ipv4 && f.meta[22] && cfg_ttl_en && out[base + 8] != 8'h00) begin
      out[base + 8] = out[base + 8] - 8'd1;
      sum   = {out[base + 10], out[base + 11]};
      total = {1'b0, ~sum} + 17'h0FEFF;
      sum   = ~(total[15:0] + {15'h0, total[16]});
      out[base + 10] = sum[15:8];
      out[base + 11] = sum[7:0];
    end

    while (out.size() < 60) begin
      out.push_back(8'h00);
    end
    f.length_out = out.size();

    fcs = crc32(out);
    if (f.err) begin
      fcs = fcs ^ STOMP_MASK;
    end
    for (int i = 0; i < 4; i++) begin
      out.push_back(fcs[8*i +: 8]);
    end
    f.expected = out;
  endfunction

  // input byte that output byte index of the outgoing frame comes from, for the underrun bound
  function automatic int source_beat(frame_c f, int index);
    int source;
    if (index >= f.length_out) begin
      return (f.data.size() - 1) / 32;
    end
    source = index;
    if (f.op == 1) begin
      source = (index < 16) ? ((index < 12) ? index : 0) : index - 4;
    end else if (f.op == 2) begin
      source = (index < 12) ? index : index + 4;
    end
    if (source >= f.data.size()) begin
      source = f.data.size() - 1;
    end
    return source / 32;
  endfunction

  // test settings
  string test_name;
  int    seed;
  int    frame_total;
  int    gap_percent;
  int    frame_gap_percent;
  int    ready_mode;
  bit    underrun_allowed;
  int    ready_period;
  int    ready_pattern;

  frame_c frames[$];
  int     sent_frames = 0;
  int     done_frames = 0;
  int     underruns = 0;
  int     errors = 0;
  int     goods = 0;
  int     failures = 0;
  int     worst_underrun_slack = -1000;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    failures++;
  endtask

  function automatic byte unsigned random_byte();
    return 8'($urandom_range(0, 255));
  endfunction

  function automatic frame_c make_frame(input int length, input int op, input bit has_tag, input bit two_tags,
                                        input bit ipv4, input int ttl);
    frame_c f;
    f = new();
    for (int i = 0; i < length; i++) begin
      f.data.push_back(random_byte());
    end
    if (has_tag) begin
      f.data[12] = ($urandom_range(0, 1) == 0) ? 8'h81 : 8'h88;
      f.data[13] = (f.data[12] == 8'h81) ? 8'h00 : 8'hA8;
      if (two_tags) begin
        f.data[16] = 8'h81;
        f.data[17] = 8'h00;
      end
    end else if ($urandom_range(0, 9) == 0) begin
      // near miss of a TPID
      f.data[12] = 8'h81;
      f.data[13] = 8'h01;
    end
    if (ipv4) begin
      int et;
      et = 12;
      if (has_tag) begin
        et = two_tags ? 20 : 16;
      end
      f.data[et]     = 8'h08;
      f.data[et + 1] = 8'h00;
      f.data[et + 2] = 8'h45;
      f.data[et + 10] = 8'(ttl);
      if ($urandom_range(0, 7) == 0) begin
        f.data[et + 12] = 8'hFF;
        f.data[et + 13] = 8'($urandom_range(0, 1) == 0 ? 8'hFF : 8'hFE);
      end
    end
    f.meta = 23'($urandom());
    f.meta[21:20] = 2'(op);
    f.err = $urandom_range(0, 9) == 0;
    return f;
  endfunction

  function automatic frame_c random_frame();
    int length;
    int pick;
    int ttl;
    pick = $urandom_range(0, 99);
    if (pick < 5) begin
      length = $urandom_range(60, 9212);
    end else if (pick < 10) begin
      length = $urandom_range(1000, 2000);
    end else if (pick < 60) begin
      length = $urandom_range(60, 140);
    end else begin
      length = $urandom_range(60, 600);
    end
    pick = $urandom_range(0, 9);
    ttl  = (pick < 3) ? 0 : (pick < 6) ? 1 : $urandom_range(2, 255);
    return make_frame(length, $urandom_range(0, 3), $urandom_range(0, 1), $urandom_range(0, 3) == 0,
                      $urandom_range(0, 2) != 0, ttl);
  endfunction

  // the example frame of the specification
  function automatic frame_c example_frame(input bit err);
    frame_c f;
    f = new();
    for (int i = 0; i < 60; i++) begin
      f.data.push_back(8'(i));
    end
    f.meta = 23'h0;
    f.err  = err;
    return f;
  endfunction

  // stimulus: one beat after the other, with gaps
  int frame_index = 0;
  int beat_index = 0;
  bit reset_seen = 1'b0;
  int idle_left = 0;
  bit link_hold = 1'b0;
  bit late_last = 1'b0;

  task automatic drive_beat();
    frame_c f;
    int     beats;
    f     = frames[frame_index];
    beats = (f.data.size() + 31) / 32;
    for (int i = 0; i < 32; i++) begin
      int index;
      index = 32 * beat_index + i;
      rd_data[8*i +: 8] = (index < f.data.size()) ? f.data[index] : random_byte();
    end
    rd_first = beat_index == 0;
    rd_last  = beat_index == beats - 1;
    rd_bytes = 5'(f.data.size() % 32);
    rd_err   = rd_last ? f.err : 1'($urandom_range(0, 1));
    rd_meta  = rd_first ? f.meta : 23'($urandom());
    rd_valid = 1'b1;
  endtask

  always @(negedge clk) begin
    if (!rst_n && reset_seen) begin
      rd_valid = 1'b0;
      if (beat_index != 0) begin
        frame_index++;
        beat_index = 0;
      end
      idle_left = 1;
    end
    if (rst_n && frame_index < frames.size() && !link_hold) begin
      if (!rd_valid) begin
        if (idle_left > 0) begin
          idle_left--;
        end
        if (idle_left == 0) begin
          drive_beat();
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      frame_c f;
      int     beats;
      int     gap;
      f     = frames[frame_index];
      beats = (f.data.size() + 31) / 32;
      f.rd_cycle.push_back(cycle);
      beat_index++;
      gap = gap_percent;
      if (beat_index == beats) begin
        beat_index = 0;
        frame_index++;
        sent_frames++;
        gap = frame_gap_percent;
      end
      #0.1;
      rd_valid = 1'b0;
      rd_data  = {8{$urandom()}};
      idle_left = 1;
      if (late_last && frame_index % 2 == 0 && frame_index < frames.size()
          && beat_index == (frames[frame_index].data.size() + 31) / 32 - 1) begin
        idle_left = 2 + $urandom_range(0, 12);
      end else if ($urandom_range(0, 99) < gap) begin
        idle_left = 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : $urandom_range(0, 3));
      end else if (frame_index < frames.size() && !link_hold) begin
        drive_beat();
      end
    end
  end

  // MAC ready
  int ready_step = 0;

  always @(negedge clk) begin
    ready_step++;
    case (ready_mode)
      0: mac_tready <= 1'b1;
      1: mac_tready <= $urandom_range(0, 99) < 70;
      2: mac_tready <= ready_pattern[ready_step % ready_period];
      5: ;
      4: begin
        // every pattern of period 2 to 8, each for 120 cycles
        if (ready_step % 120 == 0) begin
          ready_pattern++;
          if (ready_pattern == (1 << ready_period) - 1) begin
            ready_period  = (ready_period == 8) ? 2 : ready_period + 1;
            ready_pattern = 1;
          end
        end
        mac_tready <= ready_pattern[ready_step % ready_period];
      end
      3: begin
        // long stretches either way
        if ($urandom_range(0, 19) == 0) begin
          mac_tready <= !mac_tready;
        end
      end
      default: mac_tready <= $urandom_range(0, 1);
    endcase
  end

  // output checks
  byte unsigned got[$];
  int           got_beats = 0;
  int           beat_cycle[$];
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;
  bit           holding = 1'b0;
  bit           in_frame = 1'b0;
  string        expected_event[$];
  int           frame_starts[$];
  int           expected_bytes[$];

  task automatic finish_frame();
    frame_c f;
    int     n;
    bit     same;
    if (done_frames >= frames.size()) begin
      fail("output frame with no input frame");
      return;
    end
    f    = frames[done_frames];
    n    = got.size();
    same = n == f.expected.size();
    for (int i = 0; same && i < n; i++) begin
      same = got[i] == f.expected[i];
    end
    if (same) begin
      if (f.err) begin
        errors++;
        expected_event.push_back("error");
        expected_bytes.push_back(0);
      end else begin
        goods++;
        expected_event.push_back("good");
        expected_bytes.push_back(n);
      end
    end else begin
      byte unsigned prefix[$];
      logic [31:0]  stomped;
      int           slack;
      int           latest;
      int           j;
      bit           ok;
      // the ending follows a full beat of frame data, never a beat that holds FCS bytes
      ok = n >= 36 && (n - 4) % 32 == 0 && n - 4 <= f.length_out;
      for (int i = 0; ok && i < n - 4; i++) begin
        ok = got[i] == f.expected[i];
        prefix.push_back(got[i]);
      end
      if (ok) begin
        stomped = crc32(prefix) ^ STOMP_MASK;
        for (int i = 0; i < 4; i++) begin
          ok = ok && got[n - 4 + i] == stomped[8*i +: 8];
        end
      end
      if (!ok) begin
        fail($sformatf("frame %0d: %0d bytes out, %0d expected, not a correct stomped ending",
                       done_frames, n, f.expected.size()));
        for (int i = 0; i < n && i < f.expected.size(); i++) begin
          if (got[i] != f.expected[i]) begin
            $display("  first difference at byte %0d: %02x, expected %02x", i, got[i], f.expected[i]);
            break;
          end
        end
      end else begin
        // output beat j was the last one taken before the ending
        j = (n - 4) / 32 - 1;
        latest = 0;
        for (int i = 32 * (j + 1); i < 32 * (j + 2) && i < f.expected.size(); i++) begin
          int source;
          source = source_beat(f, i);
          if (source >= f.rd_cycle.size()) begin
            latest = beat_cycle[j] + 1;
          end else if (f.rd_cycle[source] > latest) begin
            latest = f.rd_cycle[source];
          end
        end
        slack = beat_cycle[j] - latest;
        if (slack > worst_underrun_slack) begin
          worst_underrun_slack = slack;
        end
        if (!underrun_allowed || (late_last && done_frames % 2 == 1)) begin
          fail($sformatf("frame %0d stomped by an underrun after beat %0d", done_frames, j));
        end else if (slack >= 6) begin
          fail($sformatf("frame %0d stomped after beat %0d although its next beat's data came %0d cycles before",
                         done_frames, j, slack));
        end
        underruns++;
        expected_event.push_back("underrun");
        expected_bytes.push_back(0);
      end
    end
    done_frames++;
    got.delete();
    beat_cycle.delete();
    got_beats = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n && reset_seen) begin
      // every frame not yet ended on the port is lost
      got.delete();
      beat_cycle.delete();
      got_beats = 0;
      in_frame  = 1'b0;
      holding   = 1'b0;
      done_frames = frame_index;
      expected_event.delete();
      expected_bytes.delete();
    end
    if (rst_n && $isunknown({mac_tvalid, mac_tlast, mac_tkeep, rd_ready, ev_good, ev_underrun, ev_error})) begin
      fail("control output unknown after reset");
    end
    if (rst_n) begin
      // the beat holds until it is taken
      if (holding && (mac_tdata !== held_data || mac_tkeep !== held_keep || mac_tlast !== held_last
                      || mac_tvalid !== 1'b1)) begin
        fail("output beat changed before it was taken");
      end
      if (in_frame && mac_tvalid !== 1'b1) begin
        fail("tvalid fell inside a frame");
      end
      holding = mac_tvalid && !mac_tready;
      held_data = mac_tdata;
      held_keep = mac_tkeep;
      held_last = mac_tlast;

      if (mac_tvalid && mac_tready) begin
        int count;
        count = 0;
        while (count < 32 && mac_tkeep[count]) begin
          count++;
        end
        if (count == 0 || (count < 32 && (mac_tkeep >> count) != 0)) begin
          fail($sformatf("tkeep %08x not contiguous from bit 0", mac_tkeep));
        end
        if (!mac_tlast && count != 32) begin
          fail("partial beat before the last");
        end
        for (int i = 0; i < 32; i++) begin
          if (i < count) begin
            got.push_back(mac_tdata[8*i +: 8]);
          end else if (mac_tdata[8*i +: 8] !== 8'h00) begin
            fail($sformatf("byte %0d outside tkeep is %02x", i, mac_tdata[8*i +: 8]));
          end
        end
        if (!in_frame) begin
          frame_starts.push_back(cycle);
        end
        beat_cycle.push_back(cycle);
        got_beats++;
        in_frame = !mac_tlast;
        if (mac_tlast) begin
          finish_frame();
        end
      end
    end
  end

  // frame events
  always @(posedge clk) begin
    if (!rst_n && reset_seen && reset_cycles > 1 && (mac_tvalid !== 1'b0 || rd_ready !== 1'b0)) begin
      fail("tvalid or rd_ready high in reset");
    end
    if (rst_n && (ev_good || ev_underrun || ev_error)) begin
      string kind;
      kind = ev_good ? "good" : ev_underrun ? "underrun" : "error";
      if (int'(ev_good) + int'(ev_underrun) + int'(ev_error) != 1) begin
        fail("two frame events at once");
      end
      if (expected_event.size() == 0) begin
        fail($sformatf("%s event with no frame ended", kind));
      end else begin
        if (expected_event[0] != kind) begin
          fail($sformatf("%s event, expected %s", kind, expected_event[0]));
        end
        if (ev_good && int'(ev_good_bytes) != expected_bytes[0]) begin
          fail($sformatf("good frame of %0d bytes counted as %0d", expected_bytes[0], ev_good_bytes));
        end
        void'(expected_event.pop_front());
        void'(expected_bytes.pop_front());
      end
    end
  end

  // reset in mid-traffic
  int reset_at = -1;
  int reset_cycles = 0;

  always @(negedge clk) begin
    if (reset_at > 0 && cycle == reset_at) begin
      reset_seen = 1'b1;
      rst_n = 1'b0;
    end
    if (!rst_n && reset_seen) begin
      reset_cycles++;
      if (reset_cycles == 3) begin
        rst_n = 1'b1;
        reset_at = (reset_at < 20000) ? reset_at + 1500 + $urandom_range(0, 200) : -1;
        reset_cycles = 0;
      end
    end
  end

  // latency of the first beat
  int first_out_cycle = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (first_out_cycle < 0 && mac_tvalid) begin
        first_out_cycle = cycle - 1;
      end
    end
  end

  // settings
  task automatic configure();
    cfg_addr_en = 1'b1;
    cfg_ttl_en  = 1'b1;
    cfg_sa      = {$urandom(), $urandom()};
    for (int i = 0; i < 16; i++) begin
      cfg_da[i] = {$urandom(), $urandom()};
    end
    gap_percent       = 0;
    frame_gap_percent = 0;
    ready_mode        = 0;
    underrun_allowed  = 1'b0;
    ready_period      = 1;
    ready_pattern     = 1;
    frame_total       = 200;

    case (test_name)
      "example": begin
        cfg_addr_en = 1'b0;
        frames.push_back(example_frame(1'b0));
        frames.push_back(example_frame(1'b1));
      end
      "random": begin
        gap_percent       = 10;
        frame_gap_percent = 30;
        ready_mode        = 1;
        underrun_allowed  = 1'b1;
        cfg_addr_en       = $urandom_range(0, 3) != 0;
        cfg_ttl_en        = $urandom_range(0, 3) != 0;
      end
      "latelast": begin
        // every even frame's last beat comes late, the odd frame behind it on time
        late_last        = 1'b1;
        underrun_allowed = 1'b1;
        frame_total      = 0;
        for (int i = 0; i < 300; i++) begin
          frames.push_back(make_frame($urandom_range(60, 400), $urandom_range(0, 3), $urandom_range(0, 1),
                                      1'b0, 1'b1, 9));
        end
      end
      "reset": begin
        gap_percent       = 5;
        frame_gap_percent = 20;
        ready_mode        = 1;
        underrun_allowed  = 1'b1;
        reset_at          = 1000;
      end
      "steady": begin
        frame_gap_percent = 40;
        ready_mode        = 3;
      end
      "patterns": begin
        frame_gap_percent = 20;
        ready_mode        = 2;
        ready_period      = 2 + (seed % 7);
        ready_pattern     = 1 + $urandom_range(0, (1 << ready_period) - 2);
      end
      "allpatterns": begin
        frame_gap_percent = 5;
        ready_mode        = 4;
        ready_period      = 2;
        frame_total       = 0;
        for (int i = 0; i < 3000; i++) begin
          frames.push_back(make_frame($urandom_range(60, 200), $urandom_range(0, 3), $urandom_range(0, 1),
                                      1'b0, 1'b1, $urandom_range(0, 3)));
        end
      end
      "linerate": begin
        frame_total = 0;
        // 65 bytes as they leave: kept, stripped from 69, inserted into 61, kept with a tag
        for (int i = 0; i < 160; i++) begin
          case (i % 4)
            0: frames.push_back(make_frame(65, 0, 1'b0, 1'b0, 1'b1, 64));
            1: frames.push_back(make_frame(69, 2, 1'b1, 1'b0, 1'b1, 64));
            2: frames.push_back(make_frame(61, 1, 1'b0, 1'b0, 1'b1, 64));
            default: frames.push_back(make_frame(65, 0, 1'b1, 1'b0, 1'b0, 0));
          endcase
          frames[i].err = 1'b0;
        end
      end
      "stall": begin
        // header cell read, link pause, MAC stalls with the FIFO nearly full, then data lands
        frame_total = 0;
        frames.push_back(make_frame(4000, 0, 1'b0, 1'b0, 1'b1, 9));
        frames.push_back(make_frame(300, 1, 1'b0, 1'b0, 1'b1, 9));
        frames[0].err = 1'b0;
        ready_mode    = 5;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    for (int i = 0; i < frame_total; i++) begin
      frames.push_back(random_frame());
    end
    foreach (frames[i]) begin
      model(frames[i]);
    end
  endtask

  // the stall case: header cell read, link pause, MAC stalled with the FIFO nearly full, then the data lands
  int stall_phase = 0;
  int stall_wait = 0;

  always @(posedge clk) begin
    if (ready_mode == 5 && rst_n) begin
      case (stall_phase)
        0: begin
          link_hold = frame_index == 0 && beat_index == 8;
          if (got_beats >= 4) begin
            stall_phase = 1;
          end
        end
        1: begin
          stall_wait++;
          link_hold = frame_index == 0 && beat_index == 8 && stall_wait < 30;
          if (stall_wait == 300) begin
            stall_phase = 2;
          end
        end
        default: link_hold = 1'b0;
      endcase
    end
  end

  always @(negedge clk) begin
    if (ready_mode == 5) begin
      mac_tready <= stall_phase != 1;
    end
  end

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    rd_valid   = 1'b0;
    rd_data    = '0;
    rd_first   = 1'b0;
    rd_last    = 1'b0;
    rd_bytes   = '0;
    rd_err     = 1'b0;
    rd_meta    = '0;
    mac_tready = 1'b0;
    configure();

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    fork
      begin
        while (done_frames < frames.size()) begin
          @(posedge clk);
        end
        repeat (10) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d frames out", done_frames, frames.size()));
      end
    join_any

    if (expected_event.size() != 0) begin
      fail($sformatf("%0d frame events missing", expected_event.size()));
    end
    $display("frames %0d: good %0d, error %0d, underrun %0d", frames.size(), goods, errors, underruns);
    if (underruns > 0) begin
      $display("closest underrun: next beat's last source taken %0d cycles before the MAC took the beat",
               worst_underrun_slack);
    end
    if (test_name == "example" && failures == 0) begin
      $display("example FCS %02x %02x %02x %02x, stomped %02x %02x %02x %02x",
               frames[0].expected[60], frames[0].expected[61], frames[0].expected[62], frames[0].expected[63],
               frames[1].expected[60], frames[1].expected[61], frames[1].expected[62], frames[1].expected[63]);
      if (frames[0].expected[60] != 8'hEE || frames[0].expected[61] != 8'h7F || frames[0].expected[62] != 8'hEC
          || frames[0].expected[63] != 8'hB0 || frames[1].expected[60] != 8'h11 || frames[1].expected[61] != 8'h80
          || frames[1].expected[62] != 8'h13 || frames[1].expected[63] != 8'h4F) begin
        fail("example frame FCS differs from the specification");
      end
    end
    if (test_name == "linerate" || test_name == "example") begin
      $display("first beat: rd transfer at edge %0d, on the MAC port after edge %0d, latency %0d edges",
               frames[0].rd_cycle[0], first_out_cycle, first_out_cycle - frames[0].rd_cycle[0] + 1);
    end
    if (test_name == "linerate") begin
      int gaps;
      gaps = 0;
      for (int i = 1; i < frame_starts.size(); i++) begin
        if (frame_starts[i] - frame_starts[i - 1] != 3) begin
          if (gaps < 4) begin
            $display("  frame %0d started %0d cycles after the one before", i, frame_starts[i] - frame_starts[i - 1]);
          end
          gaps++;
        end
      end
      $display("frame starts %0d, intervals other than 3 cycles %0d", frame_starts.size(), gaps);
      if (gaps != 0) begin
        fail("65-byte frames did not start every third cycle");
      end
      if (first_out_cycle - frames[0].rd_cycle[0] + 1 > 5) begin
        fail("first beat latency over 5 edges");
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
