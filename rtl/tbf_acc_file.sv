// ============================================================================
// tbf_acc_file.sv: feed accumulator file with plan rule checks
// ============================================================================

module tbf_acc_file #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    product_valid,
  input  logic [LANES*4-1:0]  product_feed,
  input  logic [LANES-1:0]    product_first,
  input  logic [LANES*14-1:0] product_i,
  input  logic [LANES*14-1:0] product_q,
  input  logic                acc_first_cycle,
  input  logic                acc_last_cycle,
  input  logic                drain_valid,
  input  logic [3:0]          drain_feed,
  output logic [17:0]         drain_i,
  output logic [17:0]         drain_q,
  output logic                collision,
  output logic                overrun,
  output logic                no_first
);

  localparam int FEEDS = 16;

  // ==========================================================================
  // Feed decode and lane input registers
  // ==========================================================================

  // The feed index is decoded ahead of the input registers, so the read
  // selects, the write selects and the entry enables leave flip-flops one-hot
  // and only the sums arrive late in the loop.
  logic [FEEDS-1:0] input_hit   [LANES];
  logic [FEEDS-1:0] input_lower [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      input_hit[l] = '0;
      if (product_valid[l]) begin
        input_hit[l][product_feed[4*l +: 4]] = 1'b1;
      end
    end

    // Lowest lane wins
    input_lower[0] = '0;
    for (int l = 1; l < LANES; l++) begin
      input_lower[l] = input_lower[l-1] | input_hit[l-1];
    end
  end

  logic [LANES-1:0] loop_valid;
  logic [LANES-1:0] loop_first;
  logic [3:0]       loop_feed      [LANES];
  logic [FEEDS-1:0] loop_read      [LANES];
  logic [FEEDS-1:0] loop_store     [LANES];
  logic [13:0]      loop_product_i [LANES];
  logic [13:0]      loop_product_q [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= '0;
      loop_first <= '0;
      for (int l = 0; l < LANES; l++) begin
        loop_feed[l]      <= '0;
        loop_read[l]      <= '0;
        loop_store[l]     <= '0;
        loop_product_i[l] <= '0;
        loop_product_q[l] <= '0;
      end
    end else begin
      loop_valid <= product_valid;
      loop_first <= product_first;
      for (int l = 0; l < LANES; l++) begin
        loop_feed[l]      <= product_feed[4*l +: 4];
        loop_read[l]      <= product_first[l] ? '0 : input_hit[l];
        loop_store[l]     <= input_hit[l] & ~input_lower[l];
        loop_product_i[l] <= product_i[14*l +: 14];
        loop_product_q[l] <= product_q[14*l +: 14];
      end
    end
  end

  // ==========================================================================
  // Accumulate loop
  // ==========================================================================

  // Entry, read multiplexer, first-flag select, adder and write select close
  // in one cycle with no bypass, because consecutive weights may hit one feed.
  logic [17:0]      entry_i [FEEDS];
  logic [17:0]      entry_q [FEEDS];
  logic [17:0]      read_i  [LANES];
  logic [17:0]      read_q  [LANES];
  logic [17:0]      sum_i   [LANES];
  logic [17:0]      sum_q   [LANES];
  logic [17:0]      write_i [FEEDS];
  logic [17:0]      write_q [FEEDS];
  logic [FEEDS-1:0] entry_enable;

  // Read multiplexer with the first-flag select folded into its selects
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_i[l] = '0;
      read_q[l] = '0;
      for (int e = 0; e < FEEDS; e++) begin
        read_i[l] = read_i[l] | ({18{loop_read[l][e]}} & entry_i[e]);
        read_q[l] = read_q[l] | ({18{loop_read[l][e]}} & entry_q[e]);
      end
      sum_i[l] = read_i[l] + {{4{loop_product_i[l][13]}}, loop_product_i[l]};
      sum_q[l] = read_q[l] + {{4{loop_product_q[l][13]}}, loop_product_q[l]};
    end
  end

  // Write select
  always_comb begin
    entry_enable = '0;
    for (int e = 0; e < FEEDS; e++) begin
      write_i[e] = '0;
      write_q[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        write_i[e] = write_i[e] | ({18{loop_store[l][e]}} & sum_i[l]);
        write_q[e] = write_q[e] | ({18{loop_store[l][e]}} & sum_q[l]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      entry_enable = entry_enable | loop_store[l];
    end
  end

  // Entries
  logic [FEEDS-1:0] entry_clk;

  for (genvar e = 0; e < FEEDS; e++) begin : gen_entry
    tbf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [17:0] stored_i;
    logic [17:0] stored_q;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        stored_i <= '0;
        stored_q <= '0;
      end else begin
        stored_i <= write_i[e];
        stored_q <= write_q[e];
      end
    end

    assign entry_i[e] = stored_i;
    assign entry_q[e] = stored_q;
  end

  // ==========================================================================
  // Drain read port
  // ==========================================================================

  assign drain_i = entry_i[drain_feed];
  assign drain_q = entry_q[drain_feed];

  // ==========================================================================
  // Plan rule checks
  // ==========================================================================

  logic [FEEDS-1:0] started;
  logic [FEEDS-1:0] started_before;
  logic [FEEDS-1:0] first_hit;
  logic [LANES-1:0] lane_collides;
  logic [LANES-1:0] lane_overruns;
  logic [LANES-1:0] lane_unstarted;
  logic             collision_now;
  logic             overrun_now;
  logic             no_first_now;

  // Feeds with a stored first write earlier in this instant
  assign started_before = acc_first_cycle ? '0 : started;

  // A valid write that is not stored was lost to a lower lane
  always_comb begin
    first_hit = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_collides[l]  = loop_valid[l] & ~|loop_store[l];
      lane_overruns[l]  = drain_valid & loop_valid[l] & (loop_feed[l] > drain_feed);
      lane_unstarted[l] = ~loop_first[l] & |(loop_store[l] & ~started_before);
      if (loop_first[l]) begin
        first_hit = first_hit | loop_store[l];
      end
    end
  end

  assign collision_now = |lane_collides;
  assign overrun_now   = |lane_overruns;
  assign no_first_now  = |lane_unstarted | (acc_last_cycle & ~&(started_before | first_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= '0;
      collision <= 1'b0;
      overrun   <= 1'b0;
      no_first  <= 1'b0;
    end else begin
      started   <= started_before | first_hit;
      collision <= collision_now;
      overrun   <= overrun_now;
      no_first  <= no_first_now;
    end
  end

endmodule
