// =============================================================================
// access_control.sv : clk side of the register handshake
// =============================================================================
module access_control
  import meter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Crossing from reg_clk
  input  logic        request,
  output logic        acknowledge,
  output logic [63:0] hold_data,

  // Fan-out
  output logic        launch,
  input  logic        reply_valid,
  input  logic [63:0] reply_data,

  // Counter clearing
  output logic        initializing,
  output logic [5:0]  clear_address
);

  // The phase ends three cycles after the clearing, so that the first access
  // is taken on the same edge as the partitions' first descriptor.
  localparam logic [8:0] READY_COUNT = 9'(INIT_CYCLES + 2);

  logic       request_sync;
  logic       init_enable;
  logic       init_clk;
  logic [8:0] init_count;
  logic       ready;
  logic       busy;
  logic       abandoned;
  logic       finish;
  logic       hold_clk;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Initialization
  assign init_enable = ~ready | ~rst_n;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_enable),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_count <= '0;
      ready      <= 1'b0;
    end else begin
      init_count <= init_count + 9'd1;
      ready      <= init_count == READY_COUNT;
    end
  end

  assign initializing  = ~init_count[8];
  assign clear_address = init_count[5:0];

  // Access sequence
  assign launch = ready & request_sync & ~busy & ~acknowledge;
  assign finish = busy & reply_valid;

  // A request that falls while busy was dropped by a reg_clk reset. It is
  // completed without an acknowledge, since a new request may already be up.
  always_ff @(posedge clk) begin
    busy        <= rst_n & (launch | (busy & ~reply_valid));
    abandoned   <= rst_n & ~launch & (abandoned | (busy & ~request_sync));
    acknowledge <= rst_n & request_sync & (acknowledge | (finish & ~abandoned));
  end

  // Read data hold, never reset
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= reply_data;
  end

endmodule
