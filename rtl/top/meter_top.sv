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

  logic [3:0]        partition_rst_n;
  logic              core_rst_n;

  logic              request;
  logic              access_write;
  logic [15:0]       access_address;
  logic [63:0]       access_wdata;
  logic              acknowledge;
  logic [63:0]       hold_data;
  logic              initializing;
  logic [5:0]        clear_address;

  logic [4:0]        down_valid;
  logic [4:0]        down_write;
  logic [4:0][15:0]  down_address;
  logic [4:0][63:0]  down_wdata;
  logic [4:0]        up_ack;
  logic [4:0][63:0]  up_rdata;

  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][13:0]  cfg_addr;
  logic [3:0][63:0]  cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][63:0]  cfg_rdata;

  logic [3:0]        counter_valid;
  logic [3:0]        counter_write;
  logic [3:0][5:0]   counter_word;
  logic [3:0]        counter_reply;
  logic [3:0][63:0]  counter_rdata;

  logic [3:0]        partition_valid;
  logic [3:0][1:0]   partition_color;
  logic [3:0][8:0]   partition_meter;
  logic [3:0][3:0]   partition_port;
  logic [3:0][15:0]  partition_bytes;

  logic [3:0]        result_load;
  logic [3:0]        result_enable;
  logic [3:0]        result_clk;
  logic [3:0]        result_valid;
  logic [3:0]        count_valid;
  logic [3:0][1:0]   result_color;
  logic [3:0][8:0]   result_meter;
  logic [3:0][3:0]   result_port;
  logic [3:0][15:0]  result_bytes;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  reset_distribution u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .core_rst_n      (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .hold_data      (hold_data)
  );

  access_control u_access_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .acknowledge   (acknowledge),
    .hold_data     (hold_data),
    .launch        (down_valid[0]),
    .reply_valid   (up_ack[0]),
    .reply_data    (up_rdata[0]),
    .initializing  (initializing),
    .clear_address (clear_address)
  );

  // ---------------------------------------------------------------------------
  // Configuration fan-out and counters
  // ---------------------------------------------------------------------------
  // Stage 0 takes the held access straight from the reg_clk capture, qualified
  // by the synchronized request.
  assign down_write[0]   = access_write;
  assign down_address[0] = access_address;
  assign down_wdata[0]   = access_wdata;

  assign up_ack[4]   = 1'b0;
  assign up_rdata[4] = '0;

  for (genvar g = 0; g < 4; g++) begin : g_group

    fanout_stage #(
      .GROUP (2'(g))
    ) u_fanout (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (down_valid[g]),
      .in_write      (down_write[g]),
      .in_address    (down_address[g]),
      .in_wdata      (down_wdata[g]),
      .up_ack        (up_ack[g]),
      .up_rdata      (up_rdata[g]),
      .out_valid     (down_valid[g+1]),
      .out_write     (down_write[g+1]),
      .out_address   (down_address[g+1]),
      .out_wdata     (down_wdata[g+1]),
      .below_ack     (up_ack[g+1]),
      .below_rdata   (up_rdata[g+1]),
      .cfg_valid     (cfg_valid[g]),
      .cfg_write     (cfg_write[g]),
      .cfg_addr      (cfg_addr[g]),
      .cfg_wdata     (cfg_wdata[g]),
      .cfg_ack       (cfg_ack[g]),
      .cfg_rdata     (cfg_rdata[g]),
      .counter_valid (counter_valid[g]),
      .counter_write (counter_write[g]),
      .counter_word  (counter_word[g]),
      .counter_reply (counter_reply[g]),
      .counter_rdata (counter_rdata[g])
    );

    // Result registers at the east pins. The counter unit takes a copy of
    // the valid bit, so that the pin register drives the pin alone.
    assign result_load[g] = core_rst_n & partition_valid[g];

    always_ff @(posedge clk) begin
      result_valid[g] <= result_load[g];
      count_valid[g]  <= result_load[g];
    end

    // The fields also load in the cycle after a result and in reset, when the
    // partition's fields are zero, so that they are zero whenever res_valid
    // is low.
    assign result_enable[g] = partition_valid[g] | result_valid[g] | ~core_rst_n;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (result_clk[g])
    );

    always_ff @(posedge result_clk[g]) begin
      result_color[g] <= partition_color[g];
      result_meter[g] <= partition_meter[g];
      result_port[g]  <= partition_port[g];
      result_bytes[g] <= partition_bytes[g];
    end

    counter_unit u_counter (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .initializing  (initializing),
      .clear_address (clear_address),
      .result_valid  (count_valid[g]),
      .result_color  (result_color[g]),
      .result_port   (result_port[g]),
      .result_bytes  (result_bytes[g]),
      .access_valid  (counter_valid[g]),
      .access_write  (counter_write[g]),
      .access_word   (counter_word[g]),
      .reply_valid   (counter_reply[g]),
      .reply_data    (counter_rdata[g])
    );

  end

  assign res0_valid = result_valid[0];
  assign res0_color = result_color[0];
  assign res0_meter = result_meter[0];
  assign res0_port  = result_port[0];
  assign res0_bytes = result_bytes[0];

  assign res1_valid = result_valid[1];
  assign res1_color = result_color[1];
  assign res1_meter = result_meter[1];
  assign res1_port  = result_port[1];
  assign res1_bytes = result_bytes[1];

  assign res2_valid = result_valid[2];
  assign res2_color = result_color[2];
  assign res2_meter = result_meter[2];
  assign res2_port  = result_port[2];
  assign res2_bytes = result_bytes[2];

  assign res3_valid = result_valid[3];
  assign res3_color = result_color[3];
  assign res3_meter = result_meter[3];
  assign res3_port  = result_port[3];
  assign res3_bytes = result_bytes[3];

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  meter_partition u_partition0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .desc_valid  (desc0_valid),
    .desc_meter  (desc0_meter),
    .desc_port   (desc0_port),
    .desc_length (desc0_length),
    .desc_header (desc0_header),
    .res_valid   (partition_valid[0]),
    .res_color   (partition_color[0]),
    .res_meter   (partition_meter[0]),
    .res_port    (partition_port[0]),
    .res_bytes   (partition_bytes[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  meter_partition u_partition1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .desc_valid  (desc1_valid),
    .desc_meter  (desc1_meter),
    .desc_port   (desc1_port),
    .desc_length (desc1_length),
    .desc_header (desc1_header),
    .res_valid   (partition_valid[1]),
    .res_color   (partition_color[1]),
    .res_meter   (partition_meter[1]),
    .res_port    (partition_port[1]),
    .res_bytes   (partition_bytes[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  meter_partition u_partition2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .desc_valid  (desc2_valid),
    .desc_meter  (desc2_meter),
    .desc_port   (desc2_port),
    .desc_length (desc2_length),
    .desc_header (desc2_header),
    .res_valid   (partition_valid[2]),
    .res_color   (partition_color[2]),
    .res_meter   (partition_meter[2]),
    .res_port    (partition_port[2]),
    .res_bytes   (partition_bytes[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  meter_partition u_partition3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .desc_valid  (desc3_valid),
    .desc_meter  (desc3_meter),
    .desc_port   (desc3_port),
    .desc_length (desc3_length),
    .desc_header (desc3_header),
    .res_valid   (partition_valid[3]),
    .res_color   (partition_color[3]),
    .res_meter   (partition_meter[3]),
    .res_port    (partition_port[3]),
    .res_bytes   (partition_bytes[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = '0;

endmodule
