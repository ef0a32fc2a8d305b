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
  output logic [2*NUM_BEAMS*NUM_GROUPS-1:0]          group_enable,
  output logic [2*NUM_BEAMS*NUM_GROUPS*OFFSET_W-1:0] group_offset
);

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
  // Macro
  // --------------------------------------------------------------------------

  logic                   ram_ce;
  logic                   ram_we;
  logic [CTX_ADDR_W-1:0]  ram_addr;
  logic [WORD_USED_W-1:0] ram_word;
  logic                   ram_enable;
  logic [WORD_W-1:0]      ram_wdata;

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
    ram_addr <= capture ? {1'b0, cfg_set, cfg_beam, cfg_group} : {1'b0, rd_addr[grant_lane]};
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      ram_word   <= cfg_word;
      ram_enable <= cfg_enable;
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

        assign hit = ram_we && (ram_addr == {1'b0, 1'(s), BEAM_W'(b), GROUP_W'(g)});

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

endmodule
