// =============================================================================
// meter_xcheck_tb.sv : four-state run through both resets and initialization
// =============================================================================
module meter_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUP_COUNT = 4;
  localparam int INIT_EDGES  = 262;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  logic         desc_valid  [GROUP_COUNT];
  logic [8:0]   desc_meter  [GROUP_COUNT];
  logic [3:0]   desc_port   [GROUP_COUNT];
  logic [13:0]  desc_length [GROUP_COUNT];
  logic [255:0] desc_header [GROUP_COUNT];
  logic         res_valid   [GROUP_COUNT];
  logic [1:0]   res_color   [GROUP_COUNT];
  logic [8:0]   res_meter   [GROUP_COUNT];
  logic [3:0]   res_port    [GROUP_COUNT];
  logic [15:0]  res_bytes   [GROUP_COUNT];

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = 16'h0;
  logic [63:0]  reg_wdata = 64'h0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic [39:0]  scan_out;

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      desc_valid[g]  = 1'b0;
      desc_meter[g]  = 9'd0;
      desc_port[g]   = 4'd0;
      desc_length[g] = 14'd0;
      desc_header[g] = 256'd0;
    end
  end

  meter_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .desc0_valid  (desc_valid[0]),
    .desc0_meter  (desc_meter[0]),
    .desc0_port   (desc_port[0]),
    .desc0_length (desc_length[0]),
    .desc0_header (desc_header[0]),
    .desc1_valid  (desc_valid[1]),
    .desc1_meter  (desc_meter[1]),
    .desc1_port   (desc_port[1]),
    .desc1_length (desc_length[1]),
    .desc1_header (desc_header[1]),
    .desc2_valid  (desc_valid[2]),
    .desc2_meter  (desc_meter[2]),
    .desc2_port   (desc_port[2]),
    .desc2_length (desc_length[2]),
    .desc2_header (desc_header[2]),
    .desc3_valid  (desc_valid[3]),
    .desc3_meter  (desc_meter[3]),
    .desc3_port   (desc_port[3]),
    .desc3_length (desc_length[3]),
    .desc3_header (desc_header[3]),
    .res0_valid   (res_valid[0]),
    .res0_color   (res_color[0]),
    .res0_meter   (res_meter[0]),
    .res0_port    (res_port[0]),
    .res0_bytes   (res_bytes[0]),
    .res1_valid   (res_valid[1]),
    .res1_color   (res_color[1]),
    .res1_meter   (res_meter[1]),
    .res1_port    (res_port[1]),
    .res1_bytes   (res_bytes[1]),
    .res2_valid   (res_valid[2]),
    .res2_color   (res_color[2]),
    .res2_meter   (res_meter[2]),
    .res2_port    (res_port[2]),
    .res2_bytes   (res_bytes[2]),
    .res3_valid   (res_valid[3]),
    .res3_color   (res_color[3]),
    .res3_meter   (res_meter[3]),
    .res3_port    (res_port[3]),
    .res3_bytes   (res_bytes[3]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (40'h0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Monitors
  // ===========================================================================
  int  failures       = 0;
  int  clk_checks     = 0;
  int  reg_checks     = 0;
  bit  clk_watch      = 0;
  bit  reg_watch      = 0;
  int  clk_low_edges  = 0;
  int  reg_low_edges  = 0;

  task automatic report(string text);
    failures++;
    if (failures <= 20) begin
      $error("BENCH FAIL %s at %0.3f ns", text, $realtime);
    end
  endtask

  // An output is judged once its reset has been low for the minimum length
  always @(posedge clk) begin
    if (clk_watch) begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        clk_checks++;
        if ($isunknown(res_valid[g])) begin
          report($sformatf("res%0d_valid is unknown", g));
        end
        else if (res_valid[g] && $isunknown({res_color[g], res_meter[g], res_port[g], res_bytes[g]})) begin
          report($sformatf("result %0d is valid with unknown fields", g));
        end
      end
    end
    clk_low_edges = rst_n === 1'b0 ? clk_low_edges + 1 : 0;
    if (clk_low_edges >= 8) begin
      clk_watch = 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_watch) begin
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        report("reg_ack is unknown");
      end
      else if (reg_ack && $isunknown(reg_rdata)) begin
        report("reg_rdata is unknown while reg_ack is high");
      end
    end
    reg_low_edges = reg_rst_n === 1'b0 ? reg_low_edges + 1 : 0;
    if (reg_low_edges >= 4) begin
      reg_watch = 1;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic access(bit write, bit [15:0] address, bit [63:0] data);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 400) begin
      report($sformatf("no acknowledge for address 0x%04h", address));
    end
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 20) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      for (int g = 0; g < GROUP_COUNT; g++) begin
        desc_valid[g]  <= 1'b1;
        desc_meter[g]  <= 9'(g * 3 + 1);
        desc_port[g]   <= 4'(g);
        desc_length[g] <= 14'd64;
        desc_header[g] <= {8{32'h8100_0a0b}};
      end
    end
    @(posedge clk);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      desc_valid[g] <= 1'b0;
    end
  endtask

  task automatic clk_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    #1.1;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
  endtask

  initial begin
    // Power-up with both resets at their minimum length
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1'b1;
      end
    join
    repeat (INIT_EDGES + 8) @(posedge clk);

    // Traffic and register accesses
    fork
      traffic(100);
      begin
        access(1'b1, 16'h0201, {16'd3000, 16'd9000, 16'd500, 16'd2000});
        access(1'b1, 16'h0001, {24'd1000, 24'd2000, 16'd0});
        access(1'b0, 16'h0001, 64'h0);
        access(1'b0, 16'h2000, 64'h0);
      end
    join

    // Each reset alone, then both
    fork
      traffic(40);
      clk_reset();
    join
    repeat (INIT_EDGES + 8) @(posedge clk);
    reg_reset();
    access(1'b0, 16'h0410, 64'h0);
    fork
      clk_reset();
      reg_reset();
    join
    repeat (INIT_EDGES + 8) @(posedge clk);
    fork
      traffic(50);
      access(1'b0, 16'h4201, 64'h0);
    join
    repeat (20) @(posedge clk);

    if (clk_checks == 0 || reg_checks == 0) begin
      report("no output was judged");
    end
    $display("four-state checks: %0d clk, %0d reg_clk, %0d failures", clk_checks, reg_checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d unknown outputs", failures);
    end
    $finish;
  end

  initial begin
    #20000;
    report("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
