// ==========================================================================
// fmc_active_age_tb.sv : slice active ages just below 2^24
// ==========================================================================
`timescale 1ns/1ps

module fmc_active_age_tb;

  import fmc_ref_pkg::*;

  localparam int PASS_BOUND = 287000;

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
  logic [23:0]  active_timeout;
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
    .cfg_idle_timeout   (24'd0),
    .cfg_active_timeout (active_timeout),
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
    if (cycle > 2 * PASS_BOUND + 100000) begin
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
  task automatic send_flush();
    while (credits == 0)
      @(negedge clk);
    credits--;
    upd_valid = 1'b1;
    upd_flush = 1'b1;
    upd_time  = now;
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  task automatic preload(int way, logic [7:0] set, key_t key, logic [23:0] first,
                         logic [23:0] last);
    record_t entry;
    case (way)
      0: begin
        dut.g_way[0].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[0].u_way.u_record_bank.u_ram.mem[set] = {8'h18, last, first, 40'd92000, 32'd61};
      end
      1: begin
        dut.g_way[1].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[1].u_way.u_record_bank.u_ram.mem[set] = {8'h18, last, first, 40'd92000, 32'd61};
      end
      2: begin
        dut.g_way[2].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[2].u_way.u_record_bank.u_ram.mem[set] = {8'h18, last, first, 40'd92000, 32'd61};
      end
      default: begin
        dut.g_way[3].u_way.u_key_bank.u_ram.mem[set]    = {15'd0, 1'b1, key};
        dut.g_way[3].u_way.u_record_bank.u_ram.mem[set] = {8'h18, last, first, 40'd92000, 32'd61};
      end
    endcase
    entry.key     = key;
    entry.packets = 32'd61;
    entry.octets  = 40'd92000;
    entry.first   = first;
    entry.last    = last;
    entry.flags   = 8'h18;
    entry.reason  = '0;
    entry.slice   = '0;
    entry.set     = set;
    model.entry[set][way] = entry;
    model.valid[set][way] = 1'b1;
  endtask

  function automatic key_t key_of(int number);
    return {8'h06, 8'd6, 16'd8080, 16'(3000 + number), 32'h0A02_0001, 32'(32'hC633_6400 + number)};
  endfunction

  // The pass starts wherever the scanner stands, so records are matched in
  // any order.
  task automatic compare_all(string step);
    int count;
    bit found;
    count = words.size();
    if (count != model.exported.size())
      fail($sformatf("%s: %0d records exported, model expects %0d", step, count,
                     model.exported.size()));
    foreach (words[index]) begin
      found = 1'b0;
      foreach (model.exported[expected])
        if (!found && same_record(words[index], model.exported[expected])) begin
          found = 1'b1;
          model.exported.delete(expected);
        end
      if (!found)
        fail($sformatf("%s: record %s not expected by the model", step, record_text(words[index])));
    end
    for (int index = 0; index < STATS - 1; index++)
      if (stat_count[index] != model.stat[index])
        fail($sformatf("%s: statistics pulse %0d counted %0d, model expects %0d", step, index,
                       stat_count[index], model.stat[index]));
    $display("%s: %0d records compared", step, count);
    words.delete();
    model.exported.delete();
  endtask

  function automatic bit exported(key_t key, logic [2:0] reason);
    foreach (words[index])
      if (words[index].key == key && words[index].reason == reason)
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // One scanner pass over records in the band
  // ------------------------------------------------------------------------
  // The first ticks of the two band records agree with now in bits 23 to 17
  // and have bit 16 set where now has it clear, with the low 16 bits all
  // zeros in way 2 and all ones in way 3. Their active ages therefore lie
  // between 2^24 - 2^17 and 2^24. Every other way of their sets holds a
  // young record, and a third set holds a record just past the timeout
  // outside the band.
  task automatic band_pass(string name, logic [23:0] time_now, logic [23:0] timeout,
                           logic [7:0] set);
    logic [23:0] first_zeros;
    logic [23:0] first_ones;
    logic [23:0] young;
    int          expected;
    int          waited;
    longint      active_before;
    first_zeros = {time_now[23:17], 1'b1, 16'h0000};
    first_ones  = {time_now[23:17], 1'b1, 16'hFFFF};
    young     = time_now - 24'd1000;
    if (time_now[16] || time_now - first_zeros < 24'hFE0000 || time_now - first_ones < 24'hFE0000)
      fail($sformatf("%s: now %06h gives no active age in the band", name, time_now));

    now            = time_now;
    active_timeout = timeout;
    for (int way = 0; way < 4; way++) begin
      preload(way, set, key_of(10 * set + way), way == 2 ? first_zeros : young, time_now - 24'd10);
      preload(way, set + 8'd1, key_of(10 * set + 4 + way), way == 3 ? first_ones : young,
              time_now - 24'd10);
    end
    preload(0, set + 8'd2, key_of(10 * set + 8), time_now - timeout - 24'd1, time_now - 24'd10);
    repeat (4) @(negedge clk);

    active_before = stat_count[STAT_ACTIVE];
    expected      = model.visit_all(time_now, 24'd0, timeout, 1'b1);
    if (expected != 3)
      fail($sformatf("%s: model expires %0d records, the test is built for 3", name, expected));
    expire_en = 1'b1;
    waited    = 0;
    while (stat_count[STAT_ACTIVE] - active_before < expected && waited < PASS_BOUND) begin
      @(negedge clk);
      waited++;
    end
    repeat (2000) @(negedge clk);
    expire_en = 1'b0;
    repeat (40) @(negedge clk);

    if (!exported(key_of(10 * set + 2), REASON_ACTIVE))
      fail($sformatf("%s: way 2 of set %0d, active age %0d, not expired", name, set,
                     time_now - first_zeros));
    if (!exported(key_of(10 * set + 7), REASON_ACTIVE))
      fail($sformatf("%s: way 3 of set %0d, active age %0d, not expired", name, set + 8'd1,
                     time_now - first_ones));
    $display("%s: now %06h, active timeout %0d, %0d active expiries %0d cycles after expiry was enabled",
             name, time_now, timeout, stat_count[STAT_ACTIVE] - active_before, waited);
    compare_all(name);

    send_flush();
    void'(model.flush_all());
    waited = 0;
    while (markers == 0 && waited < PASS_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (markers == 0)
      fail($sformatf("%s: no flush marker within %0d cycles", name, PASS_BOUND));
    markers = 0;
    repeat (20) @(negedge clk);
    compare_all({name, " flush"});
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  // The window wraps below zero at the largest timeout and does not at a
  // short one, so the compare against now_snap is taken both ways.
  initial begin
    model          = new(0, 4);
    rst_n          = 1'b0;
    upd_valid      = 1'b0;
    upd_flush      = 1'b0;
    upd_learn      = 1'b1;
    upd_set        = '0;
    upd_key        = '0;
    upd_bytes      = '0;
    upd_flags      = '0;
    upd_time       = '0;
    evt_credit     = 1'b0;
    now            = '0;
    active_timeout = '0;
    expire_en      = 1'b0;
    credits        = 0;
    credit_owed    = 0;
    markers        = 0;
    errors         = 0;
    cycle          = 0;
    foreach (stat_count[counter])
      stat_count[counter] = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    credit_owed = 2;
    while (credits < 8)
      @(negedge clk);

    band_pass("wrapped window", 24'h100000, TIMEOUT_MAX, 8'd20);
    band_pass("plain window", 24'h7A5432, 24'd4096, 8'd120);

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
