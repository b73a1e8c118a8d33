// ==========================================================================
// fmc_top_wrap_tb.sv : top testbench with now preset near its wrap
// ==========================================================================
`timescale 1ns/1ps

module fmc_top_wrap_tb;

  fmc_top_tb bench ();

  // The tick count of the design and of the model are both moved while the
  // slices sweep after the first reset, when no tick is driven, so that a
  // run reaches 2^24 within its own ticks. The count is forced over one edge
  // and released, because its own process is its only legal writer.
  initial begin
    int unsigned start;
    if (!$value$plusargs("now_start=%d", start))
      start = 32'h00FF_FF00;
    wait (int'(bench.phase) == 2);
    @(negedge bench.clk);
    force bench.dut.u_csr.now = start[23:0];
    bench.model.now           = start[23:0];
    bench.timeout_change_now  = start[23:0];
    @(negedge bench.clk);
    release bench.dut.u_csr.now;
    @(negedge bench.clk);
    if (bench.dut.u_csr.now !== start[23:0])
      $display("ERROR cycle %0d: now preset to %0d reads %0d", bench.cycle, start[23:0],
               bench.dut.u_csr.now);
    else
      $display("now preset to %0d", start[23:0]);
  end

  // Wrap seen by the model
  logic [23:0] previous_now;

  always @(negedge bench.clk) begin
    if (previous_now == 24'hFF_FFFF && bench.model.now == 24'd0)
      $display("now wrapped at cycle %0d", bench.cycle);
    previous_now = bench.model.now;
  end

endmodule
