// ==========================================================================
// fmc_hash.sv : seeded CRC-32 over the flow key, two stages
// ==========================================================================
module fmc_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration
  input  logic [31:0]  hash_seed,
  input  logic         learn_en,
  input  logic [23:0]  now,

  // Hash A stage
  input  logic         stage_valid,
  input  logic         stage_packet,
  input  logic         stage_flush,
  input  logic [111:0] stage_key,
  input  logic [15:0]  stage_bytes,
  input  logic [7:0]   stage_flags,
  input  logic [76:0]  reply,

  // Hash B stage, written into the dispatch queue
  output logic         hashed_valid,
  output logic         hashed_packet,
  output logic         hashed_flush,
  output logic         hashed_learn,
  output logic [111:0] hashed_key,
  output logic [15:0]  hashed_bytes,
  output logic [7:0]   hashed_flags,
  output logic [23:0]  hashed_time,
  output logic [1:0]   hashed_slice,
  output logic [7:0]   hashed_set
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam int          CHUNK      = 56;

  logic [31:0] partial_crc;
  logic [31:0] partial_crc_next;
  logic [9:0]  final_crc;
  logic        hashed_clk;

  // Serial CRC, most significant data bit first
  function automatic logic [31:0] crc_update(input logic [31:0] state, input logic [CHUNK-1:0] data);
    logic [31:0] remainder;
    logic        feedback;
    remainder = state;
    for (int i = CHUNK - 1; i >= 0; i--) begin
      feedback  = remainder[31] ^ data[i];
      remainder = {remainder[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
    end
    return remainder;
  endfunction

  // Inputs of one CRC bit over {state, data}
  // Each CRC bit is built as one XOR of the inputs that reach it, so that
  // synthesis sees a flat reduction and balances it instead of the serial chain.
  function automatic logic [32+CHUNK-1:0] crc_mask(input logic [4:0] crc_bit);
    logic [32+CHUNK-1:0] mask;
    logic [32+CHUNK-1:0] unit;
    logic [31:0]         remainder;
    for (int j = 0; j < 32 + CHUNK; j++) begin
      unit      = (32+CHUNK)'(1) << j;
      remainder = crc_update(unit[32+CHUNK-1:CHUNK], unit[CHUNK-1:0]);
      mask[j]   = remainder[crc_bit];
    end
    return mask;
  endfunction

  // Hash A: seed and key[111:56]
  for (genvar b = 0; b < 32; b++) begin : g_hash_a
    localparam logic [32+CHUNK-1:0] MASK = crc_mask(5'(b));
    assign partial_crc_next[b] = ^(MASK & {hash_seed, stage_key[111:56]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid <= 1'b0;
    end else begin
      hashed_valid <= stage_valid;
    end
  end

  fmc_clock_gate u_hashed_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (hashed_clk)
  );

  // A command carries its reply down the key field.
  always_ff @(posedge hashed_clk) begin
    hashed_packet <= stage_packet;
    hashed_flush  <= stage_flush;
    hashed_learn  <= learn_en;
    hashed_time   <= now;
    hashed_bytes  <= stage_bytes;
    hashed_flags  <= stage_flags;
    partial_crc   <= partial_crc_next;
    if (stage_packet) begin
      hashed_key <= stage_key;
    end else begin
      hashed_key <= {35'd0, reply};
    end
  end

  // Hash B: key[55:0], only the slice and set bits
  for (genvar b = 0; b < 10; b++) begin : g_hash_b
    localparam logic [32+CHUNK-1:0] MASK = crc_mask(5'(b));
    assign final_crc[b] = ^(MASK & {partial_crc, hashed_key[55:0]});
  end

  assign hashed_slice = final_crc[1:0];
  assign hashed_set   = final_crc[9:2];

endmodule
