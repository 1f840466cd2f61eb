// ============================================================================
// tbf_lane.sv: complex multiply lane with weight list
// ============================================================================

module tbf_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] bank,
  input  logic        weight_read,
  input  logic [7:0]  weight_addr,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  input  logic [31:0] bus_wdata,
  output logic        bus_grant,
  output logic [31:0] bus_rdata,
  output logic        product_valid,
  output logic [3:0]  product_feed,
  output logic        product_first,
  output logic [13:0] product_i,
  output logic [13:0] product_q
);

  // ==========================================================================
  // Weight list
  // ==========================================================================

  // The lane reads in slots 0 to 15, and the bus gets the port only in a
  // cycle that the lane leaves idle.
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] weight_word;

  assign bus_grant   = bus_request & ~weight_read;
  assign ram_enable  = weight_read | bus_grant;
  assign ram_write   = bus_grant & bus_write;
  assign ram_address = weight_read ? weight_addr : bus_address;

  tbf_sram_1p #(
    .WORDS (256),
    .BITS  (32)
  ) u_weight_ram (
    .clk     (clk),
    .enable  (ram_enable),
    .write   (ram_write),
    .address (ram_address),
    .wdata   (bus_wdata),
    .mask    ({32{1'b1}}),
    .rdata   (weight_word)
  );

  assign bus_rdata = weight_word;

  // Read tracking
  logic read_issued;
  logic word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      read_issued <= weight_read;
      word_valid  <= read_issued;
    end
  end

  // ==========================================================================
  // Beam select and weight fields
  // ==========================================================================

  // Loaded only for lane reads, so bus reads through the capture register do
  // not ripple down the multipliers.
  logic        [1:0]  word_beam;
  logic        [23:0] word_sample;
  logic               select_valid;
  logic        [3:0]  select_feed;
  logic               select_first;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign word_beam   = weight_word[25:24];
  assign word_sample = bank[24*word_beam +: 24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_feed  <= '0;
      select_first <= 1'b0;
      weight_i     <= '0;
      weight_q     <= '0;
      sample_i     <= '0;
      sample_q     <= '0;
    end else begin
      select_valid <= word_valid;
      if (word_valid) begin
        select_feed  <= weight_word[29:26];
        select_first <= weight_word[30];
        weight_i     <= weight_word[11:0];
        weight_q     <= weight_word[23:12];
        sample_i     <= word_sample[11:0];
        sample_q     <= word_sample[23:12];
      end
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic               partial_valid;
  logic        [3:0]  partial_feed;
  logic               partial_first;
  logic signed [23:0] partial_ii;
  logic signed [23:0] partial_qq;
  logic signed [23:0] partial_iq;
  logic signed [23:0] partial_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_feed  <= '0;
      partial_first <= 1'b0;
      partial_ii    <= '0;
      partial_qq    <= '0;
      partial_iq    <= '0;
      partial_qi    <= '0;
    end else begin
      partial_valid <= select_valid;
      partial_feed  <= select_feed;
      partial_first <= select_first;
      partial_ii    <= weight_i * sample_i;
      partial_qq    <= weight_q * sample_q;
      partial_iq    <= weight_i * sample_q;
      partial_qi    <= weight_q * sample_i;
    end
  end

  // ==========================================================================
  // Sum, round half up at bit 10, saturate to 14 bits
  // ==========================================================================

  // Only +8192 leaves the 14-bit range (all four operands at -2048), so the
  // clamp has one side.
  function automatic logic [13:0] saturate(input logic signed [14:0] value);
    if (!value[14] && value[13]) begin
      return 14'h1fff;
    end
    return value[13:0];
  endfunction

  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;
  logic        [9:0]  unused_fraction_i;
  logic        [9:0]  unused_fraction_q;

  assign {rounded_i, unused_fraction_i} = partial_ii - partial_qq + 25'sd512;
  assign {rounded_q, unused_fraction_q} = partial_iq + partial_qi + 25'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_feed  <= '0;
      product_first <= 1'b0;
      product_i     <= '0;
      product_q     <= '0;
    end else begin
      product_valid <= partial_valid;
      product_feed  <= partial_feed;
      product_first <= partial_first;
      product_i     <= saturate(rounded_i);
      product_q     <= saturate(rounded_q);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  weight_port_single_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(weight_read && bus_grant)
  ) else $error("lane %0d: weight list port given two accesses in one cycle", LANE);

endmodule
