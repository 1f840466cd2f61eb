// ============================================================================
// tbf_feed_path.sv: feed gain, predistortion and beat packing
// ============================================================================

module tbf_feed_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          drain_valid,
  input  logic [3:0]    drain_feed,
  input  logic [17:0]   drain_i,
  input  logic [17:0]   drain_q,
  input  logic          apply,
  input  logic [16*12-1:0] gains,
  input  logic          table_bus_request,
  input  logic          table_bus_write,
  input  logic [9:0]    table_bus_address,
  input  logic [31:0]   table_bus_wdata,
  output logic          table_bus_grant,
  output logic [31:0]   table_bus_rdata,
  output logic          power_valid,
  output logic [3:0]    power_feed,
  output logic [19:0]   power,
  output logic          beat_valid,
  output logic [111:0]  beat_data,
  output logic          beat_last
);

  // Cycle, counted from the drain read of feed 4k, in which its beat is
  // loaded into the output register, and the specification's limit on it
  localparam int OUTPUT_CYCLE = 11;
  localparam int OUTPUT_LIMIT = 14;

  localparam logic [11:0] UNITY_GAIN = 12'd1024;

  function automatic logic signed [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sh1fff;
    end
    if (value < -17'sd8191) begin
      return 14'sh2001;
    end
    return value[13:0];
  endfunction

  // ==========================================================================
  // Stage 0: drain read and gain select
  // ==========================================================================

  // The applied set loads at the end of the cycle of feed 0's drain read, so
  // feed 0 takes its gain straight from the new set.
  logic [11:0]        applied_gain [16];
  logic [11:0]        gain_now;
  logic               drained_valid;
  logic [3:0]         drained_feed;
  logic signed [17:0] drained_i;
  logic signed [17:0] drained_q;
  logic [11:0]        drained_gain;

  assign gain_now = apply ? gains[12*drain_feed +: 12] : applied_gain[drain_feed];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 16; f++) begin
        applied_gain[f] <= UNITY_GAIN;
      end
    end else if (apply) begin
      for (int f = 0; f < 16; f++) begin
        applied_gain[f] <= gains[12*f +: 12];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
      drained_feed  <= '0;
      drained_i     <= '0;
      drained_q     <= '0;
      drained_gain  <= '0;
    end else begin
      drained_valid <= drain_valid;
      drained_feed  <= drain_feed;
      drained_i     <= drain_i;
      drained_q     <= drain_q;
      drained_gain  <= gain_now;
    end
  end

  // ==========================================================================
  // Stage 1: feed gain and rounding
  // ==========================================================================

  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic        [9:0]  unused_gain_fraction_i;
  logic        [9:0]  unused_gain_fraction_q;
  logic               scaled_valid;
  logic [3:0]         scaled_feed;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;

  assign {rounded_i, unused_gain_fraction_i} = drained_i * $signed({1'b0, drained_gain}) + 31'sd512;
  assign {rounded_q, unused_gain_fraction_q} = drained_q * $signed({1'b0, drained_gain}) + 31'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_feed  <= '0;
      scaled_i     <= '0;
      scaled_q     <= '0;
    end else begin
      scaled_valid <= drained_valid;
      scaled_feed  <= drained_feed;
      scaled_i     <= rounded_i;
      scaled_q     <= rounded_q;
    end
  end

  // ==========================================================================
  // Stage 2: saturation to 16 bits and squares
  // ==========================================================================

  // Each square is taken from the unsaturated low half and replaced by the
  // square of the clamp value on overflow, so the multiplier does not wait for
  // the clamp.
  localparam logic [31:0] SQUARE_MAX = 32'd1073676289;
  localparam logic [31:0] SQUARE_MIN = 32'd1073741824;

  logic               overflow_i;
  logic               overflow_q;
  logic signed [31:0] low_square_i;
  logic signed [31:0] low_square_q;
  logic               gained_valid;
  logic [3:0]         gained_feed;
  logic signed [15:0] gained_i;
  logic signed [15:0] gained_q;
  logic        [31:0] square_i;
  logic        [31:0] square_q;

  assign overflow_i   = (scaled_i[20:15] != {6{scaled_i[20]}});
  assign overflow_q   = (scaled_q[20:15] != {6{scaled_q[20]}});
  assign low_square_i = $signed(scaled_i[15:0]) * $signed(scaled_i[15:0]);
  assign low_square_q = $signed(scaled_q[15:0]) * $signed(scaled_q[15:0]);

  // Synchronous reset on the stages that address the table and the power
  // sums, so that a core reset changes no SRAM pin through a clear-to-Q arc
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gained_valid <= 1'b0;
      gained_feed  <= '0;
      gained_i     <= '0;
      gained_q     <= '0;
      square_i     <= '0;
      square_q     <= '0;
    end else begin
      gained_valid <= scaled_valid;
      gained_feed  <= scaled_feed;
      gained_i     <= saturate16(scaled_i);
      gained_q     <= saturate16(scaled_q);
      square_i     <= !overflow_i ? low_square_i : (scaled_i[20] ? SQUARE_MIN : SQUARE_MAX);
      square_q     <= !overflow_q ? low_square_q : (scaled_q[20] ? SQUARE_MIN : SQUARE_MAX);
    end
  end

  // ==========================================================================
  // Stage 3: power, rounding to 20 bits, table read
  // ==========================================================================

  // The table address goes from the power sum straight to the SRAM pins. The
  // drain reads in 16 consecutive cycles, and the bus gets the port only in a
  // cycle that the feed path leaves idle.
  logic        [19:0] power_now;
  logic        [11:0] unused_power_fraction;
  logic               power_top;
  logic        [4:0]  segment;
  logic        [7:0]  fraction;
  logic               table_read;
  logic        [8:0]  table_address;
  logic               ram_enable;
  logic               ram_write;
  logic        [8:0]  ram_address;
  logic        [63:0] ram_mask;
  logic        [63:0] table_word;
  logic               read_half;

  // Both squares are at most 2^30, so the sum cannot overflow
  assign {power_now, unused_power_fraction} = square_i + square_q + 32'd2048;

  // Only gI = gQ = -32768 gives P = 2^19, and only there are both squares
  // 2^30, so the early flag clamps the index to the last segment's top
  assign power_top = square_i[30] & square_q[30];
  assign segment   = power_now[18:14] | {5{power_top}};
  assign fraction  = power_now[13:6] | {8{power_top}};

  assign table_read    = gained_valid;
  assign table_address = {gained_feed, segment};

  assign table_bus_grant = table_bus_request & ~table_read;
  assign ram_enable      = table_read | table_bus_grant;
  assign ram_write       = table_bus_grant & table_bus_write;
  assign ram_address     = table_read ? table_address : table_bus_address[9:1];
  assign ram_mask        = table_bus_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  tbf_sram_1p #(
    .WORDS (512),
    .BITS  (64)
  ) u_table_ram (
    .clk     (clk),
    .enable  (ram_enable),
    .write   (ram_write),
    .address (ram_address),
    .wdata   ({table_bus_wdata, table_bus_wdata}),
    .mask    (ram_mask),
    .rdata   (table_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (table_bus_grant && !table_bus_write) begin
      read_half <= table_bus_address[0];
    end
  end

  assign table_bus_rdata = read_half ? table_word[63:32] : table_word[31:0];

  // ==========================================================================
  // Stage 4: table word captured at the macro
  // ==========================================================================

  logic               fetch_valid;
  logic [3:0]         fetch_feed;
  logic [7:0]         fetch_fraction;
  logic [19:0]        fetch_power;
  logic signed [15:0] fetch_i;
  logic signed [15:0] fetch_q;
  logic               word_valid;
  logic [3:0]         word_feed;
  logic [7:0]         word_fraction;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;

  assign power_valid = fetch_valid;
  assign power_feed  = fetch_feed;
  assign power       = fetch_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid    <= 1'b0;
      fetch_feed     <= '0;
      fetch_fraction <= '0;
      fetch_power    <= '0;
      fetch_i        <= '0;
      fetch_q        <= '0;
      word_valid     <= 1'b0;
      word_feed      <= '0;
      word_fraction  <= '0;
      word_i         <= '0;
      word_q         <= '0;
    end else begin
      fetch_valid    <= gained_valid;
      fetch_feed     <= gained_feed;
      fetch_fraction <= fraction;
      fetch_power    <= power_now;
      fetch_i        <= gained_i;
      fetch_q        <= gained_q;
      word_valid     <= fetch_valid;
      word_feed      <= fetch_feed;
      word_fraction  <= fetch_fraction;
      word_i         <= fetch_i;
      word_q         <= fetch_q;
    end
  end

  // ==========================================================================
  // Stage 5: interpolation
  // ==========================================================================

  logic signed [15:0] start_i;
  logic signed [15:0] start_q;
  logic signed [15:0] slope_i;
  logic signed [15:0] slope_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic        [7:0]  unused_step_fraction_i;
  logic        [7:0]  unused_step_fraction_q;
  logic signed [20:0] segment_i;
  logic signed [20:0] segment_q;
  logic               shaped_valid;
  logic [3:0]         shaped_feed;
  logic signed [15:0] shaped_i;
  logic signed [15:0] shaped_q;
  logic signed [15:0] shaped_gain_i;
  logic signed [15:0] shaped_gain_q;

  assign start_i = table_word[15:0];
  assign start_q = table_word[31:16];
  assign slope_i = table_word[47:32];
  assign slope_q = table_word[63:48];

  assign {step_i, unused_step_fraction_i} = slope_i * $signed({1'b0, word_fraction});
  assign {step_q, unused_step_fraction_q} = slope_q * $signed({1'b0, word_fraction});

  assign segment_i = 21'(start_i) + 21'(step_i);
  assign segment_q = 21'(start_q) + 21'(step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaped_valid  <= 1'b0;
      shaped_feed   <= '0;
      shaped_i      <= '0;
      shaped_q      <= '0;
      shaped_gain_i <= '0;
      shaped_gain_q <= '0;
    end else begin
      shaped_valid  <= word_valid;
      shaped_feed   <= word_feed;
      shaped_i      <= word_i;
      shaped_q      <= word_q;
      if (word_valid) begin
        shaped_gain_i <= saturate16(segment_i);
        shaped_gain_q <= saturate16(segment_q);
      end
    end
  end

  // ==========================================================================
  // Stage 6: partial products of the output multiply
  // ==========================================================================

  logic               partial_valid;
  logic [3:0]         partial_feed;
  logic signed [31:0] partial_ii;
  logic signed [31:0] partial_qq;
  logic signed [31:0] partial_iq;
  logic signed [31:0] partial_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_feed  <= '0;
      partial_ii    <= '0;
      partial_qq    <= '0;
      partial_iq    <= '0;
      partial_qi    <= '0;
    end else begin
      partial_valid <= shaped_valid;
      partial_feed  <= shaped_feed;
      partial_ii    <= shaped_i * shaped_gain_i;
      partial_qq    <= shaped_q * shaped_gain_q;
      partial_iq    <= shaped_i * shaped_gain_q;
      partial_qi    <= shaped_q * shaped_gain_i;
    end
  end

  // ==========================================================================
  // Stage 7: round, saturate to 14 bits, beat register
  // ==========================================================================

  logic signed [16:0] output_i;
  logic signed [16:0] output_q;
  logic        [15:0] unused_output_fraction_i;
  logic        [15:0] unused_output_fraction_q;

  assign {output_i, unused_output_fraction_i} = partial_ii - partial_qq + 33'sd32768;
  assign {output_q, unused_output_fraction_q} = partial_iq + partial_qi + 33'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (partial_valid && partial_feed[1:0] == 2'(slot)) begin
          beat_data[28*slot +: 28] <= {saturate14(output_q), saturate14(output_i)};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= partial_valid & (partial_feed[1:0] == 2'd3);
      beat_last  <= partial_valid & (partial_feed == 4'd15);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  table_port_single_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(table_read && table_bus_grant)
  ) else $error("table port given two accesses in one cycle");

  one_gain_set_per_instant : assert property (
    @(posedge clk) disable iff (!rst_n) !apply || (drain_valid && drain_feed == 4'd0)
  ) else $error("applied gain set loaded outside the drain read of feed 0");

  // Feed 4k+3 is drained three cycles after feed 4k
  drain_one_feed_per_cycle : assert property (
    @(posedge clk) disable iff (!rst_n) !drain_valid || drain_feed == 4'd0 || ($past(drain_valid) && drain_feed == $past(drain_feed) + 4'd1)
  ) else $error("drain reads are not in consecutive cycles");

  output_latency_bound : assert property (
    @(posedge clk) disable iff (!rst_n) !beat_valid || ($past(drain_valid && drain_feed[1:0] == 2'd3, OUTPUT_CYCLE - 3) && OUTPUT_CYCLE <= OUTPUT_LIMIT)
  ) else $error("beat not ready for the output register %0d cycles after its first drain read", OUTPUT_CYCLE);

endmodule
