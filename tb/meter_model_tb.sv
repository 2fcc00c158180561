// =============================================================================
// meter_model_tb.sv : hand-worked cases of the reference model
// =============================================================================
module meter_model_tb;
  import meter_model_pkg::*;

  int failures = 0;
  int checks   = 0;

  task automatic expect_value(string name, longint observed, longint expected);
    checks++;
    if (observed != expected) begin
      failures++;
      $display("BENCH FAIL %s: observed %0d expected %0d", name, observed, expected);
    end
  endtask

  function automatic bit [255:0] header_with(int offset_a, bit [15:0] type_a,
                                             int offset_b, bit [15:0] type_b,
                                             int offset_c, bit [15:0] type_c);
    bit [255:0] header;
    header = {32{8'h5A}};
    if (offset_a >= 0) begin
      header[8*offset_a +: 8]     = type_a[15:8];
      header[8*offset_a + 8 +: 8] = type_a[7:0];
    end
    if (offset_b >= 0) begin
      header[8*offset_b +: 8]     = type_b[15:8];
      header[8*offset_b + 8 +: 8] = type_b[7:0];
    end
    if (offset_c >= 0) begin
      header[8*offset_c +: 8]     = type_c[15:8];
      header[8*offset_c + 8 +: 8] = type_c[7:0];
    end
    return header;
  endfunction

  task automatic run_ticks(partition_model model, int ticks);
    repeat (ticks * model.tick_cycles) begin
      model.end_cycle();
    end
  endtask

  initial begin
    partition_model model;
    bit [255:0]     plain;
    bit [255:0]     single_tag;
    bit [255:0]     double_tag_session;
    bit [255:0]     session;
    bit [255:0]     discovery;
    bit [255:0]     tag_session;
    bit [1:0]       color;
    int             bytes;
    bit [63:0]      word;

    // Wire bytes
    plain              = header_with(12, 16'h0800, -1, 0, -1, 0);
    single_tag             = header_with(12, 16'h8100, 16, 16'h0800, -1, 0);
    double_tag_session = header_with(12, 16'h88A8, 16, 16'h8100, 20, 16'h8864);
    session            = header_with(12, 16'h8864, -1, 0, -1, 0);
    discovery          = header_with(12, 16'h8863, -1, 0, -1, 0);
    tag_session        = header_with(12, 16'h8100, 16, 16'h8864, -1, 0);

    expect_value("plain keep",               wire_bytes(64, plain, 20, 0, 0), 84);
    expect_value("plain push push",          wire_bytes(64, plain, 20, PUSH, PUSH), 96);
    expect_value("plain pop pop",            wire_bytes(64, plain, 20, POP, POP), 84);
    expect_value("single_tag pop",               wire_bytes(68, single_tag, 20, POP, 0), 84);
    expect_value("tag beyond length",        wire_bytes(15, single_tag, 20, POP, 0), 35);
    expect_value("tag at length 16",         wire_bytes(16, single_tag, 0, POP, 0), 12);
    expect_value("QinQ session pop pop",     wire_bytes(64, double_tag_session, 20, POP, POP), 72);
    expect_value("QinQ session too short",   wire_bytes(29, double_tag_session, 20, POP, POP), 45);
    expect_value("QinQ session at 30",       wire_bytes(30, double_tag_session, 20, POP, POP), 38);
    expect_value("session pop at 22",        wire_bytes(22, session, 20, 0, POP), 34);
    expect_value("session pop at 21",        wire_bytes(21, session, 20, 0, POP), 41);
    expect_value("discovery pop",            wire_bytes(60, discovery, 20, 0, POP), 80);
    expect_value("tag then session",         wire_bytes(26, tag_session, 20, 0, POP), 38);
    expect_value("tag then session 25",      wire_bytes(25, tag_session, 20, 0, POP), 45);
    expect_value("keep code 3",              wire_bytes(64, single_tag, 20, 3, 3), 84);
    expect_value("empty frame",              wire_bytes(0, plain, 0, POP, POP), 0);
    expect_value("largest count",            wire_bytes(16383, plain, 63, PUSH, PUSH), 16458);

    // Address decode
    expect_value("kind 0x2030", register_kind(16'h2030), KIND_COUNTER_RESERVED);
    expect_value("kind 0x2040", register_kind(16'h2040), KIND_COUNTER_RESERVED);
    expect_value("kind 0x202F", register_kind(16'h202F), KIND_COUNTER);
    expect_value("kind 0x0411", register_kind(16'h0411), KIND_PARTITION_RESERVED);
    expect_value("kind 0x1000", register_kind(16'h1000), KIND_PARTITION_RESERVED);
    expect_value("kind 0x41FF", register_kind(16'h41FF), KIND_STATE);
    expect_value("kind 0xC3FF", register_kind(16'hC3FF), KIND_RATE);

    // Tick divider at reset
    model = new();
    repeat (15) model.end_cycle();
    expect_value("tick after 15 cycles", model.tick, 0);
    model.end_cycle();
    expect_value("tick after 16 cycles", model.tick, 1);

    // Credit and yellow at 1 byte per tick
    model = new();
    model.port_write(0, 64'h0);
    model.rate_store(5, {16'd256, 16'd512, 16'd100, 16'd1000});
    run_ticks(model, 10);
    model.packet(5, 0, 15, plain, color, bytes);
    expect_value("yellow color", color, YELLOW);
    expect_value("yellow bytes", bytes, 15);
    word = model.state_read(5);
    expect_value("yellow tc", signed_bucket(word[63:40]), 2560);
    expect_value("yellow tp", signed_bucket(word[39:16]), 1280);
    expect_value("yellow ts", word[15:0], 10);

    // Burst below the frame gives red
    model = new();
    model.port_write(0, 64'h0);
    model.rate_store(7, {16'd0, 16'd51200, 16'd0, 16'd1000});
    model.state_write(7, {24'd0, 24'd256000, 16'hFFFF});
    run_ticks(model, 1);
    model.packet(7, 0, 1100, plain, color, bytes);
    expect_value("small burst color", color, RED);
    word = model.state_read(7);
    expect_value("small burst tp", signed_bucket(word[39:16]), 256000);

    // Red keeps the credited bucket
    model = new();
    model.port_write(0, 64'h0);
    model.rate_store(9, {16'd0, 16'd12800, 16'd0, 16'd1000});
    model.state_write(9, {24'd0, 24'd25600, 16'h0});
    run_ticks(model, 1);
    model.packet(9, 0, 200, plain, color, bytes);
    expect_value("red color", color, RED);
    word = model.state_read(9);
    expect_value("red tp", signed_bucket(word[39:16]), 38400);

    // Burst field above 32767
    model = new();
    model.rate_store(11, {16'd65535, 16'd65535, 16'd40000, 16'd65535});
    run_ticks(model, 200);
    word = model.state_read(11);
    expect_value("burst clamp tc", signed_bucket(word[63:40]), 8388352);
    expect_value("burst clamp tp", signed_bucket(word[39:16]), 8388352);

    // Refill from the deepest bucket at the largest rate
    model = new();
    model.control_write(8);
    model.rate_store(13, {16'd65535, 16'd65535, 16'd32767, 16'd32767});
    model.state_write(13, {24'hBFB600, 24'h800000, 16'h0});
    run_ticks(model, 100);
    word = model.state_read(13);
    expect_value("refill tc at 100", signed_bucket(word[63:40]), 2340252);
    expect_value("refill tp at 100", signed_bucket(word[39:16]), -1835108);
    model.state_write(13, {24'hBFB600, 24'h800000, 16'h0});
    run_ticks(model, 300);
    word = model.state_read(13);
    expect_value("refill tc at 300", signed_bucket(word[63:40]), 8388352);
    expect_value("refill tp at 300", signed_bucket(word[39:16]), 8388352);
    expect_value("refill ts", word[15:0], 400);

    // Tick length clamp
    model = new();
    model.control_write(0);
    expect_value("tick 0", model.peek(16'h0410), 8);
    model.control_write(4);
    expect_value("tick 4", model.peek(16'h0410), 8);
    model.control_write(8);
    expect_value("tick 8", model.peek(16'h0410), 8);
    model.control_write(256);
    expect_value("tick 256", model.peek(16'h0410), 256);
    model.control_write(511);
    expect_value("tick 511", model.peek(16'h0410), 256);

    // Whole accesses through the register map
    model = new();
    void'(model.access(1'b1, 16'h0205, 64'h1111_2222_9C40_0064));
    expect_value("rate read back", model.access(1'b0, 16'h0205, 0), 64'h1111_2222_9C40_0064);
    void'(model.access(1'b1, 16'h0403, 64'hFFFF_FFFF_FFFF_FFFF));
    expect_value("port other bits", model.access(1'b0, 16'h0403, 0), 64'h333F);
    void'(model.access(1'b1, 16'h0410, 64'd4));
    expect_value("control 4", model.access(1'b0, 16'h0410, 0), 8);
    void'(model.access(1'b1, 16'h0411, 64'd1));
    expect_value("length reserved", model.access(1'b0, 16'h0411, 0), 0);
    expect_value("status reserved", model.access(1'b0, 16'h0412, 0), 0);
    void'(model.access(1'b1, 16'h0005, {24'd5120, 24'd2560, 16'hABCD}));
    expect_value("state write ts", model.access(1'b0, 16'h0005, 0), {24'd5120, 24'd2560, 16'h0000});

    // Counters
    begin
      counter_model counters;
      counters = new();
      counters.add(GREEN, 3, 100);
      counters.add(GREEN, 3, 50);
      counters.add(RED, 15, 7);
      expect_value("counter sum", counters.access(1'b0, 16'h2003), 150);
      expect_value("counter red 15", counters.access(1'b0, 16'h202F), 7);
      void'(counters.access(1'b1, 16'h2003));
      expect_value("counter cleared", counters.access(1'b0, 16'h2003), 0);
      expect_value("counter color 3", counters.access(1'b0, 16'h2033), 0);
      expect_value("counter high word", counters.access(1'b0, 16'h2043), 0);
    end

    if (failures == 0) begin
      $display("model cases %0d", checks);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d of %0d model cases", failures, checks);
    end
    $finish;
  end

endmodule
