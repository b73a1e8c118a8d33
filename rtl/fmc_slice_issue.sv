// ==========================================================================
// fmc_slice_issue.sv : read slot scheduler and reset sweep
// ==========================================================================
module fmc_slice_issue #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  // input queue head
  input  logic            head_valid,
  input  logic            head_flush,
  input  logic            head_learn,
  input  logic [7:0]      head_set,
  input  logic [111:0]    head_key,
  input  logic [15:0]     head_bytes,
  input  logic [7:0]      head_flags,
  input  logic [23:0]     head_time,
  output logic            head_pop,

  // expiry scanner
  input  logic            scan_busy,
  input  logic            scan_want,
  input  logic            scan_marker,
  input  logic            scan_flush,
  input  logic            scan_first,
  input  logic [7:0]      scan_set,
  input  logic            flush_idle,
  output logic            scan_issue,
  output logic            flush_start,

  // eviction buffer room
  input  logic [2:0]      evict_free,

  // update stage writes
  input  logic            write_valid,
  input  logic [7:0]      write_set,
  input  logic [WAYS-1:0] write_key_ways,
  input  logic [WAYS-1:0] write_record_ways,

  // SRAM commands
  output logic [7:0]      bank_address,
  output logic            bank_read,
  output logic [WAYS-1:0] bank_key_write,
  output logic [WAYS-1:0] bank_record_write,

  // reset sweep
  output logic            ready,
  output logic            sweeping,
  output logic [7:0]      sweep_set,

  // issue stage register
  output logic            read_valid,
  output logic            iss_update,
  output logic            iss_visit,
  output logic            iss_marker,
  output logic            iss_flush,
  output logic            iss_first,
  output logic            iss_learn,
  output logic [7:0]      iss_set,
  output logic [111:0]    iss_key,
  output logic [15:0]     iss_bytes,
  output logic [7:0]      iss_flags,
  output logic [23:0]     iss_time
);

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  logic       sweeping_q;
  logic [7:0] sweep_set_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping_q  <= 1'b1;
      sweep_set_q <= 8'd0;
    end else if (sweeping_q) begin
      sweep_set_q <= sweep_set_q + 8'd1;
      if (sweep_set_q == 8'hFF) begin
        sweeping_q <= 1'b0;
      end
    end
  end

  assign sweeping  = sweeping_q;
  assign sweep_set = sweep_set_q;
  assign ready     = !sweeping_q;

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------
  // Reads are issued only when the phase is set, so every SRAM read falls on
  // one parity of edges and every write, three edges later, on the other.
  logic phase_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // --------------------------------------------------------------------------
  // Reserved scanner slot
  // --------------------------------------------------------------------------
  // Every read slot is counted, whether or not an update uses it, because
  // while the eviction buffer drains on credits only one update in many slots
  // can issue. The count holds once due, so the visit stays due until it
  // issues.
  logic [6:0] reserve_q;
  logic       reserve_due;

  assign reserve_due = scan_busy & (reserve_q == 7'd127);

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------
  // Every operation still before its update stage holds one eviction entry
  // in reserve. A packet needs one more free entry, a visit or marker two.
  // No visit issues at the edge that starts a flush pass, because that visit
  // would carry no mask and still count as the first set of the pass.
  logic       iss_valid_q;
  logic       read_valid_q;
  logic [2:0] in_flight;
  logic       slot;
  logic       room_update;
  logic       room_scan;
  logic       issue_update;
  logic       issue_scan;

  assign in_flight    = {2'd0, iss_valid_q} + {2'd0, read_valid_q} + {2'd0, write_valid};
  assign slot         = !sweeping_q & phase_q;
  assign room_update  = evict_free > in_flight;
  assign room_scan    = evict_free > in_flight + 3'd1;
  assign issue_update = slot & head_valid & !head_flush & room_update & !reserve_due;
  assign flush_start  = !sweeping_q & head_valid & head_flush & flush_idle;
  assign issue_scan   = slot & scan_want & room_scan & !issue_update & !flush_start;
  assign head_pop     = issue_update | flush_start;
  assign scan_issue   = issue_scan;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve_q <= 7'd0;
    end else if (issue_scan) begin
      reserve_q <= 7'd0;
    end else if (slot & scan_busy & !reserve_due) begin
      reserve_q <= reserve_q + 7'd1;
    end
  end

  // Reserved visit ahead of updates
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(reserve_due && issue_update));
    end
  end

  // --------------------------------------------------------------------------
  // SRAM commands
  // --------------------------------------------------------------------------
  // Issue and write-back never share a cycle: writes come from operations
  // issued on the other phase.
  logic [7:0] issue_set;

  assign issue_set         = issue_update ? head_set : scan_set;
  assign bank_read         = issue_update | (issue_scan & !scan_marker);
  assign bank_key_write    = {WAYS{sweeping_q}} | write_key_ways;
  assign bank_record_write = write_record_ways;

  always_comb begin
    bank_address = issue_set;
    if (sweeping_q) begin
      bank_address = sweep_set_q;
    end else if (write_valid) begin
      bank_address = write_set;
    end
  end

  // --------------------------------------------------------------------------
  // Issue stage register
  // --------------------------------------------------------------------------
  logic issue_any;
  logic iss_update_q;
  logic iss_visit_q;
  logic iss_marker_q;
  logic iss_flush_q;
  logic iss_first_q;

  assign issue_any = issue_update | issue_scan;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iss_valid_q  <= 1'b0;
      read_valid_q <= 1'b0;
      iss_update_q <= 1'b0;
      iss_visit_q  <= 1'b0;
      iss_marker_q <= 1'b0;
      iss_flush_q  <= 1'b0;
      iss_first_q  <= 1'b0;
    end else begin
      iss_valid_q  <= issue_any;
      read_valid_q <= iss_valid_q;
      if (issue_any) begin
        iss_update_q <= issue_update;
        iss_visit_q  <= issue_scan & !scan_marker;
        iss_marker_q <= issue_scan & scan_marker;
        iss_flush_q  <= issue_scan & scan_flush;
        iss_first_q  <= issue_scan & scan_first;
      end
    end
  end

  logic         issue_clk;
  logic [7:0]   iss_set_q;
  logic         iss_learn_q;
  logic [111:0] iss_key_q;
  logic [15:0]  iss_bytes_q;
  logic [7:0]   iss_flags_q;
  logic [23:0]  iss_time_q;

  fmc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_set_q   <= issue_set;
    iss_learn_q <= head_learn;
    iss_key_q   <= head_key;
    iss_bytes_q <= head_bytes;
    iss_flags_q <= head_flags;
    iss_time_q  <= head_time;
  end

  assign read_valid = read_valid_q;
  assign iss_update = iss_update_q;
  assign iss_visit  = iss_visit_q;
  assign iss_marker = iss_marker_q;
  assign iss_flush  = iss_flush_q;
  assign iss_first  = iss_first_q;
  assign iss_learn  = iss_learn_q;
  assign iss_set    = iss_set_q;
  assign iss_key    = iss_key_q;
  assign iss_bytes  = iss_bytes_q;
  assign iss_flags  = iss_flags_q;
  assign iss_time   = iss_time_q;

endmodule
