// ==========================================================================
// fmc_slice_tb.sv : self-checking testbench of one slice
// ==========================================================================
module fmc_slice_tb;

  import fmc_slice_tb_pkg::*;

  logic           clk;
  fmc_slice_bench bench;

  fmc_slice_tb_if port (
    .clk (clk)
  );

  fmc_slice dut (
    .clk                (clk),
    .rst_n              (port.rst_n),
    .upd_valid          (port.upd_valid),
    .upd_flush          (port.upd_flush),
    .upd_learn          (port.upd_learn),
    .upd_set            (port.upd_set),
    .upd_key            (port.upd_key),
    .upd_bytes          (port.upd_bytes),
    .upd_flags          (port.upd_flags),
    .upd_time           (port.upd_time),
    .upd_credit         (port.upd_credit),
    .evt_valid          (port.evt_valid),
    .evt_data           (port.evt_data),
    .evt_credit         (port.evt_credit),
    .now                (port.now),
    .cfg_idle_timeout   (port.cfg_idle_timeout),
    .cfg_active_timeout (port.cfg_active_timeout),
    .cfg_expire_en      (port.cfg_expire_en),
    .stat_hit           (port.stat_hit),
    .stat_created       (port.stat_created),
    .stat_dropped       (port.stat_dropped),
    .stat_evicted       (port.stat_evicted),
    .stat_idle          (port.stat_idle),
    .stat_active        (port.stat_active),
    .stat_forced        (port.stat_forced),
    .scan_en            (port.scan_en),
    .scan_in            (port.scan_in),
    .scan_out           (port.scan_out)
  );

  // ------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------
  int high_ps;
  int low_ps;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    bench = new(port);
    bench.run();
  end

endmodule
