// Buffer manager of a port partition.
// We hand out free cells at cell starts, link every cell behind the previous one on the link,
// keep each frame's metadata by its header cell and each frame's end (stream position, bytes,
// error) in the tail queue. A frame is queued when its header cell lands, and a cell is freed
// when the reader has read its last beat. Every freed cell returns one credit.
module egr_bufmgr (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // link receiver
  input  logic           alloc,
  input  logic           alloc_first,
  input  logic [22:0]    alloc_meta,
  input  logic           tail_push,
  input  logic [8:0]     tail_position,
  input  logic [4:0]     tail_bytes,
  input  logic           tail_err,
  input  logic [1:0]     header_landed,
  output logic           free_valid,
  output logic [5:0]     free_cell,

  // reader
  input  logic           frame_start,
  input  logic           tail_pop,
  input  logic           free0_valid,
  input  logic [5:0]     free0_cell,
  input  logic           free1_valid,
  input  logic [5:0]     free1_cell,
  output logic [5:0]     last_alloc,
  output logic [383:0]   next_table,
  output logic [1471:0]  meta_table,
  output logic           frame_ready,
  output logic           tail0_valid,
  output logic [8:0]     tail0_position,
  output logic [4:0]     tail0_bytes,
  output logic           tail0_err,
  output logic           tail1_valid,
  output logic [8:0]     tail1_position,
  output logic [4:0]     tail1_bytes,
  output logic           tail1_err,

  // credit return
  output logic           link_credit
);

  // Free list
  // After reset the cells come from a counter, so the list store needs no reset. Cells freed
  // later go through a FIFO with two write ports, because one read can free two cells.
  logic [6:0] init_count;
  logic       init_done;
  logic [5:0] list [64];
  logic [5:0] list_write;
  logic [5:0] list_read;
  logic [5:0] list_read1;
  logic [6:0] list_count;
  logic [5:0] list_head;
  logic       list_head_valid;
  logic       list_pop;
  logic       push0;
  logic       push1;
  logic [5:0] push0_cell;
  logic [1:0] push_count;

  assign init_done  = init_count[6];
  assign free_cell  = init_done ? list_head : init_count[5:0];
  assign free_valid = ~init_done | list_head_valid;
  assign list_pop   = alloc & init_done;

  assign push0      = free0_valid | free1_valid;
  assign push1      = free0_valid & free1_valid;
  assign push0_cell = free0_valid ? free0_cell : free1_cell;
  assign push_count = {1'b0, free0_valid} + {1'b0, free1_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_count <= 7'd0;
    else if (alloc & ~init_done)
      init_count <= init_count + 7'd1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (push0 & (list_write == 6'(i)))
        list[i] <= push0_cell;
      else if (push1 & (list_write + 6'd1 == 6'(i)))
        list[i] <= free1_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write      <= 6'd0;
      list_read       <= 6'd0;
      list_read1      <= 6'd1;
      list_count      <= 7'd0;
      list_head_valid <= 1'b0;
    end else begin
      list_write      <= list_write + {4'd0, push_count};
      list_count      <= list_count + {5'd0, push_count} - {6'd0, list_pop};
      list_head_valid <= (list_count - {6'd0, list_pop}) != 7'd0;
      if (list_pop) begin
        list_read  <= list_read1;
        list_read1 <= list_read1 + 6'd1;
      end
    end
  end

  // The head is reloaded every cycle. A cell pushed in this cycle is not yet in the store the
  // mux reads, so the head counts only cells that were in the list at the start of the cycle.
  logic [5:0] list_at_read;
  logic [5:0] list_at_read1;

  assign list_at_read  = list[list_read];
  assign list_at_read1 = list[list_read1];

  always_ff @(posedge clk) begin
    if (list_pop)
      list_head <= list_at_read1;
    else
      list_head <= list_at_read;
  end

  // Link list
  logic [5:0] next_cell [64];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_alloc <= 6'd63;
    else if (alloc)
      last_alloc <= free_cell;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (alloc & (last_alloc == 6'(i)))
        next_cell[i] <= free_cell;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_next
    assign next_table[i*6 +: 6] = next_cell[i];
  end

  // Frame metadata by header cell
  for (genvar i = 0; i < 64; i++) begin : g_meta
    logic       meta_clk;
    logic [22:0] meta;

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc & alloc_first & (free_cell == 6'(i))),
      .test_enable (test_enable),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk)
      meta <= alloc_meta;

    assign meta_table[i*23 +: 23] = meta;
  end

  // Tail queue
  logic [14:0] tail0;
  logic [14:0] tail1;

  egr_prefetch_fifo #(
    .WIDTH (15),
    .DEPTH (64)
  ) u_tail_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (tail_push),
    .push_data   ({tail_err, tail_bytes, tail_position}),
    .pop         (tail_pop),
    .head0_valid (tail0_valid),
    .head0_data  (tail0),
    .head1_valid (tail1_valid),
    .head1_data  (tail1)
  );

  assign tail0_position = tail0[8:0];
  assign tail0_bytes    = tail0[13:9];
  assign tail0_err      = tail0[14];
  assign tail1_position = tail1[8:0];
  assign tail1_bytes    = tail1[13:9];
  assign tail1_err      = tail1[14];

  // Descriptor queue
  // Frames land and start in link order, so the queue is a count of landed frames not started.
  // Landings and starts both arrive late, the starts later, so every sum is prepared and the
  // start selects last.
  logic [6:0] frames;
  logic [6:0] frames_sum [4];
  logic [6:0] frames_landed;
  logic [6:0] frames_started;

  for (genvar d = 0; d < 4; d++) begin : g_frames
    assign frames_sum[d] = frames + 7'(d) - 7'd1;
  end

  assign frames_landed  = header_landed[1] ? frames_sum[3] : header_landed[0] ? frames_sum[2] : frames_sum[1];
  assign frames_started = header_landed[1] ? frames_sum[2] : header_landed[0] ? frames_sum[1] : frames_sum[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      frames <= 7'd0;
    else if (frame_start)
      frames <= frames_started;
    else
      frames <= frames_landed;
  end

  assign frame_ready = frames != 7'd0;

  // Credit return
  logic [6:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 7'd64;
      link_credit <= 1'b0;
    end else begin
      credits     <= credits - {6'd0, credits != 7'd0} + {5'd0, push_count};
      link_credit <= credits != 7'd0;
    end
  end

endmodule
