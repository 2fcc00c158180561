// =============================================================================
// counter_unit.sv : colored byte counters of one group
// =============================================================================
module counter_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Clearing after reset
  input  logic        initializing,
  input  logic [5:0]  clear_address,

  // Results
  input  logic        result_valid,
  input  logic [1:0]  result_color,
  input  logic [3:0]  result_port,
  input  logic [15:0] result_bytes,

  // Register access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_word,
  output logic        reply_valid,
  output logic [63:0] reply_data
);

  logic        pending;
  logic        access_slot;
  logic        entry_valid;
  logic        entry_clear;
  logic [5:0]  entry_word;
  logic [15:0] entry_bytes;
  logic        read_enable;
  logic [63:0] read_data;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;

  logic        valid1;
  logic        clear1;
  logic        reply1;
  logic [5:0]  word1;
  logic [15:0] bytes1;
  logic        match_one;
  logic        match_two;
  logic        match_three;
  logic [63:0] base_far;

  logic        valid2;
  logic        reply2;
  logic [5:0]  word2;
  logic [15:0] bytes2;
  logic        forward_one;
  logic [63:0] sum_far;
  logic [63:0] sum;

  logic        valid3;
  logic        reply3;
  logic [5:0]  word3;
  logic [63:0] sum3;

  logic        valid4;
  logic [5:0]  word4;
  logic [63:0] sum4;

  // Access slot
  assign access_slot = pending & ~result_valid;

  always_ff @(posedge clk) begin
    pending <= rst_n & (access_valid | (pending & ~access_slot));
  end

  // Entry select
  assign entry_valid = result_valid | initializing | access_slot;
  assign entry_clear = ~result_valid & (initializing | access_write);
  assign entry_word  = result_valid ? {result_color, result_port}
                     : initializing ? clear_address
                     : access_word;
  assign entry_bytes = result_bytes & {16{result_valid}};
  assign read_enable = entry_valid & ~entry_clear;

  // Counter store
  counter_bank u_bank (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (entry_word),
    .read_data     (read_data),
    .write_enable  (valid3),
    .write_address (word3),
    .write_data    (sum3)
  );

  // Stage 1, bank read
  always_ff @(posedge clk) begin
    valid1 <= rst_n & entry_valid;
    reply1 <= rst_n & access_slot;
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    clear1 <= entry_clear;
    word1  <= entry_word;
    bytes1 <= entry_bytes;
  end

  // The bank returns the old word while the three updates ahead are still
  // to be written, so those are taken from the pipeline instead. The one
  // just ahead is added in stage 2, the other two are chosen here.
  assign match_one   = valid2 & (word2 == word1);
  assign match_two   = valid3 & (word3 == word1);
  assign match_three = valid4 & (word4 == word1);
  assign base_far    = match_two   ? sum3
                     : match_three ? sum4
                     : read_data;

  // Stage 2, add
  always_ff @(posedge clk) begin
    valid2 <= rst_n & valid1;
    reply2 <= rst_n & reply1;
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    word2       <= word1;
    bytes2      <= bytes1;
    forward_one <= ~clear1 & match_one;
    sum_far     <= (base_far & {64{~clear1}}) + {48'd0, bytes1};
  end

  assign sum = forward_one ? sum3 + {48'd0, bytes2} : sum_far;

  // Stage 3, write and reply
  always_ff @(posedge clk) begin
    valid3 <= rst_n & valid2;
    reply3 <= rst_n & reply2;
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    word3 <= word2;
    sum3  <= sum;
  end

  // Stage 4, word just written
  always_ff @(posedge clk) begin
    valid4 <= rst_n & valid3;
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    word4 <= word3;
    sum4  <= sum3;
  end

  assign reply_valid = reply3;
  assign reply_data  = sum3;

endmodule
