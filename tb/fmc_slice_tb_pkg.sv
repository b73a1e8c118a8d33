// ==========================================================================
// fmc_slice_tb_pkg.sv : stimulus, scoreboard and tests of the slice bench
// ==========================================================================
package fmc_slice_tb_pkg;

  import fmc_ref_pkg::*;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int WAYS          = 4;
  localparam int QUEUE_DEPTH   = 8;
  localparam int RECEIVE_DEPTH = 2;
  localparam int RESET_CYCLES  = 8;
  localparam int SWEEP_CYCLES  = 256;
  localparam int CREDIT_SLACK  = 64;
  localparam int MAX_FLOWS     = 32768;
  localparam int HISTORY       = 1 << 17;
  localparam int ERROR_LIMIT   = 20;
  localparam int FIGURE_WINDOW = 20000;

  typedef struct {
    logic [15:0] bytes;
    logic [7:0]  flags;
    logic [23:0] stamp;
    int          sent;
    longint      order;
  } packet_t;

  class fmc_slice_bench;

    virtual fmc_slice_tb_if port;

    // ----------------------------------------------------------------------
    // Bench state
    // ----------------------------------------------------------------------
    string           test_name;
    longint unsigned random_state;
    int              cycle;
    int              cycle_limit;
    int              errors;

    // flows and their packets not yet seen in an exported record
    int              flow_count;
    logic [111:0]    flow_key  [MAX_FLOWS];
    logic [7:0]      flow_set  [MAX_FLOWS];
    packet_t         pending   [MAX_FLOWS][$];
    int              flow_of   [logic [111:0]];
    int              live_in_set [256];
    longint          packet_sequence;

    // input queue side
    int              upd_credits;
    int              credits_since_reset;
    int              release_cycle;

    // top receive buffer
    logic [255:0]    receive_word  [$];
    int              receive_cycle [$];
    int              evt_allowance;
    int              credit_debt;
    int              drain_gap;
    int              last_take;

    // time and configuration history
    int              tick_every;
    logic [23:0]     now_history    [HISTORY];
    logic [23:0]     idle_history   [HISTORY];
    logic [23:0]     active_history [HISTORY];
    bit              enable_history [HISTORY];

    // counts since the last reset
    int              stat_count [7];
    int              reason_count [8];
    longint          exported_packets;
    int              exported_records;
    int              completions;
    int              markers;
    int              dropped_expected;

    // checking
    bit              watching;
    bit              quiet_check;
    bit              exact;
    fmc_slice_model  model;
    logic [2:0]      expected_expiry [logic [111:0]];
    bit              flush_open;
    int              flush_queued;
    longint          flush_sequence;
    int              last_expiry_set;
    int              close_behind;
    int              close_ahead;
    int              previous_flow;
    int              flow_group [MAX_FLOWS];

    // throughput window
    int              figure_start;
    int              figure_end;
    int              figure_base;
    int              figure_done;

    // ----------------------------------------------------------------------
    // Random numbers
    // ----------------------------------------------------------------------
    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int below(int limit);
      return int'(random32() % limit);
    endfunction

    function logic [111:0] random_key();
      return {random32(), random32(), random32(), random32()};
    endfunction

    // ----------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------
    function void finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= ERROR_LIMIT)
        finish_run();
    endfunction

    // ----------------------------------------------------------------------
    // Flows
    // ----------------------------------------------------------------------
    function int add_flow(logic [111:0] key, logic [7:0] set);
      int id;
      if (flow_count >= MAX_FLOWS || flow_of.exists(key)) begin
        fail("bench: flow table full or key reused");
        return 0;
      end
      id            = flow_count;
      flow_key[id]  = key;
      flow_set[id]  = set;
      flow_of[key]  = id;
      flow_count++;
      return id;
    endfunction

    function int new_flow(logic [7:0] set);
      logic [111:0] key;
      do
        key = random_key();
      while (flow_of.exists(key));
      return add_flow(key, set);
    endfunction

    function void clear_pending();
      for (int id = 0; id < flow_count; id++)
        pending[id].delete();
      foreach (live_in_set[set])
        live_in_set[set] = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Exported words
    // ----------------------------------------------------------------------
    function bit expiry_due(int at, record_t record, logic [2:0] reason);
      int          slot;
      logic [23:0] idle_age;
      logic [23:0] active_age;
      bit          idle_due;
      bit          active_due;
      slot       = at & (HISTORY - 1);
      idle_age   = now_history[slot] - record.last;
      active_age = now_history[slot] - record.first;
      idle_due   = enable_history[slot] && idle_history[slot] != 0 && idle_age >= idle_history[slot];
      active_due = enable_history[slot] && active_history[slot] != 0 && active_age >= active_history[slot];
      if (reason == REASON_IDLE)
        return idle_due;
      return active_due && !idle_due;
    endfunction

    // The record must hold exactly the oldest packets of its flow not yet
    // exported, so a lost, doubled or reordered update shows as a mismatch.
    function void consume(int id, record_t record, output int last_sent);
      int          count;
      logic [39:0] octets;
      logic [7:0]  flags;
      logic [23:0] first;
      logic [23:0] last;
      last_sent = 0;
      count     = int'(record.packets);
      if (record.packets == 0 || record.packets > 32'(pending[id].size())) begin
        fail($sformatf("record exported twice or with lost packets: %s, %0d packets outstanding",
                       record_text(record), pending[id].size()));
        return;
      end
      octets = '0;
      flags  = '0;
      for (int index = 0; index < count; index++) begin
        octets = octets + 40'(pending[id][index].bytes);
        flags  = flags | pending[id][index].flags;
      end
      first     = pending[id][0].stamp;
      last      = pending[id][count - 1].stamp;
      last_sent = pending[id][count - 1].sent;
      if (record.octets != octets || record.first != first || record.last != last || record.flags != flags)
        fail($sformatf("record contents: %s, expected octets %0d first %0d last %0d flags %02h",
                       record_text(record), octets, first, last, flags));
      for (int index = 0; index < count; index++)
        void'(pending[id].pop_front());
      if (pending[id].size() == 0)
        live_in_set[flow_set[id]]--;
    endfunction

    function void check_marker(logic [255:0] word);
      int shown;
      if (word[253:0] != '0)
        fail($sformatf("flush marker with other bits set: %064h", word));
      if (!flush_open) begin
        fail("flush marker without a flush");
        return;
      end
      flush_open = 1'b0;
      markers++;
      shown = 0;
      for (int id = 0; id < flow_count; id++)
        if (pending[id].size() > 0 && pending[id][0].order < flush_sequence && shown < 4) begin
          fail($sformatf("flow %0d key %028h set %0d: packet before the flush not exported by it",
                         id, flow_key[id], flow_set[id]));
          shown++;
        end
      if (exact && packet_sequence == flush_sequence && model.records() != 0)
        fail($sformatf("flush left %0d records that the model holds", model.records()));
      if (flush_queued > 0) begin
        flush_queued--;
        flush_open = 1'b1;
      end
    endfunction

    function void check_word(logic [255:0] word, int arrived);
      record_t record;
      int      id;
      int      way;
      int      last_sent;
      int      lower;
      bit      found;

      if (word[255:254] == KIND_MARKER) begin
        check_marker(word);
        return;
      end
      record = decode_record(word);
      if (word[255:254] != KIND_RECORD || word[253] != 1'b0 || record.slice != 2'd0) begin
        fail($sformatf("malformed eviction word %064h", word));
        return;
      end
      if (!flow_of.exists(record.key)) begin
        fail($sformatf("record of a key never sent: %s", record_text(record)));
        return;
      end
      id = flow_of[record.key];
      if (record.set != flow_set[id])
        fail($sformatf("set field %0d, flow was sent to set %0d", record.set, flow_set[id]));
      if (!(record.reason inside {REASON_IDLE, REASON_ACTIVE, REASON_FORCED, REASON_EVICTED}))
        fail($sformatf("bad end reason: %s", record_text(record)));
      if (record.reason == REASON_EVICTED && live_in_set[flow_set[id]] < WAYS + 1)
        fail($sformatf("eviction from set %0d, which holds at most %0d flows: %s",
                       flow_set[id], live_in_set[flow_set[id]], record_text(record)));
      if (record.reason == REASON_FORCED && !flush_open)
        fail($sformatf("flushed record with no flush running: %s", record_text(record)));

      // exact model
      if (exact) begin
        if (record.reason == REASON_EVICTED) begin
          if (model.exported.size() == 0)
            fail($sformatf("eviction that the model does not make: %s", record_text(record)));
          else begin
            record_t expected;
            expected = model.exported.pop_front();
            if (!same_record(expected, record))
              fail($sformatf("eviction %s, model evicts %s", record_text(record), record_text(expected)));
          end
        end else begin
          way = model.find(record.set, record.key);
          if (way < 0)
            fail($sformatf("record that the model does not hold: %s", record_text(record)));
          else begin
            if (!same_contents(model.entry[record.set][way], record))
              fail($sformatf("record %s, model holds %s", record_text(record),
                             record_text(model.entry[record.set][way])));
            void'(model.remove(record.set, record.key, record.reason));
          end
          if (record.reason != REASON_FORCED) begin
            if (!expected_expiry.exists(record.key) || expected_expiry[record.key] != record.reason)
              fail($sformatf("expiry that the model does not make: %s", record_text(record)));
            else
              expected_expiry.delete(record.key);
          end
        end
      end

      // packets of the flow
      consume(id, record, last_sent);

      // the visit must have seen its timeout reached
      if (record.reason == REASON_IDLE || record.reason == REASON_ACTIVE) begin
        last_expiry_set = int'(record.set);
        if (arrived - last_sent < 16)
          close_behind++;
        if (pending[id].size() > 0 && arrived - pending[id][0].sent < 16)
          close_ahead++;
        lower = arrived - HISTORY + 1;
        if (lower < last_sent)
          lower = last_sent;
        found = 1'b0;
        for (int at = arrived - 1; at >= lower && !found; at--)
          found = expiry_due(at, record, record.reason);
        if (!found)
          fail($sformatf("expiry with no timeout reached since its last packet: %s", record_text(record)));
      end

      reason_count[record.reason]++;
      exported_records++;
      exported_packets += longint'(record.packets);
    endfunction

    // ----------------------------------------------------------------------
    // Cycle
    // ----------------------------------------------------------------------
    function bit any_stat();
      return port.stat_hit || port.stat_created || port.stat_dropped || port.stat_evicted ||
             port.stat_idle || port.stat_active || port.stat_forced;
    endfunction

    function void observe();
      if (!watching)
        return;
      if (quiet_check && (port.evt_valid || any_stat()))
        fail("eviction word or statistics pulse during reset or before the first entry");
      if (port.upd_credit) begin
        if (credits_since_reset == 0 && cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("first input credit %0d cycles after reset, before the sweep can end",
                         cycle - release_cycle));
        credits_since_reset++;
        upd_credits++;
        if (upd_credits > QUEUE_DEPTH)
          fail("more input credits than queue entries");
      end
      if (port.evt_valid) begin
        if (evt_allowance <= 0)
          fail("eviction word sent without a credit");
        evt_allowance--;
        receive_word.push_back(port.evt_data);
        receive_cycle.push_back(cycle);
      end
      if (port.stat_hit)     stat_count[0]++;
      if (port.stat_created) stat_count[1]++;
      if (port.stat_dropped) stat_count[2]++;
      if (port.stat_evicted) stat_count[3]++;
      if (port.stat_idle)    stat_count[4]++;
      if (port.stat_active)  stat_count[5]++;
      if (port.stat_forced)  stat_count[6]++;
      completions += int'(port.stat_hit) + int'(port.stat_created) + int'(port.stat_dropped);
      if (cycle == figure_start)
        figure_base = completions;
      if (cycle == figure_end)
        figure_done = completions - figure_base;
    endfunction

    function void take_words();
      if (!watching || quiet_check && credit_debt == 0)
        return;
      if (receive_word.size() > 0 && drain_gap > 0 && cycle - last_take >= drain_gap) begin
        check_word(receive_word.pop_front(), receive_cycle.pop_front());
        credit_debt++;
        last_take = cycle;
      end
      if (credit_debt > 0) begin
        port.evt_credit = 1'b1;
        credit_debt--;
        evt_allowance++;
      end
    endfunction

    task step();
      int slot;
      slot                 = cycle & (HISTORY - 1);
      now_history[slot]    = port.now;
      idle_history[slot]   = port.cfg_idle_timeout;
      active_history[slot] = port.cfg_active_timeout;
      enable_history[slot] = port.cfg_expire_en;

      @(negedge port.clk);
      cycle++;
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end

      // idle inputs carry junk, which the slice must ignore
      port.upd_valid  = 1'b0;
      port.upd_flush  = random32() % 2 == 0;
      port.upd_learn  = random32() % 2 == 0;
      port.upd_key    = random_key();
      port.upd_set    = 8'(random32());
      port.upd_bytes  = 16'(random32());
      port.upd_flags  = 8'(random32());
      port.upd_time   = 24'(random32());
      port.evt_credit = 1'b0;
      if (tick_every > 0 && cycle % tick_every == 0)
        port.now = port.now + 24'd1;

      observe();
      take_words();
    endtask

    task wait_cycles(int count);
      repeat (count)
        step();
    endtask

    // ----------------------------------------------------------------------
    // Input queue
    // ----------------------------------------------------------------------
    task send_entry(bit flush, bit learn, logic [7:0] set, logic [111:0] key,
                    logic [15:0] bytes, logic [7:0] flags, logic [23:0] stamp);
      while (upd_credits == 0 || port.upd_valid)
        step();
      port.upd_valid = 1'b1;
      port.upd_flush = flush;
      port.upd_learn = learn;
      port.upd_set   = set;
      port.upd_key   = key;
      port.upd_bytes = bytes;
      port.upd_flags = flags;
      port.upd_time  = stamp;
      upd_credits--;
      quiet_check    = 1'b0;
    endtask

    function logic [15:0] random_bytes();
      case (below(8))
        0:       return 16'hFFFF;
        1:       return 16'd64;
        default: return 16'(40 + below(1460));
      endcase
    endfunction

    task packet_at(int id, logic [23:0] stamp, bit learn = 1'b1);
      logic [15:0] bytes;
      logic [7:0]  flags;
      packet_t     entry;
      bit          applied;
      outcome_t    outcome;
      bytes = random_bytes();
      flags = 8'(random32());
      send_entry(1'b0, learn, flow_set[id], flow_key[id], bytes, flags, stamp);
      applied = 1'b1;
      if (exact) begin
        outcome = model.packet(flow_set[id], flow_key[id], bytes, flags, stamp, learn);
        if (outcome == OUTCOME_DROPPED) begin
          applied = 1'b0;
          dropped_expected++;
        end
      end else if (!learn)
        fail("bench: learn_en low needs the exact model");
      if (applied) begin
        entry.bytes    = bytes;
        entry.flags    = flags;
        entry.stamp    = stamp;
        entry.sent     = cycle;
        entry.order    = packet_sequence;
        if (pending[id].size() == 0)
          live_in_set[flow_set[id]]++;
        pending[id].push_back(entry);
      end
      packet_sequence++;
    endtask

    // A packet is stamped a few ticks before it reaches the slice, as at the top.
    task packet(int id, bit learn = 1'b1);
      packet_at(id, port.now - 24'(below(4)), learn);
    endtask

    task send_flush();
      int waited;
      waited = 0;
      while (flush_open) begin
        step();
        waited++;
        if (waited == 400000) begin
          fail("bench: previous flush never ended");
          finish_run();
        end
      end
      send_entry(1'b1, random32() % 2 == 0, 8'(random32()), random_key(), 16'(random32()),
                 8'(random32()), 24'(random32()));
      flush_open     = 1'b1;
      flush_sequence = packet_sequence;
    endtask

    task wait_marker(int limit);
      int start;
      start = cycle;
      while (flush_open) begin
        step();
        if (cycle - start > limit) begin
          fail($sformatf("flush marker not seen %0d cycles after the flush", limit));
          finish_run();
        end
      end
    endtask

    // Until the input queue is empty and nothing has left the slice for a while.
    task settle(int quiet = 96, int limit = 30000);
      int start;
      int still;
      int saved_gap;
      saved_gap = drain_gap;
      drain_gap = 1;
      start     = cycle;
      still     = 0;
      while (still < quiet) begin
        step();
        if (upd_credits == QUEUE_DEPTH && receive_word.size() == 0 && !port.evt_valid && !any_stat())
          still++;
        else
          still = 0;
        if (cycle - start > limit) begin
          fail($sformatf("slice not idle %0d cycles after traffic stopped (%0d input credits back)",
                         limit, upd_credits));
          finish_run();
        end
      end
      drain_gap = saved_gap;
    endtask

    task flush_quiet(int limit = 30000);
      send_flush();
      wait_marker(limit);
      settle();
    endtask

    // ----------------------------------------------------------------------
    // Reset
    // ----------------------------------------------------------------------
    task clear_counts();
      foreach (stat_count[index])
        stat_count[index] = 0;
      foreach (reason_count[index])
        reason_count[index] = 0;
      exported_packets  = 0;
      exported_records  = 0;
      dropped_expected  = 0;
    endtask

    // Outputs are ignored for three cycles after rst_n falls, because the slice
    // registers rst_n once and its output registers need one more edge.
    task apply_reset(int length, bit junk);
      int junk_credits;
      junk_credits = upd_credits;
      port.rst_n   = 1'b0;
      watching     = 1'b0;
      for (int index = 0; index < length; index++) begin
        if (index == 3) begin
          upd_credits         = 0;
          credits_since_reset = 0;
          evt_allowance       = 0;
          credit_debt         = 0;
          receive_word.delete();
          receive_cycle.delete();
          clear_pending();
          clear_counts();
          model.reset();
          expected_expiry.delete();
          flush_open    = 1'b0;
          watching      = 1'b1;
          quiet_check   = 1'b1;
          release_cycle = cycle + length;
        end
        step();
        if (junk && index < 2 && junk_credits > 0) begin
          port.upd_valid = 1'b1;
          junk_credits--;
        end
      end
      // the top returns its receive credits in its first cycle out of reset
      port.rst_n    = 1'b1;
      release_cycle = cycle;
      credit_debt   = RECEIVE_DEPTH;
    endtask

    task wait_credits(int count);
      int start;
      start = cycle;
      while (upd_credits < count) begin
        step();
        if (cycle - release_cycle > SWEEP_CYCLES + CREDIT_SLACK && credits_since_reset < count) begin
          fail($sformatf("%0d of %0d input credits back %0d cycles after reset",
                         credits_since_reset, count, cycle - release_cycle));
          finish_run();
        end
      end
    endtask

    // ----------------------------------------------------------------------
    // Checks at rest
    // ----------------------------------------------------------------------
    function void check_statistics();
      string names [7] = '{"hit", "created", "dropped", "evicted", "idle", "active", "forced"};
      int    model_index [7] = '{STAT_HITS, STAT_CREATED, STAT_DROPPED, STAT_EVICTED, STAT_IDLE,
                                 STAT_ACTIVE, STAT_FORCED};
      if (!exact)
        return;
      for (int index = 0; index < 7; index++)
        if (longint'(stat_count[index]) != longint'(model.stat[model_index[index]]))
          fail($sformatf("stat_%s pulses %0d, model counts %0d", names[index], stat_count[index],
                         model.stat[model_index[index]]));
      if (model.exported.size() != 0)
        fail($sformatf("%0d evictions of the model never exported, first %s", model.exported.size(),
                       record_text(model.exported[0])));
    endfunction

    function void check_expected_expiries();
      foreach (expected_expiry[key])
        fail($sformatf("expected expiry (reason %0d) not exported: key %028h", expected_expiry[key], key));
      expected_expiry.delete();
    endfunction

    // Every record has left, so the pulses must add up to the exported words.
    function void check_end();
      int shown;
      shown = 0;
      for (int id = 0; id < flow_count; id++)
        if (pending[id].size() > 0 && shown < 4) begin
          fail($sformatf("flow %0d key %028h set %0d: %0d packets never exported", id, flow_key[id],
                         flow_set[id], pending[id].size()));
          shown++;
        end
      if (stat_count[1] != exported_records)
        fail($sformatf("stat_created %0d, records exported %0d", stat_count[1], exported_records));
      if (longint'(stat_count[0]) != exported_packets - longint'(exported_records))
        fail($sformatf("stat_hit %0d, packets in exported records beyond the first %0d", stat_count[0],
                       exported_packets - longint'(exported_records)));
      if (stat_count[2] != dropped_expected)
        fail($sformatf("stat_dropped %0d, expected %0d", stat_count[2], dropped_expected));
      if (stat_count[3] != reason_count[REASON_EVICTED])
        fail($sformatf("stat_evicted %0d, reason 5 records %0d", stat_count[3], reason_count[REASON_EVICTED]));
      if (stat_count[4] != reason_count[REASON_IDLE])
        fail($sformatf("stat_idle %0d, reason 1 records %0d", stat_count[4], reason_count[REASON_IDLE]));
      if (stat_count[5] != reason_count[REASON_ACTIVE])
        fail($sformatf("stat_active %0d, reason 2 records %0d", stat_count[5], reason_count[REASON_ACTIVE]));
      if (stat_count[6] != reason_count[REASON_FORCED])
        fail($sformatf("stat_forced %0d, reason 4 records %0d", stat_count[6], reason_count[REASON_FORCED]));
      check_statistics();
    endfunction

    function void report_counts();
      $display("cycle %0d: hit %0d created %0d dropped %0d evicted %0d idle %0d active %0d forced %0d markers %0d",
               cycle, stat_count[0], stat_count[1], stat_count[2], stat_count[3], stat_count[4],
               stat_count[5], stat_count[6], markers);
    endfunction

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------
    // In exact tests every record that the new settings make due is expected
    // from the scanner, and any other expiry fails.
    task configure(bit enable, logic [23:0] idle, logic [23:0] active, logic [23:0] time_now);
      logic [2:0] reason;
      port.cfg_expire_en      = enable;
      port.cfg_idle_timeout   = idle;
      port.cfg_active_timeout = active;
      port.now                = time_now;
      if (!exact || !enable)
        return;
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < WAYS; way++)
          if (model.valid[set][way]) begin
            reason = expiry_reason(model.entry[set][way], time_now, idle, active);
            if (reason != 0)
              expected_expiry[model.entry[set][way].key] = reason;
          end
    endtask

    task start_run();
      apply_reset(RESET_CYCLES + 2, 1'b0);
      wait_credits(QUEUE_DEPTH);
    endtask

    // ----------------------------------------------------------------------
    // back_to_back: saturated hits with forwarding, and the rate figure
    // ----------------------------------------------------------------------
    task test_back_to_back();
      int first_flow  [256];
      int second_flow [256];
      int previous;
      int id;
      int choice;
      real rate;

      exact      = 1'b1;
      tick_every = 8;
      configure(1'b1, TIMEOUT_MAX, TIMEOUT_MAX, 24'(random32()));
      start_run();

      for (int set = 0; set < 256; set++) begin
        first_flow[set]  = new_flow(8'(set));
        second_flow[set] = new_flow(8'(set));
      end
      for (int set = 0; set < 256; set++) begin
        packet(first_flow[set]);
        packet(second_flow[set]);
      end

      // same record, same set and random sets, back to back
      previous     = first_flow[0];
      figure_start = cycle + 400;
      figure_end   = figure_start + FIGURE_WINDOW;
      while (cycle < figure_end + 10) begin
        choice = below(10);
        if (choice < 3)
          id = previous;
        else if (choice < 6)
          id = first_flow[flow_set[previous]] == previous ? second_flow[flow_set[previous]]
                                                          : first_flow[flow_set[previous]];
        else
          id = below(2) == 0 ? first_flow[below(256)] : second_flow[below(256)];
        packet(id);
        previous = id;
      end
      rate = real'(figure_done) * 1000.0 / real'(FIGURE_WINDOW);
      $display("%0d updates completed in %0d cycles of saturated traffic", figure_done, FIGURE_WINDOW);
      $display("FIGURE updates_per_kcycle %0.1f", rate);
      if (rate < 495.0)
        fail($sformatf("%0.1f updates per 1000 cycles, below 495", rate));

      settle();
      check_statistics();
      flush_quiet();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // evict: full sets, pseudo-LRU victims, learn disabled, backpressure
    // ----------------------------------------------------------------------
    task evict_traffic(int flows [], int count, bit learn, int gap_limit);
      int id;
      int choice;
      for (int index = 0; index < count; index++) begin
        choice = below(20);
        if (choice < 5 && previous_flow >= 0)
          id = previous_flow;
        else if (choice < 10 && previous_flow >= 0)
          id = flows[flow_group[previous_flow] * 7 + below(7)];
        else if (choice < 13 && model.exported.size() > 0)
          id = flow_of[model.exported[$].key];
        else
          id = flows[below(flows.size())];
        if (gap_limit > 1 && below(50) == 0)
          drain_gap = 1 + below(gap_limit);
        packet(id, learn);
        previous_flow = id;
      end
    endtask

    task test_evict();
      int flows [];
      int sets  [16];
      int base;
      int stop_at;

      exact      = 1'b1;
      tick_every = 4;
      configure(1'b0, 24'd5, 24'd5, 24'(random32()));
      start_run();

      // seven flows for each of sixteen sets, some keys one bit apart
      flows         = new[16 * 7];
      previous_flow = -1;
      for (int group = 0; group < 16; group++) begin
        sets[group] = (group * 37 + 11) % 256;
        base = new_flow(8'(sets[group]));
        flows[group * 7]     = base;
        flows[group * 7 + 1] = add_flow(flow_key[base] ^ (112'd1 << 111), 8'(sets[group]));
        flows[group * 7 + 2] = add_flow(flow_key[base] ^ 112'd1, 8'(sets[group]));
        flows[group * 7 + 3] = add_flow(flow_key[base] ^ (112'd1 << 56), 8'(sets[group]));
        for (int index = 4; index < 7; index++)
          flows[group * 7 + index] = new_flow(8'(sets[group]));
        for (int index = 0; index < 7; index++)
          flow_group[flows[group * 7 + index]] = group;
      end

      drain_gap = 1;
      evict_traffic(flows, 4000, 1'b1, 1);
      settle();
      check_statistics();
      report_counts();

      // scarce evt credits
      evict_traffic(flows, 2000, 1'b1, 8);
      drain_gap = 1;
      settle();
      check_statistics();

      // learn_en low: hits apply, misses drop
      evict_traffic(flows, 1500, 1'b0, 1);
      for (int index = 0; index < 40; index++)
        packet(new_flow(8'(below(256))), 1'b0);
      settle();
      check_statistics();
      report_counts();

      // evt credits withheld for a long time under traffic
      drain_gap = 0;
      stop_at = cycle + 4000;
      while (cycle < stop_at)
        if (upd_credits > 0)
          evict_traffic(flows, 1, 1'b1, 0);
        else
          step();
      drain_gap = 1;
      evict_traffic(flows, 1000, 1'b1, 1);
      settle();
      check_statistics();
      flush_quiet();

      // Every set: four ways filled, hit in random order and two victims
      // taken, one set after another. Then hits and misses over random
      // sets, so that the tree of each set is also read after the writes of
      // others.
      begin
        int set_flows [256][6];
        int set;
        for (set = 0; set < 256; set++) begin
          for (int index = 0; index < 6; index++)
            set_flows[set][index] = new_flow(8'(set));
          for (int index = 0; index < 4; index++)
            packet(set_flows[set][index]);
          repeat (3)
            packet(set_flows[set][below(4)]);
          packet(set_flows[set][4]);
          repeat (3)
            packet(set_flows[set][below(5)]);
          packet(set_flows[set][5]);
          repeat (12)
            packet(set_flows[set][below(6)]);
        end
        for (int index = 0; index < 8000; index++) begin
          set = below(256);
          packet(set_flows[set][below(6)]);
        end
      end
      settle();
      check_statistics();
      report_counts();

      flush_quiet();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // expiry: idle, active, precedence, disables, largest timeout, wrap
    // ----------------------------------------------------------------------
    task record_with_ages(output int id, input logic [7:0] set, input logic [23:0] at,
                                    input int first_age, input int last_age);
      id = new_flow(set);
      packet_at(id, at - 24'(first_age));
      if (last_age != first_age)
        packet_at(id, at - 24'(last_age));
    endtask

    task expect_scan(bit enable, logic [23:0] idle, logic [23:0] active, logic [23:0] time_now);
      settle();
      configure(enable, idle, active, time_now);
      wait_cycles(2500);
      settle();
      check_expected_expiries();
      check_statistics();
    endtask

    task test_expiry();
      logic [23:0] base;
      int          kept_idle;
      int          kept_active;
      int          gone_idle;
      int          gone_active;
      int          both;
      int          id;
      int          way_flows [6];
      int          full_set;

      exact      = 1'b1;
      tick_every = 0;
      drain_gap  = 1;
      configure(1'b0, 24'd100, 24'd1000, 24'd5000);
      start_run();

      // timeout boundaries and precedence
      base = 24'd7000;
      record_with_ages(kept_idle,   8'd10, base, 500, 99);
      record_with_ages(gone_idle,   8'd11, base, 500, 100);
      record_with_ages(kept_active, 8'd12, base, 999, 50);
      record_with_ages(gone_active, 8'd13, base, 1000, 50);
      record_with_ages(both,        8'd14, base, 2000, 150);
      for (int index = 0; index < 4; index++)
        record_with_ages(id, 8'd20, base, 300, 200);
      for (int index = 0; index < 30; index++)
        record_with_ages(id, 8'(30 + below(200)), base, 130 + below(1070), below(130));
      expect_scan(1'b1, 24'd100, 24'd1000, base);
      expect_scan(1'b1, 24'd100, 24'd1000, base + 24'd1);

      // hits on records just expired create new ones
      packet(gone_idle);
      packet(gone_active);
      packet(both);
      settle();
      check_statistics();

      // ages across the wrap of now
      configure(1'b0, 24'd100, 24'd1000, base + 24'd1);
      flush_quiet();
      configure(1'b0, 24'd100, 24'd1000, 24'd200);
      record_with_ages(id, 8'd40, 24'd200, 999, 99);
      record_with_ages(id, 8'd41, 24'd200, 1000, 20);
      record_with_ages(id, 8'd42, 24'd200, 300, 100);
      expect_scan(1'b1, 24'd100, 24'd1000, 24'd200);
      expect_scan(1'b1, 24'd100, 24'd1000, 24'd201);

      // expire_en low stops expiry, not a flush
      configure(1'b0, 24'd100, 24'd1000, 24'd201);
      for (int index = 0; index < 20; index++)
        record_with_ages(id, 8'(below(256)), 24'd201, 5000, 3000);
      wait_cycles(2000);
      flush_quiet();
      check_statistics();

      // zero timeouts disable
      configure(1'b0, 24'd0, 24'd0, 24'd300000);
      for (int index = 0; index < 12; index++)
        record_with_ages(id, 8'(below(256)), 24'd300000, 100000 + below(100000), below(1000) * 100);
      expect_scan(1'b1, 24'd0, 24'd0, 24'd300000);
      expect_scan(1'b1, 24'd0, 24'd150000, 24'd300000);
      expect_scan(1'b1, 24'd50000, 24'd0, 24'd300000);
      configure(1'b0, 24'd0, 24'd0, 24'd300000);
      flush_quiet();

      // largest timeout, across the wrap
      base = 24'hFFFF00;
      configure(1'b0, TIMEOUT_MAX, 24'd0, base);
      record_with_ages(id, 8'd50, base, 0, 0);
      expect_scan(1'b1, TIMEOUT_MAX, 24'd0, base + TIMEOUT_MAX - 24'd1);
      expect_scan(1'b1, TIMEOUT_MAX, 24'd0, base + TIMEOUT_MAX);
      configure(1'b0, 24'd0, TIMEOUT_MAX, base);
      record_with_ages(id, 8'd51, base, 0, 0);
      packet_at(id, base + 24'd5000);
      expect_scan(1'b1, 24'd0, TIMEOUT_MAX, base + TIMEOUT_MAX - 24'd1);
      expect_scan(1'b1, 24'd0, TIMEOUT_MAX, base + TIMEOUT_MAX);
      configure(1'b0, 24'd0, 24'd0, base);
      flush_quiet();

      // lowest invalid way first: ways 1 and 2 expire, then refill and evict
      full_set = 60;
      base     = 24'd900000;
      configure(1'b0, 24'd100, 24'd0, base);
      record_with_ages(way_flows[0], 8'(full_set), base, 0, 0);
      record_with_ages(way_flows[1], 8'(full_set), base, 200, 200);
      record_with_ages(way_flows[2], 8'(full_set), base, 200, 200);
      record_with_ages(way_flows[3], 8'(full_set), base, 0, 0);
      expect_scan(1'b1, 24'd100, 24'd0, base);
      configure(1'b0, 24'd100, 24'd0, base);
      record_with_ages(way_flows[4], 8'(full_set), base, 0, 0);
      record_with_ages(way_flows[5], 8'(full_set), base, 0, 0);
      packet_at(way_flows[0], base);
      packet_at(way_flows[3], base);
      record_with_ages(id, 8'(full_set), base, 0, 0);
      record_with_ages(id, 8'(full_set), base, 0, 0);
      settle();
      check_statistics();

      // and ways 0 and 3
      full_set = 61;
      record_with_ages(way_flows[0], 8'(full_set), base, 300, 300);
      record_with_ages(way_flows[1], 8'(full_set), base, 0, 0);
      record_with_ages(way_flows[2], 8'(full_set), base, 0, 0);
      record_with_ages(way_flows[3], 8'(full_set), base, 300, 300);
      expect_scan(1'b1, 24'd100, 24'd0, base);
      configure(1'b0, 24'd100, 24'd0, base);
      record_with_ages(way_flows[4], 8'(full_set), base, 0, 0);
      packet_at(way_flows[2], base);
      record_with_ages(way_flows[5], 8'(full_set), base, 0, 0);
      for (int index = 0; index < 3; index++)
        record_with_ages(id, 8'(full_set), base, 0, 0);
      settle();
      check_statistics();

      flush_quiet();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // flush: quiet, empty, behind packets, mask at first visit, with expiry
    // ----------------------------------------------------------------------
    task test_flush();
      int          one_per_set [256];
      int          seen_set;
      int          far_set;
      int          survivor;
      int          flushed;
      int          start;
      logic [255:0] first_word;

      exact      = 1'b1;
      tick_every = 2;
      drain_gap  = 1;
      configure(1'b0, 24'd64, 24'd256, 24'(random32()));
      start_run();

      // quiet flush with expire_en low
      for (int index = 0; index < 700; index++)
        packet(new_flow(8'(below(256))));
      settle();
      flush_quiet();
      check_statistics();

      // empty cache: only the marker
      flush_quiet();
      check_statistics();

      // flush right behind queued packets, traffic during the pass
      exact = 1'b0;
      for (int index = 0; index < 300; index++)
        packet(new_flow(8'(below(256))));
      for (int index = 0; index < 8; index++)
        packet(below(2) == 0 ? new_flow(8'(below(256))) : flow_count - 1 - below(300));
      send_flush();
      start = cycle;
      while (flush_open && cycle - start < 40000) begin
        if (below(4) == 0)
          packet(below(3) == 0 ? new_flow(8'(below(256))) : flow_count - 1 - below(300));
        else
          step();
      end
      wait_marker(40000);
      settle();
      flush_quiet();

      // the pass notes a set at its first visit
      for (int set = 0; set < 256; set++)
        one_per_set[set] = new_flow(8'(set));
      for (int set = 0; set < 256; set++)
        packet(one_per_set[set]);
      settle();
      drain_gap = 0;
      send_flush();
      start = cycle;
      while (receive_word.size() < RECEIVE_DEPTH) begin
        step();
        if (cycle - start > 20000) begin
          fail("flush exported nothing while evt credits were withheld");
          finish_run();
        end
      end
      wait_cycles(300);
      first_word = receive_word[0];
      seen_set   = int'(first_word[252:245]);
      far_set    = (seen_set + 128) % 256;
      survivor   = new_flow(8'(seen_set));
      flushed    = new_flow(8'(far_set));
      packet(survivor);
      packet(flushed);
      packet(one_per_set[(far_set + 10) % 256]);
      drain_gap = 1;
      wait_marker(40000);
      settle();
      if (pending[survivor].size() != 1)
        fail($sformatf("record created in set %0d after its flush visit did not survive the flush", seen_set));
      if (pending[flushed].size() != 0)
        fail($sformatf("record created in set %0d before its flush visit was not flushed", far_set));
      flush_quiet();

      // idle expiry racing the flush pass
      tick_every = 1;
      port.cfg_idle_timeout = 24'd40;
      port.cfg_expire_en    = 1'b1;
      for (int index = 0; index < 400; index++)
        packet(new_flow(8'(below(256))));
      send_flush();
      start = cycle;
      while (flush_open && cycle - start < 40000) begin
        if (below(4) == 0)
          packet(flow_count - 1 - below(400));
        else
          step();
      end
      wait_marker(40000);
      port.cfg_expire_en = 1'b0;
      settle();
      flush_quiet();
      report_counts();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // starve: expiry and flush progress with a full eviction buffer
    // ----------------------------------------------------------------------
    // Most picks miss, because each hot set holds four of its 64 flows.
    task starve_traffic(int pool []);
      if (upd_credits > 0)
        packet(pool[below(pool.size())]);
      else
        step();
    endtask

    task test_starve();
      int pool [];
      int stale;
      int start;

      exact      = 1'b0;
      tick_every = 1;
      drain_gap  = 1;
      configure(1'b1, 24'd1500, 24'd0, 24'(random32()));
      start_run();

      pool = new[256];
      foreach (pool[index])
        pool[index] = new_flow(8'(3 + index % 4));
      stale = new_flow(8'd130);
      packet(stale);
      for (int index = 0; index < 16; index++)
        packet(pool[index]);

      // every update evicts while evt credits trickle back
      drain_gap = 24;
      start     = cycle;
      while (pending[stale].size() != 0 && cycle - start < 140000)
        starve_traffic(pool);
      if (pending[stale].size() != 0)
        fail($sformatf("idle record not expired in %0d cycles while the eviction buffer was kept full",
                       cycle - start));
      else
        $display("idle record expired after %0d cycles of starved traffic", cycle - start);
      report_counts();

      send_flush();
      start = cycle;
      while (flush_open && cycle - start < 160000)
        starve_traffic(pool);
      if (flush_open)
        fail($sformatf("flush not finished in %0d cycles while the eviction buffer was kept full",
                       cycle - start));
      else
        $display("flush finished after %0d cycles of starved traffic", cycle - start);

      drain_gap          = 1;
      port.cfg_expire_en = 1'b0;
      wait_marker(300000);
      settle();
      flush_quiet();
      report_counts();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // hazard: scanner visits right behind updates and expiries of one record
    // ----------------------------------------------------------------------
    task test_hazard();
      int flows [256][3];
      int target;
      int stop_at;

      exact      = 1'b0;
      tick_every = 1;
      drain_gap  = 1;
      configure(1'b1, 24'd24, 24'd64, 24'(random32()));
      start_run();

      for (int set = 0; set < 256; set++)
        for (int index = 0; index < 3; index++)
          flows[set][index] = new_flow(8'(set));

      // follow the scanner, leaving it every other slot
      last_expiry_set = below(256);
      stop_at = cycle + 30000;
      while (cycle < stop_at) begin
        if (below(4) == 0) begin
          target = (last_expiry_set + below(4)) % 256;
          packet(flows[target][below(3)]);
        end
        step();
      end
      report_counts();

      // saturated, on the sets around the scanner
      stop_at = cycle + 10000;
      while (cycle < stop_at) begin
        target = (last_expiry_set + below(3)) % 256;
        packet(flows[target][below(3)]);
      end
      report_counts();

      // scattered, with backpressure
      stop_at = cycle + 10000;
      while (cycle < stop_at) begin
        if (below(50) == 0)
          drain_gap = below(4);
        if (below(3) == 0)
          packet(flows[below(256)][below(3)]);
        else
          step();
      end

      drain_gap          = 1;
      port.cfg_expire_en = 1'b0;
      settle();
      flush_quiet();
      report_counts();
      $display("expiries exported within 16 cycles of a packet of their flow: %0d sent before, %0d after",
               close_behind, close_ahead);
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // reset: mid-traffic resets at the minimum length
    // ----------------------------------------------------------------------
    task reset_traffic(int flows [], int length);
      int stop_at;
      stop_at = cycle + length;
      while (cycle < stop_at) begin
        if (below(40) == 0)
          drain_gap = below(3) == 0 ? 0 : 1 + below(3);
        if (upd_credits > 0)
          packet(flows[below(flows.size())]);
        else
          step();
      end
    endtask

    task test_reset();
      int flows [];
      int start;

      exact      = 1'b1;
      tick_every = 4;
      drain_gap  = 1;
      configure(1'b0, 24'd10, 24'd10, 24'(random32()));
      start_run();

      flows = new[240];
      foreach (flows[index])
        flows[index] = new_flow(8'(index % 40));

      for (int round = 0; round < 4; round++) begin
        reset_traffic(flows, 300 + below(1200));
        apply_reset(RESET_CYCLES, 1'b1);

        // the first entry goes in the first cycle that a credit allows
        wait_credits(1);
        packet(flows[below(flows.size())]);
        drain_gap = 1;
        if (round == 2) begin
          wait_cycles(below(100));
          apply_reset(RESET_CYCLES, 1'b0);
          wait_credits(1);
          packet(flows[below(flows.size())]);
        end
        reset_traffic(flows, 2000);
        drain_gap = 1;
        settle();
        check_statistics();
      end

      // reset during the sweep
      apply_reset(RESET_CYCLES, 1'b0);
      wait_cycles(100 + below(100));
      apply_reset(RESET_CYCLES, 1'b0);
      wait_credits(QUEUE_DEPTH);
      reset_traffic(flows, 1500);
      drain_gap = 1;
      settle();
      check_statistics();

      flush_quiet();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // random: everything at once
    // ----------------------------------------------------------------------
    task test_random();
      int flows [];
      int hot;
      int stop_at;
      int rate;
      int length;

      exact      = 1'b0;
      tick_every = 1;
      drain_gap  = 1;
      configure(1'b1, 24'd400, 24'd3000, 24'(random32()));
      start_run();

      flows = new[1200];
      hot   = below(256);
      foreach (flows[index])
        flows[index] = new_flow(index < 300 ? 8'(hot + index % 6) : 8'(below(256)));

      for (int episode = 0; episode < 40; episode++) begin
        rate   = below(4);
        length = 500 + below(2500);
        case (below(6))
          0:       drain_gap = 0;
          1:       drain_gap = 2 + below(8);
          default: drain_gap = 1;
        endcase
        if (drain_gap == 0)
          length = length / 2;
        tick_every = 1 + below(16);
        if (below(8) == 0)
          port.now = port.now + 24'(below(1 << 16));
        if (below(3) == 0) begin
          port.cfg_idle_timeout   = below(4) == 0 ? 24'd0 : 24'(8 + below(4000));
          port.cfg_active_timeout = below(4) == 0 ? 24'd0 : 24'(16 + below(20000));
          port.cfg_expire_en      = below(5) != 0;
        end
        if (!flush_open && below(3) == 0)
          send_flush();
        stop_at = cycle + length;
        while (cycle < stop_at) begin
          if (rate == 3 || below(4) < rate) begin
            if (upd_credits > 0)
              packet(below(2) == 0 ? flows[below(300)] : flows[below(1200)]);
            else
              step();
          end else
            step();
        end
      end
      report_counts();

      drain_gap          = 1;
      port.cfg_expire_en = 1'b0;
      wait_marker(300000);
      settle();
      flush_quiet();
      report_counts();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // ages: age compares at their boundaries, at every carry length
    // ----------------------------------------------------------------------
    // A stamp one tick younger than the timeout lies one above the low end
    // of the age window, and the two differ first at the lowest zero bit of
    // that end. The low end is given k trailing ones, so that the compare is
    // decided at bit k, for every k.
    // A low end with k trailing zeros and a one at k is the same for a
    // stamp one tick older, and stamps ahead of now test the upper end.
    function logic [23:0] low_with_carry(int k, bit borrow = 1'b0);
      logic [23:0] low;
      low = 24'(random32());
      for (int bit_index = 0; bit_index < 24; bit_index++)
        if (bit_index < k)
          low[bit_index] = !borrow;
        else if (bit_index == k)
          low[bit_index] = borrow;
      return low;
    endfunction

    function logic [23:0] timeout_to(logic [23:0] time_now, logic [23:0] low);
      logic [23:0] timeout;
      timeout = time_now - low;
      if (timeout == 0 || timeout > TIMEOUT_MAX)
        return 24'd0;
      return timeout;
    endfunction

    // Picks now, the two timeouts and the low ends of both windows.
    task pick_windows(int k, int k_active, bit borrow, output logic [23:0] time_now,
                      output logic [23:0] idle, output logic [23:0] active,
                      output logic [23:0] idle_low, output logic [23:0] active_low);
      do begin
        idle_low   = low_with_carry(k, borrow);
        time_now   = idle_low + 24'(1 + below(int'(TIMEOUT_MAX)));
        active_low = low_with_carry(k_active, !borrow);
        idle       = timeout_to(time_now, idle_low);
        active     = timeout_to(time_now, active_low);
      end while (idle == 0 || active == 0);
    endtask

    task test_ages();
      logic [23:0] time_now;
      logic [23:0] idle;
      logic [23:0] active;
      logic [23:0] idle_low;
      logic [23:0] active_low;
      logic [23:0] stamps [10];
      logic [23:0] first_stamp [16];
      logic [23:0] last_stamp [16];
      int          kinds;
      int          id;
      int          flood;
      bit          due;

      exact      = 1'b1;
      tick_every = 0;
      drain_gap  = 1;
      configure(1'b0, 24'd100, 24'd100, 24'd5000);
      start_run();

      // Stored records: both windows at their boundaries, and stamps a power
      // of two older or younger than each low end, each kind of record in
      // each of the four ways.
      for (int k = 0; k < 24; k++) begin
        pick_windows(k, (k + 7 + below(17)) % 24, k % 2 == 1, time_now, idle, active,
                     idle_low, active_low);
        configure(1'b0, idle, active, time_now);
        stamps[0] = idle_low;
        stamps[1] = k % 2 == 1 ? idle_low - 24'd1 : idle_low + 24'd1;
        stamps[2] = active_low;
        stamps[3] = k % 2 == 1 ? active_low + 24'd1 : active_low - 24'd1;
        stamps[4] = idle_low - (24'd1 << below(23));
        stamps[5] = time_now - (age(time_now, idle_low) >> (1 + below(23)));
        stamps[6] = active_low - (24'd1 << below(23));
        stamps[7] = time_now - (age(time_now, active_low) >> (1 + below(23)));
        stamps[8] = time_now + (24'd1 << k);
        stamps[9] = time_now + (24'd1 << below(24));
        kinds = 0;
        for (int older = 0; older < 10; older++)
          for (int newer = 0; newer < 10; newer++)
            if (older == newer || age(time_now, stamps[older]) > age(time_now, stamps[newer]))
              if (kinds < 16 && (older >= 8 || below(3) != 0)) begin
                first_stamp[kinds] = stamps[older];
                last_stamp[kinds]  = stamps[newer];
                kinds++;
              end
        for (int set = 0; set < kinds; set++)
          for (int way = 0; way < WAYS; way++) begin
            id = new_flow(8'(16 * (k % 8) + set));
            packet_at(id, first_stamp[(set + way) % kinds]);
            if (last_stamp[(set + way) % kinds] != first_stamp[(set + way) % kinds])
              packet_at(id, last_stamp[(set + way) % kinds]);
          end
        expect_scan(1'b1, idle, active, time_now);
        configure(1'b0, idle, active, time_now);
        flush_quiet();
        check_statistics();
      end

      // Write-back overlay: set 0 holds A, and A is hit back to back while
      // the scanner starts from set 0. Its first visit takes the reserved
      // slot right behind a hit, so the age of A is tested on the
      // write-back registers. Idle cases hit at the stamp under test, active
      // cases at now, with the first packet at the stamp under test. The
      // model cannot tell which hits land before the visit, so these rounds
      // are checked on the packets of each record and on the history of
      // ages, and each ends in a reset.
      exact = 1'b0;
      for (int round = 0; round < 192; round++) begin
        logic [23:0] low;
        logic [23:0] stamp;
        bit          idle_case;
        int          tries;
        apply_reset(RESET_CYCLES, 1'b0);
        wait_credits(QUEUE_DEPTH);
        idle_case = round % 2 == 0;
        // A stamp ahead of now is decided at bit k only where now holds a
        // zero there, which the two windows do not allow at k = 23.
        tries = 0;
        do begin
          pick_windows(round / 8, round / 8, (round / 2) % 4 == 2 ? idle_case : !idle_case,
                       time_now, idle, active, idle_low, active_low);
          tries++;
        end while ((round / 2) % 4 == 3 && time_now[round / 8] && tries < 64);
        low       = idle_case ? idle_low : active_low;
        case ((round / 2) % 4)
          0:       stamp = low;
          1:       stamp = low + 24'd1;
          2:       stamp = low - 24'd1;
          default: stamp = time_now + (24'd1 << (round / 8));
        endcase
        due = age(time_now, stamp) >= age(time_now, low);
        id  = new_flow(8'd0);
        configure(1'b0, idle_case ? idle : 24'd0, idle_case ? 24'd0 : active, time_now);
        packet_at(id, stamp);
        settle();
        for (flood = 0; flood < 8; flood++)
          packet_at(id, idle_case ? stamp : time_now);
        configure(1'b1, port.cfg_idle_timeout, port.cfg_active_timeout, time_now);
        for (flood = 0; flood < (due ? 400 : 200) &&
                        reason_count[REASON_IDLE] + reason_count[REASON_ACTIVE] == 0; flood++)
          packet_at(id, idle_case ? stamp : time_now);
        if (due && reason_count[REASON_IDLE] + reason_count[REASON_ACTIVE] == 0)
          fail($sformatf("round %0d: no expiry of A at the first visit behind its hits", round));
        port.cfg_expire_en = 1'b0;
        settle();
      end
      flush_quiet();
      report_counts();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // protocol: counterexamples of the pipeline model, at the ports
    // ----------------------------------------------------------------------
    // With expire_en low from reset the scanner stands at set 0, and every
    // complete pass brings it back there, so each flush visits set 0 first.
    task test_protocol();
      int flows [4];
      int late [2];
      int filler;
      int id;

      exact      = 1'b1;
      tick_every = 0;
      drain_gap  = 1;
      configure(1'b0, 24'd100, 24'd0, 24'd5000);
      start_run();

      // Visit right behind an update: A, A and a flush on consecutive
      // cycles, A in the first set of the pass.
      for (int round = 0; round < 4; round++) begin
        id = new_flow(8'd0);
        packet(id);
        packet(id);
        send_flush();
        wait_marker(20000);
        settle();
        if (reason_count[REASON_FORCED] != round + 1)
          fail($sformatf("%0d flushed records after %0d flushes of one record each",
                         reason_count[REASON_FORCED], round + 1));
      end
      check_statistics();

      // Update right behind an allocation: two and three new flows of one
      // set, one new flow twice, and once more with learn_en low behind it.
      for (int count = 2; count <= 4; count++) begin
        for (int index = 0; index < count; index++)
          flows[index] = new_flow(8'(7 + count));
        for (int index = 0; index < count; index++)
          packet(flows[index]);
      end
      id = new_flow(8'd20);
      packet(id);
      packet(id);
      id = new_flow(8'd21);
      packet(id);
      packet(id, 1'b0);
      id = new_flow(8'd22);
      packet(id, 1'b0);
      packet(id);
      settle();
      check_statistics();
      flush_quiet();
      check_statistics();

      // Two flushes back to back: the second starts its pass only after the
      // marker of the first.
      for (int index = 0; index < 40; index++)
        packet(new_flow(8'(below(256))));
      settle();
      id = markers;
      send_flush();
      send_entry(1'b1, 1'b1, 8'(random32()), random_key(), '0, '0, '0);
      flush_queued++;
      wait_marker(40000);
      settle();
      if (markers != id + 2 || flush_queued != 0)
        fail($sformatf("%0d markers for two flushes back to back", markers - id));
      check_statistics();

      // A masked way replaced by an eviction during the pass. Filler packets
      // of another set take every slot, so the pass has only the reserved
      // one, and the two late packets land between the first and second
      // visits of set 0.
      for (int index = 0; index < 4; index++) begin
        flows[index] = new_flow(8'd0);
        packet(flows[index]);
      end
      filler = new_flow(8'd5);
      settle();
      send_flush();
      while (pending[flows[0]].size() != 0 && flush_open)
        packet(filler);
      late[0] = new_flow(8'd0);
      late[1] = new_flow(8'd0);
      packet(late[0]);
      packet(late[1]);
      while (flush_open && pending[flows[1]].size() + pending[flows[2]].size() +
                           pending[flows[3]].size() != 0)
        packet(filler);
      wait_marker(20000);
      settle();
      if (reason_count[REASON_EVICTED] != 1)
        fail($sformatf("%0d evictions in the flushed set, one expected", reason_count[REASON_EVICTED]));
      if (pending[late[0]].size() != 1 || pending[late[1]].size() != 1)
        fail("a record created in set 0 after its first flush visit did not survive the pass");
      check_statistics();
      flush_quiet();
      check_statistics();

      // Idle expiry right behind an update: A twice with a stamp that the
      // idle timeout has reached, the scanner started as the first A
      // reaches the queue head, at four offsets.
      exact = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        apply_reset(RESET_CYCLES, 1'b0);
        wait_credits(QUEUE_DEPTH);
        id = new_flow(8'd0);
        packet_at(id, 24'd4000);
        packet_at(id, 24'd4000);
        wait_cycles(offset);
        port.cfg_expire_en = 1'b1;
        wait_cycles(64);
        port.cfg_expire_en = 1'b0;
        settle();
        if (pending[id].size() != 0)
          fail($sformatf("record of A not expired with offset %0d", offset));
      end
      report_counts();
      check_end();
    endtask

    // ----------------------------------------------------------------------
    // Run
    // ----------------------------------------------------------------------
    task run();
      int seed;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "back_to_back";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 20);
      for (int index = 0; index < test_name.len(); index++)
        random_state = random_state * 64'd1099511628211 + longint'(test_name[index]);
      void'(random32());

      model                   = new(0, WAYS);
      port.rst_n              = 1'b0;
      port.scan_en            = 1'b0;
      port.scan_in            = 2'b00;
      port.upd_valid          = 1'b0;
      port.upd_flush          = 1'b0;
      port.upd_learn          = 1'b1;
      port.upd_set            = '0;
      port.upd_key            = '0;
      port.upd_bytes          = '0;
      port.upd_flags          = '0;
      port.upd_time           = '0;
      port.evt_credit         = 1'b0;
      port.now                = '0;
      port.cfg_idle_timeout   = '0;
      port.cfg_active_timeout = '0;
      port.cfg_expire_en      = 1'b0;
      cycle                   = 0;
      errors                  = 0;
      flow_count              = 0;
      packet_sequence         = 0;
      watching                = 1'b0;
      quiet_check             = 1'b0;
      flush_open              = 1'b0;
      flush_queued            = 0;
      markers                 = 0;
      completions             = 0;
      close_behind            = 0;
      close_ahead             = 0;
      figure_start            = -1;
      figure_end              = -1;
      last_take               = 0;
      drain_gap               = 1;
      upd_credits             = 0;
      clear_counts();

      // Counter overflow needs 2^32 packets or 2^40 octets in one record,
      // which no run can send through the ports. The own test in
      // tests/overflow preloads such records instead.
      case (test_name)
        "back_to_back": begin cycle_limit = 40000;  test_back_to_back(); end
        "evict":        begin cycle_limit = 80000;  test_evict();        end
        "expiry":       begin cycle_limit = 120000; test_expiry();       end
        "flush":        begin cycle_limit = 200000; test_flush();        end
        "starve":       begin cycle_limit = 700000; test_starve();       end
        "hazard":       begin cycle_limit = 100000; test_hazard();       end
        "reset":        begin cycle_limit = 60000;  test_reset();        end
        "random":       begin cycle_limit = 400000; test_random();       end
        "protocol":     begin cycle_limit = 200000; test_protocol();     end
        "ages":         begin cycle_limit = 400000; test_ages();         end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("test %s: %0d cycles", test_name, cycle);
      finish_run();
    endtask

    function new(virtual fmc_slice_tb_if port);
      this.port = port;
    endfunction

  endclass

endpackage
