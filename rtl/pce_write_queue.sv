// ============================================================================
// pce_write_queue.sv    Beat queue and buffer writer of one beam
// ============================================================================

module pce_write_queue
  import pce_pkg::*;
#(
  parameter int BEAM = 0
)
(
  // Push side, clk_d2
  input  logic                  d2_clk,
  input  logic                  d2_rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [BEAT_W-1:0]     push_data,
  input  logic                  push_sym_start,
  input  logic                  push_slot_start,
  input  logic                  push_set,
  input  logic [CODE_W-1:0]     push_mask,
  output logic                  space,

  // Write side, clk_core
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [1:0]            core_phase,
  input  logic                  hold,
  output logic                  buf_we,
  output logic [BUF_ADDR_W-1:0] buf_waddr,
  output logic [CODE_W-1:0]     buf_wdata,
  output logic [INDEX_W-1:0]    write_index,
  output logic                  rec_valid,
  output logic [INDEX_W-1:0]    rec_start,
  output logic [INDEX_W-1:0]    rec_dist,
  output logic                  rec_set
);

  localparam int ENTRIES       = 4;
  localparam int SLOT_W        = 2;
  localparam int BEAT_SAMPLE_W = 2;

  // --------------------------------------------------------------------------
  // Beat entries, clk_d2
  // --------------------------------------------------------------------------

  logic [SLOT_W:0] write_pointer;
  logic [SLOT_W:0] read_pointer;

  logic [ENTRIES-1:0][BEAT_W-1:0] entry_data;
  logic [ENTRIES-1:0]             entry_sym_start;
  logic [ENTRIES-1:0]             entry_slot_start;
  logic [ENTRIES-1:0]             entry_set;
  logic [ENTRIES-1:0][CODE_W-1:0] entry_mask;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

    logic              write_enable;
    logic              entry_clk;
    logic [BEAT_W-1:0] data;
    logic              sym_start;
    logic              slot_start;
    logic              set;
    logic [CODE_W-1:0] mask;

    assign write_enable = push && (write_pointer[SLOT_W-1:0] == SLOT_W'(i));

    pce_clock_gate u_gate (
      .clk     (d2_clk),
      .enable  (write_enable),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data       <= push_data;
      sym_start  <= push_sym_start;
      slot_start <= push_slot_start;
      set        <= push_set;
      mask       <= push_mask;
    end

    assign entry_data[i]       = data;
    assign entry_sym_start[i]  = sym_start;
    assign entry_slot_start[i] = slot_start;
    assign entry_set[i]        = set;
    assign entry_mask[i]       = mask;

  end

  // Write pointer and space
  // A push may already be on its way when space is computed, because the input
  // port decides on the previous value. That push is counted whenever space was
  // offered.
  logic [SLOT_W:0] write_pointer_next;
  logic [SLOT_W:0] fill_next;

  // The read pointer as clk_d2 sees it, loaded only in even core cycles so
  // that it never changes on a clk_d2 edge. Its reset clear waits for an
  // even cycle too, because a restart can hold the phase at 3 and raise
  // core_rst at the end of an odd cycle, before d2_rst holds its readers.
  logic [SLOT_W:0] freed_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_phase[0]) begin
      freed_pointer <= core_rst ? '0 : read_pointer;
    end
  end

  assign write_pointer_next = write_pointer + (SLOT_W + 1)'(push);
  assign fill_next          = write_pointer_next - freed_pointer;

  always_ff @(posedge d2_clk) begin
    if (d2_rst) begin
      write_pointer <= '0;
      space         <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      space         <= (fill_next + (SLOT_W + 1)'(space)) < (SLOT_W + 1)'(ENTRIES);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer writer, clk_core
  // --------------------------------------------------------------------------

  // The write pointer crosses as a two-cycle path, loaded only in the second
  // core cycle of a clk_d2 cycle. Entries are read only once published by it.
  logic            publish;
  logic [SLOT_W:0] published_pointer;

  assign publish = core_phase[0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      published_pointer <= '0;
    end else if (publish) begin
      published_pointer <= write_pointer;
    end
  end

  // Sample select
  logic [SLOT_W-1:0]        read_slot;
  logic [BEAT_SAMPLE_W-1:0] beat_sample;
  logic                     launch;
  logic [SAMPLE_W-1:0]      sample_data;
  logic [CODE_W-1:0]        sample_mask;
  logic                     first_sample;
  logic                     symbol_start;
  logic                     slot_start;

  assign read_slot    = read_pointer[SLOT_W-1:0];
  assign launch       = (read_pointer != published_pointer) && !hold;
  assign sample_data  = entry_data[read_slot][beat_sample * SAMPLE_W +: SAMPLE_W];
  assign first_sample = beat_sample == '0;
  assign sample_mask  = first_sample ? entry_mask[read_slot] : '0;
  assign symbol_start = first_sample && entry_sym_start[read_slot];
  assign slot_start   = first_sample && entry_slot_start[read_slot];

  // SEC-DED code word
  logic [CODE_W-1:0] sample_code;

  pce_ecc_encode u_encode (
    .data (sample_data),
    .code (sample_code)
  );

  // Sample index and slot reference
  logic [INDEX_W-1:0] slot_reference;
  logic               index_clk;
  logic               reference_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pointer <= '0;
      beat_sample  <= '0;
      buf_we       <= 1'b0;
      rec_valid    <= 1'b0;
    end else begin
      buf_we    <= launch;
      rec_valid <= launch && symbol_start;
      if (launch) begin
        beat_sample <= beat_sample + 1'b1;
        if (beat_sample == '1) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  pce_clock_gate u_index_gate (
    .clk     (core_clk),
    .enable  (launch || core_rst),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  pce_clock_gate u_reference_gate (
    .clk     (core_clk),
    .enable  ((launch && slot_start) || core_rst),
    .test_en (scan_en),
    .gclk    (reference_clk)
  );

  always_ff @(posedge index_clk) begin
    write_index <= core_rst ? '0 : write_index + 1'b1;
  end

  always_ff @(posedge reference_clk) begin
    slot_reference <= core_rst ? '0 : write_index;
  end

  // Buffer write and symbol-start record
  // These load in every cycle and count only with buf_we or rec_valid, which
  // saves a hold mux on each bit.
  always_ff @(posedge core_clk) begin
    buf_waddr <= write_index[BUF_ADDR_W-1:0];
    buf_wdata <= sample_code ^ sample_mask;
    rec_start <= write_index;
    rec_dist  <= slot_start ? '0 : write_index - slot_reference;
    rec_set   <= entry_set[read_slot];
  end

  // --------------------------------------------------------------------------
  // Crossing checks
  // --------------------------------------------------------------------------

  // Freed pointer steady at every clk_d2 edge, reset included, unless d2_rst
  // holds its readers
  freed_pointer_even: assert property (@(posedge core_clk)
    $past(core_phase[0]) !== 1'b1 || freed_pointer === $past(freed_pointer) || $past(d2_rst) === 1'b1);

  // Write pointer steady when loaded
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !publish || (write_pointer === $past(write_pointer)));

  // Entry steady while read
  logic [ENTRIES-1:0][BEAT_W+CODE_W+2:0] entry_word;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_check

    assign entry_word[i] = {entry_data[i], entry_sym_start[i], entry_slot_start[i], entry_set[i], entry_mask[i]};

    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
      !(launch && (read_slot == SLOT_W'(i))) || (entry_word[i] === $past(entry_word[i])));

  end

endmodule
