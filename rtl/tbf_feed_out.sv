// ============================================================================
// tbf_feed_out.sv: feed output buffer and stream transmitter
// ============================================================================

module tbf_feed_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [111:0] beat_data,
  input  logic         beat_last,
  output logic [127:0] m_axis_feed_tdata,
  output logic         m_axis_feed_tvalid,
  output logic         m_axis_feed_tlast,
  input  logic         m_axis_feed_tready,
  output logic         beat_sent
);

  // Twelve beats in all: the output register and eleven queued behind it
  localparam int QUEUE_BEATS = 11;
  localparam int INDEX_BITS  = $clog2(QUEUE_BEATS);

  // ==========================================================================
  // Queue behind the output register
  // ==========================================================================

  logic [112:0]          queue      [QUEUE_BEATS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   queued;
  logic                  queue_empty;
  logic                  head_free;
  logic                  push;
  logic                  pop;
  logic [111:0]          head_data;
  logic                  head_last;

  assign queue_empty = (queued == '0);
  assign head_free   = ~m_axis_feed_tvalid | m_axis_feed_tready;
  assign pop         = head_free & ~queue_empty;
  assign push        = beat_valid & ~(head_free & queue_empty);

  // Every beat is written at the write index, so the storage enables do not
  // wait for tready. A beat that bypasses the queue is not counted and its
  // copy is overwritten by the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < QUEUE_BEATS; b++) begin
        queue[b] <= '0;
      end
    end else if (beat_valid) begin
      queue[write_index] <= {beat_last, beat_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= (write_index == INDEX_BITS'(QUEUE_BEATS - 1)) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= (read_index == INDEX_BITS'(QUEUE_BEATS - 1)) ? '0 : read_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else if (push && !pop) begin
      queued <= queued + 1'b1;
    end else if (pop && !push) begin
      queued <= queued - 1'b1;
    end
  end

  assign {head_last, head_data} = queue[read_index];

  // ==========================================================================
  // Output register
  // ==========================================================================

  // A beat goes straight to the output register when nothing is queued.
  logic [111:0] output_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_feed_tvalid <= 1'b0;
      m_axis_feed_tlast  <= 1'b0;
      output_data        <= '0;
    end else if (pop) begin
      m_axis_feed_tvalid <= 1'b1;
      m_axis_feed_tlast  <= head_last;
      output_data        <= head_data;
    end else if (head_free && beat_valid) begin
      m_axis_feed_tvalid <= 1'b1;
      m_axis_feed_tlast  <= beat_last;
      output_data        <= beat_data;
    end else if (head_free) begin
      m_axis_feed_tvalid <= 1'b0;
    end
  end

  // 14-bit I and Q, each sign-extended to 16 bits
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      m_axis_feed_tdata[32*f +: 16]      = {{2{output_data[28*f + 13]}}, output_data[28*f +: 14]};
      m_axis_feed_tdata[32*f + 16 +: 16] = {{2{output_data[28*f + 27]}}, output_data[28*f + 14 +: 14]};
    end
  end

  assign beat_sent = m_axis_feed_tvalid & m_axis_feed_tready;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) !push || pop || queued < (INDEX_BITS+1)'(QUEUE_BEATS)
  ) else $error("feed output buffer overflow");

endmodule
