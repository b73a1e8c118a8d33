// ==========================================================================
// fmc_issue_equiv.v : issue stage against its mutated copy
// ==========================================================================
module fmc_issue_equiv (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          head_valid,
  input          head_flush,
  input          head_learn,
  input  [7:0]   head_set,
  input  [111:0] head_key,
  input  [15:0]  head_bytes,
  input  [7:0]   head_flags,
  input  [23:0]  head_time,
  input          scan_busy,
  input          scan_want,
  input          scan_marker,
  input          scan_flush,
  input          scan_first,
  input  [7:0]   scan_set,
  input          flush_idle,
  input  [2:0]   evict_free,
  input          write_valid,
  input  [7:0]   write_set,
  input  [3:0]   write_key_ways,
  input  [3:0]   write_record_ways
);

  // --------------------------------------------------------------------------
  // Both copies on the same inputs
  // --------------------------------------------------------------------------
  wire [204:0] original_out;
  wire [204:0] mutant_out;

  fmc_slice_issue u_original (
    .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
    .head_valid (head_valid), .head_flush (head_flush), .head_learn (head_learn),
    .head_set (head_set), .head_key (head_key), .head_bytes (head_bytes),
    .head_flags (head_flags), .head_time (head_time), .head_pop (original_out[0]),
    .scan_busy (scan_busy), .scan_want (scan_want), .scan_marker (scan_marker),
    .scan_flush (scan_flush), .scan_first (scan_first), .scan_set (scan_set),
    .flush_idle (flush_idle), .scan_issue (original_out[1]), .flush_start (original_out[2]),
    .evict_free (evict_free), .write_valid (write_valid), .write_set (write_set),
    .write_key_ways (write_key_ways), .write_record_ways (write_record_ways),
    .bank_address (original_out[10:3]), .bank_read (original_out[11]),
    .bank_key_write (original_out[15:12]), .bank_record_write (original_out[19:16]),
    .ready (original_out[20]), .sweeping (original_out[21]), .sweep_set (original_out[29:22]),
    .read_valid (original_out[30]), .iss_update (original_out[31]), .iss_visit (original_out[32]),
    .iss_marker (original_out[33]), .iss_flush (original_out[34]), .iss_first (original_out[35]),
    .iss_learn (original_out[36]), .iss_set (original_out[44:37]), .iss_key (original_out[156:45]),
    .iss_bytes (original_out[172:157]), .iss_flags (original_out[180:173]),
    .iss_time (original_out[204:181])
  );

  fmc_slice_issue_mutant u_mutant (
    .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
    .head_valid (head_valid), .head_flush (head_flush), .head_learn (head_learn),
    .head_set (head_set), .head_key (head_key), .head_bytes (head_bytes),
    .head_flags (head_flags), .head_time (head_time), .head_pop (mutant_out[0]),
    .scan_busy (scan_busy), .scan_want (scan_want), .scan_marker (scan_marker),
    .scan_flush (scan_flush), .scan_first (scan_first), .scan_set (scan_set),
    .flush_idle (flush_idle), .scan_issue (mutant_out[1]), .flush_start (mutant_out[2]),
    .evict_free (evict_free), .write_valid (write_valid), .write_set (write_set),
    .write_key_ways (write_key_ways), .write_record_ways (write_record_ways),
    .bank_address (mutant_out[10:3]), .bank_read (mutant_out[11]),
    .bank_key_write (mutant_out[15:12]), .bank_record_write (mutant_out[19:16]),
    .ready (mutant_out[20]), .sweeping (mutant_out[21]), .sweep_set (mutant_out[29:22]),
    .read_valid (mutant_out[30]), .iss_update (mutant_out[31]), .iss_visit (mutant_out[32]),
    .iss_marker (mutant_out[33]), .iss_flush (mutant_out[34]), .iss_first (mutant_out[35]),
    .iss_learn (mutant_out[36]), .iss_set (mutant_out[44:37]), .iss_key (mutant_out[156:45]),
    .iss_bytes (mutant_out[172:157]), .iss_flags (mutant_out[180:173]),
    .iss_time (mutant_out[204:181])
  );

  // --------------------------------------------------------------------------
  // Outputs equal in every cycle
  // --------------------------------------------------------------------------
  // The update stage samples iss_flush (bit 34) only while read_valid (bit
  // 30) is high, so with FLUSH_AT_READ the flag is compared in those cycles
  // alone.
  wire [204:0] difference;
  wire         flush_compared;

  assign difference = original_out ^ mutant_out;

`ifdef FLUSH_AT_READ
  assign flush_compared = original_out[30];
`else
  assign flush_compared = 1'b1;
`endif

  always @* begin
    assert ((difference & ~(205'd1 << 34)) == 205'd0);
    if (flush_compared)
      assert (!difference[34]);
  end

endmodule
