// =============================================================================
// meter_memories.sv : state banks, rate tables and their read registers
// =============================================================================
module meter_memories
  import meter_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Clearing
  input  logic                  init_write,
  input  logic [7:0]            init_address,

  // Slot access
  input  logic                  read_state,
  input  logic                  rate_enable,
  input  logic                  rate_write,
  input  logic [METER_BITS-1:0] slot_meter,
  input  logic [63:0]           rate_write_data,

  // State write-back
  input  logic                  writeback_enable,
  input  logic [METER_BITS-1:0] writeback_meter,
  input  logic [63:0]           writeback_data,

  // Read words in P2, loaded for an operation that read them
  input  logic                  word_enable,
  output logic [63:0]           state_word,
  output logic [63:0]           rate_word
);

  // ---------------------------------------------------------------------------
  // State banks
  // ---------------------------------------------------------------------------
  logic [3:0][63:0] bank_data;
  logic [6:0]       bank_write_address;
  logic [63:0]      bank_write_data;

  assign bank_write_address = init_write ? init_address[6:0] : writeback_meter[6:0];
  assign bank_write_data    = init_write ? 64'd0 : writeback_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = read_state & (slot_meter[8:7] == 2'(b));
    assign bank_write = rst_n & (init_write | (writeback_enable & (writeback_meter[8:7] == 2'(b))));

    state_bank u_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (bank_read),
      .read_address  (slot_meter[6:0]),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write),
      .write_address (bank_write_address),
      .write_data    (bank_write_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Rate tables
  // ---------------------------------------------------------------------------
  logic [1:0][63:0] table_data;
  logic [7:0]       table_address;
  logic [63:0]      table_write_data;
  logic             table_write;

  assign table_address    = init_write ? init_address : slot_meter[7:0];
  assign table_write_data = init_write ? 64'd0 : rate_write_data;
  assign table_write      = init_write | rate_write;

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic table_enable;

    assign table_enable = rst_n & (init_write | (rate_enable & (slot_meter[8] == 1'(t))));

    rate_table u_table (
      .clk          (clk),
      .test_enable  (scan_en),
      .enable       (table_enable),
      .write_enable (table_write),
      .address      (table_address),
      .write_data   (table_write_data),
      .read_data    (table_data[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Read select and P2 registers
  // ---------------------------------------------------------------------------
  logic [1:0] bank_select;
  logic       word_clk;

  always_ff @(posedge clk) begin
    bank_select <= slot_meter[8:7];
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    state_word <= bank_data[bank_select];
    rate_word  <= table_data[bank_select[1]];
  end

endmodule
