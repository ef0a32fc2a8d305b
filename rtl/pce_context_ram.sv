// ============================================================================
// pce_context_ram.sv    Group context macro
// ============================================================================

module pce_context_ram
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [CTX_ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0]     wdata,
  output logic [WORD_W-1:0]     rdata
);

  fakeram7_128x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
