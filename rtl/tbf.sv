// ============================================================================
// tbf.sv: transmit beam synthesizer top level
// ============================================================================

module tbf #(
  parameter int LANES = 3
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  // The fabric reset pin also crosses into the core as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_fabric_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [95:0]  s_axis_beam_tdata,
  input  logic         s_axis_beam_tvalid,
  input  logic         s_axis_beam_tlast,
  output logic         s_axis_beam_tready,

  output logic [127:0] m_axis_feed_tdata,
  output logic         m_axis_feed_tvalid,
  output logic         m_axis_feed_tlast,
  input  logic         m_axis_feed_tready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // core_rst_n is an asynchronous clear for most registers and a synchronous
  // reset for those that drive SRAM pins, so the linter sees both uses
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic fabric_rst_n;

  // Both pins are sampled like data. Synchronous assertion keeps the SRAM
  // pins still around the core reset edge, and it keeps the write queue's
  // entries, which have no reset, clear of untimed changes at their inputs.
  tbf_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_pin (rst_core_n),
    .test_mode   (test_mode),
    .reset_n     (core_rst_n)
  );

  tbf_reset_sync u_fabric_reset_sync (
    .clk         (clk_fabric),
    .reset_n_pin (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_n     (fabric_rst_n)
  );

  // ==========================================================================
  // Beam input and sequencer
  // ==========================================================================

  logic                  swap;
  logic                  load_full;
  logic [LANES*96-1:0]   active_bank;
  logic                  framing_error;
  logic                  run;
  logic [3:0]            page;
  logic                  beat_sent;
  logic                  weight_read;
  logic [7:0]            weight_addr;
  logic                  acc_first_cycle;
  logic                  acc_last_cycle;
  logic                  drain_valid;
  logic [3:0]            drain_feed;

  tbf_beam_in #(
    .LANES (LANES)
  ) u_beam_in (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .s_axis_beam_tdata  (s_axis_beam_tdata),
    .s_axis_beam_tvalid (s_axis_beam_tvalid),
    .s_axis_beam_tlast  (s_axis_beam_tlast),
    .s_axis_beam_tready (s_axis_beam_tready),
    .swap               (swap),
    .load_full          (load_full),
    .active_bank        (active_bank),
    .framing_error      (framing_error)
  );

  tbf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .run             (run),
    .page            (page),
    .load_full       (load_full),
    .beat_sent       (beat_sent),
    .swap            (swap),
    .weight_read     (weight_read),
    .weight_addr     (weight_addr),
    .acc_first_cycle (acc_first_cycle),
    .acc_last_cycle  (acc_last_cycle),
    .drain_valid     (drain_valid),
    .drain_feed      (drain_feed)
  );

  // ==========================================================================
  // Lanes and accumulator file
  // ==========================================================================

  logic [LANES-1:0]      lane_bus_request;
  logic                  lane_bus_write;
  logic [7:0]            lane_bus_address;
  logic [31:0]           lane_bus_wdata;
  logic [LANES-1:0]      lane_bus_grant;
  logic [LANES*32-1:0]   lane_bus_rdata;
  logic [LANES-1:0]      product_valid;
  logic [LANES*4-1:0]    product_feed;
  logic [LANES-1:0]      product_first;
  logic [LANES*14-1:0]   product_i;
  logic [LANES*14-1:0]   product_q;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    tbf_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .bank          (active_bank[96*l +: 96]),
      .weight_read   (weight_read),
      .weight_addr   (weight_addr),
      .bus_request   (lane_bus_request[l]),
      .bus_write     (lane_bus_write),
      .bus_address   (lane_bus_address),
      .bus_wdata     (lane_bus_wdata),
      .bus_grant     (lane_bus_grant[l]),
      .bus_rdata     (lane_bus_rdata[32*l +: 32]),
      .product_valid (product_valid[l]),
      .product_feed  (product_feed[4*l +: 4]),
      .product_first (product_first[l]),
      .product_i     (product_i[14*l +: 14]),
      .product_q     (product_q[14*l +: 14])
    );
  end

  logic [17:0] drain_i;
  logic [17:0] drain_q;
  logic        collision;
  logic        overrun;
  logic        no_first;

  tbf_acc_file #(
    .LANES (LANES)
  ) u_acc_file (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .product_valid   (product_valid),
    .product_feed    (product_feed),
    .product_first   (product_first),
    .product_i       (product_i),
    .product_q       (product_q),
    .acc_first_cycle (acc_first_cycle),
    .acc_last_cycle  (acc_last_cycle),
    .drain_valid     (drain_valid),
    .drain_feed      (drain_feed),
    .drain_i         (drain_i),
    .drain_q         (drain_q),
    .collision       (collision),
    .overrun         (overrun),
    .no_first        (no_first)
  );

  // ==========================================================================
  // Feed path and output
  // ==========================================================================

  logic              apply;
  logic [16*12-1:0]  gains;
  logic              table_bus_request;
  logic              table_bus_write;
  logic [9:0]        table_bus_address;
  logic [31:0]       table_bus_wdata;
  logic              table_bus_grant;
  logic [31:0]       table_bus_rdata;
  logic              power_valid;
  logic [3:0]        power_feed;
  logic [19:0]       power;
  logic              beat_valid;
  logic [111:0]      beat_data;
  logic              beat_last;

  tbf_feed_path u_feed_path (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .drain_valid        (drain_valid),
    .drain_feed         (drain_feed),
    .drain_i            (drain_i),
    .drain_q            (drain_q),
    .apply              (apply),
    .gains              (gains),
    .table_bus_request  (table_bus_request),
    .table_bus_write    (table_bus_write),
    .table_bus_address  (table_bus_address),
    .table_bus_wdata    (table_bus_wdata),
    .table_bus_grant    (table_bus_grant),
    .table_bus_rdata    (table_bus_rdata),
    .power_valid        (power_valid),
    .power_feed         (power_feed),
    .power              (power),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last)
  );

  tbf_feed_out u_feed_out (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .m_axis_feed_tdata  (m_axis_feed_tdata),
    .m_axis_feed_tvalid (m_axis_feed_tvalid),
    .m_axis_feed_tlast  (m_axis_feed_tlast),
    .m_axis_feed_tready (m_axis_feed_tready),
    .beat_sent          (beat_sent)
  );

  // ==========================================================================
  // Power monitor
  // ==========================================================================

  logic         mon_enable;
  logic [4:0]   mon_shift;
  logic [30:0]  mon_target;
  logic         gain_write;
  logic [3:0]   gain_index;
  logic [11:0]  gain_data;
  logic         gain_busy;
  logic [3:0]   slot;
  logic [10:0]  window;
  logic [31:0]  instants;
  logic         power_bus_request;
  logic [7:0]   power_bus_address;
  logic         power_bus_grant;
  logic [31:0]  power_bus_rdata;

  tbf_power_monitor u_power_monitor (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .drain_valid       (drain_valid),
    .drain_feed        (drain_feed),
    .power_valid       (power_valid),
    .power_feed        (power_feed),
    .power             (power),
    .mon_enable        (mon_enable),
    .mon_shift         (mon_shift),
    .mon_target        (mon_target),
    .gain_write        (gain_write),
    .gain_index        (gain_index),
    .gain_data         (gain_data),
    .apply             (apply),
    .gain_busy         (gain_busy),
    .gains             (gains),
    .slot              (slot),
    .window            (window),
    .instants          (instants),
    .power_bus_request (power_bus_request),
    .power_bus_address (power_bus_address),
    .power_bus_grant   (power_bus_grant),
    .power_bus_rdata   (power_bus_rdata)
  );

  // ==========================================================================
  // Registers and bus interface
  // ==========================================================================

  logic [4*46-1:0]  queue_entries;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             read_request;
  logic [13:0]      read_address;
  logic             read_ack;
  logic [31:0]      read_data;

  tbf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .fabric_reset_pin_n (rst_fabric_n),
    .queue_entries      (queue_entries),
    .write_pointer      (write_pointer),
    .read_pointer       (read_pointer),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .run                (run),
    .page               (page),
    .collision          (collision),
    .overrun            (overrun),
    .no_first           (no_first),
    .framing_error      (framing_error),
    .mon_enable         (mon_enable),
    .mon_shift          (mon_shift),
    .mon_target         (mon_target),
    .slot               (slot),
    .window             (window),
    .instants           (instants),
    .gain_write         (gain_write),
    .gain_index         (gain_index),
    .gain_data          (gain_data),
    .gain_busy          (gain_busy),
    .gains              (gains),
    .lane_bus_request   (lane_bus_request),
    .lane_bus_write     (lane_bus_write),
    .lane_bus_address   (lane_bus_address),
    .lane_bus_wdata     (lane_bus_wdata),
    .lane_bus_grant     (lane_bus_grant),
    .lane_bus_rdata     (lane_bus_rdata),
    .table_bus_request  (table_bus_request),
    .table_bus_write    (table_bus_write),
    .table_bus_address  (table_bus_address),
    .table_bus_wdata    (table_bus_wdata),
    .table_bus_grant    (table_bus_grant),
    .table_bus_rdata    (table_bus_rdata),
    .power_bus_request  (power_bus_request),
    .power_bus_address  (power_bus_address),
    .power_bus_grant    (power_bus_grant),
    .power_bus_rdata    (power_bus_rdata)
  );

  tbf_ahb u_ahb (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .core_reset_pin_n (rst_core_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .queue_entries    (queue_entries),
    .write_pointer    (write_pointer),
    .read_pointer     (read_pointer),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_ack         (read_ack),
    .read_data        (read_data)
  );

endmodule
