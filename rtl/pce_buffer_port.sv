// ============================================================================
// pce_buffer_port.sv    Writer and lane select of one buffer
// ============================================================================

module pce_buffer_port
  import pce_pkg::*;
#(
  parameter int BEAM = 0
)
(
  input  logic                                 wr_en,
  input  logic [BUF_ADDR_W-1:0]                wr_addr,
  input  logic [NUM_LANES-1:0]                 rd_en,
  input  logic [NUM_LANES-1:0][BEAM_W-1:0]     rd_beam,
  input  logic [NUM_LANES-1:0][BUF_ADDR_W-1:0] rd_addr,
  output logic                                 ram_ce,
  output logic                                 ram_we,
  output logic [BUF_ADDR_W-1:0]                ram_addr
);

  // Lanes reading this beam
  logic [NUM_LANES-1:0] read_hit;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_hit
    assign read_hit[l] = rd_en[l] && (rd_beam[l] == BEAM_W'(BEAM));
  end

  // Read address
  logic [BUF_ADDR_W-1:0] read_addr;

  always_comb begin
    read_addr = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      read_addr |= read_hit[l] ? rd_addr[l] : '0;
    end
  end

  // Macro pins, write first
  assign ram_ce   = wr_en || (read_hit != '0);
  assign ram_we   = wr_en;
  assign ram_addr = wr_en ? wr_addr : read_addr;

  // One reader per beam
  always_comb begin
    assert final ($countones(read_hit) <= 1);
  end

endmodule
