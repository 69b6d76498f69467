// Unit testbench of the storage side: link receiver, buffer manager, cell buffer and reader
`timescale 1ns/1ps

module storage_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4444 clk = ~clk;

  // Storage side
  logic         link_valid;
  logic [255:0] link_data;
  logic         link_first;
  logic         link_last;
  logic [4:0]   link_bytes;
  logic         link_err;
  logic [22:0]  link_meta;
  logic         link_credit;

  logic         free_valid;
  logic [5:0]   free_cell;
  logic         alloc;
  logic         alloc_first;
  logic [22:0]  alloc_meta;
  logic         tail_push;
  logic [8:0]   tail_position;
  logic [4:0]   tail_bytes;
  logic         tail_err;
  logic [1:0]   header_landed;
  logic         write_busy;
  logic [1:0]   written_beats;
  logic         wr_en0;
  logic         wr_en1;
  logic [7:0]   wr_addr0;
  logic [7:0]   wr_addr1;
  logic [255:0] wr_data0;
  logic [255:0] wr_data1;

  logic         frame_start;
  logic         tail_pop;
  logic         free0_valid;
  logic [5:0]   free0_cell;
  logic         free1_valid;
  logic [5:0]   free1_cell;
  logic [5:0]   last_alloc;
  logic [383:0] next_table;
  logic [1471:0] meta_table;
  logic         frame_ready;
  logic         tail0_valid;
  logic [8:0]   tail0_position;
  logic [4:0]   tail0_bytes;
  logic         tail0_err;
  logic         tail1_valid;
  logic [8:0]   tail1_position;
  logic [4:0]   tail1_bytes;
  logic         tail1_err;

  logic         rd_en0;
  logic         rd_en1;
  logic [7:0]   rd_addr0;
  logic [7:0]   rd_addr1;
  logic [255:0] rd_data0;
  logic [255:0] rd_data1;

  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_first;
  logic         rd_last;
  logic [4:0]   rd_bytes;
  logic         rd_err;
  logic [22:0]  rd_meta;
  logic         rd_ready;

  egr_link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_first    (link_first),
    .link_last     (link_last),
    .link_bytes    (link_bytes),
    .link_err      (link_err),
    .link_meta     (link_meta),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .alloc         (alloc),
    .alloc_first   (alloc_first),
    .alloc_meta    (alloc_meta),
    .tail_push     (tail_push),
    .tail_position (tail_position),
    .tail_bytes    (tail_bytes),
    .tail_err      (tail_err),
    .header_landed (header_landed),
    .write_busy    (write_busy),
    .written_beats (written_beats),
    .wr_en0        (wr_en0),
    .wr_en1        (wr_en1),
    .wr_addr0      (wr_addr0),
    .wr_addr1      (wr_addr1),
    .wr_data0      (wr_data0),
    .wr_data1      (wr_data1)
  );

  egr_bufmgr u_bufmgr (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .alloc          (alloc),
    .alloc_first    (alloc_first),
    .alloc_meta     (alloc_meta),
    .tail_push      (tail_push),
    .tail_position  (tail_position),
    .tail_bytes     (tail_bytes),
    .tail_err       (tail_err),
    .header_landed  (header_landed),
    .free_valid     (free_valid),
    .free_cell      (free_cell),
    .frame_start    (frame_start),
    .tail_pop       (tail_pop),
    .free0_valid    (free0_valid),
    .free0_cell     (free0_cell),
    .free1_valid    (free1_valid),
    .free1_cell     (free1_cell),
    .last_alloc     (last_alloc),
    .next_table     (next_table),
    .meta_table     (meta_table),
    .frame_ready    (frame_ready),
    .tail0_valid    (tail0_valid),
    .tail0_position (tail0_position),
    .tail0_bytes    (tail0_bytes),
    .tail0_err      (tail0_err),
    .tail1_valid    (tail1_valid),
    .tail1_position (tail1_position),
    .tail1_bytes    (tail1_bytes),
    .tail1_err      (tail1_err),
    .link_credit    (link_credit)
  );

  egr_cellbuf u_cellbuf (
    .clk      (clk),
    .wr_en0   (wr_en0),
    .wr_en1   (wr_en1),
    .wr_addr0 (wr_addr0),
    .wr_addr1 (wr_addr1),
    .wr_data0 (wr_data0),
    .wr_data1 (wr_data1),
    .rd_en0   (rd_en0),
    .rd_en1   (rd_en1),
    .rd_addr0 (rd_addr0),
    .rd_addr1 (rd_addr1),
    .rd_data0 (rd_data0),
    .rd_data1 (rd_data1)
  );

  egr_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .write_busy     (write_busy),
    .written_beats  (written_beats),
    .alloc          (alloc),
    .alloc_cell     (free_cell),
    .last_alloc     (last_alloc),
    .next_table     (next_table),
    .meta_table     (meta_table),
    .frame_ready    (frame_ready),
    .tail0_valid    (tail0_valid),
    .tail0_position (tail0_position),
    .tail0_bytes    (tail0_bytes),
    .tail0_err      (tail0_err),
    .tail1_valid    (tail1_valid),
    .tail1_position (tail1_position),
    .tail1_bytes    (tail1_bytes),
    .tail1_err      (tail1_err),
    .frame_start    (frame_start),
    .tail_pop       (tail_pop),
    .free0_valid    (free0_valid),
    .free0_cell     (free0_cell),
    .free1_valid    (free1_valid),
    .free1_cell     (free1_cell),
    .rd_en0         (rd_en0),
    .rd_en1         (rd_en1),
    .rd_addr0       (rd_addr0),
    .rd_addr1       (rd_addr1),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_bytes       (rd_bytes),
    .rd_err         (rd_err),
    .rd_meta        (rd_meta),
    .rd_ready       (rd_ready)
  );

  // Settings of the running test
  int    errors = 0;
  int    cyc = 0;
  int    seed = 1;
  string test = "random";
  int    size_mode = 0;
  int    gap_pct = 0;
  int    ready_pct = 100;
  bit    ready_hold = 1'b0;
  bit    source_on = 1'b0;
  bit    finish_cell = 1'b0;
  int    fixed_len = 0;
  int    cell_delay = 0;

  // Expected beats
  typedef struct {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic         err;
    logic [22:0]  meta;
    int           pin_cycle;
    bit           header_cell;
  } beat_t;

  beat_t expected [$];
  int    header_end [$];

  // Every process reads the count of edges before the current one.
  always @(posedge clk)
    cyc <= cyc + 1;

  // Traffic manager
  int          tm_credits = 0;
  bit          tm_active = 1'b0;
  int          tm_beats = 0;
  int          tm_index = 0;
  int          tm_last_bytes = 0;
  bit          tm_err = 1'b0;
  logic [22:0] tm_meta;
  int          tm_wait = 0;
  int          frames_sent = 0;
  int          beats_sent = 0;
  int          starts_sent = 0;

  function automatic int pick_len();
    int r;
    if (fixed_len != 0)
      return fixed_len;
    r = $urandom_range(99, 0);
    case (size_mode)
      1: return $urandom_range(96, 60);
      2: return $urandom_range(288, 257);
      3: return (r < 50) ? $urandom_range(96, 60) : $urandom_range(288, 257);
      4: return (r < 50) ? $urandom_range(32, 1) : $urandom_range(64, 33);
      default: begin
        if (r < 45)
          return $urandom_range(128, 60);
        else if (r < 60)
          return $urandom_range(288, 257);
        else if (r < 90)
          return $urandom_range(1600, 129);
        else
          return $urandom_range(9212, 1601);
      end
    endcase
  endfunction

  task automatic start_frame();
    int len;
    len           = pick_len();
    tm_beats      = (len + 31) / 32;
    tm_last_bytes = len % 32;
    tm_index      = 0;
    tm_err        = ($urandom_range(9, 0) == 0);
    tm_meta       = 23'($urandom());
    tm_active     = 1'b1;
  endtask

  always @(posedge clk) begin
    beat_t b;
    bit    send;
    bit    cell_start;

    if (link_credit)
      tm_credits++;
    if (tm_credits > 64) begin
      $display("ERROR cycle %0d: traffic manager holds %0d credits", cyc, tm_credits);
      errors++;
    end

    if (!tm_active && source_on && rst_n)
      start_frame();

    send = tm_active && ($urandom_range(99, 0) >= gap_pct);
    cell_start = (tm_index % 8) == 0;
    if (send && cell_start && tm_index != 0 && tm_wait < cell_delay) begin
      tm_wait++;
      send = 1'b0;
    end
    if (send && cell_start && finish_cell)
      send = 1'b0;
    if (send && cell_start && !finish_cell && tm_credits == 0)
      send = 1'b0;

    if (send) begin
      tm_wait = 0;
      b.data        = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      b.first       = tm_index == 0;
      b.last        = tm_index == tm_beats - 1;
      b.bytes       = 5'(tm_last_bytes);
      b.err         = tm_err;
      b.meta        = tm_meta;
      b.pin_cycle   = cyc;
      b.header_cell = tm_index < 8;
      if (!finish_cell && (tm_index == 7 || (tm_index < 8 && b.last)))
        header_end.push_back(cyc);
      if (cell_start && !finish_cell) begin
        tm_credits--;
        starts_sent++;
      end
      link_valid <= 1'b1;
      link_data  <= b.data;
      link_first <= b.first;
      link_last  <= b.last;
      link_bytes <= b.last ? b.bytes : 5'($urandom());
      link_err   <= b.last ? b.err : 1'($urandom());
      link_meta  <= b.first ? b.meta : 23'($urandom());
      if (!finish_cell) begin
        expected.push_back(b);
        beats_sent++;
      end
      tm_index++;
      if (finish_cell && (tm_index % 8) == 0) begin
        finish_cell = 1'b0;
        tm_active   = 1'b0;
      end
      if (b.last) begin
        tm_active   = 1'b0;
        finish_cell = 1'b0;
        frames_sent++;
      end
    end else begin
      link_valid <= 1'b0;
      link_data  <= {8{$urandom()}};
      link_first <= 1'($urandom());
      link_last  <= 1'($urandom());
    end
  end

  // MAC side
  int beats_out = 0;
  int frames_out = 0;
  int holes = 0;
  bit count_holes = 1'b0;
  int header_latency_max = 0;
  int header_latency_min = 1000;
  int beat_latency_max = 0;
  bit measure_latency = 1'b0;
  bit long_frame = 1'b0;
  bit long_started = 1'b0;
  int last_out_cycle = 0;

  always @(posedge clk) begin
    beat_t b;
    int    latency;

    if (count_holes && rd_ready && !rd_valid && rst_n)
      holes++;

    if (rd_valid && rd_ready && rst_n) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: beat read with none expected", cyc);
        errors++;
      end else begin
        b = expected.pop_front();
        if (rd_data !== b.data || rd_first !== b.first || rd_last !== b.last) begin
          $display("ERROR cycle %0d: beat mismatch, first %b/%b last %b/%b data %h / %h", cyc, rd_first, b.first,
                   rd_last, b.last, rd_data[31:0], b.data[31:0]);
          errors++;
        end
        if (b.last && (rd_bytes !== b.bytes || rd_err !== b.err)) begin
          $display("ERROR cycle %0d: tail mismatch, bytes %0d/%0d err %b/%b", cyc, rd_bytes, b.bytes, rd_err, b.err);
          errors++;
        end
        if (b.first && rd_meta !== b.meta) begin
          $display("ERROR cycle %0d: metadata mismatch %h/%h", cyc, rd_meta, b.meta);
          errors++;
        end
        if (measure_latency) begin
          latency = cyc - 1 - b.pin_cycle;
          if (b.first) begin
            latency = cyc - 1 - header_end.pop_front();
            if (latency > header_latency_max)
              header_latency_max = latency;
            if (latency < header_latency_min)
              header_latency_min = latency;
          end else if (!b.header_cell && last_out_cycle < b.pin_cycle && latency > beat_latency_max) begin
            beat_latency_max = latency;
          end
        end
        if (long_frame && b.first && !long_started) begin
          long_started = 1'b1;
          count_holes  = 1'b1;
        end
        if (long_frame && long_started && b.last)
          long_frame = 1'b0;
        last_out_cycle = cyc - 1;
        beats_out++;
        if (b.last)
          frames_out++;
      end
    end

    if (ready_hold)
      rd_ready <= 1'b0;
    else
      rd_ready <= $urandom_range(99, 0) < ready_pct;
  end

  // Invariants
  int allocs = 0;
  int reused = 0;
  int snooped = 0;
  int pushes = 0;
  int check_from = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (alloc)
        allocs++;
      if (alloc && u_reader.exhausted && free_cell == u_reader.cur)
        reused++;
      if (alloc && u_reader.exhausted && !u_reader.nxt_valid)
        snooped++;
      pushes += int'(free0_valid) + int'(free1_valid);
    end
  end

  function automatic int free_cells();
    return 64 - int'(u_bufmgr.init_count) + int'(u_bufmgr.list_count);
  endfunction

  always @(negedge clk) begin
    if (rst_n && cyc > check_from) begin
      if (free_cells() + allocs - pushes != 64) begin
        $display("ERROR cycle %0d: free %0d + in use %0d != 64", cyc, free_cells(), allocs - pushes);
        errors++;
      end
      if (tm_credits + int'(link_credit) + int'(u_bufmgr.credits) + starts_sent - allocs != free_cells()) begin
        $display("ERROR cycle %0d: credits %0d + %0d + %0d + %0d in flight != free %0d", cyc, tm_credits,
                 link_credit, u_bufmgr.credits, starts_sent - allocs, free_cells());
        errors++;
      end
    end
  end

  // Writes in consecutive cycles and reads that collide with writes
  logic wrote_last;

  always @(posedge clk) begin
    wrote_last <= wr_en0 | wr_en1;
    if (rst_n && (wr_en0 | wr_en1) && wrote_last) begin
      $display("ERROR cycle %0d: writes in consecutive cycles", cyc);
      errors++;
    end
    if (rst_n && (wr_en0 | wr_en1) && (rd_en0 | rd_en1)) begin
      $display("ERROR cycle %0d: read issued in a write cycle", cyc);
      errors++;
    end
  end

  // Test steps
  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    expected.delete();
    header_end.delete();
    tm_credits  = 0;
    allocs      = 0;
    pushes      = 0;
    starts_sent = 0;
    if (tm_active)
      finish_cell = 1'b1;
    rst_n = 1'b1;
    check_from = cyc + 1;
  endtask

  task automatic drain(int limit);
    int start;
    source_on  = 1'b0;
    ready_hold = 1'b0;
    ready_pct  = 100;
    start = cyc;
    while ((expected.size() != 0 || tm_active) && cyc - start < limit)
      @(posedge clk);
    repeat (80) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never came out", expected.size());
      errors++;
    end
    if (tm_credits != 64 || free_cells() != 64) begin
      $display("ERROR: after draining the traffic manager holds %0d credits and %0d cells are free", tm_credits,
               free_cells());
      errors++;
    end
  endtask

  task automatic run_throughput(string name, int mode, int cycles);
    int start_beats;
    size_mode  = mode;
    gap_pct    = 0;
    ready_hold = 1'b1;
    source_on  = 1'b1;
    wait (tm_credits == 0 && cyc > 200);
    repeat (300) @(posedge clk);
    ready_hold = 1'b0;
    ready_pct  = 100;
    repeat (20) @(posedge clk);
    holes = 0;
    count_holes = 1'b1;
    start_beats = beats_out;
    repeat (cycles) @(posedge clk);
    count_holes = 1'b0;
    $display("THROUGHPUT %s: %0d beats in %0d cycles, %0d cycles without a beat", name, beats_out - start_beats,
             cycles, holes);
    if (holes != 0 && mode != 2) begin
      $display("ERROR: %s does not sustain one beat per cycle", name);
      errors++;
    end
    drain(40000);
  endtask

  initial begin
    int frames;
    int reset_at;

    if (!$value$plusargs("test=%s", test))
      test = "random";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    link_valid = 1'b0;
    link_first = 1'b0;
    link_last  = 1'b0;
    rd_ready   = 1'b0;
    repeat (5) @(posedge clk);
    apply_reset(4);

    case (test)
      "random": begin
        for (int phase = 0; phase < 6; phase++) begin
          gap_pct   = $urandom_range(60, 0);
          ready_pct = $urandom_range(100, 30);
          size_mode = phase % 4;
          source_on = 1'b1;
          repeat (6000) @(posedge clk);
          drain(40000);
        end
      end

      "throughput": begin
        run_throughput("two_three_beat", 1, 4000);
        fixed_len = 64;
        run_throughput("two_beat", 1, 4000);
        fixed_len = 96;
        run_throughput("three_beat", 1, 4000);
        fixed_len = 0;
        run_throughput("nine_beat", 2, 4000);
        run_throughput("mixed", 0, 8000);
      end

      "long": begin
        // A 9000-byte frame lands whole, then it is read with ready high while frames start at every phase.
        for (int phase = 0; phase < 4; phase++) begin
          fixed_len  = 9000;
          size_mode  = 0;
          gap_pct    = 0;
          ready_hold = 1'b1;
          source_on  = 1'b1;
          wait (frames_sent > 0 && !tm_active);
          fixed_len = 0;
          size_mode = 3;
          repeat (phase + 1) @(posedge clk);
          wait (tm_credits == 0);
          repeat (10 + phase) @(posedge clk);
          gap_pct = 10 * phase;
          ready_hold = 1'b0;
          ready_pct = 100;
          holes = 0;
          long_started = 1'b0;
          long_frame = 1'b1;
          wait (long_started && !long_frame);
          count_holes = 1'b0;
          $display("THROUGHPUT long frame, phase %0d: %0d cycles without a beat", phase, holes);
          if (holes != 0) begin
            $display("ERROR: hole while reading a stored 9000-byte frame");
            errors++;
          end
          drain(40000);
          frames_sent = 0;
        end
      end

      "latency": begin
        measure_latency = 1'b1;
        ready_pct = 100;
        for (int n = 0; n < 40; n++) begin
          fixed_len = (n % 4 == 0) ? 64 : (n % 4 == 1) ? 257 : (n % 4 == 2) ? 1500 : 9000;
          gap_pct   = (n < 20) ? 0 : 30;
          source_on = 1'b1;
          wait (tm_active);
          source_on = 1'b0;
          wait (!tm_active);
          drain(40000);
        end
        $display("FIGURE header_latency_edges %0d", header_latency_max);
        $display("LATENCY header cell: %0d to %0d edges from the pin of its last beat to rd_valid", header_latency_min,
                 header_latency_max);
        $display("LATENCY other beats: at most %0d edges from the pin to rd_valid", beat_latency_max);
        if (header_latency_max > 6 || beat_latency_max > 7) begin
          $display("ERROR: latency over budget");
          errors++;
        end
      end

      "reset": begin
        for (int n = 0; n < 12; n++) begin
          gap_pct   = $urandom_range(40, 0);
          ready_pct = $urandom_range(100, 40);
          size_mode = n % 4;
          source_on = 1'b1;
          reset_at  = $urandom_range(3000, 20);
          repeat (reset_at) @(posedge clk);
          apply_reset($urandom_range(6, 1));
          repeat (3000) @(posedge clk);
          drain(40000);
        end
      end

      "cases": begin
        // Next cell late while the reader waits at the end of a cell, with few free cells
        fixed_len  = 512;
        cell_delay = 12;
        ready_pct  = 100;
        source_on  = 1'b1;
        repeat (3000) @(posedge clk);
        drain(40000);
        cell_delay = 0;

        // Buffer filled with ready low, then two-cell frames whose second cell is late, read with
        // ready high and then with ready mostly low. A cell freed while the reader still stands
        // after it is allocated again and relinked before the reader moves on.
        for (int n = 0; n < 4; n++) begin
          fixed_len  = 300 + 200 * (n % 2);
          cell_delay = 4 + 8 * (n % 2);
          ready_hold = 1'b1;
          source_on  = 1'b1;
          wait (tm_credits == 0 && cyc > 200);
          repeat (100) @(posedge clk);
          ready_hold = 1'b0;
          ready_pct  = (n < 2) ? 100 : 15;
          repeat (3000) @(posedge clk);
          drain(40000);
        end
        cell_delay = 0;
        $display("CASES freed cells allocated again while the reader stands after them %0d, successors taken at allocation %0d",
                 reused, snooped);
        if (reused == 0 || snooped == 0) begin
          $display("ERROR: the reuse case was not reached");
          errors++;
        end

        // Odd frames, then 8n + 1 beats, then one odd frame and an idle link
        fixed_len = 65;
        source_on = 1'b1;
        repeat (400) @(posedge clk);
        fixed_len = 97;
        repeat (400) @(posedge clk);
        fixed_len = 257;
        repeat (400) @(posedge clk);
        fixed_len = 2049;
        repeat (800) @(posedge clk);
        drain(40000);
        fixed_len = 97;
        source_on = 1'b1;
        wait (tm_active);
        source_on = 1'b0;
        wait (!tm_active);
        repeat (40) @(posedge clk);
        if (expected.size() != 0) begin
          $display("ERROR: an odd frame waits for a later frame");
          errors++;
        end
        drain(40000);

        // Frames of one beat break the link protocol, and must still not cost framing
        fixed_len = 0;
        size_mode = 4;
        for (int n = 0; n < 4; n++) begin
          gap_pct    = 20 * n;
          ready_pct  = 100 - 20 * n;
          ready_hold = n == 3;
          source_on  = 1'b1;
          repeat (1500) @(posedge clk);
          drain(40000);
        end
      end

      default: begin
        $display("ERROR: unknown test %s", test);
        errors++;
      end
    endcase

    $display("frames sent %0d, beats out %0d, frames out %0d", frames_sent, beats_out, frames_out);
    if (errors == 0)
      $display("STORAGE PASS %s", test);
    else
      $display("STORAGE FAIL %s with %0d errors", test, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("STORAGE FAIL watchdog");
    $finish;
  end

endmodule
