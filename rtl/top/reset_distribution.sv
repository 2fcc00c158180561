// =============================================================================
// reset_distribution.sv : clk reset synchronizer and distribution registers
// =============================================================================
module reset_distribution (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] partition_rst_n,
  output logic       core_rst_n
);

  logic synced_rst_n;

  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (synced_rst_n)
  );

  // One register per partition and one for the top, so that every part of
  // the clk domain leaves reset on the same edge.
  always_ff @(posedge clk) begin
    partition_rst_n <= {4{synced_rst_n}};
    core_rst_n      <= synced_rst_n;
  end

endmodule
