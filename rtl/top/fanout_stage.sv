// =============================================================================
// fanout_stage.sv : one stage of the configuration fan-out
// =============================================================================
module fanout_stage #(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // From the stage above
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [15:0] in_address,
  input  logic [63:0] in_wdata,
  output logic        up_ack,
  output logic [63:0] up_rdata,

  // To the stage below
  output logic        out_valid,
  output logic        out_write,
  output logic [15:0] out_address,
  output logic [63:0] out_wdata,
  input  logic        below_ack,
  input  logic [63:0] below_rdata,

  // Partition configuration
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [13:0] cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [63:0] cfg_rdata,

  // Counter unit
  output logic        counter_valid,
  output logic        counter_write,
  output logic [5:0]  counter_word,
  input  logic        counter_reply,
  input  logic [63:0] counter_rdata
);

  logic        valid;
  logic        write;
  logic [15:0] address;
  logic [63:0] wdata;
  logic        down_clk;
  logic        here;
  logic        counter_space;
  logic        counter_used;
  logic        reserved;
  logic        answer;
  logic        up_clk;

  // Down path
  clock_gate u_down_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  always_ff @(posedge down_clk) begin
    write   <= in_write;
    address <= in_address;
    wdata   <= in_wdata;
  end

  always_ff @(posedge clk) begin
    valid <= rst_n & in_valid;
  end

  assign out_valid   = valid & (address[15:14] != GROUP);
  assign out_write   = write;
  assign out_address = address;
  assign out_wdata   = wdata;

  // Decode
  assign here          = valid & (address[15:14] == GROUP);
  assign counter_space = address[13];
  assign counter_used  = (address[12:6] == 7'd0) & (address[5:4] != 2'd3);
  assign reserved      = here & counter_space & ~counter_used;

  assign cfg_valid = here & ~counter_space;
  assign cfg_write = write;
  assign cfg_addr  = {1'b0, address[12:0]};
  assign cfg_wdata = wdata;

  assign counter_valid = here & counter_space & counter_used;
  assign counter_write = write;
  assign counter_word  = address[5:0];

  // Up path
  assign answer = cfg_ack | counter_reply | reserved | below_ack;

  always_ff @(posedge clk) begin
    up_ack <= rst_n & answer;
  end

  clock_gate u_up_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  // A reserved address answers with zero
  always_ff @(posedge up_clk) begin
    up_rdata <= (cfg_rdata & {64{cfg_ack}})
              | (counter_rdata & {64{counter_reply}})
              | (below_rdata & {64{below_ack}});
  end

endmodule
