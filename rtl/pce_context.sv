// ============================================================================
// pce_context.sv    Group contexts, enables and offsets
// ============================================================================

module pce_context
  import pce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic [1:0]                                  core_phase,

  // Context writes, clk_d2
  input  logic                                        cfg_valid,
  input  logic                                        cfg_set,
  input  logic [BEAM_W-1:0]                           cfg_beam,
  input  logic [GROUP_W-1:0]                          cfg_group,
  input  logic                                        cfg_enable,
  input  logic [57:0]                                 cfg_word,

  // Lane reads
  input  logic [NUM_LANES-1:0]                        rd_req,
  input  logic [NUM_LANES-1:0][5:0]                   rd_addr,
  output logic [NUM_LANES-1:0]                        rd_valid,
  output logic [WORD_W-1:0]                           rd_data,

  // Scheduler view
  input  logic [NUM_BEAMS*NUM_GROUPS-1:0]            freeze,
  input  logic [NUM_BEAMS*NUM_GROUPS-1:0]            freeze_set,
  output logic [NUM_BEAMS*NUM_GROUPS-1:0]            freeze_hold,
  output logic [2*NUM_BEAMS*NUM_GROUPS-1:0]          group_enable,
  output logic [2*NUM_BEAMS*NUM_GROUPS*OFFSET_W-1:0] group_offset
);

  localparam int PAIRS = NUM_BEAMS * NUM_GROUPS;
  localparam int WORDS = 2 * PAIRS;

  localparam int WORD_USED_W = 58;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // A command is held for one clk_d2 cycle and is taken in its second core
  // cycle only, as a two-cycle path from clk_d2.
  logic capture;

  assign capture = cfg_valid && core_phase[0];

  // Lane reads in round-robin order, skipping lanes already served
  logic [NUM_LANES-1:0] issued;
  logic [NUM_LANES-1:0] request;
  logic [NUM_LANES-1:0] read_grant;
  logic [LANE_W-1:0]    last_lane;
  logic [LANE_W-1:0]    grant_lane;
  logic [LANE_W-1:0]    candidate;

  assign request = rd_req & ~issued & ~rd_valid;

  always_comb begin
    read_grant = '0;
    grant_lane = last_lane;
    for (int step = 1; step <= NUM_LANES; step++) begin
      candidate = last_lane + LANE_W'(step);
      if (request[candidate] && (read_grant == '0)) begin
        read_grant[candidate] = 1'b1;
        grant_lane            = candidate;
      end
    end
    if (capture) begin
      read_grant = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Word copies
  // --------------------------------------------------------------------------

  // Each context word has two copies in the macro. A group symbol whose
  // window is complete holds the copy that was current one cycle before, the
  // cycle whose enable and offset its tracker froze, until its lane has read
  // it. A write goes to the other copy and makes it current, unless the other
  // copy is held, so a write never changes a held copy. The scheduler freezes
  // one group symbol per beam and group at a time, so both copies of a word
  // are never held at once. A write in place changes the current copy at the
  // edge that also loads the enable and offset, so a tracker of that beam and
  // group does not freeze in the cycle after it either, when it would still
  // hold the enable and offset from before the write.
  logic                   ram_ce;
  logic                   ram_we;
  logic [CTX_ADDR_W-1:0]  ram_addr;
  logic [WORD_USED_W-1:0] ram_word;
  logic                   ram_enable;
  logic [WORD_W-1:0]      ram_wdata;
  logic [WORDS-1:0]       current_copy;
  logic                   flip_valid;
  logic [5:0]             flip_word;
  logic [PAIRS-1:0]       holder_valid;
  logic [PAIRS-1:0]       holder_set;
  logic                   write_landed;
  logic [PAIRS-1:0]       holder_copy;
  logic                   write_copy;
  logic                   write_flip;
  logic                   read_copy;
  logic [5:0]             read_word;

  // Per word and per pair, the command and the lane read
  logic [5:0]       cfg_word_address;
  logic [WORDS-1:0] cfg_word_hit;
  logic [PAIRS-1:0] cfg_pair_hit;
  logic [WORDS-1:0] read_word_hit;
  logic [PAIRS-1:0] read_pair_hit;
  logic [PAIRS-1:0] flip_pair_hit;

  assign cfg_word_address = {cfg_set, cfg_beam, cfg_group};
  assign read_word        = rd_addr[grant_lane];

  for (genvar w = 0; w < WORDS; w++) begin : g_word

    localparam logic [5:0] ADDRESS = {1'(w / PAIRS), BEAM_W'((w % PAIRS) / NUM_GROUPS), GROUP_W'(w % NUM_GROUPS)};

    assign cfg_word_hit[w]  = cfg_word_address == ADDRESS;
    assign read_word_hit[w] = read_word == ADDRESS;

    always_ff @(posedge clk) begin
      if (rst) begin
        current_copy[w] <= 1'b0;
      end else if (ram_we && write_flip && (ram_addr[5:0] == ADDRESS)) begin
        current_copy[w] <= !current_copy[w];
      end
    end

  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_hit

    localparam logic [4:0] ADDRESS = {BEAM_W'(p / NUM_GROUPS), GROUP_W'(p % NUM_GROUPS)};

    assign cfg_pair_hit[p]  = cfg_word_address[4:0] == ADDRESS;
    assign read_pair_hit[p] = read_word[4:0] == ADDRESS;
    assign flip_pair_hit[p] = flip_valid && (flip_word[4:0] == ADDRESS);
    assign freeze_hold[p]   = holder_valid[p] || (write_landed && (flip_word[4:0] == ADDRESS));

  end

  // Target of a write, decided when it is captured. A restart can capture
  // one command in consecutive cycles, so a write still in flight to the
  // same word counts as done. The old copy is held by a group symbol, or by
  // one that freezes in this cycle on the copy that was current before.
  logic cfg_current;
  logic cfg_effective;
  logic cfg_previous;
  logic old_held;
  logic read_current;

  assign cfg_current   = (cfg_word_hit & current_copy) != '0;
  assign cfg_effective = cfg_current ^ (ram_we && write_flip && (ram_addr[5:0] == cfg_word_address));
  assign cfg_previous  = cfg_current ^ (flip_valid && (flip_word == cfg_word_address));
  assign old_held      = ((cfg_pair_hit & holder_valid & ~(holder_set ^ {PAIRS{cfg_set}}) &
                           (holder_copy ^ {PAIRS{cfg_effective}})) != '0) ||
                         (((cfg_pair_hit & freeze & ~(freeze_set ^ {PAIRS{cfg_set}})) != '0) &&
                          (cfg_previous != cfg_effective));
  assign write_copy    = old_held ? cfg_effective : !cfg_effective;

  // Copy read by a lane
  assign read_current = (read_word_hit & current_copy) != '0;
  assign read_copy    = ((read_pair_hit & holder_valid) != '0) ? ((read_pair_hit & holder_copy) != '0) : read_current;

  // Holders, on the copy current in the cycle before the freeze
  for (genvar p = 0; p < PAIRS; p++) begin : g_holder

    localparam int B = p / NUM_GROUPS;
    localparam int G = p % NUM_GROUPS;

    logic current;

    assign current = freeze_set[p] ? current_copy[(NUM_BEAMS + B) * NUM_GROUPS + G] : current_copy[B * NUM_GROUPS + G];

    always_ff @(posedge clk) begin
      if (rst) begin
        holder_valid[p] <= 1'b0;
      end else if (freeze[p]) begin
        holder_valid[p] <= 1'b1;
      end else if ((read_grant != '0) && read_pair_hit[p]) begin
        holder_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (freeze[p]) begin
        holder_set[p]  <= freeze_set[p];
        holder_copy[p] <= current ^ (flip_pair_hit[p] && (flip_word[5] == freeze_set[p]));
      end
    end

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid   <= 1'b0;
      write_landed <= 1'b0;
    end else begin
      flip_valid   <= ram_we && write_flip;
      write_landed <= ram_we;
    end
  end

  always_ff @(posedge clk) begin
    flip_word <= ram_addr[5:0];
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce    <= 1'b0;
      ram_we    <= 1'b0;
      issued    <= '0;
      rd_valid  <= '0;
      last_lane <= '0;
    end else begin
      ram_ce   <= capture || (read_grant != '0);
      ram_we   <= capture;
      issued   <= read_grant;
      rd_valid <= issued;
      if (read_grant != '0) begin
        last_lane <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= capture ? {write_copy, cfg_word_address} : {read_copy, read_word};
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      ram_word   <= cfg_word;
      ram_enable <= cfg_enable;
      write_flip <= !old_held;
    end
  end

  assign ram_wdata = {(WORD_W - WORD_USED_W)'(0), ram_word};

  pce_context_ram u_context_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rd_data)
  );

  // --------------------------------------------------------------------------
  // Enables and offsets
  // --------------------------------------------------------------------------

  // Updated by the macro write itself
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
      for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group

        localparam int INDEX = (s * NUM_BEAMS + b) * NUM_GROUPS + g;

        logic hit;
        logic group_clk;

        assign hit = ram_we && (ram_addr[5:0] == {1'(s), BEAM_W'(b), GROUP_W'(g)});

        // The offset has no reset and takes the macro word in reset too. It
        // counts only once group_enable is set by a later write.
        pce_clock_gate u_gate (
          .clk     (clk),
          .enable  (rst || hit),
          .test_en (scan_en),
          .gclk    (group_clk)
        );

        always_ff @(posedge group_clk) begin
          if (rst) begin
            group_enable[INDEX] <= 1'b0;
          end else begin
            group_enable[INDEX] <= ram_enable;
          end
          group_offset[INDEX * OFFSET_W +: OFFSET_W] <= ram_word[CTX_OFFSET_LSB +: OFFSET_W];
        end

      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossing checks
  // --------------------------------------------------------------------------

  // Command steady when taken
  logic [WORD_USED_W+BEAM_W+GROUP_W+1:0] command;

  assign command = {cfg_set, cfg_beam, cfg_group, cfg_enable, cfg_word};

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !core_phase[0] || (cfg_valid === $past(cfg_valid)));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !capture || (command === $past(command)));

  // No group 3
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !capture || (cfg_group != 2'd3));

  // A lane reads the copy that its group symbol holds
  context_read_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (read_grant == '0) || ((read_pair_hit & holder_valid & ~(holder_set ^ {PAIRS{read_word[5]}})) != '0));

  // A write never lands on a held copy
  context_write_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !capture || ((cfg_pair_hit & holder_valid & ~(holder_set ^ {PAIRS{cfg_set}}) & ~(holder_copy ^ {PAIRS{write_copy}})) == '0));

endmodule
