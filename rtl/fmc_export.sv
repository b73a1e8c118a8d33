// ==========================================================================
// fmc_export.sv : receive buffers, reply queue, export queue, output skid
// ==========================================================================
module fmc_export (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slices_ready,
  input  logic             end_detect_en,

  // Slice eviction buses
  input  logic [3:0]       evt_valid,
  input  logic [3:0][255:0] evt_data,
  output logic [3:0]       evt_credit,

  // Reply queue
  input  logic             reply_valid,
  input  logic [76:0]      reply_payload,
  output logic             reply_ready,
  output logic             flush_done,

  // Export port
  output logic             exp_valid,
  output logic [255:0]     exp_data,
  input  logic             exp_ready
);

  localparam int RECEIVE_DEPTH = 2;
  localparam int REPLY_DEPTH   = 4;
  localparam int SOURCES       = 5;
  localparam int REPLY_SOURCE  = 4;
  localparam int FLUSH_TYPE    = 4;

  // Receive buffer word: marker flag, set and record fields [242:0]
  localparam int RECEIVE_WIDTH = 252;

  // Receive buffers
  logic [RECEIVE_WIDTH-1:0] receive_word [4][RECEIVE_DEPTH];
  logic [3:0][RECEIVE_DEPTH-1:0] receive_clk;
  logic [3:0]               receive_write_pointer;
  logic [3:0]               receive_read_pointer;
  logic [1:0]               receive_count [4];
  logic [RECEIVE_WIDTH-1:0] receive_head [4];
  logic [3:0]               head_record;
  logic [3:0]               head_marker;
  logic [3:0]               receive_pop;
  logic [3:0]               marker_seen;
  logic [1:0]               initial_credits;

  // Reply queue
  logic [76:0]              reply_word [REPLY_DEPTH];
  logic [REPLY_DEPTH-1:0]   reply_clk;
  logic [1:0]               reply_write_pointer;
  logic [1:0]               reply_read_pointer;
  logic [2:0]               reply_count;
  logic [76:0]              reply_head;
  logic                     reply_head_flush;
  logic                     reply_eligible;
  logic                     reply_pop;

  // Arbiter
  logic [7:0]               eligible;
  logic [2:0]               last_grant;
  logic [2:0]               grant;
  logic                     grant_valid;
  logic [2:0]               candidate;
  logic [255:0]             grant_word;

  // Export queue
  logic                     write_slot;
  logic                     write_load;
  logic                     read_load;
  logic [7:0]               queue_write_pointer;
  logic [7:0]               queue_read_pointer;
  logic [8:0]               queue_count;
  logic                     ram_enable;
  logic                     ram_write;
  logic [7:0]               ram_address;
  logic [255:0]             ram_write_data;
  logic [255:0]             ram_read_data;
  logic                     write_data_clk;

  // Output stage
  logic                     read_pending;
  logic [1:0]               output_space;
  logic                     output_taken;
  logic                     output_move;
  logic                     output_load;
  logic [255:0]             output_candidate;
  logic                     skid_valid;
  logic [255:0]             skid_data;
  logic                     skid_clk;

  // ------------------------------------------------------------------------
  // Receive buffers
  // ------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_receive
    for (genvar e = 0; e < RECEIVE_DEPTH; e++) begin : g_entry
      fmc_clock_gate u_receive_gate (
        .clk         (clk),
        .enable      (evt_valid[k] & (receive_write_pointer[k] == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (receive_clk[k][e])
      );

      logic [RECEIVE_WIDTH-1:0] entry_word;

      always_ff @(posedge receive_clk[k][e]) begin
        entry_word <= {evt_data[k][255], evt_data[k][252:245], evt_data[k][242:0]};
      end

      assign receive_word[k][e] = entry_word;
    end

    assign receive_head[k] = receive_word[k][receive_read_pointer[k]];
    assign head_marker[k]  = (receive_count[k] != 2'd0) & receive_head[k][RECEIVE_WIDTH-1];
    assign head_record[k]  = (receive_count[k] != 2'd0) & ~receive_head[k][RECEIVE_WIDTH-1];

    // Markers leave the buffer as soon as they reach its head.
    assign receive_pop[k] = head_marker[k] | (write_load & (grant == 3'(k)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receive_write_pointer[k] <= 1'b0;
        receive_read_pointer[k]  <= 1'b0;
        receive_count[k]         <= 2'd0;
      end else begin
        if (evt_valid[k]) begin
          receive_write_pointer[k] <= ~receive_write_pointer[k];
        end
        if (receive_pop[k]) begin
          receive_read_pointer[k] <= ~receive_read_pointer[k];
        end
        receive_count[k] <= receive_count[k] + 2'(evt_valid[k]) - 2'(receive_pop[k]);
      end
    end
  end

  // Flush markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_seen <= 4'd0;
    end else if (reply_pop & reply_head_flush) begin
      marker_seen <= 4'd0;
    end else begin
      marker_seen <= marker_seen | head_marker;
    end
  end

  // Eviction credits
  // The first two credits go out only when every slice has finished its
  // sweep, so that no slice can miss them while it is still in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 2'(RECEIVE_DEPTH);
      evt_credit      <= 4'd0;
    end else begin
      if (slices_ready & (initial_credits != 2'd0)) begin
        initial_credits <= initial_credits - 2'd1;
      end
      evt_credit <= receive_pop | {4{slices_ready & (initial_credits != 2'd0)}};
    end
  end

  // ------------------------------------------------------------------------
  // Reply queue
  // ------------------------------------------------------------------------
  for (genvar e = 0; e < REPLY_DEPTH; e++) begin : g_reply
    fmc_clock_gate u_reply_gate (
      .clk         (clk),
      .enable      (reply_valid & (reply_write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (reply_clk[e])
    );

    logic [76:0] entry_word;

    always_ff @(posedge reply_clk[e]) begin
      entry_word <= reply_payload;
    end

    assign reply_word[e] = entry_word;
  end

  assign reply_head       = reply_word[reply_read_pointer];
  assign reply_head_flush = (reply_head[19:16] == 4'(FLUSH_TYPE));
  assign reply_eligible   = (reply_count != 3'd0) & (~reply_head_flush | (&marker_seen));
  assign reply_pop        = write_load & (grant == 3'(REPLY_SOURCE));

  // The push from dispatch is registered, so the entry in flight is counted.
  assign reply_ready = ((reply_count + 3'(reply_valid)) < 3'(REPLY_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_write_pointer <= 2'd0;
      reply_read_pointer  <= 2'd0;
      reply_count         <= 3'd0;
      flush_done          <= 1'b0;
    end else begin
      if (reply_valid) begin
        reply_write_pointer <= reply_write_pointer + 2'd1;
      end
      if (reply_pop) begin
        reply_read_pointer <= reply_read_pointer + 2'd1;
      end
      reply_count <= reply_count + 3'(reply_valid) - 3'(reply_pop);
      flush_done  <= reply_pop & reply_head_flush;
    end
  end

  // ------------------------------------------------------------------------
  // Round-robin arbiter
  // ------------------------------------------------------------------------
  // Padded to the reach of the 3-bit source index
  assign eligible = {3'b000, reply_eligible, head_record};

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    candidate   = last_grant;
    for (int step = 1; step <= SOURCES; step++) begin
      candidate = (candidate == 3'(SOURCES - 1)) ? 3'd0 : candidate + 3'd1;
      if (!grant_valid && eligible[candidate]) begin
        grant       = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    if (grant == 3'(REPLY_SOURCE)) begin
      grant_word = {2'b01, 158'd0, 16'd0, reply_head[76:29], 3'd0, reply_head[28:0]};
    end else begin
      grant_word = {2'b00, 1'b0, receive_head[grant[1:0]][250:243], grant[1:0], receive_head[grant[1:0]][242:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Export queue
  // ------------------------------------------------------------------------
  // Writes and reads take alternate cycles. The SRAM pins are driven from
  // registers loaded one cycle ahead of each access.
  assign write_load = write_slot & grant_valid & (queue_count != 9'd256);
  assign read_load  = ~write_slot & (queue_count != 9'd0) & ((output_space != 2'd0) | output_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot          <= 1'b1;
      last_grant          <= 3'(SOURCES - 1);
      queue_write_pointer <= 8'd0;
      queue_read_pointer  <= 8'd0;
      queue_count         <= 9'd0;
      ram_enable          <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
      ram_enable <= write_load | read_load;
      if (write_load) begin
        last_grant          <= grant;
        queue_write_pointer <= queue_write_pointer + 8'd1;
      end
      if (read_load) begin
        queue_read_pointer <= queue_read_pointer + 8'd1;
      end
      queue_count <= queue_count + 9'(write_load) - 9'(read_load);
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= write_slot;
    if (write_slot) begin
      ram_address <= queue_write_pointer;
    end else begin
      ram_address <= queue_read_pointer;
    end
  end

  fmc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= grant_word;
  end

  fmc_sram_256x128 u_queue_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:0]),
    .read_data  (ram_read_data[127:0])
  );

  fmc_sram_256x128 u_queue_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[255:128]),
    .read_data  (ram_read_data[255:128])
  );

  // ------------------------------------------------------------------------
  // Output skid
  // ------------------------------------------------------------------------
  // Read data is valid only in the cycle after the read, so it is always
  // captured, into the output register when that moves and into the skid
  // register otherwise. output_space counts the two places less the reads in
  // flight, and a word taken at the port returns its place one cycle later.
  // exp_ready feeds only the load of the output registers and output_taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      output_taken <= 1'b0;
      output_space <= 2'd2;
    end else begin
      read_pending <= ram_enable & ~ram_write;
      output_taken <= exp_valid & exp_ready;
      output_space <= output_space + 2'(output_taken) - 2'(read_load);
    end
  end

  fmc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ram_read_data;
  end

  assign output_move      = ~exp_valid | exp_ready;
  assign output_load      = output_move & (skid_valid | read_pending);
  // Idle reason 1 becomes 3 on TCP with FIN or RST as the word enters the
  // output register. A reply never matches, because its bits 242:240 are 0.
  always_comb begin
    output_candidate = skid_valid ? skid_data : ram_read_data;
    if (end_detect_en & output_candidate[240] & ~output_candidate[242]
        & (output_candidate[103:96] == 8'd6) & (output_candidate[232] | output_candidate[234])) begin
      output_candidate[241] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_move) begin
      exp_valid  <= skid_valid | read_pending;
      skid_valid <= skid_valid & read_pending;
    end else begin
      skid_valid <= skid_valid | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      exp_data <= output_candidate;
    end
  end

endmodule
