// =============================================================================
// power_idle_partition_tb.sv : idle activity bench of one partition
// =============================================================================
`timescale 1ns / 1ps
module power_idle_partition_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 512;
  localparam real DRIVE_NS = 0.1;

  int window_cycles;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  // clk at 769 ps
  initial begin
    forever begin
      #0.385 clk = 1'b1;
      #0.384 clk = 1'b0;
    end
  end

  meter_partition u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (1'b0),
    .desc_meter  (9'd0),
    .desc_port   (4'd0),
    .desc_length (14'd0),
    .desc_header (256'd0),
    .res_valid   (),
    .res_color   (),
    .res_meter   (),
    .res_port    (),
    .res_bytes   (),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (14'd0),
    .cfg_wdata   (64'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  // Reset, memory initialization, then the window
  initial begin
    window_cycles = 20480;
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (window_cycles < 1280 || window_cycles % 128 != 0) begin
      $display("FAIL idle window of %0d cycles: at least ten whole periods of 128 cycles", window_cycles);
      $fatal(1);
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    $display("POWER WINDOW FROM %0d ps", longint'($realtime * 1000.0));
    $dumpfile("activity.saif");
    $dumpvars(0, power_idle_partition_tb);
    repeat (window_cycles) @(posedge clk);
    #(DRIVE_NS);
    $display("POWER WINDOW TO %0d ps, %0d clk cycles", longint'($realtime * 1000.0), window_cycles);
    $finish;
  end

endmodule
