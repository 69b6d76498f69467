`timescale 1ns / 1ps
// Top-level testbench of the egress pipe
module egr_tb;
  import egr_ref_model::*;
  import egr_bench_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real RST_MIN_NS = 40.0;
  localparam real PRESET_MIN_NS = 20.0;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real clk_half;

  // Cell links and MAC ports
  logic         link_valid [PORTS];
  logic [255:0] link_data [PORTS];
  logic         link_first [PORTS];
  logic         link_last [PORTS];
  logic [4:0]   link_bytes [PORTS];
  logic         link_err [PORTS];
  logic [22:0]  link_meta [PORTS];
  logic         link_credit [PORTS];
  logic [255:0] mac_tdata [PORTS];
  logic [31:0]  mac_tkeep [PORTS];
  logic         mac_tlast [PORTS];
  logic         mac_tvalid [PORTS];
  logic         mac_tready [PORTS];

  // APB and test pins
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [51:0] scan_in;
  logic [51:0] scan_out;

  egr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),

    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_first(link_first[0]),
    .link0_last(link_last[0]),
    .link0_bytes(link_bytes[0]),
    .link0_err(link_err[0]),
    .link0_meta(link_meta[0]),
    .link0_credit(link_credit[0]),
    .mac0_tdata(mac_tdata[0]),
    .mac0_tkeep(mac_tkeep[0]),
    .mac0_tlast(mac_tlast[0]),
    .mac0_tvalid(mac_tvalid[0]),
    .mac0_tready(mac_tready[0]),

    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_first(link_first[1]),
    .link1_last(link_last[1]),
    .link1_bytes(link_bytes[1]),
    .link1_err(link_err[1]),
    .link1_meta(link_meta[1]),
    .link1_credit(link_credit[1]),
    .mac1_tdata(mac_tdata[1]),
    .mac1_tkeep(mac_tkeep[1]),
    .mac1_tlast(mac_tlast[1]),
    .mac1_tvalid(mac_tvalid[1]),
    .mac1_tready(mac_tready[1]),

    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_first(link_first[2]),
    .link2_last(link_last[2]),
    .link2_bytes(link_bytes[2]),
    .link2_err(link_err[2]),
    .link2_meta(link_meta[2]),
    .link2_credit(link_credit[2]),
    .mac2_tdata(mac_tdata[2]),
    .mac2_tkeep(mac_tkeep[2]),
    .mac2_tlast(mac_tlast[2]),
    .mac2_tvalid(mac_tvalid[2]),
    .mac2_tready(mac_tready[2]),

    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_first(link_first[3]),
    .link3_last(link_last[3]),
    .link3_bytes(link_bytes[3]),
    .link3_err(link_err[3]),
    .link3_meta(link_meta[3]),
    .link3_credit(link_credit[3]),
    .mac3_tdata(mac_tdata[3]),
    .mac3_tkeep(mac_tkeep[3]),
    .mac3_tlast(mac_tlast[3]),
    .mac3_tvalid(mac_tvalid[3]),
    .mac3_tready(mac_tready[3]),

    .link4_valid(link_valid[4]),
    .link4_data(link_data[4]),
    .link4_first(link_first[4]),
    .link4_last(link_last[4]),
    .link4_bytes(link_bytes[4]),
    .link4_err(link_err[4]),
    .link4_meta(link_meta[4]),
    .link4_credit(link_credit[4]),
    .mac4_tdata(mac_tdata[4]),
    .mac4_tkeep(mac_tkeep[4]),
    .mac4_tlast(mac_tlast[4]),
    .mac4_tvalid(mac_tvalid[4]),
    .mac4_tready(mac_tready[4]),

    .link5_valid(link_valid[5]),
    .link5_data(link_data[5]),
    .link5_first(link_first[5]),
    .link5_last(link_last[5]),
    .link5_bytes(link_bytes[5]),
    .link5_err(link_err[5]),
    .link5_meta(link_meta[5]),
    .link5_credit(link_credit[5]),
    .mac5_tdata(mac_tdata[5]),
    .mac5_tkeep(mac_tkeep[5]),
    .mac5_tlast(mac_tlast[5]),
    .mac5_tvalid(mac_tvalid[5]),
    .mac5_tready(mac_tready[5]),

    .link6_valid(link_valid[6]),
    .link6_data(link_data[6]),
    .link6_first(link_first[6]),
    .link6_last(link_last[6]),
    .link6_bytes(link_bytes[6]),
    .link6_err(link_err[6]),
    .link6_meta(link_meta[6]),
    .link6_credit(link_credit[6]),
    .mac6_tdata(mac_tdata[6]),
    .mac6_tkeep(mac_tkeep[6]),
    .mac6_tlast(mac_tlast[6]),
    .mac6_tvalid(mac_tvalid[6]),
    .mac6_tready(mac_tready[6]),

    .link7_valid(link_valid[7]),
    .link7_data(link_data[7]),
    .link7_first(link_first[7]),
    .link7_last(link_last[7]),
    .link7_bytes(link_bytes[7]),
    .link7_err(link_err[7]),
    .link7_meta(link_meta[7]),
    .link7_credit(link_credit[7]),
    .mac7_tdata(mac_tdata[7]),
    .mac7_tkeep(mac_tkeep[7]),
    .mac7_tlast(mac_tlast[7]),
    .mac7_tvalid(mac_tvalid[7]),
    .mac7_tready(mac_tready[7]),

    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    egr_tm_model #(
      .PORT(p)
    ) u_tm (
      .clk(clk),
      .rst_n(rst_n),
      .link_valid(link_valid[p]),
      .link_data(link_data[p]),
      .link_first(link_first[p]),
      .link_last(link_last[p]),
      .link_bytes(link_bytes[p]),
      .link_err(link_err[p]),
      .link_meta(link_meta[p]),
      .link_credit(link_credit[p])
    );

    egr_mac_model #(
      .PORT(p)
    ) u_mac (
      .clk(clk),
      .rst_n(rst_n),
      .tdata(mac_tdata[p]),
      .tkeep(mac_tkeep[p]),
      .tlast(mac_tlast[p]),
      .tvalid(mac_tvalid[p]),
      .tready(mac_tready[p])
    );
  end

  egr_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .rst_n(rst_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // Edge count and the first edge after each release of rst_n
  bit rst_was_low;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      rst_was_low = 1;
    end else if (rst_was_low) begin
      rst_was_low = 0;
      reset_rise_edge = cycle;
    end
  end

  string test_name;
  int seed;
  egr_register_model shadow;

  //--------------------------------------------------------------------------------------------------------------------
  // Resets

  // Reset edges are placed 0.1 ns after a clock edge, never on one
  task automatic core_reset(real low_ns);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    on_core_release();
  endtask

  task automatic apb_reset(real low_ns);
    @(posedge pclk);
    #0.1;
    presetn = 0;
    #(low_ns);
    presetn = 1;
  endtask

  function automatic void on_core_release();
    shadow.reset_core();
    for (int p = 0; p < PORTS; p++)
      reset_history(p, shadow.config_of(p));
  endfunction

  // The first 64 pulses after a reset, whatever traffic has used since
  task automatic wait_credits(int limit = 200);
    for (int p = 0; p < PORTS; p++) begin
      int waited;
      waited = 0;
      while (credits_seen[p] < CREDITS && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (credits_seen[p] < CREDITS)
        fail($sformatf("port %0d returned %0d credits after reset, expected %0d", p, credits_seen[p], CREDITS));
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Register access

  task automatic apb_access(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                            output bit [31:0] read_data, output bit error, output bit completed);
    longint start_edge;
    longint end_edge;
    int port;
    bit pending;
    longint pending_start;
    egr_register_model trial;

    // A write that changes what the pipe uses is a candidate from its start, and replaces the old value once done
    pending = 0;
    port = int'(address[10:8]);
    if (write) begin
      trial = shadow.copy();
      if (trial.write(address, data)) begin
        pending = 1;
        pending_start = cycle;
        add_history(port, trial.config_of(port), pending_start, NEVER);
      end
    end
    u_apb.transfer(write, address, data, strobe, read_data, error, completed, start_edge, end_edge);
    if (write && completed && !error)
      void'(shadow.write(address, data));
    if (pending)
      for (int k = history_value[port].size() - 1; k >= 0; k--)
        if (history_start[port][k] == pending_start && history_end[port][k] == NEVER) begin
          if (completed && !error) begin
            history_end[port][k] = end_edge;
          end else if (completed) begin
            history_value[port].delete(k);
            history_start[port].delete(k);
            history_end[port].delete(k);
          end
          break;
        end
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [31:0] value;
    bit error;
    bit completed;
    apb_access(1, address, data, strobe, value, error, completed);
    if (!completed || error != (strobe != 4'hF))
      fail($sformatf("APB write of %08x to %04x with pstrb %x: completed %0d, pslverr %0d", data, address, strobe,
                     completed, error));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    bit error;
    bit completed;
    apb_access(0, address, 0, 0, value, error, completed);
    if (!completed || error)
      fail($sformatf("APB read of %04x: completed %0d, pslverr %0d", address, completed, error));
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] expected, string what = "");
    bit [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("register %04x%s reads %08x, expected %08x", address, what, value, expected));
  endtask

  task automatic check_shadow(bit [15:0] address);
    check_register(address, shadow.read(address));
  endtask

  task automatic set_address(int port, bit [7:0] low_offset, bit [47:0] value);
    write_register(port_address(port, low_offset), value[31:0]);
    write_register(port_address(port, low_offset + 8'h4), {16'($urandom()), value[47:32]});
  endtask

  function automatic bit [47:0] random_address();
    return {16'($urandom()), 32'($urandom())};
  endfunction

  task automatic configure_ports(int entries, bit [1:0] ctrl [PORTS]);
    for (int p = 0; p < PORTS; p++)
      if (ctrl[p] != 2'b11)
        write_register(port_address(p, OFFSET_CTRL), {30'($urandom()), ctrl[p]});
    for (int p = 0; p < PORTS; p++) begin
      set_address(p, OFFSET_SA_LO, random_address());
      for (int i = 0; i < entries; i++)
        set_address(p, OFFSET_DA + 8'(8 * i), random_address());
    end
  endtask

  task automatic read_counter(int port, bit [7:0] offset, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    read_register(port_address(port, offset), low);
    read_register(port_address(port, offset + 8'h4), high);
    value = {high, low};
  endtask

  task automatic check_counters(int first, int count);
    for (int n = 0; n < count; n++) begin
      int p;
      bit [63:0] frames;
      bit [63:0] bytes;
      bit [63:0] underruns;
      bit [63:0] errors_counted;
      p = (first + n) % PORTS;
      read_counter(p, OFFSET_FRAMES, frames);
      read_counter(p, OFFSET_BYTES, bytes);
      read_counter(p, OFFSET_UNDERRUN, underruns);
      read_counter(p, OFFSET_ERROR, errors_counted);
      if (frames != good_frames[p] || bytes != good_bytes[p])
        fail($sformatf("port %0d counts %0d frames and %0d bytes, expected %0d and %0d", p, frames, bytes,
                       good_frames[p], good_bytes[p]));
      if (underruns + errors_counted != underrun_frames[p] + error_frames[p] + either_frames[p]
          || underruns < underrun_frames[p] || underruns > underrun_frames[p] + either_frames[p])
        fail($sformatf("port %0d counts %0d underruns and %0d errors, expected %0d and %0d (%0d either way)", p,
                       underruns, errors_counted, underrun_frames[p], error_frames[p], either_frames[p]));
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Frames

  function automatic void put_ipv4(egr_frame frame, int at, int ttl, bit [3:0] version = 4'h4);
    bit [31:0] sum;
    bit [15:0] checksum;
    frame.data[at] = {version, 4'h5};
    frame.data[at + 1] = 8'h00;
    frame.data[at + 2] = 8'((frame.data.size() - at) >> 8);
    frame.data[at + 3] = 8'(frame.data.size() - at);
    frame.data[at + 6] = 8'h40;
    frame.data[at + 7] = 8'h00;
    frame.data[at + 8] = ttl < 0 ? 8'($urandom_range(2, 255)) : 8'(ttl);
    frame.data[at + 9] = 8'h11;
    frame.data[at + 10] = 8'h00;
    frame.data[at + 11] = 8'h00;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {frame.data[at + i], frame.data[at + i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    checksum = ~sum[15:0];
    frame.data[at + 10] = checksum[15:8];
    frame.data[at + 11] = checksum[7:0];
  endfunction

  // kind: 0 IPv4, 1 EtherType 0x0800 with version 6, 2 another EtherType
  function automatic egr_frame build_frame(int port, int length, bit [1:0] op, int tags, int kind, int ttl,
                                           bit ttl_dec, bit err, int hop = -1);
    egr_frame frame;
    int at;
    frame = new(port, length);
    frame.id = next_frame_id++;
    for (int i = 0; i < length; i++)
      frame.data[i] = 8'($urandom());
    at = 12;
    for (int t = 0; t < tags; t++) begin
      bit [15:0] tpid;
      tpid = $urandom_range(1) ? 16'h8100 : 16'h88A8;
      frame.data[at] = tpid[15:8];
      frame.data[at + 1] = tpid[7:0];
      at += 4;
    end
    if (kind == 2) begin
      frame.data[at] = 8'h86;
      frame.data[at + 1] = 8'hDD;
    end else begin
      frame.data[at] = 8'h08;
      frame.data[at + 1] = 8'h00;
      put_ipv4(frame, at + 2, ttl, kind == 0 ? 4'h4 : 4'h6);
    end
    frame.meta = {ttl_dec, op, 16'($urandom()), hop < 0 ? 4'($urandom()) : 4'(hop)};
    frame.err = err;
    return frame;
  endfunction

  function automatic int link_length(int mac_length, bit [1:0] op, int tags);
    if (op == TAG_INSERT)
      return mac_length - 8;
    if (op == TAG_STRIP && tags > 0)
      return mac_length;
    return mac_length - 4;
  endfunction

  function automatic egr_frame random_frame(int port, int max_length = 9212, int error_percent = 3);
    int length;
    int pick;
    bit [1:0] op;
    int tags;
    pick = $urandom_range(99);
    if (pick < 40)
      length = $urandom_range(60, 128);
    else if (pick < 70)
      length = $urandom_range(129, 600);
    else if (pick < 96)
      length = $urandom_range(601, 2000);
    else
      length = $urandom_range(2001, 9212);
    if (length > max_length)
      length = max_length;
    op = 2'($urandom());
    tags = $urandom_range(9) < 6 ? 0 : ($urandom_range(3) == 0 ? 2 : 1);
    return build_frame(port, length, op, tags, $urandom_range(9) < 7 ? 0 : $urandom_range(1, 2),
                       $urandom_range(4) == 0 ? $urandom_range(0, 1) : -1, 1'($urandom()),
                       $urandom_range(99) < error_percent);
  endfunction

  task automatic send(egr_frame frame);
    tx_queue[frame.port].push_back(frame);
  endtask

  function automatic bit port_idle(int port);
    return !link_busy[port] && tx_queue[port].size() == 0 && expect_queue[port].size() == 0 && !mac_busy[port];
  endfunction

  task automatic wait_port_idle(int port, int limit = 20000);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!port_idle(port)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d not idle after %0d cycles: %0d frames queued, %0d expected, link busy %0d, MAC busy %0d",
                       port, limit, tx_queue[port].size(), expect_queue[port].size(), link_busy[port], mac_busy[port]));
        return;
      end
    end
  endtask

  task automatic wait_all_idle(int limit = 20000);
    for (int p = 0; p < PORTS; p++)
      wait_port_idle(p, limit);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask


  //--------------------------------------------------------------------------------------------------------------------
  // Per-port sequences in parallel

  bit stream_stop [PORTS];
  bit config_done;
  longint tally_ring [PORTS][16];
  longint bytes_ring [PORTS][16];

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++) begin
      tally_ring[p][cycle % 16] = good_frames[p];
      bytes_ring[p][cycle % 16] = good_bytes[p];
    end

  // Keeps a port's link busy with random frames until its stop bit is set, or with until_patterns_done until the
  // ready patterns have all been applied. Nested forks are avoided because their captures are shared between the
  // eight concurrent calls in the simulator.
  task automatic stream_random(int port, int max_length = 9212, int gap_percent = 0, int hop = -1,
                               bit until_patterns_done = 0, bit change_ready = 0);
    longint next_change;
    next_change = 0;
    while (!stream_stop[port] && !(until_patterns_done && ready_mode[port] != READY_PATTERNS)) begin
      if (change_ready && cycle >= next_change) begin
        next_change = cycle + $urandom_range(100, 400);
        case ($urandom_range(3))
          0: ready_mode[port] = READY_HIGH;
          1: begin
            ready_mode[port] = READY_RANDOM;
            ready_percent[port] = $urandom_range(20, 95);
          end
          2: ready_mode[port] = READY_PACED;
          default: begin
            pattern_first[port] = $urandom_range(509);
            pattern_step[port] = 1;
            pattern_dwell[port] = 64;
            ready_mode[port] = READY_PATTERNS;
          end
        endcase
      end
      if (tx_queue[port].size() < 2) begin
        egr_frame frame;
        frame = random_frame(port, max_length);
        if (hop >= 0)
          frame.meta[3:0] = 4'(hop);
        if (gap_percent > 0)
          foreach (frame.gap_before[i])
            if ($urandom_range(99) < gap_percent)
              frame.gap_before[i] = $urandom_range(1, 6);
        send(frame);
      end
      @(negedge clk);
    end
    if (change_ready)
      ready_mode[port] = READY_HIGH;
  endtask

  task automatic run_port(string which, int port);
    case (which)
      "frames": frames_port(port);
      "patterns": patterns_port(port);
      "late": late_port(port);
      "long": long_port(port);
      "stream": stream_random(port, 3000, 5);
      "stream_short": stream_random(port, 200, 0, 0);
      "workload": workload_port(port);
      "latency": latency_port(port);
      "random": stream_random(port, 9212, 8, -1, 0, 1);
      default: fail($sformatf("unknown port sequence %s", which));
    endcase
  endtask

  // One runner starts the per-port sequences, so that each exists once in the compiled bench
  string port_request;
  bit port_request_valid;
  int ports_running;

  initial begin : port_runner
    port_request_valid = 0;
    ports_running = 0;
    forever begin
      @(negedge clk);
      if (port_request_valid) begin
        automatic string which = port_request;
        port_request_valid = 0;
        for (int p = 0; p < PORTS; p++) begin
          automatic int port = p;
          ports_running++;
          fork
            begin
              run_port(which, port);
              ports_running--;
            end
          join_none
        end
      end
    end
  end

  task automatic start_ports(string which);
    for (int p = 0; p < PORTS; p++)
      stream_stop[p] = 0;
    port_request = which;
    port_request_valid = 1;
    while (port_request_valid)
      @(negedge clk);
  endtask

  task automatic wait_ports();
    while (ports_running > 0)
      @(negedge clk);
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PORTS; p++)
      stream_stop[p] = 1;
    wait_ports();
  endtask

  // Traffic starts at once and the ports are configured while it runs
  task automatic run_with_config(string which, int entries, bit [1:0] ctrl [PORTS]);
    config_done = 0;
    start_ports(which);
    configure_ports(entries, ctrl);
    config_done = 1;
    wait_ports();
  endtask

  function automatic void all_ctrl(output bit [1:0] ctrl [PORTS], input bit [1:0] value = 2'b11);
    for (int p = 0; p < PORTS; p++)
      ctrl[p] = value;
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Frame processing: size classes, tags, IPv4 and TTL, padding, ingress errors

  task automatic test_frames();
    bit [1:0] ctrl [PORTS];
    all_ctrl(ctrl);
    ctrl[4] = 2'b00;
    ctrl[5] = 2'b01;
    ctrl[6] = 2'b10;
    run_with_config("frames", 1, ctrl);
  endtask

  task automatic frames_port(int port);
    int sizes [8];
    int ttls [4];
    egr_frame frame;
    sizes = '{64, 65, 96, 97, 256, 257, 1500, 9000};
    ttls = '{0, 1, 64, 255};
    ready_mode[port] = port % 2 ? READY_RANDOM : READY_HIGH;
    ready_percent[port] = 70;

    // Every size class kept, then with one tag operation
    for (int i = 0; i < 8; i++) begin
      send(build_frame(port, link_length(sizes[i], TAG_KEEP, 0), TAG_KEEP, 0, i % 3, -1, 1, 0, i % 2));
      case ((port + i) % 4)
        0: begin
          if (sizes[i] >= 68)
            send(build_frame(port, link_length(sizes[i], TAG_INSERT, 0), TAG_INSERT, 0, 0, -1, 1, 0, 0));
          else
            send(build_frame(port, link_length(sizes[i], TAG_STRIP, 0), TAG_STRIP, 0, 0, -1, 1, 0, 0));
        end
        1: send(build_frame(port, link_length(sizes[i], TAG_STRIP, 1), TAG_STRIP, 1, 0, -1, 1, 0, 0));
        2: begin
          if (sizes[i] >= 68)
            send(build_frame(port, link_length(sizes[i], TAG_INSERT, 1), TAG_INSERT, 1, 0, -1, 1, 0, 0));
          else
            send(build_frame(port, link_length(sizes[i], TAG_KEEP, 1), TAG_KEEP, 1, 0, -1, 1, 0, 0));
        end
        default: send(build_frame(port, link_length(sizes[i], TAG_KEEP, 2), TAG_KEEP, 2, 0, -1, 1, 0, 0));
      endcase
    end

    // TTL of IPv4 frames: untagged, tagged, after insert and after strip
    foreach (ttls[i]) begin
      send(build_frame(port, 100 + i, TAG_KEEP, 0, 0, ttls[i], 1, 0));
      send(build_frame(port, 120 + i, TAG_KEEP, 1, 0, ttls[i], 1, 0));
      send(build_frame(port, 140 + i, TAG_INSERT, 0, 0, ttls[i], 1, 0));
      send(build_frame(port, 160 + i, TAG_STRIP, 1, 0, ttls[i], 1, 0));
    end
    send(build_frame(port, 180, TAG_KEEP, 0, 0, 64, 0, 0));
    send(build_frame(port, 181, TAG_STRIP, 2, 0, 64, 1, 0));
    send(build_frame(port, 182, TAG_INSERT, 1, 0, 64, 1, 0));
    send(build_frame(port, 183, TAG_KEEP, 2, 0, 64, 1, 0));
    send(build_frame(port, 184, TAG_KEEP, 0, 1, 64, 1, 0));
    send(build_frame(port, 185, TAG_KEEP, 0, 2, 64, 1, 0));
    send(build_frame(port, 186, 2'd3, 1, 0, 64, 1, 0));
    send(build_frame(port, 187, TAG_STRIP, 0, 0, 64, 1, 0));

    // Stripped frames padded to 60 bytes
    for (int length = 60; length < 64; length++)
      send(build_frame(port, length, TAG_STRIP, 1, length % 2 ? 2 : 0, -1, 1, 0));

    // Ingress errors
    send(build_frame(port, 60, TAG_KEEP, 0, 0, -1, 1, 1));
    send(build_frame(port, 61, TAG_KEEP, 0, 2, -1, 1, 1));
    send(build_frame(port, 253, TAG_INSERT, 0, 0, -1, 1, 1));
    send(build_frame(port, 1496, TAG_KEEP, 1, 0, -1, 1, 1));

    // Longest link frame
    send(build_frame(port, 9212, port % 2 ? TAG_INSERT : TAG_KEEP, 0, 0, -1, 1, 0));

    // The specification's example frame, good and stomped, once address replacement is off
    if (port == 4) begin
      while (!config_done)
        @(negedge clk);
      for (int e = 0; e < 2; e++) begin
        frame = new(port, 60);
        frame.id = next_frame_id++;
        foreach (frame.data[i])
          frame.data[i] = 8'(i);
        frame.meta = 0;
        frame.err = e;
        frame.note = "example frame of the specification";
        send(frame);
      end
    end
    wait_port_idle(port);
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // MAC ready in every pattern of period 1 to 8, then a stall with empty stages

  task automatic test_ready_patterns();
    bit [1:0] ctrl [PORTS];
    all_ctrl(ctrl);
    run_with_config("patterns", 1, ctrl);
  endtask

  task automatic patterns_port(int port);
    egr_frame frame;
    stream_stop[port] = 0;
    pattern_first[port] = port;
    pattern_step[port] = PORTS;
    pattern_dwell[port] = 16;
    ready_mode[port] = READY_PATTERNS;
    stream_random(port, 1600, 0, -1, 1);
    wait_port_idle(port);

    // Header cell, link pause, MAC pause after a few beats while the rest lands, then ready returns
    for (int k = 0; k < 2; k++) begin
      frame = build_frame(port, k ? 1996 : 1496, TAG_KEEP, 0, 0, -1, 1, 0);
      frame.gap_before[8] = 30;
      frame.pause_after = 1 + (port + 3 * k) % 7;
      frame.pause_cycles = 100 + 100 * k;
      frame.note = "stall with empty stages";
      send(frame);
      send(build_frame(port, 60, TAG_KEEP, 0, 0, -1, 1, 0));
      wait_port_idle(port);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Late cells, real gaps and ingress errors, with ready high on ports 0 to 3 and paced on ports 4 to 7

  task automatic test_late_cells();
    bit [1:0] ctrl [PORTS];
    all_ctrl(ctrl);
    run_with_config("late", 1, ctrl);
  endtask

  task automatic late_port(int port);
    int delays [3];
    int cells [2];
    egr_frame frame;
    delays = '{1, 4, 12};
    cells = '{1, 4};
    ready_mode[port] = port < 4 ? READY_HIGH : READY_PACED;

    // Next cell late by 1, 4 and 12 cycles
    foreach (delays[d])
      foreach (cells[c]) begin
        frame = build_frame(port, 1496, TAG_KEEP, 0, 0, -1, 1, 0);
        frame.gap_before[8 * cells[c]] = delays[d];
        frame.note = $sformatf("cell %0d late by %0d", cells[c], delays[d]);
        send(frame);
      end

    // Gaps inside the header cell and inside later cells
    frame = build_frame(port, 1496, TAG_INSERT, 0, 0, -1, 1, 0);
    frame.gap_before[3] = 12;
    frame.gap_before[19] = 4;
    frame.gap_before[29] = 1;
    frame.note = "gaps inside cells";
    send(frame);

    // Real gaps, which must stomp with ready high, one of them on a frame with an ingress error
    for (int g = 0; g < 3; g++) begin
      frame = build_frame(port, 1496, g == 1 ? TAG_STRIP : TAG_KEEP, g == 1 ? 1 : 0, 0, -1, 1, g == 2);
      frame.gap_before[g == 0 ? 16 : 24] = g == 0 ? 30 : 80;
      frame.note = g == 2 ? "real gap and ingress error" : "real gap";
      send(frame);
    end

    // Underrun near the end of a frame, with a good frame right behind it
    for (int g = 0; g <= 24; g += 3) begin
      frame = build_frame(port, 600, TAG_KEEP, 0, 0, -1, 1, 0);
      frame.gap_before[g % 2 == 0 ? 16 : 18] = g;
      frame.note = $sformatf("%s late by %0d", g % 2 == 0 ? "tail cell" : "last beat", g);
      send(frame);
      send(build_frame(port, 200, TAG_KEEP, 0, 0, -1, 1, 0));
    end

    // Ingress error on a cut-through frame
    send(build_frame(port, 2000, TAG_STRIP, 1, 0, -1, 1, 1));
    wait_port_idle(port);
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // A stored 9000-byte frame read with ready high while new frames land at every phase

  task automatic test_long_frame();
    bit [1:0] ctrl [PORTS];
    all_ctrl(ctrl);
    run_with_config("long", 1, ctrl);
  endtask

  task automatic long_port(int port);
    egr_frame frame;
    // The first frame is stored whole, the second is still arriving when ready rises
    for (int r = 0; r < 2; r++) begin
      int phase;
      phase = 2 * port + r;
      ready_mode[port] = READY_LOW;
      frame = build_frame(port, 8996, TAG_KEEP, 0, 2, -1, 1, 0);
      frame.note = $sformatf("%s 9000-byte frame, new frames at phase %0d", r == 0 ? "stored" : "arriving", phase);
      send(frame);
      wait_cycles(2);
      while (r == 0 && link_busy[port])
        @(negedge clk);
      wait_cycles(40);
      ready_mode[port] = READY_HIGH;
      wait_cycles(phase);
      for (int i = 0; i < 24; i++) begin
        case (i % 3)
          0: send(build_frame(port, 92, TAG_KEEP, 0, 0, -1, 1, 0));
          1: send(build_frame(port, 65, TAG_STRIP, 1, 0, -1, 1, 0));
          default: send(build_frame(port, 61, TAG_KEEP, 0, 0, -1, 1, 0));
        endcase
        if (i == 11)
          send(build_frame(port, 1496, TAG_INSERT, 0, 0, -1, 1, 0));
      end
      wait_port_idle(port);
    end

    // Cut-through 9000-byte frames with ready high and frames right behind them
    send(build_frame(port, 8996, TAG_KEEP, 0, 0, -1, 1, 0));
    for (int i = 0; i < 8; i++)
      send(build_frame(port, 92, TAG_KEEP, 0, 0, -1, 1, 0));
    send(build_frame(port, 8992, TAG_INSERT, 0, 0, -1, 1, 0));
    send(build_frame(port, 61, TAG_KEEP, 0, 0, -1, 1, 0));
    wait_port_idle(port);
    protocol_cases(port);
  endtask

  // Cases from the counterexamples of the protocol models
  task automatic protocol_cases(int port);
    egr_frame frame;

    // Bank parity across frames: odd beat counts back to back, then 8n + 1 beats, whose reads can free two cells
    for (int i = 0; i < 16; i++)
      send(build_frame(port, i % 2 ? 93 : 61, TAG_KEEP, 0, 0, -1, 1, 0));
    for (int i = 0; i < 4; i++)
      send(build_frame(port, i % 2 ? 520 : 257, TAG_KEEP, 0, 0, -1, 1, 0));
    wait_port_idle(port);

    // Cell reuse before read: a nearly full buffer, then two-cell frames back to back
    ready_mode[port] = READY_LOW;
    for (int i = 0; i < 58; i++)
      send(build_frame(port, 252, TAG_KEEP, 0, 0, -1, 1, 0));
    for (int i = 0; i < 8; i++)
      send(build_frame(port, 400, TAG_KEEP, 0, 0, -1, 1, 0));
    while (credits_held[port] > 0 || tx_queue[port].size() > 8)
      @(negedge clk);
    wait_cycles(20);
    ready_mode[port] = READY_HIGH;
    wait_port_idle(port);

    // Late next cell with few free cells, and a new frame right behind it
    ready_mode[port] = READY_LOW;
    for (int i = 0; i < 56; i++)
      send(build_frame(port, 252, TAG_KEEP, 0, 0, -1, 1, 0));
    frame = build_frame(port, 600, TAG_KEEP, 0, 0, -1, 1, 0);
    frame.gap_before[8] = 40;
    frame.note = "late next cell with few free cells";
    send(frame);
    send(build_frame(port, 400, TAG_KEEP, 0, 0, -1, 1, 0));
    while (credits_held[port] > 4)
      @(negedge clk);
    ready_mode[port] = READY_RANDOM;
    ready_percent[port] = 50;
    wait_port_idle(port);
    ready_mode[port] = READY_HIGH;
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    bit [15:0] holes [6];
    bit [3:0] strobes [3];
    bit [31:0] staged;
    int port;
    int other;
    port = seed % PORTS;
    other = (port + 3) % PORTS;

    // Reset values: every register of one port, and CTRL of the others
    check_register(ADDRESS_ID, ID_VALUE, " (ID)");
    check_register(ADDRESS_SCRATCH, 0, " (SCRATCH reset)");
    check_register(port_address(port, OFFSET_CTRL), 32'h3, " (CTRL reset)");
    check_register(port_address(port, OFFSET_SA_LO), 0, " (SA_LO reset)");
    check_register(port_address(port, OFFSET_SA_HI), 0, " (SA_HI reset)");
    for (int i = 0; i < 32; i++)
      check_register(port_address(port, OFFSET_DA + 8'(4 * i)), 0, " (DA reset)");
    for (int i = 0; i < 8; i++)
      check_register(port_address(port, OFFSET_FRAMES + 8'(4 * i)), 0, " (counter reset)");
    for (int p = 0; p < PORTS; p++)
      if (p != port)
        check_register(port_address(p, OFFSET_CTRL), 32'h3, " (CTRL reset)");

    // Unmapped addresses read zero and ignore writes, without an error
    holes = '{16'h0008, 16'h0FFC, 16'h1004, 16'h10E0, 16'h17FC, 16'h8000};
    foreach (holes[i]) begin
      write_register(holes[i] | 16'(port << 8) & 16'h0700, $urandom());
      check_register(holes[i] | 16'(port << 8) & 16'h0700, 0, " (unmapped)");
    end

    // SCRATCH with apb_paddr[1:0] ignored, and ID read-only
    write_register(ADDRESS_SCRATCH | 16'h1, 32'hA5A5_5A5A);
    check_register(ADDRESS_SCRATCH | 16'h2, 32'hA5A5_5A5A, " (SCRATCH)");
    write_register(ADDRESS_ID, 32'h1234_5678);
    check_register(ADDRESS_ID | 16'h3, ID_VALUE, " (ID after a write)");

    // CTRL keeps bits 1:0, and bit 2 of revision B reads zero
    write_register(port_address(port, OFFSET_CTRL), 32'hFFFF_FFFF);
    check_shadow(port_address(port, OFFSET_CTRL));
    write_register(port_address(port, OFFSET_CTRL), 32'h0000_0006);
    check_shadow(port_address(port, OFFSET_CTRL));
    write_register(port_address(port, OFFSET_CTRL), 32'h0000_0001);
    check_shadow(port_address(port, OFFSET_CTRL));

    // SA: the committed value reads back while the staging register holds the new low word
    staged = $urandom();
    write_register(port_address(port, OFFSET_SA_LO), staged);
    check_shadow(port_address(port, OFFSET_SA_LO));
    write_register(port_address(port, OFFSET_SA_HI), 32'hFFFF_0000 | 32'($urandom_range(0, 65535)));
    check_shadow(port_address(port, OFFSET_SA_LO));
    check_shadow(port_address(port, OFFSET_SA_HI));

    // Every DA entry of the port, then all of them read back
    for (int i = 0; i < 16; i++)
      set_address(port, OFFSET_DA + 8'(8 * i), random_address());
    for (int i = 0; i < 32; i++)
      check_shadow(port_address(port, OFFSET_DA + 8'(4 * i)));

    // One staging register per port, committed by whichever _HI register of that port is written
    write_register(port_address(port, OFFSET_SA_LO), 32'h0BAD_F00D);
    write_register(port_address(other, OFFSET_SA_LO), 32'h1357_9BDF);
    write_register(port_address(port, OFFSET_DA + 8'h2C), 32'h0000_0A0A);
    write_register(port_address(other, OFFSET_DA + 8'h7C), 32'h0000_0B0B);
    check_shadow(port_address(port, OFFSET_DA + 8'h28));
    check_shadow(port_address(port, OFFSET_SA_LO));
    check_shadow(port_address(other, OFFSET_DA + 8'h78));
    check_shadow(port_address(other, OFFSET_DA + 8'h7C));

    // A write whose pstrb is not 0xF fails and changes nothing, the staging register included
    strobes = '{4'h0, 4'h7, 4'hE};
    foreach (strobes[i])
      write_register(ADDRESS_SCRATCH, $urandom(), strobes[i]);
    check_shadow(ADDRESS_SCRATCH);
    staged = $urandom();
    write_register(port_address(other, OFFSET_SA_LO), staged);
    write_register(port_address(other, OFFSET_SA_LO), ~staged, 4'h8);
    write_register(port_address(other, OFFSET_CTRL), 32'h0, 4'h3);
    write_register(port_address(other, OFFSET_SA_HI), 32'h0000_1234);
    check_shadow(port_address(other, OFFSET_SA_LO));
    check_shadow(port_address(other, OFFSET_CTRL));

    // Counters ignore writes
    write_register(port_address(port, OFFSET_FRAMES), 32'hFFFF_FFFF);
    write_register(port_address(port, OFFSET_BYTES + 8'h4), 32'hFFFF_FFFF);
    check_register(port_address(port, OFFSET_FRAMES), 0, " (counter after a write)");
    check_register(port_address(port, OFFSET_BYTES + 8'h4), 0, " (counter after a write)");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Counters and addresses used while frames pass

  task automatic test_live_config();
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = p % 2 ? READY_RANDOM : READY_HIGH;

    // A low word lies between the counts lower and upper its read, and interleaved reads keep each capture
    start_ports("stream");
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] other;
      longint lower;
      longint upper;
      lower = tally_ring[p][(cycle - 9) % 16];
      read_register(port_address(p, OFFSET_FRAMES), low);
      upper = good_frames[p];
      if (low < lower || low > upper)
        fail($sformatf("port %0d FRAMES_LO %0d outside %0d to %0d", p, low, lower, upper));
      lower = bytes_ring[p][(cycle - 9) % 16];
      read_register(port_address(p, OFFSET_BYTES), low);
      upper = good_bytes[p];
      if (low < lower || low > upper)
        fail($sformatf("port %0d BYTES_LO %0d outside %0d to %0d", p, low, lower, upper));
      read_register(port_address((p + 1) % PORTS, OFFSET_UNDERRUN), other);
      read_register(port_address(p, OFFSET_BYTES + 8'h4), high);
      if (high != 0)
        fail($sformatf("port %0d BYTES_HI reads %08x", p, high));
    end
    stop_streams();

    // Every frame carries the whole old or the whole new address, and CTRL changes between frames
    start_ports("stream_short");
    for (int p = 0; p < PORTS; p++) begin
      set_address(p, OFFSET_DA, random_address());
      set_address(p, OFFSET_SA_LO, random_address());
      write_register(port_address(p, OFFSET_CTRL), p % 2 ? 32'h1 : 32'h2);
    end
    for (int p = 0; p < PORTS; p++)
      set_address(p, OFFSET_DA, random_address());
    stop_streams();
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Resets

  // Holds rst_n low for low_ns from a point inside an APB write, then releases it so that an APB access phase and
  // a link beat fall on the first or second edge after the release
  task automatic core_reset_in_transfer(real low_ns, int access_edge, int write_delay);
    bit [31:0] data;
    bit error;
    bit completed;
    real fall_time;
    write_register(ADDRESS_SCRATCH, 32'h5C00_0000 | 32'($urandom_range(0, 65535)));
    fork
      apb_access(1, ADDRESS_SCRATCH, 32'hDEAD_BEEF, 4'hF, data, error, completed);
      begin
        wait_cycles(write_delay);
        #0.1;
        rst_n = 0;
        fall_time = $realtime;
      end
    join
    while ($realtime < fall_time + low_ns - 2.0 * PCLK_PERIOD)
      @(negedge clk);
    release_core(access_edge);
    wait_credits();
    check_shadow(ADDRESS_SCRATCH);
    check_shadow(port_address(access_edge, OFFSET_SA_LO));
  endtask

  task automatic release_core(int access_edge);
    bit [31:0] data;
    bit error;
    bit completed;
    // A port that finishes a cut cell first would see this frame too late to be sure of dropping it
    for (int p = 0; p < PORTS; p++) begin
      egr_frame frame;
      if (finish_cut_cell[p])
        continue;
      frame = build_frame(p, 92, TAG_KEEP, 0, 0, -1, 1, 0);
      frame.ignore_credits = 1;
      frame.expect_drop = 1;
      frame.gap_before[0] = (p / 2) % 2;
      frame.note = "sent right after reset";
      tx_queue[p].push_front(frame);
    end
    fork
      apb_access(0, ADDRESS_ID, 0, 0, data, error, completed);
      begin
        @(negedge pclk);
        if (access_edge == 1)
          @(posedge pclk);
        @(posedge clk);
        #0.1;
        rst_n = 1;
        on_core_release();
      end
    join
  endtask

  task automatic fill_cells(int port);
    ready_mode[port] = READY_LOW;
    send(build_frame(port, 1496, TAG_KEEP, 0, 0, -1, 1, 0));
    send(build_frame(port, 1400, TAG_STRIP, 1, 0, -1, 1, 0));
    for (int i = 0; i < 8; i++)
      send(build_frame(port, 200 + i, TAG_KEEP, 0, 0, -1, 1, 0));
  endtask

  task automatic test_reset_core();
    // Every port holds 20 cells when rst_n falls
    for (int p = 0; p < PORTS; p++)
      fill_cells(p);
    for (int p = 0; p < PORTS; p++)
      while (link_busy[p])
        @(negedge clk);
    wait_cycles(30);

    // The last access to every port before the reset writes a value other than the reset value
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 == seed % 4)
        write_register(port_address(p, OFFSET_SA_LO), $urandom() | 32'h1);
      write_register(port_address(p, OFFSET_CTRL), 32'($urandom_range(0, 2)));
    end
    core_reset_in_transfer(RST_MIN_NS, 1, 12);

    // CTRL and the staging registers back at their reset values
    for (int p = 0; p < PORTS; p++)
      check_shadow(port_address(p, OFFSET_CTRL));
    for (int p = seed % 4; p < PORTS; p += 4) begin
      write_register(port_address(p, OFFSET_SA_HI), $urandom());
      check_shadow(port_address(p, OFFSET_SA_LO));
    end
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = p % 2 ? READY_RANDOM : READY_HIGH;

    // Resets in mid-traffic, the odd ports finishing a cut cell after the release
    for (int p = 1; p < PORTS; p += 2)
      finish_cut_cell[p] = 1;
    start_ports("stream");
    for (int r = 0; r < 3; r++) begin
      wait_cycles($urandom_range(300, 700));
      core_reset_in_transfer(r % 2 ? RST_MIN_NS : 100.0, 2 - r % 2, $urandom_range(0, 60));
    end
    wait_cycles(400);
    stop_streams();
  endtask

  task automatic test_reset_apb();
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = p % 2 ? READY_RANDOM : READY_HIGH;
    start_ports("stream");
    for (int r = 0; r < 6; r++) begin
      bit [31:0] data;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit error;
      bit completed;
      wait_cycles($urandom_range(50, 300));

      // A transfer in flight when presetn falls is abandoned
      old_value = shadow.scratch;
      new_value = $urandom();
      fork
        apb_access(r % 2 == 0, r % 2 ? port_address(r, OFFSET_SA_LO) : ADDRESS_SCRATCH, new_value, 4'hF, data, error,
                   completed);
        begin
          wait_cycles($urandom_range(0, 50));
          apb_reset(PRESET_MIN_NS);
        end
      join

      // Served normally from the first pclk edge after the release, and the registers kept their values
      read_register(ADDRESS_SCRATCH, data);
      if (data != old_value && data != new_value)
        fail($sformatf("SCRATCH reads %08x after an abandoned write, expected %08x or %08x", data, old_value,
                       new_value));
      shadow.scratch = data;
      check_shadow(port_address(r, OFFSET_SA_LO));
      check_shadow(port_address(r, OFFSET_CTRL));
      write_register(port_address(r, OFFSET_SA_HI), $urandom());
    end
    stop_streams();
  endtask

  // Each reset at its minimum length, alone or together, started in each clk cycle of an APB write, to SCRATCH in
  // even cycles and to a port's CTRL in odd ones
  task automatic test_reset_sweep();
    bit [31:0] data;
    bit error;
    bit completed;
    longint start_edge;
    longint end_edge;
    int span;
    u_apb.transfer(1, ADDRESS_SCRATCH, 32'h1, 4'hF, data, error, completed, start_edge, end_edge);
    shadow.scratch = 1;
    span = int'(end_edge - start_edge);
    $display("bench: an APB write to SCRATCH spans %0d clk cycles", end_edge - start_edge);
    u_apb.transfer(1, port_address(0, OFFSET_CTRL), 32'h3, 4'hF, data, error, completed, start_edge, end_edge);
    $display("bench: an APB write to CTRL spans %0d clk cycles", end_edge - start_edge);
    if (end_edge - start_edge > span)
      span = int'(end_edge - start_edge);
    span += 4;
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = READY_HIGH;
    start_ports("stream_short");
    for (int k = 0; k < span; k++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] reset_value;
      bit [15:0] address;
      int port;
      int kind;
      kind = (k + seed) % 3;
      port = (k / 2) % PORTS;
      new_value = $urandom();
      if (k % 2) begin
        address = port_address(port, OFFSET_CTRL);
        old_value = {30'd0, shadow.ctrl[port]};
        new_value[1:0] = old_value[1:0] ^ 2'($urandom_range(1, 3));
        reset_value = 32'h3;
      end else begin
        address = ADDRESS_SCRATCH;
        old_value = shadow.scratch;
        reset_value = 0;
      end
      fork
        apb_access(1, address, new_value, 4'hF, data, error, completed);
        begin
          wait_cycles(k);
          #0.1;
          if (kind != 1)
            rst_n = 0;
          if (kind != 0)
            presetn = 0;
          if (kind != 0) begin
            #(PRESET_MIN_NS);
            presetn = 1;
          end
          if (kind != 1) begin
            #(kind == 0 ? RST_MIN_NS : RST_MIN_NS - PRESET_MIN_NS);
            rst_n = 1;
            on_core_release();
          end
        end
      join
      if (kind != 1)
        wait_cycles(4 * 12);
      if (k % 2)
        new_value = {30'd0, new_value[1:0]};
      read_register(address, data);
      if (kind == 1 ? (data != old_value && data != new_value) : data != reset_value)
        fail($sformatf("register %04x reads %08x after %s reset %0d cycles into a write", address, data,
                       kind == 0 ? "a core" : kind == 1 ? "an APB" : "a combined", k));
      if (k % 2)
        shadow.ctrl[port] = data[1:0];
      else
        shadow.scratch = data;
    end
    stop_streams();
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Line rate and latency

  // Segments: 65-byte frames kept, frames stripped to 65 bytes, bursts of 3-beat frames, and a mix
  task automatic test_workload();
    bit [1:0] ctrl [PORTS];
    real lowest;
    all_ctrl(ctrl);
    run_with_config("workload", 1, ctrl);
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < SEGMENTS; k++) begin
        real rate;
        longint span;
        span = segment_last[p][k] - segment_first[p][k] + 1;
        rate = segment_bytes[p][k] * 8.0 / (real'(span) * period_ns) / 200.0 * 100.0;
        $display("bench: port %0d segment %0d: %0d frames, %0d bytes with preamble and gap in %0d cycles, %0.1f%% of 200GbE",
                 p, k, segment_frames[p][k], segment_bytes[p][k], span, rate);
        if (segment_frames[p][k] == 0)
          fail($sformatf("port %0d: no frame measured in workload segment %0d", p, k));
        else if (rate < lowest)
          lowest = rate;
      end
    if (lowest > 1.0e8)
      lowest = 0.0;
    $display("FIGURE line_rate_pct %0.1f", lowest);
  endtask

  function automatic egr_frame workload_frame(int port, int kind, int segment);
    egr_frame frame;
    case (kind)
      0: frame = build_frame(port, 61, TAG_KEEP, 0, 0, -1, 1, 0);
      1: frame = build_frame(port, 65, TAG_STRIP, 1, 0, -1, 1, 0);
      default: frame = build_frame(port, 92, TAG_KEEP, 0, 0, -1, 1, 0);
    endcase
    frame.segment = segment;
    return frame;
  endfunction

  // The first and last frames of each segment are left out of its rate
  task automatic workload_port(int port);
    ready_mode[port] = READY_HIGH;
    for (int i = 0; i < 150; i++)
      send(workload_frame(port, 0, i >= 5 && i < 145 ? 0 : -1));
    for (int i = 0; i < 150; i++)
      send(workload_frame(port, 1, i >= 5 && i < 145 ? 1 : -1));
    for (int i = 0; i < 150; i++)
      send(workload_frame(port, i % 15 < 10 ? 2 : 0, i >= 5 && i < 145 ? 2 : -1));
    for (int i = 0; i < 150; i++)
      send(workload_frame(port, $urandom_range(2), i >= 5 && i < 145 ? 3 : -1));
    wait_port_idle(port);
  endtask

  task automatic test_latency();
    bit [1:0] ctrl [PORTS];
    all_ctrl(ctrl);
    run_with_config("latency", 1, ctrl);
    for (int p = 0; p < PORTS; p++) begin
      $display("bench: port %0d latency %0d to %0d cycles over %0d frames", p, latency_min[p], latency_max[p],
               latency_frames[p]);
      if (latency_max[p] > 14)
        fail($sformatf("port %0d latency %0d cycles, more than 14", p, latency_max[p]));
    end
    $display("FIGURE latency_cycles %0d", latency_max[7]);
  endtask

  task automatic latency_port(int port);
    int lengths [3];
    lengths = '{60, 253, 1496};
    ready_mode[port] = READY_HIGH;
    for (int op = 0; op < 3; op++)
      foreach (lengths[i]) begin
        send(build_frame(port, lengths[i] + (op == 2 ? 4 : 0), 2'(op), op == 2 ? 1 : 0, 0, -1, 1, 0));
        wait_port_idle(port);
        wait_cycles(20);
      end
    send(build_frame(port, 8996, TAG_KEEP, 0, 0, -1, 1, 0));
    wait_port_idle(port);

    // Idle link cycles inside the header cell, which the frame's start must wait for
    for (int k = 0; k < 2; k++) begin
      egr_frame frame;
      frame = build_frame(port, k ? 1496 : 253, k ? TAG_INSERT : TAG_KEEP, 0, 0, -1, 1, 0);
      frame.gap_before[k ? 1 : 5] = k ? 24 : 16;
      frame.note = "gap inside the header cell";
      send(frame);
      wait_port_idle(port);
      wait_cycles(20);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Random traffic, ready modes and register traffic together

  task automatic test_random();
    bit [1:0] ctrl [PORTS];
    all_ctrl(ctrl);
    start_ports("random");
    configure_ports(2, ctrl);
    for (int r = 0; r < 10; r++) begin
      int p;
      p = $urandom_range(PORTS - 1);
      wait_cycles($urandom_range(100, 300));
      case ($urandom_range(2))
        0: set_address(p, OFFSET_DA + 8'(8 * $urandom_range(1)), random_address());
        1: set_address(p, OFFSET_SA_LO, random_address());
        default: write_register(port_address(p, OFFSET_CTRL), $urandom());
      endcase
    end
    stop_streams();
  endtask


  //--------------------------------------------------------------------------------------------------------------------
  // Run control

  // The reference model must reproduce the specification's worked examples
  function automatic void check_model();
    egr_expect result;
    byte unsigned example [];
    egr_config_t plain;
    bit [15:0] checksum;
    example = new[60];
    foreach (example[i])
      example[i] = 8'(i);
    plain = '0;
    result = process_frame(example, 23'd0, plain);
    if (result.bytes.size() != 64 || result.fcs != 32'hB0EC_7FEE
        || {result.bytes[60], result.bytes[61], result.bytes[62], result.bytes[63]} != 32'hEE7F_ECB0)
      fail($sformatf("reference model: example frame FCS %08x", result.fcs));
    if ((result.fcs ^ STOMP_MASK) != 32'h4F13_8011)
      fail("reference model: example frame stomped FCS");
    checksum = ~ones_add(~16'hB861, 16'hFEFF);
    if (checksum != 16'hB961)
      fail($sformatf("reference model: checksum update gives %04x", checksum));
  endfunction

  initial begin
    real period;
    real pclk_offset;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8888;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_init(period);
    void'($urandom(seed));
    shadow = new();
    rst_was_low = 1;
    clk_half = period / 2.0;
    pclk_offset = 0.2 + $urandom_range(0, 9000) / 1000.0 + 0.0005;
    clk = 0;
    pclk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    check_model();

    // Both clocks run from the start, pclk at a random phase
    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none

    $display("bench: test %s seed %0d period %0.4f ns", test_name, seed, period);
    start_resets();
    run_test();
    finish_run();
  end

  // Both resets at their minimum length from the random start state, unless the test starts one alone
  task automatic start_resets();
    if (test_name == "reset_core") begin
      rst_n = 0;
      presetn = 1;
      #(RST_MIN_NS + 0.05);
      rst_n = 1;
      on_core_release();
      apb_reset(PRESET_MIN_NS);
    end else if (test_name == "reset_apb") begin
      rst_n = 1;
      presetn = 0;
      #(PRESET_MIN_NS + 0.05);
      presetn = 1;
      wait_cycles(20);
      core_reset(RST_MIN_NS);
    end else begin
      rst_n = 0;
      presetn = 0;
      #(PRESET_MIN_NS + 0.05);
      presetn = 1;
      #(RST_MIN_NS - PRESET_MIN_NS);
      rst_n = 1;
      on_core_release();
    end
    wait_credits();
  endtask

  task automatic run_test();
    case (test_name)
      "frames": test_frames();
      "ready_patterns": test_ready_patterns();
      "late_cells": test_late_cells();
      "long_frame": test_long_frame();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "live_config": test_live_config();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = READY_HIGH;
    wait_all_idle();
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      if (credits_held[p] != CREDITS)
        fail($sformatf("port %0d holds %0d credits when idle, expected %0d", p, credits_held[p], CREDITS));
    if (test_name != "registers")
      check_counters(test_name.len() + seed, 2);
    for (int p = 0; p < PORTS; p++)
      $display("bench: port %0d: %0d frames, %0d good, %0d underrun, %0d error, %0d either", p, frames_done[p],
               good_frames[p], underrun_frames[p], error_frames[p], either_frames[p]);
    $display("bench: %0d clk cycles, %0d APB transfers", cycle, u_apb.transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 25;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", limit_us));
    for (int p = 0; p < PORTS; p++)
      $display("bench: port %0d: %0d frames queued, %0d expected, %0d done, link busy %0d, MAC busy %0d, %0d credits, ready mode %0d, tvalid %b tready %b",
               p, tx_queue[p].size(), expect_queue[p].size(), frames_done[p], link_busy[p], mac_busy[p], credits_held[p],
               ready_mode[p], mac_tvalid[p], mac_tready[p]);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
