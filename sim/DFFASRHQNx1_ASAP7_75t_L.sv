// ============================================================================
// DFFASRHQNx1_ASAP7_75t_L.sv    Simulation model of the kit's reset flop
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // SETN wins when both are low, as in the kit's Liberty
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end

endmodule
