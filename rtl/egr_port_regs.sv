// Per-port registers and counters on the configuration bus
//
// A request is registered at the partition edge, executed on the next edge
// (writes land, the read word is selected and a counter's high word is
// captured), and answered from the output register one edge later, so
// cfg_ack follows cfg_req by exactly three cycles. A 48-bit address is written
// through one staging register and committed whole by its _HI write, and the
// four 64-bit counters count the event pulses of the MAC transmitter.
module egr_port_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // configuration bus
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,
  output logic              cfg_ack,

  // counter events from the MAC transmitter
  input  logic              ev_good,
  input  logic [13:0]       ev_good_bytes,
  input  logic              ev_underrun,
  input  logic              ev_error,

  // configuration for the rewrite stage
  output logic              cfg_addr_en,
  output logic              cfg_ttl_en,
  output logic [47:0]       cfg_sa,
  output logic [15:0][47:0] cfg_da
);

  // Input registers
  logic        req_q;
  logic        we_q;
  logic [7:2]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= cfg_req;
  end

  always_ff @(posedge clk) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr[7:2];
    wdata_q <= cfg_wdata;
  end

  // Address decode
  logic       hit_ctrl;
  logic       hit_sa_lo;
  logic       hit_sa_hi;
  logic       hit_da;
  logic       hit_counter;
  logic [3:0] da_index;
  logic [1:0] counter_index;
  logic       high_word;

  assign hit_ctrl = addr_q == 6'h00;
  assign hit_sa_lo = addr_q == 6'h02;
  assign hit_sa_hi = addr_q == 6'h03;
  assign hit_da = addr_q[7] ^ addr_q[6];
  assign hit_counter = addr_q[7:5] == 3'b110;
  assign da_index = {~addr_q[6], addr_q[5:3]};
  assign counter_index = addr_q[4:3];
  assign high_word = addr_q[2];

  logic write;
  logic read;
  logic stage_load;
  logic sa_load;
  logic da_write;

  assign write = req_q & we_q;
  assign read = req_q & ~we_q;
  assign stage_load = write & ~high_word & (hit_sa_lo | hit_da);
  assign sa_load = write & hit_sa_hi;
  assign da_write = write & high_word & hit_da;

  // Control bits
  logic [1:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl <= 2'b11;
    else if (write && hit_ctrl)
      ctrl <= wdata_q[1:0];
  end

  assign cfg_addr_en = ctrl[0];
  assign cfg_ttl_en = ctrl[1];

  // Staging register for the low words
  logic        stage_clk;
  logic [31:0] stage;

  egr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= wdata_q;
  end

  // Source address
  logic sa_clk;

  egr_clock_gate u_sa_gate (
    .clk         (clk),
    .enable      (sa_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sa_clk)
  );

  always_ff @(posedge sa_clk) begin
    if (!rst_n)
      cfg_sa <= '0;
    else
      cfg_sa <= {wdata_q[15:0], stage};
  end

  // DA table, one clock gate an entry
  for (genvar i = 0; i < 16; i++) begin : g_da
    logic        entry_clk;
    logic [47:0] entry;

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((da_write && da_index == i) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= {wdata_q[15:0], stage};
    end

    assign cfg_da[i] = entry;
  end

  // Event registers
  logic        good_q;
  logic [13:0] good_bytes_q;
  logic        underrun_q;
  logic        error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_q <= 1'b0;
      underrun_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      good_q <= ev_good;
      underrun_q <= ev_underrun;
      error_q <= ev_error;
    end
  end

  always_ff @(posedge clk) begin
    good_bytes_q <= ev_good_bytes;
  end

  // Counters: frames, bytes, underrun stomps, error stomps
  //
  // Each counter adds to its low word and registers the carry, which the high
  // word takes one cycle later, so no path holds a 64-bit adder. The counter's
  // value is always {high + carry, low}, and the capture below uses that sum.
  logic [3:0]       count_enable;
  logic [3:0][13:0] count_step;
  logic [3:0][31:0] count_low;
  logic [3:0][31:0] count_high;
  logic [3:0]       count_carry;

  assign count_enable = {error_q, underrun_q, good_q, good_q};
  assign count_step[0] = 14'd1;
  assign count_step[1] = good_bytes_q;
  assign count_step[2] = 14'd1;
  assign count_step[3] = 14'd1;

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low;
    logic [31:0] high;
    logic        carry;
    logic [32:0] low_sum;

    assign low_sum = {1'b0, low} + {19'd0, count_step[k]};

    egr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (count_enable[k] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n)
        low <= '0;
      else
        low <= low_sum[31:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        carry <= 1'b0;
      else
        carry <= count_enable[k] & low_sum[32];
    end

    egr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (carry | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!rst_n)
        high <= '0;
      else
        high <= high + 32'd1;
    end

    assign count_low[k] = low;
    assign count_high[k] = high;
    assign count_carry[k] = carry;
  end

  // High word captured with the low-word read
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] hold;

  assign hold_load = read & hit_counter & ~high_word;

  egr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n)
      hold <= '0;
    else
      hold <= count_high[counter_index] + {31'd0, count_carry[counter_index]};
  end

  // Read select, first stage
  logic [47:0] da_entry;
  logic [31:0] da_word;
  logic [31:0] misc_word;

  assign da_entry = cfg_da[da_index];
  assign da_word = high_word ? {16'd0, da_entry[47:32]} : da_entry[31:0];

  always_comb begin
    misc_word = '0;
    if (hit_ctrl)
      misc_word = {30'd0, ctrl};
    if (hit_sa_lo)
      misc_word = cfg_sa[31:0];
    if (hit_sa_hi)
      misc_word = {16'd0, cfg_sa[47:32]};
    if (hit_counter)
      misc_word = high_word ? hold : count_low[counter_index];
  end

  logic        req2_q;
  logic        read2_q;
  logic        da_select_q;
  logic        select_clk;
  logic [31:0] da_word_q;
  logic [31:0] misc_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req2_q <= 1'b0;
    else
      req2_q <= req_q;
  end

  egr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (req_q),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read2_q <= read;
    da_select_q <= hit_da;
    da_word_q <= da_word;
    misc_word_q <= misc_word;
  end

  // Answer register
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= req2_q;
  end

  egr_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (req2_q),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!read2_q)
      cfg_rdata <= '0;
    else if (da_select_q)
      cfg_rdata <= da_word_q;
    else
      cfg_rdata <= misc_word_q;
  end

endmodule
