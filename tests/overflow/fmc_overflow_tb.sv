// ==========================================================================
// fmc_overflow_tb.sv : counter overflow on preloaded slice records
// ==========================================================================
`timescale 1ns/1ps

module fmc_overflow_tb;

  import fmc_ref_pkg::*;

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
    .cfg_idle_timeout   (24'd0),
    .cfg_active_timeout (24'd0),
    .cfg_expire_en      (1'b0),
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
  always @(posedge clk) begin
    cycle++;
    if (cycle > 200000) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("TEST FAIL");
      $finish;
    end
    if (rst_n) begin
      credits += int'(upd_credit);
      if (evt_valid) begin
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
  // Steps
  // ------------------------------------------------------------------------
  task automatic send(bit flush, logic [7:0] set, key_t key, logic [15:0] bytes,
                      logic [7:0] flags, bit learn = 1'b1);
    while (credits == 0)
      @(negedge clk);
    credits--;
    upd_valid = 1'b1;
    upd_flush = flush;
    upd_learn = learn;
    upd_set   = set;
    upd_key   = key;
    upd_bytes = bytes;
    upd_flags = flags;
    upd_time  = now;
    @(negedge clk);
    upd_valid = 1'b0;
    if (!flush)
      void'(model.packet(set, key, bytes, flags, now, learn));
  endtask

  task automatic wait_markers(int count);
    int waited = 0;
    while (markers < count && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (markers < count)
      fail($sformatf("%0d flush markers of %0d after %0d cycles", markers, count, waited));
    repeat (20) @(negedge clk);
  endtask

  // Writes one way of a set straight into both banks, and into the model.
  task automatic preload(int way, logic [7:0] set, key_t key, logic [31:0] packets,
                         logic [39:0] octets, logic [23:0] first, logic [23:0] last,
                         logic [7:0] flags);
    record_t entry;
    case (way)
      0: begin
        dut.g_way[0].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[0].u_way.u_record_bank.u_ram.mem[set] = {flags, last, first, octets, packets};
      end
      1: begin
        dut.g_way[1].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[1].u_way.u_record_bank.u_ram.mem[set] = {flags, last, first, octets, packets};
      end
      2: begin
        dut.g_way[2].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[2].u_way.u_record_bank.u_ram.mem[set] = {flags, last, first, octets, packets};
      end
      default: begin
        dut.g_way[3].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[3].u_way.u_record_bank.u_ram.mem[set] = {flags, last, first, octets, packets};
      end
    endcase
    entry.key     = key;
    entry.packets = packets;
    entry.octets  = octets;
    entry.first   = first;
    entry.last    = last;
    entry.flags   = flags;
    entry.reason  = '0;
    entry.slice   = '0;
    entry.set     = set;
    model.entry[set][way] = entry;
    model.valid[set][way] = 1'b1;
  endtask

  function automatic key_t key_of(int number);
    return {8'h0F, 8'd6, 16'd443, 16'(1000 + number), 32'h0A00_0001, 32'(32'hC0A8_0000 + number)};
  endfunction

  function automatic int find_word(key_t key, logic [2:0] reason, int from = 0);
    for (int index = from; index < words.size(); index++)
      if (words[index].key == key && words[index].reason == reason)
        return index;
    return -1;
  endfunction

  // Every word against the model, in the order of the slice.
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
  // Overflow of each counter, alone and right behind another packet
  // ------------------------------------------------------------------------
  task automatic test_counters();
    // Packet count
    preload(0, 8'd10, key_of(0), 32'hFFFF_FFFF, 40'd1000, 24'd100, 24'd200, 8'h01);
    preload(1, 8'd10, key_of(1), 32'hFFFF_FFFE, 40'd5000, 24'd110, 24'd210, 8'h02);
    // Octet count at and past 2^40
    preload(2, 8'd10, key_of(2), 32'd7, 40'hFF_FFFF_FC18, 24'd120, 24'd220, 8'h04);
    preload(3, 8'd10, key_of(3), 32'd3, 40'hFF_FFFF_8001, 24'd130, 24'd230, 8'h08);
    preload(0, 8'd11, key_of(4), 32'd10, 40'hFF_FFFE_FFFF, 24'd140, 24'd240, 8'h10);
    preload(1, 8'd11, key_of(5), 32'd2, 40'hFF_FFFF_8000, 24'd150, 24'd250, 8'h20);
    preload(2, 8'd11, key_of(6), 32'hFFFF_FFFF, 40'd77, 24'd160, 24'd260, 8'h40);
    // Back to back through the write-back overlay
    preload(0, 8'd12, key_of(7), 32'hFFFF_FFFE, 40'd10, 24'd170, 24'd270, 8'h80);
    preload(1, 8'd12, key_of(8), 32'd4, 40'hFF_FFFF_FF00, 24'd180, 24'd280, 8'h01);
    repeat (4) @(negedge clk);

    now = 24'd300;
    send(1'b0, 8'd10, key_of(0), 16'd64, 8'h80);
    send(1'b0, 8'd10, key_of(1), 16'd70, 8'h01);
    repeat (8) @(negedge clk);
    send(1'b0, 8'd10, key_of(1), 16'd30, 8'h01);
    send(1'b0, 8'd10, key_of(2), 16'd999, 8'h01);
    repeat (8) @(negedge clk);
    now = 24'd301;
    send(1'b0, 8'd10, key_of(2), 16'd1, 8'h02);
    send(1'b0, 8'd10, key_of(3), 16'h7FFF, 8'h02);
    send(1'b0, 8'd11, key_of(4), 16'd1, 8'h02);
    send(1'b0, 8'd11, key_of(5), 16'h7FFF, 8'h02);
    send(1'b0, 8'd11, key_of(6), 16'd5, 8'h02, 1'b0);
    repeat (8) @(negedge clk);
    now = 24'd302;
    send(1'b0, 8'd12, key_of(7), 16'd1, 8'h04);
    send(1'b0, 8'd12, key_of(7), 16'd2, 8'h04);
    send(1'b0, 8'd12, key_of(7), 16'd3, 8'h04);
    send(1'b0, 8'd12, key_of(8), 16'h0080, 8'h04);
    send(1'b0, 8'd12, key_of(8), 16'h0080, 8'h04);
    send(1'b0, 8'd12, key_of(8), 16'h0001, 8'h04);
    repeat (40) @(negedge clk);
    if (model.stat[STAT_ACTIVE] != 7)
      fail($sformatf("model: %0d overflows, the test is built for 7", model.stat[STAT_ACTIVE]));
    compare_all("overflow");

    // The new records, flushed
    now = 24'd303;
    send(1'b1, 8'd0, '0, '0, '0);
    void'(model.flush_all());
    wait_markers(1);
    compare_all("flush after overflow");
  endtask

  // ------------------------------------------------------------------------
  // A record replaced during a flush pass survives it
  // ------------------------------------------------------------------------
  // The pass starts at set 0, because the scanner has not moved with
  // expire_en at 0. Filler packets of another set keep every slot busy, so
  // the pass gets only the reserved slot, and the packets sent after the
  // first visit of set 0 land before its second visit.
  task automatic test_replaced(bit by_eviction);
    key_t filler;
    key_t late[$];
    int   marker_base;
    int   index;
    filler = key_of(by_eviction ? 51 : 50);
    late.delete();
    words.delete();
    model.exported.delete();

    now = 24'd400;
    if (by_eviction) begin
      for (int way = 0; way < 4; way++)
        preload(way, 8'd0, key_of(60 + way), 32'd5, 40'd500, 24'd390, 24'd395, 8'h01);
      late.push_back(key_of(70));
      late.push_back(key_of(71));
    end else begin
      preload(0, 8'd0, key_of(40), 32'd5, 40'd500, 24'd390, 24'd395, 8'h01);
      preload(1, 8'd0, key_of(41), 32'hFFFF_FFFF, 40'd900, 24'd391, 24'd396, 8'h02);
      late.push_back(key_of(41));
    end
    repeat (4) @(negedge clk);

    marker_base = markers;
    send(1'b1, 8'd0, '0, '0, '0);
    while (find_word(by_eviction ? key_of(60) : key_of(40), REASON_FORCED) < 0 &&
           markers == marker_base)
      send(1'b0, 8'd5, filler, 16'd64, 8'h00);
    foreach (late[number])
      send(1'b0, 8'd0, late[number], 16'd128, 8'h10);
    while (markers == marker_base)
      send(1'b0, 8'd5, filler, 16'd64, 8'h00);
    repeat (40) @(negedge clk);

    $display("pass %s: %0d records and the marker by cycle %0d", by_eviction ? "with evictions" : "with an overflow",
             words.size(), cycle);
    if (by_eviction) begin
      if (find_word(key_of(70), REASON_FORCED) >= 0 || find_word(key_of(71), REASON_FORCED) >= 0)
        fail("a record created after the first visit of its set was flushed");
      if (stat_count[STAT_EVICTED] == 0)
        fail("no eviction in the flushed set");
    end else begin
      index = find_word(key_of(41), REASON_ACTIVE);
      if (index < 0)
        fail("no overflow export of the preloaded record during the pass");
      else if (words[index].packets != 32'hFFFF_FFFF || words[index].octets != 40'd900)
        fail($sformatf("overflow export %s", record_text(words[index])));
      if (find_word(key_of(41), REASON_FORCED) >= 0)
        fail("the record created by the overflow during the pass was flushed");
    end

    // Second flush: the late records are still held, with one packet each
    words.delete();
    marker_base = markers;
    send(1'b1, 8'd0, '0, '0, '0);
    wait_markers(marker_base + 1);
    foreach (late[number]) begin
      index = find_word(late[number], REASON_FORCED);
      if (index < 0)
        fail($sformatf("late key %028h not held after the pass", late[number]));
      else if (words[index].packets != 32'd1 || words[index].octets != 40'd128 ||
               words[index].first != 24'd400 || words[index].last != 24'd400 ||
               words[index].flags != 8'h10)
        fail($sformatf("late record %s", record_text(words[index])));
    end
    model.clear_records();
    foreach (stat_count[counter]) begin
      stat_count[counter] = 0;
      model.stat[counter] = 0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    model       = new(0, 4);
    rst_n       = 1'b0;
    upd_valid   = 1'b0;
    upd_flush   = 1'b0;
    upd_learn   = 1'b1;
    upd_set     = '0;
    upd_key     = '0;
    upd_bytes   = '0;
    upd_flags   = '0;
    upd_time    = '0;
    evt_credit  = 1'b0;
    now         = '0;
    credits     = 0;
    credit_owed = 0;
    markers     = 0;
    errors      = 0;
    cycle       = 0;
    foreach (stat_count[counter])
      stat_count[counter] = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    credit_owed = 2;
    while (credits < 8)
      @(negedge clk);

    test_counters();
    test_replaced(1'b0);
    test_replaced(1'b1);

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
