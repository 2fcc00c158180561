// =============================================================================
// partition_control.sv : reset sequence, tick, slot select and registers
// =============================================================================
module partition_control
  import meter_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Descriptor intake
  input  logic                           packet,
  input  logic [METER_BITS-1:0]          packet_meter,
  output logic                           accepting,

  // Configuration port
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  input  logic [63:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [63:0]                    cfg_rdata,

  // Memory clearing
  output logic                           init_write,
  output logic [7:0]                     init_address,

  // Slot
  output logic                           slot_read_state,
  output logic                           slot_rate_enable,
  output logic                           slot_rate_write,
  output logic [METER_BITS-1:0]          slot_meter,
  output logic [63:0]                    rate_write_data,

  // Operation in P1
  output logic                           op_packet,
  output logic                           op_state,
  output logic                           op_state_write,
  output logic                           op_state_ack,
  output logic                           op_rate_read,
  output logic [METER_BITS-1:0]          op_meter,
  output logic [STAMP_BITS-1:0]          op_tick,
  output logic [47:0]                    write_buckets,

  // Port settings
  output logic [PORTS-1:0][GAP_BITS-1:0] port_gap,
  output logic [PORTS-1:0][1:0]          port_vlan,
  output logic [PORTS-1:0][1:0]          port_pppoe,

  // Completions
  input  logic                           state_ack,
  input  logic                           state_read,
  input  logic [63:0]                    state_result,
  input  logic                           rate_ack,
  input  logic [63:0]                    rate_word
);

  // ---------------------------------------------------------------------------
  // Reset release and memory clearing
  // ---------------------------------------------------------------------------
  logic                  released;
  logic                  running;
  logic [8:0]            init_count;

  // Descriptors are taken from the 259th edge after release and operations
  // start one edge later, so the first accepted descriptor meets tick 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released   <= 1'b0;
      accepting  <= 1'b0;
      running    <= 1'b0;
      init_count <= '0;
    end else begin
      released <= 1'b1;
      running  <= accepting;
      if (init_count == 9'(INIT_CYCLES + 1)) begin
        accepting <= 1'b1;
      end
      if (released && !accepting) begin
        init_count <= init_count + 9'd1;
      end
    end
  end

  assign init_write   = released & (init_count < 9'(INIT_CYCLES));
  assign init_address = init_count[7:0];

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic                  request_pending;
  logic                  request_write;
  logic                  request_state;
  logic                  request_rate;
  logic                  request_port;
  logic                  request_control;
  logic [METER_BITS-1:0] request_meter;
  logic [63:0]           request_data;
  logic                  rate_second;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write   <= cfg_write;
      request_state   <= (cfg_addr[13:9] == CFG_STATE_BASE[13:9]);
      request_rate    <= (cfg_addr[13:9] == CFG_RATE_BASE[13:9]);
      request_port    <= (cfg_addr[13:4] == CFG_PORT_BASE[13:4]);
      request_control <= (cfg_addr == CFG_CONTROL);
      request_meter   <= cfg_addr[8:0];
      request_data    <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot select
  // ---------------------------------------------------------------------------
  logic                  last_free_config;
  logic [METER_BITS-1:0] sweep_pointer;
  logic                  free_slot;
  logic                  config_slot;
  logic                  sweep_hold;
  logic                  sweep_slot;
  logic                  issue_state;
  logic                  issue_refresh;
  logic                  issue_table_write;
  logic                  issue_rate_read;
  logic                  issue_register;

  assign free_slot         = running & ~packet;
  assign config_slot       = free_slot & request_pending & ~last_free_config;
  assign sweep_hold        = rate_second & (sweep_pointer == request_meter);
  assign sweep_slot        = free_slot & ~config_slot & ~sweep_hold;

  assign issue_state       = config_slot & request_state;
  assign issue_refresh     = config_slot & request_rate & request_write & ~rate_second;
  assign issue_table_write = config_slot & request_rate & request_write & rate_second;
  assign issue_rate_read   = config_slot & request_rate & ~request_write;
  assign issue_register    = config_slot & ~request_state & ~request_rate;

  // A request that arrives during reset is held, since the access it starts
  // must be performed once the memories have been cleared.
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_pending <= 1'b1;
    end else if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (config_slot && !issue_refresh) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_second      <= 1'b0;
      last_free_config <= 1'b0;
      sweep_pointer    <= '0;
    end else begin
      if (issue_refresh) begin
        rate_second <= 1'b1;
      end else if (issue_table_write) begin
        rate_second <= 1'b0;
      end
      if (free_slot) begin
        last_free_config <= config_slot;
      end
      if (sweep_slot) begin
        sweep_pointer <= sweep_pointer + 9'd1;
      end
    end
  end

  always_comb begin
    if (packet) begin
      slot_meter = packet_meter;
    end else if (config_slot) begin
      slot_meter = request_meter;
    end else begin
      slot_meter = sweep_pointer;
    end
  end

  assign slot_read_state  = packet | sweep_slot | issue_refresh | (issue_state & ~request_write);
  assign slot_rate_enable = slot_read_state | issue_rate_read | issue_table_write;
  assign slot_rate_write  = issue_table_write;
  assign rate_write_data  = request_data;
  assign write_buckets    = request_data[63:16];

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------
  logic [STAMP_BITS-1:0] tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_packet    <= 1'b0;
      op_state     <= 1'b0;
      op_state_ack <= 1'b0;
      op_rate_read <= 1'b0;
    end else begin
      op_packet    <= packet;
      op_state     <= packet | sweep_slot | issue_refresh | issue_state;
      op_state_ack <= issue_state;
      op_rate_read <= issue_rate_read;
    end
  end

  always_ff @(posedge clk) begin
    op_state_write <= issue_state & request_write;
    op_meter       <= slot_meter;
    op_tick        <= tick;
  end

  // ---------------------------------------------------------------------------
  // Port and control registers
  // ---------------------------------------------------------------------------
  logic [TICK_BITS-1:0]  tick_cycles;
  logic [TICK_BITS-1:0]  tick_written;
  logic [TICK_BITS-1:0]  tick_limit;
  logic                  write_port;
  logic                  write_control;
  logic [PORT_BITS-1:0]  request_index;

  assign request_index = request_meter[PORT_BITS-1:0];
  assign write_port    = issue_register & request_write & request_port;
  assign write_control = issue_register & request_write & request_control;

  always_comb begin
    if (request_data[8:0] < 9'(TICK_MIN)) begin
      tick_written = 9'(TICK_MIN);
    end else if (request_data[8:0] > 9'(TICK_MAX)) begin
      tick_written = 9'(TICK_MAX);
    end else begin
      tick_written = request_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        port_gap[p]   <= 6'(GAP_RESET);
        port_vlan[p]  <= ACTION_KEEP;
        port_pppoe[p] <= ACTION_KEEP;
      end
      tick_cycles <= 9'(TICK_RESET);
    end else begin
      if (write_port) begin
        port_gap[request_index]   <= request_data[5:0];
        port_vlan[request_index]  <= request_data[9:8];
        port_pppoe[request_index] <= request_data[13:12];
      end
      if (write_control) begin
        tick_cycles <= tick_written;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tick divider
  // ---------------------------------------------------------------------------
  logic [7:0]            tick_count;

  // A CONTROL write already sets the limit of the cycle in which it is
  // performed.
  assign tick_limit = write_control ? tick_written : tick_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      tick_count <= '0;
      tick       <= '0;
    end else if ({1'b0, tick_count} + 9'd1 >= tick_limit) begin
      tick_count <= '0;
      tick       <= tick + 16'd1;
    end else begin
      tick_count <= tick_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------
  logic [63:0]           register_data;
  logic                  register_read;

  assign register_read = issue_register & ~request_write;

  always_comb begin
    register_data = '0;
    if (request_port) begin
      register_data[5:0]   = port_gap[request_index];
      register_data[9:8]   = port_vlan[request_index];
      register_data[13:12] = port_pppoe[request_index];
    end else if (request_control) begin
      register_data[8:0]   = tick_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= issue_register | issue_table_write | rate_ack | state_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      cfg_rdata <= register_data;
    end else if (rate_ack) begin
      cfg_rdata <= rate_word;
    end else if (state_ack && state_read) begin
      cfg_rdata <= state_result;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
