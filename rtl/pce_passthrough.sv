// ============================================================================
// pce_passthrough.sv    Two register stages of the downlink bus
// ============================================================================

module pce_passthrough (
  input  logic         clk,
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out
);

  logic [511:0] stage1_q;
  logic [511:0] stage2_n;

  // First stage, south strip
  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
  end

  // Second stage, north strip
  // It holds the bus inverted, so that the inverting outputs of the kit's
  // flops drive the second stage and pt_out without inverters.
  always_ff @(posedge clk) begin
    stage2_n <= ~stage1_q;
  end

  assign pt_out = ~stage2_n;

endmodule
