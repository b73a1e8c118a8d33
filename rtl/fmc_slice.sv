// ==========================================================================
// fmc_slice.sv : flow metering cache slice partition
// ==========================================================================
module fmc_slice #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         upd_valid,
  input  logic         upd_flush,
  input  logic         upd_learn,
  input  logic [7:0]   upd_set,
  input  logic [111:0] upd_key,
  input  logic [15:0]  upd_bytes,
  input  logic [7:0]   upd_flags,
  input  logic [23:0]  upd_time,
  output logic         upd_credit,

  output logic         evt_valid,
  output logic [255:0] evt_data,
  input  logic         evt_credit,

  input  logic [23:0]  now,
  input  logic [23:0]  cfg_idle_timeout,
  input  logic [23:0]  cfg_active_timeout,
  input  logic         cfg_expire_en,

  output logic         stat_hit,
  output logic         stat_created,
  output logic         stat_dropped,
  output logic         stat_evicted,
  output logic         stat_idle,
  output logic         stat_active,
  output logic         stat_forced,

  input  logic         scan_en,
  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  localparam int PAIRS = (WAYS + 1) / 2;
  localparam int NODES = (WAYS <= 4) ? 3 : 7;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic         reset_n_q;
  logic         upd_valid_q;
  logic         upd_flush_q;
  logic         upd_learn_q;
  logic [7:0]   upd_set_q;
  logic [111:0] upd_key_q;
  logic [15:0]  upd_bytes_q;
  logic [7:0]   upd_flags_q;
  logic [23:0]  upd_time_q;
  logic         evt_credit_q;
  logic [23:0]  now_q;
  logic [23:0]  idle_timeout_q;
  logic [23:0]  active_timeout_q;
  logic         expire_en_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      upd_valid_q  <= 1'b0;
      evt_credit_q <= 1'b0;
      expire_en_q  <= 1'b0;
    end else begin
      upd_valid_q  <= upd_valid;
      evt_credit_q <= evt_credit;
      expire_en_q  <= cfg_expire_en;
    end
  end

  always_ff @(posedge clk) begin
    upd_flush_q      <= upd_flush;
    upd_learn_q      <= upd_learn;
    upd_set_q        <= upd_set;
    upd_key_q        <= upd_key;
    upd_bytes_q      <= upd_bytes;
    upd_flags_q      <= upd_flags;
    upd_time_q       <= upd_time;
    now_q            <= now;
    idle_timeout_q   <= cfg_idle_timeout;
    active_timeout_q <= cfg_active_timeout;
  end

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------
  logic         ready;
  logic         head_pop;
  logic         head_valid;
  logic         head_flush;
  logic         head_learn;
  logic [7:0]   head_set;
  logic [111:0] head_key;
  logic [15:0]  head_bytes;
  logic [7:0]   head_flags;
  logic [23:0]  head_time;

  fmc_slice_fifo u_fifo (
    .clk        (clk),
    .reset_n    (reset_n_q),
    .scan_en    (scan_en),
    .ready      (ready),
    .push       (upd_valid_q),
    .push_flush (upd_flush_q),
    .push_learn (upd_learn_q),
    .push_set   (upd_set_q),
    .push_key   (upd_key_q),
    .push_bytes (upd_bytes_q),
    .push_flags (upd_flags_q),
    .push_time  (upd_time_q),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_flush (head_flush),
    .head_learn (head_learn),
    .head_set   (head_set),
    .head_key   (head_key),
    .head_bytes (head_bytes),
    .head_flags (head_flags),
    .head_time  (head_time),
    .credit     (upd_credit)
  );

  // --------------------------------------------------------------------------
  // Expiry scanner
  // --------------------------------------------------------------------------
  logic [23:0]  now_snap;
  logic         idle_on;
  logic [23:0]  idle_low;
  logic         idle_wrap;
  logic         active_on;
  logic [23:0]  active_low;
  logic         active_wrap;
  logic         scan_busy;
  logic         scan_want;
  logic         scan_marker;
  logic         scan_flush;
  logic         scan_first;
  logic [7:0]   scan_set;
  logic         flush_idle;
  logic         scan_issue;
  logic         flush_start;
  logic         visit_done;
  logic         visit_expired;

  fmc_slice_expiry #(
    .WAYS (WAYS)
  ) u_expiry (
    .clk            (clk),
    .reset_n        (reset_n_q),
    .expire_en      (expire_en_q),
    .now            (now_q),
    .idle_timeout   (idle_timeout_q),
    .active_timeout (active_timeout_q),
    .now_snap       (now_snap),
    .idle_on        (idle_on),
    .idle_low       (idle_low),
    .idle_wrap      (idle_wrap),
    .active_on      (active_on),
    .active_low     (active_low),
    .active_wrap    (active_wrap),
    .scan_busy      (scan_busy),
    .scan_want      (scan_want),
    .scan_marker    (scan_marker),
    .scan_flush     (scan_flush),
    .scan_first     (scan_first),
    .scan_set       (scan_set),
    .flush_idle     (flush_idle),
    .scan_issue     (scan_issue),
    .flush_start    (flush_start),
    .visit_done     (visit_done),
    .visit_expired  (visit_expired)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic [2:0]       evict_free;
  logic             write_valid;
  logic [7:0]       write_set;
  logic [WAYS-1:0]  write_key_ways;
  logic [WAYS-1:0]  write_record_ways;
  logic [7:0]       bank_address;
  logic             bank_read;
  logic [WAYS-1:0]  bank_key_write;
  logic [WAYS-1:0]  bank_record_write;
  logic             sweeping;
  logic [7:0]       sweep_set;
  logic             read_valid;
  logic             iss_update;
  logic             iss_visit;
  logic             iss_marker;
  logic             iss_flush;
  logic             iss_first;
  logic             iss_learn;
  logic [7:0]       iss_set;
  logic [111:0]     iss_key;
  logic [15:0]      iss_bytes;
  logic [7:0]       iss_flags;
  logic [23:0]      iss_time;

  fmc_slice_issue #(
    .WAYS (WAYS)
  ) u_issue (
    .clk               (clk),
    .reset_n           (reset_n_q),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_flush        (head_flush),
    .head_learn        (head_learn),
    .head_set          (head_set),
    .head_key          (head_key),
    .head_bytes        (head_bytes),
    .head_flags        (head_flags),
    .head_time         (head_time),
    .head_pop          (head_pop),
    .scan_busy         (scan_busy),
    .scan_want         (scan_want),
    .scan_marker       (scan_marker),
    .scan_flush        (scan_flush),
    .scan_first        (scan_first),
    .scan_set          (scan_set),
    .flush_idle        (flush_idle),
    .scan_issue        (scan_issue),
    .flush_start       (flush_start),
    .evict_free        (evict_free),
    .write_valid       (write_valid),
    .write_set         (write_set),
    .write_key_ways    (write_key_ways),
    .write_record_ways (write_record_ways),
    .bank_address      (bank_address),
    .bank_read         (bank_read),
    .bank_key_write    (bank_key_write),
    .bank_record_write (bank_record_write),
    .ready             (ready),
    .sweeping          (sweeping),
    .sweep_set         (sweep_set),
    .read_valid        (read_valid),
    .iss_update        (iss_update),
    .iss_visit         (iss_visit),
    .iss_marker        (iss_marker),
    .iss_flush         (iss_flush),
    .iss_first         (iss_first),
    .iss_learn         (iss_learn),
    .iss_set           (iss_set),
    .iss_key           (iss_key),
    .iss_bytes         (iss_bytes),
    .iss_flags         (iss_flags),
    .iss_time          (iss_time)
  );

  // --------------------------------------------------------------------------
  // Pseudo-LRU
  // --------------------------------------------------------------------------
  logic [NODES-1:0] read_tree;
  logic             tree_write;
  logic [7:0]       tree_set;
  logic [NODES-1:0] tree_value;

  fmc_slice_plru #(
    .NODES (NODES)
  ) u_plru (
    .clk          (clk),
    .read_set     (iss_set),
    .read_tree    (read_tree),
    .write_enable (tree_write),
    .write_set    (tree_set),
    .write_tree   (tree_value),
    .clear_enable (sweeping),
    .clear_set    (sweep_set)
  );

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------
  // Way arrays are padded to whole pairs; a missing second way reads as an
  // invalid entry.
  logic [112:0]             write_key;
  logic [127:0]             write_record;
  logic [2*PAIRS-1:0]       entry_valid;
  logic [2*PAIRS-1:0]       entry_hit;
  logic [2*PAIRS-1:0]       entry_idle;
  logic [2*PAIRS-1:0]       entry_active;
  logic [111:0]             entry_key    [2*PAIRS];
  logic [127:0]             entry_record [2*PAIRS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    fmc_slice_way u_way (
      .clk          (clk),
      .reset_n      (reset_n_q),
      .bank_address (bank_address),
      .bank_read    (bank_read),
      .key_write    (bank_key_write[w]),
      .record_write (bank_record_write[w]),
      .write_key    (write_key),
      .write_record (write_record),
      .compare_key  (iss_key),
      .now_snap     (now_snap),
      .idle_on      (idle_on),
      .idle_low     (idle_low),
      .idle_wrap    (idle_wrap),
      .active_on    (active_on),
      .active_low   (active_low),
      .active_wrap  (active_wrap),
      .entry_valid  (entry_valid[w]),
      .entry_hit    (entry_hit[w]),
      .entry_idle   (entry_idle[w]),
      .entry_active (entry_active[w]),
      .entry_key    (entry_key[w]),
      .entry_record (entry_record[w])
    );
  end

  if (WAYS % 2 == 1) begin : g_pad
    assign entry_valid[WAYS]  = 1'b0;
    assign entry_hit[WAYS]    = 1'b0;
    assign entry_idle[WAYS]   = 1'b0;
    assign entry_active[WAYS] = 1'b0;
    assign entry_key[WAYS]    = '0;
    assign entry_record[WAYS] = '0;
  end

  // --------------------------------------------------------------------------
  // Pair merge
  // --------------------------------------------------------------------------
  logic [WAYS-1:0]          forward_way;
  logic [WAYS-1:0]          visit_mask;
  logic [PAIRS-1:0]         pick_second;
  logic [2*PAIRS-1:0]       forward_padded;
  logic [2*PAIRS-1:0]       mask_padded;
  logic [PAIRS-1:0][111:0]  pair_key;
  logic [PAIRS-1:0][127:0]  pair_record;
  logic [PAIRS-1:0]         pair_overflow;
  // the top bit is padding when WAYS is odd
  // verilator lint_off UNUSEDSIGNAL
  logic [2*PAIRS-1:0]       pair_valid;
  logic [2*PAIRS-1:0]       pair_hit;
  logic [2*PAIRS-1:0]       pair_idle;
  logic [2*PAIRS-1:0]       pair_active;
  // verilator lint_on UNUSEDSIGNAL

  assign forward_padded = (2 * PAIRS)'(forward_way);
  assign mask_padded    = (2 * PAIRS)'(visit_mask);

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    fmc_slice_pair #(
      .SECOND (2 * p + 1 < WAYS)
    ) u_pair (
      .clk              (clk),
      .scan_en          (scan_en),
      .read_valid       (read_valid),
      .op_visit         (iss_visit),
      .forward_way      (forward_padded[2*p +: 2]),
      .visit_mask       (mask_padded[2*p +: 2]),
      .pick_second      (pick_second[p]),
      .bytes            (iss_bytes),
      .entry_valid      (entry_valid[2*p +: 2]),
      .entry_hit        (entry_hit[2*p +: 2]),
      .entry_idle       (entry_idle[2*p +: 2]),
      .entry_active     (entry_active[2*p +: 2]),
      .first_key        (entry_key[2*p]),
      .first_record     (entry_record[2*p]),
      .second_key       (entry_key[2*p+1]),
      .second_record    (entry_record[2*p+1]),
      .carried_key      (pair_key[p]),
      .carried_record   (pair_record[p]),
      .carried_overflow (pair_overflow[p]),
      .way_valid        (pair_valid[2*p +: 2]),
      .way_hit          (pair_hit[2*p +: 2]),
      .way_idle         (pair_idle[2*p +: 2]),
      .way_active       (pair_active[2*p +: 2])
    );
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------
  logic         evict_push;
  logic         evict_marker;
  logic [7:0]   evict_set;
  logic [2:0]   evict_reason;
  logic [111:0] evict_key;
  logic [127:0] evict_record;

  fmc_slice_update #(
    .WAYS  (WAYS),
    .PAIRS (PAIRS),
    .NODES (NODES)
  ) u_update (
    .clk               (clk),
    .reset_n           (reset_n_q),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .iss_update        (iss_update),
    .iss_visit         (iss_visit),
    .iss_marker        (iss_marker),
    .iss_flush         (iss_flush),
    .iss_first         (iss_first),
    .iss_learn         (iss_learn),
    .iss_set           (iss_set),
    .iss_key           (iss_key),
    .iss_bytes         (iss_bytes),
    .iss_flags         (iss_flags),
    .iss_time          (iss_time),
    .read_tree         (read_tree),
    .now_snap          (now_snap),
    .idle_on           (idle_on),
    .idle_low          (idle_low),
    .idle_wrap         (idle_wrap),
    .active_on         (active_on),
    .active_low        (active_low),
    .active_wrap       (active_wrap),
    .forward_way       (forward_way),
    .visit_mask        (visit_mask),
    .pick_second       (pick_second),
    .pair_key          (pair_key),
    .pair_record       (pair_record),
    .pair_overflow     (pair_overflow),
    .way_valid         (pair_valid[WAYS-1:0]),
    .way_hit           (pair_hit[WAYS-1:0]),
    .way_idle          (pair_idle[WAYS-1:0]),
    .way_active        (pair_active[WAYS-1:0]),
    .write_valid       (write_valid),
    .write_set         (write_set),
    .write_key_ways    (write_key_ways),
    .write_record_ways (write_record_ways),
    .write_key         (write_key),
    .write_record      (write_record),
    .tree_write        (tree_write),
    .tree_set          (tree_set),
    .tree_value        (tree_value),
    .evict_push        (evict_push),
    .evict_marker      (evict_marker),
    .evict_set         (evict_set),
    .evict_reason      (evict_reason),
    .evict_key         (evict_key),
    .evict_record      (evict_record),
    .visit_done        (visit_done),
    .visit_expired     (visit_expired),
    .stat_hit          (stat_hit),
    .stat_created      (stat_created),
    .stat_dropped      (stat_dropped),
    .stat_evicted      (stat_evicted),
    .stat_idle         (stat_idle),
    .stat_active       (stat_active),
    .stat_forced       (stat_forced)
  );

  // --------------------------------------------------------------------------
  // Eviction buffer
  // --------------------------------------------------------------------------
  fmc_slice_evict u_evict (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .push        (evict_push),
    .push_marker (evict_marker),
    .push_set    (evict_set),
    .push_reason (evict_reason),
    .push_key    (evict_key),
    .push_record (evict_record),
    .free        (evict_free),
    .credit      (evt_credit_q),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data)
  );

  assign scan_out = 2'b00;

endmodule
