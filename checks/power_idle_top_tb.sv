// =============================================================================
// power_idle_top_tb.sv : idle activity bench of the top with partitions
// =============================================================================
`timescale 1ns / 1ps
module power_idle_top_tb;

  localparam int RESET_CYCLES  = 120;
  localparam int SETTLE_CYCLES = 512;
  localparam real DRIVE_NS = 0.1;

  int window_cycles;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // clk at 769 ps, reg_clk at 5 ns
  initial begin
    forever begin
      #0.385 clk = 1'b1;
      #0.384 clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.5 reg_clk = 1'b0;
      #2.5;
    end
  end

  meter_top u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .desc0_valid  (1'b0),
    .desc0_meter  (9'd0),
    .desc0_port   (4'd0),
    .desc0_length (14'd0),
    .desc0_header (256'd0),
    .desc1_valid  (1'b0),
    .desc1_meter  (9'd0),
    .desc1_port   (4'd0),
    .desc1_length (14'd0),
    .desc1_header (256'd0),
    .desc2_valid  (1'b0),
    .desc2_meter  (9'd0),
    .desc2_port   (4'd0),
    .desc2_length (14'd0),
    .desc2_header (256'd0),
    .desc3_valid  (1'b0),
    .desc3_meter  (9'd0),
    .desc3_port   (4'd0),
    .desc3_length (14'd0),
    .desc3_header (256'd0),
    .res0_valid   (),
    .res0_color   (),
    .res0_meter   (),
    .res0_port    (),
    .res0_bytes   (),
    .res1_valid   (),
    .res1_color   (),
    .res1_meter   (),
    .res1_port    (),
    .res1_bytes   (),
    .res2_valid   (),
    .res2_color   (),
    .res2_meter   (),
    .res2_port    (),
    .res2_bytes   (),
    .res3_valid   (),
    .res3_color   (),
    .res3_meter   (),
    .res3_port    (),
    .res3_bytes   (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (64'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     ()
  );

  // Both resets, memory initialization, then the window
  initial begin
    window_cycles = 20480;
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (window_cycles < 1280 || window_cycles % 128 != 0) begin
      $display("FAIL idle window of %0d cycles: at least ten whole periods of 128 cycles", window_cycles);
      $fatal(1);
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(DRIVE_NS) rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES / 6) @(posedge reg_clk);
        #(DRIVE_NS) reg_rst_n = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    $display("POWER WINDOW FROM %0d ps", longint'($realtime * 1000.0));
    $dumpfile("activity.saif");
    $dumpvars(0, power_idle_top_tb);
    repeat (window_cycles) @(posedge clk);
    #(DRIVE_NS);
    $display("POWER WINDOW TO %0d ps, %0d clk cycles", longint'($realtime * 1000.0), window_cycles);
    $finish;
  end

endmodule
