// ==========================================================================
// fmc_top_tb.sv : self-checking testbench of the top level
// ==========================================================================
`timescale 1ns/1ps

module fmc_top_tb;

  import fmc_ref_pkg::*;

  // ------------------------------------------------------------------------
  // Ports and clock
  // ------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic [191:0] desc_data;
  logic         desc_ready;
  logic         tick;
  logic         exp_valid;
  logic [255:0] exp_data;
  logic         exp_ready;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  fmc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .tick       (tick),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_ready  (exp_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real half_period_ns;

  initial begin
    real period_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ns = period_ns / 2.0;
    clk = 1'b0;
    forever #(half_period_ns) clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------
  typedef logic [121:0] location_t;

  typedef struct {
    logic [23:0] stamp;
    logic [15:0] bytes;
    logic [7:0]  flags;
    longint      order;
    longint      cycle;
  } sent_t;

  typedef struct {
    reply_t      reply;
    longint      order;
    bit          check_data;
    bit          after_command;
    longint      count_floor;
    longint      bound_flush;
    longint      accept_cycle;
  } expected_reply_t;

  typedef enum int {PHASE_START, PHASE_HELD, PHASE_SWEEP, PHASE_RUNNING} phase_t;
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;
  typedef enum int {GEN_NONE, GEN_LIVE, GEN_NEW, GEN_MIX, GEN_SINGLE, GEN_GROUP, GEN_NEW_SLICE} generator_t;

  fmc_top_model    model;
  string           test_name;
  longint          cycle;
  longint          cycle_limit;
  int              errors;

  // Reset tracking
  phase_t          phase;
  longint          reset_edge;
  longint          release_edge;
  longint          ready_edge;
  int              reset_taken_descriptors;
  int              reset_taken_words;
  bit              taken_at_ready;

  // Stimulus
  logic [191:0]    stimulus[$];
  bit              desc_taken;
  bit              from_stimulus;
  generator_t      generator;
  key_t            live_keys[$];
  key_t            group_keys[$];
  key_t            single_key;
  int              new_percent;
  logic [1:0]      new_slice;
  int              group_gap;
  int              generator_pause;
  bit              avoid_sets;
  logic [1:0]      avoid_slice;
  int              avoid_below;
  ready_mode_t     ready_mode;
  int              ready_percent;
  int              tick_period;
  bit              tick_enable;
  logic [15:0]     next_tag;

  // Scoreboard
  sent_t           flows[location_t][$];
  expected_reply_t replies[$];
  record_t         expected[SLICES][$];
  longint          flush_pending[$];
  longint          visited_cycle[SLICES*SETS];
  bit              exact;
  bit              exact_allowed;
  bit              expiry_forbidden;
  bit              timeouts_steady;
  bit              settled;
  longint          accepted_total;
  longint          last_packet_order;
  longint          packets_since_reset;
  longint          drops_since_reset;
  longint          records_since_reset;
  longint          reason_count[8];
  longint          protected_idle;
  logic [23:0]     idle_floor;
  logic [23:0]     active_floor;
  logic [23:0]     timeout_change_now;
  longint          records_total;
  longint          replies_total;
  longint          last_command_order;
  longint          records_at_reply;
  bit              turn_check;
  int              turn_checks;
  longint          forced_at_reply[longint];
  longint          cycle_at_reply[longint];
  longint          stall_at_reply[longint];
  longint          last_stall_cycle;
  int              bounded_reads;

  // Export port
  bit              exp_held;
  logic [255:0]    exp_held_data;

  // Windows and limits
  longint          window_cycle;
  longint          window_accepted;
  longint          desc_low_cycles;
  bit              low_track;
  longint          low_run;
  longint          low_longest;
  int              lateness_limit;
  int              single_window;
  int              saturated_window;
  bit              verbose;

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (replies.size() != 0)
      fail($sformatf("%0d replies never came", replies.size()));
    if (errors == 0) begin
      $display("%s: %0d cycles, %0d descriptors, %0d records, %0d replies", test_name,
               cycle, accepted_total, records_total, replies_total);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Keys
  // ------------------------------------------------------------------------
  function automatic key_t random_key();
    logic [127:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom};
    return bits[111:0];
  endfunction

  function automatic bit key_avoided(key_t key);
    logic [1:0] slice;
    logic [7:0] set;
    if (!avoid_sets)
      return 1'b0;
    slice = slice_of(key, model.seed);
    set   = set_of(key, model.seed);
    return slice == avoid_slice && int'(set) < avoid_below;
  endfunction

  function automatic key_t key_in(logic [1:0] slice, logic [7:0] set);
    key_t key;
    do
      key = random_key();
    while (slice_of(key, model.seed) != slice || set_of(key, model.seed) != set);
    return key;
  endfunction

  function automatic key_t key_in_slice(logic [1:0] slice);
    key_t key;
    do
      key = random_key();
    while (slice_of(key, model.seed) != slice);
    return key;
  endfunction

  // Live keys that the cache can hold together: at most WAYS per set.
  function automatic void pick_live_keys(int count);
    int load[SLICES*SETS];
    key_t key;
    int   bucket;
    foreach (load[index])
      load[index] = 0;
    live_keys.delete();
    while (live_keys.size() < count) begin
      key    = random_key();
      bucket = int'(slice_of(key, model.seed)) * SETS + int'(set_of(key, model.seed));
      if (load[bucket] < 4 && !key_avoided(key)) begin
        load[bucket]++;
        live_keys.push_back(key);
      end
    end
  endfunction

  // Live keys that fill every way of a few sets in each slice
  function automatic void pick_dense_keys(int sets_per_slice);
    int   load[SLICES*SETS];
    int   chosen[SLICES];
    key_t key;
    int   bucket;
    foreach (load[index])
      load[index] = 0;
    foreach (chosen[slice])
      chosen[slice] = 0;
    live_keys.delete();
    while (live_keys.size() < 4 * SLICES * sets_per_slice) begin
      key    = random_key();
      bucket = int'(slice_of(key, model.seed)) * SETS + int'(set_of(key, model.seed));
      if (load[bucket] == 0 && chosen[bucket / SETS] < sets_per_slice) begin
        chosen[bucket / SETS]++;
        load[bucket]++;
        live_keys.push_back(key);
      end else if (load[bucket] > 0 && load[bucket] < 4) begin
        load[bucket]++;
        live_keys.push_back(key);
      end
    end
  endfunction

  function automatic logic [191:0] packet_of(key_t key);
    logic [63:0] junk;
    junk = {$urandom, $urandom};
    return packet_descriptor(key, 16'(40 + $urandom_range(1478)), 8'($urandom), junk[51:0]);
  endfunction

  // ------------------------------------------------------------------------
  // Generator
  // ------------------------------------------------------------------------
  function automatic bit generate_descriptor(output logic [191:0] word);
    key_t key;
    word = '0;
    if (generator_pause > 0) begin
      generator_pause--;
      return 1'b0;
    end
    case (generator)
      GEN_LIVE:
        key = live_keys[$urandom_range(live_keys.size() - 1)];
      GEN_NEW:
        do key = random_key(); while (key_avoided(key));
      GEN_MIX:
        if ($urandom_range(99) < new_percent) begin
          do key = random_key(); while (key_avoided(key));
        end else begin
          key = live_keys[$urandom_range(live_keys.size() - 1)];
        end
      GEN_SINGLE:
        key = single_key;
      GEN_NEW_SLICE:
        do key = random_key(); while (key_avoided(key) || slice_of(key, model.seed) != new_slice);
      GEN_GROUP: begin
        key = group_keys[$urandom_range(group_keys.size() - 1)];
        generator_pause = group_gap;
      end
      default:
        return 1'b0;
    endcase
    word = packet_of(key);
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Drive on the falling edge
  // ------------------------------------------------------------------------
  always @(negedge clk) begin
    logic [191:0] word;

    if (!desc_valid || desc_taken) begin
      desc_valid     = 1'b0;
      from_stimulus  = 1'b0;
      if (stimulus.size() > 0) begin
        desc_data     = stimulus.pop_front();
        desc_valid    = 1'b1;
        from_stimulus = 1'b1;
      end else if (phase == PHASE_RUNNING && generate_descriptor(word)) begin
        desc_data  = word;
        desc_valid = 1'b1;
      end
    end
    desc_taken = 1'b0;

    case (ready_mode)
      READY_ALWAYS: exp_ready = 1'b1;
      READY_NEVER:  exp_ready = 1'b0;
      default:      exp_ready = $urandom_range(99) < ready_percent;
    endcase

    tick = tick_enable && phase == PHASE_RUNNING && tick_period > 0 &&
           (cycle % tick_period) == 0;
  end

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------
  function automatic void clear_scoreboard();
    flows.delete();
    replies.delete();
    foreach (expected[slice])
      expected[slice].delete();
    flush_pending.delete();
    forced_at_reply.delete();
    cycle_at_reply.delete();
    stall_at_reply.delete();
    foreach (visited_cycle[index])
      visited_cycle[index] = -1;
    model.reset();
    exact                = exact_allowed;
    settled              = 1'b1;
    packets_since_reset  = 0;
    drops_since_reset    = 0;
    records_since_reset  = 0;
    last_packet_order = -1;
    protected_idle       = 0;
    idle_floor           = model.idle_timeout;
    active_floor         = model.active_timeout;
    timeout_change_now   = model.now;
    foreach (reason_count[reason])
      reason_count[reason] = 0;
  endfunction

  function automatic void collect_predictions();
    for (int slice = 0; slice < SLICES; slice++) begin
      while (model.slice[slice].exported.size() > 0) begin
        record_t entry;
        entry = model.slice[slice].exported.pop_front();
        if (exact)
          expected[slice].push_back(entry);
      end
    end
  endfunction

  function automatic void leave_exact(string why);
    if (!exact)
      return;
    if (verbose)
      $display("cycle %0d: exact prediction off, %s", cycle, why);
    exact = 1'b0;
    foreach (expected[slice])
      expected[slice].delete();
  endfunction

  function automatic void accept_packet(logic [191:0] word);
    key_t        key;
    logic [1:0]  slice;
    logic [7:0]  set;
    outcome_t    outcome;
    sent_t       sent;
    location_t   location;
    bit          sure_drop;

    key = descriptor_key(word);
    if (flush_pending.size() > 0)
      leave_exact("packet behind a flush");

    // With learn_en = 0, a key with no packet left to export has no record
    // and none on its way, so its packet is a drop even where the model
    // no longer follows the design.
    location  = {slice_of(key, model.seed), set_of(key, model.seed), key};
    sure_drop = !model.learn_en() && !(flows.exists(location) && flows[location].size() > 0);
    sent.stamp    = model.now;
    sent.bytes    = descriptor_bytes(word);
    sent.flags    = descriptor_flags(word);
    sent.order = accepted_total;
    sent.cycle    = cycle;
    outcome = model.packet(key, sent.bytes, sent.flags, slice, set);
    packets_since_reset++;
    last_packet_order = accepted_total;
    settled = 1'b0;
    if (exact && sure_drop && outcome != OUTCOME_DROPPED)
      fail($sformatf("model holds key %028h, whose packets have all been exported", key));
    if (outcome == OUTCOME_DROPPED || (!exact && sure_drop)) begin
      if (!exact && !sure_drop)
        fail("learn_en = 0 outside an exactly predicted phase: the bench cannot tell drops");
      drops_since_reset++;
    end else begin
      location = {slice, set, key};
      flows[location].push_back(sent);
    end
    collect_predictions();
  endfunction

  function automatic logic [63:0] statistic_expected(int index);
    case (index)
      STAT_HITS:    return 64'(packets_since_reset - records_since_reset - drops_since_reset);
      STAT_CREATED: return 64'(records_since_reset);
      STAT_DROPPED: return 64'(drops_since_reset);
      STAT_EVICTED: return 64'(reason_count[REASON_EVICTED]);
      STAT_IDLE:    return 64'(reason_count[REASON_IDLE]);
      STAT_ACTIVE:  return 64'(reason_count[REASON_ACTIVE]);
      STAT_FORCED:  return 64'(reason_count[REASON_FORCED]);
      default:      return 64'(packets_since_reset);
    endcase
  endfunction

  // The smallest timeout that may still be in force in some slice. Zero
  // stands for disabled and gives way to any enabled value.
  function automatic logic [23:0] lower_timeout(logic [23:0] floor, logic [23:0] value);
    if (value != 0 && (floor == 0 || value < floor))
      return value;
    return floor;
  endfunction

  function automatic void accept_command(logic [191:0] word);
    expected_reply_t entry;
    logic [3:0]      command_type;
    logic [7:0]      address;
    command_type     = descriptor_type(word);
    address          = word[23:16];
    entry.reply      = model.command(command_type, word[15:0], address, word[55:24]);
    if (command_type == TYPE_CFG_WRITE && !entry.reply.error &&
        (address == ADDR_IDLE || address == ADDR_ACTIVE || address == ADDR_CONTROL)) begin
      idle_floor         = lower_timeout(idle_floor, model.idle_timeout);
      active_floor       = lower_timeout(active_floor, model.active_timeout);
      timeout_change_now = model.now;
    end
    entry.order         = accepted_total;
    entry.check_data    = 1'b1;
    entry.after_command = last_command_order == accepted_total - 1;
    last_command_order  = accepted_total;
    if (command_type == TYPE_STAT_READ && int'(address) < STATS) begin
      // Counters match the bench only once the design is empty and idle.
      entry.check_data = settled;
      if (settled)
        entry.reply.data = statistic_expected(int'(address));
    end

    // A counter read takes its value a few cycles after acceptance, so it
    // holds at least the records of its reason seen by then. A forced read
    // behind a flush that waits for an earlier one counts none of the
    // waiting flush's records, so it holds at most the forced records seen
    // up to the earlier flush's reply.
    entry.count_floor  = -1;
    entry.bound_flush  = -1;
    entry.accept_cycle = cycle;
    if (command_type == TYPE_STAT_READ)
      case (int'(address))
        STAT_EVICTED: entry.count_floor = reason_count[REASON_EVICTED];
        STAT_IDLE:    entry.count_floor = reason_count[REASON_IDLE];
        STAT_ACTIVE:  entry.count_floor = reason_count[REASON_ACTIVE];
        STAT_FORCED: begin
          entry.count_floor = reason_count[REASON_FORCED];
          if (flush_pending.size() >= 2)
            entry.bound_flush = flush_pending[flush_pending.size() - 2];
        end
        default: ;
      endcase
    if (command_type == TYPE_FLUSH) begin
      flush_pending.push_back(accepted_total);
      if (exact) begin
        model.flush_all();
        collect_predictions();
      end
    end
    replies.push_back(entry);
  endfunction

  function automatic void check_reply(logic [255:0] word);
    reply_t          got;
    expected_reply_t want;
    got = decode_reply(word);
    replies_total++;
    if (!reply_padding_clear(word))
      fail($sformatf("reply with non-zero padding %064h", word));
    if (replies.size() == 0) begin
      fail($sformatf("reply with no command: %s", reply_text(got)));
      return;
    end
    want = replies.pop_front();

    // Round-robin export: once a reply is granted, the next one waiting in
    // the reply queue follows after at most one record of each slice.
    if (turn_check && want.after_command) begin
      turn_checks++;
      if (records_total - records_at_reply > SLICES)
        fail($sformatf("%0d records between the replies of two commands sent back to back: %s",
                       records_total - records_at_reply, reply_text(got)));
    end
    records_at_reply = records_total;
    if (got.tag != want.reply.tag || got.command != want.reply.command ||
        got.address != want.reply.address || got.error != want.reply.error) begin
      fail($sformatf("reply %s, expected %s", reply_text(got), reply_text(want.reply)));
      return;
    end
    if (want.check_data && got.data != want.reply.data) begin
      fail($sformatf("reply data %s, expected %s", reply_text(got), reply_text(want.reply)));
    end else if (!want.check_data && got.data[63:48] != 0) begin
      fail($sformatf("counter wider than 48 bits: %s", reply_text(got)));
    end
    check_counter_bounds(got, want);
    if (got.command == TYPE_FLUSH)
      flush_done(want.order);
  endfunction

  // The upper bound holds only if the waiting flush cannot have been sent
  // before the read took its value. With the export port ready throughout,
  // the earlier reply reaches the port within a few cycles of entering the
  // export queue, which is what releases the waiting flush, so a reply seen
  // 64 cycles or more after the read was accepted proves it.
  function automatic void check_counter_bounds(reply_t got, expected_reply_t want);
    if (want.count_floor >= 0 && longint'(got.data) < want.count_floor)
      fail($sformatf("counter %0d below the %0d records of its reason already exported: %s",
                     got.address, want.count_floor, reply_text(got)));
    if (want.bound_flush < 0 || !forced_at_reply.exists(want.bound_flush))
      return;
    if (cycle_at_reply[want.bound_flush] - want.accept_cycle < 64 ||
        stall_at_reply[want.bound_flush] >= want.accept_cycle)
      return;
    bounded_reads++;
    if (longint'(got.data) > forced_at_reply[want.bound_flush])
      fail($sformatf("forced counter %0d read behind a waiting flush counts its records, %0d forced before the earlier reply: %s",
                     got.data, forced_at_reply[want.bound_flush], reply_text(got)));
  endfunction

  // Every packet accepted before the flush must have left before its reply.
  function automatic void flush_done(longint order);
    if (flush_pending.size() == 0 || flush_pending[0] != order) begin
      fail("flush reply out of order with its flush");
      return;
    end
    void'(flush_pending.pop_front());
    forced_at_reply[order] = reason_count[REASON_FORCED];
    cycle_at_reply[order]  = cycle;
    stall_at_reply[order]  = last_stall_cycle;
    foreach (flows[location])
      if (flows[location].size() > 0 && flows[location][0].order < order) begin
        fail($sformatf("flush reply before the record of key %028h (packet %0d, flush %0d)",
                       location[111:0], flows[location][0].order, order));
        break;
      end
    if (exact)
      foreach (expected[slice])
        foreach (expected[slice][index])
          if (expected[slice][index].reason == REASON_FORCED) begin
            fail($sformatf("flush reply before %s", record_text(expected[slice][index])));
            break;
          end
    foreach (visited_cycle[index])
      visited_cycle[index] = -1;
    if (flush_pending.size() == 0 && last_packet_order < order) begin
      foreach (flows[location])
        if (flows[location].size() > 0) begin
          fail($sformatf("%0d packets of key %028h never exported", flows[location].size(),
                         location[111:0]));
          break;
        end
      flows.delete();
      foreach (expected[slice])
        expected[slice].delete();
      foreach (model.slice[slice])
        model.slice[slice].clear_records();
      exact        = exact_allowed;
      settled      = 1'b1;
      idle_floor   = model.idle_timeout;
      active_floor = model.active_timeout;
    end
  endfunction

  function automatic void check_record(logic [255:0] word);
    record_t     got;
    location_t   location;
    int          count;
    longint      octets;
    logic [7:0]  flags;
    int          bucket;
    bit          found;

    got = decode_record(word);
    records_total++;
    records_since_reset++;
    if (word[253] != 1'b0)
      fail($sformatf("record bit 253 set: %s", record_text(got)));
    if (!(got.reason inside {REASON_IDLE, REASON_ACTIVE, REASON_FORCED, REASON_EVICTED})) begin
      fail($sformatf("end reason %0d: %s", got.reason, record_text(got)));
      return;
    end
    reason_count[got.reason]++;

    // Contents: a record holds the oldest packets of its flow at its place.
    location = {got.slice, got.set, got.key};
    if (!flows.exists(location) || flows[location].size() == 0) begin
      fail($sformatf("record with no packet behind it: %s", record_text(got)));
      return;
    end
    count = int'(got.packets);
    if (count < 1 || count > flows[location].size()) begin
      fail($sformatf("record counts %0d packets, %0d sent: %s", count,
                     flows[location].size(), record_text(got)));
      return;
    end
    octets = 0;
    flags  = '0;
    for (int index = 0; index < count; index++) begin
      octets += flows[location][index].bytes;
      flags  |= flows[location][index].flags;
    end
    if (got.octets != 40'(octets) || got.flags != flags ||
        got.first != flows[location][0].stamp || got.last != flows[location][count-1].stamp)
      fail($sformatf("record %s, expected octets %0d flags %02h first %0d last %0d",
                     record_text(got), octets, flags, flows[location][0].stamp,
                     flows[location][count-1].stamp));

    // End reasons
    bucket = int'(got.slice) * SETS + int'(got.set);
    case (got.reason)
      REASON_IDLE, REASON_ACTIVE: begin
        if (expiry_forbidden || exact)
          fail($sformatf("expiry where none can happen: %s", record_text(got)));
        if (got.reason == REASON_IDLE &&
            !timeout_reached(model.now, got.last, idle_floor))
          fail($sformatf("idle expiry at now %0d before timeout %0d: %s", model.now,
                         idle_floor, record_text(got)));
        if (got.reason == REASON_ACTIVE &&
            !timeout_reached(model.now, got.first, active_floor))
          fail($sformatf("active expiry at now %0d before timeout %0d: %s", model.now,
                         active_floor, record_text(got)));
        // The active age exceeds the idle age by last - first, so where the
        // idle timeout plus that span is no more than the active timeout, the
        // idle timeout is reached first and must give the reason.
        if (got.reason == REASON_ACTIVE && timeouts_steady && model.idle_timeout != 0 &&
            {1'b0, model.idle_timeout} + {1'b0, age(got.last, got.first)} <=
            {1'b0, model.active_timeout})
          fail($sformatf("active expiry where idle timeout %0d came first: %s",
                         model.idle_timeout, record_text(got)));
        if (got.reason == REASON_IDLE && avoid_sets && got.slice == avoid_slice &&
            int'(got.set) < avoid_below)
          protected_idle++;
      end
      REASON_FORCED: begin
        if (flush_pending.size() == 0)
          fail($sformatf("forced end with no flush: %s", record_text(got)));
        else if (visited_cycle[bucket] >= 0 && flows[location][0].cycle > visited_cycle[bucket])
          fail($sformatf("flush took a record created after it visited the set: %s",
                         record_text(got)));
        if (visited_cycle[bucket] < 0)
          visited_cycle[bucket] = cycle;
      end
      default: ;
    endcase

    // Exact prediction: evictions in slice order, a flush in any order
    // within its own block.
    if (exact) begin
      found = 1'b0;
      if (got.reason == REASON_EVICTED) begin
        if (expected[got.slice].size() > 0 && expected[got.slice][0].reason == REASON_EVICTED &&
            same_record(expected[got.slice][0], got)) begin
          void'(expected[got.slice].pop_front());
          found = 1'b1;
        end
      end else if (got.reason == REASON_FORCED) begin
        foreach (expected[got.slice][index]) begin
          if (expected[got.slice][index].reason != REASON_FORCED)
            break;
          if (same_record(expected[got.slice][index], got)) begin
            expected[got.slice].delete(index);
            found = 1'b1;
            break;
          end
        end
      end

      // A wrong field is reported once. The entry of the same key is then
      // taken off the prediction so that later records still compare.
      if (!found) begin
        if (expected[got.slice].size() > 0)
          fail($sformatf("record %s, model expects %s", record_text(got),
                         record_text(expected[got.slice][0])));
        else
          fail($sformatf("record %s, model expects none", record_text(got)));
        foreach (expected[got.slice][index])
          if (expected[got.slice][index].key == got.key) begin
            expected[got.slice].delete(index);
            break;
          end
      end
    end

    repeat (count)
      void'(flows[location].pop_front());
  endfunction

  function automatic void take_word(logic [255:0] word);
    case (word_kind(word))
      KIND_RECORD: check_record(word);
      KIND_REPLY:  check_reply(word);
      default:     fail($sformatf("export word of kind %0d: %064h", word_kind(word), word));
    endcase
  endfunction

  // Records still held long after a timeout. Called at each tick while
  // expiry is free to run. The limit allows several scanner passes, so it
  // catches a scanner that stops and asserts no rate.
  function automatic void check_lateness();
    if (lateness_limit <= 0 || !model.expire_en() ||
        age(model.now, timeout_change_now) <= 24'(lateness_limit))
      return;
    foreach (flows[location]) begin
      if (flows[location].size() == 0)
        continue;
      if (model.idle_timeout != 0 &&
          age(model.now, flows[location][$].stamp) > model.idle_timeout + 24'(lateness_limit)) begin
        fail($sformatf("key %028h idle for %0d ticks and still held", location[111:0],
                       age(model.now, flows[location][$].stamp)));
        break;
      end
      if (model.active_timeout != 0 &&
          age(model.now, flows[location][0].stamp) > model.active_timeout + 24'(lateness_limit)) begin
        fail($sformatf("key %028h active for %0d ticks and still held", location[111:0],
                       age(model.now, flows[location][0].stamp)));
        break;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Monitor on the rising edge
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    bit desc_transfer;
    bit exp_transfer;

    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

    desc_transfer = desc_valid && desc_ready;
    exp_transfer  = exp_valid && exp_ready;

    // Reset phases
    if (!rst_n && (phase == PHASE_START || phase == PHASE_RUNNING || phase == PHASE_SWEEP)) begin
      phase      = PHASE_HELD;
      reset_edge = cycle;
      clear_scoreboard();
      exp_held   = 1'b0;
    end else if (rst_n && phase == PHASE_HELD) begin
      phase        = PHASE_SWEEP;
      release_edge = cycle;
    end

    if (phase == PHASE_HELD || phase == PHASE_SWEEP) begin
      if (cycle <= reset_edge + 2) begin
        reset_taken_descriptors += int'(desc_transfer);
        reset_taken_words       += int'(exp_transfer);
        desc_taken = desc_transfer;
      end else begin
        if (exp_valid !== 1'b0)
          fail("exp_valid not low during reset");
        if (desc_ready !== 1'b0 && (phase == PHASE_HELD || cycle <= release_edge + 2 + 256))
          fail("desc_ready high before the sweep could end");
        if (phase == PHASE_SWEEP && cycle > release_edge + 600)
          fail("desc_ready not back 600 cycles after reset");
        if (desc_ready === 1'b1 && phase == PHASE_SWEEP) begin
          phase      = PHASE_RUNNING;
          ready_edge = cycle;
        end
      end
    end

    if (phase == PHASE_RUNNING) begin
      // Export port
      if (exp_held && (exp_valid !== 1'b1 || exp_data !== exp_held_data))
        fail("export word changed before it was taken");
      if (exp_valid === 1'b1 && ^exp_data === 1'bx)
        fail("exp_data unknown while valid");
      if (exp_transfer)
        take_word(exp_data);
      if (!exp_ready)
        last_stall_cycle = cycle;
      exp_held      = exp_valid === 1'b1 && !exp_ready;
      exp_held_data = exp_data;

      // A tick sampled at the accepting edge is in the stamp and in a read
      // of now, so the count moves before the descriptor is taken.
      if (tick) begin
        model.advance();
        check_lateness();
      end

      // Descriptor port
      if (desc_ready !== 1'b1)
        desc_low_cycles++;
      if (low_track) begin
        low_run = (desc_ready !== 1'b1) ? low_run + 1 : 0;
        if (low_run > low_longest)
          low_longest = low_run;
      end
      if (desc_transfer) begin
        if (descriptor_type(desc_data) == TYPE_PACKET)
          accept_packet(desc_data);
        else
          accept_command(desc_data);
        accepted_total++;
        desc_taken = 1'b1;
        if (cycle == ready_edge)
          taken_at_ready = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_running();
    while (phase != PHASE_RUNNING)
      @(negedge clk);
  endtask

  task automatic reset_dut(int low_cycles = 8);
    @(negedge clk);
    tick_enable = 1'b0;
    rst_n       = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    wait_running();
    tick_enable = 1'b1;
  endtask

  task automatic send(logic [191:0] word);
    stimulus.push_back(word);
  endtask

  task automatic command(logic [3:0] command_type, logic [7:0] address, logic [31:0] wdata = '0);
    logic [191:0] filler;
    filler = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    send(command_descriptor(command_type, next_tag, address, wdata, filler));
    next_tag++;
  endtask

  task automatic wait_sent();
    @(negedge clk);
    while (stimulus.size() > 0 || (desc_valid && from_stimulus))
      @(negedge clk);
  endtask

  task automatic wait_replies(int limit = 20000);
    int waited = 0;
    wait_sent();
    if (verbose)
      $display("cycle %0d: waiting for %0d replies", cycle, replies.size());
    while (replies.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (replies.size() > 0)
      fail($sformatf("%0d replies outstanding after %0d cycles", replies.size(), limit));
  endtask

  task automatic stop_traffic();
    generator = GEN_NONE;
    wait_sent();
    while (desc_valid)
      @(negedge clk);
  endtask

  task automatic quiesce(int cycles = 200);
    stop_traffic();
    ready_mode = READY_ALWAYS;
    wait_cycles(cycles);
  endtask

  task automatic flush_and_wait(int limit = 40000);
    command(TYPE_FLUSH, 8'h00);
    wait_replies(limit);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    command(TYPE_CFG_WRITE, address, value);
  endtask

  task automatic set_timeouts(logic [23:0] idle, logic [23:0] active);
    write_register(ADDR_IDLE, {8'h00, idle});
    write_register(ADDR_ACTIVE, {8'h00, active});
    wait_replies();
  endtask

  task automatic read_everything();
    for (int address = 0; address <= 4; address++)
      command(TYPE_CFG_READ, address[7:0]);
    for (int index = 0; index < STATS; index++)
      command(TYPE_STAT_READ, index[7:0]);
    wait_replies();
  endtask

  // Drains the design, flushes it empty and compares every counter.
  task automatic final_check();
    quiesce();
    flush_and_wait();
    if (!settled)
      fail("design not empty after the final flush");
    read_everything();
  endtask

  task automatic open_window();
    window_cycle    = cycle;
    window_accepted = accepted_total;
  endtask

  function automatic longint window_rate();
    return (accepted_total - window_accepted) * 1000 / (cycle - window_cycle);
  endfunction

  task automatic warm_up(int count);
    pick_live_keys(count);
    foreach (live_keys[index])
      send(packet_of(live_keys[index]));
    wait_sent();
    wait_cycles(100);
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  // Throughput on live flows
  task automatic test_workload();
    longint rate;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    tick_period = 64;
    warm_up(2048);
    generator = GEN_LIVE;
    wait_cycles(200);
    open_window();
    wait_cycles(20000);
    rate = window_rate();
    generator = GEN_NONE;
    $display("FIGURE desc_per_kcycle %0d", rate);
    if (rate < 990)
      fail($sformatf("%0d descriptors per 1,000 cycles on live flows, below 990", rate));
    if (!exact)
      fail("workload left the exact model");
    final_check();
  endtask

  // New flows only: export bound rate law
  // Every set is filled first, so that each new flow evicts (m = 1).
  task automatic test_new_flows();
    longint rate;
    longint exported;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    tick_period = 64;
    warm_up(4096);
    generator   = GEN_NEW;
    wait_cycles(1500);
    open_window();
    exported = records_total;
    wait_cycles(6000);
    rate = window_rate();
    exported = records_total - exported;

    // Replies of commands sent four at a time while every receive buffer
    // holds a record
    turn_check = 1'b1;
    for (int batch = 0; batch < 8; batch++) begin
      repeat (4)
        command(TYPE_CFG_READ, ADDR_IDLE);
      wait_replies();
      wait_cycles(100);
    end
    turn_check = 1'b0;
    $display("%0d replies checked against the arbiter turn under saturated export", turn_checks);
    if (turn_checks < 24)
      fail($sformatf("only %0d replies checked against the arbiter turn", turn_checks));
    generator = GEN_NONE;
    $display("FIGURE new_flow_desc_per_kcycle %0d", rate);
    if (rate > 505)
      fail($sformatf("%0d new flows per 1,000 cycles, above 0.5/m with m = 1", rate));
    if (exported > 3001)
      fail($sformatf("%0d records exported in 6,000 cycles, above one per two cycles", exported));
    if (rate == 0)
      fail("no new flow accepted in the window");
    if (reason_count[REASON_EVICTED] == 0)
      fail("no eviction while new flows overfill the cache");
    final_check();
  endtask

  // Same record, same set, full sets and pseudo-LRU victims
  task automatic test_sets();
    key_t collide[$];
    key_t learn_keys[$];
    logic [1:0] slice;
    logic [7:0] set;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    tick_period = 16;

    for (int round = 0; round < 4; round++) begin
      slice = 2'(round);
      set   = 8'($urandom);
      collide.delete();
      for (int index = 0; index < 7; index++)
        collide.push_back(key_in(slice, set));

      // Back to back on one record, then across the set
      repeat (6) send(packet_of(collide[0]));
      for (int index = 0; index < 12; index++)
        send(packet_of(collide[index % 4]));
      // Fill past the ways, then hit a key just evicted
      send(packet_of(collide[4]));
      send(packet_of(collide[1]));
      send(packet_of(collide[5]));
      send(packet_of(collide[0]));
      send(packet_of(collide[6]));
      send(packet_of(collide[2]));
      for (int index = 0; index < 300; index++)
        send(packet_of(collide[$urandom_range(6)]));
      wait_sent();
    end

    // Two sets of one slice at once
    group_keys.delete();
    for (int index = 0; index < 6; index++) begin
      group_keys.push_back(key_in(2'd1, 8'd17));
      group_keys.push_back(key_in(2'd1, 8'd18));
    end
    group_gap = 0;
    generator = GEN_GROUP;
    wait_cycles(800);
    stop_traffic();

    // A packet right before a flush leaves before the reply
    wait_cycles(50);
    for (int index = 0; index < 8; index++)
      send(packet_of(random_key()));
    command(TYPE_FLUSH, 8'h00);
    wait_replies();
    quiesce();

    // learn_en = 0 keeps packets accepted before the write. Two keys of
    // each slice: the first is learnt before the write and then hit, the
    // second is dropped.
    learn_keys.delete();
    for (int index = 0; index < 8; index++)
      learn_keys.push_back(key_in_slice(2'(index)));
    send(packet_of(learn_keys[0]));
    send(packet_of(learn_keys[1]));
    send(packet_of(learn_keys[2]));
    send(packet_of(learn_keys[3]));
    write_register(ADDR_CONTROL, 32'h2);
    send(packet_of(learn_keys[4]));
    send(packet_of(learn_keys[0]));
    send(packet_of(learn_keys[5]));
    send(packet_of(learn_keys[1]));
    send(packet_of(learn_keys[6]));
    send(packet_of(learn_keys[2]));
    send(packet_of(learn_keys[7]));
    send(packet_of(learn_keys[3]));
    wait_replies();
    for (int index = 0; index < 40; index++)
      send(packet_of(learn_keys[$urandom_range(7)]));
    write_register(ADDR_CONTROL, 32'h3);
    send(packet_of(learn_keys[5]));
    send(packet_of(learn_keys[4]));
    wait_replies();
    if (drops_since_reset == 0)
      fail("no packet dropped with learn_en = 0");

    final_check();
  endtask

  // Idle, active and flush expiry, limits and disabled expiry
  task automatic test_expiry();
    key_t   keep[$];
    key_t   race[$];
    longint idle_before;
    longint active_before;
    tick_period    = 32;
    exact_allowed  = 1'b0;
    leave_exact("expiry run");

    // Limits
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    write_register(ADDR_IDLE, 32'h0080_0000);
    write_register(ADDR_ACTIVE, 32'h0080_0000);
    write_register(ADDR_IDLE, 32'hFFFF_FFFF);
    write_register(ADDR_ACTIVE, 32'h0100_0000);
    command(TYPE_CFG_READ, ADDR_IDLE);
    command(TYPE_CFG_READ, ADDR_ACTIVE);
    wait_replies();

    // Idle expiry, with some flows kept alive
    set_timeouts(24'd20, 24'd0);
    lateness_limit = 200;
    pick_dense_keys(20);
    keep.delete();
    for (int index = 0; index < 40; index++)
      keep.push_back(live_keys[index]);
    foreach (live_keys[index])
      send(packet_of(live_keys[index]));
    for (int round = 0; round < 30; round++) begin
      foreach (keep[index])
        send(packet_of(keep[index]));
      wait_cycles(5 * 32);
    end
    if (reason_count[REASON_IDLE] < 200)
      fail($sformatf("only %0d idle expiries", reason_count[REASON_IDLE]));

    // Active expiry on flows hit throughout
    set_timeouts(24'd0, 24'd30);
    for (int round = 0; round < 40; round++) begin
      foreach (keep[index])
        send(packet_of(keep[index]));
      wait_cycles(3 * 32);
    end
    if (reason_count[REASON_ACTIVE] < 40)
      fail($sformatf("only %0d active expiries", reason_count[REASON_ACTIVE]));

    // Zero timeouts and expire_en = 0 stop expiry
    set_timeouts(24'd0, 24'd0);
    wait_cycles(600);
    expiry_forbidden = 1'b1;
    lateness_limit   = 0;
    foreach (keep[index])
      send(packet_of(keep[index]));
    wait_cycles(40 * 32);
    write_register(ADDR_CONTROL, 32'h1);
    set_timeouts(24'd5, 24'd5);
    wait_cycles(40 * 32);

    // Flush with expire_en = 0, retried at once
    command(TYPE_FLUSH, 8'h00);
    command(TYPE_FLUSH, 8'h00);
    wait_replies(40000);
    if (!settled)
      fail("flush with expire_en = 0 left records");
    write_register(ADDR_CONTROL, 32'h3);
    wait_replies();
    expiry_forbidden = 1'b0;

    // Idle before active: single packets under equal timeouts must leave
    // idle, and flows hit for part of the active timeout as well.
    set_timeouts(24'd24, 24'd24);
    wait_cycles(1000);
    timeouts_steady = 1'b1;
    idle_before     = reason_count[REASON_IDLE];
    active_before   = reason_count[REASON_ACTIVE];
    pick_dense_keys(12);
    foreach (live_keys[index])
      send(packet_of(live_keys[index]));
    wait_cycles(3000);
    if (reason_count[REASON_IDLE] - idle_before != live_keys.size() ||
        reason_count[REASON_ACTIVE] != active_before)
      fail($sformatf("%0d idle and %0d active expiries of %0d single packets under equal timeouts",
                     reason_count[REASON_IDLE] - idle_before,
                     reason_count[REASON_ACTIVE] - active_before, live_keys.size()));

    timeouts_steady = 1'b0;
    set_timeouts(24'd16, 24'd48);
    wait_cycles(1000);
    timeouts_steady = 1'b1;
    idle_before     = reason_count[REASON_IDLE];
    active_before   = reason_count[REASON_ACTIVE];
    pick_dense_keys(5);
    for (int round = 0; round < 16; round++) begin
      foreach (live_keys[index])
        if (index % 2 == 0 || round < 3)
          send(packet_of(live_keys[index]));
      wait_cycles(4 * 32);
    end
    wait_cycles(3000);
    if (reason_count[REASON_IDLE] - idle_before < 40 ||
        reason_count[REASON_ACTIVE] - active_before < 20)
      fail($sformatf("%0d idle and %0d active expiries with both timeouts on",
                     reason_count[REASON_IDLE] - idle_before,
                     reason_count[REASON_ACTIVE] - active_before));
    timeouts_steady = 1'b0;

    // Hits racing the idle expiry of their own record
    tick_period    = 1;
    lateness_limit = 4000;
    set_timeouts(24'd100, 24'd0);
    race.delete();
    for (int index = 0; index < 48; index++)
      race.push_back(random_key());
    for (int round = 0; round < 60; round++) begin
      foreach (race[index])
        if ($urandom_range(1))
          send(packet_of(race[index]));
      wait_cycles(90 + $urandom_range(20));
    end
    wait_cycles(800);
    lateness_limit = 0;
    tick_period    = 32;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    final_check();
  endtask

  // Export held low, then random
  task automatic test_backpressure();
    longint low_before;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    tick_period = 100;
    warm_up(4096);
    new_percent = 30;
    generator   = GEN_MIX;
    wait_cycles(500);

    ready_mode = READY_NEVER;
    low_before = desc_low_cycles;
    wait_cycles(4000);
    if (desc_low_cycles - low_before < 2000)
      fail($sformatf("desc_ready low for only %0d of 4,000 cycles with export stopped",
                     desc_low_cycles - low_before));
    if (desc_ready !== 1'b0)
      fail("desc_ready high after 4,000 cycles with export stopped");

    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(3000);
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    wait_cycles(1500);
    final_check();
  endtask

  // Every command type, register and counter
  task automatic test_commands();
    key_t first;
    key_t second;
    key_t flows_after[$];
    tick_period = 8;

    // Reset values, then every register
    read_everything();
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFC);
    write_register(ADDR_IDLE, 32'h1);
    write_register(ADDR_ACTIVE, 32'h7F_FFFF);
    write_register(ADDR_SEED, 32'h1234_5678);
    read_everything();
    write_register(ADDR_NOW, 32'h55);
    for (int address = 5; address < 256; address += 25) begin
      write_register(address[7:0], $urandom);
      command(TYPE_CFG_READ, address[7:0]);
    end
    command(TYPE_CFG_READ, 8'hFF);
    command(TYPE_STAT_READ, 8'd8);
    command(TYPE_STAT_READ, 8'hFF);
    for (int command_type = 5; command_type < 16; command_type++)
      command(command_type[3:0], 8'($urandom), $urandom);
    command(TYPE_FLUSH, 8'h5A);
    wait_replies();
    write_register(ADDR_CONTROL, 32'h3);
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);

    // Traffic, then counters
    warm_up(600);
    new_percent = 20;
    generator   = GEN_MIX;
    wait_cycles(2000);
    quiesce();
    flush_and_wait();
    read_everything();

    // Seed write followed at once by packets
    for (int round = 0; round < 3; round++) begin
      write_register(ADDR_SEED, $urandom);
      for (int index = 0; index < 40; index++)
        send(packet_of(index < 20 ? live_keys[index] : random_key()));
      wait_sent();
    end

    // Colliding keys still collide under a new seed
    first  = key_in(2'd3, 8'd99);
    second = key_in(2'd3, 8'd99);
    send(packet_of(first));
    send(packet_of(second));
    wait_sent();
    write_register(ADDR_SEED, 32'hA5A5_0F0F);
    wait_replies();
    if (slice_of(first, model.seed) != slice_of(second, model.seed) ||
        set_of(first, model.seed) != set_of(second, model.seed))
      fail("model: colliding keys split by a seed change");
    for (int index = 0; index < 5; index++) begin
      send(packet_of(first));
      send(packet_of(second));
    end
    for (int index = 0; index < 4; index++)
      send(packet_of(key_in(slice_of(first, model.seed), set_of(first, model.seed))));
    wait_sent();
    final_check();
    write_register(ADDR_SEED, 32'hFFFF_FFFF);
    read_everything();
  endtask

  // Reset in mid-traffic and the first descriptor after it
  task automatic test_reset();
    exact_allowed = 1'b0;
    leave_exact("reset run");
    tick_period = 4;

    for (int round = 0; round < 3; round++) begin
      set_timeouts(24'd40, 24'd200);
      pick_live_keys(800);
      new_percent   = 40;
      generator     = GEN_MIX;
      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      wait_cycles(1000 + $urandom_range(1500));
      if (round == 1)
        ready_mode = READY_NEVER;
      wait_cycles($urandom_range(300));

      // Keep packets on the port through the reset, so that one is offered
      // in the first cycle that desc_ready allows.
      generator = GEN_NONE;
      repeat (8)
        send(packet_of(random_key()));
      taken_at_ready = 1'b0;
      reset_dut(8);
      $display("reset %0d: low at edge %0d, high at %0d, ready at %0d, %0d descriptors and %0d words taken in the window",
               round, reset_edge, release_edge, ready_edge, reset_taken_descriptors,
               reset_taken_words);
      if (ready_edge - release_edge < 259)
        fail("desc_ready returned before the sweep");
      if (!taken_at_ready)
        fail("descriptor offered at the first ready edge not taken");
      ready_mode = READY_ALWAYS;
      wait_sent();

      // Registers and counters are back at their reset values
      for (int address = 0; address <= 4; address++)
        command(TYPE_CFG_READ, address[7:0]);
      wait_replies();
      quiesce();
      flush_and_wait();
      read_everything();
    end
    final_check();
  endtask

  // One flow at line rate: slice rate, expiry and flush still progress
  task automatic test_single_flow();
    key_t others[$];
    longint rate;
    longint start;
    exact_allowed = 1'b0;
    leave_exact("single flow run");
    tick_period = 32;
    set_timeouts(24'd40, 24'd0);
    single_key = random_key();
    others.delete();
    for (int index = 0; index < 64; index++)
      others.push_back(key_in_slice(slice_of(single_key, model.seed)));
    foreach (others[index])
      send(packet_of(others[index]));
    wait_sent();

    generator = GEN_SINGLE;
    wait_cycles(200);
    open_window();
    wait_cycles(single_window);
    rate = window_rate();
    $display("FIGURE slice_desc_per_kcycle %0d", rate);
    if (rate > 500)
      fail($sformatf("%0d descriptors per 1,000 cycles to one slice, above its rate", rate));
    $display("%0d of 64 idle records in the saturated slice expired in %0d cycles",
             reason_count[REASON_IDLE], single_window);
    if (reason_count[REASON_IDLE] == 0)
      fail("no idle record expired in a saturated slice");

    start = cycle;
    command(TYPE_FLUSH, 8'h01);
    wait_replies(200000);
    $display("flush of a saturated slice took %0d cycles", cycle - start);

    // Each slice saturated in turn. The reserved scanner slot holds it to
    // 127 updates in 128 read slots, one slot in every two cycles.
    for (int slice = 0; slice < SLICES; slice++) begin
      single_key = key_in_slice(2'(slice));
      wait_cycles(300);
      open_window();
      wait_cycles(8000);
      $display("slice %0d saturated: %0d descriptors in 8,000 cycles", slice,
               accepted_total - window_accepted);
      if (accepted_total - window_accepted > 4000 - 4000 / 128 + 8)
        fail($sformatf("slice %0d took %0d descriptors in 8,000 cycles, above 127 in 128 read slots",
                       slice, accepted_total - window_accepted));
    end
    generator = GEN_NONE;
    final_check();
  endtask

  // Flush under traffic
  task automatic test_flush_traffic();
    key_t hot[$];
    longint rate;
    longint start;
    exact_allowed = 1'b0;
    leave_exact("flush under traffic");
    tick_period = 16;

    // One set hammered through a flush, zero timeouts
    set_timeouts(24'd0, 24'd0);
    group_keys.delete();
    for (int index = 0; index < 5; index++)
      group_keys.push_back(key_in(2'd2, 8'd200));
    pick_live_keys(512);
    foreach (live_keys[index])
      send(packet_of(live_keys[index]));
    group_gap = 2;
    generator = GEN_GROUP;
    wait_cycles(300);
    command(TYPE_FLUSH, 8'h02);
    wait_replies(60000);
    wait_cycles(300);
    stop_traffic();
    quiesce();
    flush_and_wait();

    // Hashed traffic through a flush with new flows taking ways
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    warm_up(2048);
    new_percent = 3;
    generator   = GEN_MIX;
    wait_cycles(500);
    command(TYPE_FLUSH, 8'h03);
    start = cycle;
    open_window();
    wait_replies(60000);
    rate = window_rate();
    $display("FIGURE flush_desc_per_kcycle %0d", rate);
    $display("flush pass under traffic took %0d cycles", cycle - start);
    if (rate < 900)
      fail($sformatf("%0d descriptors per 1,000 cycles during a flush pass", rate));
    wait_cycles(500);
    final_check();
  endtask

  // Flush against stopped export, back-to-back flushes, saturated export
  task automatic test_flush_stall();
    longint start;
    longint low_before;
    longint rate;
    cycle_limit = 700000;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    tick_period = 16;
    warm_up(1000);

    // Full receive buffers while the flush runs, and a second flush behind
    ready_mode = READY_NEVER;
    command(TYPE_FLUSH, 8'h10);
    command(TYPE_FLUSH, 8'h11);
    wait_sent();
    wait_cycles(3000);
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    wait_replies(40000);
    if (!settled)
      fail("back-to-back flushes left records");

    // Five flushes back to back. The fifth meets a full reply queue and
    // parks when the first reply leaves.
    ready_mode = READY_ALWAYS;
    warm_up(1000);
    repeat (5)
      command(TYPE_FLUSH, 8'h13);
    for (int index = 0; index < 300; index++)
      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
    command(TYPE_CFG_READ, ADDR_IDLE);
    wait_replies(80000);

    // A read behind waiting flushes with the reply queue full must wait
    // for the first reply and then complete, and so must the packets and
    // the flush behind it.
    warm_up(1000);
    low_before = desc_low_cycles;
    repeat (4)
      command(TYPE_FLUSH, 8'h14);
    command(TYPE_CFG_READ, ADDR_ACTIVE);
    command(TYPE_FLUSH, 8'h15);
    for (int index = 0; index < 300; index++)
      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
    command(TYPE_STAT_READ, 8'(STAT_FORCED));
    wait_replies(80000);
    $display("reply queue full behind waiting flushes: desc_ready low %0d cycles",
             desc_low_cycles - low_before);
    quiesce();
    flush_and_wait();

    // Flushes that reach the head while slice 0 returns its last credit.
    // Records are kept out of slice 0, so that its pass ends well before
    // the others, and bursts of one flow then use up its credits for much
    // of the time until the first reply. In some rounds the waiting flush
    // is thus released while they are. A flow held at slice 0 throughout
    // would stretch each pass to about 260,000 cycles.
    single_key  = key_in_slice(2'd0);
    avoid_sets  = 1'b1;
    avoid_slice = 2'd0;
    avoid_below = SETS;
    for (int round = 0; round < 4; round++) begin
      warm_up(1500);
      repeat (24)
        send(packet_of(single_key));
      command(TYPE_FLUSH, 8'h16);
      command(TYPE_FLUSH, 8'h17);
      wait_cycles(1500);
      start = cycle;
      while (replies.size() > 1 && cycle - start < 80000) begin
        repeat (24)
          send(packet_of(single_key));
        wait_sent();
        wait_cycles(4 + $urandom_range(12));
      end
      wait_replies();
    end
    avoid_sets = 1'b0;
    quiesce();
    flush_and_wait();

    // Hashed traffic keeps its rate behind a waiting flush
    warm_up(2048);
    new_percent = 3;
    generator   = GEN_MIX;
    wait_cycles(500);
    command(TYPE_FLUSH, 8'h1A);
    command(TYPE_FLUSH, 8'h1B);
    open_window();
    wait_replies(80000);
    rate = window_rate();
    $display("two flushes under traffic: %0d descriptors per 1,000 cycles over %0d cycles",
             rate, cycle - window_cycle);
    if (rate < 900)
      fail($sformatf("%0d descriptors per 1,000 cycles behind a waiting flush", rate));
    stop_traffic();
    quiesce();
    flush_and_wait();

    // New flows saturate export while old records in protected sets age
    // and a flush runs.
    exact_allowed = 1'b0;
    leave_exact("saturated export");
    ready_mode    = READY_ALWAYS;
    avoid_sets    = 1'b1;
    avoid_slice   = 2'd0;
    avoid_below   = 32;
    set_timeouts(24'd60, 24'd0);
    for (int index = 0; index < 32; index++)
      send(packet_of(key_in(2'd0, index[7:0])));
    wait_sent();
    generator = GEN_NEW;
    wait_cycles(saturated_window);
    $display("%0d of 32 idle records expired in %0d cycles of saturated export",
             protected_idle, saturated_window);
    if (protected_idle == 0)
      fail("no idle record expired while export was saturated");
    // The pass gets only the reserved scanner slots here and takes about
    // 200,000 cycles.
    start = cycle;
    command(TYPE_FLUSH, 8'h12);
    wait_replies(400000);
    $display("flush under saturated export took %0d cycles", cycle - start);
    generator  = GEN_NONE;
    avoid_sets = 1'b0;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    final_check();
    flush_figures();
  endtask

  // Longest desc_ready low run behind one to four flushes, on a full cache
  // with a new flow of slice 0 in every cycle. The run is measured from the
  // first flush to FIGURE_WINDOW cycles after the last, a sample of the
  // wait behind the first pass, which lasts about 264,000 cycles here.
  localparam longint FIGURE_WINDOW = 20000;

  task automatic flush_figure(string name, int flushes, int between);
    exact_allowed = 1'b0;
    leave_exact("flush figures");
    ready_mode = READY_ALWAYS;
    tick_period = 0;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    warm_up(SLICES * SETS * 4);
    cycle_limit = cycle + 4000 + longint'(between) * (flushes - 1) + FIGURE_WINDOW + 400000;
    new_slice = 2'd0;
    generator = GEN_NEW_SLICE;
    wait_cycles(4000);
    low_run     = 0;
    low_longest = 0;
    low_track   = 1'b1;
    for (int flush = 0; flush < flushes; flush++) begin
      if (flush > 0)
        wait_cycles(between);
      command(TYPE_FLUSH, 8'hF0 + 8'(flush));
      wait_sent();
    end
    wait_cycles(FIGURE_WINDOW);
    low_track = 1'b0;
    $display("FIGURE %s %0d", name, low_longest);
    stop_traffic();
    wait_replies(400000);
    final_check();
  endtask

  task automatic flush_figures();
    flush_figure("flush_low_single", 1, 0);
    flush_figure("flush_low_two_0", 2, 0);
    flush_figure("flush_low_two_60000", 2, 60000);
    flush_figure("flush_low_two_240000", 2, 240000);
    flush_figure("flush_low_three", 3, 0);
    flush_figure("flush_low_four", 4, 0);
  endtask

  // Ages past 2^16 and 2^17 ticks, with every way of some sets in use
  task automatic test_long_ages();
    exact_allowed  = 1'b0;
    leave_exact("long ages");
    tick_period    = 1;
    set_timeouts(24'd1500, 24'd2500);
    timeouts_steady = 1'b1;
    pick_dense_keys(24);
    group_gap = 1;
    generator = GEN_GROUP;
    for (int half = 0; model.now < 24'd140000; half++) begin
      group_keys.delete();
      foreach (live_keys[index])
        if (index % 2 == half % 2 || index % 8 == 1)
          group_keys.push_back(live_keys[index]);
      wait_cycles(6000);
    end
    generator       = GEN_NONE;
    timeouts_steady = 1'b0;
    $display("%0d idle and %0d active expiries up to now %0d", reason_count[REASON_IDLE],
             reason_count[REASON_ACTIVE], model.now);
    if (reason_count[REASON_IDLE] == 0 || reason_count[REASON_ACTIVE] == 0)
      fail("no idle or no active expiry over the long run");
    final_check();
  endtask

  // Replies and flush ordering at the cases of the protocol models
  task automatic test_protocol();
    key_t   first;
    key_t   second;
    longint idle_before;
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);

    // Reads of now at edges with and without a tick
    for (int period = 1; period <= 3; period++) begin
      tick_period = period;
      repeat (6)
        command(TYPE_CFG_READ, ADDR_NOW);
      wait_replies();
    end
    tick_period = 16;

    // Replies behind the flush of a full cache
    warm_up(4096);
    command(TYPE_FLUSH, 8'h61);
    command(TYPE_CFG_READ, ADDR_IDLE);
    command(TYPE_STAT_READ, 8'(STAT_PACKETS));
    command(4'd9, 8'h61, $urandom);
    wait_replies(40000);
    if (!settled)
      fail("flush of a full cache left records");

    // Two flushes back to back with records in every slice
    warm_up(1024);
    command(TYPE_FLUSH, 8'h62);
    command(TYPE_FLUSH, 8'h62);
    wait_replies(40000);

    // Two to five flushes back to back, commands around them
    for (int count = 2; count <= 5; count++) begin
      warm_up(1024);
      command(TYPE_STAT_READ, 8'(STAT_FORCED));
      write_register(ADDR_IDLE, {8'h00, TIMEOUT_MAX - 24'(count)});
      command(TYPE_CFG_READ, ADDR_IDLE);
      for (int flush = 0; flush < count; flush++) begin
        command(TYPE_FLUSH, 8'(8'h70 + flush));
        command(TYPE_STAT_READ, 8'(STAT_FORCED));
        write_register(ADDR_CONTROL, flush % 2 ? 32'h3 : 32'h2);
        command(TYPE_CFG_READ, ADDR_CONTROL);
      end
      write_register(ADDR_CONTROL, 32'h3);
      write_register(ADDR_ACTIVE, {8'h00, TIMEOUT_MAX - 24'(count)});
      command(TYPE_STAT_READ, 8'(STAT_EVICTED));
      command(TYPE_CFG_READ, ADDR_ACTIVE);
      wait_replies(80000);
      if (!settled)
        fail($sformatf("%0d flushes back to back left records", count));
      read_everything();
    end
    $display("%0d forced counter reads bounded by a waiting flush", bounded_reads);
    if (bounded_reads == 0)
      fail("no forced counter read was bounded by a waiting flush");
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);

    // Packets and learn_en writes between flushes. New keys sent while
    // learn_en = 0 are certain drops, which final_check counts.
    warm_up(1024);
    command(TYPE_FLUSH, 8'h78);
    for (int index = 0; index < 200; index++)
      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
    write_register(ADDR_CONTROL, 32'h2);
    for (int index = 0; index < 100; index++)
      send(packet_of(random_key()));
    command(TYPE_STAT_READ, 8'(STAT_FORCED));
    command(TYPE_FLUSH, 8'h79);
    command(TYPE_STAT_READ, 8'(STAT_FORCED));
    for (int index = 0; index < 100; index++)
      send(packet_of(random_key()));
    write_register(ADDR_CONTROL, 32'h3);
    for (int index = 0; index < 300; index++)
      send(packet_of(index % 3 == 0 ? random_key() : live_keys[$urandom_range(live_keys.size() - 1)]));
    command(TYPE_CFG_READ, ADDR_CONTROL);
    command(TYPE_FLUSH, 8'h7A);
    for (int index = 0; index < 100; index++)
      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
    command(TYPE_FLUSH, 8'h7B);
    command(TYPE_FLUSH, 8'h7C);
    command(TYPE_STAT_READ, 8'(STAT_DROPPED));
    wait_replies(80000);
    if (drops_since_reset < 200)
      fail($sformatf("%0d drops of 200 new keys sent with learn_en = 0 between flushes",
                     drops_since_reset));
    final_check();

    // expire_en and timeouts written behind a waiting flush. With
    // expire_en = 0 nothing may expire however short the timeouts, and
    // once it is set again records that the passes did not note expire.
    warm_up(1024);
    command(TYPE_FLUSH, 8'h7D);
    command(TYPE_FLUSH, 8'h7E);
    expiry_forbidden = 1'b1;
    write_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_IDLE, 32'd2);
    write_register(ADDR_ACTIVE, 32'd3);
    for (int index = 0; index < 300; index++)
      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
    command(TYPE_FLUSH, 8'h7F);
    for (int index = 0; index < 200; index++)
      send(packet_of(live_keys[$urandom_range(live_keys.size() - 1)]));
    wait_replies(80000);
    wait_cycles(1000);
    expiry_forbidden = 1'b0;
    idle_before      = reason_count[REASON_IDLE];
    command(TYPE_FLUSH, 8'h80);
    command(TYPE_FLUSH, 8'h81);
    write_register(ADDR_CONTROL, 32'h3);
    write_register(ADDR_IDLE, 32'd40);
    write_register(ADDR_ACTIVE, 32'd0);
    generator = GEN_LIVE;
    wait_replies(80000);
    wait_cycles(3000);
    stop_traffic();
    wait_cycles(1000);
    if (reason_count[REASON_IDLE] == idle_before)
      fail("no idle expiry under the timeout written behind a waiting flush");
    set_timeouts(TIMEOUT_MAX, TIMEOUT_MAX);
    quiesce();
    flush_and_wait();

    // Receive buffers full while the pass runs
    warm_up(1024);
    ready_mode = READY_NEVER;
    command(TYPE_FLUSH, 8'h63);
    wait_sent();
    wait_cycles(2000);
    ready_mode = READY_ALWAYS;
    wait_replies(40000);

    // Two records of one set in each slice, the flush right behind them
    for (int slice = 0; slice < SLICES; slice++) begin
      first  = key_in(2'(slice), 8'($urandom));
      second = key_in(2'(slice), set_of(first, model.seed));
      send(packet_of(first));
      send(packet_of(second));
      command(TYPE_FLUSH, 8'h67);
      wait_replies();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      first  = key_in(2'(slice), 8'($urandom));
      second = key_in(2'(slice), set_of(first, model.seed));
      send(packet_of(first));
      send(packet_of(second));
    end
    command(TYPE_FLUSH, 8'h67);
    wait_replies();
    final_check();
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    int unsigned seed;

    rst_n                   = 1'b0;
    desc_valid              = 1'b0;
    desc_data               = '0;
    tick                    = 1'b0;
    exp_ready               = 1'b0;
    scan_en                 = 1'b0;
    scan_in                 = '0;
    cycle                   = 0;
    cycle_limit             = 400000;
    errors                  = 0;
    phase                   = PHASE_START;
    reset_edge              = 0;
    release_edge            = 0;
    ready_edge              = 0;
    reset_taken_descriptors = 0;
    reset_taken_words       = 0;
    taken_at_ready          = 1'b0;
    desc_taken              = 1'b0;
    from_stimulus           = 1'b0;
    generator               = GEN_NONE;
    new_percent             = 0;
    group_gap               = 0;
    generator_pause         = 0;
    avoid_sets              = 1'b0;
    avoid_slice             = '0;
    avoid_below             = 0;
    ready_mode              = READY_ALWAYS;
    ready_percent           = 100;
    tick_period             = 0;
    tick_enable             = 1'b0;
    next_tag                = 16'h0100;
    exact                   = 1'b1;
    exact_allowed           = 1'b1;
    expiry_forbidden        = 1'b0;
    timeouts_steady         = 1'b0;
    settled                 = 1'b1;
    accepted_total          = 0;
    records_total           = 0;
    replies_total           = 0;
    last_command_order      = -2;
    records_at_reply        = 0;
    turn_check              = 1'b0;
    turn_checks             = 0;
    last_stall_cycle        = 0;
    bounded_reads           = 0;
    exp_held                = 1'b0;
    exp_held_data           = '0;
    window_cycle            = 0;
    window_accepted         = 0;
    desc_low_cycles         = 0;
    lateness_limit          = 0;
    single_window           = 20000;
    saturated_window        = 20000;
    single_key              = '0;
    model                   = new();
    clear_scoreboard();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Reset from the random start state
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_running();
    tick_enable = 1'b1;

    case (test_name)
      "workload":      test_workload();
      "new_flows":     test_new_flows();
      "sets":          test_sets();
      "expiry":        test_expiry();
      "backpressure":  test_backpressure();
      "commands":      test_commands();
      "reset":         test_reset();
      "single_flow":   test_single_flow();
      "flush_traffic": test_flush_traffic();
      "flush_stall":   test_flush_stall();
      "protocol":      test_protocol();
      "long_ages":     test_long_ages();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
