// ==========================================================================
// fmc_flush_park_tb.sv : desc_ready and reset behind parked flushes, at the ports
// ==========================================================================
`timescale 1ns/1ps

module fmc_flush_park_tb;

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
  // The window is the pass bound at WAYS = 4, so that it covers the whole
  // wait of the second flush behind a pass of the first under saturation.
  localparam longint WINDOW      = 287000;
  localparam longint WARM        = 4000;
  localparam longint DRAIN_LIMIT = 200000;

  // Reset in the middle of parked flushes. The low time is the 8-cycle
  // minimum, and desc_ready must return at D + 271 after the 256-set sweep.
  localparam int     RESET_LOW   = 8;
  localparam longint READY_EDGE  = 271;
  localparam longint QUIET       = 20000;

  int     flushes;
  int     between;
  int     reset_during;
  string  figure;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  longint       cycle;
  longint       cycle_limit;
  int           errors;
  bit           running;
  bit           saturate;
  logic [191:0] stimulus[$];
  bit           taken;

  // Descriptors in acceptance order
  longint       accepted;
  bit           settled_order[$];
  longint       oldest_open;
  longint       order_of[key_t];
  logic [15:0]  tags_sent[$];
  longint       flush_order[logic [15:0]];

  // Flush events
  longint       first_taken;
  longint       last_taken;
  longint       reply_cycle[$];
  int           flushes_taken;
  int           flush_replies;

  // desc_ready from the first flush to the window end
  longint       low_run;
  longint       low_longest;
  longint       low_longest_at;

  // Export port
  longint       records;
  longint       reason_count[8];

  // Reset edges R, D and the return of desc_ready
  longint       reset_edge;
  longint       release_edge;
  longint       ready_edge;
  bit           resetting;
  bit           export_quiet;
  int           reset_taken;
  int           stale_flushes;
  int           stale_replies;
  longint       stale_records;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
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
    while (slice_of(key, RESET_SEED) != slice || order_of.exists(key));
    return key;
  endfunction

  function automatic logic [191:0] packet_of(key_t key);
    return packet_descriptor(key, 16'(64 + $urandom_range(1400)), 8'h10);
  endfunction

  function automatic logic [191:0] flush_of(logic [15:0] tag);
    return command_descriptor(TYPE_FLUSH, tag, 8'h00, 32'd0);
  endfunction

  // ------------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!running) begin
      desc_valid = 1'b0;
    end else if (taken || !desc_valid) begin
      if (stimulus.size() > 0) begin
        desc_valid = 1'b1;
        desc_data  = stimulus.pop_front();
      end else if (saturate) begin
        desc_valid = 1'b1;
        desc_data  = packet_of(new_key_in(2'd0));
      end else begin
        desc_valid = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Acceptance
  // ------------------------------------------------------------------------
  function automatic void accept(logic [191:0] word);
    key_t key;
    if (descriptor_type(word) == TYPE_PACKET) begin
      key = descriptor_key(word);
      if (order_of.exists(key))
        fail($sformatf("key %028h sent twice", key));
      order_of[key] = accepted;
      settled_order.push_back(1'b0);
    end else begin
      settled_order.push_back(1'b1);
      tags_sent.push_back(word[15:0]);
      if (descriptor_type(word) == TYPE_FLUSH) begin
        flush_order[word[15:0]] = accepted;
        if (flushes_taken == 0)
          first_taken = cycle;
        last_taken = cycle;
        flushes_taken++;
      end
    end
    accepted++;
  endfunction

  // ------------------------------------------------------------------------
  // Export port
  // ------------------------------------------------------------------------
  function automatic void take_record(logic [255:0] word);
    record_t entry;
    entry = decode_record(word);
    records++;
    reason_count[entry.reason]++;
    if (!order_of.exists(entry.key)) begin
      fail($sformatf("record with no packet or exported twice: %s", record_text(entry)));
      return;
    end
    if (entry.packets != 32'd1)
      fail($sformatf("record of one packet counts %0d: %s", entry.packets, record_text(entry)));
    if (!(entry.reason inside {REASON_FORCED, REASON_EVICTED}))
      fail($sformatf("end reason %0d with tick low: %s", entry.reason, record_text(entry)));
    if (entry.reason == REASON_FORCED && flush_replies >= flushes_taken)
      fail($sformatf("forced end with no flush waiting for its reply: %s", record_text(entry)));
    settled_order[order_of[entry.key]] = 1'b1;
    order_of.delete(entry.key);
  endfunction

  // Replies come in command order. A flush reply follows the records of
  // every packet accepted ahead of its flush.
  function automatic void take_reply(logic [255:0] word);
    reply_t reply;
    reply = decode_reply(word);
    if (tags_sent.size() == 0) begin
      fail($sformatf("reply with no command: %s", reply_text(reply)));
      return;
    end
    if (reply.tag != tags_sent[0] || reply.command != TYPE_FLUSH || reply.error)
      fail($sformatf("reply %s, expected the flush of tag %04h", reply_text(reply), tags_sent[0]));
    void'(tags_sent.pop_front());
    while (oldest_open < settled_order.size() && settled_order[oldest_open])
      oldest_open++;
    if (oldest_open < flush_order[reply.tag])
      fail($sformatf("flush reply %04h before the record of packet %0d accepted ahead of it",
                     reply.tag, oldest_open));
    reply_cycle.push_back(cycle);
    flush_replies++;
  endfunction

  // Every descriptor and word inside at the reset is discarded, so nothing
  // taken before it may leave afterwards.
  function automatic void clear_scoreboard();
    stale_flushes = flushes_taken;
    stale_replies = flush_replies;
    stale_records = records;
    order_of.delete();
    settled_order.delete();
    tags_sent.delete();
    flush_order.delete();
    reply_cycle.delete();
    accepted      = 0;
    oldest_open   = 0;
    flushes_taken = 0;
    flush_replies = 0;
    records       = 0;
    foreach (reason_count[reason])
      reason_count[reason] = 0;
  endfunction

  // ------------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    taken = desc_valid && desc_ready;

    // Reset phases
    if (running && !rst_n && !resetting) begin
      resetting    = 1'b1;
      reset_edge   = cycle;
      release_edge = 0;
    end else if (resetting && rst_n && release_edge == 0) begin
      release_edge = cycle;
    end

    // Transfers go on up to R + 2, and a descriptor taken there is lost
    if (resetting && cycle <= reset_edge + 2) begin
      reset_taken += int'(taken);
    end else if (resetting) begin
      if (cycle == reset_edge + 3) begin
        clear_scoreboard();
        export_quiet = 1'b1;
      end
      if (desc_ready === 1'b1) begin
        if (release_edge == 0)
          fail($sformatf("desc_ready high at R + %0d with rst_n low", cycle - reset_edge));
        else if (cycle != release_edge + READY_EDGE)
          fail($sformatf("desc_ready back at D + %0d, not D + %0d", cycle - release_edge, READY_EDGE));
        ready_edge = cycle;
        resetting  = 1'b0;
      end else if (release_edge != 0 && cycle == release_edge + READY_EDGE) begin
        fail($sformatf("desc_ready still low at D + %0d", READY_EDGE));
      end
    end

    if (export_quiet && exp_valid !== 1'b0)
      fail("exp_valid high after the reset with no descriptor taken since");

    if (running && taken && !resetting) begin
      export_quiet = 1'b0;
      accept(desc_data);
    end

    if (reset_edge == 0 && flushes_taken > 0 && (flushes_taken < flushes || cycle <= last_taken + WINDOW)) begin
      if (desc_ready !== 1'b1) begin
        low_run++;
        if (low_run > low_longest) begin
          low_longest    = low_run;
          low_longest_at = cycle;
        end
      end else begin
        low_run = 0;
      end
    end

    if (running && exp_valid && exp_ready)
      case (word_kind(exp_data))
        KIND_RECORD: take_record(exp_data);
        KIND_REPLY:  take_reply(exp_data);
        default:     fail($sformatf("export word of kind %0d", word_kind(exp_data)));
      endcase
  end

  // ------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------
  task automatic wait_sent();
    @(negedge clk);
    while (stimulus.size() > 0 || (desc_valid && !taken))
      @(negedge clk);
  endtask

  // Four flows in every set of every slice from first_slice on
  task automatic fill_cache(int first_slice = 0);
    int   load[SLICES*SETS];
    int   total;
    key_t key;
    int   bucket;
    foreach (load[index])
      load[index] = 0;
    total = 0;
    while (total < (SLICES - first_slice) * SETS * 4) begin
      key    = random_key();
      bucket = int'(slice_of(key, RESET_SEED)) * SETS + int'(set_of(key, RESET_SEED));
      if (bucket >= first_slice * SETS && load[bucket] < 4) begin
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

  task automatic send_flush(logic [15:0] tag);
    stimulus.push_back(flush_of(tag));
    wait_sent();
  endtask

  // ------------------------------------------------------------------------
  // Reset behind parked flushes
  // ------------------------------------------------------------------------
  task automatic reset_parked();
    longint flush_taken;
    longint drain_start;

    // The first pass still runs, so no flush reply has left
    while (cycle < last_taken + reset_during)
      @(negedge clk);
    if (flushes_taken < 2 || flush_replies != 0)
      fail($sformatf("no flush parked at the reset: %0d flushes taken, %0d replies",
                     flushes_taken, flush_replies));

    // Packets are offered up to R + 2 and then withdrawn, which the port
    // allows, so that no old packet is taken when desc_ready returns.
    $display("cycle %0d: reset asserted with %0d flushes taken and %0d replies",
             cycle, flushes_taken, flush_replies);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    saturate   = 1'b0;
    desc_valid = 1'b0;
    repeat (RESET_LOW - 3) @(negedge clk);
    rst_n = 1'b1;
    while (resetting)
      @(negedge clk);
    $display("rst_n low at edge %0d, high at %0d, desc_ready back at %0d",
             reset_edge, release_edge, ready_edge);
    $display("%0d flushes taken and %0d replies by R + 2, %0d records exported, %0d descriptors taken from R to R + 2",
             stale_flushes, stale_replies, stale_records, reset_taken);

    // Slice 0 is left empty, so that its marker comes first. A marker kept
    // from the other slices' earlier passes would then release the reply
    // ahead of their records.
    fill_cache(1);
    $display("cycle %0d: slices 1 to 3 filled again with %0d flows", cycle, accepted);
    send_flush(16'hF101);
    flush_taken = last_taken;
    drain_start = cycle;
    while (tags_sent.size() > 0 && cycle - drain_start < DRAIN_LIMIT)
      @(negedge clk);
    repeat (QUIET) @(negedge clk);

    if (tags_sent.size() != 0 || flush_replies != 1)
      fail($sformatf("%0d replies to the flush after the reset", flush_replies));
    if (order_of.size() != 0)
      fail($sformatf("%0d flows of the new cache not exported", order_of.size()));
    if (flush_replies > 0)
      $display("flush after the reset taken at cycle %0d, reply exported at cycle %0d, %0d cycles later",
               flush_taken, reply_cycle[0], reply_cycle[0] - flush_taken);
    $display("%0d descriptors accepted after the reset, %0d records exported (reason 4: %0d, reason 5: %0d), none in the last %0d cycles",
             accepted, records, reason_count[REASON_FORCED], reason_count[REASON_EVICTED], QUIET);
    $display("FIGURE reset_ready_edges %0d", ready_edge - release_edge);
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    longint drain_start;

    flushes      = 1;
    between      = 0;
    reset_during = -1;
    void'($value$plusargs("flushes=%d", flushes));
    void'($value$plusargs("between=%d", between));
    void'($value$plusargs("reset_during=%d", reset_during));
    case (flushes)
      1:       figure = "flush_low_single";
      2:       figure = $sformatf("flush_low_two_%0d", between);
      3:       figure = "flush_low_three";
      4:       figure = "flush_low_four";
      default: figure = $sformatf("flush_low_%0d", flushes);
    endcase
    cycle_limit = 20000 + WARM + longint'(between) * (flushes - 1) + WINDOW + DRAIN_LIMIT;
    if (reset_during >= 0)
      cycle_limit = 40000 + WARM + longint'(between) * (flushes - 1) + reset_during + DRAIN_LIMIT + QUIET;

    rst_n        = 1'b0;
    desc_valid   = 1'b0;
    desc_data    = '0;
    tick         = 1'b0;
    exp_ready    = 1'b1;
    running      = 1'b0;
    saturate     = 1'b0;
    taken        = 1'b0;
    cycle        = 0;
    errors       = 0;
    accepted     = 0;
    oldest_open  = 0;
    records      = 0;
    reset_edge   = 0;
    resetting    = 1'b0;
    reset_taken  = 0;
    export_quiet = 1'b0;
    foreach (reason_count[reason])
      reason_count[reason] = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (desc_ready !== 1'b1)
      @(negedge clk);
    running = 1'b1;

    fill_cache();
    $display("cycle %0d: cache filled with %0d flows", cycle, accepted);

    // New flows of slice 0 through the flushes and the window
    saturate = 1'b1;
    repeat (WARM) @(negedge clk);
    for (int flush = 0; flush < flushes; flush++) begin
      if (flush > 0)
        repeat (between) @(negedge clk);
      send_flush(16'hF001 + 16'(flush));
    end

    if (reset_during >= 0) begin
      reset_parked();
    end else begin
      while (cycle <= last_taken + WINDOW)
        @(negedge clk);
      saturate = 1'b0;
      wait_sent();

      // Later passes run without updates
      drain_start = cycle;
      while (tags_sent.size() > 0 && cycle - drain_start < DRAIN_LIMIT && errors == 0)
        @(negedge clk);
      repeat (100) @(negedge clk);
      if (tags_sent.size() != 0)
        fail($sformatf("%0d flush replies missing %0d cycles after the traffic stopped",
                       tags_sent.size(), cycle - drain_start));

      $display("flushes taken from cycle %0d to %0d, window of %0d cycles to %0d",
               first_taken, last_taken, WINDOW, last_taken + WINDOW);
      foreach (reply_cycle[index])
        $display("flush %0d reply exported at cycle %0d, %0d cycles after its flush was taken",
                 index + 1, reply_cycle[index], reply_cycle[index] - first_taken);
      $display("%0d descriptors accepted, %0d records exported (reason 4: %0d, reason 5: %0d)",
               accepted, records, reason_count[REASON_FORCED], reason_count[REASON_EVICTED]);
      $display("desc_ready low at most %0d cycles in a row, ending at cycle %0d",
               low_longest, low_longest_at);
      $display("FIGURE %s %0d", figure, low_longest);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
