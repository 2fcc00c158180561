// =============================================================================
// partition_control.sv : reset sequence, tick, slot select and registers
// =============================================================================
module partition_control
  import meter_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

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
  logic                  init_counting;
  logic                  init_clk;

  // Descriptors are taken from the 259th edge after release and operations
  // start one edge later, so the first accepted descriptor meets tick 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released  <= 1'b0;
      accepting <= 1'b0;
      running   <= 1'b0;
    end else begin
      released <= 1'b1;
      running  <= accepting;
      if (init_count == 9'(INIT_CYCLES + 1)) begin
        accepting <= 1'b1;
      end
    end
  end

  assign init_counting = (released & ~accepting) | ~rst_n;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_counting),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else begin
      init_count <= init_count + 9'd1;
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
  logic                  request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= cfg_write;
    request_state   <= (cfg_addr[13:9] == CFG_STATE_BASE[13:9]);
    request_rate    <= (cfg_addr[13:9] == CFG_RATE_BASE[13:9]);
    request_port    <= (cfg_addr[13:4] == CFG_PORT_BASE[13:4]);
    request_control <= (cfg_addr == CFG_CONTROL);
    request_meter   <= cfg_addr[8:0];
    request_data    <= cfg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Slot select
  // ---------------------------------------------------------------------------
  logic                  last_free_config;
  logic [METER_BITS-1:0] sweep_pointer;
  logic                  pointer_clk;
  logic [6:0]            pace_count;
  logic                  pace_end;
  logic [2:0]            refresh_due;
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
  assign sweep_slot        = free_slot & ~config_slot & ~sweep_hold & (refresh_due != 3'd0);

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
    end else begin
      if (issue_refresh) begin
        rate_second <= 1'b1;
      end else if (issue_table_write) begin
        rate_second <= 1'b0;
      end
      if (free_slot) begin
        last_free_config <= config_slot;
      end
    end
  end

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (sweep_slot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
    end else begin
      sweep_pointer <= sweep_pointer + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh pacing
  // ---------------------------------------------------------------------------
  // A refresh falls due every 128 cycles on a fixed phase, and due refreshes
  // are counted up to four. Counting from the last refresh instead would let
  // one step stretch to 383 cycles and break the refresh bound.
  assign pace_end = (pace_count == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      pace_count <= '0;
    end else begin
      pace_count <= pace_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_due <= '0;
    end else if (pace_end && !sweep_slot && refresh_due != 3'd4) begin
      refresh_due <= refresh_due + 3'd1;
    end else if (sweep_slot && !pace_end) begin
      refresh_due <= refresh_due - 3'd1;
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
  logic                  slot_state;
  logic                  operation_clk;

  assign slot_state = packet | sweep_slot | issue_refresh | issue_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_packet    <= 1'b0;
      op_state     <= 1'b0;
      op_state_ack <= 1'b0;
      op_rate_read <= 1'b0;
    end else begin
      op_packet    <= packet;
      op_state     <= slot_state;
      op_state_ack <= issue_state;
      op_rate_read <= issue_rate_read;
    end
  end

  // The enable comes from slot select in this stage, since no register ahead
  // knows whether a free slot will be taken.
  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (slot_state),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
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

  // Each setting is clocked on its write and through reset, so that every
  // reset restores it without a write.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                port_clk;
    logic [GAP_BITS-1:0] gap;
    logic [1:0]          vlan;
    logic [1:0]          pppoe;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      ((write_port & (request_index == 4'(p))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n) begin
        gap   <= 6'(GAP_RESET);
        vlan  <= ACTION_KEEP;
        pppoe <= ACTION_KEEP;
      end else begin
        gap   <= request_data[5:0];
        vlan  <= request_data[9:8];
        pppoe <= request_data[13:12];
      end
    end

    assign port_gap[p]   = gap;
    assign port_vlan[p]  = vlan;
    assign port_pppoe[p] = pppoe;
  end

  logic                  control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_control | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      tick_cycles <= 9'(TICK_RESET);
    end else begin
      tick_cycles <= tick_written;
    end
  end

  // ---------------------------------------------------------------------------
  // Tick divider
  // ---------------------------------------------------------------------------
  logic [7:0]            tick_count;
  logic                  tick_end;
  logic                  tick_clk;

  // A CONTROL write already sets the limit of the cycle in which it is
  // performed.
  assign tick_limit = write_control ? tick_written : tick_cycles;
  assign tick_end   = ({1'b0, tick_count} + 9'd1 >= tick_limit);

  always_ff @(posedge clk) begin
    if (!rst_n || !running || tick_end) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 8'd1;
    end
  end

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_end | ~running | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_n || !running) begin
      tick <= '0;
    end else begin
      tick <= tick + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------
  logic [63:0]           register_data;
  logic                  register_read;
  logic                  acknowledge;
  logic                  read_data_clk;

  assign register_read = issue_register & ~request_write;
  assign acknowledge   = issue_register | issue_table_write | rate_ack | state_ack;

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
      cfg_ack <= acknowledge;
    end
  end

  // Read data is clocked with each acknowledge, once after it and through
  // reset, so that it returns to zero after every transfer.
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (acknowledge | cfg_ack | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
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
