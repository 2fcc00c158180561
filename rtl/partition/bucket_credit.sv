// =============================================================================
// bucket_credit.sv : full credit, conformance and debit of one bucket
// =============================================================================
module bucket_credit
  import meter_pkg::*;
(
  input  logic [BUCKET_BITS-1:0] bucket,
  input  logic [CREDIT_BITS-1:0] credit,
  input  logic [14:0]            burst,
  input  logic [14:0]            bytes,
  input  logic [15:0]            burst_less_bytes,
  input  logic                   burst_covers,
  input  logic                   debit,
  output logic                   conform,
  output logic [BUCKET_BITS-1:0] next_bucket
);

  // ---------------------------------------------------------------------------
  // Sums in 26 bits
  // ---------------------------------------------------------------------------
  logic [SUM_BITS-1:0]    bucket_wide;
  logic [SUM_BITS-1:0]    credit_wide;
  logic [SUM_BITS-1:0]    burst_wide;
  logic [SUM_BITS-1:0]    bytes_wide;
  logic [BUCKET_BITS-1:0] sum;
  logic [SUM_BITS-1:0]    debited;
  logic [SUM_BITS-1:0]    excess;

  assign bucket_wide = {{2{bucket[BUCKET_BITS-1]}}, bucket};
  assign credit_wide = {2'b00, credit};
  assign burst_wide  = {3'b000, burst, 8'd0};
  assign bytes_wide  = {3'b000, bytes, 8'd0};

  assign sum     = bucket + credit;
  assign debited = bucket_wide + credit_wide - bytes_wide;
  assign excess  = bucket_wide + credit_wide - burst_wide;

  // ---------------------------------------------------------------------------
  // Saturation, conformance and select
  // ---------------------------------------------------------------------------
  logic saturated;
  logic take_sum;
  logic take_debited;
  logic take_burst;
  logic take_burst_less;

  assign saturated = ~excess[SUM_BITS-1];
  assign conform   = saturated ? burst_covers : ~debited[SUM_BITS-1];

  assign take_sum        = ~saturated & ~debit;
  assign take_debited    = ~saturated & debit;
  assign take_burst      = saturated & ~debit;
  assign take_burst_less = saturated & debit;

  assign next_bucket = ({BUCKET_BITS{take_sum}} & sum)
                     | ({BUCKET_BITS{take_debited}} & debited[BUCKET_BITS-1:0])
                     | ({BUCKET_BITS{take_burst}} & {1'b0, burst, 8'd0})
                     | ({BUCKET_BITS{take_burst_less}} & {burst_less_bytes, 8'd0});

endmodule
