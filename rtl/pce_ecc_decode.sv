// ============================================================================
// pce_ecc_decode.sv    SEC-DED check and correction of one sample
// ============================================================================

module pce_ecc_decode
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic [CODE_W-1:0]   code,
  output logic [SAMPLE_W-1:0] data,
  output logic                corrected,
  output logic                uncorrectable
);

  // Code word position of each data bit, counted from 1, powers of two skipped
  localparam logic [5:0] POSITION [SAMPLE_W] = '{
    6'd3,  6'd5,  6'd6,  6'd7,  6'd9,  6'd10, 6'd11, 6'd12,
    6'd13, 6'd14, 6'd15, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd30, 6'd31, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38
  };

  localparam logic [5:0] LAST_POSITION = 6'd38;

  // --------------------------------------------------------------------------
  // Syndrome and parity
  // --------------------------------------------------------------------------

  logic [5:0]          syndrome_next;
  logic [5:0]          syndrome;
  logic                parity;
  logic [SAMPLE_W-1:0] stored;

  always_comb begin
    syndrome_next = code[SAMPLE_W+5:SAMPLE_W];
    for (int n = 0; n < SAMPLE_W; n++) begin
      syndrome_next = syndrome_next ^ (POSITION[n] & {6{code[n]}});
    end
  end

  always_ff @(posedge clk) begin
    syndrome <= syndrome_next;
    parity   <= ^code;
    stored   <= code[SAMPLE_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Correction and flags
  // --------------------------------------------------------------------------

  logic [SAMPLE_W-1:0] flip;

  always_comb begin
    for (int n = 0; n < SAMPLE_W; n++) begin
      flip[n] = parity && syndrome == POSITION[n];
    end
  end

  // A single error beyond position 38 cannot be located, so it is reported as uncorrectable
  always_ff @(posedge clk) begin
    data          <= stored ^ flip;
    corrected     <= parity && syndrome <= LAST_POSITION;
    uncorrectable <= parity ? syndrome > LAST_POSITION : syndrome != 6'd0;
  end

endmodule
