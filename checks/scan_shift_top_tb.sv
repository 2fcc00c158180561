// =============================================================================
// scan_shift_top_tb.sv : scan shift bench of the top with partitions
// =============================================================================
`timescale 1ns / 1ps
module scan_shift_top_tb;

  logic        clk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // Both clocks shift at 100 MHz, in phase
  always #5 clk = ~clk;

  meter_top u_dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .reg_clk   (clk),
    .reg_rst_n (1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_checker #(.CHAINS(40)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
