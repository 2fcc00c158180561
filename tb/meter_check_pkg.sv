// =============================================================================
// meter_check_pkg.sv : result and register checkers of the testbench
// =============================================================================
package meter_check_pkg;
  import meter_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  localparam int PRINT_LIMIT     = 60;
  localparam int HYPOTHESIS_LIMIT = 64;
  localparam int RESULT_LATENCY  = 9;

  int failure_count = 0;
  bit verbose       = 0;

  function automatic void fail(string text);
    failure_count++;
    if (failure_count <= PRINT_LIMIT) begin
      $display("BENCH FAIL %s", text);
    end
  endfunction

  function automatic string color_name(bit [1:0] color);
    case (color)
      GREEN:   return "green";
      YELLOW:  return "yellow";
      RED:     return "red";
      default: return "color3";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // One clk edge of one group
  // ---------------------------------------------------------------------------
  class cycle_record;
    longint     edge_index;
    bit         descriptor;
    bit         blocked;
    bit         restart;
    bit [8:0]   meter;
    bit [3:0]   port;
    bit [13:0]  length;
    bit [255:0] header;
    bit         observed;
    bit [1:0]   color;
    bit [15:0]  bytes;
  endclass

  // ---------------------------------------------------------------------------
  // One register transfer
  // ---------------------------------------------------------------------------
  class register_access;
    int         number;
    int         group;
    bit         write;
    bit [15:0]  address;
    bit [63:0]  wdata;
    bit         quiet;
    realtime    request_time;
    realtime    acknowledge_time;
    bit         requested;
    bit         acknowledged;
    bit         abandoned;
    int         acknowledge_count;
    longint     first_edge = -1;
    longint     last_edge  = -1;
    bit [63:0]  rdata;

    function string describe();
      return $sformatf("access %0d (%s group %0d address 0x%04h data 0x%016h)", number,
                       write ? "write" : "read", group, address, wdata);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Partition results and accesses of one group
  // ---------------------------------------------------------------------------
  typedef struct {
    longint    committed;
    longint    peak;
    longint    stamp;
    bit [63:0] rate;
  } meter_word_t;

  // Each meter keeps the set of words that the orders of accesses seen so
  // far allow. STATE and RATE accesses touch one meter, so the sets of
  // different meters are independent. Ports and the tick divider are kept
  // once. A PORT write is placed by the observed wire bytes, and a CONTROL
  // write must leave one tick sequence.
  class group_checker;
    int              group;
    meter_word_t     candidates[MODEL_METERS][$];
    partition_model  scratch;
    cycle_record     records[$];
    register_access  accesses[$];
    int              packets_checked;
    int              accesses_checked;
    int              ambiguous_accesses;
    int              widest_set;
    int              color_count[4];
    bit              trial;
    bit              trial_failed;
    string           trial_detail;

    function new(int group_index);
      group   = group_index;
      scratch = new();
      restart_model();
      widest_set = 1;
    endfunction

    function void restart_model();
      meter_word_t zero;
      zero = '{0, 0, 0, 0};
      scratch.clear();
      for (int m = 0; m < MODEL_METERS; m++) begin
        candidates[m].delete();
        candidates[m].push_back(zero);
      end
    endfunction

    function void clk_reset(longint first_low_edge);
      foreach (records[i]) begin
        if (records[i].edge_index >= first_low_edge - 5) begin
          records[i].descriptor = 0;
          records[i].blocked    = 1;
        end
      end
      foreach (accesses[i]) begin
        if (accesses[i].last_edge < 0) begin
          accesses[i].first_edge = -1;
        end
      end
    endfunction

    function void clk_restart(longint first_ready_edge);
      foreach (accesses[i]) begin
        if (accesses[i].last_edge < 0 && accesses[i].first_edge < 0) begin
          accesses[i].first_edge = first_ready_edge;
        end
      end
    endfunction

    // Advance as far as results and closed windows allow
    function void consume(longint current_edge);
      cycle_record    head;
      register_access access;
      while (records.size() > 0) begin
        head = records[0];
        if (current_edge < head.edge_index + RESULT_LATENCY) begin
          return;
        end
        if (accesses.size() > 0) begin
          access = accesses[0];
          if (access.first_edge >= 0 && access.first_edge <= head.edge_index) begin
            if (access.last_edge < 0 || current_edge < access.last_edge + RESULT_LATENCY) begin
              return;
            end
            process_window(access);
            void'(accesses.pop_front());
            continue;
          end
        end
        process_single(head);
        void'(records.pop_front());
      end
    endfunction

    function void flush();
      consume(64'h3FFF_FFFF_FFFF_FFFF);
    endfunction

    function void note(string text);
      if (trial) begin
        if (!trial_failed) begin
          trial_detail = text;
        end
        trial_failed = 1;
      end
      else begin
        fail(text);
      end
    endfunction

    function string mismatch_text(cycle_record record, bit [1:0] color, int bytes);
      return $sformatf("group %0d result of edge %0d (meter %0d port %0d length %0d): observed %s %0d bytes, model %s %0d bytes",
                       group, record.edge_index, record.meter, record.port, record.length,
                       color_name(record.color), record.bytes, color_name(color), bytes);
    endfunction

    function void load(int meter, meter_word_t word);
      scratch.committed[meter] = word.committed;
      scratch.peak[meter]      = word.peak;
      scratch.stamp[meter]     = word.stamp;
      scratch.rate[meter]      = word.rate;
    endfunction

    function meter_word_t unload(int meter);
      meter_word_t word;
      word.committed = scratch.committed[meter];
      word.peak      = scratch.peak[meter];
      word.stamp     = scratch.stamp[meter];
      word.rate      = scratch.rate[meter];
      return word;
    endfunction

    // The stamp is never seen where every bucket is full or has no rate
    function bit same_word(meter_word_t a, meter_word_t b);
      bit committed_still;
      bit peak_still;
      if (a.committed != b.committed || a.peak != b.peak || a.rate != b.rate) begin
        return 0;
      end
      committed_still = a.rate[63:48] == 0 || a.committed >= burst_units(a.rate[31:16]);
      peak_still      = a.rate[47:32] == 0 || a.peak >= burst_units(a.rate[15:0]);
      return a.stamp == b.stamp || (committed_still && peak_still);
    endfunction

    function void set_meter(int meter, meter_word_t words[$]);
      meter_word_t kept[$];
      bit          duplicate;
      foreach (words[i]) begin
        duplicate = 0;
        foreach (kept[k]) begin
          if (same_word(kept[k], words[i])) begin
            duplicate = 1;
            break;
          end
        end
        if (!duplicate) begin
          kept.push_back(words[i]);
        end
      end
      if (kept.size() > HYPOTHESIS_LIMIT) begin
        note($sformatf("group %0d meter %0d: %0d orders of accesses stay possible, above the limit of %0d",
                       group, meter, kept.size(), HYPOTHESIS_LIMIT));
        while (kept.size() > HYPOTHESIS_LIMIT) begin
          void'(kept.pop_back());
        end
      end
      candidates[meter] = kept;
      if (kept.size() > widest_set) begin
        widest_set = kept.size();
      end
    endfunction

    // One packet against every word its meter may hold
    function void packet_on(cycle_record record);
      meter_word_t survivors[$];
      meter_word_t first_word;
      bit [1:0]    color;
      bit [1:0]    first_color;
      int          bytes;
      int          meter;

      meter = record.meter;
      if (!trial) begin
        packets_checked++;
        if (record.observed) begin
          color_count[record.color]++;
        end
      end
      for (int i = 0; i < candidates[meter].size(); i++) begin
        load(meter, candidates[meter][i]);
        scratch.packet(record.meter, record.port, record.length, record.header, color, bytes);
        if (i == 0) begin
          first_word  = unload(meter);
          first_color = color;
        end
        if (record.observed && bytes != record.bytes) begin
          break;
        end
        if (!record.observed || color == record.color) begin
          survivors.push_back(unload(meter));
        end
      end
      if (survivors.size() == 0) begin
        note(mismatch_text(record, first_color, bytes));
        survivors.push_back(first_word);
      end
      set_meter(meter, survivors);
    endfunction

    function void process_single(cycle_record record);
      if (record.restart) begin
        restart_model();
      end
      if (record.blocked) begin
        return;
      end
      if (record.descriptor) begin
        packet_on(record);
      end
      scratch.end_cycle();
    endfunction

    // Words of one meter after its access at slot first (and second for a RATE write)
    function bit replay_meter(meter_word_t start, cycle_record window[$], longint ticks[$],
                              register_access access, int first, int second,
                              output meter_word_t finish, output string detail);
      bit [63:0] value;
      bit [1:0]  color;
      int        bytes;
      int        meter;
      meter  = access.address[8:0];
      value  = 0;
      detail = "";
      load(meter, start);
      foreach (window[i]) begin
        if (window[i].blocked) begin
          continue;
        end
        scratch.tick = ticks[i];
        if (i == first) begin
          if (!access.write) begin
            value = scratch.state_read(meter);
          end
          else if (register_kind(access.address) == KIND_STATE) begin
            scratch.state_write(meter, access.wdata);
          end
          else begin
            scratch.rate_refresh(meter);
          end
        end
        if (i == second) begin
          scratch.rate_store(meter, access.wdata);
        end
        if (window[i].descriptor && window[i].meter == meter) begin
          scratch.packet(window[i].meter, window[i].port, window[i].length, window[i].header, color, bytes);
          if (window[i].observed && color != window[i].color) begin
            detail = mismatch_text(window[i], color, bytes);
            finish = unload(meter);
            return 0;
          end
        end
      end
      finish = unload(meter);
      if (!access.write && value != access.rdata) begin
        detail = $sformatf("read returned 0x%016h, model 0x%016h", access.rdata, value);
        return 0;
      end
      return 1;
    endfunction

    // Ordinary pass over a window, with the meter of the access left out
    function void pass_window(cycle_record window[$], int skip_meter, int control_slot, bit [63:0] control_data,
                              int port_slot, bit [3:0] port, bit [63:0] port_data, output longint ticks[$]);
      ticks.delete();
      foreach (window[i]) begin
        ticks.push_back(scratch.tick);
        if (window[i].blocked) begin
          continue;
        end
        if (i == control_slot) begin
          scratch.control_write(control_data);
        end
        if (i == port_slot) begin
          scratch.port_write(port, port_data);
        end
        if (window[i].descriptor && window[i].meter != skip_meter) begin
          packet_on(window[i]);
        end
        scratch.end_cycle();
      end
    endfunction

    function void process_window(register_access access);
      cycle_record    window[$];
      longint         ticks[$];
      int             free_slots[$];
      int             hits_before[$];
      register_kind_t kind;
      int             meter;
      int             hits;
      int             port_slot;
      meter_word_t    words[$];
      meter_word_t    finish;
      string          detail;
      string          first_detail;
      string          matched;
      string          key;
      bit             seen[string];
      int             tried;
      bit             paired;
      bit             ok;

      while (records.size() > 0 && records[0].edge_index <= access.last_edge) begin
        if (records[0].restart) begin
          restart_model();
          records[0].restart = 0;
        end
        window.push_back(records.pop_front());
      end
      accesses_checked++;
      kind  = register_kind(access.address);
      meter = access.address[8:0];
      foreach (window[i]) begin
        if (!window[i].blocked && !window[i].descriptor) begin
          free_slots.push_back(i);
        end
      end
      if (free_slots.size() == 0) begin
        fail($sformatf("group %0d %s: no free cycle in edges %0d to %0d", group, access.describe(),
                       access.first_edge, access.last_edge));
      end

      // Reads and writes that leave the meters alone
      if (kind != KIND_STATE && !(access.write && kind inside {KIND_RATE, KIND_PORT, KIND_CONTROL})) begin
        if (!access.write) begin
          bit [63:0] expected;
          expected = kind == KIND_RATE ? candidates[meter][0].rate : scratch.peek(access.address);
          if (access.rdata != expected) begin
            fail($sformatf("group %0d %s: read returned 0x%016h, model 0x%016h", group, access.describe(),
                           access.rdata, expected));
          end
        end
        pass_window(window, -1, -1, 0, -1, 0, 0, ticks);
        return;
      end

      // PORT write: the observed wire bytes place it
      if (kind == KIND_PORT) begin
        port_slot = -1;
        foreach (free_slots[a]) begin
          ok = 1;
          foreach (window[i]) begin
            if (window[i].descriptor && window[i].port == access.address[3:0] && window[i].observed) begin
              int old_bytes;
              int new_bytes;
              old_bytes = scratch.packet_bytes(window[i].port, window[i].length, window[i].header);
              new_bytes = wire_bytes(window[i].length, window[i].header, access.wdata[5:0],
                                     access.wdata[9:8], access.wdata[13:12]);
              if ((i < free_slots[a] ? old_bytes : new_bytes) != window[i].bytes) begin
                ok = 0;
              end
            end
          end
          if (ok) begin
            port_slot = free_slots[a];
            break;
          end
        end
        if (port_slot < 0) begin
          fail($sformatf("group %0d %s: no order in edges %0d to %0d gives the observed wire bytes",
                         group, access.describe(), access.first_edge, access.last_edge));
          port_slot = free_slots.size() > 0 ? free_slots[0] : 0;
        end
        pass_window(window, -1, -1, 0, port_slot, access.address[3:0], access.wdata, ticks);
        return;
      end

      // CONTROL write: try each slot on copies of the touched meters
      if (kind == KIND_CONTROL) begin
        int          good_slots[$];
        int          touched[$];
        bit          is_touched[int];
        meter_word_t saved[int][$];
        int          saved_count;
        int          saved_tick_count;
        longint      saved_tick;
        int          final_count[$];
        longint      final_tick[$];
        foreach (window[i]) begin
          if (window[i].descriptor && !is_touched.exists(window[i].meter)) begin
            is_touched[window[i].meter] = 1;
            touched.push_back(window[i].meter);
          end
        end
        foreach (touched[t]) begin
          saved[touched[t]] = candidates[touched[t]];
        end
        saved_count      = scratch.tick_cycles;
        saved_tick_count = scratch.tick_count;
        saved_tick       = scratch.tick;
        first_detail     = "";
        foreach (free_slots[a]) begin
          trial        = 1;
          trial_failed = 0;
          pass_window(window, -1, free_slots[a], access.wdata, -1, 0, 0, ticks);
          trial = 0;
          if (!trial_failed) begin
            good_slots.push_back(free_slots[a]);
            final_count.push_back(scratch.tick_count);
            final_tick.push_back(scratch.tick);
          end
          else if (first_detail == "") begin
            first_detail = trial_detail;
          end
          foreach (touched[t]) begin
            candidates[touched[t]] = saved[touched[t]];
          end
          scratch.tick_cycles = saved_count;
          scratch.tick_count  = saved_tick_count;
          scratch.tick        = saved_tick;
        end
        if (good_slots.size() == 0) begin
          fail($sformatf("group %0d %s: no order in edges %0d to %0d (%0d tried) reproduces the pins: %s",
                         group, access.describe(), access.first_edge, access.last_edge, free_slots.size(), first_detail));
          good_slots.push_back(free_slots.size() > 0 ? free_slots[0] : 0);
        end
        foreach (good_slots[i]) begin
          if (final_count.size() > i && (final_count[i] != final_count[0] || final_tick[i] != final_tick[0])) begin
            fail($sformatf("group %0d %s: slots %0d and %0d both fit the pins but leave different ticks",
                           group, access.describe(), window[good_slots[0]].edge_index, window[good_slots[i]].edge_index));
            break;
          end
        end
        if (verbose) begin
          $display("order group %0d %s: slot %0d of %0d fitting", group, access.describe(),
                   window[good_slots[0]].edge_index, good_slots.size());
        end
        pass_window(window, -1, good_slots[0], access.wdata, -1, 0, 0, ticks);
        return;
      end

      // STATE read or write, RATE write: search the slots of the one meter
      pass_window(window, meter, -1, 0, -1, 0, 0, ticks);
      paired       = access.write && kind == KIND_RATE;
      first_detail = "";
      matched      = "";
      tried        = 0;
      hits         = 0;
      foreach (window[i]) begin
        if (window[i].blocked) begin
          continue;
        end
        if (window[i].descriptor && window[i].meter == meter) begin
          hits++;
        end
        else if (!window[i].descriptor) begin
          hits_before.push_back(hits);
        end
      end
      begin
        longint saved_tick;
        saved_tick = scratch.tick;
        for (int c = 0; c < candidates[meter].size(); c++) begin
          seen.delete();
          foreach (free_slots[a]) begin
            for (int b = paired ? a + 2 : a; b <= (paired ? free_slots.size() - 1 : a); b++) begin
              if (paired) begin
                key = $sformatf("%0d.%0d.%0d", ticks[free_slots[a]], hits_before[a], hits_before[b]);
              end
              else begin
                key = $sformatf("%0d.%0d", ticks[free_slots[a]], hits_before[a]);
              end
              if (seen.exists(key)) begin
                continue;
              end
              seen[key] = 1;
              tried++;
              if (replay_meter(candidates[meter][c], window, ticks, access, free_slots[a],
                               paired ? free_slots[b] : -1, finish, detail)) begin
                words.push_back(finish);
                matched = {matched, paired ? $sformatf(" %0d+%0d", window[free_slots[a]].edge_index,
                                                       window[free_slots[b]].edge_index)
                                           : $sformatf(" %0d", window[free_slots[a]].edge_index)};
              end
              else if (first_detail == "") begin
                first_detail = detail;
              end
            end
          end
        end
        if (words.size() == 0) begin
          fail($sformatf("group %0d %s: no order in edges %0d to %0d (%0d tried) reproduces the pins: %s",
                         group, access.describe(), access.first_edge, access.last_edge, tried,
                         tried == 0 ? "no slot for it" : first_detail));
          void'(replay_meter(candidates[meter][0], window, ticks, access,
                             free_slots.size() > 0 ? free_slots[0] : -1,
                             paired && free_slots.size() > 2 ? free_slots[2] : -1, finish, detail));
          words.push_back(finish);
        end
        else if (verbose) begin
          $display("order group %0d %s: edges %0d to %0d, fitting slots%s", group, access.describe(),
                   access.first_edge, access.last_edge, matched);
        end
        scratch.tick = saved_tick;
      end
      set_meter(meter, words);
      if (candidates[meter].size() > 1) begin
        ambiguous_accesses++;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Colored byte counters of one group
  // ---------------------------------------------------------------------------
  // Each word holds the set of values that the orders seen so far allow.
  class counter_checker;
    int              group;
    bit [63:0]       values[MODEL_WORDS][$];
    register_access  accesses[$];
    bit [63:0]       snapshot[$];
    longint          log_edge[$];
    bit              log_hit[$];
    bit              log_free[$];
    bit [15:0]       log_bytes[$];
    bit              logging;
    int              accesses_checked;

    function new(int group_index);
      group = group_index;
      clear_all();
    endfunction

    function void clear_all();
      for (int w = 0; w < MODEL_WORDS; w++) begin
        values[w].delete();
        values[w].push_back(0);
      end
      logging = 0;
      log_edge.delete();
      log_hit.delete();
      log_free.delete();
      log_bytes.delete();
    endfunction

    function void clk_restart(longint first_ready_edge);
      clear_all();
      foreach (accesses[i]) begin
        if (accesses[i].last_edge < 0) begin
          accesses[i].first_edge = first_ready_edge;
        end
      end
    endfunction

    // One clk edge at the east pins
    function void observe(longint edge_index, bit valid, bit [1:0] color, bit [3:0] port, bit [15:0] bytes);
      register_access access;
      bit [5:0]       word;
      word = {color, port};
      if (valid) begin
        for (int i = 0; i < values[word].size(); i++) begin
          values[word][i] = values[word][i] + 64'(bytes);
        end
      end

      if (accesses.size() == 0) begin
        return;
      end
      access = accesses[0];
      if (access.first_edge < 0 || edge_index < access.first_edge) begin
        return;
      end
      if (!logging) begin
        logging  = 1;
        snapshot = values[access.address[5:0]];
        if (valid && word == access.address[5:0]) begin
          foreach (snapshot[i]) begin
            snapshot[i] = snapshot[i] - 64'(bytes);
          end
        end
      end
      log_edge.push_back(edge_index);
      log_hit.push_back(valid && word == access.address[5:0]);
      log_free.push_back(!valid);
      log_bytes.push_back(bytes);
      if (access.last_edge >= 0 && edge_index >= access.last_edge + 1) begin
        resolve(access);
        void'(accesses.pop_front());
        logging = 0;
        log_edge.delete();
        log_hit.delete();
        log_free.delete();
        log_bytes.delete();
      end
    endfunction

    function void resolve(register_access access);
      bit [63:0] inside_total;
      bit [63:0] prefix;
      bit [63:0] after_total;
      bit [63:0] kept[$];
      bit        free_seen;
      bit        match;
      bit [5:0]  word;

      accesses_checked++;
      word = access.address[5:0];
      if (register_kind(access.address) != KIND_COUNTER) begin
        if (!access.write && access.rdata != 0) begin
          fail($sformatf("group %0d %s: reserved counter word read 0x%016h, expected 0",
                         group, access.describe(), access.rdata));
        end
        return;
      end

      inside_total = 0;
      after_total  = 0;
      free_seen    = 0;
      foreach (log_edge[i]) begin
        if (log_edge[i] <= access.last_edge) begin
          if (log_hit[i]) begin
            inside_total += 64'(log_bytes[i]);
          end
          if (log_free[i]) begin
            free_seen = 1;
          end
        end
        else if (log_hit[i]) begin
          after_total += 64'(log_bytes[i]);
        end
      end
      if (!free_seen) begin
        fail($sformatf("group %0d %s: no cycle without a result in edges %0d to %0d",
                       group, access.describe(), access.first_edge, access.last_edge));
        return;
      end

      // Read: the value before some free cycle of the window
      if (!access.write) begin
        foreach (snapshot[c]) begin
          prefix = 0;
          match  = 0;
          foreach (log_edge[i]) begin
            if (log_edge[i] > access.last_edge) begin
              break;
            end
            if (log_free[i] && snapshot[c] + prefix == access.rdata) begin
              match = 1;
            end
            if (log_hit[i]) begin
              prefix += 64'(log_bytes[i]);
            end
          end
          if (match) begin
            kept.push_back(snapshot[c] + inside_total + after_total);
          end
        end
        if (kept.size() == 0) begin
          fail($sformatf("group %0d %s: counter read 0x%016h matches no order in edges %0d to %0d (model before the window 0x%016h)",
                         group, access.describe(), access.rdata, access.first_edge, access.last_edge, snapshot[0]));
          return;
        end
        values[word] = kept;
        return;
      end

      // Clear: the results after some free cycle of the window remain
      prefix = 0;
      foreach (log_edge[i]) begin
        if (log_edge[i] > access.last_edge) begin
          break;
        end
        if (log_hit[i]) begin
          prefix += 64'(log_bytes[i]);
        end
        if (log_free[i]) begin
          match = 0;
          foreach (kept[k]) begin
            if (kept[k] == inside_total - prefix + after_total) begin
              match = 1;
            end
          end
          if (!match) begin
            kept.push_back(inside_total - prefix + after_total);
          end
        end
      end
      values[word] = kept;
    endfunction
  endclass

endpackage
