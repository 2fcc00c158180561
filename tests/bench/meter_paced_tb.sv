// =============================================================================
// meter_paced_tb.sv : testbench of the paced sweep at the top level
// =============================================================================
module meter_paced_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import meter_model_pkg::*;
  import meter_check_pkg::*;

  localparam int  GROUPS      = 4;
  localparam int  PACE        = 128;
  localparam int  DUE_LIMIT   = 4;
  localparam int  READY_AFTER = 262;
  localparam int  LONGEST_RUN = PACE - 1;
  localparam int  EDGE_RING   = 512;
  localparam int  LOG_DEPTH   = 4096;
  localparam int  ACK_WAIT    = 4000;
  localparam int  CROSSING    = 36;
  localparam int  MIN_LEAD    = 24;
  localparam int  RATE_STEP   = 32;
  localparam int  ACK_ROOM    = 56;
  localparam int  FRESH_LIMIT = 440;
  localparam int  FIRST_OP    = 8 + CROSSING + 4;
  localparam real LAUNCH_NS   = 0.1;

  // ===========================================================================
  // Clocks and run options
  // ===========================================================================
  real    period_ns;
  int     low_ps;
  int     high_ps;
  logic   clk     = 1'b0;
  logic   reg_clk = 1'b0;
  int     seed;
  string  test_name;
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int pick(int limit);
    return int'(next_random() % limit);
  endfunction

  initial begin
    period_ns = 0.769;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 11;
    void'($value$plusargs("seed=%d", seed));
    test_name = "paced_hold";
    void'($value$plusargs("test=%s", test_name));
    verbose      = $test$plusargs("verbose");
    random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    repeat (3) void'(next_random());
    low_ps  = int'(period_ns * 1000.0) / 2;
    high_ps = int'(period_ns * 1000.0) - low_ps;
  end

  initial begin
    #0.001;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #2.2;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         desc_valid  [GROUPS];
  logic [8:0]   desc_meter  [GROUPS];
  logic [3:0]   desc_port   [GROUPS];
  logic [13:0]  desc_length [GROUPS];
  logic [255:0] desc_header [GROUPS];

  logic         res_valid [GROUPS];
  logic [1:0]   res_color [GROUPS];
  logic [8:0]   res_meter [GROUPS];
  logic [3:0]   res_port  [GROUPS];
  logic [15:0]  res_bytes [GROUPS];

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [63:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic [39:0]  scan_out;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      desc_valid[g]  = 1'b0;
      desc_meter[g]  = '0;
      desc_port[g]   = '0;
      desc_length[g] = '0;
      desc_header[g] = '0;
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
  // Pacing of the sweep
  // ===========================================================================
  typedef enum int {ROLE_OPEN, ROLE_CONFIG, ROLE_RATE_FIRST, ROLE_RATE_SECOND} role_t;
  typedef enum int {SLOT_PACKET, SLOT_CONFIG, SLOT_REFRESH, SLOT_HELD, SLOT_EMPTY} action_t;

  // Slot by slot as the specification states it: a refresh falls due at the
  // end of every slot 127 modulo 128, at most four wait, and an open free
  // slot takes one unless the pointer stands on a meter between the two
  // operations of its RATE write.
  class pacing_model;
    int due;
    int pointer;
    bit config_last;
    int held;

    function new();
      restart();
    endfunction

    function void restart();
      due         = 0;
      pointer     = 0;
      config_last = 0;
      held        = -1;
    endfunction

    function pacing_model copy();
      pacing_model twin;
      twin             = new();
      twin.due         = due;
      twin.pointer     = pointer;
      twin.config_last = config_last;
      twin.held        = held;
      return twin;
    endfunction

    function action_t step(longint slot, bit free, role_t role, int meter);
      action_t action;
      if (!free) begin
        action = SLOT_PACKET;
      end
      else if (role != ROLE_OPEN) begin
        action      = SLOT_CONFIG;
        config_last = 1;
        if (role == ROLE_RATE_FIRST) begin
          held = meter;
        end
        if (role == ROLE_RATE_SECOND) begin
          held = -1;
        end
      end
      else begin
        config_last = 0;
        if (due == 0) begin
          action = SLOT_EMPTY;
        end
        else if (pointer == held) begin
          action = SLOT_HELD;
        end
        else begin
          action  = SLOT_REFRESH;
          pointer = (pointer + 1) % MODEL_METERS;
          due--;
        end
      end
      if (slot % PACE == PACE - 1 && due < DUE_LIMIT) begin
        due++;
      end
      return action;
    endfunction
  endclass

  typedef struct {
    longint  edge_index;
    action_t action;
    bit      eligible;
    int      pointer;
    int      due;
  } free_entry_t;

  pacing_model pace       [GROUPS];
  free_entry_t free_log   [GROUPS][$];
  longint      last_swept [GROUPS][MODEL_METERS];
  longint      widest_gap [GROUPS];
  longint      sweep_count[GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      pace[g] = new();
    end
  end

  // ===========================================================================
  // Descriptor plan
  // ===========================================================================
  typedef struct {
    bit         valid;
    bit [8:0]   meter;
    bit [3:0]   port;
    bit [13:0]  length;
    bit [255:0] header;
  } descriptor_t;

  typedef enum int {TRAFFIC_IDLE, TRAFFIC_BUSY, TRAFFIC_PERIODIC} traffic_t;

  descriptor_t booked      [GROUPS][longint];
  role_t       free_role   [GROUPS][longint];
  int          free_meter  [GROUPS][longint];
  traffic_t    traffic     [GROUPS];
  int          phase       [GROUPS];
  bit          strict      [GROUPS];
  int          run_length  [GROUPS];
  longint      last_planned[GROUPS];
  role_t       last_role   [GROUPS];
  int          filler_base [GROUPS];
  int          filler_span [GROUPS];
  int          focus_span  [GROUPS];
  int          focus_share [GROUPS];
  descriptor_t staged      [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      traffic[g]      = TRAFFIC_IDLE;
      phase[g]        = 0;
      strict[g]       = 0;
      run_length[g]   = 0;
      last_planned[g] = 0;
      last_role[g]    = ROLE_OPEN;
      filler_base[g]  = 448;
      filler_span[g]  = 64;
      focus_span[g]   = 0;
      focus_share[g]  = 0;
      staged[g]       = '{1'b0, 9'h0, 4'h0, 14'h0, 256'h0};
    end
  end

  function automatic bit [255:0] frame_header(int kind);
    bit [255:0] header;
    for (int w = 0; w < 8; w++) begin
      header[32*w +: 32] = next_random();
    end
    case (kind)
      1: begin
        {header[96 +: 8], header[104 +: 8]}  = {8'h81, 8'h00};
        {header[128 +: 8], header[136 +: 8]} = {8'h08, 8'h00};
      end
      2: {header[96 +: 8], header[104 +: 8]} = {8'h88, 8'h64};
      default: {header[96 +: 8], header[104 +: 8]} = {8'h08, 8'h00};
    endcase
    return header;
  endfunction

  function automatic descriptor_t frame(int meter, int length);
    descriptor_t descriptor;
    descriptor.valid  = 1'b1;
    descriptor.meter  = 9'(meter);
    descriptor.port   = 4'(pick(16));
    descriptor.length = 14'(length);
    descriptor.header = frame_header(pick(3));
    return descriptor;
  endfunction

  function automatic descriptor_t filler(int g);
    int meter;
    if (focus_span[g] > 0 && pick(100) < focus_share[g]) begin
      meter = pick(focus_span[g]);
    end
    else begin
      meter = filler_base[g] + pick(filler_span[g]);
    end
    return frame(meter, 40 + pick(1480));
  endfunction

  // ===========================================================================
  // clk domain monitor
  // ===========================================================================
  longint  edge_count      = 0;
  realtime edge_time [EDGE_RING];
  bit      clk_in_reset    = 0;
  longint  reset_low_edge  = -1;
  longint  reset_high_edge = -1;
  longint  ready_edge      = -1;
  bit      results_armed   = 0;

  group_checker   group_check   [GROUPS];
  counter_checker counter_check [GROUPS];
  cycle_record    in_flight     [GROUPS][$];
  register_access open_list[$];
  register_access current_access;
  bit             port_busy     = 0;
  int             access_serial = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      group_check[g]       = new(g);
      counter_check[g] = new(g);
    end
  end

  function automatic bit clk_ready();
    return !clk_in_reset && ready_edge >= 0 && edge_count >= ready_edge;
  endfunction

  function automatic longint slot_of(longint edge_index);
    return edge_index - ready_edge;
  endfunction

  function automatic longint tick_of(longint edge_index);
    return (edge_index - ready_edge) / TICK_DEFAULT;
  endfunction

  function automatic longint clk_edge_before(realtime moment);
    for (longint e = edge_count; e > 0 && e > edge_count - EDGE_RING + 1; e--) begin
      if (edge_time[e % EDGE_RING] <= moment) begin
        return e;
      end
    end
    return edge_count - EDGE_RING + 2;
  endfunction

  task automatic watch_reset();
    if (rst_n === 1'b0 && !clk_in_reset) begin
      clk_in_reset   = 1;
      reset_low_edge = edge_count;
      for (int g = 0; g < GROUPS; g++) begin
        group_check[g].clk_reset(reset_low_edge);
        while (in_flight[g].size() > 0 && in_flight[g][$].edge_index >= reset_low_edge - 5) begin
          void'(in_flight[g].pop_back());
        end
      end
      foreach (open_list[i]) begin
        open_list[i].first_edge = -1;
      end
    end
    else if (rst_n === 1'b1 && clk_in_reset) begin
      clk_in_reset    = 0;
      reset_high_edge = edge_count;
      ready_edge      = edge_count + READY_AFTER;
      results_armed   = 1;
      for (int g = 0; g < GROUPS; g++) begin
        group_check[g].clk_restart(ready_edge);
        counter_check[g].clk_restart(ready_edge);
      end
      foreach (open_list[i]) begin
        if (open_list[i].first_edge < 0) begin
          open_list[i].first_edge = ready_edge;
        end
      end
    end
  endtask

  task automatic watch_descriptors();
    cycle_record record;
    bit          accepted;
    role_t       role;
    int          meter;
    free_entry_t entry;
    accepted = clk_ready();
    for (int g = 0; g < GROUPS; g++) begin
      record            = new();
      record.edge_index = edge_count;
      record.blocked    = !accepted;
      record.restart    = edge_count == ready_edge;
      record.descriptor = accepted && desc_valid[g] === 1'b1;
      record.meter      = desc_meter[g];
      record.port       = desc_port[g];
      record.length     = desc_length[g];
      record.header     = desc_header[g];
      group_check[g].records.push_back(record);
      if (record.descriptor) begin
        in_flight[g].push_back(record);
      end

      role  = ROLE_OPEN;
      meter = -1;
      if (free_role[g].exists(edge_count)) begin
        role  = free_role[g][edge_count];
        meter = free_meter[g][edge_count];
        free_role[g].delete(edge_count);
        free_meter[g].delete(edge_count);
        if (record.descriptor) begin
          fail($sformatf("group %0d edge %0d: planned free slot carried a descriptor", g, edge_count));
        end
      end
      if (!accepted) begin
        continue;
      end
      if (record.restart) begin
        pace[g].restart();
        free_log[g].delete();
        for (int m = 0; m < MODEL_METERS; m++) begin
          last_swept[g][m] = 0;
        end
      end

      // Pacing model, slot by slot
      entry.edge_index = edge_count;
      entry.eligible   = !pace[g].config_last;
      entry.pointer    = pace[g].pointer;
      entry.due        = pace[g].due;
      if (role != ROLE_OPEN && pace[g].config_last) begin
        fail($sformatf("group %0d edge %0d: the plan gives configuration two free slots in a row", g, edge_count));
      end
      entry.action = pace[g].step(slot_of(edge_count), !record.descriptor, role, meter);
      if (entry.action == SLOT_REFRESH) begin
        if (slot_of(edge_count) - last_swept[g][entry.pointer] > widest_gap[g]) begin
          widest_gap[g] = slot_of(edge_count) - last_swept[g][entry.pointer];
        end
        last_swept[g][entry.pointer] = slot_of(edge_count);
        sweep_count[g]++;
      end
      if (!record.descriptor) begin
        free_log[g].push_back(entry);
        if (free_log[g].size() > LOG_DEPTH) begin
          void'(free_log[g].pop_front());
        end
      end
    end
  endtask

  task automatic watch_results();
    cycle_record head;
    for (int g = 0; g < GROUPS; g++) begin
      if (!results_armed) begin
        continue;
      end
      if ($isunknown(res_valid[g])) begin
        fail($sformatf("group %0d res_valid unknown at edge %0d", g, edge_count));
        continue;
      end
      while (in_flight[g].size() > 0 && in_flight[g][0].edge_index + RESULT_LATENCY < edge_count) begin
        head = in_flight[g].pop_front();
        fail($sformatf("group %0d descriptor of edge %0d (meter %0d) gave no result", g, head.edge_index, head.meter));
      end
      if (res_valid[g] !== 1'b1) begin
        if (clk_ready() && {res_color[g], res_meter[g], res_port[g], res_bytes[g]} !== '0) begin
          fail($sformatf("group %0d result pins not zero without res_valid at edge %0d", g, edge_count));
        end
        continue;
      end
      if (in_flight[g].size() == 0) begin
        fail($sformatf("group %0d result at edge %0d without a descriptor", g, edge_count));
        continue;
      end
      head = in_flight[g].pop_front();
      if (edge_count - head.edge_index != RESULT_LATENCY) begin
        fail($sformatf("group %0d descriptor of edge %0d answered at edge %0d", g, head.edge_index, edge_count));
      end
      if ($isunknown({res_color[g], res_meter[g], res_port[g], res_bytes[g]})) begin
        fail($sformatf("group %0d result at edge %0d has unknown bits", g, edge_count));
      end
      if (res_meter[g] !== head.meter || res_port[g] !== head.port) begin
        fail($sformatf("group %0d result at edge %0d names meter %0d port %0d, descriptor had meter %0d port %0d",
                       g, edge_count, res_meter[g], res_port[g], head.meter, head.port));
      end
      head.observed = 1;
      head.color    = res_color[g];
      head.bytes    = res_bytes[g];
    end
  endtask

  task automatic track_windows();
    register_access access;
    for (int i = open_list.size() - 1; i >= 0; i--) begin
      access = open_list[i];
      if (access.first_edge < 0 && clk_ready() && access.request_time <= $realtime) begin
        access.first_edge = edge_count;
      end
      if (access.acknowledged && access.acknowledge_time < $realtime) begin
        if (access.first_edge < 0) begin
          fail($sformatf("%s acknowledged during reset or initialization", access.describe()));
          access.first_edge = clk_edge_before(access.acknowledge_time);
        end
        access.last_edge = clk_edge_before(access.acknowledge_time);
        if (access.last_edge < access.first_edge) begin
          access.last_edge = access.first_edge;
        end
        open_list.delete(i);
      end
    end
  endtask

  // Descriptor for the next edge
  task automatic stage_descriptors(longint sample_edge);
    descriptor_t descriptor;
    bit          free_slot;
    for (int g = 0; g < GROUPS; g++) begin
      descriptor = '{1'b0, 9'h0, 4'h0, 14'h0, 256'h0};
      if (booked[g].exists(sample_edge)) begin
        descriptor = booked[g][sample_edge];
        booked[g].delete(sample_edge);
      end
      else if (!free_role[g].exists(sample_edge)) begin
        case (traffic[g])
          TRAFFIC_BUSY: descriptor = filler(g);
          TRAFFIC_PERIODIC: begin
            free_slot = ready_edge >= 0 && (sample_edge - ready_edge - phase[g]) % PACE == 0;
            if (!free_slot) begin
              descriptor = filler(g);
            end
          end
          default: ;
        endcase
      end

      // Source rule: one free cycle in every 128
      if (descriptor.valid && run_length[g] >= LONGEST_RUN) begin
        descriptor.valid = 1'b0;
        if (strict[g]) begin
          fail($sformatf("group %0d edge %0d: the plan left no free cycle in 128", g, sample_edge));
        end
      end
      run_length[g] = descriptor.valid ? run_length[g] + 1 : 0;
      staged[g] = descriptor;
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    edge_time[edge_count % EDGE_RING] = $realtime;
    watch_reset();
    watch_descriptors();
    watch_results();
    track_windows();
    for (int g = 0; g < GROUPS; g++) begin
      group_check[g].consume(edge_count);
      counter_check[g].observe(edge_count, results_armed && res_valid[g] === 1'b1, res_color[g], res_port[g],
                               res_bytes[g]);
    end
    stage_descriptors(edge_count + 1);
  end

  always @(posedge clk) begin
    #(LAUNCH_NS);
    for (int g = 0; g < GROUPS; g++) begin
      desc_valid[g]  = staged[g].valid;
      desc_meter[g]  = staged[g].meter;
      desc_port[g]   = staged[g].port;
      desc_length[g] = staged[g].length;
      desc_header[g] = staged[g].header;
    end
  end

  // ===========================================================================
  // Register requester
  // ===========================================================================
  logic        ack_seen   = 1'b0;
  logic [63:0] rdata_seen = '0;

  always @(posedge reg_clk) begin
    ack_seen   = reg_ack;
    rdata_seen = reg_rdata;
  end

  function automatic register_access new_access(int g, bit write, bit [13:0] offset, bit [63:0] data);
    register_access access;
    access         = new();
    access.number  = access_serial++;
    access.group   = g;
    access.write   = write;
    access.address = {2'(g), offset};
    access.wdata   = data;
    return access;
  endfunction

  // The request rises just after a reg_clk edge, and an acknowledge sampled
  // at one edge was launched by the edge before.
  task automatic send(register_access access);
    realtime launch;
    int      waited;
    @(posedge reg_clk);
    #(LAUNCH_NS);
    reg_write = access.write;
    reg_addr  = access.address;
    reg_wdata = access.wdata;
    reg_req   = 1'b1;
    access.request_time = $realtime;
    if (access.address[13]) begin
      counter_check[access.group].accesses.push_back(access);
    end
    else begin
      group_check[access.group].accesses.push_back(access);
    end
    open_list.push_back(access);
    current_access   = access;
    access.requested = 1;

    launch = $realtime - LAUNCH_NS;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(LAUNCH_NS);
      if (ack_seen === 1'b1) begin
        break;
      end
      launch = $realtime - LAUNCH_NS;
      waited++;
      if (waited > ACK_WAIT) begin
        fail($sformatf("%s: no acknowledge in %0d reg_clk cycles", access.describe(), ACK_WAIT));
        break;
      end
    end
    access.acknowledge_time  = launch;
    access.rdata             = rdata_seen;
    access.acknowledged      = 1;
    access.acknowledge_count = 1;
    if (access.write && rdata_seen !== 64'h0) begin
      fail($sformatf("%s returned 0x%016h for a write", access.describe(), rdata_seen));
    end

    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      #(LAUNCH_NS);
      waited++;
    end while (ack_seen === 1'b1 && waited < 8);
    if (ack_seen === 1'b1) begin
      fail($sformatf("%s: reg_ack stayed high after reg_req fell", access.describe()));
    end
    current_access = null;
    port_busy      = 0;
  endtask

  task automatic launch_access(register_access access);
    wait (!port_busy);
    port_busy = 1;
    fork
      send(access);
    join_none
    wait (access.requested);
  endtask

  task automatic access_now(int g, bit write, bit [13:0] offset, bit [63:0] data);
    register_access access;
    access = new_access(g, write, offset, data);
    launch_access(access);
    wait (!port_busy);
  endtask

  function automatic bit [63:0] rate_word(int cir, int pir, int cbs, int pbs);
    return {16'(cir), 16'(pir), 16'(cbs), 16'(pbs)};
  endfunction

  function automatic bit [63:0] state_word(longint committed, longint peak);
    return {24'(committed), 24'(peak), 16'(next_random())};
  endfunction

  // ===========================================================================
  // Placed free slots
  // ===========================================================================
  task automatic next_negedge();
    @(negedge clk);
  endtask

  function automatic void plan_free(int g, longint edge_index, role_t role, int meter);
    if (edge_index < edge_count + 2) begin
      fail($sformatf("group %0d: free slot planned at edge %0d, already driven at edge %0d", g, edge_index, edge_count));
    end
    if (strict[g] && edge_index > last_planned[g] + PACE) begin
      fail($sformatf("group %0d: free slot at edge %0d more than %0d after the one at edge %0d",
                     g, edge_index, PACE, last_planned[g]));
    end
    free_role[g][edge_index]  = role;
    free_meter[g][edge_index] = meter;
    if (edge_index > last_planned[g]) begin
      last_planned[g] = edge_index;
      last_role[g]    = role;
    end
  endfunction

  task automatic wait_edge(longint edge_index);
    while (edge_count < edge_index) begin
      @(posedge clk);
    end
  endtask

  task automatic start_busy(int g);
    next_negedge();
    last_planned[g] = edge_count + 1;
    last_role[g]    = ROLE_OPEN;
    traffic[g]      = TRAFFIC_BUSY;
    strict[g]       = 1;
  endtask

  task automatic stop_busy(int g);
    strict[g]  = 0;
    traffic[g] = TRAFFIC_IDLE;
  endtask

  // Every free slot of the window before the first planned one must have
  // been unable to take configuration, and the acknowledge must come before
  // any free slot after the last.
  function automatic void check_placement(int g, register_access access, longint planned[$], string label);
    longint last_slot;
    last_slot = planned[planned.size() - 1];
    if (planned[0] - access.first_edge < MIN_LEAD) begin
      fail($sformatf("%s %s: planned slot at edge %0d only %0d edges after the request", label,
                     access.describe(), planned[0], planned[0] - access.first_edge));
    end
    foreach (planned[i]) begin
      if (planned[i] < access.first_edge || planned[i] > access.last_edge) begin
        fail($sformatf("%s %s: planned slot at edge %0d outside the window of edges %0d to %0d", label,
                       access.describe(), planned[i], access.first_edge, access.last_edge));
      end
    end
    foreach (free_log[g][i]) begin
      free_entry_t entry;
      entry = free_log[g][i];
      if (entry.edge_index < access.first_edge || entry.edge_index > access.last_edge) begin
        continue;
      end
      if (entry.edge_index < planned[0] && entry.eligible) begin
        fail($sformatf("%s %s: free slot at edge %0d could have taken the access before its planned slot",
                       label, access.describe(), entry.edge_index));
      end
      if (entry.edge_index > last_slot) begin
        fail($sformatf("%s %s: free slot at edge %0d before the acknowledge (window ends at edge %0d)",
                       label, access.describe(), entry.edge_index, access.last_edge));
      end
    end
  endfunction

  // Access raised now in a busy group, with its configuration slots planned
  task automatic placed_access(int g, bit write, bit [13:0] offset, bit [63:0] data, longint at);
    register_access access;
    longint         planned[$];
    bit             rate_write;
    longint         first;

    // Raised only once every earlier planned slot has passed
    wait_edge(last_planned[g] + 1);
    next_negedge();
    if (edge_count + 8 + CROSSING > last_planned[g] + PACE || (at < 0 && last_role[g] != ROLE_OPEN)) begin
      plan_free(g, edge_count + 2, ROLE_OPEN, -1);
      wait_edge(edge_count + 2);
      next_negedge();
    end
    first = edge_count + 8 + CROSSING;
    if (at > first) begin
      first = at;
    end
    rate_write = write && offset >= 14'h0200 && offset < 14'h0400;
    planned.push_back(first);
    if (rate_write) begin
      plan_free(g, first, ROLE_RATE_FIRST, offset[8:0]);
      plan_free(g, first + RATE_STEP, ROLE_OPEN, -1);
      plan_free(g, first + 2 * RATE_STEP, ROLE_RATE_SECOND, offset[8:0]);
      planned.push_back(first + 2 * RATE_STEP);
    end
    else begin
      plan_free(g, first, ROLE_CONFIG, -1);
    end

    access = new_access(g, write, offset, data);
    launch_access(access);
    wait (!port_busy);
    next_negedge();
    check_placement(g, access, planned, "placed");
  endtask

  // ===========================================================================
  // Forecast of the pacing over planned slots
  // ===========================================================================
  longint forecast_edges [$];
  role_t  forecast_roles [$];
  int     forecast_meter;
  int     forecast_pointer [$];
  int     forecast_due     [$];

  // State met by each of forecast_edges (ascending), with nothing free in
  // between but what is planned already
  function automatic void forecast(int g);
    pacing_model model;
    int          next;
    bit          free;
    role_t       role;
    int          meter;
    model = pace[g].copy();
    forecast_pointer.delete();
    forecast_due.delete();
    next = 0;
    for (longint e = edge_count + 1; next < forecast_edges.size(); e++) begin
      free  = 0;
      role  = ROLE_OPEN;
      meter = -1;
      if (e == forecast_edges[next]) begin
        free = 1;
        role = forecast_roles[next];
        meter = forecast_meter;
        forecast_pointer.push_back(model.pointer);
        forecast_due.push_back(model.due);
      end
      else if (free_role[g].exists(e)) begin
        free  = 1;
        role  = free_role[g][e];
        meter = free_meter[g][e];
      end
      else if (traffic[g] == TRAFFIC_IDLE && !booked[g].exists(e)) begin
        free = 1;
      end
      void'(model.step(e - ready_edge, free, role, meter));
      if (e == forecast_edges[next]) begin
        next++;
      end
    end
  endfunction

  // ===========================================================================
  // test=paced_hold
  // ===========================================================================
  bit          used_meter [GROUPS][MODEL_METERS];
  int          hold_cases;
  int          hold_held_due;

  function automatic string action_name(action_t action);
    case (action)
      SLOT_REFRESH: return "refresh";
      SLOT_HELD:    return "held";
      SLOT_EMPTY:   return "empty";
      SLOT_CONFIG:  return "config";
      default:      return "packet";
    endcase
  endfunction

  // A configuration slot and a sweep slot, each a full period after the
  // last free slot, so that one more refresh stays due
  task automatic raise_due(int g);
    longint config_edge;
    wait_edge(last_planned[g] + 1);
    next_negedge();
    if (last_role[g] != ROLE_OPEN) begin
      plan_free(g, last_planned[g] + PACE, ROLE_OPEN, -1);
      return;
    end
    config_edge = last_planned[g] + PACE;
    placed_access(g, 1'b0, 14'h03DF, 64'h0, config_edge);
    next_negedge();
    plan_free(g, config_edge + PACE, ROLE_OPEN, -1);
  endtask

  // Free cycles f0 (before the write), f1 and f3 (its two operations), f2
  // (between them) and f4 (after it). The pointer is aimed at f0, f2 or f4
  // with the given count due there, and drain slots just ahead of f0 bring
  // the count down.
  task automatic aimed_rate_write(int g, int where, int goal);
    longint  edges[5];
    longint  packet_edge;
    longint  credit;
    longint  planned[$];
    int      drain;
    int      meter;
    int      key;
    int      cir, pir, cbs, pbs;
    int      bytes;
    bit      found;
    string   seen;
    register_access access;
    free_entry_t   entry;
    string   where_name [3] = '{"before", "between", "after"};

    key   = 2 * where;
    found = 0;
    for (int attempt = 0; attempt < 16 && !found; attempt++) begin
      next_negedge();
      for (longint s = edge_count + 10; s <= last_planned[g] + PACE && !found; s++) begin
        for (drain = 0; drain <= 4 && !found; drain++) begin
          if (s - drain <= last_planned[g]) begin
            continue;
          end
          forecast_edges.delete();
          forecast_roles.delete();
          for (int k = drain; k > 0; k--) begin
            forecast_edges.push_back(s - k);
            forecast_roles.push_back(ROLE_OPEN);
          end
          forecast_edges.push_back(s);
          forecast_roles.push_back(ROLE_OPEN);
          forecast_edges.push_back(s + FIRST_OP);
          forecast_roles.push_back(ROLE_RATE_FIRST);
          forecast_edges.push_back(s + FIRST_OP + RATE_STEP);
          forecast_roles.push_back(ROLE_OPEN);
          forecast_edges.push_back(s + FIRST_OP + 2 * RATE_STEP);
          forecast_roles.push_back(ROLE_RATE_SECOND);
          forecast_edges.push_back(s + FIRST_OP + 2 * RATE_STEP + ACK_ROOM);
          forecast_roles.push_back(ROLE_OPEN);
          forecast_meter = -1;
          forecast(g);
          meter = forecast_pointer[drain + key];
          if (used_meter[g][meter] || meter >= FRESH_LIMIT) begin
            continue;
          end
          forecast_meter = meter;
          forecast(g);
          if (forecast_pointer[drain + key] != meter || forecast_due[drain + key] != goal) begin
            continue;
          end
          if (where == 1 && forecast_pointer[drain] == meter) begin
            continue;
          end
          if (where == 2 && forecast_pointer[drain + 2] == meter) begin
            continue;
          end
          found = 1;
          for (int k = 0; k < 5; k++) begin
            edges[k] = forecast_edges[drain + k];
          end
        end
      end
      if (!found) begin
        raise_due(g);
      end
    end
    if (!found) begin
      fail($sformatf("group %0d: no plan aims the pointer %s the write with %0d due", g, where_name[where], goal));
      return;
    end
    used_meter[g][meter] = 1;
    for (int k = 0; k < forecast_edges.size(); k++) begin
      plan_free(g, forecast_edges[k], forecast_roles[k], forecast_roles[k] == ROLE_OPEN ? -1 : meter);
    end
    cir = 2048 + pick(2048);
    pir = cir + pick(65536 - cir);
    cbs = 1000 + pick(1000);
    pbs = cbs + pick(30000);

    // Request just after f0, so that f0 cannot take it
    wait_edge(edges[0]);
    access = new_access(g, 1'b1, 14'(14'h0200 + meter), rate_word(cir, pir, cbs, pbs));
    launch_access(access);
    wait (!port_busy);
    next_negedge();
    planned.push_back(edges[1]);
    planned.push_back(edges[3]);
    check_placement(g, access, planned, "aimed");
    if (access.last_edge >= edges[4]) begin
      fail($sformatf("group %0d RATE write of meter %0d acknowledged after the free slot at edge %0d", g, meter, edges[4]));
    end

    // First frame on the meter, green only if credit counts from f1
    wait_edge(edges[4]);
    next_negedge();
    packet_edge = edge_count + 4;
    credit = longint'(cir) * (tick_of(packet_edge) - tick_of(edges[1]));
    if (credit > longint'(cbs) * 256) begin
      credit = longint'(cbs) * 256;
    end
    bytes = int'(credit / 256);
    booked[g][packet_edge] = frame(meter, bytes - GAP_DEFAULT);
    booked[g][packet_edge].header = frame_header(0);
    wait_edge(packet_edge + 2);

    seen = "";
    foreach (free_log[g][i]) begin
      entry = free_log[g][i];
      for (int k = 0; k < 5; k++) begin
        if (entry.edge_index == edges[k]) begin
          seen = {seen, $sformatf(" f%0d %s(%0d,%0d)", k, action_name(entry.action), entry.pointer, entry.due)};
          if (k == 2 && entry.action == SLOT_HELD) begin
            hold_held_due++;
          end
        end
      end
    end
    $display("paced hold group %0d %s, %0d due: meter %0d, f0 slot %0d, packet of %0d bytes after %0d ticks;%s",
             g, where_name[where], goal, meter, slot_of(edges[0]), bytes, tick_of(packet_edge) - tick_of(edges[1]), seen);
    hold_cases++;
    placed_access(g, 1'b0, 14'(meter), 64'h0, -1);
  endtask

  task automatic test_paced_hold();
    int goals  [3] = '{1, 0, 4};
    int wheres [3] = '{0, 2, 1};
    hold_cases    = 0;
    hold_held_due = 0;
    for (int g = 0; g < GROUPS; g++) begin
      filler_base[g] = 448;
      filler_span[g] = 64;
    end
    for (int g = 0; g < GROUPS; g++) begin
      start_busy(g);
      foreach (goals[d]) begin
        foreach (wheres[w]) begin
          aimed_rate_write(g, wheres[w], goals[d]);
        end
      end
      next_negedge();
      wait_edge(last_planned[g] + 2);
      stop_busy(g);
    end
    $display("paced hold: %0d aimed writes, %0d with the pointer held between the two operations",
             hold_cases, hold_held_due);
    if (hold_held_due < GROUPS * 2) begin
      fail($sformatf("paced hold: only %0d writes saw the pointer held with a refresh due", hold_held_due));
    end
  endtask

  // ===========================================================================
  // test=sweep_window0 and test=sweep_window3
  // ===========================================================================
  // Window 3 frees slots 3 modulo 8, a multiple of 8 cycles plus 4 ahead of
  // the slot in which a refresh falls due. A due count that steps down in
  // every cycle without a refresh, and so wraps through 7, would then read
  // zero in every free cycle, so the sweep stops and the elapsed time of the
  // slow meters wraps.
  task automatic test_sweep_window(int phases [GROUPS]);
    int     slow [6]    = '{300, 301, 302, 305, 319, 383};
    longint window_start;
    longint window_end;
    int     ticks;
    longint sweeps_before [GROUPS];

    ticks = 65536 + 300;
    void'($value$plusargs("window_ticks=%d", ticks));

    // Rates, tick and slow buckets, with one planned slot per operation
    for (int g = 0; g < GROUPS; g++) begin
      filler_base[g] = 0;
      filler_span[g] = 256;
      focus_span[g]  = 4;
      focus_share[g] = 40;
    end
    for (int g = 0; g < GROUPS; g++) begin
      start_busy(g);
      for (int m = 0; m < 4; m++) begin
        placed_access(g, 1'b1, 14'(14'h0200 + m),
                      rate_word(4000 + pick(20000), 30000 + pick(30000), 200 + pick(3000), 4000 + pick(20000)), -1);
      end
      foreach (slow[i]) begin
        placed_access(g, 1'b1, 14'(14'h0200 + slow[i]), rate_word(2, 3, 1000, 2000), -1);
      end
      placed_access(g, 1'b1, 14'h0410, 64'd8, -1);
      foreach (slow[i]) begin
        placed_access(g, 1'b1, 14'(slow[i]), state_word(-100 * 256, -100 * 256), -1);
      end
      next_negedge();
      wait_edge(last_planned[g] + 2);
      strict[g]  = 0;
      phase[g]   = phases[g];
      traffic[g] = TRAFFIC_PERIODIC;
    end

    // Window: one free cycle in 128 and no configuration anywhere
    next_negedge();
    window_start = edge_count;
    window_end   = window_start + longint'(ticks) * 8;
    for (int g = 0; g < GROUPS; g++) begin
      sweeps_before[g] = sweep_count[g];
      widest_gap[g]    = 0;
    end
    wait_edge(window_end);
    for (int g = 0; g < GROUPS; g++) begin
      traffic[g] = TRAFFIC_IDLE;
      $display("sweep window group %0d: free phase %0d, %0d refreshes in %0d edges, longest between two of one meter %0d edges (%0d ticks)",
               g, phases[g], sweep_count[g] - sweeps_before[g], window_end - window_start, widest_gap[g],
               widest_gap[g] / 8);
    end

    // Last frames on the slow meters, then their words
    next_negedge();
    for (int g = 0; g < GROUPS; g++) begin
      foreach (slow[i]) begin
        booked[g][edge_count + 20 + i] = frame(slow[i], 64);
        booked[g][edge_count + 20 + i].header = frame_header(0);
      end
    end
    wait_edge(edge_count + 40);
    for (int g = 0; g < GROUPS; g++) begin
      foreach (slow[i]) begin
        access_now(g, 1'b0, 14'(slow[i]), 64'h0);
      end
    end
  endtask

  // ===========================================================================
  // test=idle_start
  // ===========================================================================
  localparam int FIRST_BOUNDARY = 48;
  localparam int DISTANCE_METER = 60;

  function automatic bit [63:0] tight_rate();
    return rate_word(768 + pick(512), 1536 + pick(1024), 120 + pick(60), 240 + pick(120));
  endfunction

  task automatic book(int g, longint slot, int meter, int length);
    longint edge_index;
    edge_index = ready_edge + slot;
    if (edge_index < edge_count + 2) begin
      fail($sformatf("group %0d: descriptor booked for slot %0d, already driven", g, slot));
      return;
    end
    booked[g][edge_index] = frame(meter, length);
  endtask

  task automatic pulse_reset(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic test_idle_start();
    register_access access;
    longint         planned[$];
    longint         boundary;
    int             meter;
    int             distance;
    int             kind;
    bit [63:0]      word;

    wait_edge(edge_count + 300 + pick(200));
    pulse_reset(10);

    // Slot 0: group 0's RATE write waits through initialization
    plan_free(0, ready_edge, ROLE_RATE_FIRST, 0);
    plan_free(0, ready_edge + 3, ROLE_RATE_SECOND, 0);
    book(0, 1, 0, 60);
    book(2, 0, 0, 64);
    book(3, 0, 7, 64);

    // Group 1 busy up to slot 126, its RATE write in slots 127 and 129 around the first refresh
    for (int s = 0; s < 127; s++) begin
      book(1, s, 300 + s % 4, 40 + pick(200));
    end
    plan_free(1, ready_edge + 127, ROLE_RATE_FIRST, 0);
    plan_free(1, ready_edge + 129, ROLE_RATE_SECOND, 0);
    for (int s = 130; s < 230; s++) begin
      book(1, s, 300 + s % 4, 40 + pick(200));
    end

    // Single frames around slot 128
    book(0, 60, 0, 40);
    book(0, 126, 0, 50);
    book(0, 127, 0, 30);
    book(0, 129, 0, 45);
    book(0, 130, 0, 35);
    book(0, 200, 0, 80);
    book(2, 127, 0, 64);
    book(2, 128, 0, 64);
    book(2, 131, 0, 64);
    book(3, 128, 7, 64);
    book(3, 129, 0, 64);
    book(3, 131, 0, 64);
    book(3, 257, 1, 64);

    wait_edge(reset_high_edge + 100);
    access = new_access(0, 1'b1, 14'h0200, rate_word(1024, 2048, 150, 300));
    launch_access(access);
    wait (!port_busy);
    next_negedge();
    planned.delete();
    planned.push_back(ready_edge);
    planned.push_back(ready_edge + 3);
    foreach (planned[i]) begin
      if (planned[i] < access.first_edge || planned[i] > access.last_edge) begin
        fail($sformatf("idle start: %s window %0d to %0d misses slot %0d", access.describe(), access.first_edge,
                       access.last_edge, slot_of(planned[i])));
      end
    end
    $display("idle start: first access window slots %0d to %0d", slot_of(access.first_edge), slot_of(access.last_edge));

    if (slot_of(edge_count) > 127 - CROSSING - 8) begin
      fail($sformatf("idle start: second access raised at slot %0d, too late for slot 127", slot_of(edge_count)));
    end
    access = new_access(1, 1'b1, 14'h0200, rate_word(2560, 8192, 1000, 2000));
    launch_access(access);
    wait (!port_busy);
    next_negedge();
    planned.delete();
    planned.push_back(ready_edge + 127);
    planned.push_back(ready_edge + 129);
    strict[1] = 1;
    check_placement(1, access, planned, "idle start");
    strict[1] = 0;
    $display("idle start: group 1 write window slots %0d to %0d", slot_of(access.first_edge), slot_of(access.last_edge));

    // Credit from slot 127 (tick 7), one tick more than a refresh in slot 128 would leave
    book(1, 240, 0, int'(2560 * (tick_of(ready_edge + 240) - 7) / 256) - GAP_DEFAULT);
    book(1, 241, 0, 30);
    book(1, 243, 0, 30);

    // Meters that the pointer reaches at the chosen boundaries, and the distance meter
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 7; i++) begin
        meter = FIRST_BOUNDARY + i - 1;
        access_now(g, 1'b1, 14'(14'h0200 + meter), tight_rate());
        access_now(g, 1'b1, 14'(meter), state_word(300 * 256, 600 * 256));
      end
      access_now(g, 1'b1, 14'(14'h0200 + DISTANCE_METER), tight_rate());
      access_now(g, 1'b1, 14'(DISTANCE_METER), state_word(300 * 256, 600 * 256));
    end
    next_negedge();
    $display("idle start: set-up done at slot %0d", slot_of(edge_count));
    if (slot_of(edge_count) > PACE * FIRST_BOUNDARY - 16) begin
      fail($sformatf("idle start: set-up ran to slot %0d, past the first chosen boundary", slot_of(edge_count)));
    end

    // Frames at set distances from the refresh of the pointer's meter, and
    // chains on one meter at distances 1 to 7 over empty slots
    for (int i = 0; i < 7; i++) begin
      boundary = PACE * (FIRST_BOUNDARY + i);
      meter    = FIRST_BOUNDARY + i - 1;
      for (int g = 0; g < GROUPS; g++) begin
        distance = (i + g) % 7 + 1;
        kind     = (i + g) % 4;
        case (kind)
          0: begin
            book(g, boundary - 2, meter, 30 + pick(90));
            book(g, boundary - 1, meter, 30 + pick(90));
            book(g, boundary + distance, meter, 30 + pick(90));
            book(g, boundary + distance + 1, meter, 30 + pick(90));
          end
          1: begin
            book(g, boundary, meter, 30 + pick(90));
            book(g, boundary + 1 + distance, meter, 30 + pick(90));
          end
          2: begin
            book(g, boundary - 1, meter, 30 + pick(90));
            book(g, boundary, meter, 30 + pick(90));
            book(g, boundary + 1, meter, 30 + pick(90));
            book(g, boundary + 2 + distance, meter, 30 + pick(90));
          end
          default: begin
            book(g, boundary - 3, meter, 30 + pick(90));
            for (int k = -1; k < 3; k++) begin
              book(g, boundary + k, 200, 64);
            end
            book(g, boundary + 3 + distance, meter, 30 + pick(90));
          end
        endcase
        book(g, boundary + 40, DISTANCE_METER, 30 + pick(90));
        book(g, boundary + 40 + distance, DISTANCE_METER, 30 + pick(90));
        book(g, boundary + 40 + 2 * distance, DISTANCE_METER, 30 + pick(90));
        book(g, boundary + 40 + 2 * distance + 8 - distance, DISTANCE_METER, 30 + pick(90));
      end
    end
    wait_edge(ready_edge + PACE * (FIRST_BOUNDARY + 7));

    // Long idle, then every meter again from full buckets
    wait_edge(edge_count + 30000);
    next_negedge();
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 7; i++) begin
        booked[g][edge_count + 10 + 2 * i] = frame(FIRST_BOUNDARY + i - 1, 100 + pick(200));
      end
      booked[g][edge_count + 30] = frame(DISTANCE_METER, 200);
      booked[g][edge_count + 31] = frame(0, 64);
    end
    wait_edge(edge_count + 50);
    for (int g = 0; g < GROUPS; g++) begin
      access_now(g, 1'b0, 14'(FIRST_BOUNDARY - 1 + g), 64'h0);
      access_now(g, 1'b0, 14'(DISTANCE_METER), 64'h0);
      access_now(g, 1'b0, 14'h0000, 64'h0);
      access_now(g, 1'b0, 14'(14'h2000 + 16 * (g % 3) + pick(16)), 64'h0);
    end
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  realtime watchdog_ns;

  initial begin
    watchdog_ns = 1.2e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic power_up();
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    while (!clk_ready()) begin
      @(posedge clk);
    end
    repeat (2) @(posedge reg_clk);
  endtask

  initial begin
    #0.002;
    power_up();
    case (test_name)
      "paced_hold":    test_paced_hold();
      "sweep_window0": test_sweep_window('{127, 0, 1, 64});
      "sweep_window3": test_sweep_window('{123, 3, 67, 35});
      "idle_start":    test_idle_start();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    for (int g = 0; g < GROUPS; g++) begin
      traffic[g] = TRAFFIC_IDLE;
    end
    wait_edge(edge_count + 40);
    finish_run();
  end

  task automatic finish_run();
    int packets;
    int accesses;
    int ambiguous;
    int colors [4];
    packets   = 0;
    accesses  = 0;
    ambiguous = 0;
    colors    = '{0, 0, 0, 0};
    for (int g = 0; g < GROUPS; g++) begin
      group_check[g].flush();
      packets   += group_check[g].packets_checked;
      accesses  += group_check[g].accesses_checked + counter_check[g].accesses_checked;
      ambiguous += group_check[g].ambiguous_accesses;
      for (int c = 0; c < 4; c++) begin
        colors[c] += group_check[g].color_count[c];
      end
      if (group_check[g].accesses.size() != 0 || counter_check[g].accesses.size() != 0) begin
        fail($sformatf("group %0d: %0d register accesses left unchecked", g,
                       group_check[g].accesses.size() + counter_check[g].accesses.size()));
      end
    end
    $display("test %s seed %0d: %0d packets checked (green %0d, yellow %0d, red %0d), %0d accesses checked, %0d with two or more orders open, %0d edges",
             test_name, seed, packets, colors[0], colors[1], colors[2], accesses, ambiguous, edge_count);
    if (packets == 0) begin
      fail("no packet was checked");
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
