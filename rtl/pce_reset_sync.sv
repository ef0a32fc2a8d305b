// ============================================================================
// pce_reset_sync.sv    Two-stage reset synchronizer
// ============================================================================

module pce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_n;

  // The cell's only output is QN. Its SETN forces QN to 0 and its RESETN
  // forces QN to 1, whatever the clock.

  // First stage, cleared by the reset, then loads a 1 on QN
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (first_n)
  );

  // Second stage, set by the reset, then follows the first stage inverted
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (rst)
  );

endmodule
