// CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320) as linear maps over GF(2)
package egr_crc_pkg;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  typedef logic [31:0][255:0] data_rows_t;
  typedef logic [31:0][31:0]  state_rows_t;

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
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [255:0] data, input int bytes);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < bytes; i++) begin
      next = crc_byte(next, data[8*i +: 8]);
    end
    return next;
  endfunction

  // Row j of a map holds the input bits that output bit j is the XOR of. We build the maps once from the
  // serial definition and apply them as reduction XORs, which synthesis turns into balanced trees.
  function automatic data_rows_t data_map();
    data_rows_t rows;
    for (int i = 0; i < 256; i++) begin
      logic [31:0] column;
      column = crc_serial(32'h0, 256'h1 << i, 32);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  function automatic state_rows_t state_map(input int bytes);
    state_rows_t rows;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column;
      column = crc_serial(32'h1 << i, 256'h0, bytes);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  localparam data_rows_t  DATA_MAP    = data_map();
  localparam state_rows_t ADVANCE_32  = state_map(32);
  localparam state_rows_t ADVANCE_3   = state_map(3);
  localparam state_rows_t ADVANCE_2   = state_map(2);
  localparam state_rows_t ADVANCE_1   = state_map(1);

  // state after the first beat of a frame, before its data term
  localparam logic [31:0] CRC_START = crc_serial(CRC_INIT, 256'h0, 32);

  // CRC of one beat from state zero
  function automatic logic [31:0] crc_data(input logic [255:0] data);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(data & DATA_MAP[j]);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_advance(input logic [31:0] state, input state_rows_t rows);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(state & rows[j]);
    end
    return result;
  endfunction

endpackage
