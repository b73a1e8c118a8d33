// ==========================================================================
// fmc_reset_ready_tb.sv : desc_ready around resets under full traffic
// ==========================================================================
`timescale 1ns/1ps

module fmc_reset_ready_tb;

  // ------------------------------------------------------------------------
  // Ports and clock
  // ------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic [191:0] desc_data;
  logic         desc_ready;
  logic         exp_valid;
  logic [255:0] exp_data;
  logic [9:0]   scan_out;

  fmc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .tick       (1'b0),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------
  localparam int     RESET_EDGES  = 8;
  localparam int     LEAD_EDGES   = 4;
  localparam int     IDLE_EDGES   = 10;
  localparam int     AFTER_EDGES  = 64;
  localparam int     CREDITS      = 32;
  localparam int     CREDIT_DELAY = 4;
  localparam int     READY_LIMIT  = 1000;
  localparam int     MAX_RESETS   = 8;
  localparam longint CYCLE_LIMIT  = 20000;

  string case_name;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  longint cycle;
  int     errors;
  bit     armed;
  longint traffic_from;

  // Reset edges as sampled
  bit     rst_last;
  int     resets;
  longint reset_edge   [MAX_RESETS];
  longint release_edge [MAX_RESETS];
  longint rise_edge    [MAX_RESETS];
  longint credit_edge  [MAX_RESETS];
  bit     open_at_reset[MAX_RESETS];

  // Hold from R + 2 to the rise
  bit     holding;
  int     credits_seen;
  longint last_credit;

  // Descriptors taken
  longint taken_open;
  longint taken_lead   [MAX_RESETS];
  longint taken_held   [MAX_RESETS];
  longint taken_after  [MAX_RESETS];
  int     after_reset;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------------
  // A new packet of a random flow is offered at every edge from
  // traffic_from on, whether or not the last one was taken. The start is
  // an edge number rather than a flag set at the falling edge, which would
  // race with this block.
  function automatic logic [191:0] random_packet();
    logic [111:0] key;
    key = {$urandom, $urandom, $urandom, $urandom};
    return {52'd0, 4'd0, 8'h00, 16'(64 + $urandom_range(1400)), key};
  endfunction

  always @(negedge clk) begin
    desc_valid = cycle + 1 >= traffic_from;
    desc_data  = desc_valid ? random_packet() : '0;
  end

  // Returns at the falling edge after the given edge, so that a value set
  // there is sampled at the next edge.
  task automatic after_edge(longint mark);
    do
      @(negedge clk);
    while (cycle < mark);
  endtask

  task automatic reset_from(longint mark);
    after_edge(mark - 1);
    rst_n = 1'b0;
    after_edge(mark + RESET_EDGES - 1);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int index);
    longint limit;
    limit = cycle + RESET_EDGES + READY_LIMIT;
    while (rise_edge[index] == 0) begin
      if (cycle > limit) begin
        fail($sformatf("desc_ready still low %0d edges after D of reset %0d", READY_LIMIT, index + 1));
        conclude();
      end
      @(negedge clk);
    end
  endtask

  // ------------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    bit taken;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      conclude();
    end
    taken = (desc_valid === 1'b1) && (desc_ready === 1'b1);

    // Reset edges
    if (armed && !rst_n && rst_last) begin
      if (resets == MAX_RESETS) begin
        fail("too many resets");
        conclude();
      end
      reset_edge[resets]    = cycle;
      release_edge[resets]  = 0;
      rise_edge[resets]     = 0;
      credit_edge[resets]   = 0;
      open_at_reset[resets] = !holding;
      resets++;
      credits_seen = 0;
      $display("EDGE reset %0d R %0d (%s)", resets, cycle, holding ? "desc_ready held low" : "port open");
    end
    if (armed && rst_n && !rst_last && resets > 0) begin
      release_edge[resets - 1] = cycle;
      $display("EDGE reset %0d D %0d", resets, cycle);
    end
    rst_last = rst_n;

    if (armed && resets > 0) begin
      int     index;
      longint r;
      longint d;

      index = resets - 1;
      r     = reset_edge[index];
      d     = release_edge[index];

      // Taken at R and R + 1
      if (open_at_reset[index] && cycle <= r + 1) begin
        if (desc_valid !== 1'b1)
          fail("desc_valid low at R or R + 1");
        if (desc_ready !== 1'b1)
          fail($sformatf("desc_ready sampled %b at R + %0d of reset %0d", desc_ready, cycle - r, resets));
      end

      // Hold begins at R + 2
      if (open_at_reset[index] && cycle == r + 2) begin
        holding           = 1'b1;
        taken_lead[index] = taken_open;
        if (index > 0)
          taken_after[index - 1] = taken_open;
        taken_open        = 0;
      end

      // Credits sampled by the top from D + 2 on
      if (holding && d != 0 && cycle >= d + 2 && credits_seen < CREDITS) begin
        credits_seen += $countones(dut.upd_credit);
        if (credits_seen >= CREDITS) begin
          last_credit        = cycle;
          credit_edge[index] = cycle;
        end
      end

      if (holding) begin
        if (desc_ready === 1'b1) begin
          if (d == 0 || cycle <= d + 1)
            fail($sformatf("desc_ready sampled high at R + %0d of reset %0d, inside the reset", cycle - r, resets));
          else if (credits_seen < CREDITS)
            fail($sformatf("desc_ready sampled high after %0d of %0d credits", credits_seen, CREDITS));
          else if (cycle < last_credit + CREDIT_DELAY)
            fail($sformatf("desc_ready sampled high %0d edges after the last credit", cycle - last_credit));
        end else if (desc_ready !== 1'b0) begin
          fail($sformatf("desc_ready sampled %b while held", desc_ready));
        end
        if (desc_ready !== 1'b1 && credits_seen >= CREDITS && cycle == last_credit + CREDIT_DELAY)
          fail($sformatf("desc_ready still low %0d edges after the last credit", CREDIT_DELAY));

        // Ready again
        if (desc_ready === 1'b1 && d != 0 && cycle > d + 1) begin
          holding          = 1'b0;
          rise_edge[index] = cycle;
          after_reset      = index;
          $display("EDGE ready again %0d (D + %0d, last credit at %0d)", cycle, cycle - d, last_credit);
        end else if (taken) begin
          taken_held[index]++;
        end
      end
    end

    if (taken && !holding)
      taken_open++;
  end

  // ------------------------------------------------------------------------
  // Summary
  // ------------------------------------------------------------------------
  task automatic conclude();
    if (resets > 0 && !holding)
      taken_after[after_reset] = taken_open;

    $display("COUNT reset      R      D  ready  credit  to R+1  held  after");
    for (int k = 0; k < resets; k++)
      $display("COUNT %5d  %5d  %5d  %5d  %6d  %6d  %4d  %5d", k + 1, reset_edge[k], release_edge[k],
               rise_edge[k], credit_edge[k], taken_lead[k], taken_held[k], taken_after[k]);

    if (resets == 0 || holding || rise_edge[after_reset] == 0 || taken_after[after_reset] == 0)
      fail("no descriptor taken after the last reset");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------
  // The repeat case puts a second reset 100 edges after D of the first,
  // while desc_ready is still low, a third two edges after desc_ready rises
  // again, and a fourth one edge after D of the third.
  initial begin
    longint start;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "single";
    rst_n        = 1'b0;
    rst_last     = 1'b1;
    desc_valid   = 1'b0;
    traffic_from = CYCLE_LIMIT + 1;

    // Power-up reset, not checked because the reset stages start unknown
    after_edge(2 * RESET_EDGES);
    rst_n = 1'b1;
    do
      @(negedge clk);
    while (desc_ready !== 1'b1 && cycle < READY_LIMIT);
    if (desc_ready !== 1'b1) begin
      fail("desc_ready never high after power-up");
      conclude();
    end
    armed = 1'b1;
    start        = cycle + IDLE_EDGES;
    traffic_from = start - LEAD_EDGES;

    case (case_name)
      "single": begin
        reset_from(start);
        wait_ready(0);
      end
      "repeat": begin
        reset_from(start);
        reset_from(start + RESET_EDGES + 100);
        wait_ready(1);
        start = rise_edge[1] + 2;
        reset_from(start);
        reset_from(start + RESET_EDGES + 1);
        wait_ready(3);
      end
      default: begin
        fail({"unknown case ", case_name});
        conclude();
      end
    endcase

    after_edge(cycle + AFTER_EDGES);
    conclude();
  end

endmodule
