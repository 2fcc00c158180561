// =============================================================================
// meter_pkg.sv : sizes and encodings of the byte meter
// =============================================================================
package meter_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  parameter int METERS       = 512;
  parameter int METER_BITS   = 9;
  parameter int PORTS        = 16;
  parameter int PORT_BITS    = 4;
  parameter int LENGTH_BITS  = 14;
  parameter int HEADER_BYTES = 32;
  parameter int BYTES_BITS   = 16;
  parameter int CFG_ADDR_BITS = 14;
  parameter int REG_ADDR_BITS = 16;
  parameter int GROUPS       = 4;
  parameter int PART_CHAINS  = 8;
  parameter int TOP_CHAINS   = 8;
  parameter int SCAN_CHAINS  = GROUPS * PART_CHAINS + TOP_CHAINS;
  parameter int INIT_CYCLES  = 256;

  // ---------------------------------------------------------------------------
  // Meter word
  // ---------------------------------------------------------------------------
  parameter int BUCKET_BITS  = 24;
  parameter int STAMP_BITS   = 16;
  parameter int RATE_BITS    = 16;
  parameter int CREDIT_BITS  = 24;
  parameter int SUM_BITS     = 26;
  parameter int BURST_MAX    = 32767;

  // ---------------------------------------------------------------------------
  // Colors
  // ---------------------------------------------------------------------------
  parameter logic [1:0] COLOR_GREEN  = 2'd0;
  parameter logic [1:0] COLOR_YELLOW = 2'd1;
  parameter logic [1:0] COLOR_RED    = 2'd2;

  // ---------------------------------------------------------------------------
  // Egress actions
  // ---------------------------------------------------------------------------
  parameter logic [1:0] ACTION_KEEP = 2'd0;
  parameter logic [1:0] ACTION_PUSH = 2'd1;
  parameter logic [1:0] ACTION_POP  = 2'd2;

  // ---------------------------------------------------------------------------
  // Tick
  // ---------------------------------------------------------------------------
  parameter int TICK_BITS    = 9;
  parameter int TICK_RESET   = 16;
  parameter int TICK_MIN     = 8;
  parameter int TICK_MAX     = 256;
  parameter int GAP_BITS     = 6;
  parameter int GAP_RESET    = 20;

  // ---------------------------------------------------------------------------
  // Partition configuration map (64-bit word addresses)
  // ---------------------------------------------------------------------------
  parameter logic [13:0] CFG_STATE_BASE = 14'h0000;
  parameter logic [13:0] CFG_RATE_BASE  = 14'h0200;
  parameter logic [13:0] CFG_PORT_BASE  = 14'h0400;
  parameter logic [13:0] CFG_CONTROL    = 14'h0410;
  parameter logic [13:0] CFG_LENGTH_CONTROL = 14'h0411;
  parameter logic [13:0] CFG_COUNTER_BASE = 14'h2000;

endpackage
