// =============================================================================
// bucket_lookahead.sv : one bucket update from operands formed ahead
// =============================================================================
module bucket_lookahead
  import meter_pkg::*;
(
  input  logic signed [BUCKET_BITS-1:0] bucket,
  input  logic        [RATE_BITS-1:0]   credit,
  input  logic        [BUCKET_BITS-1:0] credit_less_bytes,
  input  logic signed [BUCKET_BITS-1:0] saturation_threshold,
  input  logic signed [BUCKET_BITS-1:0] conform_threshold,
  input  logic        [14:0]            burst,
  input  logic        [15:0]            burst_less_bytes,
  input  logic                          burst_covers,
  input  logic                          debit,
  output logic                          conform,
  output logic        [BUCKET_BITS-1:0] next_bucket
);

  // ---------------------------------------------------------------------------
  // Adders and comparators in parallel
  // ---------------------------------------------------------------------------
  // Both sums are kept to 24 bits, since whichever one is selected lies below
  // the burst and above the bucket floor.
  logic [BUCKET_BITS-1:0] sum;
  logic [BUCKET_BITS-1:0] debited;
  logic                   saturated;
  logic                   above_threshold;

  assign sum             = bucket + {8'd0, credit};
  assign debited         = bucket + credit_less_bytes;
  assign saturated       = bucket >= saturation_threshold;
  assign above_threshold = bucket >= conform_threshold;

  // ---------------------------------------------------------------------------
  // Conformance and select
  // ---------------------------------------------------------------------------
  assign conform = saturated ? burst_covers : above_threshold;

  // The select is written as an AND-OR of one-hot terms so that synthesis
  // keeps both adders beside the comparators instead of sharing one adder
  // behind the conformance decision.
  logic take_sum;
  logic take_debited;
  logic take_burst;
  logic take_burst_less;

  assign take_sum        = ~saturated & ~debit;
  assign take_debited    = ~saturated & debit;
  assign take_burst      = saturated & ~debit;
  assign take_burst_less = saturated & debit;

  assign next_bucket = ({BUCKET_BITS{take_sum}} & sum)
                     | ({BUCKET_BITS{take_debited}} & debited)
                     | ({BUCKET_BITS{take_burst}} & {1'b0, burst, 8'd0})
                     | ({BUCKET_BITS{take_burst_less}} & {burst_less_bytes, 8'd0});

endmodule
