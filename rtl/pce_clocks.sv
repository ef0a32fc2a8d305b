// ============================================================================
// pce_clocks.sv    Clock muxes, dividers and sync restart
// ============================================================================

module pce_clocks (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       sync_in,
  output logic       core_clk,
  output logic       d2_clk,
  output logic       d4_clk,
  output logic [1:0] core_phase
);

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  pce_clock_mux u_core_mux (
    .func_clk  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk)
  );

  // --------------------------------------------------------------------------
  // Sync capture and restart
  // --------------------------------------------------------------------------

  // Capture flop at the sync_in pin
  logic sync_capture;

  always_ff @(posedge core_clk) begin
    sync_capture <= sync_in;
  end

  // Edges E1 to E3 of a restart, during which a new capture is ignored
  logic       restart;
  logic [2:0] restart_step;

  assign restart = sync_capture & ~(|restart_step);

  always_ff @(posedge core_clk) begin
    restart_step <= {restart_step[1:0], restart};
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic [1:0] count;
  logic [1:0] count_next;
  logic       restart_wait;
  logic       d2_level;
  logic       d4_level;

  // At E1 to E3 the count steps but waits at 3, which only lengthens low
  // phases. E4 loads 0, so the dividers reach phase 0 from any state,
  // unknown included.
  assign restart_wait = (restart | restart_step[0] | restart_step[1]) & (count == 2'd3);

  always_comb begin
    if (restart_step[2])
      count_next = 2'd0;
    else if (restart_wait)
      count_next = count;
    else
      count_next = count + 2'd1;
  end

  // Divider flops, left without reset
  always_ff @(posedge core_clk) begin
    count    <= count_next;
    d2_level <= ~count_next[0];
    d4_level <= ~count_next[1];
  end

  // Phase register among the leaf registers
  always_ff @(posedge core_clk) begin
    core_phase <= count_next;
  end

  // --------------------------------------------------------------------------
  // Divided clocks
  // --------------------------------------------------------------------------

  logic d2_generated;
  logic d4_generated;

  // The generated clocks are defined on these buffers' outputs
  pce_clock_buf u_d2_buf (
    .clk_in  (d2_level),
    .clk_out (d2_generated)
  );

  pce_clock_buf u_d4_buf (
    .clk_in  (d4_level),
    .clk_out (d4_generated)
  );

  pce_clock_mux u_d2_mux (
    .func_clk  (d2_generated),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (d2_clk)
  );

  pce_clock_mux u_d4_mux (
    .func_clk  (d4_generated),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (d4_clk)
  );

  // --------------------------------------------------------------------------
  // Phase assertions
  // --------------------------------------------------------------------------

  // clk_d2 rises only into an even phase and clk_d4 only into phase 0, so
  // core_phase is 0 exactly in the cycles that start with a rising edge of
  // both. A rise from a level that disagrees with the phase can only follow
  // power-up and is left out. Case equality lets an unknown clock pass.
  d2_rise_even: assert property (@(posedge core_clk)
    !(d2_level === 1'b1 && $past(d2_level) === 1'b0 && $past(core_phase[0]) === 1'b1)
    || core_phase[0] === 1'b0);

  d4_rise_zero: assert property (@(posedge core_clk)
    !(d4_level === 1'b1 && $past(d4_level) === 1'b0 && $past(core_phase[1]) === 1'b1)
    || core_phase === 2'd0);

  phase_zero_both_high: assert property (@(posedge core_clk)
    !(core_phase === 2'd0 && $past(core_phase) !== 2'd0)
    || (d2_level === 1'b1 && d4_level === 1'b1));

endmodule
