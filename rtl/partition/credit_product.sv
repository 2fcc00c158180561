// =============================================================================
// credit_product.sv : elapsed ticks times rate, clamped to 24 bits
// =============================================================================
module credit_product
  import meter_pkg::*;
(
  input  logic                   clk,
  input  logic [STAMP_BITS-1:0]  elapsed,
  input  logic [RATE_BITS-1:0]   rate,
  output logic [CREDIT_BITS-1:0] credit
);

  // ---------------------------------------------------------------------------
  // P3 partial products, one per rate nibble
  // ---------------------------------------------------------------------------
  logic [3:0][19:0] partial;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= elapsed * rate[4*k +: 4];
    end
  end

  // ---------------------------------------------------------------------------
  // P4 sum and clamp
  // ---------------------------------------------------------------------------
  logic [31:0] product;

  assign product = {12'd0, partial[0]} + {8'd0, partial[1], 4'd0} + {4'd0, partial[2], 8'd0} + {partial[3], 12'd0};
  assign credit  = (product[31:24] != 8'd0) ? {CREDIT_BITS{1'b1}} : product[23:0];

endmodule
