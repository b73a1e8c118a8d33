// ==========================================================================
// fmc_sram_clock_monitor.sv : clock edges and accesses of one SRAM
// ==========================================================================
`timescale 1ns/1ps

package fmc_sram_clock_pkg;

  typedef struct {
    string  path;
    string  name;
    longint edges;
    longint accesses;
    longint idle_edges;
    longint missed;
    longint extra;
    longint stray;
    longint unknown;
    longint in_reset;
    longint armed_cycle;
  } macro_t;

  localparam int PRINT_LIMIT = 20;

  macro_t macros[$];
  int     reported;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Path below the design top, up to the wrapper instance
  function automatic string short_name(string path);
    int first;
    int last;
    first = find(path, ".dut.");
    last  = find(path, ".u_ram.");
    first = first < 0 ? 0 : first + 5;
    last  = last < 0 ? path.len() - 1 : last - 1;
    return path.substr(first, last);
  endfunction

  function automatic int add(string path);
    macro_t macro;
    macro.path        = path;
    macro.name        = short_name(path);
    macro.edges       = 0;
    macro.accesses    = 0;
    macro.idle_edges  = 0;
    macro.missed      = 0;
    macro.extra       = 0;
    macro.stray       = 0;
    macro.unknown     = 0;
    macro.in_reset    = 0;
    macro.armed_cycle = -1;
    macros.push_back(macro);
    return macros.size() - 1;
  endfunction

  // The first fault of each kind at each macro is always printed, so that a
  // flood of one kind cannot hide another.
  function automatic void report(longint cycle, int index, longint count, string text);
    if (count == 1 || reported < PRINT_LIMIT)
      $display("ERROR cycle %0d: %s %s", cycle, macros[index].name, text);
    reported++;
  endfunction

endpackage

module fmc_sram_clock_monitor (
  input logic clk,
  input logic ce_in,
  input logic root_clk,
  input logic reset_settled
);

  import fmc_sram_clock_pkg::*;

  int     index;
  longint cycle;
  bit     armed;
  int     edges_in_cycle;
  logic   ce_at_root_edge;

  initial index = add($sformatf("%m"));

  // Edge at the macro pin
  always @(posedge clk) begin
    edges_in_cycle++;
    if (armed) begin
      macros[index].edges++;
      if (ce_in === 1'b0) begin
        macros[index].idle_edges++;
        report(cycle, index, macros[index].idle_edges, "clock edge with ce_in low");
      end
      if (root_clk !== 1'b1) begin
        macros[index].stray++;
        report(cycle, index, macros[index].stray, "clock edge while the root clock is low");
      end
      if (reset_settled === 1'b1) begin
        macros[index].in_reset++;
        report(cycle, index, macros[index].in_reset, "clock edge during reset");
      end
    end
  end

  // Enable at the root edge
  always @(posedge root_clk) begin
    cycle++;
    ce_at_root_edge = ce_in;
    if (armed && ce_in === 1'b1)
      macros[index].accesses++;
  end

  // The cycle of the last root edge is judged half a period later, once
  // every edge that it may have passed to the macro has arrived. The checks
  // start once ce_in is known, because before the reset reaches the enable
  // register both it and the gate's latch hold unknowns.
  always @(negedge root_clk) begin
    if (armed) begin
      if (ce_at_root_edge === 1'b1 && edges_in_cycle == 0) begin
        macros[index].missed++;
        report(cycle, index, macros[index].missed, "no clock edge in a cycle with ce_in high");
      end
      if (edges_in_cycle > 1) begin
        macros[index].extra++;
        report(cycle, index, macros[index].extra,
               $sformatf("%0d clock edges in one cycle", edges_in_cycle));
      end
      if (ce_at_root_edge !== 1'b0 && ce_at_root_edge !== 1'b1) begin
        macros[index].unknown++;
        report(cycle, index, macros[index].unknown, "ce_in unknown at the root edge");
      end
    end else if (ce_in === 1'b0 || ce_in === 1'b1) begin
      armed                     = 1'b1;
      macros[index].armed_cycle = cycle;
    end
    edges_in_cycle = 0;
  end

endmodule
