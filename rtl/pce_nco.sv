// ============================================================================
// pce_nco.sv    Start phase and phase accumulator of a lane
// ============================================================================

module pce_nco
  import pce_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Next group symbol
  input  logic               prepare,
  input  logic [FREQ_W-1:0]  context_freq,
  input  logic [PHASE_W-1:0] context_phase,
  input  logic [INDEX_W-1:0] distance,
  output logic               ready,

  // Current group symbol
  input  logic               start,
  input  logic               step,
  output logic [9:0]         angle
);

  // --------------------------------------------------------------------------
  // Start phase
  // --------------------------------------------------------------------------

  logic               product_stage;
  logic               sum_stage;
  logic [FREQ_W-1:0]  freq_next;
  logic [PHASE_W-1:0] phase_next;
  logic [PHASE_W-1:0] product_low;
  logic [15:0]        product_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_stage <= 1'b0;
      sum_stage     <= 1'b0;
      ready         <= 1'b0;
    end else begin
      product_stage <= prepare;
      sum_stage     <= product_stage;
      if (start) begin
        ready <= 1'b0;
      end else if (sum_stage) begin
        ready <= 1'b1;
      end
    end
  end

  // Only the low 24 bits of freq x distance are needed, so the upper byte of
  // the distance meets only the low 16 bits of the frequency word.
  logic start_clk;
  logic context_clk;

  pce_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (prepare || sum_stage),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  pce_clock_gate u_context_gate (
    .clk     (clk),
    .enable  (prepare),
    .test_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    freq_next <= context_freq;
  end

  always_ff @(posedge start_clk) begin
    if (prepare) begin
      phase_next <= context_phase;
    end else begin
      phase_next <= phase_next + product_low + {product_high, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    product_low  <= freq_next * distance[7:0];
    product_high <= freq_next[15:0] * distance[15:8];
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic [FREQ_W-1:0]  freq;
  logic [PHASE_W-1:0] phase;
  logic               freq_clk;
  logic               phase_clk;

  pce_clock_gate u_freq_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (scan_en),
    .gclk    (freq_clk)
  );

  pce_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (start || step),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge freq_clk) begin
    freq <= freq_next;
  end

  always_ff @(posedge phase_clk) begin
    phase <= start ? phase_next : phase + freq;
  end

  assign angle = phase[PHASE_W-1 -: 10];

endmodule
