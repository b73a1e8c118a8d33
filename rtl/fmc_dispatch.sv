// ==========================================================================
// fmc_dispatch.sv : dispatch queue, slice credits and broadcast registers
// ==========================================================================
module fmc_dispatch #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Hash B stage
  input  logic         hashed_valid,
  input  logic         hashed_packet,
  input  logic         hashed_flush,
  input  logic         hashed_learn,
  input  logic [111:0] hashed_key,
  input  logic [15:0]  hashed_bytes,
  input  logic [7:0]   hashed_flags,
  input  logic [23:0]  hashed_time,
  input  logic [1:0]   hashed_slice,
  input  logic [7:0]   hashed_set,

  // Ingress
  output logic [3:0]   queue_count,
  output logic         queue_pop,
  output logic         slices_ready,

  // Slice broadcast
  output logic [3:0]   upd_valid,
  output logic         upd_flush,
  output logic         upd_learn,
  output logic [7:0]   upd_set,
  output logic [111:0] upd_key,
  output logic [15:0]  upd_bytes,
  output logic [7:0]   upd_flags,
  output logic [23:0]  upd_time,
  input  logic [3:0]   upd_credit,

  // Reply queue
  output logic         reply_valid,
  output logic [76:0]  reply_payload,
  input  logic         reply_ready,
  input  logic         flush_done
);

  localparam int SLICE_CREDITS = 8;

  // Queue storage
  logic         queue_packet [QUEUE_DEPTH];
  logic         queue_flush  [QUEUE_DEPTH];
  logic         queue_learn  [QUEUE_DEPTH];
  logic [111:0] queue_key    [QUEUE_DEPTH];
  logic [15:0]  queue_bytes  [QUEUE_DEPTH];
  logic [7:0]   queue_flags  [QUEUE_DEPTH];
  logic [23:0]  queue_time   [QUEUE_DEPTH];
  logic [1:0]   queue_slice  [QUEUE_DEPTH];
  logic [7:0]   queue_set    [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_clk;

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   queue_used;

  // Head
  logic [QUEUE_DEPTH-1:0] head_select;
  logic         head_valid;
  logic         head_packet;
  logic         head_flush;
  logic         head_learn;
  logic [111:0] head_key;
  logic [15:0]  head_bytes;
  logic [7:0]   head_flags;
  logic [23:0]  head_time;
  logic [1:0]   head_slice;
  logic [7:0]   head_set;

  // Credits
  logic [3:0]   credit_return;
  logic [3:0]   credit_count [4];
  logic [3:0]   credit_available;
  logic [3:0]   credit_take;
  logic         credits_full;

  logic         flush_outstanding;
  logic [2:0]   flush_waiting;
  logic         packet_go;
  logic         flush_go;
  logic         flush_park;
  logic         flush_blocked;
  logic         waiting_go;
  logic         reply_push;
  logic         fire;
  logic         broadcast_load;
  logic         broadcast_clk;

  // Queue write
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    fmc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (hashed_valid & (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic         entry_packet;
    logic         entry_flush;
    logic         entry_learn;
    logic [111:0] entry_key;
    logic [15:0]  entry_bytes;
    logic [7:0]   entry_flags;
    logic [23:0]  entry_time;
    logic [1:0]   entry_slice;
    logic [7:0]   entry_set;

    always_ff @(posedge entry_clk[e]) begin
      entry_packet <= hashed_packet;
      entry_flush  <= hashed_flush;
      entry_learn  <= hashed_learn;
      entry_key    <= hashed_key;
      entry_bytes  <= hashed_bytes;
      entry_flags  <= hashed_flags;
      entry_time   <= hashed_time;
      entry_slice  <= hashed_slice;
      entry_set    <= hashed_set;
    end

    assign queue_packet[e] = entry_packet;
    assign queue_flush[e]  = entry_flush;
    assign queue_learn[e]  = entry_learn;
    assign queue_key[e]    = entry_key;
    assign queue_bytes[e]  = entry_bytes;
    assign queue_flags[e]  = entry_flags;
    assign queue_time[e]   = entry_time;
    assign queue_slice[e]  = entry_slice;
    assign queue_set[e]    = entry_set;
  end

  // Head select
  // An AND-OR select over the decoded pointer, which keeps the mux shallow
  // and never reads past the last entry.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_select
    assign head_select[e] = (read_pointer == 3'(e));
  end

  always_comb begin
    head_packet = 1'b0;
    head_flush  = 1'b0;
    head_learn  = 1'b0;
    head_key    = '0;
    head_bytes  = '0;
    head_flags  = '0;
    head_time   = '0;
    head_slice  = '0;
    head_set    = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_packet = head_packet | (queue_packet[e] & head_select[e]);
      head_flush  = head_flush  | (queue_flush[e]  & head_select[e]);
      head_learn  = head_learn  | (queue_learn[e]  & head_select[e]);
      head_key    = head_key    | (queue_key[e]    & {112{head_select[e]}});
      head_bytes  = head_bytes  | (queue_bytes[e]  & {16{head_select[e]}});
      head_flags  = head_flags  | (queue_flags[e]  & {8{head_select[e]}});
      head_time   = head_time   | (queue_time[e]   & {24{head_select[e]}});
      head_slice  = head_slice  | (queue_slice[e]  & {2{head_select[e]}});
      head_set    = head_set    | (queue_set[e]    & {8{head_select[e]}});
    end
  end

  // Head decision
  assign head_valid = (queue_count != 4'd0);

  for (genvar k = 0; k < 4; k++) begin : g_available
    assign credit_available[k] = (credit_count[k] != 4'd0);
  end

  // A flush that meets an outstanding or waiting flush is parked: its reply
  // is queued and the entries behind it go on. Parked flushes are sent one
  // at a time once the reply of the previous one has left the reply queue,
  // because the export side counts one marker per slice.
  assign flush_blocked = flush_outstanding | (flush_waiting != 3'd0);
  assign waiting_go    = (flush_waiting != 3'd0) & ~flush_outstanding & (&credit_available);
  assign packet_go     = head_valid & head_packet & credit_available[head_slice] & ~waiting_go;
  assign flush_go      = head_valid & head_flush & ~flush_blocked & (&credit_available) & reply_ready;
  assign flush_park    = head_valid & head_flush & flush_blocked & reply_ready;

  // Every entry but a packet leaves with a reply: a command, a flush sent
  // at once and a parked flush.
  assign reply_push = head_valid & ~head_packet & reply_ready & (~head_flush | flush_blocked | (&credit_available));
  assign fire       = packet_go | reply_push;

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queue_count   <= 4'd0;
    end else begin
      if (hashed_valid) begin
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fire) begin
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      queue_count <= queue_used;
    end
  end

  assign queue_used = queue_count + 4'(hashed_valid) - 4'(fire);
  assign queue_pop  = fire;

  // Slice credits
  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign credit_take[k] = flush_go | waiting_go | (packet_go & (head_slice == 2'(k)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[k] <= 1'b0;
        credit_count[k]  <= 4'd0;
      end else begin
        credit_return[k] <= upd_credit[k];
        // The late take selects between counts made from registers
        case ({credit_return[k], credit_take[k]})
          2'b10:   credit_count[k] <= credit_count[k] + 4'd1;
          2'b01:   credit_count[k] <= credit_count[k] - 4'd1;
          default: credit_count[k] <= credit_count[k];
        endcase
      end
    end
  end

  // Slices are ready once every one has returned its full set of credits
  // after its reset sweep. Nothing is dispatched before that.
  assign credits_full = (credit_count[0] == 4'(SLICE_CREDITS))
                      & (credit_count[1] == 4'(SLICE_CREDITS))
                      & (credit_count[2] == 4'(SLICE_CREDITS))
                      & (credit_count[3] == 4'(SLICE_CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready <= 1'b0;
    end else if (credits_full) begin
      slices_ready <= 1'b1;
    end
  end

  // Flush in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_outstanding <= 1'b0;
    end else if (flush_go | waiting_go) begin
      flush_outstanding <= 1'b1;
    end else if (flush_done) begin
      flush_outstanding <= 1'b0;
    end
  end

  // Parked flushes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_waiting <= 3'd0;
    end else begin
      flush_waiting <= flush_waiting + 3'(flush_park) - 3'(waiting_go);
    end
  end

  // The outstanding flush and every waiting one hold a reply queue entry.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (flush_waiting + 3'(flush_outstanding) <= 3'd4);
    end
  end

  // Broadcast registers
  // Repeater stages toward the slices, if flat timing needs them, belong
  // after these registers and must be added on all four paths alike.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 4'd0;
    end else begin
      upd_valid <= credit_take;
    end
  end

  assign broadcast_load = packet_go | flush_go | waiting_go;

  fmc_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    upd_flush <= head_flush | waiting_go;
    upd_learn <= head_learn;
    upd_set   <= head_set;
    upd_key   <= head_key;
    upd_bytes <= head_bytes;
    upd_flags <= head_flags;
    upd_time  <= head_time;
  end

  // Reply push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= reply_push;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_push) begin
      reply_payload <= head_key[76:0];
    end
  end

endmodule
