// ==========================================================================
// power_models.sv : SRAM, clock gate and flop models for the power run
// ==========================================================================
`timescale 1ns/1ps

// The word is written as given and the output holds between reads, as in
// the macro. The array starts from random words, so reads of words never
// written toggle like an SRAM after power-up and not as unknowns.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  longint       reads;
  longint       writes;

  initial begin
    for (int word = 0; word < 256; word++)
      mem[word] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
    reads  = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // Access counts
  always @(posedge clk) begin
    if (power_bench.counting && ce_in === 1'b1) begin
      if (we_in === 1'b1)
        writes++;
      else
        reads++;
    end
  end

  final $display("POWER sram %m reads %0d writes %0d", reads, writes);

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Scan flops start from a random state and not from unknown, as on a chip
// after power-up. A register that is loaded late in the run then holds a
// steady value before its first load, and the logic behind it toggles.
module power_scan_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  logic state;

  initial state = 1'($urandom);

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  power_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  power_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  power_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule
