// =============================================================================
// meter_model_pkg.sv : cycle-exact reference model of the byte meter
// =============================================================================
package meter_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int     MODEL_METERS  = 512;
  localparam int     MODEL_PORTS   = 16;
  localparam int     MODEL_WORDS   = 64;
  localparam longint CREDIT_CLAMP  = 64'h0000_0000_00FF_FFFF;
  localparam int     BURST_LIMIT   = 32767;
  localparam int     TICK_DEFAULT  = 16;
  localparam int     TICK_LOWEST   = 8;
  localparam int     TICK_HIGHEST  = 256;
  localparam int     GAP_DEFAULT   = 20;

  localparam bit [1:0] GREEN  = 2'd0;
  localparam bit [1:0] YELLOW = 2'd1;
  localparam bit [1:0] RED    = 2'd2;

  localparam bit [1:0] PUSH = 2'd1;
  localparam bit [1:0] POP  = 2'd2;

  // ---------------------------------------------------------------------------
  // Register address classes
  // ---------------------------------------------------------------------------
  typedef enum int {
    KIND_STATE,
    KIND_RATE,
    KIND_PORT,
    KIND_CONTROL,
    KIND_PARTITION_RESERVED,
    KIND_COUNTER,
    KIND_COUNTER_RESERVED
  } register_kind_t;

  function automatic register_kind_t register_kind(bit [15:0] address);
    bit [13:0] partition_address;
    if (address[13]) begin
      if (address[12:6] != 0 || address[5:4] == 2'd3) begin
        return KIND_COUNTER_RESERVED;
      end
      return KIND_COUNTER;
    end
    partition_address = {1'b0, address[12:0]};
    if (partition_address < 14'h0200) begin
      return KIND_STATE;
    end
    if (partition_address < 14'h0400) begin
      return KIND_RATE;
    end
    if (partition_address < 14'h0410) begin
      return KIND_PORT;
    end
    if (partition_address == 14'h0410) begin
      return KIND_CONTROL;
    end
    return KIND_PARTITION_RESERVED;
  endfunction

  // ---------------------------------------------------------------------------
  // Header parse and wire bytes
  // ---------------------------------------------------------------------------
  function automatic bit [15:0] header_field(bit [255:0] header, int offset);
    return {header[8*offset +: 8], header[8*(offset+1) +: 8]};
  endfunction

  function automatic bit is_vlan_type(bit [15:0] ethertype);
    return ethertype == 16'h8100 || ethertype == 16'h88A8;
  endfunction

  function automatic int wire_bytes(bit [13:0] length, bit [255:0] header, bit [5:0] gap,
                                    bit [1:0] vlan_action, bit [1:0] pppoe_action);
    bit outer_tag;
    bit inner_tag;
    bit session;
    int type_offset;
    int vlan_adjust;
    int pppoe_adjust;
    int total;

    outer_tag   = is_vlan_type(header_field(header, 12)) && length >= 16;
    inner_tag   = outer_tag && is_vlan_type(header_field(header, 16)) && length >= 20;
    type_offset = inner_tag ? 20 : (outer_tag ? 16 : 12);
    session     = header_field(header, type_offset) == 16'h8864 && length >= type_offset + 10;

    vlan_adjust = 0;
    if (vlan_action == PUSH) begin
      vlan_adjust = 4;
    end
    if (vlan_action == POP && outer_tag) begin
      vlan_adjust = -4;
    end

    pppoe_adjust = 0;
    if (pppoe_action == PUSH) begin
      pppoe_adjust = 8;
    end
    if (pppoe_action == POP && session) begin
      pppoe_adjust = -8;
    end

    total = int'(length) + int'(gap) + vlan_adjust + pppoe_adjust;
    return total < 0 ? 0 : total;
  endfunction

  // ---------------------------------------------------------------------------
  // Bucket arithmetic
  // ---------------------------------------------------------------------------
  function automatic longint burst_units(bit [15:0] burst_field);
    longint size;
    size = burst_field > BURST_LIMIT ? BURST_LIMIT : burst_field;
    return size * 256;
  endfunction

  function automatic longint credit_bucket(longint bucket, bit [15:0] rate, bit [15:0] burst_field,
                                           longint elapsed);
    longint increment;
    longint sum;
    longint burst;
    increment = elapsed * longint'(rate);
    if (increment > CREDIT_CLAMP) begin
      increment = CREDIT_CLAMP;
    end
    sum   = bucket + increment;
    burst = burst_units(burst_field);
    return sum >= burst ? burst : sum;
  endfunction

  function automatic longint signed_bucket(bit [23:0] field);
    return longint'(signed'(field));
  endfunction

  // ---------------------------------------------------------------------------
  // One partition: meters, rates, ports and the tick divider
  // ---------------------------------------------------------------------------
  // The stamp is kept as a full tick count. It equals the 16-bit modular
  // elapsed time whenever a meter is refreshed within 65,536 ticks, which
  // the sweep guarantees, so the model needs no sweep of its own.
  class partition_model;
    longint   committed [MODEL_METERS];
    longint   peak      [MODEL_METERS];
    longint   stamp     [MODEL_METERS];
    bit [63:0] rate     [MODEL_METERS];
    bit [5:0]  gap          [MODEL_PORTS];
    bit [1:0]  vlan_action  [MODEL_PORTS];
    bit [1:0]  pppoe_action [MODEL_PORTS];
    int        tick_cycles;
    int        tick_count;
    longint    tick;

    function new();
      clear();
    endfunction

    function void clear();
      for (int m = 0; m < MODEL_METERS; m++) begin
        committed[m] = 0;
        peak[m]      = 0;
        stamp[m]     = 0;
        rate[m]      = 0;
      end
      for (int p = 0; p < MODEL_PORTS; p++) begin
        gap[p]          = GAP_DEFAULT;
        vlan_action[p]  = 0;
        pppoe_action[p] = 0;
      end
      tick_cycles = TICK_DEFAULT;
      tick_count  = 0;
      tick        = 0;
    endfunction

    function partition_model copy();
      partition_model twin;
      twin = new();
      twin.committed    = committed;
      twin.peak         = peak;
      twin.stamp        = stamp;
      twin.rate         = rate;
      twin.gap          = gap;
      twin.vlan_action  = vlan_action;
      twin.pppoe_action = pppoe_action;
      twin.tick_cycles  = tick_cycles;
      twin.tick_count   = tick_count;
      twin.tick         = tick;
      return twin;
    endfunction

    // The stamp of a meter with both rates zero is never seen at the pins
    function bit same(partition_model other);
      if (tick != other.tick || tick_count != other.tick_count || tick_cycles != other.tick_cycles) begin
        return 0;
      end
      if (gap != other.gap || vlan_action != other.vlan_action || pppoe_action != other.pppoe_action) begin
        return 0;
      end
      for (int m = 0; m < MODEL_METERS; m++) begin
        if (committed[m] != other.committed[m] || peak[m] != other.peak[m] || rate[m] != other.rate[m]) begin
          return 0;
        end
        if (rate[m][63:32] != 0 && stamp[m] != other.stamp[m]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Divider step at the end of every cycle
    function void end_cycle();
      if (tick_count + 1 >= tick_cycles) begin
        tick_count = 0;
        tick       = tick + 1;
      end
      else begin
        tick_count = tick_count + 1;
      end
    endfunction

    function void credit(int meter, output longint committed_credited, output longint peak_credited);
      longint elapsed;
      elapsed = tick - stamp[meter];
      committed_credited = credit_bucket(committed[meter], rate[meter][63:48], rate[meter][31:16], elapsed);
      peak_credited      = credit_bucket(peak[meter], rate[meter][47:32], rate[meter][15:0], elapsed);
    endfunction

    function int packet_bytes(bit [3:0] port, bit [13:0] length, bit [255:0] header);
      return wire_bytes(length, header, gap[port], vlan_action[port], pppoe_action[port]);
    endfunction

    function void packet(bit [8:0] meter, bit [3:0] port, bit [13:0] length, bit [255:0] header,
                         output bit [1:0] color, output int bytes);
      longint committed_credited;
      longint peak_credited;
      longint size;
      bytes = packet_bytes(port, length, header);
      size  = longint'(bytes) * 256;
      credit(meter, committed_credited, peak_credited);
      if (peak_credited < size) begin
        color = RED;
      end
      else if (committed_credited < size) begin
        color = YELLOW;
        peak_credited = peak_credited - size;
      end
      else begin
        color = GREEN;
        committed_credited = committed_credited - size;
        peak_credited      = peak_credited - size;
      end
      committed[meter] = committed_credited;
      peak[meter]      = peak_credited;
      stamp[meter]     = tick;
    endfunction

    function bit [63:0] state_read(bit [8:0] meter);
      longint committed_credited;
      longint peak_credited;
      bit [23:0] committed_field;
      bit [23:0] peak_field;
      bit [15:0] stamp_field;
      credit(meter, committed_credited, peak_credited);
      committed[meter] = committed_credited;
      peak[meter]      = peak_credited;
      stamp[meter]     = tick;
      committed_field  = committed_credited[23:0];
      peak_field       = peak_credited[23:0];
      stamp_field      = tick[15:0];
      return {committed_field, peak_field, stamp_field};
    endfunction

    function void state_write(bit [8:0] meter, bit [63:0] data);
      committed[meter] = signed_bucket(data[63:40]);
      peak[meter]      = signed_bucket(data[39:16]);
      stamp[meter]     = tick;
    endfunction

    function void rate_refresh(bit [8:0] meter);
      void'(state_read(meter));
    endfunction

    function void rate_store(bit [8:0] meter, bit [63:0] data);
      rate[meter] = data;
    endfunction

    function bit [63:0] port_word(bit [3:0] port);
      bit [63:0] word;
      word        = 0;
      word[5:0]   = gap[port];
      word[9:8]   = vlan_action[port];
      word[13:12] = pppoe_action[port];
      return word;
    endfunction

    function void port_write(bit [3:0] port, bit [63:0] data);
      gap[port]          = data[5:0];
      vlan_action[port]  = data[9:8];
      pppoe_action[port] = data[13:12];
    endfunction

    function void control_write(bit [63:0] data);
      int value;
      value = data[8:0];
      if (value < TICK_LOWEST) begin
        value = TICK_LOWEST;
      end
      if (value > TICK_HIGHEST) begin
        value = TICK_HIGHEST;
      end
      tick_cycles = value;
    endfunction

    // Register read that leaves the meters alone
    function bit [63:0] peek(bit [15:0] address);
      case (register_kind(address))
        KIND_RATE:    return rate[address[8:0]];
        KIND_PORT:    return port_word(address[3:0]);
        KIND_CONTROL: return 64'(tick_cycles);
        default:      return 0;
      endcase
    endfunction

    // Access performed whole in one slot
    function bit [63:0] access(bit write, bit [15:0] address, bit [63:0] data);
      register_kind_t kind;
      kind = register_kind(address);
      if (!write) begin
        if (kind == KIND_STATE) begin
          return state_read(address[8:0]);
        end
        return peek(address);
      end
      case (kind)
        KIND_STATE:   state_write(address[8:0], data);
        KIND_RATE: begin
          rate_refresh(address[8:0]);
          rate_store(address[8:0], data);
        end
        KIND_PORT:    port_write(address[3:0], data);
        KIND_CONTROL: control_write(data);
        default: ;
      endcase
      return 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Colored byte counters of one group
  // ---------------------------------------------------------------------------
  class counter_model;
    bit [63:0] count [MODEL_WORDS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < MODEL_WORDS; w++) begin
        count[w] = 0;
      end
    endfunction

    function void add(bit [1:0] color, bit [3:0] port, int bytes);
      count[{color, port}] = count[{color, port}] + 64'(bytes);
    endfunction

    function bit [63:0] access(bit write, bit [15:0] address);
      if (register_kind(address) != KIND_COUNTER) begin
        return 0;
      end
      if (write) begin
        count[address[5:0]] = 0;
        return 0;
      end
      return count[address[5:0]];
    endfunction
  endclass

endpackage
