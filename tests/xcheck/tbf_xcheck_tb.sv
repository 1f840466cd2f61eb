// ============================================================================
// tbf_xcheck_tb.sv: four-state reset check of the netlist
// ============================================================================
`timescale 1ns/1ps

module tbf_xcheck_tb;

  localparam real CORE_PERIOD_NS   = 8.333;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real RESET_LOW_NS     = 100.0;
  localparam real CHECK_START_NS   = 40.0;
  localparam int  CORE_CYCLES      = 600;
  localparam int  FABRIC_CYCLES    = 250;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg          clk_core;
  reg          clk_fabric;
  reg          rst_core_n;
  reg          rst_fabric_n;
  reg  [95:0]  beam_tdata;
  reg          beam_tvalid;
  reg          beam_tlast;
  wire         beam_tready;
  wire [127:0] feed_tdata;
  wire         feed_tvalid;
  wire         feed_tlast;
  reg          feed_tready;
  reg          ahb_hsel;
  reg  [15:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [7:0]   scan_out;

  tbf dut (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .rst_core_n         (rst_core_n),
    .rst_fabric_n       (rst_fabric_n),
    .s_axis_beam_tdata  (beam_tdata),
    .s_axis_beam_tvalid (beam_tvalid),
    .s_axis_beam_tlast  (beam_tlast),
    .s_axis_beam_tready (beam_tready),
    .m_axis_feed_tdata  (feed_tdata),
    .m_axis_feed_tvalid (feed_tvalid),
    .m_axis_feed_tlast  (feed_tlast),
    .m_axis_feed_tready (feed_tready),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // Every flip-flop and SRAM word starts unknown, and both resets are held
  // for their minimum length only. Checks start once the core reset has
  // passed its synchronizer.
  reg checking;
  reg released;

  initial begin
    checking     = 1'b0;
    released     = 1'b0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #(CHECK_START_NS);
    checking     = 1'b1;
    #(RESET_LOW_NS - CHECK_START_NS);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    released     = 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Beam stream at full rate and a sink that stalls one cycle in five. The
  // sink is not ready during the reset, so that the output valid cannot be
  // cleared by the handshake alone.
  integer beat_count;
  integer sink_count;

  initial begin
    beam_tdata  = 96'd0;
    beam_tvalid = 1'b0;
    beam_tlast  = 1'b0;
    feed_tready = 1'b0;
    beat_count  = 0;
    sink_count  = 0;
  end

  always @(posedge clk_core) begin
    if (released) begin
      if (!beam_tvalid || beam_tready) begin
        beam_tvalid <= 1'b1;
        beam_tdata  <= {3{32'h0123_4567 ^ beat_count}};
        beam_tlast  <= (beat_count % 3) == 2;
        beat_count  <= beat_count + 1;
      end
      sink_count  <= sink_count + 1;
      feed_tready <= (sink_count % 5) != 4;
    end
  end

  // Bus: CTRL.RUN set once the fabric is out of reset, then reads of CONFIG
  task bus_transfer(input reg write, input reg [15:0] address, input reg [31:0] data);
    begin
      @(posedge clk_fabric);
      while (!ahb_hreadyout)
        @(posedge clk_fabric);
      ahb_hsel   <= 1'b1;
      ahb_haddr  <= address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= write;
      @(posedge clk_fabric);
      while (!ahb_hreadyout)
        @(posedge clk_fabric);
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hwdata <= data;
    end
  endtask

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'h0000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = 32'd0;
    wait (released);
    repeat (4) @(posedge clk_fabric);
    bus_transfer(1'b1, 16'h0000, 32'h0000_0001);
    repeat (20) begin
      bus_transfer(1'b0, 16'h0018, 32'd0);
      repeat (3) @(posedge clk_fabric);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer core_checked;
  integer fabric_checked;
  integer failures;

  initial begin
    core_checked   = 0;
    fabric_checked = 0;
    failures       = 0;
  end

  // Sampled at the falling edge, half a cycle clear of the rising edge
  always @(negedge clk_core) begin
    if (checking && core_checked < CORE_CYCLES) begin
      core_checked = core_checked + 1;
      if (^{beam_tready, feed_tvalid, feed_tlast} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XCHECK unknown at %0.1f ns, core cycle %0d: s_axis_beam_tready %b m_axis_feed_tvalid %b m_axis_feed_tlast %b",
                   $realtime, core_checked, beam_tready, feed_tvalid, feed_tlast);
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking && fabric_checked < FABRIC_CYCLES) begin
      fabric_checked = fabric_checked + 1;
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XCHECK unknown at %0.1f ns, fabric cycle %0d: ahb_hreadyout %b ahb_hresp %b",
                   $realtime, fabric_checked, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Activity seen, so that a stuck design cannot pass
  integer feed_beats;
  integer beam_beats;

  initial begin
    feed_beats = 0;
    beam_beats = 0;
  end

  always @(posedge clk_core) begin
    if (released && feed_tvalid === 1'b1 && feed_tready)
      feed_beats = feed_beats + 1;
    if (released && beam_tvalid && beam_tready === 1'b1)
      beam_beats = beam_beats + 1;
  end

  initial begin
    wait (checking);
    wait (core_checked >= CORE_CYCLES && fabric_checked >= FABRIC_CYCLES);
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d beam beats in, %0d feed beats out, %0d unknown",
             core_checked, fabric_checked, beam_beats, feed_beats, failures);
    if (failures == 0 && feed_beats > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
