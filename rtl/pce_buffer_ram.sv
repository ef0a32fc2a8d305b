// ============================================================================
// pce_buffer_ram.sv    Sample buffer macro of one beam
// ============================================================================

module pce_buffer_ram
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [BUF_ADDR_W-1:0] addr,
  input  logic [CODE_W-1:0]     wdata,
  output logic [CODE_W-1:0]     rdata
);

  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
