// ============================================================================
// pce_ecc_encode.sv    SEC-DED encoder of one buffer sample
// ============================================================================

module pce_ecc_encode
  import pce_pkg::*;
(
  input  logic [SAMPLE_W-1:0] data,
  output logic [CODE_W-1:0]   code
);

  localparam int CHECK_W = CODE_W - SAMPLE_W;

  // Data bits covered by one check bit
  // The overall parity is folded into a data mask of its own, so that every
  // check bit is one flat XOR tree rather than a tree behind the others.
  function automatic logic [SAMPLE_W-1:0] check_mask(int check);
    logic [SAMPLE_W-1:0] mask;
    int index;
    int weight;
    mask  = '0;
    index = 0;
    for (int position = 3; position < CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        weight = 1;
        for (int j = 0; j < CHECK_W - 1; j++) begin
          weight += (position >> j) & 1;
        end
        if (check < CHECK_W - 1) begin
          mask[index] = ((position >> check) & 1) != 0;
        end else begin
          mask[index] = (weight & 1) != 0;
        end
        index++;
      end
    end
    return mask;
  endfunction

  logic [CHECK_W-1:0] check;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [SAMPLE_W-1:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  assign code = {check, data};

endmodule
