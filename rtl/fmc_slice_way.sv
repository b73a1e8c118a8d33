// ==========================================================================
// fmc_slice_way.sv : one cache way with key compare and ages
// ==========================================================================
module fmc_slice_way (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [7:0]   bank_address,
  input  logic         bank_read,
  input  logic         key_write,
  input  logic         record_write,
  input  logic [112:0] write_key,
  input  logic [127:0] write_record,

  input  logic [111:0] compare_key,
  input  logic [23:0]  now_snap,
  input  logic         idle_on,
  input  logic [23:0]  idle_low,
  input  logic         idle_wrap,
  input  logic         active_on,
  input  logic [23:0]  active_low,
  input  logic         active_wrap,

  output logic         entry_valid,
  output logic         entry_hit,
  output logic         entry_idle,
  output logic         entry_active,
  output logic [111:0] entry_key,
  output logic [127:0] entry_record
);

  // --------------------------------------------------------------------------
  // SRAM input registers
  // --------------------------------------------------------------------------
  logic [7:0]   address_q;
  logic         key_enable_q;
  logic         key_write_q;
  logic         record_enable_q;
  logic         record_write_q;

  always_ff @(posedge clk) begin
    address_q <= bank_address;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_enable_q    <= 1'b0;
      key_write_q     <= 1'b0;
      record_enable_q <= 1'b0;
      record_write_q  <= 1'b0;
    end else begin
      key_enable_q    <= bank_read | key_write;
      key_write_q     <= key_write;
      record_enable_q <= bank_read | record_write;
      record_write_q  <= record_write;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [127:0] key_word;
  logic [127:0] record_word;

  fmc_sram_256x128 u_key_bank (
    .clk        (clk),
    .enable     (key_enable_q),
    .write      (key_write_q),
    .address    (address_q),
    .write_data ({15'd0, write_key}),
    .read_data  (key_word)
  );

  fmc_sram_256x128 u_record_bank (
    .clk        (clk),
    .enable     (record_enable_q),
    .write      (record_write_q),
    .address    (address_q),
    .write_data (write_record),
    .read_data  (record_word)
  );

  // --------------------------------------------------------------------------
  // Compare and ages
  // --------------------------------------------------------------------------
  // A record is young while its stamp lies in the window (now - timeout, now],
  // taken modulo 2^24. The window bounds are registered beforehand, so each
  // age test is two comparisons against registers, in parallel, right after
  // the SRAM access.
  // Magnitude compare as a tree of (greater, equal) pairs, five levels deep
  // over 32 bits, so that it stays short behind the SRAM access.
  function automatic logic greater(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] above;
    logic [31:0] equal;
    above = {8'd0, a & ~b};
    equal = {8'hFF, ~(a ^ b)};
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        above[i] = above[2*i+1] | (equal[2*i+1] & above[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return above[0];
  endfunction

  function automatic logic is_young(
    input logic [23:0] stamp,
    input logic [23:0] low,
    input logic        wrap,
    input logic [23:0] high
  );
    logic above;
    logic below;
    above = greater(stamp, low);
    below = !greater(stamp, high);
    return wrap ? (above | below) : (above & below);
  endfunction

  // key word bits 127:113 are always zero
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] key_spare;
  // verilator lint_on UNUSEDSIGNAL
  assign key_spare = key_word[127:113];

  assign entry_valid  = key_word[112];
  assign entry_key    = key_word[111:0];
  assign entry_record = record_word;
  assign entry_hit    = entry_valid & (entry_key == compare_key);
  assign entry_idle   = entry_valid & idle_on & !is_young(record_word[119:96], idle_low, idle_wrap, now_snap);
  assign entry_active = entry_valid & active_on & !is_young(record_word[95:72], active_low, active_wrap, now_snap);

endmodule
