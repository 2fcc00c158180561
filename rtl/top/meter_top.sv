// =============================================================================
// meter_top.sv : ingress byte meter, four partitions and register port
// =============================================================================
module meter_top
  import meter_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Group 0 descriptors
  input  logic         desc0_valid,
  input  logic [8:0]   desc0_meter,
  input  logic [3:0]   desc0_port,
  input  logic [13:0]  desc0_length,
  input  logic [255:0] desc0_header,
  // Group 1 descriptors
  input  logic         desc1_valid,
  input  logic [8:0]   desc1_meter,
  input  logic [3:0]   desc1_port,
  input  logic [13:0]  desc1_length,
  input  logic [255:0] desc1_header,
  // Group 2 descriptors
  input  logic         desc2_valid,
  input  logic [8:0]   desc2_meter,
  input  logic [3:0]   desc2_port,
  input  logic [13:0]  desc2_length,
  input  logic [255:0] desc2_header,
  // Group 3 descriptors
  input  logic         desc3_valid,
  input  logic [8:0]   desc3_meter,
  input  logic [3:0]   desc3_port,
  input  logic [13:0]  desc3_length,
  input  logic [255:0] desc3_header,
  // Group 0 results
  output logic         res0_valid,
  output logic [1:0]   res0_color,
  output logic [8:0]   res0_meter,
  output logic [3:0]   res0_port,
  output logic [15:0]  res0_bytes,
  // Group 1 results
  output logic         res1_valid,
  output logic [1:0]   res1_color,
  output logic [8:0]   res1_meter,
  output logic [3:0]   res1_port,
  output logic [15:0]  res1_bytes,
  // Group 2 results
  output logic         res2_valid,
  output logic [1:0]   res2_color,
  output logic [8:0]   res2_meter,
  output logic [3:0]   res2_port,
  output logic [15:0]  res2_bytes,
  // Group 3 results
  output logic         res3_valid,
  output logic [1:0]   res3_color,
  output logic [8:0]   res3_meter,
  output logic [3:0]   res3_port,
  output logic [15:0]  res3_bytes,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

endmodule
