// ==========================================================================
// fmc_flush_hold_tb.sv : second flush parked at dispatch, measured
// ==========================================================================
`timescale 1ns/1ps

module fmc_flush_hold_tb;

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
    .scan_en    (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------
  // Pass bound: 4 visits in each set and the marker, each due 128 read
  // slots after the last scanner issue and then waiting for two free
  // eviction entries. SLOTS_ONLY is the bound without that wait.
  localparam longint      SLOT_GAP      = 256;
  localparam longint      ROOM_WAIT     = 24;
  localparam longint      VISIT_GAP     = SLOT_GAP + ROOM_WAIT;
  localparam longint      PASS_BOUND    = (4 * SETS + 1) * VISIT_GAP;
  localparam longint      SLOTS_ONLY    = 4 * SETS * SLOT_GAP;
  localparam int          RELEASE_LIMIT = 16;
  localparam longint      WINDOW        = 287000;
  localparam logic [15:0] FIRST_TAG     = 16'hF001;
  localparam logic [15:0] SECOND_TAG    = 16'hF002;
  localparam logic [15:0] READ_TAG      = 16'h0100;

  int     between;
  int     warm;
  int     extra;
  int     coincide;
  bit     pass_only;
  bit     contend;
  longint single_low;
  longint cycle_limit;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  longint       cycle;
  int           errors;
  bit           running;

  logic [191:0] stimulus[$];
  bit           saturate;
  longint       offered_new;
  longint       offered_reads;
  longint       accepted;

  // Events of the two flushes
  longint first_taken;
  longint second_taken;
  longint last_taken;
  int     flushes_sent;
  longint first_go;
  longint second_head;
  longint second_park;
  longint second_go;
  int     flush_dones;
  int     park_and_go;
  longint held_cycles;
  longint first_done;
  longint first_reply;
  longint second_reply;
  longint pass_start;
  longint pass_end[SLICES];
  int     flush_goes;

  // Slice 0 pass at the second flush
  int     visits_saturated;
  int     visits_after;
  longint due_slots_room;
  longint due_slots_other;
  int     sets_left_at_head;

  // Slice 0 scanner from the start of saturation to the first marker
  bit     scan_watch;
  longint last_scan;
  longint due_since;
  longint gap_longest;
  longint wait_longest;
  int     gaps_over;
  int     waits_over;
  int     queue_longest;

  // Descriptor port from the first flush to the window end
  longint ready_low_run;
  longint ready_low_longest;
  longint ready_low_total;
  longint ready_back;

  // Export port
  longint records;
  longint reason_count[SLICES][8];
  longint replies;
  logic [15:0] reply_tags[$];

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // Keys
  // ------------------------------------------------------------------------
  function automatic key_t random_key();
    logic [127:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom};
    return bits[111:0];
  endfunction

  function automatic key_t new_key_in(logic [1:0] slice);
    key_t key;
    do
      key = random_key();
    while (slice_of(key, RESET_SEED) != slice);
    return key;
  endfunction

  function automatic logic [191:0] packet_of(key_t key);
    return packet_descriptor(key, 16'(64 + $urandom_range(1400)), 8'h10);
  endfunction

  // ------------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------------
  // Queued descriptors go first. With saturate set, every free cycle offers
  // a new flow of slice 0, so that slice has an update waiting in every
  // read slot and each one evicts a record. With contend set as well, the
  // new flows go to the four slices in turn, so that slice 0 shares the
  // export queue with three busy slices, and until the first flush every
  // fourth descriptor is a configuration read, whose reply takes a turn of
  // the export queue as well. Reads stop at the flush, because its reply
  // holds every later reply and so the dispatch of later reads.
  bit taken;
  bit flush_queued;

  always @(negedge clk) begin
    if (!running) begin
      desc_valid = 1'b0;
    end else if (taken || !desc_valid) begin
      if (stimulus.size() > 0) begin
        desc_valid = 1'b1;
        desc_data  = stimulus.pop_front();
      end else if (saturate && contend && !flush_queued && (offered_new + offered_reads) % 4 == 3) begin
        desc_valid = 1'b1;
        desc_data  = command_descriptor(TYPE_CFG_READ, READ_TAG, 8'h00, 32'd0);
        offered_reads++;
      end else if (saturate) begin
        desc_valid = 1'b1;
        desc_data  = packet_of(new_key_in(contend ? 2'(offered_new % 4) : 2'd0));
        offered_new++;
      end else begin
        desc_valid = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    record_t entry;
    reply_t  reply;

    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("TEST FAIL");
      $finish;
    end

    taken = desc_valid && desc_ready;
    if (running && taken) begin
      accepted++;
      if (descriptor_type(desc_data) == TYPE_FLUSH) begin
        if (desc_data[15:0] == FIRST_TAG)
          first_taken = cycle;
        else if (desc_data[15:0] == SECOND_TAG)
          second_taken = cycle;
        last_taken = cycle;
      end
    end

    // Dispatch of each flush. A flush is broadcast only once the reply of
    // the one before it has entered the export queue.
    if (dut.u_dispatch.flush_go || dut.u_dispatch.waiting_go) begin
      if (first_taken > 0 && flush_goes != flush_dones)
        fail($sformatf("flush %0d broadcast with %0d earlier replies queued", flush_goes + 1, flush_dones));
      flush_goes++;
      if (first_taken > 0 && first_go == 0) begin
        first_go = cycle;
      end else if (second_taken > 0 && second_go == 0) begin
        second_go = cycle;
        if (first_done == 0)
          fail("second flush dispatched before the first reply entered the export queue");
        if (second_park == 0)
          fail("second flush dispatched without being parked");
      end
    end
    if (dut.u_dispatch.flush_done && first_go > 0)
      flush_dones++;
    if (second_taken > 0 && second_head == 0 && dut.u_dispatch.head_valid &&
        dut.u_dispatch.head_flush && first_go > 0 && !dut.u_dispatch.flush_go) begin
      second_head       = cycle;
      sets_left_at_head = int'(dut.u_slice0.u_expiry.sets_left_q);
      if (first_done != 0)
        fail("the first reply was queued before the second flush reached dispatch");
    end
    if (second_head > 0 && second_park == 0 && dut.u_dispatch.flush_park)
      second_park = cycle;
    if (dut.u_dispatch.flush_park && dut.u_dispatch.waiting_go)
      park_and_go++;
    if (dut.u_dispatch.waiting_go && dut.u_dispatch.fire && dut.u_dispatch.head_packet)
      fail("a packet left dispatch in the cycle in which a parked flush took the broadcast");

    // An entry that could leave stays only in the cycle in which a parked
    // flush takes the broadcast register.
    if (dut.u_dispatch.flush_waiting != 3'd0 && dut.u_dispatch.head_valid && !dut.u_dispatch.fire &&
        (dut.u_dispatch.head_packet ? dut.u_dispatch.credit_available[dut.u_dispatch.head_slice]
                                    : dut.u_dispatch.reply_ready)) begin
      held_cycles++;
      if (!dut.u_dispatch.waiting_go || !dut.u_dispatch.head_packet)
        fail("an entry held at dispatch by a waiting flush");
    end

    // Release of the parked flush
    if (dut.flush_done && first_done == 0 && first_go > 0)
      first_done = cycle;
    if (first_done > 0 && second_go == 0 && second_park > 0 &&
        cycle == first_done + RELEASE_LIMIT)
      fail($sformatf("second flush still parked %0d cycles after the first reply entered the export queue",
                     RELEASE_LIMIT));

    // Slice 0 pass
    if (dut.u_slice0.u_expiry.flush_start && pass_start == 0 && first_go > 0)
      pass_start = cycle;
    if (pass_start > 0 && dut.u_slice0.u_expiry.flush_active_q && dut.u_slice0.u_issue.issue_scan) begin
      if (second_head == 0)
        visits_saturated++;
      else if (second_go == 0)
        visits_after++;
    end

    // Read slots in which the reserved visit was due and did not issue
    if (pass_start > 0 && second_head == 0 && dut.u_slice0.u_expiry.flush_active_q &&
        dut.u_slice0.u_issue.reserve_due && dut.u_slice0.u_issue.slot && !dut.u_slice0.u_issue.issue_scan) begin
      if (!dut.u_slice0.u_issue.room_scan)
        due_slots_room++;
      else
        due_slots_other++;
    end

    // Scanner issues of slice 0
    if (scan_watch && pass_end[0] == 0) begin
      if (dut.u_slice0.u_issue.slot && dut.u_slice0.u_issue.reserve_due && due_since == 0)
        due_since = cycle;
      if (dut.u_slice0.u_issue.issue_scan) begin
        if (last_scan > 0 && cycle - last_scan > gap_longest)
          gap_longest = cycle - last_scan;
        if (last_scan > 0 && cycle - last_scan > VISIT_GAP && gaps_over++ == 0)
          fail($sformatf("slice 0 scanner issued %0d cycles after its last issue, above %0d",
                         cycle - last_scan, VISIT_GAP));
        if (due_since > 0) begin
          if (cycle - due_since > wait_longest)
            wait_longest = cycle - due_since;
          if (cycle - due_since > ROOM_WAIT && waits_over++ == 0)
            fail($sformatf("slice 0 reserved visit issued %0d cycles after it fell due, above %0d",
                           cycle - due_since, ROOM_WAIT));
        end
        last_scan = cycle;
        due_since = 0;
      end
      if (int'(dut.u_export.queue_count) > queue_longest)
        queue_longest = int'(dut.u_export.queue_count);
      if (dut.u_export.queue_count == 9'd256)
        fail("export queue full, where the scanner bound does not apply");
    end

    if (first_go > 0 && second_go == 0) begin
      if (dut.u_slice0.u_expiry.marker_pending_q && dut.u_slice0.scan_issue && pass_end[0] == 0)
        pass_end[0] = cycle;
      if (dut.u_slice1.u_expiry.marker_pending_q && dut.u_slice1.scan_issue && pass_end[1] == 0)
        pass_end[1] = cycle;
      if (dut.u_slice2.u_expiry.marker_pending_q && dut.u_slice2.scan_issue && pass_end[2] == 0)
        pass_end[2] = cycle;
      if (dut.u_slice3.u_expiry.marker_pending_q && dut.u_slice3.scan_issue && pass_end[3] == 0)
        pass_end[3] = cycle;
    end

    // desc_ready from the first flush to the window end
    if (first_taken > 0 && (flushes_sent < 2 + extra && !pass_only || cycle <= last_taken + WINDOW)) begin
      if (desc_ready !== 1'b1) begin
        ready_low_run++;
        ready_low_total++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
      end else begin
        ready_low_run = 0;
        if (second_go > 0 && ready_back == 0)
          ready_back = cycle;
      end
    end

    // Export port
    if (running && exp_valid && exp_ready) begin
      if (word_kind(exp_data) == KIND_REPLY) begin
        reply = decode_reply(exp_data);
        replies++;
        reply_tags.push_back(reply.tag);
        if (reply.tag == FIRST_TAG)
          first_reply = cycle;
        else if (reply.tag == SECOND_TAG)
          second_reply = cycle;
      end else if (word_kind(exp_data) == KIND_RECORD) begin
        entry = decode_record(exp_data);
        records++;
        reason_count[entry.slice][entry.reason]++;
      end else begin
        fail($sformatf("export word of kind %0d", word_kind(exp_data)));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------
  function automatic logic [191:0] flush_of(logic [15:0] tag);
    return command_descriptor(TYPE_FLUSH, tag, 8'h00, 32'd0);
  endfunction

  task automatic wait_sent();
    @(negedge clk);
    while (stimulus.size() > 0 || (desc_valid && !taken))
      @(negedge clk);
  endtask

  // Four flows in every set of every slice, so that each pass has WAYS
  // visits to make in every set.
  task automatic fill_cache();
    int   load[SLICES*SETS];
    int   total;
    key_t key;
    int   bucket;
    foreach (load[index])
      load[index] = 0;
    total = 0;
    while (total < SLICES * SETS * 4) begin
      key    = random_key();
      bucket = int'(slice_of(key, RESET_SEED)) * SETS + int'(set_of(key, RESET_SEED));
      if (load[bucket] < 4) begin
        load[bucket]++;
        total++;
        stimulus.push_back(packet_of(key));
      end
    end
    wait_sent();
    repeat (200) @(negedge clk);
    if (records != 0)
      fail($sformatf("%0d records left while the cache was filled", records));
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    between    = 60000;
    warm       = 4000;
    extra      = 0;
    coincide   = 0;
    single_low = -1;
    void'($value$plusargs("between=%d", between));
    void'($value$plusargs("warm=%d", warm));
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("coincide=%d", coincide));
    void'($value$plusargs("single_low=%d", single_low));
    pass_only = $test$plusargs("pass_only");
    contend   = $test$plusargs("contend");
    cycle_limit = longint'(between) + longint'(warm) + WINDOW + 3 * PASS_BOUND / 2;

    rst_n      = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    tick       = 1'b0;
    exp_ready  = 1'b1;
    running    = 1'b0;
    saturate   = 1'b0;
    cycle      = 0;
    errors     = 0;
    foreach (pass_end[slice])
      pass_end[slice] = 0;
    foreach (reason_count[slice, reason])
      reason_count[slice][reason] = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (desc_ready !== 1'b1)
      @(negedge clk);
    running = 1'b1;

    // A third flush offered 0 to coincide - 1 cycles after slice 0 issues
    // the marker of the first, on an empty cache, so that in some round it
    // parks in the cycle in which the second one is sent.
    if (coincide > 0) begin
      logic [15:0] tag;
      tag = FIRST_TAG;
      for (int round = 0; round < coincide && errors == 0; round++) begin
        stimulus.push_back(flush_of(tag));
        stimulus.push_back(flush_of(tag + 16'd1));
        wait_sent();
        while (!(dut.u_slice0.u_expiry.marker_pending_q && dut.u_slice0.scan_issue))
          @(negedge clk);
        repeat (round) @(negedge clk);
        stimulus.push_back(flush_of(tag + 16'd2));
        wait_sent();
        tag = tag + 16'd3;
        while (reply_tags.size() < 3 * (round + 1) && errors == 0)
          @(negedge clk);
      end
      repeat (100) @(negedge clk);
      $display("dispatch: %0d flushes broadcast, %0d replies, %0d cycles with a park and a parked flush sent together",
               flush_goes, reply_tags.size(), park_and_go);
      if (park_and_go == 0)
        fail("no flush parked in the cycle in which a parked flush was sent");
      if (flush_goes != 3 * coincide)
        fail($sformatf("%0d flushes broadcast, %0d sent", flush_goes, 3 * coincide));
      if (reply_tags.size() != 3 * coincide)
        fail($sformatf("%0d replies, %0d flushes sent", reply_tags.size(), 3 * coincide));
      foreach (reply_tags[index])
        if (reply_tags[index] != FIRST_TAG + 16'(index)) begin
          fail("reply tags not in the order of the flushes");
          break;
        end
      $display("RESULT coincide: %0d rounds, %0d parks together with a parked flush sent", coincide, park_and_go);
      if (errors == 0)
        $display("TEST PASS");
      else
        $display("TEST FAIL: %0d errors", errors);
      $finish;
    end

    fill_cache();
    $display("cycle %0d: cache filled with %0d flows", cycle, accepted);

    // Slice 0 saturated with new flows before and between the flushes
    saturate   = 1'b1;
    scan_watch = 1'b1;
    repeat (warm) @(negedge clk);
    flush_queued = 1'b1;
    stimulus.push_back(flush_of(FIRST_TAG));
    wait_sent();
    flushes_sent = 1;
    if (pass_only) begin
      while ((first_reply == 0 || cycle <= last_taken + WINDOW) && errors == 0)
        @(negedge clk);
      saturate = 1'b0;
      wait_sent();
      repeat (100) @(negedge clk);
    end else begin
      repeat (between) @(negedge clk);
      stimulus.push_back(flush_of(SECOND_TAG));
      for (int flush = 0; flush < extra; flush++)
        stimulus.push_back(flush_of(SECOND_TAG + 16'(flush + 1)));
      wait_sent();
      flushes_sent = 2 + extra;

      // New flows go on through the window. The later passes then run
      // without updates. A caught fault ends the run early.
      while (cycle <= last_taken + WINDOW && errors == 0)
        @(negedge clk);
      saturate = 1'b0;
      if (errors == 0) begin
        wait_sent();
        while (reply_tags.size() < 2 + extra && errors == 0)
          @(negedge clk);
        repeat (100) @(negedge clk);
      end
    end

    // Result
    $display("slice 0 saturated: %0d new flows and %0d reads offered, %0d descriptors accepted in all",
             offered_new, offered_reads, accepted);
    $display("first flush: taken %0d, dispatched %0d, pass of slice 0 from %0d, reply queued %0d, exported %0d",
             first_taken, first_go, pass_start, first_done, first_reply);
    $display("pass ends (marker issued): slice 0 %0d, slice 1 %0d, slice 2 %0d, slice 3 %0d",
             pass_end[0], pass_end[1], pass_end[2], pass_end[3]);
    if (!pass_only)
      $display("second flush: taken %0d, at the dispatch head %0d, parked %0d, dispatched %0d, reply exported %0d",
               second_taken, second_head, second_park, second_go, second_reply);
    if (visits_saturated > 0 && !pass_only)
      $display("slice 0 pass under saturation: %0d visits in %0d cycles, %0.1f cycles per visit",
               visits_saturated, second_head - pass_start,
               real'(second_head - pass_start) / real'(visits_saturated));
    $display("slice 0 pass under saturation: reserved visit due and not issued in %0d read slots for want of eviction entries, %0d for other reasons",
             due_slots_room, due_slots_other);
    $display("slice 0 to its first marker: scanner issues at most %0d cycles apart (bound %0d, %0d above it), due visit waited at most %0d cycles (bound %0d, %0d above it), export queue at most %0d words",
             gap_longest, VISIT_GAP, gaps_over, wait_longest, ROOM_WAIT, waits_over, queue_longest);
    if (!pass_only)
      $display("slice 0 pass while the second flush waited: %0d sets of 256 left, %0d visits in %0d cycles",
               sets_left_at_head, visits_after, second_go - second_head);
    $display("dispatch: %0d flushes broadcast, %0d cycles with an entry held behind a waiting flush, %0d cycles with a park and a parked flush sent together",
             flush_goes, held_cycles, park_and_go);
    $display("desc_ready from the first flush to %0d cycles after the last: low %0d cycles, longest run %0d",
             WINDOW, ready_low_total, ready_low_longest);
    $display("records exported: %0d; reason 4 by slice %0d %0d %0d %0d; reason 5 by slice %0d %0d %0d %0d",
             records, reason_count[0][REASON_FORCED], reason_count[1][REASON_FORCED],
             reason_count[2][REASON_FORCED], reason_count[3][REASON_FORCED],
             reason_count[0][REASON_EVICTED], reason_count[1][REASON_EVICTED],
             reason_count[2][REASON_EVICTED], reason_count[3][REASON_EVICTED]);

    // Checks
    // Under contention the other slices evict records of their own before
    // their passes reach them, so their flushed counts are not fixed.
    for (int slice = 1; slice < SLICES; slice++)
      if (!contend && reason_count[slice][REASON_FORCED] != 4 * SETS)
        fail($sformatf("slice %0d flushed %0d records of its %0d", slice,
                       reason_count[slice][REASON_FORCED], 4 * SETS));
    if (pass_only) begin
      if (pass_end[0] == 0 || pass_end[0] - pass_start > PASS_BOUND)
        fail($sformatf("saturated pass took %0d cycles, above %0d", pass_end[0] - pass_start, PASS_BOUND));
      $display("RESULT pass only%s: saturated pass of slice 0 took %0d cycles for %0d visits, %0.1f cycles per visit, bound %0d (%0d for read slots alone), reply exported %0d cycles after the flush was taken",
               contend ? " under contention" : "", pass_end[0] - pass_start, visits_saturated,
               real'(pass_end[0] - pass_start) / real'(visits_saturated), PASS_BOUND, SLOTS_ONLY,
               first_reply - first_taken);
      $display("FIGURE saturated_pass_cycles %0d", pass_end[0] - pass_start);
      $display("FIGURE scanner_gap_cycles %0d", gap_longest);
      $display("FIGURE due_wait_cycles %0d", wait_longest);
      $display("FIGURE flush_low_single %0d", ready_low_longest);
      if (errors == 0)
        $display("TEST PASS");
      else
        $display("TEST FAIL: %0d errors", errors);
      $finish;
    end
    if (first_go == 0 || second_go == 0 || second_head == 0 || second_park == 0)
      fail("a flush was never dispatched or never parked");
    if (second_park - second_head != 0)
      fail($sformatf("second flush held %0d cycles at the dispatch head", second_park - second_head));
    if (second_go > 0 && second_go > first_done + RELEASE_LIMIT)
      fail("second flush released late");
    if (held_cycles > flush_goes)
      fail($sformatf("%0d cycles with an entry held behind a waiting flush, %0d flushes sent",
                     held_cycles, flush_goes));
    if (reply_tags.size() != 2 + extra)
      fail($sformatf("%0d replies, %0d flushes sent", reply_tags.size(), 2 + extra));
    foreach (reply_tags[index])
      if (reply_tags[index] != FIRST_TAG + 16'(index)) begin
        fail("reply tags not in the order of the flushes");
        break;
      end
    if (flush_goes != 2 + extra)
      fail($sformatf("%0d flushes dispatched, %0d sent", flush_goes, 2 + extra));
    if (single_low < 0)
      fail("no single-flush figure given (+single_low) to compare the longest low run with");
    else if (ready_low_longest != single_low)
      fail($sformatf("desc_ready low for %0d cycles in a row, %0d with one flush under the same traffic",
                     ready_low_longest, single_low));

    $display("RESULT between %0d: second flush held %0d cycles at dispatch, dispatched %0d cycles after the first (%0d after the first reply was queued), desc_ready low %0d cycles (longest run %0d, one flush %0d), replies exported %0d and %0d cycles after the first flush was taken",
             between, second_park - second_head, second_go - first_go, second_go - first_done,
             ready_low_total, ready_low_longest, single_low, first_reply - first_taken,
             second_reply - first_taken);
    $display("FIGURE flush_hold_cycles %0d", second_park - second_head);
    $display("FIGURE desc_ready_low_cycles %0d", ready_low_longest);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
