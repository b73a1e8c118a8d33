// ==========================================================================
// fmc_ingress.sv : descriptor port registers and type decode
// ==========================================================================
module fmc_ingress #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // Descriptor port
  input  logic         desc_valid,
  input  logic [139:0] desc_data,
  output logic         desc_ready,

  // Dispatch state
  input  logic         slices_ready,
  input  logic [3:0]   queue_count,
  input  logic         queue_push,
  input  logic         queue_pop,

  // Hash A stage
  output logic         stage_valid,
  output logic         stage_packet,
  output logic         stage_write,
  output logic         stage_read,
  output logic         stage_statistics,
  output logic         stage_flush,
  output logic [3:0]   stage_type,
  output logic [111:0] stage_key,
  output logic [15:0]  stage_bytes,
  output logic [7:0]   stage_flags
);

  logic         port_valid;
  logic         port_ready;
  logic [139:0] port_data;
  logic         port_taken;
  logic [3:0]   port_type;
  logic [3:0]   queue_claim;
  logic         room_if_pop;
  logic         room_if_stay;
  logic         stage_clk;

  // Port registers
  // The data register loads every cycle and the valid is qualified afterwards,
  // so that neither desc_valid nor desc_data passes through logic first.
  always_ff @(posedge clk) begin
    port_valid <= desc_valid;
    port_data  <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= desc_ready;
    end
  end

  assign port_taken = port_valid & port_ready;
  assign port_type  = port_data[139:136];

  // Ready
  // The dispatch queue must hold the entry that may be taken at the next edge
  // as well as every entry already in the port, hash A and hash B stages.
  // desc_ready is assumed to take a descriptor at every edge where it is high,
  // because desc_valid is not known early enough to be used here.
  // The claim is summed from registers and compared for both outcomes of the
  // dispatch pop, which arrives late from the head decision and only selects.
  assign queue_claim = queue_count
                     + {3'b000, queue_push}
                     + {3'b000, desc_ready}
                     + {3'b000, port_taken}
                     + {3'b000, stage_valid};

  assign room_if_pop  = queue_claim <= 4'(QUEUE_DEPTH);
  assign room_if_stay = queue_claim <= 4'(QUEUE_DEPTH - 1);

  // rst_early_n is the reset one register stage ahead of rst_n, so that
  // desc_ready is already low at the first edge at which rst_n holds the
  // port registers and everything behind them in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= rst_early_n & slices_ready & (queue_pop ? room_if_pop : room_if_stay);
    end
  end

  // Type decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_packet     <= 1'b0;
      stage_write      <= 1'b0;
      stage_read       <= 1'b0;
      stage_statistics <= 1'b0;
      stage_flush      <= 1'b0;
    end else begin
      stage_valid      <= port_taken;
      stage_packet     <= port_taken & (port_type == 4'd0);
      stage_write      <= port_taken & (port_type == 4'd1);
      stage_read       <= port_taken & (port_type == 4'd2);
      stage_statistics <= port_taken & (port_type == 4'd3);
      stage_flush      <= port_taken & (port_type == 4'd4);
    end
  end

  // Stage data
  fmc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (port_taken),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_type  <= port_type;
    stage_key   <= port_data[111:0];
    stage_bytes <= port_data[127:112];
    stage_flags <= port_data[135:128];
  end

endmodule
