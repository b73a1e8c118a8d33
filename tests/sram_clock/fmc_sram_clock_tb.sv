// ==========================================================================
// fmc_sram_clock_tb.sv : SRAM clock edges under the top testbench
// ==========================================================================
`timescale 1ns/1ps

module fmc_sram_clock_tb;

  import fmc_sram_clock_pkg::*;

  localparam int MACROS        = 34;
  localparam int KEY_BANKS     = 16;
  localparam int RECORD_BANKS  = 16;
  localparam int QUEUE_HALVES  = 2;

  fmc_top_tb bench ();

  // ------------------------------------------------------------------------
  // Reset reached the enable registers
  // ------------------------------------------------------------------------
  // The enable registers take the reset four edges after rst_n falls in a
  // slice and three at the top. One edge more is allowed for an rst_n that
  // changes at a clock edge, so from the sixth edge with rst_n low no macro
  // may see an edge until the reset is released.
  localparam int RESET_STAGES = 5;

  int   reset_low_edges;
  logic reset_settled;

  always @(posedge bench.dut.clk) begin
    if (bench.dut.rst_n === 1'b0)
      reset_low_edges <= reset_low_edges + 1;
    else
      reset_low_edges <= 0;
  end

  assign reset_settled = reset_low_edges >= RESET_STAGES;

  bind fakeram_256x128 fmc_sram_clock_monitor u_clock_monitor (
    .clk           (clk),
    .ce_in         (ce_in),
    .root_clk      (fmc_sram_clock_tb.bench.dut.clk),
    .reset_settled (fmc_sram_clock_tb.reset_settled)
  );

  // ------------------------------------------------------------------------
  // Enables known by the end of the first reset
  // ------------------------------------------------------------------------
  // The reset is held low for 8 cycles, longer than the three register
  // stages in front of the enable registers, so every ce_in must be known
  // when it rises.
  initial begin
    @(posedge bench.rst_n);
    foreach (macros[i])
      if (macros[i].armed_cycle < 0)
        report(bench.cycle, i, 1, "ce_in still unknown when rst_n rose");
  end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic int group_of(string path);
    if (find(path, ".u_key_bank.") >= 0)
      return 0;
    if (find(path, ".u_record_bank.") >= 0)
      return 1;
    if (find(path, ".u_export.u_queue_") >= 0)
      return 2;
    return -1;
  endfunction

  final begin
    string  group_names[3];
    int     group_expected[3];
    int     group_count[3];
    real    group_low[3];
    real    group_high[3];
    longint total_edges;
    longint total_accesses;
    int     faults;
    longint cycles;
    real    fraction;
    int     group;

    group_names    = '{"key banks", "record banks", "export queue"};
    group_expected = '{KEY_BANKS, RECORD_BANKS, QUEUE_HALVES};
    total_edges    = 0;
    total_accesses = 0;
    foreach (group_count[g]) begin
      group_count[g] = 0;
      group_low[g]   = 1.0;
      group_high[g]  = 0.0;
    end

    $display("");
    $display("%s %9s %9s %7s %7s %7s %7s %7s %8s", pad("Macro", 38), "Edges", "Accesses", "Idle",
             "Missed", "Extra", "Stray", "Unknown", "Access");
    foreach (macros[i]) begin
      cycles   = macros[i].armed_cycle < 0 ? 0 : bench.cycle - macros[i].armed_cycle;
      fraction = cycles > 0 ? real'(macros[i].accesses) / real'(cycles) : 0.0;
      $display("%s %9d %9d %7d %7d %7d %7d %7d %7.2f%%", pad(macros[i].name, 38),
               macros[i].edges, macros[i].accesses, macros[i].idle_edges, macros[i].missed,
               macros[i].extra, macros[i].stray, macros[i].unknown, 100.0 * fraction);
      if (macros[i].accesses == 0)
        report(bench.cycle, i, 1, "never accessed");
      total_edges    += macros[i].edges;
      total_accesses += macros[i].accesses;

      group = group_of(macros[i].path);
      if (group < 0) begin
        report(bench.cycle, i, 1, "is not a key bank, record bank or export queue half");
      end else begin
        group_count[group]++;
        if (fraction < group_low[group])
          group_low[group] = fraction;
        if (fraction > group_high[group])
          group_high[group] = fraction;
      end
    end
    $display("%s %9d %9d", pad("Total", 38), total_edges, total_accesses);
    $display("");

    $display("%s %6s %10s %10s", pad("Group", 14), "Macros", "Access min", "Access max");
    foreach (group_names[g])
      $display("%s %6d %9.2f%% %9.2f%%", pad(group_names[g], 14), group_count[g],
               100.0 * group_low[g], 100.0 * group_high[g]);
    $display("");

    // Verdict
    faults = reported;
    if (macros.size() != MACROS) begin
      $display("ERROR cycle %0d: %0d macros monitored, expected %0d", bench.cycle, macros.size(),
               MACROS);
      faults++;
    end
    foreach (group_names[g])
      if (group_count[g] != group_expected[g]) begin
        $display("ERROR cycle %0d: %0d %s monitored, expected %0d", bench.cycle, group_count[g],
                 group_names[g], group_expected[g]);
        faults++;
      end
    if (bench.errors != 0 || bench.cycle > bench.cycle_limit) begin
      $display("ERROR cycle %0d: top testbench failed", bench.cycle);
      faults++;
    end

    if (faults == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", faults);
  end

endmodule
