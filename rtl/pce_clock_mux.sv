// ============================================================================
// pce_clock_mux.sv    Functional or scan clock select
// ============================================================================

module pce_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // Select polarity
  INVx1_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  // The kit has no 2:1 mux, so an AND-OR cell selects. Both clocks take an
  // equal, non-inverting AND-OR arc. scan_mode is static, so no glitch-free
  // switching is needed.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
