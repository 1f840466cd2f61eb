// ============================================================================
// tbf_power_monitor.sv: feed power sums and gain loop
// ============================================================================

module tbf_power_monitor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             drain_valid,
  input  logic [3:0]       drain_feed,
  input  logic             power_valid,
  input  logic [3:0]       power_feed,
  input  logic [19:0]      power,
  input  logic             mon_enable,
  input  logic [4:0]       mon_shift,
  input  logic [30:0]      mon_target,
  input  logic             gain_write,
  input  logic [3:0]       gain_index,
  input  logic [11:0]      gain_data,
  output logic             apply,
  output logic             gain_busy,
  output logic [16*12-1:0] gains,
  output logic [3:0]       slot,
  output logic [10:0]      window,
  output logic [31:0]      instants,
  input  logic             power_bus_request,
  input  logic [7:0]       power_bus_address,
  output logic             power_bus_grant,
  output logic [31:0]      power_bus_rdata
);

  localparam logic [10:0] LAST_WINDOW = 11'd2047;
  localparam logic [11:0] UNITY_GAIN  = 12'd1024;

  // ==========================================================================
  // Output instant state
  // ==========================================================================

  logic        drain_start;
  logic        window_restart;
  logic        drain_enabled;
  logic [10:0] window_next;

  assign drain_start = drain_valid && drain_feed == 4'd0;
  assign window_next = window_restart ? 11'd0 : window + 11'd1;

  // Registers that reach the power-sum SRAM pins take the core reset
  // synchronously, since a clear-to-Q arc is not timed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instants       <= '0;
      window         <= '0;
      window_restart <= 1'b1;
      drain_enabled  <= 1'b0;
    end else if (drain_start) begin
      instants      <= instants + 32'd1;
      drain_enabled <= mon_enable;
      if (mon_enable) begin
        window         <= window_next;
        window_restart <= 1'b0;
      end else begin
        window_restart <= 1'b1;
      end
    end
  end

  // Applied set loads at feed 0 of every instant while disabled, else at W = 1,
  // and never while a window-end update is half written
  assign apply = drain_start && !gain_busy && (!mon_enable || window_next == 11'd1);

  // ==========================================================================
  // Feed tags
  // ==========================================================================

  // Powers reach the monitor some cycles after their drain reads, so the
  // state sampled at the drain of feed 0 is handed over when that feed's
  // power arrives. Feeds still in flight from the previous instant keep
  // their own tags.
  logic        sum_enabled;
  logic [10:0] sum_window;
  logic [3:0]  sum_slot;
  logic        tag_enabled;
  logic [10:0] tag_window;
  logic        tag_valid;
  logic        tag_first;
  logic        tag_last;

  assign tag_enabled = (power_feed == 4'd0) ? drain_enabled : sum_enabled;
  assign tag_window  = (power_feed == 4'd0) ? window : sum_window;
  assign tag_valid   = power_valid && tag_enabled;
  assign tag_first   = tag_window == 11'd0;
  assign tag_last    = tag_window == LAST_WINDOW;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_enabled <= 1'b0;
      sum_window  <= '0;
      sum_slot    <= '0;
    end else if (power_valid) begin
      if (power_feed == 4'd0) begin
        sum_enabled <= drain_enabled;
        sum_window  <= window;
      end
      if (tag_valid && tag_last && power_feed == 4'd15) begin
        sum_slot <= sum_slot + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Sum read-modify-write
  // ==========================================================================

  logic        monitor_read;
  logic [7:0]  monitor_address;
  logic        read_enable;
  logic [7:0]  read_address;
  // Bit 31 of a word is never used, as it is undefined until first written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  logic [7:0]  fetch_address;
  logic [19:0] fetch_power;

  logic        align_valid;
  logic        align_first;
  logic        align_last;
  logic [7:0]  align_address;
  logic [19:0] align_power;

  logic        write_enable;
  logic        write_last;
  logic [7:0]  write_address;
  logic [30:0] write_sum;
  logic [30:0] previous_sum;

  // The first instant of a window overwrites, so it needs no read
  assign monitor_read    = tag_valid && !tag_first;
  assign monitor_address = {sum_slot, power_feed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_last    <= 1'b0;
      fetch_address <= '0;
      fetch_power   <= '0;
      align_valid   <= 1'b0;
      align_first   <= 1'b0;
      align_last    <= 1'b0;
      align_address <= '0;
      align_power   <= '0;
    end else begin
      fetch_valid   <= tag_valid;
      fetch_first   <= tag_first;
      fetch_last    <= tag_last;
      fetch_address <= monitor_address;
      fetch_power   <= power;
      align_valid   <= fetch_valid;
      align_first   <= fetch_first;
      align_last    <= fetch_last;
      align_address <= fetch_address;
      align_power   <= fetch_power;
    end
  end

  assign previous_sum = align_first ? 31'd0 : sram_rdata[30:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_last    <= 1'b0;
      write_address <= '0;
      write_sum     <= '0;
    end else begin
      write_enable  <= align_valid;
      write_last    <= align_valid && align_last;
      write_address <= align_address;
      write_sum     <= previous_sum + {11'd0, align_power};
    end
  end

  // Visible slot advances once the last sum of the window is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (write_last && write_address[3:0] == 4'd15) begin
      slot <= slot + 4'd1;
    end
  end

  // ==========================================================================
  // Power-sum SRAM and bus port
  // ==========================================================================

  // A bus read waits in every cycle that brings a feed's power, read or not,
  // so that the grant does not wait for the window decode, and while port A
  // writes the same word, so that it returns the new sum a cycle later.
  assign power_bus_grant = power_bus_request
                        && !power_valid
                        && !(write_enable && write_address == power_bus_address);

  assign read_enable  = monitor_read || power_bus_grant;
  assign read_address = monitor_read ? monitor_address : power_bus_address;

  tbf_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_power_ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .wdata         ({1'b0, write_sum}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .rdata         (sram_rdata)
  );

  assign power_bus_rdata = {1'b0, sram_rdata[30:0]};

  // ==========================================================================
  // Gain update
  // ==========================================================================

  logic               error_valid;
  logic [3:0]         error_feed;
  logic signed [31:0] power_error;
  logic signed [31:0] error_shifted;
  logic               step_valid;
  logic [3:0]         step_feed;
  logic signed [12:0] step;
  logic [11:0]        gain_register [16];
  logic signed [13:0] gain_sum;
  logic [11:0]        gain_updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_feed  <= '0;
      power_error <= '0;
    end else begin
      error_valid <= write_last;
      error_feed  <= write_address[3:0];
      power_error <= signed'({1'b0, mon_target}) - signed'({1'b0, write_sum});
    end
  end

  // The step is clamped to 13 bits, which leaves every clamped gain unchanged
  assign error_shifted = power_error >>> mon_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_feed  <= '0;
      step       <= '0;
    end else begin
      step_valid <= error_valid;
      step_feed  <= error_feed;
      if (error_shifted > 32'sd4095) begin
        step <= 13'sd4095;
      end else if (error_shifted < -32'sd4096) begin
        step <= -13'sd4096;
      end else begin
        step <= error_shifted[12:0];
      end
    end
  end

  assign gain_sum = signed'({2'b00, gain_register[step_feed]}) + 14'(step);

  always_comb begin
    if (gain_sum < 14'sd0) begin
      gain_updated = 12'd0;
    end else if (gain_sum > 14'sd4095) begin
      gain_updated = 12'd4095;
    end else begin
      gain_updated = gain_sum[11:0];
    end
  end

  // ==========================================================================
  // Gain registers
  // ==========================================================================

  // A window-end update runs from the last instant's drain of feed 0 until
  // the gain of feed 15 is written. It is made in full even when ENABLE is
  // cleared meanwhile, and bus writes wait for it, so that no instant loads
  // part of an update and no bus write is overwritten.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_busy <= 1'b0;
    end else if (drain_start && mon_enable && window_next == LAST_WINDOW) begin
      gain_busy <= 1'b1;
    end else if (step_valid && step_feed == 4'd15) begin
      gain_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 16; f++) begin
        gain_register[f] <= UNITY_GAIN;
      end
    end else begin
      for (int f = 0; f < 16; f++) begin
        if (gain_write && !mon_enable && gain_index == 4'(f)) begin
          gain_register[f] <= gain_data;
        end else if (step_valid && step_feed == 4'(f)) begin
          gain_register[f] <= gain_updated;
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      gains[12*f +: 12] = gain_register[f];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  port_b_single_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(monitor_read && power_bus_grant)
  );

  apply_at_feed_zero : assert property (
    @(posedge clk) disable iff (!rst_n) !apply || (drain_valid && drain_feed == 4'd0)
  );

  bus_gain_clear_of_update : assert property (
    @(posedge clk) disable iff (!rst_n) !(gain_write && (gain_busy || step_valid))
  );

endmodule
