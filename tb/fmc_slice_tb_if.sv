// ==========================================================================
// fmc_slice_tb_if.sv : slice port signals for the testbench
// ==========================================================================
interface fmc_slice_tb_if (
  input logic clk
);

  logic         rst_n;
  logic         upd_valid;
  logic         upd_flush;
  logic         upd_learn;
  logic [7:0]   upd_set;
  logic [111:0] upd_key;
  logic [15:0]  upd_bytes;
  logic [7:0]   upd_flags;
  logic [23:0]  upd_time;
  logic         upd_credit;
  logic         evt_valid;
  logic [255:0] evt_data;
  logic         evt_credit;
  logic [23:0]  now;
  logic [23:0]  cfg_idle_timeout;
  logic [23:0]  cfg_active_timeout;
  logic         cfg_expire_en;
  logic         stat_hit;
  logic         stat_created;
  logic         stat_dropped;
  logic         stat_evicted;
  logic         stat_idle;
  logic         stat_active;
  logic         stat_forced;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

endinterface
