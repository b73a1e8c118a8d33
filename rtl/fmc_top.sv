// ==========================================================================
// fmc_top.sv : flow metering cache top level
// ==========================================================================
module fmc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [191:0] desc_data,
  output logic         desc_ready,

  input  logic         tick,

  output logic         exp_valid,
  output logic [255:0] exp_data,
  input  logic         exp_ready,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int QUEUE_DEPTH = 6;

  // Reset stages
  logic         rst_stage1;
  logic         rst_stage2;
  logic         rst_slice0;
  logic         rst_slice1;
  logic         rst_slice2;
  logic         rst_slice3;

  // Ingress to hash A
  logic         slices_ready;
  logic [3:0]   queue_count;
  logic         queue_pop;
  logic         stage_valid;
  logic         stage_packet;
  logic         stage_write;
  logic         stage_read;
  logic         stage_statistics;
  logic         stage_flush;
  logic [3:0]   stage_type;
  logic [111:0] stage_key;
  logic [15:0]  stage_bytes;
  logic [7:0]   stage_flags;

  // Configuration
  logic [76:0]  reply;
  logic [31:0]  hash_seed;
  logic         learn_en;
  logic         cfg_expire_en;
  logic         end_detect_en;
  logic [23:0]  cfg_idle_timeout;
  logic [23:0]  cfg_active_timeout;
  logic [23:0]  now;

  // Hash B to dispatch
  logic         hashed_valid;
  logic         hashed_packet;
  logic         hashed_flush;
  logic         hashed_learn;
  logic [111:0] hashed_key;
  logic [15:0]  hashed_bytes;
  logic [7:0]   hashed_flags;
  logic [23:0]  hashed_time;
  logic [1:0]   hashed_slice;
  logic [7:0]   hashed_set;

  // Broadcast
  logic [3:0]   upd_valid;
  logic         upd_flush;
  logic         upd_learn;
  logic [7:0]   upd_set;
  logic [111:0] upd_key;
  logic [15:0]  upd_bytes;
  logic [7:0]   upd_flags;
  logic [23:0]  upd_time;
  logic [3:0]   upd_credit;

  // Replies
  logic         reply_valid;
  logic [76:0]  reply_payload;
  logic         reply_ready;
  logic         flush_done;

  // Slice outputs
  logic [3:0]        evt_valid;
  logic [3:0][255:0] evt_data;
  logic [3:0]        evt_credit;
  logic [3:0]        stat_hit;
  logic [3:0]        stat_created;
  logic [3:0]        stat_dropped;
  logic [3:0]        stat_evicted;
  logic [3:0]        stat_idle;
  logic [3:0]        stat_active;
  logic [3:0]        stat_forced;

  // Slice scan chains
  logic [7:0]        slice_scan_out;
  logic [7:0]        scan_in_near_q;
  logic [7:0]        scan_out_near_q;
  logic [7:0]        scan_out_east_q;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------
  // Each slice takes its own copy of the second stage, placed beside that
  // instance's rst_n pin so that all four reset paths are equally short.
  // Synthesis must keep the copies apart from rst_stage2. The ingress also
  // takes rst_stage1, which clears desc_ready one edge ahead of its logic.
  always_ff @(posedge clk) begin
    rst_stage1 <= rst_n;
    rst_stage2 <= rst_stage1;
    rst_slice0 <= rst_stage1;
    rst_slice1 <= rst_stage1;
    rst_slice2 <= rst_stage1;
    rst_slice3 <= rst_stage1;
  end

  // ------------------------------------------------------------------------
  // Descriptor path
  // ------------------------------------------------------------------------
  fmc_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_stage2),
    .rst_early_n      (rst_stage1),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data[139:0]),
    .desc_ready       (desc_ready),
    .slices_ready     (slices_ready),
    .queue_count      (queue_count),
    .queue_push       (hashed_valid),
    .queue_pop        (queue_pop),
    .stage_valid      (stage_valid),
    .stage_packet     (stage_packet),
    .stage_write      (stage_write),
    .stage_read       (stage_read),
    .stage_statistics (stage_statistics),
    .stage_flush      (stage_flush),
    .stage_type       (stage_type),
    .stage_key        (stage_key),
    .stage_bytes      (stage_bytes),
    .stage_flags      (stage_flags)
  );

  fmc_csr u_csr (
    .clk                (clk),
    .rst_n              (rst_stage2),
    .tick               (tick),
    .stat_hit           (stat_hit),
    .stat_created       (stat_created),
    .stat_dropped       (stat_dropped),
    .stat_evicted       (stat_evicted),
    .stat_idle          (stat_idle),
    .stat_active        (stat_active),
    .stat_forced        (stat_forced),
    .stage_valid        (stage_valid),
    .stage_packet       (stage_packet),
    .stage_write        (stage_write),
    .stage_read         (stage_read),
    .stage_statistics   (stage_statistics),
    .stage_flush        (stage_flush),
    .stage_type         (stage_type),
    .stage_command      (stage_key[55:0]),
    .reply              (reply),
    .hash_seed          (hash_seed),
    .learn_en           (learn_en),
    .cfg_expire_en      (cfg_expire_en),
    .end_detect_en      (end_detect_en),
    .cfg_idle_timeout   (cfg_idle_timeout),
    .cfg_active_timeout (cfg_active_timeout),
    .now                (now)
  );

  fmc_hash u_hash (
    .clk           (clk),
    .rst_n         (rst_stage2),
    .scan_en       (scan_en),
    .hash_seed     (hash_seed),
    .learn_en      (learn_en),
    .now           (now),
    .stage_valid   (stage_valid),
    .stage_packet  (stage_packet),
    .stage_flush   (stage_flush),
    .stage_key     (stage_key),
    .stage_bytes   (stage_bytes),
    .stage_flags   (stage_flags),
    .reply         (reply),
    .hashed_valid  (hashed_valid),
    .hashed_packet (hashed_packet),
    .hashed_flush  (hashed_flush),
    .hashed_learn  (hashed_learn),
    .hashed_key    (hashed_key),
    .hashed_bytes  (hashed_bytes),
    .hashed_flags  (hashed_flags),
    .hashed_time   (hashed_time),
    .hashed_slice  (hashed_slice),
    .hashed_set    (hashed_set)
  );

  fmc_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_stage2),
    .scan_en       (scan_en),
    .hashed_valid  (hashed_valid),
    .hashed_packet (hashed_packet),
    .hashed_flush  (hashed_flush),
    .hashed_learn  (hashed_learn),
    .hashed_key    (hashed_key),
    .hashed_bytes  (hashed_bytes),
    .hashed_flags  (hashed_flags),
    .hashed_time   (hashed_time),
    .hashed_slice  (hashed_slice),
    .hashed_set    (hashed_set),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .slices_ready  (slices_ready),
    .upd_valid     (upd_valid),
    .upd_flush     (upd_flush),
    .upd_learn     (upd_learn),
    .upd_set       (upd_set),
    .upd_key       (upd_key),
    .upd_bytes     (upd_bytes),
    .upd_flags     (upd_flags),
    .upd_time      (upd_time),
    .upd_credit    (upd_credit),
    .reply_valid   (reply_valid),
    .reply_payload (reply_payload),
    .reply_ready   (reply_ready),
    .flush_done    (flush_done)
  );

  // ------------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------------
  // The broadcast reaches the four slices straight from the dispatch
  // registers. Scan chains 0 to 7 pass through the slices, two each.
  fmc_slice u_slice0 (
    .clk                (clk),
    .rst_n              (rst_slice0),
    .upd_valid          (upd_valid[0]),
    .upd_flush          (upd_flush),
    .upd_learn          (upd_learn),
    .upd_set            (upd_set),
    .upd_key            (upd_key),
    .upd_bytes          (upd_bytes),
    .upd_flags          (upd_flags),
    .upd_time           (upd_time),
    .upd_credit         (upd_credit[0]),
    .evt_valid          (evt_valid[0]),
    .evt_data           (evt_data[0]),
    .evt_credit         (evt_credit[0]),
    .now                (now),
    .cfg_idle_timeout   (cfg_idle_timeout),
    .cfg_active_timeout (cfg_active_timeout),
    .cfg_expire_en      (cfg_expire_en),
    .stat_hit           (stat_hit[0]),
    .stat_created       (stat_created[0]),
    .stat_dropped       (stat_dropped[0]),
    .stat_evicted       (stat_evicted[0]),
    .stat_idle          (stat_idle[0]),
    .stat_active        (stat_active[0]),
    .stat_forced        (stat_forced[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in_near_q[1:0]),
    .scan_out           (slice_scan_out[1:0])
  );

  fmc_slice u_slice1 (
    .clk                (clk),
    .rst_n              (rst_slice1),
    .upd_valid          (upd_valid[1]),
    .upd_flush          (upd_flush),
    .upd_learn          (upd_learn),
    .upd_set            (upd_set),
    .upd_key            (upd_key),
    .upd_bytes          (upd_bytes),
    .upd_flags          (upd_flags),
    .upd_time           (upd_time),
    .upd_credit         (upd_credit[1]),
    .evt_valid          (evt_valid[1]),
    .evt_data           (evt_data[1]),
    .evt_credit         (evt_credit[1]),
    .now                (now),
    .cfg_idle_timeout   (cfg_idle_timeout),
    .cfg_active_timeout (cfg_active_timeout),
    .cfg_expire_en      (cfg_expire_en),
    .stat_hit           (stat_hit[1]),
    .stat_created       (stat_created[1]),
    .stat_dropped       (stat_dropped[1]),
    .stat_evicted       (stat_evicted[1]),
    .stat_idle          (stat_idle[1]),
    .stat_active        (stat_active[1]),
    .stat_forced        (stat_forced[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in_near_q[3:2]),
    .scan_out           (slice_scan_out[3:2])
  );

  fmc_slice u_slice2 (
    .clk                (clk),
    .rst_n              (rst_slice2),
    .upd_valid          (upd_valid[2]),
    .upd_flush          (upd_flush),
    .upd_learn          (upd_learn),
    .upd_set            (upd_set),
    .upd_key            (upd_key),
    .upd_bytes          (upd_bytes),
    .upd_flags          (upd_flags),
    .upd_time           (upd_time),
    .upd_credit         (upd_credit[2]),
    .evt_valid          (evt_valid[2]),
    .evt_data           (evt_data[2]),
    .evt_credit         (evt_credit[2]),
    .now                (now),
    .cfg_idle_timeout   (cfg_idle_timeout),
    .cfg_active_timeout (cfg_active_timeout),
    .cfg_expire_en      (cfg_expire_en),
    .stat_hit           (stat_hit[2]),
    .stat_created       (stat_created[2]),
    .stat_dropped       (stat_dropped[2]),
    .stat_evicted       (stat_evicted[2]),
    .stat_idle          (stat_idle[2]),
    .stat_active        (stat_active[2]),
    .stat_forced        (stat_forced[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in_near_q[5:4]),
    .scan_out           (slice_scan_out[5:4])
  );

  fmc_slice u_slice3 (
    .clk                (clk),
    .rst_n              (rst_slice3),
    .upd_valid          (upd_valid[3]),
    .upd_flush          (upd_flush),
    .upd_learn          (upd_learn),
    .upd_set            (upd_set),
    .upd_key            (upd_key),
    .upd_bytes          (upd_bytes),
    .upd_flags          (upd_flags),
    .upd_time           (upd_time),
    .upd_credit         (upd_credit[3]),
    .evt_valid          (evt_valid[3]),
    .evt_data           (evt_data[3]),
    .evt_credit         (evt_credit[3]),
    .now                (now),
    .cfg_idle_timeout   (cfg_idle_timeout),
    .cfg_active_timeout (cfg_active_timeout),
    .cfg_expire_en      (cfg_expire_en),
    .stat_hit           (stat_hit[3]),
    .stat_created       (stat_created[3]),
    .stat_dropped       (stat_dropped[3]),
    .stat_evicted       (stat_evicted[3]),
    .stat_idle          (stat_idle[3]),
    .stat_active        (stat_active[3]),
    .stat_forced        (stat_forced[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in_near_q[7:6]),
    .scan_out           (slice_scan_out[7:6])
  );

  // ------------------------------------------------------------------------
  // Scan pipeline
  // ------------------------------------------------------------------------
  // Bits 2k and 2k+1 belong to slice k. The layout places scan_in_near_q and
  // scan_out_near_q beside the scan pins of that slice and scan_out_east_q at
  // the east edge, because a chain cannot cross from the west port to a far
  // slice, or from a slice to the east port, within one cycle. These are
  // plain registers and stay out of the stitched top chains.
  always_ff @(posedge clk) begin
    scan_in_near_q  <= scan_in[7:0];
    scan_out_near_q <= slice_scan_out;
    scan_out_east_q <= scan_out_near_q;
  end

  assign scan_out[7:0] = scan_out_east_q;

  // Chains 8 and 9 belong to the top registers and are stitched after
  // placement. Until then their outputs are held at 0.
  assign scan_out[9:8] = 2'b00;

  // ------------------------------------------------------------------------
  // Export path
  // ------------------------------------------------------------------------
  fmc_export u_export (
    .clk           (clk),
    .rst_n         (rst_stage2),
    .scan_en       (scan_en),
    .slices_ready  (slices_ready),
    .end_detect_en (end_detect_en),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_credit    (evt_credit),
    .reply_valid   (reply_valid),
    .reply_payload (reply_payload),
    .reply_ready   (reply_ready),
    .flush_done    (flush_done),
    .exp_valid     (exp_valid),
    .exp_data      (exp_data),
    .exp_ready     (exp_ready)
  );

endmodule
