// ============================================================================
// pce_cmul.sv    Derotation multiply with rounding and saturation
// ============================================================================

module pce_cmul
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic [SAMPLE_W-1:0] sample,
  input  logic signed [15:0]  cosine,
  input  logic signed [15:0]  sine,
  output logic [SAMPLE_W-1:0] result
);

  localparam logic signed [32:0] ROUNDING = 33'sd16384;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each 16 x 16 product is split on the table value into a signed upper byte
  // and an unsigned lower byte, so that a stage holds one 16 x 8 multiply.
  logic signed [15:0] in_real;
  logic signed [15:0] in_imag;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;

  assign in_real     = sample[15:0];
  assign in_imag     = sample[31:16];
  assign cosine_high = cosine[15:8];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_high   = sine[15:8];
  assign sine_low    = {1'b0, sine[7:0]};

  logic signed [23:0] real_cosine_high;
  logic signed [23:0] real_cosine_low;
  logic signed [23:0] imag_sine_high;
  logic signed [23:0] imag_sine_low;
  logic signed [23:0] imag_cosine_high;
  logic signed [23:0] imag_cosine_low;
  logic signed [23:0] real_sine_high;
  logic signed [23:0] real_sine_low;

  always_ff @(posedge clk) begin
    real_cosine_high <= in_real * cosine_high;
    real_cosine_low  <= in_real * cosine_low;
    imag_sine_high   <= in_imag * sine_high;
    imag_sine_low    <= in_imag * sine_low;
    imag_cosine_high <= in_imag * cosine_high;
    imag_cosine_low  <= in_imag * cosine_low;
    real_sine_high   <= in_real * sine_high;
    real_sine_low    <= in_real * sine_low;
  end

  // --------------------------------------------------------------------------
  // Sums with rounding
  // --------------------------------------------------------------------------

  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic signed [17:0] real_scaled;
  logic signed [17:0] imag_scaled;

  always_comb begin
    real_sum = (33'(real_cosine_high) <<< 8) + (33'(imag_sine_high) <<< 8)
             + 33'(real_cosine_low) + 33'(imag_sine_low) + ROUNDING;
    imag_sum = (33'(imag_cosine_high) <<< 8) - (33'(real_sine_high) <<< 8)
             + 33'(imag_cosine_low) - 33'(real_sine_low) + ROUNDING;
  end

  always_ff @(posedge clk) begin
    real_scaled <= 18'(real_sum >>> 15);
    imag_scaled <= 18'(imag_sum >>> 15);
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  assign result = {saturate(imag_scaled), saturate(real_scaled)};

endmodule
