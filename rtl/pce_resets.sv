// ============================================================================
// pce_resets.sv    Reset synchronizers, sequencing and port enables
// ============================================================================

module pce_resets (
  input  logic       core_clk,
  input  logic       d2_clk,
  input  logic       d4_clk,
  input  logic [1:0] core_phase,
  input  logic       rst_core_n,
  input  logic       rst_d2_n,
  input  logic       rst_d4_n,
  output logic       core_rst,
  output logic       d2_rst,
  output logic       d4_rst,
  output logic       d2_port_en,
  output logic       d4_port_en
);

  // Core cycles from a request to the logic resets, and from the end of all
  // requests to their release and to the port enables
  localparam int DRAIN_CYCLES   = 8;
  localparam int RELEASE_CYCLES = 16;
  localparam int ENABLE_CYCLES  = 28;
  localparam int QUIET_W        = 5;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic core_sync;
  logic d2_sync;
  logic d4_sync;

  pce_reset_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .rst   (core_sync)
  );

  // Before the first sync pulse the divided clocks may not run, and these
  // two then simply stay in reset
  pce_reset_sync u_d2_sync (
    .clk   (d2_clk),
    .rst_n (rst_d2_n),
    .rst   (d2_sync)
  );

  pce_reset_sync u_d4_sync (
    .clk   (d4_clk),
    .rst_n (rst_d4_n),
    .rst   (d4_sync)
  );

  // --------------------------------------------------------------------------
  // Reset states on the core clock
  // --------------------------------------------------------------------------

  logic core_seen;
  logic d2_seen;
  logic d4_seen;
  logic request;

  always_ff @(posedge core_clk) begin
    core_seen <= core_sync;
    d4_seen   <= d4_sync;
  end

  // clk_d2 source, so loaded only in the last core cycle of a clk_d2 cycle
  always_ff @(posedge core_clk) begin
    if (core_phase[0])
      d2_seen <= d2_sync;
  end

  // Second stage behind the asynchronous assertion
  always_ff @(posedge core_clk) begin
    request <= core_seen | d2_seen | d4_seen;
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic [DRAIN_CYCLES-1:0] drain;
  logic                    busy;
  logic [QUIET_W-1:0]      quiet_count;
  logic                    reset_next;
  logic                    enable_next;

  // A shift register rather than a counter, so that a long request fills it
  // with known values even from an unknown start. Once started, it runs to
  // the logic resets even if the request ends first.
  assign busy = request | drain[0];

  always_ff @(posedge core_clk) begin
    drain[0]                <= request | (drain[0] & ~core_rst);
    drain[DRAIN_CYCLES-1:1] <= drain[DRAIN_CYCLES-2:0] & {(DRAIN_CYCLES-1){busy}};
  end

  // Cycles since the last request
  always_ff @(posedge core_clk) begin
    if (busy)
      quiet_count <= '0;
    else if (quiet_count != QUIET_W'(ENABLE_CYCLES))
      quiet_count <= quiet_count + 1'b1;
  end

  assign reset_next  = drain[DRAIN_CYCLES-1] | (core_rst & (quiet_count < QUIET_W'(RELEASE_CYCLES)));
  assign enable_next = ~request & (quiet_count == QUIET_W'(ENABLE_CYCLES));

  // --------------------------------------------------------------------------
  // Logic resets and port enables
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    core_rst <= reset_next;
  end

  // Seen from clk_d2, so loaded only in even cycles and never changed on a
  // clk_d2 edge
  always_ff @(posedge core_clk) begin
    if (!core_phase[0]) begin
      d2_rst     <= reset_next;
      d2_port_en <= enable_next;
    end
  end

  // Seen from clk_d4, so loaded only at the end of a cycle with core_phase 0
  always_ff @(posedge core_clk) begin
    if (core_phase == 2'd0) begin
      d4_rst     <= reset_next;
      d4_port_en <= enable_next;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing assertions
  // --------------------------------------------------------------------------

  // The clk_d2 state is released only at a clk_d2 edge, which starts an even
  // cycle, so it is stable in the odd cycles at whose end d2_seen loads
  d2_state_stable: assert property (@(posedge core_clk)
    !(d2_sync === 1'b0 && $past(d2_sync) === 1'b1) || core_phase[0] === 1'b0);

  d2_state_taken_odd: assert property (@(posedge core_clk)
    d2_seen === $past(d2_seen) || $past(core_phase[0] == 1'b0) === 1'b0);

  // The states seen from clk_d2 change only at the end of even cycles
  d2_reset_published: assert property (@(posedge core_clk)
    d2_rst === $past(d2_rst) || $past(core_phase[0]) === 1'b0);

  d2_enable_published: assert property (@(posedge core_clk)
    d2_port_en === $past(d2_port_en) || $past(core_phase[0]) === 1'b0);

  // The states seen from clk_d4 change only at the end of a cycle with
  // core_phase 0, three core cycles before the next clk_d4 edge
  d4_reset_published: assert property (@(posedge core_clk)
    d4_rst === $past(d4_rst) || $past(core_phase) === 2'd0);

  d4_enable_published: assert property (@(posedge core_clk)
    d4_port_en === $past(d4_port_en) || $past(core_phase) === 2'd0);

endmodule
