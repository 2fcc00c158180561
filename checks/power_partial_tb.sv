// =============================================================================
// power_partial_tb.sv : activity window around the top-level testbench
// =============================================================================
`timescale 1ns / 1ps
module power_partial_tb;

  real from_ns;

  meter_tb bench ();

  // The window opens after both resets and the memory initialization, and
  // closes at the testbench's own finish.
  initial begin
    from_ns = 500.0;
    void'($value$plusargs("power_from_ns=%f", from_ns));
    #(from_ns);
    $display("POWER WINDOW FROM %0d ps", longint'($realtime * 1000.0));
    $dumpfile("activity.saif");
    $dumpvars(0, power_partial_tb);
  end

endmodule
