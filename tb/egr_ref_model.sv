`timescale 1ns / 1ps
// Reference model of the egress pipe's frame processing and registers
package egr_ref_model;

  localparam bit [31:0] STOMP_MASK = 32'hFFFF_FFFF;
  localparam bit [31:0] ID_VALUE = 32'h4547_5250;
  localparam int MIN_CONTENT = 60;

  localparam bit [1:0] TAG_KEEP = 2'd0;
  localparam bit [1:0] TAG_INSERT = 2'd1;
  localparam bit [1:0] TAG_STRIP = 2'd2;

  typedef struct packed {
    logic             addr_en;
    logic             ttl_en;
    logic [47:0]      sa;
    logic [15:0][47:0] da;
  } egr_config_t;

  // Register offsets within a port window
  localparam bit [7:0] OFFSET_CTRL = 8'h00;
  localparam bit [7:0] OFFSET_SA_LO = 8'h08;
  localparam bit [7:0] OFFSET_SA_HI = 8'h0C;
  localparam bit [7:0] OFFSET_DA = 8'h40;
  localparam bit [7:0] OFFSET_FRAMES = 8'hC0;
  localparam bit [7:0] OFFSET_BYTES = 8'hC8;
  localparam bit [7:0] OFFSET_UNDERRUN = 8'hD0;
  localparam bit [7:0] OFFSET_ERROR = 8'hD8;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_SCRATCH = 16'h0004;

  function automatic bit [15:0] port_address(int port, bit [7:0] offset);
    return 16'h1000 + 16'(port) * 16'h100 + 16'(offset);
  endfunction

  // CRC-32 of IEEE 802.3, the value that zlib's crc32 returns
  function automatic bit [31:0] crc32(input byte unsigned data[], input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bit is_tpid(byte unsigned high, byte unsigned low);
    return {high, low} == 16'h8100 || {high, low} == 16'h88A8;
  endfunction

  // One's complement 16-bit sum with end-around carry
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Outgoing frame of one link frame
  class egr_expect;
    byte unsigned bytes[];   // outgoing bytes, pads and FCS included
    int content_length;      // after rewrite, before padding
    int shift;               // +4 insert, -4 strip, 0 otherwise
    bit ipv4;
    bit ttl_decremented;
    bit [31:0] fcs;

    // Link byte that an outgoing byte came from, or -1 for pad and FCS bytes
    function int source_byte(int out_byte);
      if (out_byte >= content_length)
        return -1;
      if (out_byte < 12 || shift == 0)
        return out_byte;
      if (shift > 0)
        return out_byte < 16 ? 0 : out_byte - 4;
      return out_byte + 4;
    endfunction
  endclass

  function automatic egr_expect process_frame(input byte unsigned link_bytes[], input bit [22:0] meta,
                                              input egr_config_t config_value);
    egr_expect result;
    byte unsigned frame[$];
    bit [1:0] tag_op;
    bit [15:0] tci;
    int ip;
    bit [31:0] fcs;

    result = new();
    foreach (link_bytes[i])
      frame.push_back(link_bytes[i]);

    // Addresses
    if (config_value.addr_en) begin
      for (int i = 0; i < 6; i++) begin
        frame[i] = config_value.da[meta[3:0]][47 - 8 * i -: 8];
        frame[6 + i] = config_value.sa[47 - 8 * i -: 8];
      end
    end

    // Tag operation
    tag_op = meta[21:20];
    tci = meta[19:4];
    result.shift = 0;
    if (tag_op == TAG_INSERT) begin
      frame.insert(12, tci[7:0]);
      frame.insert(12, tci[15:8]);
      frame.insert(12, 8'h00);
      frame.insert(12, 8'h81);
      result.shift = 4;
    end else if (tag_op == TAG_STRIP && is_tpid(frame[12], frame[13])) begin
      for (int i = 0; i < 4; i++)
        frame.delete(12);
      result.shift = -4;
    end

    // IPv4 header position
    ip = -1;
    if (!is_tpid(frame[12], frame[13])) begin
      if ({frame[12], frame[13]} == 16'h0800)
        ip = 14;
    end else if (!is_tpid(frame[16], frame[17])) begin
      if ({frame[16], frame[17]} == 16'h0800)
        ip = 18;
    end
    if (ip >= 0 && frame[ip][7:4] != 4'h4)
      ip = -1;
    result.ipv4 = ip >= 0;

    // TTL and incremental checksum
    result.ttl_decremented = 0;
    if (result.ipv4 && meta[22] && config_value.ttl_en && frame[ip + 8] != 0) begin
      bit [15:0] checksum;
      frame[ip + 8] = frame[ip + 8] - 1;
      checksum = {frame[ip + 10], frame[ip + 11]};
      checksum = ~ones_add(~checksum, 16'hFEFF);
      frame[ip + 10] = checksum[15:8];
      frame[ip + 11] = checksum[7:0];
      result.ttl_decremented = 1;
    end

    // Padding and FCS
    result.content_length = frame.size();
    while (frame.size() < MIN_CONTENT)
      frame.push_back(8'h00);
    result.bytes = new[frame.size() + 4];
    foreach (frame[i])
      result.bytes[i] = frame[i];
    fcs = crc32(result.bytes, frame.size());
    result.fcs = fcs;
    for (int i = 0; i < 4; i++)
      result.bytes[frame.size() + i] = fcs[8 * i +: 8];
    return result;
  endfunction

  // Register map
  function automatic bit register_mapped(bit [15:0] address);
    bit [7:0] offset;
    address[1:0] = 2'b00;
    if (address == ADDRESS_ID || address == ADDRESS_SCRATCH)
      return 1;
    if (address < 16'h1000 || address >= 16'h1800)
      return 0;
    offset = address[7:0];
    return offset == OFFSET_CTRL || offset == OFFSET_SA_LO || offset == OFFSET_SA_HI
        || (offset >= OFFSET_DA && offset < 8'hC0) || (offset >= OFFSET_FRAMES && offset <= 8'hDC);
  endfunction

  function automatic bit register_counter(bit [15:0] address);
    return address >= 16'h1000 && address < 16'h1800 && address[7:0] >= OFFSET_FRAMES && address[7:0] <= 8'hDF;
  endfunction

  // Shadow of the registers that software can write
  class egr_register_model;
    bit [31:0] scratch;
    bit [1:0]  ctrl [8];
    bit [47:0] sa [8];
    bit [47:0] da [8][16];
    bit [31:0] staging [8];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      scratch = 0;
      for (int p = 0; p < 8; p++) begin
        ctrl[p] = 2'b11;
        sa[p] = 0;
        staging[p] = 0;
        for (int i = 0; i < 16; i++)
          da[p][i] = 0;
      end
    endfunction

    function egr_register_model copy();
      egr_register_model result;
      result = new();
      result.scratch = scratch;
      result.ctrl = ctrl;
      result.sa = sa;
      result.da = da;
      result.staging = staging;
      return result;
    endfunction

    function egr_config_t config_of(int port);
      egr_config_t value;
      value.addr_en = ctrl[port][0];
      value.ttl_en = ctrl[port][1];
      value.sa = sa[port];
      for (int i = 0; i < 16; i++)
        value.da[i] = da[port][i];
      return value;
    endfunction

    // Returns 1 when the write changes what the pipe uses
    function bit write(bit [15:0] address, bit [31:0] data);
      int port;
      bit [7:0] offset;
      address[1:0] = 2'b00;
      if (address == ADDRESS_SCRATCH) begin
        scratch = data;
        return 0;
      end
      if (address < 16'h1000 || address >= 16'h1800)
        return 0;
      port = int'(address[10:8]);
      offset = address[7:0];
      if (offset == OFFSET_CTRL) begin
        ctrl[port] = data[1:0];
        return 1;
      end
      if (offset == OFFSET_SA_LO || (offset >= OFFSET_DA && offset < 8'hC0 && offset[2] == 1'b0)) begin
        staging[port] = data;
        return 0;
      end
      if (offset == OFFSET_SA_HI) begin
        sa[port] = {data[15:0], staging[port]};
        return 1;
      end
      if (offset >= OFFSET_DA && offset < 8'hC0) begin
        da[port][(offset - OFFSET_DA) >> 3] = {data[15:0], staging[port]};
        return 1;
      end
      return 0;
    endfunction

    // Expected read value of every register but the counters
    function bit [31:0] read(bit [15:0] address);
      int port;
      bit [7:0] offset;
      address[1:0] = 2'b00;
      if (address == ADDRESS_ID)
        return ID_VALUE;
      if (address == ADDRESS_SCRATCH)
        return scratch;
      if (address < 16'h1000 || address >= 16'h1800)
        return 0;
      port = int'(address[10:8]);
      offset = address[7:0];
      if (offset == OFFSET_CTRL)
        return {30'd0, ctrl[port]};
      if (offset == OFFSET_SA_LO)
        return sa[port][31:0];
      if (offset == OFFSET_SA_HI)
        return {16'd0, sa[port][47:32]};
      if (offset >= OFFSET_DA && offset < 8'hC0)
        return offset[2] ? {16'd0, da[port][(offset - OFFSET_DA) >> 3][47:32]}
                         : da[port][(offset - OFFSET_DA) >> 3][31:0];
      return 0;
    endfunction
  endclass

endpackage
