// =============================================================================
// meter_partition.sv : one meter partition of 512 two-rate meters
// =============================================================================
module meter_partition
  import meter_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Descriptors
  input  logic         desc_valid,
  input  logic [8:0]   desc_meter,
  input  logic [3:0]   desc_port,
  input  logic [13:0]  desc_length,
  input  logic [255:0] desc_header,

  // Results
  output logic         res_valid,
  output logic [1:0]   res_color,
  output logic [8:0]   res_meter,
  output logic [3:0]   res_port,
  output logic [15:0]  res_bytes,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [63:0]  cfg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
