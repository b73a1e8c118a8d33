// ==========================================================================
// fmc_pair_equiv.v : pair merge against its mutated copy
// ==========================================================================
module fmc_pair_equiv (
  input          clk,
  input          scan_en,
  input          read_valid,
  input          op_visit,
  input  [1:0]   forward_way,
  input  [1:0]   visit_mask,
  input          pick_second,
  input  [15:0]  bytes,
  input  [1:0]   entry_valid,
  input  [1:0]   entry_hit,
  input  [1:0]   entry_idle,
  input  [1:0]   entry_active,
  input  [111:0] first_key,
  input  [127:0] first_record,
  input  [111:0] second_key,
  input  [127:0] second_record
);

  // --------------------------------------------------------------------------
  // Both copies on the same inputs
  // --------------------------------------------------------------------------
  wire [240:0] original_carried;
  wire [240:0] mutant_carried;
  wire [7:0]   original_flags;
  wire [7:0]   mutant_flags;

  fmc_slice_pair u_original (
    .clk (clk), .scan_en (scan_en), .read_valid (read_valid), .op_visit (op_visit),
    .forward_way (forward_way), .visit_mask (visit_mask), .pick_second (pick_second),
    .bytes (bytes), .entry_valid (entry_valid), .entry_hit (entry_hit),
    .entry_idle (entry_idle), .entry_active (entry_active),
    .first_key (first_key), .first_record (first_record),
    .second_key (second_key), .second_record (second_record),
    .carried_key (original_carried[111:0]), .carried_record (original_carried[239:112]),
    .carried_overflow (original_carried[240]),
    .way_valid (original_flags[1:0]), .way_hit (original_flags[3:2]),
    .way_idle (original_flags[5:4]), .way_active (original_flags[7:6])
  );

  fmc_slice_pair_mutant u_mutant (
    .clk (clk), .scan_en (scan_en), .read_valid (read_valid), .op_visit (op_visit),
    .forward_way (forward_way), .visit_mask (visit_mask), .pick_second (pick_second),
    .bytes (bytes), .entry_valid (entry_valid), .entry_hit (entry_hit),
    .entry_idle (entry_idle), .entry_active (entry_active),
    .first_key (first_key), .first_record (first_record),
    .second_key (second_key), .second_record (second_record),
    .carried_key (mutant_carried[111:0]), .carried_record (mutant_carried[239:112]),
    .carried_overflow (mutant_carried[240]),
    .way_valid (mutant_flags[1:0]), .way_hit (mutant_flags[3:2]),
    .way_idle (mutant_flags[5:4]), .way_active (mutant_flags[7:6])
  );

  // --------------------------------------------------------------------------
  // Function mode, and the cycle after a read
  // --------------------------------------------------------------------------
  // The update stage takes the carried bundle only in the cycle after a read
  // (rd_valid_q). With ANY_CYCLE the bundle is compared in every cycle.
  reg read_before;

  always @(posedge clk)
    read_before <= read_valid;

  always @* begin
    assume (!scan_en);
    assert (original_flags == mutant_flags);
`ifdef ANY_CYCLE
    assert (original_carried == mutant_carried);
`else
    if (read_before)
      assert (original_carried == mutant_carried);
`endif
  end

endmodule
