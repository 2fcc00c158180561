// =============================================================================
// meter_datapath.sv : credit, forwarding window, loop and result
// =============================================================================
module meter_datapath
  import meter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Operation in P1
  input  logic                   op_packet,
  input  logic                   op_state,
  input  logic                   op_state_write,
  input  logic                   op_state_ack,
  input  logic                   op_rate_read,
  input  logic [METER_BITS-1:0]  op_meter,
  input  logic [STAMP_BITS-1:0]  op_tick,
  input  logic                   packet_valid,
  input  logic [PORT_BITS-1:0]   packet_port,

  // Words in P2
  input  logic [63:0]            state_word,
  input  logic [63:0]            rate_word,
  input  logic [14:0]            wire_count,
  input  logic [47:0]            write_buckets,

  // State write-back
  output logic                   writeback_enable,
  output logic [METER_BITS-1:0]  writeback_meter,
  output logic [63:0]            writeback_data,

  // Memory words wanted in P2
  output logic                   word_enable,

  // Completions
  output logic                   state_ack,
  output logic                   state_read,
  output logic [63:0]            state_result,
  output logic                   rate_ack,

  // Result register
  output logic                   res_valid,
  output logic [1:0]             res_color,
  output logic [METER_BITS-1:0]  res_meter,
  output logic [PORT_BITS-1:0]   res_port,
  output logic [BYTES_BITS-1:0]  res_bytes
);

  // ---------------------------------------------------------------------------
  // Loop register and its copies
  // ---------------------------------------------------------------------------
  logic [BUCKET_BITS-1:0]         loop_tc;
  logic [BUCKET_BITS-1:0]         loop_tp;
  logic [STAMP_BITS-1:0]          loop_tick;
  logic [METER_BITS-1:0]          loop_meter;
  logic                           loop_state;
  logic                           loop_packet;
  logic                           loop_state_ack;
  logic                           loop_state_read;
  logic [1:0]                     loop_color;
  logic [PORT_BITS-1:0]           loop_port;
  logic [14:0]                    loop_bytes;

  logic [3:1][BUCKET_BITS-1:0]    history_tc;
  logic [3:1][BUCKET_BITS-1:0]    history_tp;
  logic [2:1]                     history_parity;
  logic [2:1][METER_BITS-1:0]     history_meter;
  logic [2:1]                     history_state;

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------
  // Each stage is clocked for the operation that it takes, from the valid bit
  // of the stage ahead. Fields that only packets use follow the packet bit.
  logic                           p2_packet;
  logic                           p2_state;
  logic                           p3_packet;
  logic                           p3_state;
  logic                           p4_packet;
  logic                           p4_state;
  logic                           p5_packet;
  logic                           p5_state;

  logic                           p1_port_clk;
  logic                           p2_clk;
  logic                           p2_port_clk;
  logic                           p3_clk;
  logic                           p3_port_clk;
  logic                           p4_clk;
  logic                           p4_port_clk;
  logic                           p5_clk;
  logic                           p5_port_clk;
  logic                           loop_clk;
  logic                           loop_port_clk;
  logic [3:1]                     history_clk;
  logic                           result_clk;

  clock_gate u_p1_port_gate (
    .clk         (clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_port_clk)
  );

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (op_state),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  clock_gate u_p2_port_gate (
    .clk         (clk),
    .enable      (op_packet),
    .test_enable (scan_en),
    .gated_clk   (p2_port_clk)
  );

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_state),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  clock_gate u_p3_port_gate (
    .clk         (clk),
    .enable      (p2_packet),
    .test_enable (scan_en),
    .gated_clk   (p3_port_clk)
  );

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_state),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  clock_gate u_p4_port_gate (
    .clk         (clk),
    .enable      (p3_packet),
    .test_enable (scan_en),
    .gated_clk   (p4_port_clk)
  );

  clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_state),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  clock_gate u_p5_port_gate (
    .clk         (clk),
    .enable      (p4_packet),
    .test_enable (scan_en),
    .gated_clk   (p5_port_clk)
  );

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (p5_state),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  clock_gate u_loop_port_gate (
    .clk         (clk),
    .enable      (p5_packet),
    .test_enable (scan_en),
    .gated_clk   (loop_port_clk)
  );

  // The window shifts an entry only behind a valid operation, and an entry
  // left stale carries a low valid bit, so it matches no meter.
  clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (loop_state),
    .test_enable (scan_en),
    .gated_clk   (history_clk[1])
  );

  clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (history_state[1]),
    .test_enable (scan_en),
    .gated_clk   (history_clk[2])
  );

  clock_gate u_history3_gate (
    .clk         (clk),
    .enable      (history_state[2]),
    .test_enable (scan_en),
    .gated_clk   (history_clk[3])
  );

  // Results are clocked with a packet, once after it and through reset, so
  // that they return to zero after every result.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (loop_packet | res_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ---------------------------------------------------------------------------
  // P1 and P2 registers
  // ---------------------------------------------------------------------------
  logic [PORT_BITS-1:0]           port_p1;
  logic                           p2_state_write;
  logic                           p2_state_ack;
  logic                           p2_rate_read;
  logic [METER_BITS-1:0]          p2_meter;
  logic [STAMP_BITS-1:0]          p2_tick;
  logic [PORT_BITS-1:0]           p2_port;

  always_ff @(posedge p1_port_clk) begin
    port_p1 <= packet_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_packet    <= 1'b0;
      p2_state     <= 1'b0;
      p2_state_ack <= 1'b0;
      p2_rate_read <= 1'b0;
    end else begin
      p2_packet    <= op_packet;
      p2_state     <= op_state;
      p2_state_ack <= op_state_ack;
      p2_rate_read <= op_rate_read;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_state_write <= op_state_write;
    p2_meter       <= op_meter;
    p2_tick        <= op_tick;
  end

  always_ff @(posedge p2_port_clk) begin
    p2_port <= port_p1;
  end

  assign rate_ack    = p2_rate_read;
  assign word_enable = op_state | op_rate_read;

  // ---------------------------------------------------------------------------
  // P3 elapsed time, partial products and burst limits
  // ---------------------------------------------------------------------------
  logic [STAMP_BITS-1:0]          elapsed;
  logic [CREDIT_BITS-1:0]         committed_credit;
  logic [CREDIT_BITS-1:0]         peak_credit;
  logic [15:0]                    committed_size;
  logic [15:0]                    peak_size;

  assign elapsed        = p2_tick - state_word[15:0];
  assign committed_size = rate_word[31:16];
  assign peak_size      = rate_word[15:0];

  credit_product u_committed_product (
    .clk     (p3_clk),
    .elapsed (elapsed),
    .rate    (rate_word[63:48]),
    .credit  (committed_credit)
  );

  credit_product u_peak_product (
    .clk     (p3_clk),
    .elapsed (elapsed),
    .rate    (rate_word[47:32]),
    .credit  (peak_credit)
  );

  logic                           p3_state_write;
  logic                           p3_state_ack;
  logic [METER_BITS-1:0]          p3_meter;
  logic [STAMP_BITS-1:0]          p3_tick;
  logic [PORT_BITS-1:0]           p3_port;
  logic [BUCKET_BITS-1:0]         p3_tc;
  logic [BUCKET_BITS-1:0]         p3_tp;
  logic [RATE_BITS-1:0]           p3_cir;
  logic [RATE_BITS-1:0]           p3_pir;
  logic [14:0]                    p3_committed_burst;
  logic [14:0]                    p3_peak_burst;
  logic [14:0]                    p3_bytes;
  logic [6:4]                     p3_hit;
  logic [6:4]                     p3_newer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_packet    <= 1'b0;
      p3_state     <= 1'b0;
      p3_state_ack <= 1'b0;
    end else begin
      p3_packet    <= p2_packet;
      p3_state     <= p2_state;
      p3_state_ack <= p2_state_ack;
    end
  end

  // Operations four to six ahead sit in the loop register and its first two
  // copies now, and one copy further on when P4 uses them. Operations other
  // than packets carry zero bytes, so the same datapath credits them without
  // a debit.
  always_ff @(posedge p3_port_clk) begin
    p3_port <= p2_port;
  end

  always_ff @(posedge p3_clk) begin
    p3_state_write     <= p2_state_write;
    p3_meter           <= p2_meter;
    p3_tick            <= p2_tick;
    p3_tc              <= state_word[63:40];
    p3_tp              <= state_word[39:16];
    p3_cir             <= rate_word[63:48];
    p3_pir             <= rate_word[47:32];
    p3_committed_burst <= (committed_size > 16'(BURST_MAX)) ? 15'(BURST_MAX) : committed_size[14:0];
    p3_peak_burst      <= (peak_size > 16'(BURST_MAX)) ? 15'(BURST_MAX) : peak_size[14:0];
    p3_bytes           <= p2_packet ? wire_count : 15'd0;
    p3_hit[4]          <= loop_state & (loop_meter == p2_meter);
    p3_hit[5]          <= history_state[1] & (history_meter[1] == p2_meter);
    p3_hit[6]          <= history_state[2] & (history_meter[2] == p2_meter);
    p3_newer[4]        <= loop_tick[0] ^ p2_tick[0];
    p3_newer[5]        <= history_parity[1] ^ p2_tick[0];
    p3_newer[6]        <= history_parity[2] ^ p2_tick[0];
  end

  // ---------------------------------------------------------------------------
  // P4 products, youngest match among four to six ahead, burst operands
  // ---------------------------------------------------------------------------
  logic [BUCKET_BITS-1:0]         source_tc;
  logic [BUCKET_BITS-1:0]         source_tp;
  logic                           forwarded;
  logic                           forwarded_newer;
  logic [CREDIT_BITS-1:0]         source_committed_credit;
  logic [CREDIT_BITS-1:0]         source_peak_credit;

  always_comb begin
    forwarded = 1'b1;
    if (p3_hit[4]) begin
      source_tc       = history_tc[1];
      source_tp       = history_tp[1];
      forwarded_newer = p3_newer[4];
    end else if (p3_hit[5]) begin
      source_tc       = history_tc[2];
      source_tp       = history_tp[2];
      forwarded_newer = p3_newer[5];
    end else if (p3_hit[6]) begin
      source_tc       = history_tc[3];
      source_tp       = history_tp[3];
      forwarded_newer = p3_newer[6];
    end else begin
      source_tc       = p3_tc;
      source_tp       = p3_tp;
      forwarded       = 1'b0;
      forwarded_newer = 1'b0;
    end
  end

  // A forwarded word is at most one tick old, so its credit is 0 or the rate.
  always_comb begin
    if (!forwarded) begin
      source_committed_credit = committed_credit;
      source_peak_credit      = peak_credit;
    end else if (forwarded_newer) begin
      source_committed_credit = {8'd0, p3_cir};
      source_peak_credit      = {8'd0, p3_pir};
    end else begin
      source_committed_credit = '0;
      source_peak_credit      = '0;
    end
  end

  logic                           p4_state_write;
  logic                           p4_state_ack;
  logic [METER_BITS-1:0]          p4_meter;
  logic [STAMP_BITS-1:0]          p4_tick;
  logic [PORT_BITS-1:0]           p4_port;
  logic [BUCKET_BITS-1:0]         p4_tc;
  logic [BUCKET_BITS-1:0]         p4_tp;
  logic [CREDIT_BITS-1:0]         p4_committed_credit;
  logic [CREDIT_BITS-1:0]         p4_peak_credit;
  logic [RATE_BITS-1:0]           p4_cir;
  logic [RATE_BITS-1:0]           p4_pir;
  logic [14:0]                    p4_committed_burst;
  logic [14:0]                    p4_peak_burst;
  logic [15:0]                    p4_committed_less_bytes;
  logic [15:0]                    p4_peak_less_bytes;
  logic                           p4_committed_covers;
  logic                           p4_peak_covers;
  logic [14:0]                    p4_bytes;
  logic                           p4_hit;
  logic                           p4_newer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_packet    <= 1'b0;
      p4_state     <= 1'b0;
      p4_state_ack <= 1'b0;
    end else begin
      p4_packet    <= p3_packet;
      p4_state     <= p3_state;
      p4_state_ack <= p3_state_ack;
    end
  end

  always_ff @(posedge p4_port_clk) begin
    p4_port <= p3_port;
  end

  always_ff @(posedge p4_clk) begin
    p4_state_write          <= p3_state_write;
    p4_meter                <= p3_meter;
    p4_tick                 <= p3_tick;
    p4_tc                   <= source_tc;
    p4_tp                   <= source_tp;
    p4_committed_credit     <= source_committed_credit;
    p4_peak_credit          <= source_peak_credit;
    p4_cir                  <= p3_cir;
    p4_pir                  <= p3_pir;
    p4_committed_burst      <= p3_committed_burst;
    p4_peak_burst           <= p3_peak_burst;
    p4_committed_less_bytes <= {1'b0, p3_committed_burst} - {1'b0, p3_bytes};
    p4_peak_less_bytes      <= {1'b0, p3_peak_burst} - {1'b0, p3_bytes};
    p4_committed_covers     <= p3_committed_burst >= p3_bytes;
    p4_peak_covers          <= p3_peak_burst >= p3_bytes;
    p4_bytes                <= p3_bytes;
    p4_hit                  <= loop_state & (loop_meter == p3_meter);
    p4_newer                <= loop_tick[0] ^ p3_tick[0];
  end

  // ---------------------------------------------------------------------------
  // P5 path S: three ahead or the P4 choice, full credit and debit
  // ---------------------------------------------------------------------------
  logic [BUCKET_BITS-1:0]         third_tc;
  logic [BUCKET_BITS-1:0]         third_tp;
  logic [CREDIT_BITS-1:0]         third_committed_credit;
  logic [CREDIT_BITS-1:0]         third_peak_credit;

  always_comb begin
    if (!p4_hit) begin
      third_tc               = p4_tc;
      third_tp               = p4_tp;
      third_committed_credit = p4_committed_credit;
      third_peak_credit      = p4_peak_credit;
    end else if (p4_newer) begin
      third_tc               = history_tc[1];
      third_tp               = history_tp[1];
      third_committed_credit = {8'd0, p4_cir};
      third_peak_credit      = {8'd0, p4_pir};
    end else begin
      third_tc               = history_tc[1];
      third_tp               = history_tp[1];
      third_committed_credit = '0;
      third_peak_credit      = '0;
    end
  end

  logic                           full_peak_conform;
  logic                           full_committed_conform;
  logic                           full_committed_debit;
  logic [BUCKET_BITS-1:0]         full_tc;
  logic [BUCKET_BITS-1:0]         full_tp;

  bucket_credit u_peak_full (
    .bucket           (third_tp),
    .credit           (third_peak_credit),
    .burst            (p4_peak_burst),
    .bytes            (p4_bytes),
    .burst_less_bytes (p4_peak_less_bytes),
    .burst_covers     (p4_peak_covers),
    .debit            (full_peak_conform),
    .conform          (full_peak_conform),
    .next_bucket      (full_tp)
  );

  assign full_committed_debit = full_peak_conform & full_committed_conform;

  bucket_credit u_committed_full (
    .bucket           (third_tc),
    .credit           (third_committed_credit),
    .burst            (p4_committed_burst),
    .bytes            (p4_bytes),
    .burst_less_bytes (p4_committed_less_bytes),
    .burst_covers     (p4_committed_covers),
    .debit            (full_committed_debit),
    .conform          (full_committed_conform),
    .next_bucket      (full_tc)
  );

  // ---------------------------------------------------------------------------
  // P5 operands of paths F1 and F2
  // ---------------------------------------------------------------------------
  logic                           p5_state_write;
  logic                           p5_state_ack;
  logic [METER_BITS-1:0]          p5_meter;
  logic [STAMP_BITS-1:0]          p5_tick;
  logic [PORT_BITS-1:0]           p5_port;
  logic [14:0]                    p5_bytes;

  logic                           near_hit;
  logic                           far_hit;
  logic                           near_newer;
  logic                           far_newer;
  logic [RATE_BITS-1:0]           near_committed_credit;
  logic [RATE_BITS-1:0]           near_peak_credit;
  logic [RATE_BITS-1:0]           far_committed_credit;
  logic [RATE_BITS-1:0]           far_peak_credit;
  logic [BUCKET_BITS-1:0]         bytes_scaled;
  logic [BUCKET_BITS-1:0]         committed_scaled;
  logic [BUCKET_BITS-1:0]         peak_scaled;

  assign near_hit              = p5_state & (p5_meter == p4_meter);
  assign far_hit               = loop_state & (loop_meter == p4_meter);
  assign near_newer            = p5_tick[0] ^ p4_tick[0];
  assign far_newer             = loop_tick[0] ^ p4_tick[0];
  assign near_committed_credit = near_newer ? p4_cir : '0;
  assign near_peak_credit      = near_newer ? p4_pir : '0;
  assign far_committed_credit  = far_newer ? p4_cir : '0;
  assign far_peak_credit       = far_newer ? p4_pir : '0;
  assign bytes_scaled          = {1'b0, p4_bytes, 8'd0};
  assign committed_scaled      = {1'b0, p4_committed_burst, 8'd0};
  assign peak_scaled           = {1'b0, p4_peak_burst, 8'd0};

  logic [BUCKET_BITS-1:0]         p5_full_tc;
  logic [BUCKET_BITS-1:0]         p5_full_tp;
  logic [1:0]                     p5_full_color;
  logic                           p5_select_near;
  logic                           p5_select_far;

  logic [RATE_BITS-1:0]           p5_near_committed_credit;
  logic [BUCKET_BITS-1:0]         p5_near_committed_less_bytes;
  logic [BUCKET_BITS-1:0]         p5_near_committed_saturation;
  logic [BUCKET_BITS-1:0]         p5_near_committed_threshold;
  logic [RATE_BITS-1:0]           p5_near_peak_credit;
  logic [BUCKET_BITS-1:0]         p5_near_peak_less_bytes;
  logic [BUCKET_BITS-1:0]         p5_near_peak_saturation;
  logic [BUCKET_BITS-1:0]         p5_near_peak_threshold;
  logic [RATE_BITS-1:0]           p5_far_committed_credit;
  logic [BUCKET_BITS-1:0]         p5_far_committed_less_bytes;
  logic [BUCKET_BITS-1:0]         p5_far_committed_saturation;
  logic [BUCKET_BITS-1:0]         p5_far_committed_threshold;
  logic [RATE_BITS-1:0]           p5_far_peak_credit;
  logic [BUCKET_BITS-1:0]         p5_far_peak_less_bytes;
  logic [BUCKET_BITS-1:0]         p5_far_peak_saturation;
  logic [BUCKET_BITS-1:0]         p5_far_peak_threshold;
  logic [14:0]                    p5_committed_burst;
  logic [14:0]                    p5_peak_burst;
  logic [15:0]                    p5_committed_less_bytes;
  logic [15:0]                    p5_peak_less_bytes;
  logic                           p5_committed_covers;
  logic                           p5_peak_covers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_packet    <= 1'b0;
      p5_state     <= 1'b0;
      p5_state_ack <= 1'b0;
    end else begin
      p5_packet    <= p4_packet;
      p5_state     <= p4_state;
      p5_state_ack <= p4_state_ack;
    end
  end

  // The conformance thresholds and the cover flags are registers of their own,
  // so the overdraw rule of revision A1 changes only these operands.
  always_ff @(posedge p5_port_clk) begin
    p5_port  <= p4_port;
    p5_bytes <= p4_bytes;
  end

  always_ff @(posedge p5_clk) begin
    p5_state_write               <= p4_state_write;
    p5_meter                     <= p4_meter;
    p5_tick                      <= p4_tick;
    p5_full_tc                   <= p4_state_write ? write_buckets[47:24] : full_tc;
    p5_full_tp                   <= p4_state_write ? write_buckets[23:0] : full_tp;
    p5_full_color                <= !full_peak_conform ? COLOR_RED : !full_committed_conform ? COLOR_YELLOW : COLOR_GREEN;
    p5_select_near               <= !p4_state_write & near_hit;
    p5_select_far                <= !p4_state_write & !near_hit & far_hit;
    p5_near_committed_credit     <= near_committed_credit;
    p5_near_committed_less_bytes <= {8'd0, near_committed_credit} - bytes_scaled;
    p5_near_committed_saturation <= committed_scaled - {8'd0, near_committed_credit};
    p5_near_committed_threshold  <= bytes_scaled - {8'd0, near_committed_credit};
    p5_near_peak_credit          <= near_peak_credit;
    p5_near_peak_less_bytes      <= {8'd0, near_peak_credit} - bytes_scaled;
    p5_near_peak_saturation      <= peak_scaled - {8'd0, near_peak_credit};
    p5_near_peak_threshold       <= bytes_scaled - {8'd0, near_peak_credit};
    p5_far_committed_credit      <= far_committed_credit;
    p5_far_committed_less_bytes  <= {8'd0, far_committed_credit} - bytes_scaled;
    p5_far_committed_saturation  <= committed_scaled - {8'd0, far_committed_credit};
    p5_far_committed_threshold   <= bytes_scaled - {8'd0, far_committed_credit};
    p5_far_peak_credit           <= far_peak_credit;
    p5_far_peak_less_bytes       <= {8'd0, far_peak_credit} - bytes_scaled;
    p5_far_peak_saturation       <= peak_scaled - {8'd0, far_peak_credit};
    p5_far_peak_threshold        <= bytes_scaled - {8'd0, far_peak_credit};
    p5_committed_burst           <= p4_committed_burst;
    p5_peak_burst                <= p4_peak_burst;
    p5_committed_less_bytes      <= p4_committed_less_bytes;
    p5_peak_less_bytes           <= p4_peak_less_bytes;
    p5_committed_covers          <= p4_committed_covers;
    p5_peak_covers               <= p4_peak_covers;
  end

  // ---------------------------------------------------------------------------
  // P6 loop: F1 from the loop register, F2 from its copy, else path S
  // ---------------------------------------------------------------------------
  logic                           near_peak_conform;
  logic                           near_committed_conform;
  logic                           near_committed_debit;
  logic [BUCKET_BITS-1:0]         near_tc;
  logic [BUCKET_BITS-1:0]         near_tp;
  logic                           far_peak_conform;
  logic                           far_committed_conform;
  logic                           far_committed_debit;
  logic [BUCKET_BITS-1:0]         far_tc;
  logic [BUCKET_BITS-1:0]         far_tp;

  bucket_lookahead u_peak_near (
    .bucket               (loop_tp),
    .credit               (p5_near_peak_credit),
    .credit_less_bytes    (p5_near_peak_less_bytes),
    .saturation_threshold (p5_near_peak_saturation),
    .conform_threshold    (p5_near_peak_threshold),
    .burst                (p5_peak_burst),
    .burst_less_bytes     (p5_peak_less_bytes),
    .burst_covers         (p5_peak_covers),
    .debit                (near_peak_conform),
    .conform              (near_peak_conform),
    .next_bucket          (near_tp)
  );

  assign near_committed_debit = near_peak_conform & near_committed_conform;

  bucket_lookahead u_committed_near (
    .bucket               (loop_tc),
    .credit               (p5_near_committed_credit),
    .credit_less_bytes    (p5_near_committed_less_bytes),
    .saturation_threshold (p5_near_committed_saturation),
    .conform_threshold    (p5_near_committed_threshold),
    .burst                (p5_committed_burst),
    .burst_less_bytes     (p5_committed_less_bytes),
    .burst_covers         (p5_committed_covers),
    .debit                (near_committed_debit),
    .conform              (near_committed_conform),
    .next_bucket          (near_tc)
  );

  bucket_lookahead u_peak_far (
    .bucket               (history_tp[1]),
    .credit               (p5_far_peak_credit),
    .credit_less_bytes    (p5_far_peak_less_bytes),
    .saturation_threshold (p5_far_peak_saturation),
    .conform_threshold    (p5_far_peak_threshold),
    .burst                (p5_peak_burst),
    .burst_less_bytes     (p5_peak_less_bytes),
    .burst_covers         (p5_peak_covers),
    .debit                (far_peak_conform),
    .conform              (far_peak_conform),
    .next_bucket          (far_tp)
  );

  assign far_committed_debit = far_peak_conform & far_committed_conform;

  bucket_lookahead u_committed_far (
    .bucket               (history_tc[1]),
    .credit               (p5_far_committed_credit),
    .credit_less_bytes    (p5_far_committed_less_bytes),
    .saturation_threshold (p5_far_committed_saturation),
    .conform_threshold    (p5_far_committed_threshold),
    .burst                (p5_committed_burst),
    .burst_less_bytes     (p5_committed_less_bytes),
    .burst_covers         (p5_committed_covers),
    .debit                (far_committed_debit),
    .conform              (far_committed_conform),
    .next_bucket          (far_tc)
  );

  logic [BUCKET_BITS-1:0]         next_tc;
  logic [BUCKET_BITS-1:0]         next_tp;
  logic [1:0]                     next_color;

  always_comb begin
    if (p5_select_near) begin
      next_tc    = near_tc;
      next_tp    = near_tp;
      next_color = !near_peak_conform ? COLOR_RED : !near_committed_conform ? COLOR_YELLOW : COLOR_GREEN;
    end else if (p5_select_far) begin
      next_tc    = far_tc;
      next_tp    = far_tp;
      next_color = !far_peak_conform ? COLOR_RED : !far_committed_conform ? COLOR_YELLOW : COLOR_GREEN;
    end else begin
      next_tc    = p5_full_tc;
      next_tp    = p5_full_tp;
      next_color = p5_full_color;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_state     <= 1'b0;
      loop_packet    <= 1'b0;
      loop_state_ack <= 1'b0;
    end else begin
      loop_state     <= p5_state;
      loop_packet    <= p5_packet;
      loop_state_ack <= p5_state_ack;
    end
  end

  always_ff @(posedge loop_clk) begin
    loop_tc         <= next_tc;
    loop_tp         <= next_tp;
    loop_tick       <= p5_tick;
    loop_meter      <= p5_meter;
    loop_state_read <= !p5_state_write;
  end

  always_ff @(posedge loop_port_clk) begin
    loop_color <= next_color;
    loop_port  <= p5_port;
    loop_bytes <= p5_bytes;
  end

  // ---------------------------------------------------------------------------
  // Forwarding window
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_state <= '0;
    end else begin
      history_state <= {history_state[1], loop_state};
    end
  end

  always_ff @(posedge history_clk[1]) begin
    history_tc[1]     <= loop_tc;
    history_tp[1]     <= loop_tp;
    history_parity[1] <= loop_tick[0];
    history_meter[1]  <= loop_meter;
  end

  always_ff @(posedge history_clk[2]) begin
    history_tc[2]     <= history_tc[1];
    history_tp[2]     <= history_tp[1];
    history_parity[2] <= history_parity[1];
    history_meter[2]  <= history_meter[1];
  end

  always_ff @(posedge history_clk[3]) begin
    history_tc[3] <= history_tc[2];
    history_tp[3] <= history_tp[2];
  end

  // ---------------------------------------------------------------------------
  // P7 write-back and result register
  // ---------------------------------------------------------------------------
  assign writeback_enable = loop_state;
  assign writeback_meter  = loop_meter;
  assign writeback_data   = {loop_tc, loop_tp, loop_tick};
  assign state_ack        = loop_state_ack;
  assign state_read       = loop_state_read;
  assign state_result     = writeback_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= loop_packet;
    end
  end

  always_ff @(posedge result_clk) begin
    res_color <= loop_packet ? loop_color : '0;
    res_meter <= loop_packet ? loop_meter : '0;
    res_port  <= loop_packet ? loop_port : '0;
    res_bytes <= loop_packet ? {1'b0, loop_bytes} : '0;
  end

endmodule
