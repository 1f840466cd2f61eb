// ============================================================================
// tbf_sequencer.sv: instant start, slot, drain and credit counters
// ============================================================================

module tbf_sequencer #(
  parameter int LANES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [3:0] page,
  input  logic       load_full,
  input  logic       beat_sent,
  output logic       swap,
  output logic       weight_read,
  output logic [7:0] weight_addr,
  output logic       acc_first_cycle,
  output logic       acc_last_cycle,
  output logic       drain_valid,
  output logic [3:0] drain_feed
);

  localparam int INSTANT_CYCLES    = 20;
  localparam int BUFFER_BEATS      = 12;
  localparam int INSTANT_BEATS     = 4;
  localparam int ACCUMULATE_OFFSET = 6;

  // ==========================================================================
  // Start condition
  // ==========================================================================

  // The start is decided one cycle ahead, so that swap, the weight read and
  // the slot count of the instant all come from registers in its first cycle.
  logic [4:0] slot;
  logic [3:0] credits;
  logic       spacing_done;
  logic       room;
  logic       start;

  assign spacing_done = (slot == 5'(INSTANT_CYCLES - 1));
  assign room         = (credits >= 4'(INSTANT_BEATS));
  assign start        = run & load_full & spacing_done & room;

  // Slot counter, held at the last slot while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'(INSTANT_CYCLES - 1);
    end else if (start) begin
      slot <= '0;
    end else if (!spacing_done) begin
      slot <= slot + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
    end else begin
      swap <= start;
    end
  end

  // Output buffer credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(BUFFER_BEATS);
    end else if (start && !beat_sent) begin
      credits <= credits - 4'(INSTANT_BEATS);
    end else if (start && beat_sent) begin
      credits <= credits - 4'(INSTANT_BEATS - 1);
    end else if (beat_sent) begin
      credits <= credits + 4'd1;
    end
  end

  // ==========================================================================
  // Weight reads, slots 0 to 15
  // ==========================================================================

  logic last_weight;

  assign last_weight = (weight_addr[3:0] == 4'd15);

  // Synchronous reset, because these registers drive the weight list pins
  // and a clear would change them on an untimed clear-to-Q arc
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_read <= 1'b0;
      weight_addr <= '0;
    end else if (start) begin
      weight_read <= 1'b1;
      weight_addr <= {page, 4'd0};
    end else if (weight_read) begin
      weight_read <= ~last_weight;
      weight_addr <= {weight_addr[7:4], weight_addr[3:0] + 4'd1};
    end
  end

  // ==========================================================================
  // Accumulate cycles 0 and 15
  // ==========================================================================

  logic [ACCUMULATE_OFFSET-1:0] first_delay;
  logic [ACCUMULATE_OFFSET-1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[ACCUMULATE_OFFSET-2:0], weight_read & (weight_addr[3:0] == 4'd0)};
      last_delay  <= {last_delay[ACCUMULATE_OFFSET-2:0], weight_read & last_weight};
    end
  end

  assign acc_first_cycle = first_delay[ACCUMULATE_OFFSET-1];
  assign acc_last_cycle  = last_delay[ACCUMULATE_OFFSET-1];

  // ==========================================================================
  // Drain counter, accumulate cycles 16 to 31
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_feed  <= '0;
    end else if (acc_last_cycle) begin
      drain_valid <= 1'b1;
      drain_feed  <= '0;
    end else if (drain_valid) begin
      drain_valid <= (drain_feed != 4'd15);
      drain_feed  <= drain_feed + 4'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  credit_range : assert property (
    @(posedge clk) disable iff (!rst_n) credits <= 4'(BUFFER_BEATS)
  ) else $error("output buffer credits above %0d", BUFFER_BEATS);

  drain_not_restarted : assert property (
    @(posedge clk) disable iff (!rst_n) !(acc_last_cycle && drain_valid)
  ) else $error("drain restarted while the previous drain was active");

  lanes_in_range : assert property (
    @(posedge clk) disable iff (!rst_n) LANES >= 2 && LANES <= 4
  ) else $error("LANES is %0d, the design supports 2 to 4", LANES);

endmodule
