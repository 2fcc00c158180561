// =============================================================================
// scan_clock_gate.sv : clock gate cell model for scan simulation
// =============================================================================
// The cell library gives no function for its clock gates, so the scan bench
// uses this latch model, copied under each gate master that a netlist uses.
module ICG_CELL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
