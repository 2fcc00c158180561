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

  // ---------------------------------------------------------------------------
  // P0 input register
  // ---------------------------------------------------------------------------
  logic                          accepting;
  logic                          descriptor_enable;
  logic                          header_clk;
  logic                          field_clk;
  logic                          p0_valid;
  logic [METER_BITS-1:0]         p0_meter;
  logic [PORT_BITS-1:0]          p0_port;
  logic [LENGTH_BITS-1:0]        p0_length;
  logic [47:0]                   p0_header;

  assign descriptor_enable = desc_valid & accepting;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (descriptor_enable),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (descriptor_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= descriptor_enable;
    end
  end

  always_ff @(posedge field_clk) begin
    p0_meter  <= desc_meter;
    p0_port   <= desc_port;
    p0_length <= desc_length;
  end

  // Only the type fields at header bytes 12, 16 and 20 are parsed, so the
  // other 26 header bytes are left unregistered.
  always_ff @(posedge header_clk) begin
    p0_header <= {desc_header[175:160], desc_header[143:128], desc_header[111:96]};
  end

  // ---------------------------------------------------------------------------
  // Control, slot select and configuration
  // ---------------------------------------------------------------------------
  logic                          init_write;
  logic [7:0]                    init_address;
  logic                          slot_read_state;
  logic                          slot_rate_enable;
  logic                          slot_rate_write;
  logic [METER_BITS-1:0]         slot_meter;
  logic [63:0]                   rate_write_data;
  logic                          op_packet;
  logic                          op_state;
  logic                          op_state_write;
  logic                          op_state_ack;
  logic                          op_rate_read;
  logic [METER_BITS-1:0]         op_meter;
  logic [STAMP_BITS-1:0]         op_tick;
  logic [47:0]                   write_buckets;
  logic [PORTS-1:0][GAP_BITS-1:0] port_gap;
  logic [PORTS-1:0][1:0]         port_vlan;
  logic [PORTS-1:0][1:0]         port_pppoe;
  logic                          state_ack;
  logic                          state_read;
  logic [63:0]                   state_result;
  logic                          rate_ack;
  logic [63:0]                   state_word;
  logic [63:0]                   rate_word;

  partition_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .packet           (p0_valid),
    .packet_meter     (p0_meter),
    .accepting        (accepting),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .init_write       (init_write),
    .init_address     (init_address),
    .slot_read_state  (slot_read_state),
    .slot_rate_enable (slot_rate_enable),
    .slot_rate_write  (slot_rate_write),
    .slot_meter       (slot_meter),
    .rate_write_data  (rate_write_data),
    .op_packet        (op_packet),
    .op_state         (op_state),
    .op_state_write   (op_state_write),
    .op_state_ack     (op_state_ack),
    .op_rate_read     (op_rate_read),
    .op_meter         (op_meter),
    .op_tick          (op_tick),
    .write_buckets    (write_buckets),
    .port_gap         (port_gap),
    .port_vlan        (port_vlan),
    .port_pppoe       (port_pppoe),
    .state_ack        (state_ack),
    .state_read       (state_read),
    .state_result     (state_result),
    .rate_ack         (rate_ack),
    .rate_word        (rate_word)
  );

  // ---------------------------------------------------------------------------
  // Wire bytes
  // ---------------------------------------------------------------------------
  logic [14:0]                   wire_count;

  wire_bytes u_wire_bytes (
    .clk        (clk),
    .scan_en    (scan_en),
    .packet_p1  (p0_valid),
    .packet_p2  (op_packet),
    .header     (p0_header),
    .length     (p0_length),
    .port       (p0_port),
    .port_gap   (port_gap),
    .port_vlan  (port_vlan),
    .port_pppoe (port_pppoe),
    .bytes      (wire_count)
  );

  // ---------------------------------------------------------------------------
  // State banks and rate tables
  // ---------------------------------------------------------------------------
  logic                          writeback_enable;
  logic [METER_BITS-1:0]         writeback_meter;
  logic [63:0]                   writeback_data;
  logic                          word_enable;

  meter_memories u_memories (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init_write       (init_write),
    .init_address     (init_address),
    .read_state       (slot_read_state),
    .rate_enable      (slot_rate_enable),
    .rate_write       (slot_rate_write),
    .slot_meter       (slot_meter),
    .rate_write_data  (rate_write_data),
    .writeback_enable (writeback_enable),
    .writeback_meter  (writeback_meter),
    .writeback_data   (writeback_data),
    .word_enable      (word_enable),
    .state_word       (state_word),
    .rate_word        (rate_word)
  );

  // ---------------------------------------------------------------------------
  // Credit, forwarding, loop and result
  // ---------------------------------------------------------------------------
  meter_datapath u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .op_packet        (op_packet),
    .op_state         (op_state),
    .op_state_write   (op_state_write),
    .op_state_ack     (op_state_ack),
    .op_rate_read     (op_rate_read),
    .op_meter         (op_meter),
    .op_tick          (op_tick),
    .packet_valid     (p0_valid),
    .packet_port      (p0_port),
    .state_word       (state_word),
    .rate_word        (rate_word),
    .wire_count       (wire_count),
    .write_buckets    (write_buckets),
    .writeback_enable (writeback_enable),
    .writeback_meter  (writeback_meter),
    .writeback_data   (writeback_data),
    .word_enable      (word_enable),
    .state_ack        (state_ack),
    .state_read       (state_read),
    .state_result     (state_result),
    .rate_ack         (rate_ack),
    .res_valid        (res_valid),
    .res_color        (res_color),
    .res_meter        (res_meter),
    .res_port         (res_port),
    .res_bytes        (res_bytes)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
