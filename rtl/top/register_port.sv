// =============================================================================
// register_port.sv : reg_clk side of the register handshake
// =============================================================================
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // Register pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,

  // Crossing to clk
  output logic        request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [63:0] access_wdata,
  input  logic        acknowledge,
  input  logic [63:0] hold_data
);

  logic port_rst_n;
  logic acknowledge_sync;
  logic abandoned;
  logic idle;
  logic take;
  logic complete;
  logic give;
  logic capture_clk;
  logic rdata_enable;
  logic rdata_clk;

  // Synchronizers
  sync_cell u_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (port_rst_n)
  );

  sync_cell u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Handshake
  assign idle     = ~request & ~acknowledge_sync & ~reg_ack;
  assign take     = port_rst_n & reg_req & idle;
  assign complete = request & acknowledge_sync;
  assign give     = complete & reg_req & ~abandoned;

  // The request stays up through an abandoned access until the clk side
  // answers, so that its acknowledge is never taken for a later request.
  always_ff @(posedge reg_clk) begin
    request   <= port_rst_n & (take | (request & ~acknowledge_sync));
    abandoned <= port_rst_n & ~take & (abandoned | (request & ~reg_req));
    reg_ack   <= port_rst_n & reg_req & (give | reg_ack);
  end

  // Access capture. Both gates of this port take reg_req straight from the
  // pin, because their registers load on the same edge that samples it.
  clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= reg_write;
    access_address <= reg_addr;
    access_wdata   <= reg_wdata;
  end

  // Read data
  assign rdata_enable = give | ~port_rst_n;

  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= hold_data & {64{port_rst_n & ~access_write}};
  end

endmodule
