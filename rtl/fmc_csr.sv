// ==========================================================================
// fmc_csr.sv : configuration, tick count, statistics and reply words
// ==========================================================================
module fmc_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tick,

  // Slice event pulses
  input  logic [3:0]   stat_hit,
  input  logic [3:0]   stat_created,
  input  logic [3:0]   stat_dropped,
  input  logic [3:0]   stat_evicted,
  input  logic [3:0]   stat_idle,
  input  logic [3:0]   stat_active,
  input  logic [3:0]   stat_forced,

  // Hash A stage
  input  logic         stage_valid,
  input  logic         stage_packet,
  input  logic         stage_write,
  input  logic         stage_read,
  input  logic         stage_statistics,
  input  logic         stage_flush,
  input  logic [3:0]   stage_type,
  input  logic [55:0]  stage_command,
  output logic [76:0]  reply,

  // Configuration
  output logic [31:0]  hash_seed,
  output logic         learn_en,
  output logic         cfg_expire_en,
  output logic         end_detect_en,
  output logic [23:0]  cfg_idle_timeout,
  output logic [23:0]  cfg_active_timeout,
  output logic [23:0]  now
);

  localparam int COUNTERS = 8;

  logic              tick_sampled;
  logic [6:0][3:0]   event_pulse;
  logic [6:0][2:0]   event_count;
  logic [47:0]       counter [COUNTERS];
  logic [15:0]       command_tag;
  logic [7:0]        command_address;
  logic [31:0]       command_data;
  logic              timeout_legal;
  logic              command_unknown;
  logic              reply_error;
  logic [47:0]       reply_data;

  function automatic logic [2:0] count_ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  // Tick count
  always_ff @(posedge clk) begin
    tick_sampled <= tick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 24'd0;
    end else begin
      now <= now + 24'(tick_sampled);
    end
  end

  // Command fields
  assign command_tag     = stage_command[15:0];
  assign command_address = stage_command[23:16];
  assign command_data    = stage_command[55:24];
  assign timeout_legal   = (command_data[31:23] == 9'd0);
  assign command_unknown = stage_valid
                         & ~stage_packet
                         & ~stage_write
                         & ~stage_read
                         & ~stage_statistics
                         & ~stage_flush;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_en           <= 1'b1;
      cfg_expire_en      <= 1'b1;
      cfg_idle_timeout   <= 24'h000400;
      cfg_active_timeout <= 24'h004000;
      hash_seed          <= 32'hFFFFFFFF;
      end_detect_en      <= 1'b0;
    end else if (stage_write) begin
      case (command_address)
        8'h00: begin
          learn_en      <= command_data[0];
          cfg_expire_en <= command_data[1];
          end_detect_en <= command_data[2];
        end
        8'h01: begin
          if (timeout_legal) begin
            cfg_idle_timeout <= command_data[23:0];
          end
        end
        8'h02: begin
          if (timeout_legal) begin
            cfg_active_timeout <= command_data[23:0];
          end
        end
        8'h03: begin
          hash_seed <= command_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Event pulses
  // The pulses are registered as they arrive from the slices, and their sum
  // over the four slices is registered again to keep the 48-bit adds short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      event_count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS - 1; i++) begin
        event_count[i] <= count_ones(event_pulse[i]);
      end
      event_pulse[0] <= stat_hit;
      event_pulse[1] <= stat_created;
      event_pulse[2] <= stat_dropped;
      event_pulse[3] <= stat_evicted;
      event_pulse[4] <= stat_idle;
      event_pulse[5] <= stat_active;
      event_pulse[6] <= stat_forced;
    end
  end

  // Statistics counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 48'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS - 1; i++) begin
        counter[i] <= counter[i] + 48'(event_count[i]);
      end
      counter[COUNTERS-1] <= counter[COUNTERS-1] + 48'(stage_packet);
    end
  end

  // Reply
  always_comb begin
    reply_error = 1'b0;
    reply_data  = 48'd0;

    if (stage_write) begin
      case (command_address)
        8'h00: reply_error = 1'b0;
        8'h01: reply_error = ~timeout_legal;
        8'h02: reply_error = ~timeout_legal;
        8'h03: reply_error = 1'b0;
        default: reply_error = 1'b1;
      endcase
    end

    if (stage_read) begin
      case (command_address)
        8'h00: reply_data = {45'd0, end_detect_en, cfg_expire_en, learn_en};
        8'h01: reply_data = {24'd0, cfg_idle_timeout};
        8'h02: reply_data = {24'd0, cfg_active_timeout};
        8'h03: reply_data = {16'd0, hash_seed};
        8'h04: reply_data = {24'd0, now};
        default: reply_error = 1'b1;
      endcase
    end

    if (stage_statistics) begin
      if (command_address < 8'(COUNTERS)) begin
        reply_data = counter[command_address[2:0]];
      end else begin
        reply_error = 1'b1;
      end
    end

    if (command_unknown) begin
      reply_error = 1'b1;
    end
  end

  assign reply = {reply_data, reply_error, command_address, stage_type, command_tag};

endmodule
