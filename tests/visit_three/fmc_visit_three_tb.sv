// ==========================================================================
// fmc_visit_three_tb.sv : slice scanner with two free eviction entries
// ==========================================================================
`timescale 1ns/1ps

module fmc_visit_three_tb;

  import fmc_ref_pkg::*;

  localparam logic [23:0] NOW          = 24'd5000;
  localparam logic [23:0] IDLE_TIMEOUT = 24'd1000;
  localparam int          GAP_BOUND    = 280;
  localparam int          WAIT_BOUND   = 24;
  localparam int          PASS_BOUND   = 287000;
  localparam int          AGED_SET     = 200;
  localparam int          TRAFFIC      = 20000;
  localparam int          HIT_RATE     = 453;

  // ------------------------------------------------------------------------
  // Ports and clock
  // ------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         upd_valid;
  logic         upd_flush;
  logic         upd_learn;
  logic [7:0]   upd_set;
  logic [111:0] upd_key;
  logic [15:0]  upd_bytes;
  logic [7:0]   upd_flags;
  logic [23:0]  upd_time;
  logic         upd_credit;
  logic         evt_valid;
  logic [255:0] evt_data;
  logic         evt_credit;
  logic [23:0]  now;
  logic [23:0]  idle_timeout;
  logic         expire_en;
  logic         stat_hit;
  logic         stat_created;
  logic         stat_dropped;
  logic         stat_evicted;
  logic         stat_idle;
  logic         stat_active;
  logic         stat_forced;
  logic [1:0]   scan_out;

  fmc_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .upd_valid          (upd_valid),
    .upd_flush          (upd_flush),
    .upd_learn          (upd_learn),
    .upd_set            (upd_set),
    .upd_key            (upd_key),
    .upd_bytes          (upd_bytes),
    .upd_flags          (upd_flags),
    .upd_time           (upd_time),
    .upd_credit         (upd_credit),
    .evt_valid          (evt_valid),
    .evt_data           (evt_data),
    .evt_credit         (evt_credit),
    .now                (now),
    .cfg_idle_timeout   (idle_timeout),
    .cfg_active_timeout (24'd0),
    .cfg_expire_en      (expire_en),
    .stat_hit           (stat_hit),
    .stat_created       (stat_created),
    .stat_dropped       (stat_dropped),
    .stat_evicted       (stat_evicted),
    .stat_idle          (stat_idle),
    .stat_active        (stat_active),
    .stat_forced        (stat_forced),
    .scan_en            (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  fmc_slice_model model;
  record_t        words[$];
  int             markers;
  int             credits;
  int             credit_owed;
  bit             credits_held;
  int             errors;
  longint         cycle;
  longint         stat_count[STATS];

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------------
  // No credit is returned while credits are held, so the words pushed stay
  // in the eviction buffer.
  always @(posedge clk) begin
    cycle++;
    if (cycle > 400000) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("TEST FAIL");
      $finish;
    end
    if (rst_n) begin
      credits += int'(upd_credit);
      if (evt_valid) begin
        if (!credits_held)
          credit_owed++;
        if (evt_data[255:254] == KIND_MARKER)
          markers++;
        else
          words.push_back(decode_record(evt_data));
      end
      stat_count[STAT_HITS]    += longint'(stat_hit);
      stat_count[STAT_CREATED] += longint'(stat_created);
      stat_count[STAT_DROPPED] += longint'(stat_dropped);
      stat_count[STAT_EVICTED] += longint'(stat_evicted);
      stat_count[STAT_IDLE]    += longint'(stat_idle);
      stat_count[STAT_ACTIVE]  += longint'(stat_active);
      stat_count[STAT_FORCED]  += longint'(stat_forced);
    end
  end

  always @(negedge clk) begin
    evt_credit = credit_owed > 0;
    if (credit_owed > 0)
      credit_owed--;
  end

  // ------------------------------------------------------------------------
  // Scanner gaps and due waits with two free entries
  // ------------------------------------------------------------------------
  // A due visit that finds two free entries waits for no word to leave, so
  // it must issue within the wait and gap bounds of the scanner. Sampled on
  // the falling edge, where the issue decision of the next edge is settled.
  bit watch;
  int gap;
  int longest_gap;
  int due_wait;
  int longest_wait;
  int bound_errors;

  always @(negedge clk) begin
    if (!watch || dut.evict_free < 3'd2 || !dut.u_expiry.scan_busy) begin
      gap      = 0;
      due_wait = 0;
    end else if (dut.u_issue.scan_issue) begin
      gap      = 0;
      due_wait = 0;
    end else begin
      gap++;
      due_wait += int'(dut.u_issue.reserve_due);
      if (gap > longest_gap)
        longest_gap = gap;
      if (due_wait > longest_wait)
        longest_wait = due_wait;
      if (gap == GAP_BOUND + 1) begin
        bound_errors++;
        fail($sformatf("scanner has not issued for %0d cycles with %0d eviction entries free",
                       gap, dut.evict_free));
      end
      if (due_wait == WAIT_BOUND + 1) begin
        bound_errors++;
        fail($sformatf("due visit waited %0d cycles with %0d eviction entries free", due_wait,
                       dut.evict_free));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------
  task automatic send(bit flush, logic [7:0] set, key_t key, logic [15:0] bytes,
                      logic [7:0] flags);
    while (credits == 0)
      @(negedge clk);
    credits--;
    upd_valid = 1'b1;
    upd_flush = flush;
    upd_set   = set;
    upd_key   = key;
    upd_bytes = bytes;
    upd_flags = flags;
    upd_time  = now;
    @(negedge clk);
    upd_valid = 1'b0;
    if (!flush)
      void'(model.packet(set, key, bytes, flags, now, 1'b1));
  endtask

  task automatic preload(int way, logic [7:0] set, key_t key, logic [23:0] first,
                         logic [23:0] last);
    record_t entry;
    case (way)
      0: begin
        dut.g_way[0].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[0].u_way.u_record_bank.u_ram.mem[set] = {8'h10, last, first, 40'd640, 32'd10};
      end
      1: begin
        dut.g_way[1].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[1].u_way.u_record_bank.u_ram.mem[set] = {8'h10, last, first, 40'd640, 32'd10};
      end
      2: begin
        dut.g_way[2].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[2].u_way.u_record_bank.u_ram.mem[set] = {8'h10, last, first, 40'd640, 32'd10};
      end
      default: begin
        dut.g_way[3].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[3].u_way.u_record_bank.u_ram.mem[set] = {8'h10, last, first, 40'd640, 32'd10};
      end
    endcase
    entry.key     = key;
    entry.packets = 32'd10;
    entry.octets  = 40'd640;
    entry.first   = first;
    entry.last    = last;
    entry.flags   = 8'h10;
    entry.reason  = '0;
    entry.slice   = '0;
    entry.set     = set;
    model.entry[set][way] = entry;
    model.valid[set][way] = 1'b1;
  endtask

  function automatic key_t key_of(int number);
    return {8'h11, 8'd17, 16'd53, 16'(2000 + number), 32'h0A01_0001, 32'(32'hAC10_0000 + number)};
  endfunction

  task automatic compare_all(string step);
    int count;
    count = words.size();
    if (count != model.exported.size())
      fail($sformatf("%s: %0d records exported, model expects %0d", step, count,
                     model.exported.size()));
    for (int index = 0; index < count && index < model.exported.size(); index++)
      if (!same_record(words[index], model.exported[index]))
        fail($sformatf("%s: record %s, model expects %s", step, record_text(words[index]),
                       record_text(model.exported[index])));
    for (int index = 0; index < STATS - 1; index++)
      if (stat_count[index] != model.stat[index])
        fail($sformatf("%s: statistics pulse %0d counted %0d, model expects %0d", step, index,
                       stat_count[index], model.stat[index]));
    $display("%s: %0d records compared", step, count);
    words.delete();
    model.exported.delete();
  endtask

  // ------------------------------------------------------------------------
  // Two entries taken by evictions
  // ------------------------------------------------------------------------
  task automatic fill_two();
    for (int way = 0; way < 4; way++)
      preload(way, 8'd30, key_of(way), NOW - 24'd1000, NOW - 24'd100 + 24'(way));
    preload(0, 8'(AGED_SET), key_of(10), 24'd50, 24'd100);
    repeat (4) @(negedge clk);

    send(1'b0, 8'd30, key_of(20), 16'd100, 8'h02);
    send(1'b0, 8'd30, key_of(21), 16'd100, 8'h02);
    repeat (40) @(negedge clk);
    if (stat_count[STAT_EVICTED] != 2)
      fail($sformatf("%0d evictions, the test is built for 2", stat_count[STAT_EVICTED]));
    if (dut.evict_free != 3'd2)
      fail($sformatf("%0d eviction entries free after the evictions, the test needs 2",
                     dut.evict_free));
  endtask

  // ------------------------------------------------------------------------
  // Saturated hits
  // ------------------------------------------------------------------------
  // Hits take no entry, so the buffer keeps two entries free. The rate
  // allows for a due visit every 128 read slots that waits the full 24
  // cycles (12 slots) with no update behind it, which is 127 updates in 140
  // slots.
  task automatic saturated_hits();
    longint hits_before;
    longint hits;
    longint start;
    watch       = 1'b1;
    expire_en   = 1'b1;
    hits_before = stat_count[STAT_HITS];
    start       = cycle;
    fork
      begin
        while (cycle < start + TRAFFIC)
          send(1'b0, 8'd30, key_of(20), 16'd64, 8'h01);
      end
      begin
        while (cycle < start + TRAFFIC + 2 * GAP_BOUND)
          @(negedge clk);
      end
    join_any
    disable fork;
    upd_valid = 1'b0;
    hits = stat_count[STAT_HITS] - hits_before;
    $display("saturated hits: %0d hits in %0d cycles, %0d per 1000", hits, TRAFFIC,
             hits * 1000 / TRAFFIC);
    if (hits * 1000 < HIT_RATE * TRAFFIC)
      fail($sformatf("%0d hits in %0d cycles with two eviction entries free, below %0d in 1000",
                     hits, TRAFFIC, HIT_RATE));
    repeat (40) @(negedge clk);
    watch = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Idle scanner
  // ------------------------------------------------------------------------
  // The scanner left off below the aged record and must reach it, because
  // each of its visits finds the two entries that it needs.
  task automatic idle_scan();
    int limit;
    int waited = 0;
    limit = (SETS + 1) * GAP_BOUND;
    watch = 1'b1;
    if (dut.u_expiry.scan_set >= 8'(AGED_SET))
      fail($sformatf("scanner already at set %0d, the test needs it below %0d", dut.u_expiry.scan_set,
                     AGED_SET));
    while (stat_count[STAT_IDLE] == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (stat_count[STAT_IDLE] == 0)
      fail($sformatf("record of set %0d not expired within %0d cycles with two eviction entries free",
                     AGED_SET, limit));
    else
      $display("idle scanner: record of set %0d expired %0d cycles after the traffic stopped",
               AGED_SET, waited);
    void'(model.visit_all(NOW, IDLE_TIMEOUT, 24'd0, 1'b1));
    watch = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // ------------------------------------------------------------------------
  // Drain and flush
  // ------------------------------------------------------------------------
  task automatic drain_and_flush();
    int waited = 0;
    credits_held = 1'b0;
    credit_owed  = 2;
    repeat (40) @(negedge clk);
    send(1'b1, 8'd0, '0, '0, '0);
    void'(model.flush_all());
    while (markers == 0 && waited < PASS_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (markers == 0)
      fail($sformatf("no flush marker within %0d cycles", PASS_BOUND));
    repeat (20) @(negedge clk);
    compare_all("evictions, expiry, hits and flush");
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    model        = new(0, 4);
    rst_n        = 1'b0;
    upd_valid    = 1'b0;
    upd_flush    = 1'b0;
    upd_learn    = 1'b1;
    upd_set      = '0;
    upd_key      = '0;
    upd_bytes    = '0;
    upd_flags    = '0;
    upd_time     = '0;
    evt_credit   = 1'b0;
    now          = NOW;
    idle_timeout = IDLE_TIMEOUT;
    expire_en    = 1'b0;
    credits      = 0;
    credit_owed  = 0;
    credits_held = 1'b1;
    markers      = 0;
    errors       = 0;
    cycle        = 0;
    watch        = 1'b0;
    gap          = 0;
    longest_gap  = 0;
    due_wait     = 0;
    longest_wait = 0;
    bound_errors = 0;
    foreach (stat_count[counter])
      stat_count[counter] = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    while (credits < 8)
      @(negedge clk);

    fill_two();
    saturated_hits();
    idle_scan();
    drain_and_flush();

    $display("RESULT two eviction entries free: scanner issues at most %0d cycles apart (bound %0d), due visit waited at most %0d cycles (bound %0d), %0d above a bound",
             longest_gap, GAP_BOUND, longest_wait, WAIT_BOUND, bound_errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
