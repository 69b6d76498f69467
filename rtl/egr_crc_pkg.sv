// CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320) as linear update functions
package egr_crc_pkg;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // one byte, least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state;
    for (int k = 0; k < 8; k++) begin
      next = (next >> 1) ^ ({32{next[0] ^ data[k]}} & CRC_POLY);
    end
    return next;
  endfunction

  // one 32-byte beat, byte 0 first
  function automatic logic [31:0] crc_beat(input logic [31:0] state, input logic [255:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 32; i++) begin
      next = crc_byte(next, data[8*i +: 8]);
    end
    return next;
  endfunction

  // state advanced over 1 to 3 zero bytes
  function automatic logic [31:0] crc_zero_bytes(input logic [31:0] state, input logic [1:0] count);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 3; i++) begin
      if (i < int'(count)) begin
        next = crc_byte(next, 8'h00);
      end
    end
    return next;
  endfunction

  // state after the first beat of a frame, before its data term
  localparam logic [31:0] CRC_START = crc_beat(CRC_INIT, 256'h0);

endpackage
