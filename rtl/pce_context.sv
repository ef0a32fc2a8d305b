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
  output logic                                        write_set,
  output logic [BEAM_W-1:0]                           write_beam,
  output logic [GROUP_W-1:0]                          write_group,
  output logic [NUM_BEAMS*NUM_GROUPS-1:0]            write_pair,
  output logic                                        write_go,
  input  logic [NUM_BEAMS*NUM_GROUPS-1:0]            write_wait,
  input  logic                                        probe_wait,

  // Early windows
  input  logic [NUM_BEAMS-1:0]                        early_valid,
  input  logic [NUM_BEAMS-1:0]                        early_set,
  input  logic [NUM_BEAMS-1:0][GROUP_W-1:0]           early_group,
  input  logic [NUM_BEAMS-1:0]                        early_release,
  output logic [NUM_BEAMS-1:0]                        early_enable,
  output logic [NUM_BEAMS-1:0]                        apply_done,

  // Held write, to the input port and the write queues
  output logic                                        write_busy,
  output logic [NUM_BEAMS-1:0]                        write_hold,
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
  // cycle only, as a two-cycle path from clk_d2. The input port keeps it for
  // another clk_d2 cycle while write_busy is set.
  logic capture;
  logic pending;
  logic waiting;

  // Early windows and the load of a released word
  logic                 early_word;
  logic                 apply_read;
  logic                 apply_issued;
  logic                 apply_landed;
  logic [5:0]           apply_word;
  logic                 apply_current;
  logic                 apply_enable;

  assign capture = cfg_valid && core_phase[0] && !write_busy;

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
    if ((pending && !waiting) || apply_read || apply_issued) begin
      read_grant = '0;
    end
  end

  // Write requests
  // A captured write goes in the next cycle, unless its beam and group has
  // a window that may be complete and is not yet frozen, since a group
  // symbol takes the context of the cycle in which its window is complete.
  // Such a write waits, and the beam's write queue holds its samples up to
  // the cycle in which it goes, so no later sample completes a window
  // before the write has reached the enables and offsets. A write that
  // waits gives way to lane reads, whose group symbols it may wait for.
  // write_busy holds the next command in the input port, and loads only in
  // even core cycles because clk_d2 reads it.
  logic [5:0] write_word;
  logic       write_blocked;

  assign write_set   = write_word[5];
  assign write_beam  = write_word[4:2];
  assign write_group = write_word[1:0];
  assign write_go   = pending && !write_blocked && (!waiting || ((read_grant == '0) && !apply_read)) && !apply_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      waiting <= 1'b0;
    end else begin
      pending <= capture || (pending && !write_go);
      waiting <= pending && !write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      write_word <= {cfg_set, cfg_beam, cfg_group};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_phase[0]) begin
      write_busy <= rst ? 1'b0 : (pending && !write_go);
    end
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_write_hold
    assign write_hold[b] = waiting && (write_word[4:2] == BEAM_W'(b));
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
  logic                   regs_landed;
  logic                   copy_flip;
  logic                   regs_load;
  logic                   ram_held;
  logic [PAIRS-1:0]       holder_copy;
  logic                   write_copy;
  logic                   write_flip;
  logic                   read_copy;
  logic [5:0]             read_word;

  // Per word and per pair, the write and the lane read
  logic [WORDS-1:0] cfg_word_hit;
  logic [PAIRS-1:0] cfg_pair_hit;
  logic [WORDS-1:0] read_word_hit;
  logic [PAIRS-1:0] read_pair_hit;
  logic [PAIRS-1:0] flip_pair_hit;
  logic [PAIRS-1:0] release_hold;

  assign read_word = rd_addr[grant_lane];
  assign write_pair = {PAIRS{pending}} & cfg_pair_hit;

  for (genvar w = 0; w < WORDS; w++) begin : g_word

    localparam logic [5:0] ADDRESS = {1'(w / PAIRS), BEAM_W'((w % PAIRS) / NUM_GROUPS), GROUP_W'(w % NUM_GROUPS)};

    assign cfg_word_hit[w]  = write_word == ADDRESS;
    assign read_word_hit[w] = read_word == ADDRESS;

    always_ff @(posedge clk) begin
      if (rst) begin
        current_copy[w] <= 1'b0;
      end else if (copy_flip && (ram_addr[5:0] == ADDRESS)) begin
        current_copy[w] <= !current_copy[w];
      end
    end

  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_hit

    localparam logic [4:0] ADDRESS = {BEAM_W'(p / NUM_GROUPS), GROUP_W'(p % NUM_GROUPS)};

    assign cfg_pair_hit[p]  = write_word[4:0] == ADDRESS;
    assign read_pair_hit[p] = read_word[4:0] == ADDRESS;
    assign flip_pair_hit[p] = flip_valid && (flip_word[4:0] == ADDRESS);
    assign release_hold[p]  = early_release[p / NUM_GROUPS] && (early_group[p / NUM_GROUPS] == GROUP_W'(p % NUM_GROUPS));
    assign freeze_hold[p]   = holder_valid[p] || release_hold[p] || (regs_landed && (flip_word[4:0] == ADDRESS));

  end

  // Target of a write, decided when it goes. A restart can capture one
  // command in consecutive cycles, so a write still in flight to the same
  // word counts as done. The old copy is held by a group symbol, or by
  // one that freezes in this cycle on the copy that was current before.
  logic cfg_current;
  logic cfg_effective;
  logic cfg_previous;
  logic old_held;
  logic read_current;

  assign cfg_current   = (cfg_word_hit & current_copy) != '0;
  assign cfg_effective = cfg_current ^ (copy_flip && (ram_addr[5:0] == write_word));
  assign cfg_previous  = cfg_current ^ (flip_valid && (flip_word == write_word));
  assign old_held      = ((cfg_pair_hit & holder_valid & ~(holder_set ^ {PAIRS{write_set}}) &
                           (holder_copy ^ {PAIRS{cfg_effective}})) != '0) ||
                         (((cfg_pair_hit & freeze & ~(freeze_set ^ {PAIRS{write_set}})) != '0) &&
                          (cfg_previous != cfg_effective));
  assign write_blocked = ((cfg_pair_hit & (write_wait | release_hold)) != '0) || probe_wait;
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

  // Early windows
  // A word whose enable and offset wait behind early windows keeps its
  // current copy for them. Writes to it go to the other copy without a
  // flip and leave the registers as they are.
  logic [NUM_BEAMS-1:0] early_hit;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_early
    assign early_hit[b] = early_valid[b] && (write_word == {early_set[b], BEAM_W'(b), early_group[b]});
  end

  assign early_word = early_hit != '0;

  // The enable of the last write to a held word, which a record allocated
  // on that set takes
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_early_enable
    always_ff @(posedge clk) begin
      if (ram_we && ram_held && (ram_addr[4:2] == BEAM_W'(b))) begin
        early_enable[b] <= ram_enable;
      end
    end
  end

  // Load of a released word
  // The lowest releasing beam reads the other copy of its word ahead of
  // the lanes, for the offset of the last write. The read waits
  // for a write that lands, so the copy is steady. The address stays on
  // the macro until the data, and no write or read goes in between, so the
  // registers load from the macro, and the copy flips, as for a write.
  logic [NUM_BEAMS-1:0] early_current;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_early_current
    always_comb begin
      early_current[b] = 1'b0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (early_group[b] == GROUP_W'(g)) begin
          early_current[b] = early_set[b] ? current_copy[(NUM_BEAMS + b) * NUM_GROUPS + g]
                                          : current_copy[b * NUM_GROUPS + g];
        end
      end
    end
  end

  always_comb begin
    apply_word    = '0;
    apply_current = 1'b0;
    for (int b = NUM_BEAMS - 1; b >= 0; b--) begin
      if (early_release[b]) begin
        apply_word    = {early_set[b], BEAM_W'(b), early_group[b]};
        apply_current = early_current[b];
      end
    end
  end

  always_comb begin
    apply_enable = 1'b0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      apply_enable |= (ram_addr[4:2] == BEAM_W'(b)) && early_enable[b];
    end
  end

  assign apply_read = (early_release != '0) && !apply_issued && !apply_landed && !ram_we && !(pending && !waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_issued <= 1'b0;
      apply_landed <= 1'b0;
    end else begin
      apply_issued <= apply_read;
      apply_landed <= apply_issued;
    end
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_apply_done
    assign apply_done[b] = apply_landed && (ram_addr[4:2] == BEAM_W'(b));
  end

  assign copy_flip = (ram_we && write_flip) || apply_landed;
  assign regs_load = (ram_we && !ram_held) || apply_landed;

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid  <= 1'b0;
      regs_landed <= 1'b0;
    end else begin
      flip_valid  <= copy_flip;
      regs_landed <= ram_we || apply_landed;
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
      ram_ce   <= write_go || (read_grant != '0) || apply_read;
      ram_we   <= write_go;
      issued   <= read_grant;
      rd_valid <= issued;
      if (read_grant != '0) begin
        last_lane <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      ram_addr <= {write_copy, write_word};
    end else if (apply_read) begin
      ram_addr <= {!apply_current, apply_word};
    end else if (!apply_issued) begin
      ram_addr <= {read_copy, read_word};
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      ram_word   <= cfg_word;
      ram_enable <= cfg_enable;
    end
    if (write_go) begin
      write_flip <= !old_held && !early_word;
      ram_held   <= early_word;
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

        assign hit = regs_load && (ram_addr[5:0] == {1'(s), BEAM_W'(b), GROUP_W'(g)});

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
            group_enable[INDEX] <= apply_landed ? apply_enable : ram_enable;
          end
          group_offset[INDEX * OFFSET_W +: OFFSET_W] <= apply_landed ? rd_data[CTX_OFFSET_LSB +: OFFSET_W]
                                                                     : ram_word[CTX_OFFSET_LSB +: OFFSET_W];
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
    !write_go || ((cfg_pair_hit & holder_valid & ~(holder_set ^ {PAIRS{write_set}}) & ~(holder_copy ^ {PAIRS{write_copy}})) == '0));

  // A write to a word of early windows leaves their copy current
  context_write_early: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !write_go || !early_word || (write_copy != cfg_effective));

  // A released word is loaded from the macro in the cycle of its read data,
  // and no write loads the registers in that cycle
  context_apply_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !apply_landed || !ram_we);

  // A waiting write is not replaced by another command
  context_write_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(capture && pending && !write_go) || ({cfg_set, cfg_beam, cfg_group, cfg_enable, cfg_word} == {write_word, ram_enable, ram_word}));

  // write_busy steady at every clk_d2 edge, reset included
  write_busy_even: assert property (@(posedge clk)
    $past(core_phase[0]) !== 1'b1 || write_busy === $past(write_busy));

endmodule
