// ==========================================================================
// fmc_slice_pair.sv : read stage merge of two ways
// ==========================================================================
module fmc_slice_pair #(
  parameter bit SECOND = 1'b1
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic         op_visit,
  input  logic [1:0]   forward_way,
  input  logic [1:0]   visit_mask,
  input  logic         pick_second,
  input  logic [15:0]  bytes,

  input  logic [1:0]   entry_valid,
  input  logic [1:0]   entry_hit,
  input  logic [1:0]   entry_idle,
  input  logic [1:0]   entry_active,
  input  logic [111:0] first_key,
  input  logic [127:0] first_record,
  input  logic [111:0] second_key,
  input  logic [127:0] second_record,

  output logic [111:0] carried_key,
  output logic [127:0] carried_record,
  output logic         carried_overflow,
  output logic [1:0]   way_valid,
  output logic [1:0]   way_hit,
  output logic [1:0]   way_idle,
  output logic [1:0]   way_active
);

  // --------------------------------------------------------------------------
  // Candidate choice
  // --------------------------------------------------------------------------
  // The pair carries the way that the update stage will pick if the pick
  // falls in this pair. A way that the pending write-back is rewriting is
  // never preferred, because the update stage takes that way from the
  // write-back registers. For a packet the order is hit, then the pseudo-LRU
  // leaf; for a visit it is flush mask, then age, lower way first.
  logic [1:0] present;
  logic [1:0] preferred;
  logic [1:0] fallback;
  logic       take_second;

  assign present = {SECOND, 1'b1};

  assign preferred[0] = op_visit ? (entry_valid[0] & visit_mask[0] & !forward_way[0]) : (entry_hit[0] & !forward_way[0]);
  assign preferred[1] = op_visit ? (entry_valid[1] & visit_mask[1] & !forward_way[1]) : (entry_hit[1] & !forward_way[1]);
  assign fallback[0]  = op_visit ? ((entry_idle[0] | entry_active[0]) & !forward_way[0]) : !pick_second;
  assign fallback[1]  = op_visit ? ((entry_idle[1] | entry_active[1]) & !forward_way[1]) : pick_second;

  assign take_second = present[1] & !preferred[0] & (preferred[1] | (fallback[1] & !fallback[0]));

  // --------------------------------------------------------------------------
  // Counter overflow
  // --------------------------------------------------------------------------
  // Tested here on both ways, beside the key compare, so the update stage
  // gets the overflow of its hit from a register. The octet count carries out
  // only when its upper 24 bits are all ones and its low 16 bits exceed
  // 0xFFFF minus the byte length.
  logic [1:0] entry_overflow;

  assign entry_overflow[0] = (&first_record[31:0]) | ((&first_record[71:48]) & (first_record[47:32] > ~bytes));
  assign entry_overflow[1] = (&second_record[31:0]) | ((&second_record[71:48]) & (second_record[47:32] > ~bytes));

  // --------------------------------------------------------------------------
  // Pair bundle
  // --------------------------------------------------------------------------
  logic         gated_clk;
  logic [111:0] carried_key_q;
  logic [127:0] carried_record_q;
  logic         carried_overflow_q;

  fmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    carried_key_q      <= take_second ? second_key : first_key;
    carried_record_q   <= take_second ? second_record : first_record;
    carried_overflow_q <= take_second ? entry_overflow[1] : entry_overflow[0];
  end

  // Flags are cleared outside read cycles, so undefined read data after an
  // idle SRAM cycle never reaches the update stage.
  logic [1:0] way_valid_q;
  logic [1:0] way_hit_q;
  logic [1:0] way_idle_q;
  logic [1:0] way_active_q;

  always_ff @(posedge clk) begin
    way_valid_q  <= entry_valid & present & {2{read_valid}};
    way_hit_q    <= entry_hit & present & {2{read_valid & !op_visit}};
    way_idle_q   <= entry_idle & present & {2{read_valid & op_visit}};
    way_active_q <= entry_active & present & {2{read_valid & op_visit}};
  end

  assign carried_key      = carried_key_q;
  assign carried_record   = carried_record_q;
  assign carried_overflow = carried_overflow_q;
  assign way_valid        = way_valid_q;
  assign way_hit          = way_hit_q;
  assign way_idle         = way_idle_q;
  assign way_active       = way_active_q;

endmodule
