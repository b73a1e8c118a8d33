// ==========================================================================
// fmc_slice_plru.sv : pseudo-LRU tree bits for 256 sets
// ==========================================================================
module fmc_slice_plru #(
  parameter int NODES = 3
) (
  input  logic             clk,

  input  logic [7:0]       read_set,
  output logic [NODES-1:0] read_tree,

  input  logic             write_enable,
  input  logic [7:0]       write_set,
  input  logic [NODES-1:0] write_tree,

  input  logic             clear_enable,
  input  logic [7:0]       clear_set
);

  logic [NODES-1:0] tree_q [256];
  logic             load;
  logic [7:0]       load_set;
  logic [NODES-1:0] load_tree;

  // The reset sweep clears one set per cycle; no update runs during it.
  assign load      = clear_enable | write_enable;
  assign load_set  = clear_enable ? clear_set : write_set;
  assign load_tree = clear_enable ? '0 : write_tree;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (load && load_set == 8'(set)) begin
        tree_q[set] <= load_tree;
      end
    end
  end

  assign read_tree = tree_q[read_set];

endmodule
