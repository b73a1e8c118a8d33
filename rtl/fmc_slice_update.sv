// ==========================================================================
// fmc_slice_update.sv : way select, forwarding and counter update
// ==========================================================================
module fmc_slice_update #(
  parameter int WAYS  = 4,
  parameter int PAIRS = (WAYS + 1) / 2,
  parameter int NODES = (WAYS <= 4) ? 3 : 7
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // issue stage register, valid through the read cycle
  input  logic                    read_valid,
  input  logic                    iss_update,
  input  logic                    iss_visit,
  input  logic                    iss_marker,
  input  logic                    iss_flush,
  input  logic                    iss_first,
  input  logic                    iss_learn,
  input  logic [7:0]              iss_set,
  input  logic [111:0]            iss_key,
  input  logic [15:0]             iss_bytes,
  input  logic [7:0]              iss_flags,
  input  logic [23:0]             iss_time,
  input  logic [NODES-1:0]        read_tree,

  // age window
  input  logic [23:0]             now_snap,
  input  logic                    idle_on,
  input  logic [23:0]             idle_low,
  input  logic                    idle_wrap,
  input  logic                    active_on,
  input  logic [23:0]             active_low,
  input  logic                    active_wrap,

  // pair steering in the read cycle
  output logic [WAYS-1:0]         forward_way,
  output logic [WAYS-1:0]         visit_mask,
  output logic [PAIRS-1:0]        pick_second,

  // read stage bundles
  input  logic [PAIRS-1:0][111:0] pair_key,
  input  logic [PAIRS-1:0][127:0] pair_record,
  input  logic [PAIRS-1:0]        pair_overflow,
  input  logic [WAYS-1:0]         way_valid,
  input  logic [WAYS-1:0]         way_hit,
  input  logic [WAYS-1:0]         way_idle,
  input  logic [WAYS-1:0]         way_active,

  // write stage
  output logic                    write_valid,
  output logic [7:0]              write_set,
  output logic [WAYS-1:0]         write_key_ways,
  output logic [WAYS-1:0]         write_record_ways,
  output logic [112:0]            write_key,
  output logic [127:0]            write_record,

  // pseudo-LRU write
  output logic                    tree_write,
  output logic [7:0]              tree_set,
  output logic [NODES-1:0]        tree_value,

  // eviction buffer
  output logic                    evict_push,
  output logic                    evict_marker,
  output logic [7:0]              evict_set,
  output logic [2:0]              evict_reason,
  output logic [111:0]            evict_key,
  output logic [127:0]            evict_record,

  // scanner feedback
  output logic                    visit_done,
  output logic                    visit_expired,

  // statistics
  output logic                    stat_hit,
  output logic                    stat_created,
  output logic                    stat_dropped,
  output logic                    stat_evicted,
  output logic                    stat_idle,
  output logic                    stat_active,
  output logic                    stat_forced
);

  localparam int LEAVES = (WAYS <= 4) ? 4 : 8;
  localparam int LEVELS = (WAYS <= 4) ? 2 : 3;

  localparam logic [2:0] REASON_IDLE     = 3'd1;
  localparam logic [2:0] REASON_ACTIVE   = 3'd2;
  localparam logic [2:0] REASON_FORCED   = 3'd4;
  localparam logic [2:0] REASON_RESOURCE = 3'd5;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  // Magnitude compare as a tree of (greater, equal) pairs, five levels deep
  // over 32 bits, so that it stays short behind the SRAM access.
  function automatic logic greater(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] above;
    logic [31:0] equal;
    above = {8'd0, a & ~b};
    equal = {8'hFF, ~(a ^ b)};
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        above[i] = above[2*i+1] | (equal[2*i+1] & above[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return above[0];
  endfunction

  function automatic logic is_young(
    input logic [23:0] stamp,
    input logic [23:0] low,
    input logic        wrap,
    input logic [23:0] high
  );
    logic above;
    logic below;
    above = greater(stamp, low);
    below = !greater(stamp, high);
    return wrap ? (above | below) : (above & below);
  endfunction

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    return ways & (~ways + WAYS'(1));
  endfunction

  // Tree walk toward the victim. Bit 1 at a node points right. A right
  // subtree without any present way is never entered, whatever its bit.
  function automatic logic [WAYS-1:0] victim_of(input logic [NODES-1:0] tree);
    logic [WAYS-1:0] result;
    logic            on_path;
    logic            go_right;
    int              span;
    int              first;
    for (int way = 0; way < WAYS; way++) begin
      on_path = 1'b1;
      for (int level = 0; level < LEVELS; level++) begin
        span     = LEAVES >> level;
        first    = (way / span) * span;
        go_right = tree[(1 << level) - 1 + way / span] & ((first + span / 2) < WAYS);
        if ((way - first) >= span / 2) begin
          on_path = on_path & go_right;
        end else begin
          on_path = on_path & !go_right;
        end
      end
      result[way] = on_path;
    end
    return result;
  endfunction

  // Point every node on the path of the touched way away from it.
  function automatic logic [NODES-1:0] touch(
    input logic [NODES-1:0] tree,
    input logic [WAYS-1:0]  ways
  );
    logic [NODES-1:0] result;
    logic             in_left;
    logic             in_right;
    int               span;
    int               first;
    result = tree;
    for (int level = 0; level < LEVELS; level++) begin
      span = LEAVES >> level;
      for (int index = 0; index < (1 << level); index++) begin
        first    = index * span;
        in_left  = 1'b0;
        in_right = 1'b0;
        for (int way = 0; way < WAYS; way++) begin
          if (way >= first && way < first + span / 2) begin
            in_left = in_left | ways[way];
          end
          if (way >= first + span / 2 && way < first + span) begin
            in_right = in_right | ways[way];
          end
        end
        if (in_left) begin
          result[(1 << level) - 1 + index] = 1'b1;
        end else if (in_right) begin
          result[(1 << level) - 1 + index] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Write-back registers
  // --------------------------------------------------------------------------
  logic             wb_active_q;
  logic             wb_valid_q;
  logic [WAYS-1:0]  wb_way_q;
  logic [7:0]       wb_set_q;
  logic [111:0]     wb_key_q;
  logic [127:0]     wb_record_q;

  // --------------------------------------------------------------------------
  // Read cycle: forwarding precompute
  // --------------------------------------------------------------------------
  // The write-back registers hold the one write that lands after this read.
  // Set match, key equality and its ages are found here, from registers, so
  // the update cycle only applies the result.
  logic             forward_now;
  logic             forward_key_match;
  logic             forward_idle_now;
  logic             forward_active_now;
  logic             forward_overflow;
  logic [WAYS-1:0]  mask_q;
  logic [7:0]       mask_set_q;

  assign forward_now        = wb_active_q & (wb_set_q == iss_set);
  assign forward_way        = wb_way_q & {WAYS{forward_now}};
  assign forward_key_match  = wb_key_q == iss_key;
  assign forward_idle_now   = idle_on & !is_young(wb_record_q[119:96], idle_low, idle_wrap, now_snap);
  assign forward_active_now = active_on & !is_young(wb_record_q[95:72], active_low, active_wrap, now_snap);
  assign forward_overflow   = (&wb_record_q[31:0]) | ((&wb_record_q[71:48]) & (wb_record_q[47:32] > ~iss_bytes));

  assign visit_mask = {WAYS{iss_visit & iss_flush}} & (iss_first ? {WAYS{1'b1}} : mask_q);

  for (genvar p = 0; p < PAIRS; p++) begin : g_pick
    if (2 * p + 1 < WAYS) begin : g_two
      assign pick_second[p] = read_tree[LEAVES / 2 - 1 + p];
    end else begin : g_one
      assign pick_second[p] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage registers
  // --------------------------------------------------------------------------
  logic             rd_valid_q;
  logic             rd_update_q;
  logic             rd_visit_q;
  logic             rd_marker_q;
  logic             rd_flush_q;
  logic             rd_first_q;
  logic             rd_learn_q;
  logic [WAYS-1:0]  fwd_way_q;
  logic             fwd_valid_q;
  logic             fwd_hit_q;
  logic             fwd_idle_q;
  logic             fwd_active_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid_q   <= 1'b0;
      rd_update_q  <= 1'b0;
      rd_visit_q   <= 1'b0;
      rd_marker_q  <= 1'b0;
      rd_flush_q   <= 1'b0;
      rd_first_q   <= 1'b0;
      rd_learn_q   <= 1'b0;
      fwd_way_q    <= '0;
      fwd_valid_q  <= 1'b0;
      fwd_hit_q    <= 1'b0;
      fwd_idle_q   <= 1'b0;
      fwd_active_q <= 1'b0;
    end else begin
      rd_valid_q <= read_valid;
      if (read_valid) begin
        rd_update_q  <= iss_update;
        rd_visit_q   <= iss_visit;
        rd_marker_q  <= iss_marker;
        rd_flush_q   <= iss_flush;
        rd_first_q   <= iss_first;
        rd_learn_q   <= iss_learn;
        fwd_way_q    <= forward_way;
        fwd_valid_q  <= forward_now & wb_valid_q;
        fwd_hit_q    <= forward_now & wb_valid_q & forward_key_match & iss_update;
        fwd_idle_q   <= forward_now & wb_valid_q & forward_idle_now & iss_visit;
        fwd_active_q <= forward_now & wb_valid_q & forward_active_now & iss_visit;
      end
    end
  end

  logic             read_clk;
  logic [7:0]       rd_set_q;
  logic [111:0]     rd_key_q;
  logic [15:0]      rd_bytes_q;
  logic [7:0]       rd_flags_q;
  logic [23:0]      rd_time_q;
  logic [NODES-1:0] rd_tree_q;
  logic             fwd_overflow_q;

  fmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_set_q       <= iss_set;
    rd_key_q       <= iss_key;
    rd_bytes_q     <= iss_bytes;
    rd_flags_q     <= iss_flags;
    rd_time_q      <= iss_time;
    rd_tree_q      <= read_tree;
    fwd_overflow_q <= forward_overflow;
  end

  // --------------------------------------------------------------------------
  // Update cycle: overlaid set
  // --------------------------------------------------------------------------
  logic [WAYS-1:0]  valid_now;
  logic [WAYS-1:0]  hit_now;
  logic [WAYS-1:0]  idle_now;
  logic [WAYS-1:0]  active_now;
  logic [WAYS-1:0]  aged_now;
  logic [WAYS-1:0]  masked_now;
  logic [WAYS-1:0]  free_now;

  assign valid_now  = (way_valid & ~fwd_way_q) | (fwd_way_q & {WAYS{fwd_valid_q}});
  assign hit_now    = (way_hit & ~fwd_way_q) | (fwd_way_q & {WAYS{fwd_hit_q}});
  assign idle_now   = (way_idle & ~fwd_way_q) | (fwd_way_q & {WAYS{fwd_idle_q}});
  assign active_now = (way_active & ~fwd_way_q) | (fwd_way_q & {WAYS{fwd_active_q}});
  assign aged_now   = idle_now | active_now;
  assign masked_now = valid_now & {WAYS{rd_flush_q}} & (rd_first_q ? {WAYS{1'b1}} : mask_q);
  assign free_now   = ~valid_now;

  // --------------------------------------------------------------------------
  // Way choice
  // --------------------------------------------------------------------------
  logic             any_hit;
  logic             any_free;
  logic             any_masked;
  logic             any_aged;
  logic             expiring;
  logic [WAYS-1:0]  victim_way;
  logic [WAYS-1:0]  update_way;
  logic [WAYS-1:0]  visit_way;
  logic [WAYS-1:0]  chosen;
  logic [2:0]       visit_reason;

  assign any_hit    = |hit_now;
  assign any_free   = |free_now;
  assign any_masked = |masked_now;
  assign any_aged   = |aged_now;
  assign expiring   = any_masked | any_aged;
  assign victim_way = victim_of(rd_tree_q);
  assign update_way = any_hit ? hit_now : (any_free ? lowest(free_now) : victim_way);
  assign visit_way  = any_masked ? lowest(masked_now) : lowest(aged_now);

  always_comb begin
    chosen = '0;
    if (rd_update_q) begin
      chosen = update_way;
    end else if (rd_visit_q) begin
      chosen = visit_way;
    end
  end

  always_comb begin
    visit_reason = REASON_ACTIVE;
    if (any_masked) begin
      visit_reason = REASON_FORCED;
    end else if (|(visit_way & idle_now)) begin
      visit_reason = REASON_IDLE;
    end
  end

  // --------------------------------------------------------------------------
  // Record sources
  // --------------------------------------------------------------------------
  // The chosen way comes from the write-back registers when the write-back
  // rewrote it, and otherwise from the bundle of its pair.
  logic             source_forward;
  logic [PAIRS-1:0] source_pair;
  logic [111:0]     old_key;
  logic [127:0]     old_record;

  assign source_forward = |(chosen & fwd_way_q);

  for (genvar p = 0; p < PAIRS; p++) begin : g_source
    if (2 * p + 1 < WAYS) begin : g_two
      assign source_pair[p] = |(chosen[2*p +: 2] & ~fwd_way_q[2*p +: 2]);
    end else begin : g_one
      assign source_pair[p] = chosen[2*p] & !fwd_way_q[2*p];
    end
  end

  always_comb begin
    old_key    = {112{source_forward}} & wb_key_q;
    old_record = {128{source_forward}} & wb_record_q;
    for (int p = 0; p < PAIRS; p++) begin
      old_key    = old_key | ({112{source_pair[p]}} & pair_key[p]);
      old_record = old_record | ({128{source_pair[p]}} & pair_record[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Counter update
  // --------------------------------------------------------------------------
  // Every source is counted up in parallel, the write-back registers as
  // source 0 and the pairs after it, and the hit selects one result. This
  // keeps the adders off the end of the way select. The hit source and its
  // overflow come from registers, because the overflow decides the eviction
  // push and the buffer count behind it in this cycle.
  localparam int SOURCES = PAIRS + 1;

  logic [SOURCES-1:0]         hit_source;
  logic [SOURCES-1:0][127:0]  source_record;
  logic [SOURCES-1:0][127:0]  source_updated;
  logic [SOURCES-1:0]         source_overflow;
  logic [SOURCES-1:0]         take_updated;
  logic                       keep_record;
  logic [127:0]               fresh_record;
  logic [127:0]               new_record;

  assign hit_source[0]      = fwd_hit_q;
  assign source_record[0]   = wb_record_q;
  assign source_overflow[0] = fwd_overflow_q;

  for (genvar p = 0; p < PAIRS; p++) begin : g_hit
    if (2 * p + 1 < WAYS) begin : g_two
      assign hit_source[p+1] = |(way_hit[2*p +: 2] & ~fwd_way_q[2*p +: 2]);
    end else begin : g_one
      assign hit_source[p+1] = way_hit[2*p] & !fwd_way_q[2*p];
    end
    assign source_record[p+1]   = pair_record[p];
    assign source_overflow[p+1] = pair_overflow[p];
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_count
    logic [31:0] packets;
    logic [39:0] octets;
    logic [23:0] first;
    logic [7:0]  flags;
    logic [39:0] octets_sum;

    assign packets    = source_record[s][31:0];
    assign octets     = source_record[s][71:32];
    assign first      = source_record[s][95:72];
    assign flags      = source_record[s][127:120];
    assign octets_sum = octets + {24'd0, rd_bytes_q};

    assign source_updated[s]  = {flags | rd_flags_q, rd_time_q, first, octets_sum, packets + 32'd1};
    assign take_updated[s]    = hit_source[s] & !source_overflow[s];
  end

  assign keep_record  = |take_updated;
  assign fresh_record = {rd_flags_q, rd_time_q, rd_time_q, 24'd0, rd_bytes_q, 32'd1};

  always_comb begin
    new_record = {128{!keep_record}} & fresh_record;
    for (int s = 0; s < SOURCES; s++) begin
      new_record = new_record | ({128{take_updated[s]}} & source_updated[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  logic             update_op;
  logic             visit_op;
  logic             marker_op;
  logic             writes_record;
  logic             writes_key;
  logic             write_any;
  logic             overflowed;
  logic             evicting;
  logic             expired;

  assign update_op     = rd_valid_q & rd_update_q;
  assign visit_op      = rd_valid_q & rd_visit_q;
  assign marker_op     = rd_valid_q & rd_marker_q;
  assign writes_record = update_op & (any_hit | rd_learn_q);
  assign writes_key    = (update_op & !any_hit & rd_learn_q) | (visit_op & expiring);
  assign write_any     = writes_record | writes_key;
  assign overflowed    = update_op & any_hit & !keep_record;
  assign evicting      = update_op & !any_hit & !any_free & rd_learn_q;
  assign expired       = visit_op & expiring;

  assign write_valid       = rd_valid_q;
  assign write_set         = rd_set_q;
  assign write_key_ways    = chosen & {WAYS{writes_key}};
  assign write_record_ways = chosen & {WAYS{writes_record}};

  // --------------------------------------------------------------------------
  // Write-back and SRAM write data
  // --------------------------------------------------------------------------
  logic             write_clk;

  fmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_active_q <= 1'b0;
      wb_valid_q  <= 1'b0;
      wb_way_q    <= '0;
    end else begin
      wb_active_q <= write_any;
      if (write_any) begin
        wb_valid_q <= update_op;
        wb_way_q   <= chosen;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    wb_set_q    <= rd_set_q;
    wb_key_q    <= rd_key_q;
    wb_record_q <= new_record;
  end

  assign write_key    = {wb_valid_q, wb_key_q};
  assign write_record = wb_record_q;

  // --------------------------------------------------------------------------
  // Pseudo-LRU and flush mask
  // --------------------------------------------------------------------------
  assign tree_write = writes_record;
  assign tree_set   = rd_set_q;
  assign tree_value = touch(rd_tree_q, chosen);

  // The mask belongs to the set that the flush pass is visiting. A way leaves
  // it when its record expires or is replaced, so a record created behind the
  // first visit survives the pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q     <= '0;
      mask_set_q <= 8'd0;
    end else if (visit_op & rd_flush_q) begin
      mask_q     <= masked_now & ~write_key_ways;
      mask_set_q <= rd_set_q;
    end else if (update_op & (rd_set_q == mask_set_q)) begin
      mask_q     <= mask_q & ~write_key_ways & ~(write_record_ways & {WAYS{overflowed}});
    end
  end

  // --------------------------------------------------------------------------
  // Eviction word
  // --------------------------------------------------------------------------
  assign evict_push   = marker_op | expired | evicting | overflowed;
  assign evict_marker = marker_op;
  assign evict_set    = rd_set_q & {8{!rd_marker_q}};
  assign evict_key    = old_key;
  assign evict_record = old_record;

  always_comb begin
    evict_reason = 3'd0;
    if (visit_op) begin
      evict_reason = visit_reason;
    end else if (overflowed) begin
      evict_reason = REASON_ACTIVE;
    end else if (evicting) begin
      evict_reason = REASON_RESOURCE;
    end
  end

  assign visit_done    = visit_op;
  assign visit_expired = expiring;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  // A counter overflow counts as a created record and an active expiry, not
  // as a hit, so hits, created and dropped add up to the packets.
  logic stat_hit_q;
  logic stat_created_q;
  logic stat_dropped_q;
  logic stat_evicted_q;
  logic stat_idle_q;
  logic stat_active_q;
  logic stat_forced_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_hit_q     <= 1'b0;
      stat_created_q <= 1'b0;
      stat_dropped_q <= 1'b0;
      stat_evicted_q <= 1'b0;
      stat_idle_q    <= 1'b0;
      stat_active_q  <= 1'b0;
      stat_forced_q  <= 1'b0;
    end else begin
      stat_hit_q     <= update_op & keep_record;
      stat_created_q <= (update_op & !any_hit & rd_learn_q) | overflowed;
      stat_dropped_q <= update_op & !any_hit & !rd_learn_q;
      stat_evicted_q <= evicting;
      stat_idle_q    <= expired & (visit_reason == REASON_IDLE);
      stat_active_q  <= (expired & (visit_reason == REASON_ACTIVE)) | overflowed;
      stat_forced_q  <= expired & any_masked;
    end
  end

  assign stat_hit     = stat_hit_q;
  assign stat_created = stat_created_q;
  assign stat_dropped = stat_dropped_q;
  assign stat_evicted = stat_evicted_q;
  assign stat_idle    = stat_idle_q;
  assign stat_active  = stat_active_q;
  assign stat_forced  = stat_forced_q;

endmodule
