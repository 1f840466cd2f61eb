// ============================================================================
// tbf_beam_in.sv: beam stream receiver and double-buffered banks
// ============================================================================

module tbf_beam_in #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [95:0]         s_axis_beam_tdata,
  input  logic                s_axis_beam_tvalid,
  input  logic                s_axis_beam_tlast,
  output logic                s_axis_beam_tready,
  input  logic                swap,
  output logic                load_full,
  output logic [LANES*96-1:0] active_bank,
  output logic                framing_error
);

  localparam int COUNT_BITS = $clog2(LANES);

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [COUNT_BITS-1:0] beat_count;
  logic                  discarding;
  logic                  accept;
  logic                  final_beat;
  logic                  complete;
  logic                  early_last;
  logic                  missing_last;
  logic                  load_full_next;

  assign accept       = s_axis_beam_tvalid & s_axis_beam_tready;
  assign final_beat   = (beat_count == COUNT_BITS'(LANES - 1));
  assign complete     = accept & ~discarding & final_beat & s_axis_beam_tlast;
  assign early_last   = accept & ~discarding & ~final_beat & s_axis_beam_tlast;
  assign missing_last = accept & ~discarding & final_beat & ~s_axis_beam_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accept && (discarding || final_beat || s_axis_beam_tlast)) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // After a final beat without TLAST, beats are dropped up to the next TLAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (missing_last) begin
      discarding <= 1'b1;
    end else if (accept && s_axis_beam_tlast) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= early_last | missing_last;
    end
  end

  // ==========================================================================
  // Load side and handshake
  // ==========================================================================

  logic [95:0] load_bank [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        load_bank[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (accept && !discarding && beat_count == COUNT_BITS'(l)) begin
          load_bank[l] <= s_axis_beam_tdata;
        end
      end
    end
  end

  assign load_full_next = (load_full & ~swap) | complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_full          <= 1'b0;
      s_axis_beam_tready <= 1'b0;
    end else begin
      load_full          <= load_full_next;
      s_axis_beam_tready <= ~load_full_next;
    end
  end

  // ==========================================================================
  // Active banks
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= '0;
    end else if (swap) begin
      for (int l = 0; l < LANES; l++) begin
        active_bank[96*l +: 96] <= load_bank[l];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  swap_with_full_load : assert property (
    @(posedge clk) disable iff (!rst_n) !swap || load_full
  ) else $error("bank swap without a complete load side");

endmodule
