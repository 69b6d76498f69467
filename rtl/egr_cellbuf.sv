// Cell buffer: bank 0 (north) and bank 1 (south), one access to both banks a cycle
module egr_cellbuf (
  input  logic         clk,

  input  logic         wr_en0,
  input  logic         wr_en1,
  input  logic [7:0]   wr_addr0,
  input  logic [7:0]   wr_addr1,
  input  logic [255:0] wr_data0,
  input  logic [255:0] wr_data1,

  input  logic         rd_en0,
  input  logic         rd_en1,
  input  logic [7:0]   rd_addr0,
  input  logic [7:0]   rd_addr1,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1
);

  // Writes take precedence
  logic       write_cycle;
  logic       enable0;
  logic       enable1;
  logic [7:0] addr0;
  logic [7:0] addr1;

  assign write_cycle = wr_en0 | wr_en1;
  assign enable0     = wr_en0 | (rd_en0 & ~write_cycle);
  assign enable1     = wr_en1 | (rd_en1 & ~write_cycle);
  assign addr0       = wr_en0 ? wr_addr0 : rd_addr0;
  assign addr1       = wr_en1 ? wr_addr1 : rd_addr1;

  egr_sram u_bank0 (
    .clk    (clk),
    .enable (enable0),
    .write  (wr_en0),
    .addr   (addr0),
    .wdata  (wr_data0),
    .rdata  (rd_data0)
  );

  egr_sram u_bank1 (
    .clk    (clk),
    .enable (enable1),
    .write  (wr_en1),
    .addr   (addr1),
    .wdata  (wr_data1),
    .rdata  (rd_data1)
  );

endmodule
