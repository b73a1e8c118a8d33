// ==========================================================================
// fmc_slice_expiry.sv : expiry scanner, flush pass and age window
// ==========================================================================
module fmc_slice_expiry #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        expire_en,
  input  logic [23:0] now,
  input  logic [23:0] idle_timeout,
  input  logic [23:0] active_timeout,

  output logic [23:0] now_snap,
  output logic        idle_on,
  output logic [23:0] idle_low,
  output logic        idle_wrap,
  output logic        active_on,
  output logic [23:0] active_low,
  output logic        active_wrap,

  output logic        scan_busy,
  output logic        scan_want,
  output logic        scan_marker,
  output logic        scan_flush,
  output logic        scan_first,
  output logic [7:0]  scan_set,
  output logic        flush_idle,

  input  logic        scan_issue,
  input  logic        flush_start,
  input  logic        visit_done,
  input  logic        visit_expired
);

  // --------------------------------------------------------------------------
  // Age window
  // --------------------------------------------------------------------------
  // A stamp is young while it lies in (now - timeout, now]. The window wraps
  // past zero when now - timeout is negative.
  logic [24:0] idle_bound;
  logic [24:0] active_bound;
  logic [23:0] now_snap_q;
  logic [23:0] idle_low_q;
  logic        idle_wrap_q;
  logic [23:0] active_low_q;
  logic        active_wrap_q;
  logic        idle_on_q;
  logic        active_on_q;

  assign idle_bound   = {1'b0, now} - {1'b0, idle_timeout};
  assign active_bound = {1'b0, now} - {1'b0, active_timeout};

  always_ff @(posedge clk) begin
    now_snap_q    <= now;
    idle_low_q    <= idle_bound[23:0];
    idle_wrap_q   <= idle_bound[24];
    active_low_q  <= active_bound[23:0];
    active_wrap_q <= active_bound[24];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_on_q   <= 1'b0;
      active_on_q <= 1'b0;
    end else begin
      idle_on_q   <= expire_en & (idle_timeout != 24'd0);
      active_on_q <= expire_en & (active_timeout != 24'd0);
    end
  end

  assign now_snap    = now_snap_q;
  assign idle_on     = idle_on_q;
  assign idle_low    = idle_low_q;
  assign idle_wrap   = idle_wrap_q;
  assign active_on   = active_on_q;
  assign active_low  = active_low_q;
  assign active_wrap = active_wrap_q;

  // --------------------------------------------------------------------------
  // Scanner state
  // --------------------------------------------------------------------------
  // One visit is in flight at a time, because whether the set is visited
  // again is known only when the visit leaves the update stage.
  logic [7:0]  pointer_q;
  logic [2:0]  visits_q;
  logic        in_flight_q;
  logic        flush_active_q;
  logic [8:0]  sets_left_q;
  logic        marker_pending_q;
  logic        revisit;

  assign revisit = visit_expired & (visits_q < 3'(WAYS - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q        <= 8'd0;
      visits_q         <= 3'd0;
      in_flight_q      <= 1'b0;
      flush_active_q   <= 1'b0;
      sets_left_q      <= 9'd0;
      marker_pending_q <= 1'b0;
    end else begin
      if (scan_issue) begin
        if (marker_pending_q) begin
          marker_pending_q <= 1'b0;
        end else begin
          in_flight_q <= 1'b1;
        end
      end

      if (flush_start) begin
        flush_active_q <= 1'b1;
        sets_left_q    <= 9'd256;
        visits_q       <= 3'd0;
      end

      if (visit_done) begin
        in_flight_q <= 1'b0;
        if (revisit) begin
          visits_q <= visits_q + 3'd1;
        end else begin
          pointer_q <= pointer_q + 8'd1;
          visits_q  <= 3'd0;
          if (flush_active_q) begin
            sets_left_q <= sets_left_q - 9'd1;
            if (sets_left_q == 9'd1) begin
              flush_active_q   <= 1'b0;
              marker_pending_q <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Pass start
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(flush_start && scan_issue));
    end
  end

  assign scan_busy   = expire_en | flush_active_q | marker_pending_q;
  assign scan_want   = scan_busy & !in_flight_q;
  assign scan_marker = marker_pending_q;
  assign scan_flush  = flush_active_q;
  assign scan_first  = flush_active_q & (visits_q == 3'd0);
  assign scan_set    = pointer_q;
  assign flush_idle  = !flush_active_q & !marker_pending_q & !in_flight_q;

endmodule
