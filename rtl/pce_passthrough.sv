// ============================================================================
// pce_passthrough.sv    Two register stages of the downlink bus
// ============================================================================

module pce_passthrough (
  input  logic         clk,
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out
);

  logic [511:0] stage1_q;
  logic [511:0] stage2_q;

  // First stage, south strip
  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
  end

  // Second stage, north strip
  always_ff @(posedge clk) begin
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
