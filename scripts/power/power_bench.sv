// ==========================================================================
// power_bench.sv : workload window dump around the top testbench
// ==========================================================================
`timescale 1ns/1ps

module power_bench;

  fmc_top_tb tb ();

  longint window_cycles;
  longint first_cycle;
  bit     counting;
  bit     opened;
  bit     closed;
  realtime opened_ns;
  realtime closed_ns;
  string  dump_file;

  // Window control
  // The testbench opens its rate window once in the workload test. The
  // dump and the SRAM counts follow that window, so warm-up and drain are
  // left out of the activity.
  initial begin
    window_cycles = 20000;
    void'($value$plusargs("power_window=%d", window_cycles));
    if (!$value$plusargs("power_vcd=%s", dump_file))
      dump_file = "window.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    $dumpoff;
  end

  always @(posedge tb.clk) begin
    if (!opened && tb.window_cycle > 0) begin
      opened      = 1'b1;
      first_cycle = tb.cycle;
      opened_ns   = $realtime;
      counting    = 1'b1;
      $dumpon;
    end else if (opened && !closed && tb.cycle >= first_cycle + window_cycles) begin
      closed    = 1'b1;
      closed_ns = $realtime;
      counting  = 1'b0;
      $dumpoff;
      $display("POWER window %0d cycles from %0.3f to %0.3f ns", tb.cycle - first_cycle,
               opened_ns, closed_ns);
    end
  end

  final begin
    if (!closed)
      $display("POWER window never closed");
  end

endmodule
