// =============================================================================
// wire_bytes.sv : header parse and wire byte count
// =============================================================================
module wire_bytes
  import meter_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           packet_p1,
  input  logic                           packet_p2,
  input  logic [47:0]                    header,
  input  logic [LENGTH_BITS-1:0]         length,
  input  logic [PORT_BITS-1:0]           port,
  input  logic [PORTS-1:0][GAP_BITS-1:0] port_gap,
  input  logic [PORTS-1:0][1:0]          port_vlan,
  input  logic [PORTS-1:0][1:0]          port_pppoe,
  output logic [14:0]                    bytes
);

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------
  // The register holds header bytes 12, 13, 16, 17, 20 and 21 in that order
  logic [15:0] type_12;
  logic [15:0] type_16;
  logic [15:0] type_20;

  assign type_12 = {header[7:0],   header[15:8]};
  assign type_16 = {header[23:16], header[31:24]};
  assign type_20 = {header[39:32], header[47:40]};

  // ---------------------------------------------------------------------------
  // Tag and PPPoE detection
  // ---------------------------------------------------------------------------
  logic        outer_tag;
  logic        inner_tag;
  logic        pppoe_session;

  assign outer_tag = ((type_12 == 16'h8100) || (type_12 == 16'h88A8)) && (length >= 14'd16);
  assign inner_tag = outer_tag && ((type_16 == 16'h8100) || (type_16 == 16'h88A8)) && (length >= 14'd20);

  always_comb begin
    if (inner_tag) begin
      pppoe_session = (type_20 == 16'h8864) && (length >= 14'd30);
    end else if (outer_tag) begin
      pppoe_session = (type_16 == 16'h8864) && (length >= 14'd26);
    end else begin
      pppoe_session = (type_12 == 16'h8864) && (length >= 14'd22);
    end
  end

  // ---------------------------------------------------------------------------
  // Egress adjustment in units of 4 bytes
  // ---------------------------------------------------------------------------
  logic [1:0]        vlan_action;
  logic [1:0]        pppoe_action;
  logic signed [2:0] vlan_adjust;
  logic signed [2:0] pppoe_adjust;

  assign vlan_action  = port_vlan[port];
  assign pppoe_action = port_pppoe[port];

  always_comb begin
    case (vlan_action)
      ACTION_PUSH: vlan_adjust = 3'sd1;
      ACTION_POP:  vlan_adjust = outer_tag ? -3'sd1 : 3'sd0;
      default:     vlan_adjust = 3'sd0;
    endcase
    case (pppoe_action)
      ACTION_PUSH: pppoe_adjust = 3'sd2;
      ACTION_POP:  pppoe_adjust = pppoe_session ? -3'sd2 : 3'sd0;
      default:     pppoe_adjust = 3'sd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // P1 register
  // ---------------------------------------------------------------------------
  logic [LENGTH_BITS-1:0] length_p1;
  logic [GAP_BITS-1:0]    gap_p1;
  logic signed [2:0]      adjust_p1;
  logic                   p1_clk;

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (packet_p1),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    length_p1 <= length;
    gap_p1    <= port_gap[port];
    adjust_p1 <= vlan_adjust + pppoe_adjust;
  end

  // ---------------------------------------------------------------------------
  // Wire bytes in P2, clamped at zero
  // ---------------------------------------------------------------------------
  logic [15:0] adjust_bytes;
  logic [15:0] total;
  logic        p2_clk;

  assign adjust_bytes = {{11{adjust_p1[2]}}, adjust_p1, 2'b00};
  assign total        = {2'b00, length_p1} + {10'd0, gap_p1} + adjust_bytes;

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (packet_p2),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    bytes <= total[15] ? 15'd0 : total[14:0];
  end

endmodule
