// =============================================================================
// meter_tb.sv : self-checking top-level testbench of the byte meter
// =============================================================================
module meter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import meter_model_pkg::*;
  import meter_check_pkg::*;

  localparam int GROUP_COUNT    = 4;
  localparam int FREE_PERIOD    = 128;
  localparam int INIT_EDGES     = 262;
  localparam int RING_SIZE      = 256;
  localparam int TRANSFER_LIMIT = 4000;

  // Inputs change this long after the launching edge and outputs are read at
  // the edge itself, so that clocks delayed by gates or buffers in a netlist
  // never see a new input on the edge that launched it.
  localparam real DRIVE_NS = 0.1;
  localparam real NEVER    = 1.0e30;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real     period_ns;
  int      period_ps;
  int      clk_high_ps;
  int      clk_low_ps;
  int      reg_phase_ps;
  logic    clk     = 1'b0;
  logic    reg_clk = 1'b0;

  longint unsigned random_state;
  int              seed;
  string           test_name;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    repeat (4) void'(random_word());
    period_ps    = int'(period_ns * 1000.0);
    clk_high_ps  = period_ps / 2;
    clk_low_ps   = period_ps - clk_high_ps;
    reg_phase_ps = 1000 + random_below(3000);
  end

  initial begin
    #0.001;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Register clock drifts by a few picoseconds a cycle against clk
  initial begin
    int cycle_index;
    int drift_ps;
    #0.001;
    #(real'(reg_phase_ps) / 1000.0);
    cycle_index = 0;
    forever begin
      drift_ps = ((cycle_index * 37) % 9) - 4;
      reg_clk = 1'b1;
      #(real'(2500 + drift_ps) / 1000.0);
      reg_clk = 1'b0;
      #(real'(2500) / 1000.0);
      cycle_index++;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         desc_valid  [GROUP_COUNT];
  logic [8:0]   desc_meter  [GROUP_COUNT];
  logic [3:0]   desc_port   [GROUP_COUNT];
  logic [13:0]  desc_length [GROUP_COUNT];
  logic [255:0] desc_header [GROUP_COUNT];

  logic         res_valid [GROUP_COUNT];
  logic [1:0]   res_color [GROUP_COUNT];
  logic [8:0]   res_meter [GROUP_COUNT];
  logic [3:0]   res_port  [GROUP_COUNT];
  logic [15:0]  res_bytes [GROUP_COUNT];

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = 16'h0;
  logic [63:0]  reg_wdata = 64'h0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = 40'h0;
  logic [39:0]  scan_out;

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      desc_valid[g]  = 1'b0;
      desc_meter[g]  = 0;
      desc_port[g]   = 0;
      desc_length[g] = 0;
      desc_header[g] = 0;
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Checkers
  // ===========================================================================
  group_checker   groups   [GROUP_COUNT];
  counter_checker counters [GROUP_COUNT];
  cycle_record    outstanding [GROUP_COUNT][$];
  register_access open_accesses[$];
  register_access current_request;
  int             access_number;

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      groups[g]   = new(g);
      counters[g] = new(g);
    end
  end

  // ===========================================================================
  // Descriptor traffic
  // ===========================================================================
  typedef struct {
    bit         valid;
    bit [8:0]   meter;
    bit [3:0]   port;
    bit [13:0]  length;
    bit [255:0] header;
  } descriptor_t;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_PERIODIC,
    TRAFFIC_RANDOM,
    TRAFFIC_BUSY
  } traffic_t;

  descriptor_t script        [GROUP_COUNT][$];
  descriptor_t staged        [GROUP_COUNT];
  traffic_t    traffic_mode  [GROUP_COUNT];
  int          traffic_load  [GROUP_COUNT];
  int          free_phase    [GROUP_COUNT];
  int          meter_base    [GROUP_COUNT];
  int          meter_span    [GROUP_COUNT];
  int          focus_base    [GROUP_COUNT];
  int          focus_span    [GROUP_COUNT];
  int          focus_percent [GROUP_COUNT];
  int          focus_banks   [GROUP_COUNT];
  int          follow_meter  [GROUP_COUNT];
  int          follow_distance [GROUP_COUNT];
  int          port_base     [GROUP_COUNT];
  int          port_span     [GROUP_COUNT];
  int          length_mode   [GROUP_COUNT];
  int          length_value  [GROUP_COUNT];
  int          header_mode   [GROUP_COUNT];
  int          valid_run     [GROUP_COUNT];
  longint      last_free_edge [GROUP_COUNT];

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      traffic_mode[g]    = TRAFFIC_IDLE;
      traffic_load[g]    = 0;
      free_phase[g]      = 17 * g + 5;
      meter_base[g]      = 0;
      meter_span[g]      = 512;
      focus_base[g]      = 0;
      focus_span[g]      = 1;
      focus_percent[g]   = 0;
      focus_banks[g]     = 1;
      follow_meter[g]    = -1;
      follow_distance[g] = 0;
      port_base[g]       = 0;
      port_span[g]       = 16;
      length_mode[g]     = 0;
      length_value[g]    = 64;
      header_mode[g]     = 0;
      valid_run[g]       = 0;
      last_free_edge[g]  = 0;
      staged[g]          = '{1'b0, 9'h0, 4'h0, 14'h0, 256'h0};
    end
  end

  function automatic bit [255:0] put_type(bit [255:0] header, int offset, bit [15:0] value);
    header[8*offset +: 8]     = value[15:8];
    header[8*offset + 8 +: 8] = value[7:0];
    return header;
  endfunction

  function automatic bit [15:0] random_type();
    case (random_below(6))
      0:       return 16'h8100;
      1:       return 16'h88A8;
      2:       return 16'h8864;
      3:       return 16'h8863;
      4:       return 16'h0800;
      default: return 16'(random_word());
    endcase
  endfunction

  // Header cases: plain, tags, PPPoE behind 0 to 2 tags, discovery, tag-like bytes
  function automatic bit [255:0] make_header(int kind);
    bit [255:0] header;
    for (int w = 0; w < 8; w++) begin
      header[32*w +: 32] = random_word();
    end
    case (kind)
      0: header = put_type(header, 12, 16'h0800);
      1: begin
        header = put_type(header, 12, 16'h8100);
        header = put_type(header, 16, 16'h0800);
      end
      2: begin
        header = put_type(header, 12, 16'h88A8);
        header = put_type(header, 16, 16'h86DD);
      end
      3: begin
        header = put_type(header, 12, 16'h88A8);
        header = put_type(header, 16, 16'h8100);
        header = put_type(header, 20, 16'h0800);
      end
      4: header = put_type(header, 12, 16'h8864);
      5: begin
        header = put_type(header, 12, 16'h8100);
        header = put_type(header, 16, 16'h8864);
      end
      6: begin
        header = put_type(header, 12, 16'h88A8);
        header = put_type(header, 16, 16'h8100);
        header = put_type(header, 20, 16'h8864);
      end
      7: header = put_type(header, 12, 16'h8863);
      8: begin
        header = put_type(header, 12, 16'h8100);
        header = put_type(header, 16, 16'h8863);
      end
      9: begin
        header = put_type(header, 12, 16'h8100);
        header = put_type(header, 16, 16'h88A8);
        header = put_type(header, 20, 16'h8864);
      end
      10: begin
        header = put_type(header, 12, 16'h0800);
        header = put_type(header, 16, 16'h8864);
        header = put_type(header, 20, 16'h8100);
      end
      11: begin
        header = put_type(header, 12, 16'h8100);
        header = put_type(header, 16, 16'h8100);
        header = put_type(header, 20, 16'h8100);
      end
      default: begin
        header = put_type(header, 12, random_type());
        header = put_type(header, 16, random_type());
        header = put_type(header, 20, random_type());
      end
    endcase
    return header;
  endfunction

  function automatic int realistic_header();
    int pick;
    pick = random_below(100);
    if (pick < 55) return 0;
    if (pick < 75) return 1;
    if (pick < 80) return 3;
    if (pick < 88) return 4;
    if (pick < 94) return 5;
    if (pick < 96) return 6;
    return 2;
  endfunction

  function automatic int realistic_length();
    int pick;
    pick = random_below(100);
    if (pick < 50) return 64;
    if (pick < 80) return 65 + random_below(1454);
    if (pick < 90) return 594;
    if (pick < 97) return 1518;
    return 1519 + random_below(8000);
  endfunction

  function automatic int short_length();
    int pick;
    pick = random_below(100);
    if (pick < 40) return random_below(34);
    if (pick < 80) return 10 + random_below(24);
    return realistic_length();
  endfunction

  function automatic descriptor_t random_descriptor(int g);
    descriptor_t descriptor;
    descriptor.valid = 1'b1;
    if (focus_percent[g] > 0 && random_below(100) < focus_percent[g]) begin
      descriptor.meter = 9'(focus_base[g] + random_below(focus_span[g]));
      if (focus_banks[g] > 1) begin
        descriptor.meter = descriptor.meter + 9'(128 * random_below(focus_banks[g]));
      end
    end
    else begin
      descriptor.meter = 9'(meter_base[g] + random_below(meter_span[g]));
    end
    descriptor.port = 4'(port_base[g] + random_below(port_span[g]));
    case (length_mode[g])
      0:       descriptor.length = 14'(realistic_length());
      1:       descriptor.length = 14'(short_length());
      2:       descriptor.length = 14'(length_value[g]);
      3:       descriptor.length = 14'(random_below(16384));
      default: descriptor.length = 14'(length_value[g] + random_below(length_value[g] + 1));
    endcase
    case (header_mode[g])
      0:       descriptor.header = make_header(realistic_header());
      default: descriptor.header = make_header(random_below(13));
    endcase
    return descriptor;
  endfunction

  function automatic descriptor_t next_descriptor(int g, longint sample_edge);
    descriptor_t descriptor;
    descriptor = random_descriptor(g);
    case (traffic_mode[g])
      TRAFFIC_IDLE:     descriptor.valid = 1'b0;
      TRAFFIC_PERIODIC: descriptor.valid = (sample_edge % FREE_PERIOD) != free_phase[g];
      TRAFFIC_BUSY:     descriptor.valid = 1'b1;
      default:          descriptor.valid = random_below(100) < traffic_load[g];
    endcase
    if (follow_meter[g] >= 0 && sample_edge - last_free_edge[g] == follow_distance[g]) begin
      descriptor.meter = 9'(follow_meter[g]);
    end
    return descriptor;
  endfunction

  task automatic drive_descriptors(longint sample_edge);
    descriptor_t descriptor;
    bit          scripted;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      scripted = script[g].size() > 0;
      descriptor = scripted ? script[g][0] : next_descriptor(g, sample_edge);
      // Keep the source rule of one free cycle in 128
      if (valid_run[g] >= FREE_PERIOD - 1) begin
        descriptor.valid = 1'b0;
      end
      else if (scripted) begin
        void'(script[g].pop_front());
      end
      if (descriptor.valid) begin
        valid_run[g]++;
      end
      else begin
        valid_run[g]      = 0;
        last_free_edge[g] = sample_edge;
      end
      staged[g] = descriptor;
    end
  endtask

  always @(posedge clk) begin
    #(DRIVE_NS);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      desc_valid[g]  = staged[g].valid;
      desc_meter[g]  = staged[g].meter;
      desc_port[g]   = staged[g].port;
      desc_length[g] = staged[g].length;
      desc_header[g] = staged[g].header;
    end
  end

  // ===========================================================================
  // clk domain monitor
  // ===========================================================================
  longint  edge_count       = 0;
  realtime edge_time [RING_SIZE];
  bit      clk_in_reset     = 0;
  longint  reset_low_edge   = -1;
  longint  reset_high_edge  = -1;
  longint  ready_edge       = -1;
  realtime reset_low_time   = 0;
  realtime closed_time      = 0;
  realtime ready_time       = 0;
  bit      results_checked  = 0;
  int      longest_latency  = 0;
  int      first_edge_descriptors = 0;
  int      result_total [GROUP_COUNT];
  longint  measure_from     = -1;
  longint  measure_to       = -1;
  realtime measure_from_time;
  realtime measure_to_time;
  int      measured [GROUP_COUNT];
  longint  free_count [GROUP_COUNT];

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      result_total[g] = 0;
      measured[g]     = 0;
      free_count[g]   = 0;
    end
  end

  // Access start closed from F + 3, ready again at E + 262
  function automatic bit clk_closed_at(realtime moment);
    return moment >= reset_low_time && moment < ready_time;
  endfunction

  function automatic bit clk_ready();
    return !clk_in_reset && ready_edge >= 0 && edge_count >= ready_edge;
  endfunction

  function automatic longint edge_at_or_before(realtime moment);
    for (longint e = edge_count; e > edge_count - RING_SIZE + 1 && e > 0; e--) begin
      if (edge_time[e % RING_SIZE] <= moment) begin
        return e;
      end
    end
    return edge_count - RING_SIZE + 2;
  endfunction

  task automatic monitor_reset();
    if (rst_n === 1'b0 && !clk_in_reset) begin
      clk_in_reset   = 1;
      reset_low_edge = edge_count;
      reset_low_time = $realtime;
      closed_time    = NEVER;
      ready_time     = NEVER;
      for (int g = 0; g < GROUP_COUNT; g++) begin
        groups[g].clk_reset(reset_low_edge);
        while (outstanding[g].size() > 0 && outstanding[g][$].edge_index >= reset_low_edge - 5) begin
          void'(outstanding[g].pop_back());
        end
      end
      foreach (open_accesses[i]) begin
        open_accesses[i].first_edge = -1;
      end
    end
    else if (rst_n === 1'b1 && clk_in_reset) begin
      clk_in_reset    = 0;
      reset_high_edge = edge_count;
      ready_edge      = edge_count + INIT_EDGES;
      results_checked = 1;
      for (int g = 0; g < GROUP_COUNT; g++) begin
        groups[g].clk_restart(ready_edge);
        counters[g].clk_restart(ready_edge);
      end
      foreach (open_accesses[i]) begin
        if (open_accesses[i].first_edge < 0) begin
          open_accesses[i].first_edge = ready_edge;
        end
      end
    end
  endtask

  task automatic monitor_descriptors();
    cycle_record record;
    bit          accepted;
    accepted = clk_ready();
    for (int g = 0; g < GROUP_COUNT; g++) begin
      record            = new();
      record.edge_index = edge_count;
      record.blocked    = !accepted;
      record.restart    = edge_count == ready_edge;
      record.descriptor = accepted && desc_valid[g] === 1'b1;
      record.meter      = desc_meter[g];
      record.port       = desc_port[g];
      record.length     = desc_length[g];
      record.header     = desc_header[g];
      groups[g].records.push_back(record);
      if (record.restart) begin
        free_count[g] = 0;
      end
      if (accepted && !record.descriptor) begin
        free_count[g]++;
      end
      if (record.restart && record.descriptor) begin
        first_edge_descriptors++;
      end
      if (record.descriptor) begin
        outstanding[g].push_back(record);
      end
    end
  endtask

  task automatic monitor_results();
    cycle_record head;
    int          latency;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      if (!results_checked) begin
        continue;
      end
      if ($isunknown(res_valid[g])) begin
        fail($sformatf("group %0d res_valid unknown at edge %0d", g, edge_count));
        continue;
      end
      while (outstanding[g].size() > 0 && outstanding[g][0].edge_index + 12 < edge_count) begin
        head = outstanding[g].pop_front();
        fail($sformatf("group %0d descriptor of edge %0d (meter %0d) gave no result", g, head.edge_index, head.meter));
      end
      if (res_valid[g] !== 1'b1) begin
        if (clk_ready() && {res_color[g], res_meter[g], res_port[g], res_bytes[g]} !== '0) begin
          fail($sformatf("group %0d result pins color %0d meter %0d port %0d bytes %0d at edge %0d without res_valid",
                         g, res_color[g], res_meter[g], res_port[g], res_bytes[g], edge_count));
        end
        continue;
      end
      result_total[g]++;
      if (measure_from >= 0 && edge_count > measure_from && edge_count <= measure_to) begin
        measured[g]++;
      end
      if (outstanding[g].size() == 0) begin
        fail($sformatf("group %0d result at edge %0d without a descriptor (meter %0d port %0d)",
                       g, edge_count, res_meter[g], res_port[g]));
        continue;
      end
      head    = outstanding[g].pop_front();
      latency = int'(edge_count - head.edge_index);
      if (latency > longest_latency) begin
        longest_latency = latency;
      end
      if (latency != RESULT_LATENCY) begin
        fail($sformatf("group %0d descriptor of edge %0d gave its result at edge %0d, latency %0d",
                       g, head.edge_index, edge_count, latency));
      end
      if ($isunknown({res_color[g], res_meter[g], res_port[g], res_bytes[g]})) begin
        fail($sformatf("group %0d result at edge %0d has unknown bits", g, edge_count));
      end
      if (res_meter[g] !== head.meter || res_port[g] !== head.port) begin
        fail($sformatf("group %0d result at edge %0d names meter %0d port %0d, descriptor of edge %0d had meter %0d port %0d",
                       g, edge_count, res_meter[g], res_port[g], head.edge_index, head.meter, head.port));
      end
      head.observed = 1;
      head.color    = res_color[g];
      head.bytes    = res_bytes[g];
    end
  endtask

  task automatic map_windows();
    register_access access;
    for (int i = open_accesses.size() - 1; i >= 0; i--) begin
      access = open_accesses[i];
      if (access.first_edge < 0 && clk_ready() && access.request_time <= $realtime) begin
        access.first_edge = edge_count;
      end
      if (access.acknowledged && access.acknowledge_time < $realtime) begin
        if (access.first_edge < 0) begin
          fail($sformatf("%s acknowledged while the clk domain was in reset or initialization", access.describe()));
          access.first_edge = edge_at_or_before(access.acknowledge_time);
        end
        access.last_edge = edge_at_or_before(access.acknowledge_time);
        if (access.last_edge < access.first_edge) begin
          access.last_edge = access.first_edge;
        end
        open_accesses.delete(i);
      end
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    edge_time[edge_count % RING_SIZE] = $realtime;
    if (edge_count == measure_from) begin
      measure_from_time = $realtime;
    end
    if (edge_count == measure_to) begin
      measure_to_time = $realtime;
    end
    if (clk_in_reset && edge_count == reset_low_edge + 3) begin
      closed_time = $realtime;
    end
    if (edge_count == ready_edge) begin
      ready_time = $realtime;
    end
    monitor_reset();
    monitor_descriptors();
    monitor_results();
    map_windows();
    for (int g = 0; g < GROUP_COUNT; g++) begin
      groups[g].consume(edge_count);
      counters[g].observe(edge_count, results_checked && res_valid[g] === 1'b1, res_color[g], res_port[g], res_bytes[g]);
    end
    drive_descriptors(edge_count + 1);
  end

  // ===========================================================================
  // reg_clk domain monitor
  // ===========================================================================
  longint  reg_edge_count   = 0;
  bit      reg_in_reset     = 0;
  longint  reg_low_edge     = -1;
  longint  reg_high_edge    = -1;
  bit      reg_checked      = 0;
  logic    ack_before       = 1'b0;
  logic    request_before   = 1'b0;
  logic [63:0] rdata_held   = 64'h0;
  logic    ack_sample       = 1'b0;
  realtime reg_edge_before  = 0;
  logic [63:0] rdata_sample = 64'h0;
  bit      requester_reset  = 0;

  function automatic bit reg_quiet_window();
    if (reg_in_reset) begin
      return reg_edge_count >= reg_low_edge + 3;
    end
    return reg_high_edge >= 0 && reg_edge_count <= reg_high_edge + 2;
  endfunction

  function automatic bit reg_exempt();
    if (reg_in_reset) begin
      return 1;
    end
    return reg_high_edge >= 0 && reg_edge_count <= reg_high_edge + 2;
  endfunction

  always @(posedge reg_clk) begin
    logic        ack;
    logic        request;
    logic [63:0] rdata;
    reg_edge_count++;
    ack     = reg_ack;
    rdata   = reg_rdata;
    request = reg_req;
    ack_sample   = ack;
    rdata_sample = rdata;

    if (reg_rst_n === 1'b0 && !reg_in_reset) begin
      reg_in_reset = 1;
      reg_low_edge = reg_edge_count;
    end
    else if (reg_rst_n === 1'b1 && reg_in_reset) begin
      reg_in_reset  = 0;
      reg_high_edge = reg_edge_count;
      reg_checked   = 1;
    end

    if (reg_checked) begin
      if ($isunknown(ack)) begin
        fail($sformatf("reg_ack unknown at reg_clk edge %0d", reg_edge_count));
      end
      if (reg_quiet_window() && (ack !== 1'b0 || rdata !== 64'h0)) begin
        fail($sformatf("reg_ack %b reg_rdata 0x%016h at reg_clk edge %0d, inside the register reset", ack, rdata, reg_edge_count));
      end
      if (!reg_exempt()) begin
        // Acknowledge rules of the four-phase handshake
        if (ack_before === 1'b1 && request_before === 1'b0 && ack !== 1'b0) begin
          fail($sformatf("reg_ack still high at reg_clk edge %0d after an edge that sampled reg_req low", reg_edge_count));
        end
        if (ack_before === 1'b1 && request_before === 1'b1 && ack !== 1'b1) begin
          fail($sformatf("reg_ack fell at reg_clk edge %0d while reg_req was high", reg_edge_count));
        end
        if (ack_before === 1'b0 && ack === 1'b1) begin
          if (request_before !== 1'b1 || current_request == null) begin
            fail($sformatf("reg_ack rose at reg_clk edge %0d with no request outstanding", reg_edge_count));
          end
          else begin
            if (current_request.acknowledge_count > 0) begin
              fail($sformatf("%s acknowledged twice", current_request.describe()));
            end
            current_request.acknowledge_count++;
          end
          if (current_request != null && clk_closed_at(reg_edge_before) && current_request.request_time >= closed_time) begin
            fail($sformatf("reg_ack rose at reg_clk edge %0d in a clk reset for a request raised after F + 3", reg_edge_count));
          end
        end
        if (ack_before === 1'b1 && ack === 1'b1 && rdata !== rdata_held) begin
          fail($sformatf("reg_rdata changed while reg_ack was high, at reg_clk edge %0d", reg_edge_count));
        end
        if (ack === 1'b1 && current_request != null && current_request.write && rdata !== 64'h0) begin
          fail($sformatf("%s returned 0x%016h, expected zero for a write", current_request.describe(), rdata));
        end
      end
    end
    ack_before      = ack;
    request_before  = request;
    rdata_held      = rdata;
    reg_edge_before = $realtime;
  end

  // ===========================================================================
  // Register requester
  // ===========================================================================
  // The requester acts just after each edge and sees the pins as that edge
  // sampled them.
  task automatic reg_cycle();
    @(posedge reg_clk);
    #(DRIVE_NS);
  endtask

  task automatic transfer(input int group, input bit write, input bit [13:0] offset, input bit [63:0] data,
                          input bit quiet, input int hold_cycles, output bit [63:0] rdata, output bit completed);
    register_access access;
    realtime        this_edge;
    realtime        prior_edge;
    int             waited;

    access         = new();
    access.number  = access_number;
    access.group   = group;
    access.write   = write;
    access.address = {2'(group), offset};
    access.wdata   = data;
    access.quiet   = quiet;
    access_number++;
    completed = 0;
    rdata     = 0;

    reg_cycle();
    while (requester_reset) begin
      reg_cycle();
    end
    reg_write = write;
    reg_addr  = access.address;
    reg_wdata = data;
    reg_req   = 1'b1;
    access.request_time = $realtime;
    access.requested    = 1;
    current_request     = access;
    if (!quiet) begin
      if (access.address[13]) begin
        counters[group].accesses.push_back(access);
      end
      else begin
        groups[group].accesses.push_back(access);
      end
      open_accesses.push_back(access);
    end

    // Acknowledge
    this_edge = $realtime - DRIVE_NS;
    waited    = 0;
    forever begin
      reg_cycle();
      prior_edge = this_edge;
      this_edge  = $realtime - DRIVE_NS;
      if (requester_reset) begin
        access.abandoned = 1;
        current_request  = null;
        return;
      end
      if (ack_sample === 1'b1) begin
        break;
      end
      waited++;
      if (waited > TRANSFER_LIMIT) begin
        fail($sformatf("%s got no acknowledge in %0d reg_clk cycles", access.describe(), TRANSFER_LIMIT));
        reg_req          = 1'b0;
        access.abandoned = 1;
        current_request  = null;
        return;
      end
    end
    access.acknowledge_time = prior_edge;
    access.rdata            = rdata_sample;
    access.acknowledged     = 1;

    repeat (hold_cycles) begin
      reg_cycle();
      if (requester_reset) begin
        current_request = null;
        rdata     = access.rdata;
        completed = 1;
        return;
      end
    end
    reg_req = 1'b0;

    waited = 0;
    forever begin
      reg_cycle();
      if (requester_reset || ack_sample === 1'b0) begin
        break;
      end
      waited++;
      if (waited > 8) begin
        fail($sformatf("%s: reg_ack did not fall after reg_req fell", access.describe()));
        break;
      end
    end
    current_request = null;
    rdata     = access.rdata;
    completed = 1;
  endtask

  task automatic write_register(int group, bit [13:0] offset, bit [63:0] data);
    bit [63:0] ignored;
    bit        completed;
    transfer(group, 1'b1, offset, data, 1'b0, random_below(3), ignored, completed);
  endtask

  task automatic read_register(int group, bit [13:0] offset, output bit [63:0] data);
    bit completed;
    transfer(group, 1'b0, offset, 64'h0, 1'b0, random_below(3), data, completed);
  endtask

  task automatic touch_register(int group, bit write, bit [13:0] offset, bit [63:0] data);
    bit [63:0] ignored;
    bit        completed;
    transfer(group, write, offset, data, 1'b0, random_below(3), ignored, completed);
  endtask

  task automatic write_rate(int group, int meter, int cir, int pir, int cbs, int pbs);
    write_register(group, 14'(14'h0200 + meter), {16'(cir), 16'(pir), 16'(cbs), 16'(pbs)});
  endtask

  task automatic write_state(int group, int meter, int committed, int peak);
    write_register(group, 14'(meter), {24'(committed), 24'(peak), 16'(random_word())});
  endtask

  task automatic read_state(int group, int meter);
    bit [63:0] ignored;
    read_register(group, 14'(meter), ignored);
  endtask

  task automatic write_port(int group, int port, int gap, int vlan, int pppoe);
    write_register(group, 14'(14'h0400 + port), {50'(0), 2'(pppoe), 2'(0), 2'(vlan), 2'(0), 6'(gap)});
  endtask

  // Raise the next request just after a free cycle so that the window holds one
  task automatic after_free_cycle(int group);
    forever begin
      reg_cycle();
      if (edge_count - last_free_edge[group] >= 0 && edge_count - last_free_edge[group] < 5) begin
        return;
      end
    end
  endtask

  // ===========================================================================
  // Sequencing tasks
  // ===========================================================================
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_traffic(int group, traffic_t mode, int load);
    traffic_mode[group] = mode;
    traffic_load[group] = load;
  endtask

  task automatic all_traffic(traffic_t mode, int load);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      set_traffic(g, mode, load);
    end
  endtask

  task automatic pulse_clk_reset(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_clk_ready();
    @(posedge clk);
    while (!clk_ready()) begin
      @(posedge clk);
    end
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    wait_clk_ready();
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic drain();
    all_traffic(TRAFFIC_IDLE, 0);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      script[g].delete();
    end
    wait_edges(40);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  bit [63:0] quiet_rate [GROUP_COUNT];

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      quiet_rate[g] = 0;
    end
  end

  function automatic bit [63:0] random_rate_word();
    int cir;
    int pir;
    int cbs;
    int pbs;
    cir = 4000 + random_below(61536);
    pir = cir + random_below(65536 - cir);
    cbs = 200 + random_below(30000);
    pbs = cbs + random_below(40000);
    return {16'(cir), 16'(pir), 16'(cbs), 16'(pbs > 65535 ? 65535 : pbs)};
  endfunction

  task automatic rate_meters(int group, int first, int count);
    for (int m = first; m < first + count; m++) begin
      write_register(group, 14'(14'h0200 + m), random_rate_word());
    end
  endtask

  task automatic push_packet(int group, int meter, int port, int length, int header_kind);
    descriptor_t descriptor;
    descriptor.valid  = 1'b1;
    descriptor.meter  = 9'(meter);
    descriptor.port   = 4'(port);
    descriptor.length = 14'(length);
    descriptor.header = make_header(header_kind);
    script[group].push_back(descriptor);
  endtask

  task automatic push_gap(int group);
    descriptor_t descriptor;
    descriptor        = random_descriptor(group);
    descriptor.valid  = 1'b0;
    script[group].push_back(descriptor);
  endtask

  task automatic wait_scripts();
    bit busy;
    forever begin
      busy = 0;
      for (int g = 0; g < GROUP_COUNT; g++) begin
        if (script[g].size() > 0) begin
          busy = 1;
        end
      end
      if (!busy) begin
        return;
      end
      @(posedge clk);
    end
  endtask

  // Quiet register: RATE word of meter 511, which no descriptor of the reset tests uses
  task automatic quiet_transfer(int group, bit write, bit [63:0] data, int hold, output bit [63:0] rdata,
                                output bit completed);
    transfer(group, write, 14'h03FF, data, 1'b1, hold, rdata, completed);
  endtask

  task automatic quiet_expect(int group, bit [63:0] expected, bit [63:0] alternative, string label);
    bit [63:0] observed;
    bit        completed;
    quiet_transfer(group, 1'b0, 64'h0, 0, observed, completed);
    if (!completed) begin
      fail($sformatf("%s: read of the quiet register did not complete", label));
    end
    else if (observed != expected && observed != alternative) begin
      fail($sformatf("%s: group %0d RATE of meter 511 read 0x%016h, expected 0x%016h%s", label, group, observed,
                     expected, alternative != expected ? $sformatf(" or 0x%016h", alternative) : ""));
    end
    quiet_rate[group] = observed;
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    realtime window_ns;
    int      lowest;
    real     rate;
    int      periods;

    // Busy meters share their word address in every state bank
    for (int g = 0; g < GROUP_COUNT; g++) begin
      for (int b = 0; b < 4; b++) begin
        rate_meters(g, 128 * b, 4);
      end
    end
    for (int g = 0; g < GROUP_COUNT; g++) begin
      meter_base[g]    = 16;
      meter_span[g]    = 496;
      focus_base[g]    = 0;
      focus_span[g]    = 4;
      focus_banks[g]   = 4;
      focus_percent[g] = 60;
      set_traffic(g, TRAFFIC_PERIODIC, 0);
    end

    periods = 40;
    void'($value$plusargs("periods=%d", periods));
    wait_edges(300);
    measure_from = edge_count + FREE_PERIOD - (edge_count % FREE_PERIOD) + 16;
    measure_to   = measure_from + periods * FREE_PERIOD;
    while (edge_count < measure_to + 2) begin
      @(posedge clk);
    end
    window_ns = measure_to_time - measure_from_time;
    lowest    = measured[0];
    for (int g = 1; g < GROUP_COUNT; g++) begin
      if (measured[g] < lowest) begin
        lowest = measured[g];
      end
    end
    rate = real'(lowest) * 1000.0 / window_ns;
    $display("results per group in %0d edges: %0d %0d %0d %0d over %0.3f ns", periods * FREE_PERIOD,
             measured[0], measured[1], measured[2], measured[3], window_ns);
    $display("FIGURE mpps %0d", int'($floor(rate)));

    for (int g = 0; g < GROUP_COUNT; g++) begin
      touch_register(g, 1'b0, 14'(14'h2000 + 16 * random_below(3) + random_below(16)), 64'h0);
    end
    drain();
    $display("FIGURE latency_cycles %0d", longest_latency);
  endtask

  // ---------------------------------------------------------------------------
  // One meter at every distance, small and large bursts
  // ---------------------------------------------------------------------------
  task automatic test_distance();
    int distance;
    int meter;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      write_rate(g, 7, 2000, 6000, 100, 600);
      write_rate(g, 9, 40000, 65535, 40000, 65535);
      write_rate(g, 3, 12000, 30000, 1500, 3000);
      write_state(g, 3, 1000 * 256, 2000 * 256);
      write_state(g, 9, 0, 40000 * 256);
    end

    for (int d = 1; d <= 7; d++) begin
      for (int c = 0; c < 160; c++) begin
        for (int g = 0; g < GROUP_COUNT; g++) begin
          distance = ((d - 1 + g) % 7) + 1;
          if (c % distance == 0) begin
            meter = ((c / distance) % 3 == 2) ? 3 : 7;
          end
          else begin
            meter = random_below(4) != 0 ? 9 : 100 + random_below(400);
          end
          push_packet(g, meter, random_below(16), 40 + random_below(1200), realistic_header());
        end
      end
      wait_scripts();
    end

    for (int c = 0; c < 800; c++) begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        case (random_below(4))
          0:       meter = 3;
          1:       meter = 7;
          2:       meter = 9;
          default: meter = 100 + random_below(400);
        endcase
        if (random_below(10) == 0) begin
          push_gap(g);
        end
        else begin
          push_packet(g, meter, random_below(16), 40 + random_below(1500), realistic_header());
        end
      end
    end
    wait_scripts();
    for (int g = 0; g < GROUP_COUNT; g++) begin
      read_state(g, 3);
      read_state(g, 7);
      read_state(g, 9);
    end

    // Refill to a fraction short of the burst
    for (int side = 0; side < 2; side++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        for (int g = 0; g < GROUP_COUNT; g++) begin
          for (int d = 1; d <= 4; d++) begin
            refill_at_burst(g, 11 + g, d, 1 << bit_index, side == 1);
          end
        end
      end
    end
  endtask

  // A full bucket loses one 60-byte frame and then refills, across one tick
  // boundary, to a fraction short of its burst just as the next frame on it
  // arrives d cycles later. The fraction walks one bit of the saturation
  // compare, and the read that follows shows the fraction bits.
  task automatic refill_at_burst(int group, int meter, int distance, int fraction, bit peak_side);
    int skip;
    if (peak_side) begin
      write_rate(group, meter, 0, 60 * 256 - fraction, 0, 20000);
      write_state(group, meter, 0, 20000 * 256);
    end
    else begin
      write_rate(group, meter, 60 * 256 - fraction, 65535, 20000, 32767);
      write_state(group, meter, 20000 * 256, 32767 * 256);
    end

    // Place the first frame in slot 16 - d of a tick, which holds while tick_cycles keeps its reset value
    @(negedge clk);
    skip = int'((longint'(32 - distance) - (edge_count + 2 - ready_edge) % 16) % 16);
    repeat (skip) begin
      push_gap(group);
    end
    push_packet(group, meter, 0, 40, 0);
    for (int f = 1; f < distance; f++) begin
      push_packet(group, 100 + f, 0, 64, 0);
    end
    push_packet(group, meter, 0, 9000, 0);
    wait_scripts();
    read_state(group, meter);
  endtask

  // ---------------------------------------------------------------------------
  // Long idles, deep buckets, refresh by the sweep
  // ---------------------------------------------------------------------------
  task automatic test_idle();
    int idle_ticks [6] = '{30, 100, 250, 262, 400, 1500};
    int scale;
    scale = 1;
    void'($value$plusargs("idle_scale=%d", scale));
    for (int g = 0; g < GROUP_COUNT; g++) begin
      write_rate(g, 13, 65535, 65535, 32767, 40000);
      write_rate(g, 21, 1, 3, 100, 200);
      write_rate(g, 22, 255, 700, 5000, 9000);
      write_rate(g, 23, 0, 65535, 0, 32767);
      meter_base[g] = 100;
      meter_span[g] = 400;
      set_traffic(g, TRAFFIC_RANDOM, 30);
    end
    for (int i = 0; i < 6; i++) begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        write_state(g, 13, 24'hBFB600, 24'h800000);
      end
      wait_edges(idle_ticks[i] * 16 * scale);
      for (int g = 0; g < GROUP_COUNT; g++) begin
        push_packet(g, 13, random_below(16), 9000, 0);
        push_packet(g, 13, random_below(16), 64, 0);
        push_packet(g, 21, random_below(16), 64, 0);
        push_packet(g, 22, random_below(16), 1500, 1);
        push_packet(g, 23, random_below(16), 100, 0);
        push_packet(g, 22, random_below(16), 64, 0);
        push_packet(g, 21, random_below(16), 8, 0);
      end
      wait_scripts();
      for (int g = 0; g < GROUP_COUNT; g++) begin
        read_state(g, 13);
        read_state(g, 21 + random_below(3));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Header parse, egress actions and gaps
  // ---------------------------------------------------------------------------
  task automatic test_header();
    bit [63:0] word;

    // Every gap from 0 to 63 on some port, every pair of actions in groups 0 and 1
    for (int p = 0; p < 16; p++) begin
      write_port(0, p, p, p % 4, p / 4);
      write_port(1, p, 63 - p, p / 4, p % 4);
      write_port(2, p, 16 + p, random_below(4), random_below(4));
      write_port(3, p, 32 + p, (p + 1) % 4, (p + 2) % 4);
    end
    write_port(2, 5, 0, 2, 2);
    write_port(2, 6, 63, 1, 1);
    write_register(3, 14'h0407, 64'hFFFF_FFFF_FFFF_FFFF);
    for (int p = 0; p < 16; p++) begin
      read_register(0, 14'(14'h0400 + p), word);
    end
    read_register(1, 14'h0403, word);
    read_register(2, 14'h0405, word);
    read_register(3, 14'h0407, word);

    for (int g = 0; g < GROUP_COUNT; g++) begin
      header_mode[g] = 1;
      length_mode[g] = 1;
      set_traffic(g, TRAFFIC_RANDOM, 90);
    end
    wait_edges(2500);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      length_mode[g] = 3;
    end
    wait_edges(1000);
    push_packet(2, 40, 6, 16383, 0);
    push_packet(2, 40, 6, 16383, 1);
    wait_scripts();
  endtask

  // ---------------------------------------------------------------------------
  // Every register kind and the order rules under traffic
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    bit [63:0] word;
    int        tick_values [6] = '{0, 4, 8, 256, 511, 16};
    int        reserved [3] = '{14'h0412, 14'h0420, 14'h1FFF};
    int        counter_reserved [4] = '{14'h2030, 14'h203F, 14'h2040, 14'h3FFF};

    // Each kind on an idle group
    for (int g = 0; g < GROUP_COUNT; g++) begin
      write_rate(g, 5, 1000 + random_below(60000), 65535, 40000, 1 + random_below(65535));
      read_register(g, 14'h0205, word);
      write_state(g, 6, random_word(), random_word());
      wait_edges(random_below(100));
      read_state(g, 6);
      read_state(g, 6);
      write_register(g, 14'(14'h0400 + random_below(16)), {random_word(), random_word()});
      read_register(g, 14'(14'h0400 + random_below(16)), word);
      write_register(g, 14'h0411, 64'h1);
      read_register(g, 14'h0411, word);
      foreach (reserved[i]) begin
        write_register(g, 14'(reserved[i]), {random_word(), random_word()});
        read_register(g, 14'(reserved[i]), word);
      end
      foreach (counter_reserved[i]) begin
        write_register(g, 14'(counter_reserved[i]), {random_word(), random_word()});
        read_register(g, 14'(counter_reserved[i]), word);
      end
      read_register(g, 14'h2000, word);
      write_register(g, 14'h2011, 64'h5);
      read_register(g, 14'h0410, word);
    end

    // Tick length under traffic
    for (int g = 0; g < GROUP_COUNT; g++) begin
      rate_meters(g, 0, 4);
      meter_base[g]    = 8;
      meter_span[g]    = 500;
      focus_base[g]    = 0;
      focus_span[g]    = 4;
      focus_percent[g] = 50;
      length_mode[g]   = 4;
      length_value[g]  = 40;
      set_traffic(g, TRAFFIC_PERIODIC, 0);
    end
    foreach (tick_values[i]) begin
      after_free_cycle(0);
      write_register(0, 14'h0410, 64'(tick_values[i]));
      read_register(0, 14'h0410, word);
      wait_edges(200);
    end
    after_free_cycle(1);
    write_register(1, 14'h0410, 64'd8);

    // PORT write under traffic, placed by the wire bytes
    for (int g = 2; g < GROUP_COUNT; g++) begin
      port_base[g] = 0;
      port_span[g] = 2;
      for (int i = 0; i < 3; i++) begin
        write_port(g, random_below(2), random_below(64), random_below(4), random_below(4));
      end
      port_span[g] = 16;
    end

    // RATE write under full traffic, read back at once
    for (int g = 0; g < GROUP_COUNT; g++) begin
      after_free_cycle(g);
      write_register(g, 14'h0202, random_rate_word());
      read_register(g, 14'h0202, word);
    end

    // STATE write with frames 1 to 7 cycles behind it
    for (int d = 1; d <= 7; d++) begin
      for (int g = 0; g < 2; g++) begin
        follow_meter[g]    = 1;
        follow_distance[g] = (d + 3 * g - 1) % 7 + 1;
      end
      for (int g = 0; g < 2; g++) begin
        after_free_cycle(g);
        write_state(g, 1, random_below(2000 * 256), random_below(4000 * 256));
      end
      wait_edges(150);
      read_state(d % 2, 1);
    end
    for (int g = 0; g < GROUP_COUNT; g++) begin
      follow_meter[g] = -1;
    end

    // Accesses among packets on their meter in every cycle
    for (int g = 0; g < GROUP_COUNT; g++) begin
      focus_base[g]    = 1 + g % 3;
      focus_span[g]    = 1;
      focus_percent[g] = 100;
    end
    for (int i = 0; i < 3; i++) begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        after_free_cycle(g);
        read_state(g, 1 + g % 3);
        after_free_cycle(g);
        write_state(g, 1 + g % 3, random_below(3000 * 256), random_below(6000 * 256));
        after_free_cycle(g);
        write_register(g, 14'(14'h0200 + 1 + g % 3), random_rate_word());
      end
    end
    for (int g = 0; g < GROUP_COUNT; g++) begin
      read_state(g, 1 + g % 3);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counters hit every cycle, read and cleared meanwhile
  // ---------------------------------------------------------------------------
  task automatic test_counters();
    bit [63:0] word;
    int        group;
    int        offset;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      rate_meters(g, 0, 4);
      meter_base[g]    = 0;
      meter_span[g]    = 8;
      port_base[g]     = 1;
      port_span[g]     = 2;
      set_traffic(g, TRAFFIC_PERIODIC, 0);
    end

    // Group 0 hits one red word in every cycle
    meter_base[0] = 200;
    port_span[0]  = 1;
    wait_edges(200);
    for (int i = 0; i < 32; i++) begin
      group  = i % GROUP_COUNT;
      offset = group == 0 ? 14'h2021 : 14'h2000 + 16 * random_below(3) + 1 + random_below(2);
      touch_register(group, i % 3 == 2, 14'(offset), {random_word(), random_word()});
    end
    touch_register(0, 1'b0, 14'h2031, 64'h0);
    drain();
    for (int w = 0; w < 48; w++) begin
      read_register(0, 14'(14'h2000 + w), word);
    end
    for (int g = 1; g < GROUP_COUNT; g++) begin
      for (int c = 0; c < 3; c++) begin
        read_register(g, 14'(14'h2000 + 16 * c + 1), word);
        read_register(g, 14'(14'h2000 + 16 * c + 2), word);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Worst descriptor pattern, heavy register traffic, quiet groups, timestamp wrap
  // ---------------------------------------------------------------------------
  task automatic test_sweep();
    longint finish_edge;
    int     ticks;
    int     pick;
    int     slow_meters [5] = '{301, 302, 304, 312, 320};
    ticks = 65536 + 400;
    void'($value$plusargs("sweep_ticks=%d", ticks));

    rate_meters(0, 0, 4);
    write_rate(0, 300, 1, 1, 32767, 32767);
    foreach (slow_meters[i]) begin
      write_rate(0, slow_meters[i], 2, 5, 200, 1000);
      write_state(0, slow_meters[i], 0, 0);
    end

    // Groups 1 to 3 see no configuration after their tick write, so their
    // free cycles keep a period of exactly 128, and a pointer that also moved
    // in packet cycles would meet one residue modulo 128 alone. The slow
    // meters differ in residue and start 100 bytes short, and their buckets
    // never fill, so a refresh missed for 65,536 ticks turns the last frame red.
    for (int g = 1; g < GROUP_COUNT; g++) begin
      rate_meters(g, 0, 4);
      foreach (slow_meters[i]) begin
        write_rate(g, slow_meters[i], 2, 3, 1000, 2000);
        write_state(g, slow_meters[i], -100 * 256, -100 * 256);
      end
      meter_span[g]    = 256;
      focus_span[g]    = 4;
      focus_percent[g] = 40;
    end

    meter_base[0]    = 0;
    meter_span[0]    = 256;
    focus_base[0]    = 0;
    focus_span[0]    = 4;
    focus_percent[0] = 40;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      set_traffic(g, TRAFFIC_PERIODIC, 0);
      after_free_cycle(g);
      write_register(g, 14'h0410, 64'd8);
    end
    write_state(0, 300, 0, 0);

    finish_edge = edge_count + longint'(ticks) * 8;
    while (edge_count < finish_edge) begin
      pick = random_below(4);
      case (pick)
        0:       touch_register(0, 1'b0, 14'(14'h2000 + random_below(48)), 64'h0);
        1:       touch_register(0, 1'b0, 14'(14'h0200 + random_below(256)), 64'h0);
        default: read_state(0, random_below(256));
      endcase
    end
    all_traffic(TRAFFIC_IDLE, 0);
    wait_edges(20);
    push_packet(0, 300, 0, 200, 0);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      foreach (slow_meters[i]) begin
        push_packet(g, slow_meters[i], 0, 64, 0);
      end
    end
    push_packet(0, 300, 0, 10, 0);
    wait_scripts();
    read_state(0, 300);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      foreach (slow_meters[i]) begin
        read_state(g, slow_meters[i]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sweep pointer at the meter of a RATE write
  // ---------------------------------------------------------------------------
  localparam int RATE_LEAD    = 48;
  localparam int RATE_SPACING = 40;
  localparam int ACK_LIMIT    = 100;

  int config_slots [GROUP_COUNT];
  int held_slots   [GROUP_COUNT];
  bit rated_meter  [GROUP_COUNT][MODEL_METERS];

  initial begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      config_slots[g] = 0;
      held_slots[g]   = 0;
    end
  end

  // Pointer at the group's next sweep refresh
  function automatic int sweep_position(int group);
    return int'((free_count[group] - config_slots[group] - held_slots[group]) % MODEL_METERS);
  endfunction

  function automatic longint slot_tick(longint sample_edge);
    return (sample_edge - ready_edge) / TICK_DEFAULT;
  endfunction

  task automatic place_free_cycle(int group, output longint sample_edge);
    @(negedge clk);
    sample_edge = edge_count + 2;
    push_gap(group);
  endtask

  // Offset 0, 1 or 2 brings the pointer to the meter in the free cycle
  // before the write, between its two operations or after it. Every free
  // cycle is placed among packets on another meter, so that each slot is
  // known. The meter has no rate yet, and a sweep refresh between the two
  // operations would drop the credit of the ticks since the first one.
  task automatic aimed_rate_write(int group, int offset);
    longint         free_edge [4];
    longint         after_edge;
    longint         packet_edge;
    longint         credit;
    int             position;
    int             meter;
    int             cir;
    int             pir;
    int             cbs;
    int             pbs;
    int             bytes;
    register_access held;

    set_traffic(group, TRAFFIC_BUSY, 0);
    wait_edges(4);

    // Meter that the pointer meets at the chosen free cycle, never rated before
    forever begin
      @(negedge clk);
      position = sweep_position(group);
      meter    = (position + offset) % MODEL_METERS;
      if (!rated_meter[group][meter]) begin
        break;
      end
      place_free_cycle(group, after_edge);
      wait_edges(4);
    end
    rated_meter[group][meter] = 1;
    meter_base[group] = meter ^ 256;
    meter_span[group] = 1;
    cir = 2048 + random_below(2048);
    pir = cir + random_below(65536 - cir);
    cbs = 1000 + random_below(1000);
    pbs = cbs + random_below(30000);

    // Sweep refresh, then the write among packets
    place_free_cycle(group, free_edge[0]);
    wait_edges(3);
    fork
      write_rate(group, meter, cir, pir, cbs, pbs);
      begin
        wait (current_request != null);
        held = current_request;
        wait_edges(RATE_LEAD);
        place_free_cycle(group, free_edge[1]);
        wait_edges(RATE_SPACING);
        place_free_cycle(group, free_edge[2]);
        wait_edges(RATE_SPACING);
        place_free_cycle(group, free_edge[3]);
        wait_edges(2);
        repeat (ACK_LIMIT) begin
          if (held.acknowledged) begin
            break;
          end
          @(posedge clk);
        end
        if (!held.acknowledged) begin
          fail($sformatf("group %0d RATE write of meter %0d: no acknowledge within %0d cycles of the free cycle at edge %0d",
                         group, meter, ACK_LIMIT, free_edge[3]));
        end
        place_free_cycle(group, after_edge);
        wait_edges(2);
        set_traffic(group, TRAFFIC_IDLE, 0);
      end
    join
    config_slots[group] += 2;
    if ((position + 1) % MODEL_METERS == meter) begin
      held_slots[group]++;
    end

    // The access window must hold exactly the three placed free cycles
    if (held.first_edge <= free_edge[0] || held.last_edge < free_edge[3] || held.last_edge >= after_edge) begin
      fail($sformatf("group %0d RATE write of meter %0d: window of edges %0d to %0d does not hold exactly the free cycles %0d, %0d and %0d",
                     group, meter, held.first_edge, held.last_edge, free_edge[1], free_edge[2], free_edge[3]));
    end

    // First packet on the meter, green only if credit counts from the refresh
    @(negedge clk);
    packet_edge = edge_count + 2;
    credit = longint'(cir) * (slot_tick(packet_edge) - slot_tick(free_edge[1]));
    if (credit > longint'(cbs) * 256) begin
      credit = longint'(cbs) * 256;
    end
    bytes = int'(credit / 256);
    push_packet(group, meter, random_below(16), bytes - GAP_DEFAULT, 0);
    $display("sweep hold offset %0d: group %0d meter %0d, free cycles at edges %0d %0d %0d %0d %0d, ticks %0d %0d %0d, packet of %0d bytes at tick %0d",
             offset, group, meter, free_edge[0], free_edge[1], free_edge[2], free_edge[3], after_edge,
             slot_tick(free_edge[1]), slot_tick(free_edge[2]), slot_tick(free_edge[3]), bytes, slot_tick(packet_edge));
    wait_scripts();
    wait_edges(20);
    read_state(group, meter);
    config_slots[group]++;
  endtask

  // The held case comes last in each group, so that a design that fails to
  // hold misses that case alone and leaves the aim of the other two intact.
  task automatic test_sweep_hold();
    int offsets [3] = '{0, 2, 1};
    for (int g = 0; g < GROUP_COUNT; g++) begin
      foreach (offsets[i]) begin
        aimed_rate_write(g, offsets[i]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic random_start(int meters);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      rate_meters(g, 0, meters);
      write_port(g, random_below(16), random_below(64), random_below(4), random_below(4));
      meter_base[g]    = 0;
      meter_span[g]    = 500;
      focus_base[g]    = 0;
      focus_span[g]    = meters;
      focus_percent[g] = 60;
      set_traffic(g, TRAFFIC_RANDOM, 70);
    end
    wait_edges(200 + random_below(200));
  endtask

  // Descriptors just before a reset and exactly at the first accepted edge
  task automatic cover_reset_edges();
    @(posedge clk);
    while (clk_in_reset) begin
      @(posedge clk);
    end
    for (int g = 0; g < GROUP_COUNT; g++) begin
      free_phase[g] = int'((ready_edge + 40 + g) % FREE_PERIOD);
      set_traffic(g, TRAFFIC_PERIODIC, 0);
    end
  endtask

  task automatic transfer_length(output int cycles);
    longint    start;
    bit [63:0] ignored;
    bit        completed;
    start = reg_edge_count;
    quiet_transfer(0, 1'b1, quiet_rate[0], 0, ignored, completed);
    cycles = int'(reg_edge_count - start);
  endtask

  task automatic test_reset_clk();
    int        length;
    bit [63:0] value;
    bit [63:0] ignored;
    bit        completed;
    int        group;
    register_access held;

    random_start(8);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      set_traffic(g, TRAFFIC_PERIODIC, 0);
    end
    wait_edges(100);

    // Alone in mid-traffic at the minimum length
    pulse_clk_reset(8);
    cover_reset_edges();
    for (int g = 0; g < GROUP_COUNT; g++) begin
      quiet_rate[g] = 0;
    end
    wait_clk_ready();
    random_start(4);

    // In each cycle of a transfer
    transfer_length(length);
    $display("register transfer takes %0d reg_clk edges", length);
    for (int k = 0; k <= length + 1; k++) begin
      group = k % GROUP_COUNT;
      value = {random_word(), random_word()};
      fork
        quiet_transfer(group, 1'b1, value, 0, ignored, completed);
        begin
          wait (current_request != null);
          held = current_request;
          repeat (k) @(posedge reg_clk);
          #(0.3 + real'(random_below(4000)) / 1000.0);
          pulse_clk_reset(8);
        end
      join
      cover_reset_edges();
      wait_clk_ready();

      // A write acknowledged before E + 262 was done before F and then cleared, a later one is done after it
      if (held.acknowledged && held.acknowledge_time < ready_time) begin
        quiet_expect(group, 0, 0, $sformatf("clk reset %0d reg_clk edges into a write, acknowledged before the phase ended", k));
      end
      else begin
        quiet_expect(group, value, value, $sformatf("clk reset %0d reg_clk edges into a write", k));
      end
      wait_edges(20 + random_below(100));
    end

    // Request held high across a clk reset after its acknowledge
    value = {random_word(), random_word()};
    fork
      quiet_transfer(1, 1'b1, value, 150, ignored, completed);
      begin
        wait (current_request != null);
        held = current_request;
        wait (held.acknowledged);
        repeat (2) @(posedge reg_clk);
        pulse_clk_reset(8);
        cover_reset_edges();
      end
    join
    wait_clk_ready();
    quiet_expect(1, 0, 0, "request held high across a clk reset");
    wait_edges(200);
  endtask

  task automatic pulse_reg_reset(int low_cycles);
    requester_reset = 1;
    reg_req         = 1'b0;
    reg_rst_n       = 1'b0;
    repeat (low_cycles) @(posedge reg_clk);
    #(0.4 + real'(random_below(4000)) / 1000.0);
    reg_rst_n       = 1'b1;
    requester_reset = 0;
  endtask

  // The write is performed or dropped, and no acknowledge may follow it
  task automatic abandon_write(int group, bit [63:0] data, int cycles);
    register_access access;
    access         = new();
    access.number  = access_number;
    access.group   = group;
    access.write   = 1'b1;
    access.address = {2'(group), 14'h03FF};
    access.wdata   = data;
    access.quiet   = 1'b1;
    access_number++;

    reg_cycle();
    reg_write = 1'b1;
    reg_addr  = access.address;
    reg_wdata = data;
    reg_req   = 1'b1;
    access.request_time = $realtime;
    access.requested    = 1;
    current_request     = access;
    repeat (cycles) begin
      reg_cycle();
      if (ack_sample === 1'b1) begin
        access.acknowledged = 1;
        break;
      end
    end
    reg_req = 1'b0;
    while (ack_sample === 1'b1) begin
      reg_cycle();
    end
    access.abandoned = !access.acknowledged;
    current_request  = null;
  endtask

  task automatic test_reset_reg();
    int        length;
    bit [63:0] value;
    bit [63:0] previous;
    bit [63:0] ignored;
    bit        completed;
    bit        abandoned_write;
    int        group;

    random_start(8);
    transfer_length(length);
    $display("register transfer takes %0d reg_clk edges", length);

    // Under one free cycle in 128 an access waits up to 21 reg_clk cycles for its slot
    for (int g = 0; g < GROUP_COUNT; g++) begin
      set_traffic(g, TRAFFIC_PERIODIC, 0);
    end
    for (int k = 0; k <= length + 22; k++) begin
      group           = k % GROUP_COUNT;
      abandoned_write = k % 2 == 0 || k < 4;
      value           = {random_word(), random_word()};
      previous        = quiet_rate[group];
      fork
        quiet_transfer(group, abandoned_write, value, 0, ignored, completed);
        begin
          wait (current_request != null);
          repeat (k) @(posedge reg_clk);
          #(0.3 + real'(random_below(4000)) / 1000.0);
          pulse_reg_reset(4);
        end
      join

      // The abandoned write is done unless the reset came before its capture edge
      if (abandoned_write) begin
        quiet_expect(group, value, k == 0 ? previous : value, $sformatf("reg_clk reset %0d edges into a write", k));
        value = {random_word(), random_word()};
        quiet_transfer(group, 1'b1, value, 0, ignored, completed);
        quiet_expect(group, value, value, $sformatf("write after reg_clk reset %0d", k));
      end
      else begin
        quiet_transfer(group, 1'b1, value, 0, ignored, completed);
        quiet_expect(group, value, value, $sformatf("write after reg_clk reset %0d edges into a read", k));
      end
    end

    // Requests lowered before their acknowledge, then a write at once
    for (int k = 1; k <= length + 1; k++) begin
      group = k % GROUP_COUNT;
      abandon_write(group, {random_word(), random_word()}, k);
      value = {random_word(), random_word()};
      quiet_transfer(group, 1'b1, value, 0, ignored, completed);
      quiet_expect(group, value, value, $sformatf("write after a request lowered %0d edges in", k));
    end

    // Reset with no transfer in flight, then normal checked accesses
    pulse_reg_reset(4);
    read_state(0, 1);
    write_rate(1, 2, 100, 200, 300, 400);
    read_register(1, 14'h0202, value);
  endtask

  task automatic test_reset_both();
    bit [63:0] value;
    bit [63:0] ignored;
    bit        completed;
    int        order;
    int        group;

    random_start(8);
    for (int i = 0; i < 6; i++) begin
      order = i % 3;
      group = i % GROUP_COUNT;
      fork
        quiet_transfer(group, 1'b0, 64'h0, 0, ignored, completed);
        begin
          wait (current_request != null);
          repeat (random_below(8)) @(posedge reg_clk);
          #(0.2 + real'(random_below(4000)) / 1000.0);
          fork
            begin
              if (order == 1) begin
                wait_edges(2);
              end
              pulse_clk_reset(8);
              cover_reset_edges();
            end
            begin
              if (order == 0) begin
                wait_edges(3);
              end
              pulse_reg_reset(4);

              // Request right after reg_rst_n rises, served after initialization
              for (int g = 0; g < GROUP_COUNT; g++) begin
                quiet_rate[g] = 0;
              end
              quiet_expect(group, 0, 0, $sformatf("first access after both resets, order %0d", order));
            end
          join
        end
      join
      value = {random_word(), random_word()};
      quiet_transfer(group, 1'b1, value, 0, ignored, completed);
      quiet_expect(group, value, value, "write after both resets");
      rate_meters(group, 0, 2);
      wait_edges(100 + random_below(200));
    end
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  realtime watchdog_ns;

  initial begin
    watchdog_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #0.002;
    power_up();
    case (test_name)
      "workload":   test_workload();
      "distance":   test_distance();
      "idle":       test_idle();
      "header":     test_header();
      "registers":  test_registers();
      "counters":   test_counters();
      "sweep":      test_sweep();
      "sweep_hold": test_sweep_hold();
      "reset_clk":  test_reset_clk();
      "reset_reg":  test_reset_reg();
      "reset_both": test_reset_both();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

  task automatic finish_run();
    int packets;
    int accesses;
    int ambiguous;
    int widest;
    int colors [4];
    for (int c = 0; c < 4; c++) begin
      colors[c] = 0;
    end
    packets   = 0;
    accesses  = 0;
    ambiguous = 0;
    widest    = 0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      groups[g].flush();
      packets   += groups[g].packets_checked;
      accesses  += groups[g].accesses_checked + counters[g].accesses_checked;
      ambiguous += groups[g].ambiguous_accesses;
      if (groups[g].widest_set > widest) begin
        widest = groups[g].widest_set;
      end
      for (int c = 0; c < 4; c++) begin
        colors[c] += groups[g].color_count[c];
      end
      if (groups[g].accesses.size() != 0 || counters[g].accesses.size() != 0) begin
        fail($sformatf("group %0d: %0d register accesses left unchecked", g,
                       groups[g].accesses.size() + counters[g].accesses.size()));
      end
    end
    $display("test %s seed %0d: %0d packets checked (green %0d, yellow %0d, red %0d), %0d accesses checked, %0d left two or more orders open (widest %0d)",
             test_name, seed, packets, colors[0], colors[1], colors[2], accesses, ambiguous, widest);
    $display("edges %0d, reg_clk edges %0d, longest latency %0d, descriptors at the first accepted edge %0d",
             edge_count, reg_edge_count, longest_latency, first_edge_descriptors);
    if (packets == 0) begin
      fail("no packet was checked");
    end
    if (failure_count > PRINT_LIMIT) begin
      $display("BENCH FAIL %0d failures in all, %0d printed", failure_count, PRINT_LIMIT);
    end
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures", failure_count);
    end
    $finish;
  endtask

endmodule
