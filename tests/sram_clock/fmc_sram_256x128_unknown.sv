// ==========================================================================
// fmc_sram_256x128_unknown.sv : SRAM wrapper with read data outside its cycle
// ==========================================================================
// Stands in for rtl/fmc_sram_256x128.sv in the read window test. The read
// data is unknown in every cycle that does not follow an access, as it was
// with free-running macro clocks, so that a reader that samples it late
// takes an unknown value.
module fmc_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clk;
  logic [127:0] macro_data;
  logic         accessed;

  fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    accessed <= enable;
  end

  assign read_data = (accessed === 1'b1) ? macro_data : 'x;

endmodule
