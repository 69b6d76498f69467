`timescale 1ns / 1ps
// APB4 master with the register interface's timing and reset rules
module egr_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import egr_bench_pkg::*;

  localparam int MAX_WAIT = 12;

  int edges_since_rise;
  int edges_since_fall;
  real fall_time;
  int preset_low_edges;
  bit preset_seen;
  int transfers;
  bit busy;

  initial begin
    edges_since_rise = 0;
    edges_since_fall = 0;
    fall_time = 0.0;
    preset_low_edges = 0;
    preset_seen = 0;
    transfers = 0;
    busy = 0;
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    pstrb = 0;
    pprot = 0;
  end

  always @(posedge rst_n)
    edges_since_rise = 0;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
    fall_time = $realtime;
  end

  always @(posedge pclk) begin
    edges_since_rise++;
    edges_since_fall++;
    if (presetn !== 1'b1) begin
      preset_low_edges++;
      preset_seen = 1;
    end else begin
      preset_low_edges = 0;
    end
  end

  // Slave outputs stay low through an APB reset
  always @(negedge pclk) begin
    if (presetn !== 1'b1 && preset_low_edges >= 1 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b while presetn is low", pready, pslverr));
    if (presetn === 1'b1 && preset_seen && pready !== 1'b0 && pready !== 1'b1)
      fail("apb_pready unknown");
  end

  // The bus idles unless a transfer drives it, so that transfers can follow back to back
  always @(negedge pclk)
    if (!busy) begin
      psel <= 0;
      penable <= 0;
    end

  // Returns completed 0 when presetn abandoned the transfer
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                          output bit [31:0] read_data, output bit error, output bit completed,
                          output longint start_edge, output longint end_edge);
    int waits;
    bit core_low_at_setup;
    int rise_edges_at_setup;
    int fall_edges_at_setup;
    bit fell_during;
    bit core_low_at_access;
    int access_after_rise;
    int end_after_fall;
    string what;

    completed = 0;
    error = 0;
    read_data = 0;
    @(negedge pclk);
    start_edge = cycle;
    end_edge = cycle;
    if (presetn !== 1'b1)
      return;
    busy = 1;
    what = $sformatf("APB %s of %04x", write ? "write" : "read", address);
    core_low_at_setup = rst_n !== 1'b1;
    rise_edges_at_setup = edges_since_rise;
    fall_edges_at_setup = edges_since_fall;
    psel <= 1;
    penable <= 0;
    paddr <= address;
    pwrite <= write;
    pwdata <= write ? data : $urandom();
    pstrb <= write ? strobe : 4'h0;
    pprot <= 3'($urandom());

    @(negedge pclk);
    penable <= 1;
    waits = 0;
    fell_during = 0;
    forever begin
      #1;
      if (presetn !== 1'b1) begin
        psel <= 0;
        penable <= 0;
        busy = 0;
        return;
      end
      if (rst_n !== 1'b1 && !core_low_at_setup)
        fell_during = 1;
      if (waits == 0) begin
        core_low_at_access = rst_n !== 1'b1;
        access_after_rise = edges_since_rise + 1;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        fail($sformatf("%s: apb_pready unknown", what));
      waits++;
      if (waits > MAX_WAIT) begin
        fail($sformatf("%s: apb_pready not high within %0d cycles of the access phase", what, MAX_WAIT));
        psel <= 0;
        penable <= 0;
        busy = 0;
        return;
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr === 1'b1;
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      fail($sformatf("%s: apb_pslverr unknown", what));
    end_after_fall = edges_since_fall + 1;
    @(posedge pclk);
    busy = 0;
    end_edge = cycle;
    completed = 1;
    transfers++;

    // Outcome rules of the reset cases
    if (core_low_at_setup && fall_edges_at_setup >= 2 && core_low_at_access) begin
      if (waits > 1 || !error || read_data != 0)
        fail($sformatf("%s in core reset: ended after %0d waits, pslverr %0d, prdata %08x; expected pslverr and zero in the first or second access cycle",
                       what, waits, error, read_data));
    end else if (fell_during) begin
      if (end_after_fall > 4)
        fail($sformatf("%s: ended %0d pclk edges after rst_n fell at %0.3f ns, expected at most 4", what, end_after_fall,
                       fall_time));
    end else if (!core_low_at_access && access_after_rise <= 2) begin
      if (!error)
        fail($sformatf("%s: access phase on pclk edge %0d after rst_n rose ended without pslverr", what, access_after_rise));
    end else if (!core_low_at_setup && rise_edges_at_setup >= 4) begin
      if (waits == 0 && !error)
        fail($sformatf("%s: no wait state", what));
      if (error != (write && strobe != 4'hF))
        fail($sformatf("%s: pslverr %0d with pstrb %x", what, error, strobe));
    end
  endtask

endmodule
