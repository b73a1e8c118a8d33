// ==========================================================================
// fmc_reset_copies_check.sv : slice reset copies equal rst_stage2
// ==========================================================================
module fmc_reset_copies_check (
  input logic clk,
  input logic rst_stage2,
  input logic rst_slice0,
  input logic rst_slice1,
  input logic rst_slice2,
  input logic rst_slice3
);

  // The copies and rst_stage2 power up with any value, so they agree only
  // from the first clock edge on.
  logic edge_seen = 1'b0;

  always_ff @(posedge clk)
    edge_seen <= 1'b1;

  always_comb begin
    if (edge_seen) begin
      slice0_copy: assert (rst_slice0 == rst_stage2);
      slice1_copy: assert (rst_slice1 == rst_stage2);
      slice2_copy: assert (rst_slice2 == rst_stage2);
      slice3_copy: assert (rst_slice3 == rst_stage2);
    end
  end

endmodule

bind fmc_top fmc_reset_copies_check u_reset_copies_check (.*);
