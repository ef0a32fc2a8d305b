// ============================================================================
// pce_output_port.sv    AXI4-Stream master of one FFT input
// ============================================================================

module pce_output_port
  import pce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                port_en,

  // Lane output queue
  input  logic [OQ_DEPTH-1:0][OQ_ENTRY_W-1:0] oq_entry,
  input  logic [OQ_PTR_W-1:0]                 oq_wptr,
  output logic [OQ_PTR_W-1:0]                 oq_rptr,

  // Stream
  output logic [BEAT_W-1:0]                   tdata,
  output logic                                tvalid,
  input  logic                                tready,
  output logic                                tlast,
  output logic [TAG_W-1:0]                    tuser
);

  localparam int SLOT_W = OQ_PTR_W - 1;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic                  load;
  logic [OQ_ENTRY_W-1:0] entry;
  logic                  data_clk;
  logic [BEAT_W-1:0]     tdata_n;

  // The entry and the pointer come from the core clock and were published at
  // least three core cycles before this edge.
  assign entry = oq_entry[oq_rptr[SLOT_W-1:0]];
  assign load  = port_en && oq_wptr != oq_rptr && (!tvalid || tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_rptr <= '0;
      tvalid  <= 1'b0;
      tlast   <= 1'b0;
      tuser   <= '0;
    end else begin
      tvalid <= port_en && (load || (tvalid && !tready));
      if (load) begin
        oq_rptr <= oq_rptr + 1'b1;
        tlast   <= entry[OQ_ENTRY_W-1];
        tuser   <= entry[BEAT_W +: TAG_W];
      end
    end
  end

  // The data register loads through a clock gate and holds the beat
  // inverted, so that it needs neither a hold mux nor an inverter behind
  // the kit's inverting flop outputs
  pce_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tdata_n <= ~entry[BEAT_W-1:0];
  end

  assign tdata = ~tdata_n;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  beat_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(tvalid && !tready && port_en)
    || tvalid && {tlast, tuser, tdata} == $past({tlast, tuser, tdata}));

  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    oq_wptr - oq_rptr <= OQ_PTR_W'(OQ_DEPTH));

endmodule
