// ==========================================================================
// fmc_slice_fifo.sv : input queue and its credits
// ==========================================================================
module fmc_slice_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ready,

  input  logic         push,
  input  logic         push_flush,
  input  logic         push_learn,
  input  logic [7:0]   push_set,
  input  logic [111:0] push_key,
  input  logic [15:0]  push_bytes,
  input  logic [7:0]   push_flags,
  input  logic [23:0]  push_time,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_flush,
  output logic         head_learn,
  output logic [7:0]   head_set,
  output logic [111:0] head_key,
  output logic [15:0]  head_bytes,
  output logic [7:0]   head_flags,
  output logic [23:0]  head_time,

  output logic         credit
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 170;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [2:0]       write_pointer_q;
  logic [2:0]       read_pointer_q;
  logic [3:0]       count_q;
  logic             accept;

  // Entries arrive only against credits, which are sent after the sweep, so
  // anything offered before that is dropped.
  assign accept = push & ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      count_q         <= 4'd0;
    end else begin
      if (accept) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + {3'd0, accept} - {3'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] entry_word [DEPTH];
  logic [WIDTH-1:0] head_word;

  assign push_word = {push_flush, push_learn, push_set, push_key, push_bytes, push_flags, push_time};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] word_q;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= push_word;
    end

    assign entry_word[i] = word_q;
  end

  assign head_word = entry_word[read_pointer_q];
  assign head_valid = count_q != 4'd0;
  assign {head_flush, head_learn, head_set, head_key, head_bytes, head_flags, head_time} = head_word;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Eight credits are owed once the sweep ends, and one more for every entry
  // that leaves. One pulse is sent per cycle.
  logic [3:0]       owed_q;
  logic             credit_q;
  logic             send;

  assign send = ready & (owed_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed_q   <= 4'd8;
      credit_q <= 1'b0;
    end else begin
      owed_q   <= owed_q + {3'd0, pop} - {3'd0, send};
      credit_q <= send;
    end
  end

  assign credit = credit_q;

endmodule
