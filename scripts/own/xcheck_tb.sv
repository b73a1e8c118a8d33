// ==========================================================================
// xcheck_tb.sv : no unknown control output after reset
// ==========================================================================
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [191:0] desc_data = 'x;
  wire          desc_ready;
  logic         tick = 1'b0;
  wire          exp_valid;
  wire  [255:0] exp_data;
  logic         exp_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  fmc_top dut (.*);

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------------
  // The slice outputs are read at the slice instances, which keep their
  // names in the netlists.
  wire [3:0] upd_credit = {dut.u_slice3.upd_credit, dut.u_slice2.upd_credit,
                           dut.u_slice1.upd_credit, dut.u_slice0.upd_credit};
  wire [3:0] evt_valid = {dut.u_slice3.evt_valid, dut.u_slice2.evt_valid,
                          dut.u_slice1.evt_valid, dut.u_slice0.evt_valid};
  wire [27:0] stat = {
    dut.u_slice3.stat_hit, dut.u_slice3.stat_created, dut.u_slice3.stat_dropped, dut.u_slice3.stat_evicted,
    dut.u_slice3.stat_idle, dut.u_slice3.stat_active, dut.u_slice3.stat_forced,
    dut.u_slice2.stat_hit, dut.u_slice2.stat_created, dut.u_slice2.stat_dropped, dut.u_slice2.stat_evicted,
    dut.u_slice2.stat_idle, dut.u_slice2.stat_active, dut.u_slice2.stat_forced,
    dut.u_slice1.stat_hit, dut.u_slice1.stat_created, dut.u_slice1.stat_dropped, dut.u_slice1.stat_evicted,
    dut.u_slice1.stat_idle, dut.u_slice1.stat_active, dut.u_slice1.stat_forced,
    dut.u_slice0.stat_hit, dut.u_slice0.stat_created, dut.u_slice0.stat_dropped, dut.u_slice0.stat_evicted,
    dut.u_slice0.stat_idle, dut.u_slice0.stat_active, dut.u_slice0.stat_forced};

  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;
  int accepted = 0;
  int exported = 0;

  // First cycle at which each group was seen unknown, 0 for never
  int first [5];
  string names [5] = '{"desc_ready", "exp_valid", "upd_credit", "evt_valid", "stat_*"};

  always @(negedge clk) begin
    if (checking) begin
      logic [4:0] seen;
      samples++;
      seen = {$isunknown(stat), $isunknown(evt_valid), $isunknown(upd_credit), $isunknown(exp_valid),
              $isunknown(desc_ready)};
      for (int group = 0; group < 5; group++)
        if (seen[group] && first[group] == 0) first[group] = samples;
      if (seen != 0) begin
        if (unknown < 3)
          $display("cycle %0d: unknown control output: desc_ready %b exp_valid %b upd_credit %b evt_valid %b stat %b",
                   samples, desc_ready, exp_valid, upd_credit, evt_valid, stat);
        unknown++;
      end
    end
  end

  final begin
    for (int group = 0; group < 5; group++)
      if (first[group] != 0)
        $display("%s first unknown in checked cycle %0d", names[group], first[group]);
  end

  always @(posedge clk) begin
    if (checking && desc_valid && desc_ready === 1'b1) accepted++;
    if (checking && exp_valid === 1'b1 && exp_ready) exported++;
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  task automatic offer(input logic [191:0] word);
    int waited = 0;
    desc_data <= word;
    desc_valid <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        $fatal(1, "FAIL xcheck: descriptor %0d not taken in 3000 cycles, %0d samples with an unknown control output",
               accepted, unknown);
    end while (desc_ready !== 1'b1);
    desc_valid <= 1'b0;
    desc_data <= 'x;
  endtask

  function automatic logic [191:0] packet(input int flow, input int length);
    logic [191:0] word = '0;
    word[31:0] = 32'h0a00_0000 + flow;
    word[63:32] = 32'hc0a8_0001;
    word[79:64] = 16'd1024 + flow[15:0];
    word[95:80] = 16'd443;
    word[103:96] = 8'd6;
    word[127:112] = length[15:0];
    word[135:128] = 8'h10;
    word[139:136] = 4'd0;
    return word;
  endfunction

  function automatic logic [191:0] command(input int kind, input int address, input int data, input int tag);
    logic [191:0] word = '0;
    word[15:0] = tag[15:0];
    word[23:16] = address[7:0];
    word[55:24] = data;
    word[139:136] = kind[3:0];
    return word;
  endfunction

  // The export port stalls one cycle in four to exercise the credits.
  always @(posedge clk) exp_ready <= ($urandom_range(3) != 0);

  initial begin
    // Reset from the first edge, from unknown state. The outputs are
    // checked from the fourth edge on, once the reset has reached the
    // slice registers, and for the rest of the run.
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    // Sweep and credit return
    repeat (400) @(posedge clk);

    // Packets of a few flows, with ticks between them
    for (int index = 0; index < 64; index++) begin
      offer(packet(index % 12, 64 + index));
      if (index % 8 == 7) begin
        tick <= 1'b1;
        @(posedge clk);
        tick <= 1'b0;
      end
    end

    // Commands: a timeout write, reads of a register and a counter, a flush
    offer(command(1, 8'h01, 32'h0000_0004, 16'h0001));
    offer(command(2, 8'h04, 0, 16'h0002));
    offer(command(3, 8'h07, 0, 16'h0003));
    offer(command(4, 0, 0, 16'h0004));

    // Ticks until the idle timeout expires the rest
    for (int index = 0; index < 40; index++) begin
      tick <= 1'b1;
      @(posedge clk);
      tick <= 1'b0;
      repeat (20) @(posedge clk);
    end

    $display("%0d samples, %0d descriptors accepted, %0d words exported, %0d with an unknown control output",
             samples, accepted, exported, unknown);
    if (accepted != 68)
      $fatal(1, "FAIL xcheck: %0d of 68 descriptors accepted", accepted);
    if (exported == 0)
      $fatal(1, "FAIL xcheck: no word exported");
    if (unknown != 0)
      $fatal(1, "FAIL xcheck: %0d samples with an unknown control output", unknown);
    $display("PASS xcheck: no unknown control output after reset");
    $finish;
  end

endmodule
