// ==========================================================================
// fmc_slice_evict.sv : eviction buffer and export credits
// ==========================================================================
module fmc_slice_evict (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_marker,
  input  logic [7:0]   push_set,
  input  logic [2:0]   push_reason,
  input  logic [111:0] push_key,
  input  logic [127:0] push_record,
  output logic [2:0]   free,

  input  logic         credit,
  output logic         evt_valid,
  output logic [255:0] evt_data
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 252;

  // --------------------------------------------------------------------------
  // Occupancy and credits
  // --------------------------------------------------------------------------
  // The top receive buffer holds two words, so at most two credits are held.
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  logic [1:0] credits_q;
  logic       send;

  assign send = (count_q != 3'd0) & (credits_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
      credits_q       <= 2'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (send) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q   <= count_q + {2'd0, push} - {2'd0, send};
      credits_q <= credits_q + {1'b0, credit} - {1'b0, send};
    end
  end

  assign free = 3'(DEPTH) - count_q;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] entry_word [DEPTH];

  assign push_word = {push_marker, push_set, push_reason, push_record, push_key};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] word_q;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= push_word;
    end

    assign entry_word[i] = word_q;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic             output_clk;
  logic [WIDTH-1:0] output_q;
  logic             valid_q;

  fmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= entry_word[read_pointer_q];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  // Word layout: key, record, reason, slice (filled in at the top), set, kind.
  // The marker word is kind 2 with every other field zero, which the update
  // stage already provides.
  assign evt_valid = valid_q;
  assign evt_data  = {output_q[251], 1'b0, 1'b0, output_q[250:243], 2'b00, output_q[242:240], output_q[239:0]};

endmodule
