// =============================================================================
// scan_shift_partition_tb.sv : scan shift bench of the partition netlist
// =============================================================================
`timescale 1ns / 1ps
module scan_shift_partition_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift at 100 MHz
  always #5 clk = ~clk;

  // Functional inputs stay low; scan_en holds every flop on its chain.
  meter_partition u_dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift_checker #(.CHAINS(8)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
