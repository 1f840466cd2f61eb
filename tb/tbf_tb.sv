// ============================================================================
// tbf_tb.sv: self-checking top-level testbench of tbf
// ============================================================================
timeunit 1ns;
timeprecision 1ps;

import tbf_model_pkg::*;

// ============================================================================
// Port signals
// ============================================================================

interface tbf_tb_if;
  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;

  logic [95:0]  beam_tdata;
  logic         beam_tvalid;
  logic         beam_tlast;
  logic         beam_tready;

  logic [127:0] feed_tdata;
  logic         feed_tvalid;
  logic         feed_tlast;
  logic         feed_tready;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
endinterface

// ============================================================================
// Stimulus, checkers and tests
// ============================================================================

// Kept in a class so that each task is compiled once and not inlined at
// every call
class tbf_bench;

  // ==========================================================================
  // Run control and random numbers
  // ==========================================================================

  localparam real RESET_LOW_NS     = 100.0;
  localparam int  MAX_REPORTS      = 30;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  real         fabric_phase_ns;
  int          errors;
  longint      checks;
  tbf_model    model;
  virtual tbf_tb_if port;

  // Input levels, applied by the top level at each clock edge
  bit [95:0]   drive_beam_tdata;
  bit          drive_beam_tvalid;
  bit          drive_beam_tlast;
  bit          drive_feed_tready;
  bit          drive_ahb_hsel;
  bit [15:0]   drive_ahb_haddr;
  bit [1:0]    drive_ahb_htrans;
  bit          drive_ahb_hwrite;
  bit [2:0]    drive_ahb_hsize;
  bit [31:0]   drive_ahb_hwdata;

  // Reset pin levels, applied by the top level at once
  bit          rst_core_n_level;
  bit          rst_fabric_n_level;
  event        pin_change;

  function void set_core_pin(bit value);
    rst_core_n_level = value;
    -> pin_change;
  endfunction

  function void set_fabric_pin(bit value);
    rst_fabric_n_level = value;
    -> pin_change;
  endfunction

  function new(virtual tbf_tb_if port);
    this.port = port;
    clear_state();
  endfunction

  bit [63:0]   main_random_state;
  bit [63:0]   core_random_state;

  function bit [63:0] mix(bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int unsigned random32();
    main_random_state = mix(main_random_state);
    return main_random_state[31:0] ^ main_random_state[63:32];
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function int core_random_percent();
    core_random_state = mix(core_random_state);
    return int'((core_random_state[31:0] ^ core_random_state[63:32]) % 100);
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH [%s] t=%0t ns: %s", test_name, $realtime, text);
  endfunction

  function void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  // ==========================================================================
  // Core clock domain: beam source, feed sink, monitors
  // ==========================================================================

  typedef struct {
    bit [95:0] data;
    bit        last;
    int        gap;
    int        index;
  } source_beat_t;

  source_beat_t source_queue [$];
  bit          source_active;
  int          source_wait;
  int          sink_ready_percent;
  int          sink_hold;

  // Feed sink patterns. The budget is the specification's limit on low
  // m_axis_feed_tready cycles in any window of consecutive core cycles.
  localparam int SINK_PERCENT  = 0;
  localparam int SINK_BUDGET   = 1;
  localparam int SINK_PERIODIC = 2;
  localparam int BUDGET_LOW    = 8;
  localparam int BUDGET_WINDOW = 20;

  int          sink_mode;
  bit          sink_limited;
  int          sink_low_cycles;
  int          sink_period;
  int          sink_phase;
  int          sink_run_left;
  int          sink_run_pending;
  bit [BUDGET_WINDOW-1:0] sink_history;
  bit [BUDGET_WINDOW-1:0] port_low_history;
  bit          budget_watch;
  int          budget_lows_max;
  int          budget_run;
  int          budget_full_runs;
  longint      budget_low_cycles;
  longint      budget_cycles;
  longint      waited_starts;

  longint      core_cycle;
  real         core_edge_time;
  tbf_instant  loaded [$];
  tbf_instant  flight [$];
  int          output_beat;
  longint      output_instants;
  longint      output_beats;
  longint      latency_min;
  longint      latency_max;
  longint      unexpected_beats;
  longint      starts;
  longint      starts_since_reset;
  longint      last_start_cycle;
  longint      completion_cycle;
  bit          beam_ready_seen;
  longint      instant_end_cycle [$];

  bit          feed_stalled;
  bit [127:0]  feed_stalled_data;
  bit          feed_stalled_last;
  tbf_instant  last_output_instant;

  int          core_low_edges;
  int          core_release_edges;
  bit          core_resetting;
  bit          core_reset_acted;
  bit          feed_data_cleared;
  int          core_resets;
  bit          ready_after_reset_pending;
  int          ready_after_reset_wait;
  int          presented_index;
  int          accepted_index;
  longint      accepted_cycle;
  int          resets_at_accept;
  int          resumed_index;
  int          resumed_at [4];
  bit          edge_recording;
  real         edge_times [$];

  function void core_edge();
    bit          accepted;
    bit          sent;
    tbf_instant  instant;
    core_cycle++;
    core_edge_time = $realtime;
    if (edge_recording)
      edge_times.push_back($realtime);

    // Core reset window
    if (!port.rst_core_n) begin
      if (!core_resetting) begin
        core_resetting = 1;
        core_low_edges = 0;
      end
      core_low_edges++;
      core_release_edges = 0;

      // The core enters reset at the second edge after the pin falls. One
      // more edge is allowed because a pin change in the same time step as
      // an edge may be sampled on either side of it.
      if (core_low_edges >= 4) begin
        core_reset_acted = 1;
        feed_data_cleared = 1;
        check(port.beam_tready == 1'b0, "s_axis_beam_tready high while the core is in reset");
        check(port.feed_tvalid == 1'b0, "m_axis_feed_tvalid high while the core is in reset");
      end
    end else if (core_resetting) begin
      core_release_edges++;
      check(port.beam_tready == 1'b0, "s_axis_beam_tready high before the core reset ends");
      check(port.feed_tvalid == 1'b0, "m_axis_feed_tvalid high before the core reset ends");
      if (core_release_edges == 1)
        flush_core();
      if (core_release_edges == 2) begin
        core_resetting = 0;
        core_resets++;
        ready_after_reset_pending = 1;
        ready_after_reset_wait = 0;
      end
    end

    // Beam input after a reset: tready must rise while the load side is empty
    if (ready_after_reset_pending && !core_resetting) begin
      ready_after_reset_wait++;
      if (port.beam_tready) begin
        ready_after_reset_pending = 0;
        checks++;
      end else if (ready_after_reset_wait > 4) begin
        ready_after_reset_pending = 0;
        fail("s_axis_beam_tready not high within 3 cycles after the core reset ends");
      end
    end

    // Beam handshake
    accepted = core_reset_acted && port.beam_tvalid && port.beam_tready;
    if (port.rst_core_n && !core_resetting) begin
      if (core_cycle == completion_cycle + 1)
        check(port.beam_tready == 1'b0, "s_axis_beam_tready not low in the cycle after the load side completes");
      if (port.beam_tready && !beam_ready_seen && loaded.size() > 0)
        start_seen();
    end
    beam_ready_seen = port.beam_tready;
    if (accepted) begin
      instant = model.beam_accept(port.beam_tdata, port.beam_tlast);
      if (instant != null) begin
        if (loaded.size() > 0)
          fail("a second instant completed while the load side was full");
        loaded.push_back(instant);
        completion_cycle = core_cycle;
      end
      source_active = 0;
      accepted_index = presented_index;
      accepted_cycle = core_cycle;
      if (core_resets != resets_at_accept) begin
        resets_at_accept = core_resets;
        resumed_index = accepted_index;
        resumed_at[accepted_index]++;
      end
    end

    // Feed output after a core reset: tdata and tlast are 0 until the
    // first beat is loaded
    if (feed_data_cleared) begin
      if (port.feed_tvalid)
        feed_data_cleared = 0;
      else
        check(port.feed_tdata == '0 && port.feed_tlast == 1'b0,
              $sformatf("m_axis_feed_tdata %h tlast %0d after a core reset, expected 0", port.feed_tdata,
                        port.feed_tlast));
    end

    // Feed output, ignored until the first core reset has acted because the
    // output register starts undefined
    sent = core_reset_acted && port.feed_tvalid && port.feed_tready;
    if (feed_stalled && port.rst_core_n && !core_resetting) begin
      check(port.feed_tvalid == 1'b1, "m_axis_feed_tvalid dropped while stalled");
      check(port.feed_tdata == feed_stalled_data && port.feed_tlast == feed_stalled_last,
            $sformatf("m_axis_feed_tdata changed while stalled: %h to %h", feed_stalled_data, port.feed_tdata));
    end
    feed_stalled = core_reset_acted && port.feed_tvalid && !port.feed_tready;
    feed_stalled_data = port.feed_tdata;
    feed_stalled_last = port.feed_tlast;
    if (sent)
      check_output_beat();

    // Drive the beam source
    if (!source_active && source_queue.size() > 0) begin
      if (source_wait < 0)
        source_wait = source_queue[0].gap;
      if (source_wait > 0) begin
        source_wait--;
      end else begin
        drive_beam_tdata = source_queue[0].data;
        drive_beam_tlast = source_queue[0].last;
        presented_index = source_queue[0].index;
        source_queue.pop_front();
        source_active = 1;
        source_wait = -1;
      end
    end
    drive_beam_tvalid = source_active;

    // Low tready cycles in the last window, as the block sampled them
    port_low_history = {port_low_history[BUDGET_WINDOW-2:0], !port.feed_tready};
    if (budget_watch) begin
      int lows;
      lows = $countones(port_low_history);
      budget_cycles++;
      if (lows > budget_lows_max)
        budget_lows_max = lows;
      if (lows > BUDGET_LOW)
        fail($sformatf("sink broke its own budget: %0d low cycles in %0d", lows, BUDGET_WINDOW));
      if (!port.feed_tready) begin
        budget_low_cycles++;
        budget_run++;
      end else begin
        if (budget_run == BUDGET_LOW)
          budget_full_runs++;
        budget_run = 0;
      end
    end

    // Drive the feed sink
    drive_feed_tready = next_sink_ready();

    // Keep the source busy while streaming
    if (streaming && source_queue.size() < 6)
      queue_instant(stream_gap_max > 0 ? random_range(0, stream_gap_max) : 0, stream_scale);
  endfunction

  function bit next_sink_ready();
    bit low;
    low = !drive_feed_tready;
    if (sink_mode == SINK_PERCENT) begin
      if (sink_hold > 0) begin
        sink_hold--;
      end else if (sink_ready_percent >= 100) begin
        low = 0;
      end else begin
        low = core_random_percent() >= sink_ready_percent;
        if (core_random_percent() < 3)
          sink_hold = core_random_percent() % 12;
      end
    end else if (sink_mode == SINK_BUDGET) begin
      // Runs of 1 to 8 low cycles, a run waiting until it fits whole
      if (sink_run_left == 0 && sink_run_pending == 0 && core_random_percent() < 9)
        sink_run_pending = core_random_percent() < 40 ? BUDGET_LOW : 1 + core_random_percent() % (BUDGET_LOW - 1);
      if (sink_run_pending > 0 && run_fits(sink_run_pending)) begin
        sink_run_left = sink_run_pending;
        sink_run_pending = 0;
      end
      low = sink_run_left > 0;
      if (sink_run_left > 0)
        sink_run_left--;
    end else begin
      low = sink_phase < sink_low_cycles;
      sink_phase = (sink_phase + 1) % sink_period;
    end

    // Budget limiter
    if (low && sink_limited && $countones(sink_history[BUDGET_WINDOW-2:0]) >= BUDGET_LOW) begin
      low = 0;
      sink_run_left = 0;
    end
    sink_history = {sink_history[BUDGET_WINDOW-2:0], low};
    return !low;
  endfunction

  // A run of length low cycles starting now stays within the budget
  function bit run_fits(int length);
    for (int step = 0; step < length; step++) begin
      bit [BUDGET_WINDOW-1:0] older;
      older = sink_history << step;
      if ($countones(older[BUDGET_WINDOW-2:0]) + step + 1 > BUDGET_LOW)
        return 0;
    end
    return 1;
  endfunction

  // Instant start seen on s_axis_beam_tready
  function void start_seen();
    tbf_instant instant;
    longint start_cycle;
    int spacing;
    instant = loaded.pop_front();
    start_cycle = core_cycle - 1;
    spacing = 0;
    if (starts_since_reset > 0) begin
      check(start_cycle - last_start_cycle >= 20,
            $sformatf("instants started %0d cycles apart", start_cycle - last_start_cycle));
      if (start_cycle - last_start_cycle > 20)
        waited_starts++;
      if (model.draining != null)
        spacing = int'(start_cycle - last_start_cycle);
    end
    instant.start_cycle = start_cycle;
    instant.has_alternate_drain = page_uncertain && page_before != model.page;
    if (instant.has_alternate_drain)
      model.plan_entries(instant, page_before, instant.alternate_i, instant.alternate_q);
    model.start_instant(instant, spacing);
    flight.push_back(instant);
    start_history.push_back(start_cycle);
    last_start_cycle = start_cycle;
    starts++;
    starts_since_reset++;
  endfunction

  function void check_output_beat();
    tbf_instant instant;
    bit [127:0] expected;
    output_beats++;
    if (flight.size() == 0) begin
      if (loaded.size() > 0) begin
        fail("output beat of an instant whose start was not seen on s_axis_beam_tready");
        start_seen();
      end else begin
        unexpected_beats++;
        fail($sformatf("unexpected output beat %h", port.feed_tdata));
        return;
      end
    end
    instant = flight[0];
    received_beats[output_beat] = port.feed_tdata;
    if (output_beat == 0) begin
      compute_instant(instant);
      latency_min = core_cycle - instant.start_cycle < latency_min ? core_cycle - instant.start_cycle : latency_min;
      latency_max = core_cycle - instant.start_cycle > latency_max ? core_cycle - instant.start_cycle : latency_max;
    end
    expected = model.output_beat(instant, output_beat);
    if (port.feed_tdata !== expected && (instant.has_alternate_drain || instant.alternate_gain.size() > 0)) begin
      choose_alternate(instant, output_beat);
      expected = model.output_beat(instant, output_beat);
    end
    checks++;
    if (port.feed_tdata !== expected || port.feed_tlast !== (output_beat == 3)) begin
      if (instant.update_unsure)
        update_mismatches++;
      fail($sformatf("instant %0d beat %0d: expected %h last %0d, got %h last %0d",
                     instant.number, output_beat, expected, output_beat == 3, port.feed_tdata, port.feed_tlast));
      for (int lane = 0; lane < 4; lane++) begin
        int feed;
        feed = 4 * output_beat + lane;
        if (port.feed_tdata[32 * lane +: 32] !== expected[32 * lane +: 32] && errors <= MAX_REPORTS)
          $display("  feed %0d: expected I %0d Q %0d, got I %0d Q %0d (drained %0d %0d, gain %0d, power %0d)",
                   feed, instant.out_i[feed], instant.out_q[feed],
                   $signed(port.feed_tdata[32 * lane +: 16]), $signed(port.feed_tdata[32 * lane + 16 +: 16]),
                   instant.drain_i[feed], instant.drain_q[feed], instant.gain[feed], instant.power[feed]);
      end
    end
    output_beat++;
    if (output_beat == 4) begin
      if (instant.update_unsure && instant.gain_outcome > 0)
        update_new_sets++;
      if (prefix_active)
        follow_prefix(instant);
      output_beat = 0;
      output_instants++;
      instant_end_cycle.push_back(core_cycle);
      last_output_instant = instant;
      flight.pop_front();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bus writes whose performing cycle is not seen at the ports
  // --------------------------------------------------------------------------

  // A CTRL.PAGE write is pushed at one time and known performed once a later
  // read completes. An instant started in between may use either page.
  bit          page_uncertain;
  int          page_before;

  // GAIN writes likewise: drains that start before the first push use the
  // old set, drains after the read's completion the new one, and drains in
  // between the set after any number of the writes, taken in order
  bit          gain_bracket;
  longint      gain_push_cycle;
  longint      gain_settle_cycle;
  int          gain_before [2][FEEDS];

  bit [127:0]  received_beats [4];
  int          page_alternates_offered;
  int          page_alternates_taken;
  int          gain_alternates_offered;
  int          gain_alternates_taken;

  // GAIN burst after a window end: an instant may use the set after any
  // number of the writes, never fewer than an earlier instant used, and the
  // whole burst once a read has completed behind it
  bit          prefix_active;
  gain_set_t   prefix_sets [$];
  int          prefix_floor;
  longint      prefix_settle_cycle;
  int          update_instants;
  int          update_new_sets;
  int          update_mismatches;

  function void compute_instant(tbf_instant instant);
    longint drain_cycle;
    int latest [FEEDS];
    bit old_set;
    bit in_burst;
    drain_cycle = instant.start_cycle + 22;
    old_set = gain_bracket && drain_cycle < gain_push_cycle;
    if (old_set) begin
      latest = model.gain_register;
      model.gain_register = gain_before[0];
      model.compute_outputs(instant);
      model.gain_register = latest;
    end else begin
      model.compute_outputs(instant);
    end
    instant.alternate_gain.delete();
    instant.alternate_tag.delete();
    if (gain_bracket && !old_set && (gain_settle_cycle < 0 || drain_cycle <= gain_settle_cycle)) begin
      instant.alternate_gain.push_back(gain_before[0]);
      instant.alternate_gain.push_back(gain_before[1]);
      instant.alternate_tag = '{-1, -1};
    end

    // Within a window's update the previous set is primary, and the whole
    // new set, with any GAIN writes that waited for it, is the alternate
    in_burst = prefix_active && (prefix_settle_cycle < 0 || drain_cycle <= prefix_settle_cycle);
    if (instant.update_unsure)
      update_instants++;
    if (in_burst && (instant.gains_loaded || instant.update_unsure)) begin
      for (int count = prefix_floor; count < prefix_sets.size(); count++) begin
        instant.alternate_gain.push_back(prefix_sets[count]);
        instant.alternate_tag.push_back(count);
      end
    end
    if (instant.update_unsure) begin
      instant.alternate_gain.push_back(model.gain_register);
      instant.alternate_tag.push_back(prefix_sets.size());
    end
    instant.gain_outcome = 0;
    instant.primary_i = instant.drain_i;
    instant.primary_q = instant.drain_q;
    instant.primary_gain = instant.gain;
    if (instant.has_alternate_drain)
      page_alternates_offered++;
    if (instant.alternate_gain.size() > 0)
      gain_alternates_offered++;
  endfunction

  // The set that a finished instant used bounds the sets of later ones
  function void follow_prefix(tbf_instant instant);
    int count;
    if (instant.gain_outcome > 0) begin
      count = instant.alternate_tag[instant.gain_outcome - 1];
    end else if (instant.gains_loaded) begin
      count = prefix_sets.size();
    end else begin
      return;
    end
    if (count > prefix_floor)
      prefix_floor = count;
  endfunction

  // Takes the first outcome that matches every beat received so far
  function void choose_alternate(tbf_instant instant, int beat);
    for (int drain = 0; drain < 2; drain++)
      for (int gain = 0; gain <= instant.alternate_gain.size(); gain++) begin
        bit matched;
        if ((drain == 0 && gain == 0) || (drain == 1 && !instant.has_alternate_drain))
          continue;
        set_outcome(instant, drain, gain);
        matched = 1;
        for (int earlier = 0; earlier <= beat; earlier++)
          if (received_beats[earlier] !== model.output_beat(instant, earlier))
            matched = 0;
        if (matched) begin
          if (drain == 1)
            page_alternates_taken++;
          if (gain > 0)
            gain_alternates_taken++;
          return;
        end
      end

    // With no outcome left, the caller reports this beat and earlier beats
    // that fitted another outcome are reported here
    set_outcome(instant, 0, 0);
    for (int earlier = 0; earlier < beat; earlier++)
      check(received_beats[earlier] === model.output_beat(instant, earlier),
            $sformatf("instant %0d beats 0 to %0d fit no single page and gain set", instant.number, beat));
  endfunction

  // Drain 1 is the earlier page. Gain k is alternate set k, for a burst of
  // two the set before it and the set after its first write.
  function void set_outcome(tbf_instant instant, int drain, int gain);
    if (drain == 1) begin
      instant.drain_i = instant.alternate_i;
      instant.drain_q = instant.alternate_q;
    end else begin
      instant.drain_i = instant.primary_i;
      instant.drain_q = instant.primary_q;
    end
    if (gain > 0)
      instant.gain = instant.alternate_gain[gain - 1];
    else
      instant.gain = instant.primary_gain;
    instant.gain_outcome = gain;
    model.feed_outputs(instant);
  endfunction

  // Core reset: load side, pipelines, output buffer and registers are cleared
  function void flush_core();
    model.finish_drain();
    model.core_reset();
    loaded.delete();
    flight.delete();
    output_beat = 0;
    feed_stalled = 0;
    beam_ready_seen = 0;
    completion_cycle = -10;
    starts_since_reset = 0;
  endfunction

  // ==========================================================================
  // Fabric clock domain: AHB-Lite manager
  // ==========================================================================

  localparam int XFER_QUEUED  = 0;
  localparam int XFER_ADDRESS = 1;
  localparam int XFER_DATA    = 2;
  localparam int XFER_DONE    = 3;
  localparam int XFER_ABORTED = 4;

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    int        state;
    bit        response;
    bit [31:0] rdata;
    int        wait_states;
    longint    done_fabric_cycle;
    longint    done_starts;
    real       address_time;
    real       done_time;
  } transfer_t;

  transfer_t   transfers [$];
  int          bus_pending [$];
  int          address_phase;
  int          data_phase;
  longint      fabric_cycle;
  int          fabric_release_edges;
  bit          fabric_ready;
  bit          previous_error_cycle;
  longint      writes_done;
  int          fabric_reset_edges;

  function void fabric_edge();
    fabric_cycle++;
    if (!port.rst_fabric_n) begin
      fabric_reset_edges++;

      // The fabric enters reset two or three edges after the pin falls and
      // may take the address phase sampled at this edge, so its data phase
      // gets the right data before the transfer is given up
      if (fabric_reset_edges == 1 && address_phase >= 0 && port.ahb_hreadyout)
        drive_ahb_hwdata = transfers[address_phase].wdata;
      if (fabric_reset_edges == 1)
        while (bus_pending.size() > 0)
          transfers[bus_pending.pop_front()].state = XFER_ABORTED;
      if (address_phase >= 0)
        transfers[address_phase].state = XFER_ABORTED;
      if (data_phase >= 0)
        transfers[data_phase].state = XFER_ABORTED;
      address_phase = -1;
      data_phase = -1;
      fabric_ready = 0;
      fabric_release_edges = 0;
      previous_error_cycle = 0;

      // In reset from the third edge, seen at the fourth, and one edge more
      // for a pin change in the same time step as an edge
      if (fabric_reset_edges >= 5)
        check(port.ahb_hreadyout == 1'b1 && port.ahb_hresp == 1'b0, "HREADYOUT low or HRESP ERROR during the fabric reset");
      drive_address();
    end else if (!fabric_ready) begin
      fabric_reset_edges = 0;
      fabric_release_edges++;
      check(port.ahb_hreadyout == 1'b1 && port.ahb_hresp == 1'b0, "HREADYOUT low or HRESP ERROR while the fabric is released");
      if (fabric_release_edges >= 2) begin
        fabric_ready = 1;
        next_address();
      end
    end else if (port.ahb_hreadyout) begin
      if (data_phase >= 0) begin
        transfers[data_phase].state = XFER_DONE;
        transfers[data_phase].response = port.ahb_hresp;
        transfers[data_phase].rdata = port.ahb_hrdata;
        transfers[data_phase].done_fabric_cycle = fabric_cycle;
        transfers[data_phase].done_time = $realtime;
        transfers[data_phase].done_starts = starts_since_reset;
        if (port.ahb_hresp)
          check(previous_error_cycle, "ERROR response without its first cycle (HREADYOUT low, HRESP high)");
        if (!port.ahb_hresp && transfers[data_phase].write && transfers[data_phase].trans[1] &&
            transfers[data_phase].select)
          writes_done++;
      end
      data_phase = address_phase;
      if (data_phase >= 0) begin
        transfers[data_phase].state = XFER_DATA;
        transfers[data_phase].address_time = $realtime;
        drive_ahb_hwdata = transfers[data_phase].wdata;
      end
      next_address();
      previous_error_cycle = 0;
    end else begin
      if (data_phase >= 0)
        transfers[data_phase].wait_states++;
      previous_error_cycle = port.ahb_hresp;
    end
  endfunction

  function void next_address();
    address_phase = -1;
    if (bus_pending.size() > 0) begin
      address_phase = bus_pending.pop_front();
      transfers[address_phase].state = XFER_ADDRESS;
    end
    drive_address();
  endfunction

  function void drive_address();
    if (address_phase >= 0) begin
      drive_ahb_hsel = transfers[address_phase].select;
      drive_ahb_htrans = transfers[address_phase].trans;
      drive_ahb_haddr = transfers[address_phase].address;
      drive_ahb_hwrite = transfers[address_phase].write;
      drive_ahb_hsize = transfers[address_phase].size;
    end else begin
      drive_ahb_hsel = 1'b0;
      drive_ahb_htrans = HTRANS_IDLE;
      drive_ahb_haddr = '0;
      drive_ahb_hwrite = 1'b0;
      drive_ahb_hsize = 3'b010;
    end
  endfunction

  function int bus_push(bit write, bit [15:0] address, bit [31:0] data,
                        bit [2:0] size = 3'b010, bit [1:0] trans = HTRANS_NONSEQ, bit select = 1'b1);
    transfer_t transfer;
    transfer.write = write;
    transfer.select = select;
    transfer.address = address;
    transfer.wdata = data;
    transfer.size = size;
    transfer.trans = trans;
    transfer.state = XFER_QUEUED;
    transfer.response = 0;
    transfer.rdata = '0;
    transfer.wait_states = 0;
    transfer.done_fabric_cycle = 0;
    transfer.done_starts = 0;
    transfer.address_time = -1.0;
    transfer.done_time = -1.0;
    transfers.push_back(transfer);
    bus_pending.push_back(transfers.size() - 1);
    return transfers.size() - 1;
  endfunction

  task bus_wait(int id);
    int cycles;
    cycles = 0;
    while (transfers[id].state < XFER_DONE) begin
      @(posedge port.clk_fabric);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("bus transfer to %h did not complete", transfers[id].address));
        return;
      end
    end
  endtask

  task bus_write(bit [15:0] address, bit [31:0] data);
    int id;
    id = bus_push(1, address, data);
    bus_wait(id);
    check(transfers[id].state == XFER_DONE && transfers[id].response == 1'b0,
          $sformatf("write %h to %h: response %0d state %0d", data, address, transfers[id].response, transfers[id].state));
    if (transfers[id].state == XFER_DONE && !transfers[id].response)
      model.bus_write(address, data);
  endtask

  task bus_read(bit [15:0] address, output bit [31:0] data);
    int id;
    id = bus_push(0, address, '0);
    bus_wait(id);
    check(transfers[id].state == XFER_DONE && transfers[id].response == 1'b0,
          $sformatf("read of %h: response %0d state %0d", address, transfers[id].response, transfers[id].state));
    data = transfers[id].rdata;
  endtask

  // Read and compare with the model, where the model knows the value
  task bus_check(bit [15:0] address, string what = "");
    bit [31:0] data;
    bit [31:0] expected;
    bit known;
    bus_read(address, data);
    expected = model.bus_read(address, known);
    if (known)
      check(data === expected, $sformatf("read %s%h: expected %h, got %h", what, address, expected, data));
  endtask

  // A read completes only after every earlier write has been performed
  task bus_sync();
    bit [31:0] data;
    bus_read(ADDR_CONFIG, data);
    check(data == 32'(LANES), $sformatf("CONFIG reads %h", data));
  endtask

  // Back-to-back writes; the model follows each OKAY response
  task bus_write_burst(bit [15:0] address [$], bit [31:0] data [$]);
    int ids [$];
    foreach (address[index])
      ids.push_back(bus_push(1, address[index], data[index]));
    foreach (ids[index]) begin
      bus_wait(ids[index]);
      check(transfers[ids[index]].state == XFER_DONE && transfers[ids[index]].response == 1'b0,
            $sformatf("burst write to %h failed", address[index]));
      if (transfers[ids[index]].state == XFER_DONE && !transfers[ids[index]].response)
        model.bus_write(address[index], data[index]);
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  bit streaming;
  int stream_gap_max;
  int stream_beat_gap;
  int stream_scale;
  int fixed_beam0;

  function longint random_sample(int scale);
    longint value;
    value = longint'(random_range(-scale, scale));
    return saturate(value, 12);
  endfunction

  function void queue_instant(int gap, int scale);
    longint sample_i [4];
    longint sample_q [4];
    source_beat_t beat;
    if (scale == 0)
      scale = instant_scale();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beam = 0; beam < 4; beam++) begin
        if (scale < 0) begin
          int pick;
          pick = random_range(0, 5);
          sample_i[beam] = pick == 0 ? -2048 : pick == 1 ? 2047 : pick == 2 ? -2047 : random_sample(2047);
          pick = random_range(0, 5);
          sample_q[beam] = pick == 0 ? -2048 : pick == 1 ? 2047 : pick == 2 ? -2047 : random_sample(2047);
        end else begin
          sample_i[beam] = random_sample(scale);
          sample_q[beam] = random_sample(scale);
        end
      end
      if (lane == 0 && fixed_beam0) begin
        sample_i[0] = -2048;
        sample_q[0] = -2048;
      end
      beat.data = beam_beat(sample_i, sample_q);
      beat.last = lane == LANES - 1;
      beat.gap = lane == 0 ? gap : stream_beat_gap;
      beat.index = lane;
      source_queue.push_back(beat);
    end
  endfunction

  function void queue_beat(bit last, int gap, int index);
    longint sample_i [4];
    longint sample_q [4];
    source_beat_t beat;
    for (int beam = 0; beam < 4; beam++) begin
      sample_i[beam] = random_sample(2047);
      sample_q[beam] = random_sample(2047);
    end
    beat.data = beam_beat(sample_i, sample_q);
    beat.last = last;
    beat.gap = gap;
    beat.index = index;
    source_queue.push_back(beat);
  endfunction

  function int instant_scale();
    int pick;
    pick = random_range(0, 3);
    return pick == 0 ? 2047 : pick == 1 ? 1200 : pick == 2 ? 600 : 250;
  endfunction

  task queue_instants(int count, int gap_max, int scale);
    for (int index = 0; index < count; index++)
      queue_instant(gap_max > 0 ? random_range(0, gap_max) : 0, scale);
  endtask

  task queue_spaced_instants(int count, int gap, int scale);
    for (int index = 0; index < count; index++)
      queue_instant(gap, scale);
  endtask

  // Waits until every queued beat has left and every instant has been output
  task wait_idle(int limit_cycles = 20000);
    int cycles;
    longint beats_seen;
    int queued;
    cycles = 0;
    beats_seen = output_beats;
    queued = source_queue.size();
    while (source_queue.size() > 0 || source_active || loaded.size() > 0 || flight.size() > 0) begin
      @(posedge port.clk_core);
      if (output_beats != beats_seen || source_queue.size() != queued) begin
        beats_seen = output_beats;
        queued = source_queue.size();
        cycles = 0;
      end
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("outputs missing: %0d beats queued, %0d loaded, %0d in flight",
                       source_queue.size(), loaded.size(), flight.size()));
        return;
      end
    end
    repeat (60) @(posedge port.clk_core);
  endtask

  task stop_stream();
    streaming = 0;
    wait_idle();
  endtask

  task core_cycles(int count);
    repeat (count) @(posedge port.clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Plans, tables and gains
  // --------------------------------------------------------------------------

  bit        plan_fixed [LANES][PAGE_WEIGHTS];
  bit [31:0] plan_fixed_word [LANES][PAGE_WEIGHTS];
  int        plan_scale [FEEDS];
  bit        plan_exclusive [FEEDS];

  function void plan_clear_constraints(int scale);
    for (int lane = 0; lane < LANES; lane++)
      for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++)
        plan_fixed[lane][cycle] = 0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      plan_scale[feed] = scale;
      plan_exclusive[feed] = 0;
    end
  endfunction

  function longint random_weight(int scale);
    if (scale < 0) begin
      int pick;
      pick = random_range(0, 4);
      return pick == 0 ? -2048 : pick == 1 ? 2047 : random_sample(2047);
    end
    return random_sample(scale);
  endfunction

  // A plan that meets both plan rules: distinct feeds in every accumulate
  // cycle, and the first weight of feed f in cycle f - 4 or later
  function bit make_plan(output bit [31:0] words [LANES][PAGE_WEIGHTS]);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      bit started [FEEDS];
      bit failed;
      int unstarted;
      failed = 0;
      unstarted = 0;
      for (int feed = 0; feed < FEEDS; feed++) begin
        started[feed] = 0;
        if (!plan_exclusive[feed])
          unstarted++;
      end
      for (int cycle = 0; cycle < PAGE_WEIGHTS && !failed; cycle++) begin
        bit used [FEEDS];
        int order [LANES];
        for (int feed = 0; feed < FEEDS; feed++)
          used[feed] = 0;
        for (int lane = 0; lane < LANES; lane++)
          if (plan_fixed[lane][cycle]) begin
            int feed;
            feed = int'(plan_fixed_word[lane][cycle][29:26]);
            used[feed] = 1;
            words[lane][cycle] = plan_fixed_word[lane][cycle];
          end
        for (int lane = 0; lane < LANES; lane++)
          order[lane] = lane;
        for (int lane = LANES - 1; lane > 0; lane--) begin
          int other;
          int keep;
          other = random_range(0, lane);
          keep = order[lane];
          order[lane] = order[other];
          order[other] = keep;
        end
        for (int position = 0; position < LANES; position++) begin
          int lane;
          int fresh [$];
          int running [$];
          int feed;
          bit first;
          int slots_left;
          lane = order[position];
          if (plan_fixed[lane][cycle])
            continue;
          for (int candidate = 0; candidate < FEEDS; candidate++) begin
            if (used[candidate] || plan_exclusive[candidate])
              continue;
            if (!started[candidate] && candidate - 4 <= cycle)
              fresh.push_back(candidate);
            else if (started[candidate])
              running.push_back(candidate);
          end
          slots_left = LANES * (PAGE_WEIGHTS - cycle);
          if (fresh.size() > 0 && (running.size() == 0 || random_range(0, 99) < 45 + 100 * unstarted / slots_left)) begin
            feed = fresh[random_range(0, fresh.size() - 1)];
            first = 1;
            started[feed] = 1;
            unstarted--;
          end else if (running.size() > 0) begin
            feed = running[random_range(0, running.size() - 1)];
            first = random_range(0, 99) < 12;
          end else begin
            failed = 1;
            break;
          end
          used[feed] = 1;
          words[lane][cycle] = weight_word(random_weight(plan_scale[feed]), random_weight(plan_scale[feed]),
                                           random_range(0, 3), feed, first, random_range(0, 1));
        end
      end
      if (!failed && unstarted == 0)
        return 1;
    end
    return 0;
  endfunction

  task load_page(int page, bit [31:0] words [LANES][PAGE_WEIGHTS]);
    bit [15:0] address [$];
    bit [31:0] data [$];
    for (int lane = 0; lane < LANES; lane++)
      for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++) begin
        address.push_back(ADDR_WEIGHT + 16'(lane * 16'h400) + 16'(4 * (PAGE_WEIGHTS * page + cycle)));
        data.push_back(words[lane][cycle]);
      end
    bus_write_burst(address, data);
  endtask

  task load_valid_page(int page, int scale);
    bit [31:0] words [LANES][PAGE_WEIGHTS];
    plan_clear_constraints(scale);
    if (!make_plan(words))
      fail("no valid plan found");
    load_page(page, words);
  endtask

  task load_table(int mode);
    bit [15:0] address [$];
    bit [31:0] data [$];
    for (int index = 0; index < TABLE_WORDS; index++) begin
      bit [63:0] word;
      if (mode == 0)
        word = table_entry(16384, 0, 0, 0);
      else if (mode == 1)
        word = table_entry(16384 + random_range(-4000, 4000), random_range(-4000, 4000),
                           random_range(-2500, 2500), random_range(-2500, 2500));
      else
        word = table_entry(extreme_value(), extreme_value(), extreme_value(), extreme_value());
      address.push_back(ADDR_TABLE + 16'(8 * index));
      data.push_back(word[31:0]);
      address.push_back(ADDR_TABLE + 16'(8 * index + 4));
      data.push_back(word[63:32]);
    end
    bus_write_burst(address, data);
  endtask

  function longint extreme_value();
    int pick;
    pick = random_range(0, 6);
    return pick == 0 ? 32767 : pick == 1 ? -32768 : pick == 2 ? 0 : pick == 3 ? 16384 :
           pick == 4 ? -16384 : longint'(random_range(-32768, 32767));
  endfunction

  task load_gains(int low, int high);
    for (int feed = 0; feed < FEEDS; feed++)
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'(random_range(low, high)));
  endtask

  task set_run(int page);
    bus_write(ADDR_CTRL, {24'd0, 4'(page), 3'd0, 1'b1});
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task wait_core_ready();
    int cycles;
    cycles = 0;
    while (core_resetting || !port.rst_core_n) begin
      @(posedge port.clk_core);
      if (++cycles > 100000) begin
        fail("core reset never ended");
        return;
      end
    end
  endtask

  task wait_fabric_ready();
    int cycles;
    cycles = 0;
    while (!fabric_ready || !port.rst_fabric_n) begin
      @(posedge port.clk_fabric);
      if (++cycles > 100000) begin
        fail("fabric reset never ended");
        return;
      end
    end
  endtask

  // Both resets at their minimum length from the start of the run
  task power_on();
    set_core_pin(1'b0);
    set_fabric_pin(1'b0);
    #(RESET_LOW_NS + 20.0);
    set_fabric_pin(1'b1);
    #(3.1);
    set_core_pin(1'b1);
    wait_core_ready();
    wait_fabric_ready();
    repeat (4) @(posedge port.clk_fabric);
  endtask

  // Restores the registers that a core reset cleared
  task restore_core(int page, bit random_gains);
    if (random_gains)
      load_gains(300, 3000);
    set_run(page);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int page_in_use;

  // --------------------------------------------------------------------------
  // workload: both streams at full rate
  // --------------------------------------------------------------------------
  task test_workload();
    bit [31:0] data;
    longint first_cycle;
    longint last_cycle;
    int count;
    real mean;

    load_table(1);
    load_gains(600, 1800);
    for (int page = 0; page < 4; page++)
      load_valid_page(page, 2047);
    page_in_use = 2;
    set_run(page_in_use);
    bus_sync();

    // Steady stream
    stream_scale = 0;
    queue_instants(320, 0, 0);
    wait_idle();
    count = instant_end_cycle.size();
    check(count == 320, $sformatf("%0d output instants, expected 320", count));
    if (count >= 300) begin
      first_cycle = instant_end_cycle[20];
      last_cycle = instant_end_cycle[count - 21];
      mean = real'(last_cycle - first_cycle) / real'(count - 41);
      $display("FIGURE instant_cycles %0.3f", mean);
      $display("workload: first beat %0d to %0d cycles after the instant start", latency_min, latency_max);
      check(latency_min == 34 && latency_max == 34,
            $sformatf("first beat %0d to %0d cycles after the instant start, expected 34", latency_min, latency_max));
      check(mean <= 20.0, $sformatf("mean %0.3f cycles per output instant, goal 20", mean));
    end

    // New gains and page while idle
    load_gains(200, 4095);
    page_in_use = 1;
    set_run(page_in_use);
    queue_instants(80, 0, 0);
    wait_idle();
    bus_check(ADDR_INSTANTS, "INSTANTS ");
    bus_check(ADDR_CTRL, "CTRL ");
    bus_check(ADDR_STATUS, "STATUS ");
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_GAIN + 16'(4 * feed), "GAIN ");
    check(output_instants == 400, $sformatf("%0d output instants, expected 400", output_instants));
  endtask

  // --------------------------------------------------------------------------
  // resets: core, fabric or both, mid-traffic and across bus crossings
  // --------------------------------------------------------------------------

  // Trial words: weight pages 1 to 4, 6 and 7 of every lane, which the tests
  // that write them never run. Every table segment can be reached by some
  // power, so no table word is free for them.
  localparam int TRIAL_WORDS = 288;

  function bit [15:0] trial_address(int number);
    int pages [6];
    int index;
    int lane;
    int page;
    int entry;
    pages = '{1, 2, 3, 4, 6, 7};
    index = number % TRIAL_WORDS;
    lane = index % LANES;
    page = pages[(index / LANES) % 6];
    entry = index / (LANES * 6);
    return ADDR_WEIGHT + 16'(lane * 16'h400) + 16'(4 * (PAGE_WEIGHTS * page + entry));
  endfunction

  // The SRAMs start undefined, so every trial word gets a value first
  task load_trial_words();
    bit [15:0] address [$];
    bit [31:0] data [$];
    for (int number = 0; number < TRIAL_WORDS; number++) begin
      address.push_back(trial_address(number));
      data.push_back(random32());
    end
    bus_write_burst(address, data);
  endtask

  int trial_number;
  bit pulse_done;
  int trial_error_responses;
  int trial_okay_first;

  task pulse_resets(int kind);
    if (kind == 3) begin
      int skew;
      skew = random_range(-25, 25);
      if (skew >= 0) begin
        set_core_pin(1'b0);
        #(real'(skew));
        set_fabric_pin(1'b0);
        #(RESET_LOW_NS - real'(skew));
        set_core_pin(1'b1);
        #(real'(skew));
        set_fabric_pin(1'b1);
      end else begin
        set_fabric_pin(1'b0);
        #(real'(-skew));
        set_core_pin(1'b0);
        #(RESET_LOW_NS + real'(skew));
        set_fabric_pin(1'b1);
        #(real'(-skew));
        set_core_pin(1'b1);
      end
    end else if (kind == 1) begin
      set_core_pin(1'b0);
      #(RESET_LOW_NS);
      set_core_pin(1'b1);
    end else begin
      set_fabric_pin(1'b0);
      #(RESET_LOW_NS);
      set_fabric_pin(1'b1);
    end
  endtask

  // One reset placed offset core cycles after a bus transfer starts crossing
  // (crossing 0 none, 1 write, 2 read), then an access in the first cycle
  // after the reset ends and the checks of the crossing outcomes
  task reset_trial(int kind, int crossing, int offset);
    bit [15:0] target;
    bit [15:0] probe;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] probe_old;
    bit [31:0] probe_value;
    bit [31:0] data;
    bit known;
    int trial;
    int probe_id;
    int middle_id;
    bit [15:0] middle;
    int core_resets_before;

    trial = -1;
    middle_id = -1;
    target = trial_address(trial_number);
    probe = trial_address(trial_number + 1);
    middle = trial_address(trial_number + 2);
    trial_number += 3;
    old_value = model.bus_read(target, known);
    probe_old = model.bus_read(probe, known);
    new_value = random32();
    probe_value = random32();
    core_resets_before = core_resets;

    @(posedge port.clk_fabric);
    if (crossing == 1)
      trial = bus_push(1, target, new_value);
    else if (crossing == 2)
      trial = bus_push(0, target, '0);
    #(real'(offset) * core_period_ns + real'(random_range(0, 7000)) / 1000.0);

    // Reset, with the access after it
    if (kind == 1) begin
      // A write whose address phase falls while the fabric surely sees
      // the core in reset (3 to 5 fabric cycles after the pin falls)
      if (crossing == 0) begin
        pulse_done = 0;
        fork
          begin
            pulse_resets(kind);
            pulse_done = 1;
          end
        join_none
        #41;
        middle_id = bus_push(1, middle, random32());
        while (!pulse_done)
          #1;
      end else begin
        pulse_resets(kind);
      end
      while (core_resets == core_resets_before) begin
        @(posedge port.clk_core);
        #0.1;
      end
      @(posedge port.clk_fabric);
      probe_id = bus_push(crossing == 2 ? 0 : 1, probe, probe_value);
    end else begin
      pulse_done = 0;
      fork
        begin
          pulse_resets(kind);
          pulse_done = 1;
        end
      join_none
      #1;
      wait_reset_low(kind);
      probe_id = bus_push(crossing == 2 ? 0 : 1, probe, probe_value);
      while (!pulse_done)
        #1;
    end
    bus_wait(probe_id);
    if (kind != 2)
      wait_core_ready();
    wait_fabric_ready();

    // Transfer during the core reset
    if (middle_id >= 0) begin
      bus_wait(middle_id);
      check(transfers[middle_id].state == XFER_DONE && transfers[middle_id].response == 1'b1,
            "write started while the core is in reset not answered with ERROR");
    end

    // Outcome of the access in the first cycle
    if (transfers[probe_id].state != XFER_DONE) begin
      fail("access in the first cycle after the reset did not complete");
    end else if (transfers[probe_id].response) begin
      trial_error_responses++;
      check(kind != 2, "access in the first cycle after a fabric reset alone got ERROR");
    end else begin
      trial_okay_first++;
      if (crossing == 2)
        check(transfers[probe_id].rdata == probe_old,
              $sformatf("read in the first cycle after reset: expected %h, got %h", probe_old, transfers[probe_id].rdata));
      else
        model.bus_write(probe, probe_value);
    end

    // Registers that a core reset cleared
    if (core_resets != core_resets_before)
      restore_core(page_in_use, random_range(0, 1));

    // Outcome of the crossing
    if (crossing == 2) begin
      if (transfers[trial].state == XFER_DONE && !transfers[trial].response)
        check(transfers[trial].rdata == old_value,
              $sformatf("read crossing a reset %0d cycles after it started returned OKAY with %h, expected %h or ERROR",
                        offset, transfers[trial].rdata, old_value));
      if (transfers[trial].state == XFER_DONE && transfers[trial].response)
        check(kind != 2, "read got ERROR from a fabric reset alone");
    end
    // A core reset alone keeps every write answered OKAY, while a fabric
    // reset may discard one
    if (crossing == 1) begin
      bus_read(target, data);
      if (transfers[trial].state == XFER_DONE && transfers[trial].response)
        check(data == old_value, $sformatf("write answered ERROR was performed: %h", data));
      else if (kind == 1)
        check(data == new_value, $sformatf("write pushed %0d cycles before a core reset and answered OKAY left %h, expected %h",
                                           offset, data, new_value));
      else
        check(data == old_value || data == new_value,
              $sformatf("write crossing a reset left %h, expected %h or %h", data, old_value, new_value));
      model.bus_write(target, data);
    end
    if (crossing != 2)
      bus_check(probe, "probe ");
    if (middle_id >= 0)
      bus_check(middle, "write during the core reset ");

    // No replay: a later write must stick
    new_value = random32();
    bus_write(target, new_value);
    bus_check(target, "after reset ");
    core_cycles(40);
    bus_check(target, "replay check ");
    bus_check(probe, "replay check ");
  endtask

  task wait_reset_low(int kind);
    while (fabric_reset_edges == 0)
      #1;
  endtask

  // Case b: queue empty with non-zero pointers, then a reset must not
  // replay an old entry
  task replay_check(int kind, int count);
    bit [15:0] target;
    bit [15:0] address [$];
    bit [31:0] data [$];
    bit [31:0] final_value;
    int core_resets_before;
    target = trial_address(trial_number);
    trial_number++;
    for (int index = 0; index < count; index++) begin
      address.push_back(target);
      data.push_back(random32());
    end
    final_value = data[count - 1];
    bus_write_burst(address, data);
    bus_check(target, "before replay ");
    core_cycles(random_range(0, 30));
    core_resets_before = core_resets;
    pulse_resets(kind);
    if (kind != 2)
      wait_core_ready();
    wait_fabric_ready();
    core_cycles(30);
    bus_check(target, "replay after reset ");
    core_cycles(60);
    bus_check(target, "replay after reset ");
    if (core_resets != core_resets_before)
      restore_core(page_in_use, 0);
  endtask

  // Writes to page 0, which no instant reads, and a read behind them. Eight
  // fill the queue, so that a write waits when the reset arrives, and three
  // leave the read waiting for them. The delay keeps the reset pins half a
  // nanosecond clear of the fabric edges.
  // Entry 0 is left out, because the memory sample of the run holds it.
  int queue_trials;
  int queue_waiting_errors;

  task queue_reset_trial(int kind, real delay_ns, int count = 8);
    bit [15:0] address [8];
    bit [31:0] old_value [8];
    bit [31:0] new_value [8];
    bit [31:0] data;
    bit known;
    int ids [8];
    int read_id;
    int core_resets_before;

    core_resets_before = core_resets;
    @(posedge port.clk_fabric);
    for (int index = 0; index < count; index++) begin
      address[index] = ADDR_WEIGHT + 16'(16'h400 * (index % LANES)) + 16'(4 * (1 + (8 * queue_trials + index) % 15));
      old_value[index] = model.bus_read(address[index], known);
      new_value[index] = random32();
      ids[index] = bus_push(1, address[index], new_value[index]);
    end
    read_id = bus_push(0, address[0], '0);
    queue_trials++;
    #(delay_ns);
    pulse_resets(kind);
    if (kind != 2)
      wait_core_ready();
    wait_fabric_ready();
    for (int index = 0; index < count; index++)
      bus_wait(ids[index]);
    bus_wait(read_id);
    if (core_resets != core_resets_before)
      restore_core(page_in_use, 0);

    // Outcomes
    for (int index = 0; index < count; index++) begin
      bit refused;
      refused = transfers[ids[index]].state == XFER_DONE && transfers[ids[index]].response;
      if (refused && transfers[ids[index]].wait_states > 1)
        queue_waiting_errors++;
      bus_read(address[index], data);
      if (refused)
        check(data == old_value[index], $sformatf("write to %h answered ERROR was performed", address[index]));
      else if (kind == 1)
        check(data == new_value[index], $sformatf("queued write to %h answered OKAY across a core reset left %h, expected %h",
                                                  address[index], data, new_value[index]));
      else
        check(data == old_value[index] || data == new_value[index],
              $sformatf("queued write to %h across a reset left %h, expected %h or %h", address[index], data,
                        old_value[index], new_value[index]));
      model.bus_write(address[index], data);
    end
    // A read answered OKAY follows every earlier write
    if (transfers[read_id].state == XFER_DONE && !transfers[read_id].response) begin
      if (kind == 1 && transfers[ids[0]].state == XFER_DONE)
        check(transfers[read_id].rdata == (transfers[ids[0]].response ? old_value[0] : new_value[0]),
              $sformatf("read behind a full queue across a core reset returned %h, write 0 answered %0d",
                        transfers[read_id].rdata, transfers[ids[0]].response));
      else
        check(transfers[read_id].rdata == old_value[0] || transfers[read_id].rdata == new_value[0],
              $sformatf("read behind a full queue returned %h", transfers[read_id].rdata));
    end
  endtask

  // Words loaded before the resets that no trial writes again: the page in
  // use and word 0 in every lane, table word 0, two segments of every feed
  // that powers reach, and the power sums of slot 0. Word 0 is where the bus
  // address rests in reset.
  bit [15:0] kept_address [$];
  bit [31:0] kept_value [$];

  // The monitor is stopped again before the resets, so that the sums stay
  // fixed and any change after a reset is an error
  task fill_power_sums();
    bus_write(ADDR_MON_CTRL, 32'd1);
    queue_instants(4, 0, 2047);
    wait_idle();
    bus_write(ADDR_MON_CTRL, 32'd0);
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_POWER + 16'(4 * feed), "power sum before the resets ");
  endtask

  task keep_memory_sample(int page);
    bit known;
    kept_address.delete();
    kept_value.delete();
    for (int feed = 0; feed < FEEDS; feed++)
      kept_address.push_back(ADDR_POWER + 16'(4 * feed));
    for (int lane = 0; lane < LANES; lane++) begin
      kept_address.push_back(ADDR_WEIGHT + 16'(lane * 16'h400));
      for (int entry = 0; entry < PAGE_WEIGHTS; entry++)
        kept_address.push_back(ADDR_WEIGHT + 16'(lane * 16'h400) + 16'(4 * (PAGE_WEIGHTS * page + entry)));
    end
    kept_address.push_back(ADDR_TABLE);
    kept_address.push_back(ADDR_TABLE + 16'h4);
    for (int feed = 0; feed < FEEDS; feed++)
      for (int pick = 0; pick < 2; pick++) begin
        int segment;
        segment = pick == 0 ? random_range(0, 9) : random_range(10, 19);
        kept_address.push_back(ADDR_TABLE + 16'(8 * (SEGMENTS * feed + segment)));
        kept_address.push_back(ADDR_TABLE + 16'(8 * (SEGMENTS * feed + segment) + 4));
      end
    foreach (kept_address[index]) begin
      kept_value.push_back(model.bus_read(kept_address[index], known));
      check(known, $sformatf("word %h not loaded", kept_address[index]));
    end
  endtask

  task check_memory_sample();
    bit [31:0] data;
    int errors_before;
    errors_before = errors;
    foreach (kept_address[index]) begin
      bus_read(kept_address[index], data);
      check(data === kept_value[index], $sformatf("word %h loaded as %h reads %h after the resets", kept_address[index],
                                                  kept_value[index], data));
    end
    $display("resets: %0d power-sum, weight and table words from before the resets read back, %0d changed",
             kept_address.size(), errors - errors_before);

    // Monitor registers at their reset values after a core reset
    bus_check(ADDR_MON_CTRL, "MON_CTRL after the resets ");
    bus_check(ADDR_MON_STATE, "MON_STATE after the resets ");
    bus_read(ADDR_MON_STATE, data);
    $display("resets: MON_STATE reads slot %0d window %0d, model slot %0d window %0d", data[3:0], data[26:16],
             model.slot, model.window);
  endtask

  task test_resets(int kind);
    load_table(1);
    load_gains(600, 1800);
    load_trial_words();
    load_valid_page(0, 2047);
    load_valid_page(5, 1500);
    page_in_use = 5;
    set_run(page_in_use);
    bus_sync();
    fill_power_sums();
    keep_memory_sample(page_in_use);
    stream_scale = 0;
    streaming = 1;
    core_cycles(200);

    // Mid-traffic at random points
    for (int index = 0; index < 6; index++) begin
      core_cycles(random_range(30, 400));
      reset_trial(kind, 0, 0);
    end

    // Every core cycle of a write and of a read crossing
    for (int offset = 0; offset < 24; offset++)
      reset_trial(kind, 1, offset);
    for (int offset = 0; offset < 40; offset++)
      reset_trial(kind, 2, offset);

    // Pointers at non-zero values with an empty queue
    for (int count = 1; count <= 7; count++)
      replay_check(kind, count);

    // Full queue with a write waiting
    for (int index = 0; index < 6; index++) begin
      core_cycles(random_range(20, 200));
      queue_reset_trial(kind, real'(random_range(40, 220)) + 0.5);
    end
    // Three writes and a read that waits for them to be performed
    for (int index = 0; index < 6; index++) begin
      core_cycles(random_range(20, 200));
      queue_reset_trial(kind, real'(random_range(30, 150)) + 0.5, 3);
    end
    $display("resets: %0d writes waiting for the queue answered ERROR", queue_waiting_errors);
    if (kind == 1)
      check(queue_waiting_errors > 0, "no write waiting for a queue entry met a core reset");

    // Plans and tables kept: traffic continues without a reload, and the
    // words read back as loaded
    core_cycles(300);
    stop_stream();
    check_memory_sample();
    $display("resets: %0d core resets, first-cycle accesses %0d OKAY %0d ERROR, %0d output instants",
             core_resets, trial_okay_first, trial_error_responses, output_instants);
    check(output_instants > 300, $sformatf("only %0d output instants", output_instants));
    if (kind != 2)
      check(core_resets >= 6 + 24 + 40 + 7 + 6 + 6, $sformatf("%0d core resets", core_resets));
  endtask

  // --------------------------------------------------------------------------
  // reset_writes: back-to-back writes across a core reset
  // --------------------------------------------------------------------------

  // Lane 0 entries of pages 9 to 15. Each trial writes 24 of them, the last
  // eight twice, so a write performed again after a later one would show.
  localparam int BURST_SPAN   = 112;
  localparam int BURST_WORDS  = 24;
  localparam int BURST_WRITES = 32;
  localparam int BURST_TRIALS = 24;

  int burst_okay;
  int burst_refused;
  int burst_okay_after_fall;
  int burst_trials_refused;
  int burst_trials_caught;

  function bit [15:0] burst_address(int number);
    return ADDR_WEIGHT + 16'(4 * (PAGE_WEIGHTS * 9 + number % BURST_SPAN));
  endfunction

  function int burst_word(int index);
    return index < BURST_WORDS ? index : index - BURST_WRITES + BURST_WORDS;
  endfunction

  task burst_reset_trial(int trial);
    bit [15:0] address [BURST_WRITES];
    bit [31:0] data [BURST_WRITES];
    bit [31:0] expected [BURST_WORDS];
    int writer [BURST_WORDS];
    int ids [BURST_WRITES];
    bit [31:0] value;
    bit known;
    real fall_time;
    int okay_after_fall;
    int refused;

    for (int word = 0; word < BURST_WORDS; word++) begin
      expected[word] = model.bus_read(burst_address(BURST_WORDS * trial + word), known);
      writer[word] = -1;
    end

    // One address phase per fabric cycle from the second edge on
    @(posedge port.clk_fabric);
    #1;
    for (int index = 0; index < BURST_WRITES; index++) begin
      address[index] = burst_address(BURST_WORDS * trial + burst_word(index));
      data[index] = random32();
      ids[index] = bus_push(1, address[index], data[index]);
    end

    // Core reset at a random phase of both clocks, within the first dozen writes
    #(40.0 + real'(random_range(0, 200000)) / 1000.0);
    fall_time = $realtime;
    set_core_pin(1'b0);
    #(RESET_LOW_NS);
    set_core_pin(1'b1);
    foreach (ids[index])
      bus_wait(ids[index]);
    wait_core_ready();
    repeat (4) @(posedge port.clk_fabric);

    // Writes answered OKAY in issue order, ERROR ones left out. Those
    // accepted after the pin fell and before the first ERROR are the ones
    // that the fabric took while the core was entering reset.
    okay_after_fall = 0;
    refused = 0;
    for (int index = 0; index < BURST_WRITES; index++) begin
      if (transfers[ids[index]].state != XFER_DONE)
        continue;
      if (transfers[ids[index]].response) begin
        refused++;
        continue;
      end
      expected[burst_word(index)] = data[index];
      writer[burst_word(index)] = index;
      model.bus_write(address[index], data[index]);
      if (transfers[ids[index]].address_time > fall_time && refused == 0)
        okay_after_fall++;
    end
    for (int word = 0; word < BURST_WORDS; word++) begin
      bus_read(burst_address(BURST_WORDS * trial + word), value);
      if (writer[word] >= 0)
        check(value == expected[word],
              $sformatf("reset_writes trial %0d: word %h reads %h, expected %h from write %0d answered OKAY, address phase %0.1f ns after rst_core_n fell",
                        trial, burst_address(BURST_WORDS * trial + word), value, expected[word], writer[word],
                        transfers[ids[writer[word]]].address_time - fall_time));
      else
        check(value == expected[word],
              $sformatf("reset_writes trial %0d: word %h reads %h, expected %h, its writes all answered ERROR", trial,
                        burst_address(BURST_WORDS * trial + word), value, expected[word]));
    end
    burst_okay += BURST_WRITES - refused;
    burst_refused += refused;
    burst_okay_after_fall += okay_after_fall;
    if (refused > 0)
      burst_trials_refused++;
    if (okay_after_fall > 0)
      burst_trials_caught++;
    $display("reset_writes: trial %2d, rst_core_n fell %6.1f ns after the first address phase, %0d OKAY (%0d between the fall and the first ERROR), %0d ERROR",
             trial, fall_time - transfers[ids[0]].address_time, BURST_WRITES - refused, okay_after_fall, refused);
  endtask

  task test_reset_writes();
    bit [15:0] address [$];
    bit [31:0] data [$];

    // The SRAMs start undefined, so the words get a value first
    for (int number = 0; number < BURST_SPAN; number++) begin
      address.push_back(burst_address(number));
      data.push_back(random32());
    end
    bus_write_burst(address, data);
    bus_sync();

    for (int trial = 0; trial < BURST_TRIALS; trial++) begin
      burst_reset_trial(trial);
      core_cycles(random_range(5, 40));
    end
    $display("reset_writes: %0d core resets, %0d writes answered OKAY (%0d between the pin's fall and the first ERROR), %0d ERROR",
             BURST_TRIALS, burst_okay, burst_okay_after_fall, burst_refused);
    // A wait state can push the first address phase after the fall past the
    // fabric's detection, so not every trial has such a write
    check(burst_trials_caught >= 16,
          $sformatf("only %0d of %0d trials had a write answered OKAY between the fall of rst_core_n and the first ERROR",
                    burst_trials_caught, BURST_TRIALS));
    check(burst_trials_refused == BURST_TRIALS,
          $sformatf("only %0d of %0d trials had a write answered ERROR", burst_trials_refused, BURST_TRIALS));
  endtask

  // --------------------------------------------------------------------------
  // reset_registers: back-to-back register writes across a core reset
  // --------------------------------------------------------------------------

  // CTRL, MON_TARGET and GAIN[0] to GAIN[9] in that order, then GAIN[2] to
  // GAIN[5] again
  localparam int REGISTER_COUNT  = 12;
  localparam int REGISTER_WRITES = 16;
  localparam int REGISTER_TRIALS = 32;

  int register_late_trials;
  int register_okay;
  int register_refused;

  function bit [15:0] register_address(int number);
    if (number == 0)
      return ADDR_CTRL;
    if (number == 1)
      return ADDR_MON_TARGET;
    return ADDR_GAIN + 16'(4 * (number - 2));
  endfunction

  function string register_name(int number);
    if (number == 0)
      return "CTRL";
    if (number == 1)
      return "MON_TARGET";
    return $sformatf("GAIN[%0d]", number - 2);
  endfunction

  function bit [31:0] register_reset_value(int number);
    return number < 2 ? 32'd0 : 32'(GAIN_UNITY);
  endfunction

  function int register_written(int index);
    return index < REGISTER_COUNT ? index : index - REGISTER_COUNT + 4;
  endfunction

  // Differs from the reset value and from every earlier value of the trial.
  // RUN stays 0 to keep the streams idle.
  function bit [31:0] register_value(int number, bit [31:0] used [$]);
    bit [31:0] value;
    bit taken;
    do begin
      value = random32();
      if (number == 0)
        value = {24'd0, value[7:4], 4'd0};
      else if (number == 1)
        value = {1'b0, value[30:0]};
      else
        value = {20'd0, value[11:0]};
      taken = value == register_reset_value(number);
      foreach (used[index])
        if (used[index] == value)
          taken = 1;
    end while (taken);
    return value;
  endfunction

  function int edge_at_or_after(real time_ns);
    foreach (edge_times[index])
      if (edge_times[index] >= time_ns)
        return index;
    return edge_times.size();
  endfunction

  task register_reset_trial(int trial, real offset_ns);
    bit [15:0] address [REGISTER_WRITES];
    bit [31:0] data [REGISTER_WRITES];
    bit [31:0] used [$];
    bit [31:0] readback [REGISTER_COUNT];
    bit [31:0] expected [REGISTER_COUNT];
    int writer [REGISTER_COUNT];
    int ids [REGISTER_WRITES];
    bit early [REGISTER_WRITES];
    int okay [$];
    string timing;
    int entry_edge;
    int earliest_edge;
    int may_precede;
    int best;
    int fewest;
    int mismatches;
    real start;
    real fall_time;
    real entry_time;

    // First address phase at the second fabric edge after start
    @(posedge port.clk_fabric);
    start = $realtime;
    #1;
    edge_times.delete();
    edge_recording = 1;
    for (int index = 0; index < REGISTER_WRITES; index++) begin
      address[index] = register_address(register_written(index));
      data[index] = register_value(register_written(index), used);
      used.push_back(data[index]);
      ids[index] = bus_push(1, address[index], data[index]);
    end

    #(start + 40.0 + offset_ns - $realtime);
    fall_time = $realtime;
    set_core_pin(1'b0);
    #(RESET_LOW_NS);
    set_core_pin(1'b1);
    foreach (ids[index])
      bus_wait(ids[index]);
    wait_core_ready();
    repeat (4) @(posedge port.clk_fabric);
    edge_recording = 0;

    // Latest edge at which the core enters reset: the second after the fall,
    // or the third when the fall is within half a nanosecond of the first
    entry_edge = edge_at_or_after(fall_time + 0.001) + 1;
    if (entry_edge < edge_times.size() && edge_times[entry_edge - 1] - fall_time < 0.5)
      entry_edge++;
    if (entry_edge >= edge_times.size()) begin
      fail("reset_registers: core edges around the reset not recorded");
      return;
    end
    entry_time = edge_times[entry_edge];

    // A write can be performed at the fifth core edge after its data phase
    // ends at the earliest: three synchronizer edges, the request register,
    // then the write. Only those that can be performed by the entry edge may
    // have been performed before the reset.
    may_precede = 0;
    foreach (ids[index]) begin
      early[index] = 0;
      if (transfers[ids[index]].state != XFER_DONE)
        continue;
      if (transfers[ids[index]].response) begin
        register_refused++;
        continue;
      end
      okay.push_back(index);
      earliest_edge = edge_at_or_after(transfers[ids[index]].done_time) + 4;
      if (earliest_edge < edge_times.size() && edge_times[earliest_edge] <= entry_time) begin
        early[index] = 1;
        may_precede = okay.size();
      end
    end
    register_okay += okay.size();

    for (int number = 0; number < REGISTER_COUNT; number++)
      bus_read(register_address(number), readback[number]);

    // Writes are performed in order, so some of the early ones were reset
    // and every later write keeps its value, the last to each register
    // winning. The closest such outcome is checked.
    fewest = REGISTER_COUNT + 1;
    best = 0;
    for (int cleared = may_precede; cleared >= 0; cleared--) begin
      mismatches = 0;
      for (int number = 0; number < REGISTER_COUNT; number++)
        expected[number] = register_reset_value(number);
      for (int position = cleared; position < okay.size(); position++)
        expected[register_written(okay[position])] = data[okay[position]];
      for (int number = 0; number < REGISTER_COUNT; number++)
        if (readback[number] != expected[number])
          mismatches++;
      if (mismatches < fewest) begin
        fewest = mismatches;
        best = cleared;
      end
    end

    for (int number = 0; number < REGISTER_COUNT; number++) begin
      expected[number] = register_reset_value(number);
      writer[number] = -1;
    end
    for (int position = best; position < okay.size(); position++) begin
      expected[register_written(okay[position])] = data[okay[position]];
      writer[register_written(okay[position])] = okay[position];
    end
    for (int number = 0; number < REGISTER_COUNT; number++) begin
      if (writer[number] >= 0) begin
        timing = transfers[ids[writer[number]]].done_time < fall_time ?
                 $sformatf("%0.1f ns before", fall_time - transfers[ids[writer[number]]].done_time) :
                 $sformatf("%0.1f ns after", transfers[ids[writer[number]]].done_time - fall_time);
        check(readback[number] == expected[number],
              $sformatf("reset_registers trial %0d: %s reads %h, expected %h from write %0d answered OKAY, its data phase ended %s rst_core_n fell, %s",
                        trial, register_name(number), readback[number], expected[number], writer[number], timing,
                        early[writer[number]] ? "in the outcome closest to the readback"
                                              : "too late to be performed before the core entered reset"));
      end else
        check(readback[number] == expected[number],
              $sformatf("reset_registers trial %0d: %s reads %h, expected the reset value %h, its writes answered ERROR or performed before the core entered reset",
                        trial, register_name(number), readback[number], expected[number]));
      model.bus_write(register_address(number), readback[number]);
    end

    if (may_precede < okay.size() && transfers[ids[okay[may_precede]]].done_time < fall_time)
      register_late_trials++;
    $display("reset_registers: trial %2d, rst_core_n fell %5.1f ns after the first address phase, %2d OKAY (%0d may precede the entry, %0d did), %2d ERROR",
             trial, fall_time - transfers[ids[0]].address_time, okay.size(), may_precede, best,
             REGISTER_WRITES - okay.size());
  endtask

  task test_reset_registers();
    for (int trial = 0; trial < REGISTER_TRIALS; trial++) begin
      register_reset_trial(trial, 30.0 + real'(trial) * core_period_ns / 4.0);
      core_cycles(random_range(5, 40));
    end
    $display("reset_registers: %0d core resets, %0d writes answered OKAY, %0d ERROR, %0d trials with a write queued before the fall and too late for the entry",
             REGISTER_TRIALS, register_okay, register_refused, register_late_trials);
    check(register_late_trials >= REGISTER_TRIALS / 2,
          $sformatf("only %0d of %0d trials had a write queued before the fall of rst_core_n and too late for the entry",
                    register_late_trials, REGISTER_TRIALS));
  endtask

  // --------------------------------------------------------------------------
  // backpressure: m_axis_feed_tready at random, within the budget and beyond
  // --------------------------------------------------------------------------
  task wait_outputs(int count);
    int cycles;
    int seen;
    cycles = 0;
    seen = instant_end_cycle.size();
    while (instant_end_cycle.size() < count) begin
      @(posedge port.clk_core);
      if (instant_end_cycle.size() != seen) begin
        seen = instant_end_cycle.size();
        cycles = 0;
      end
      if (++cycles > 2000) begin
        fail($sformatf("output stopped at %0d instants, waiting for %0d", seen, count));
        return;
      end
    end
  endtask

  task set_periodic(int low_cycles, int period);
    sink_low_cycles = low_cycles;
    sink_period = period;
    sink_phase = random_range(0, period - 1);
    sink_mode = SINK_PERIODIC;
  endtask

  // Mean core cycles between the last beats of output instants, leaving out
  // the first and the last 20 of the instants output since first
  function real mean_instant_cycles(int first);
    int count;
    count = instant_end_cycle.size() - first;
    if (count < 60) begin
      fail($sformatf("only %0d output instants to measure", count));
      return 0.0;
    end
    return real'(instant_end_cycle[first + count - 21] - instant_end_cycle[first + 20]) / real'(count - 41);
  endfunction

  task test_backpressure();
    int first;
    longint instants_before;
    longint beats_before;
    longint waited_before;
    real mean;

    load_table(1);
    load_gains(600, 1800);
    load_valid_page(3, 2047);
    page_in_use = 3;
    set_run(page_in_use);
    bus_sync();
    stream_scale = 0;

    // Random ready levels and holds
    sink_ready_percent = 60;
    queue_instants(120, 0, 0);
    wait_idle();
    sink_ready_percent = 25;
    queue_instants(60, 2, 0);
    wait_idle();
    sink_ready_percent = 90;
    queue_instants(100, 0, 0);
    wait_idle();
    sink_ready_percent = 100;
    check(output_instants == 280, $sformatf("%0d output instants, expected 280", output_instants));

    // Sustained stream within the budget, with 25 instants of tready high
    // on either side so that the measured span starts and ends unstalled
    first = instant_end_cycle.size();
    queue_instants(25 + 210 + 40, 0, 0);
    wait_outputs(first + 25);
    waited_before = waited_starts;
    budget_watch = 1;
    sink_limited = 1;

    // Random runs of 1 to 8 low cycles
    sink_mode = SINK_BUDGET;
    wait_outputs(first + 25 + 60);

    // 8 low and 13 high, which drifts one cycle per period against the instant
    set_periodic(BUDGET_LOW, BUDGET_WINDOW + 1);
    wait_outputs(first + 25 + 120);

    // 8 low and 12 high, locked to the instant at a random phase
    set_periodic(BUDGET_LOW, BUDGET_WINDOW);
    wait_outputs(first + 25 + 145);

    // 2 low and 3 high
    set_periodic(2, 5);
    wait_outputs(first + 25 + 170);

    sink_mode = SINK_BUDGET;
    wait_outputs(first + 25 + 210);
    budget_watch = 0;
    sink_limited = 0;
    sink_mode = SINK_PERCENT;
    wait_idle();
    mean = mean_instant_cycles(first);
    $display("FIGURE backpressure_instant_cycles %0.3f", mean);
    $display("backpressure: within the budget, %0d of %0d cycles low, at most %0d in %0d, %0d runs of exactly %0d, %0d starts waited",
             budget_low_cycles, budget_cycles, budget_lows_max, BUDGET_WINDOW, budget_full_runs, BUDGET_LOW,
             waited_starts - waited_before);
    check(instant_end_cycle.size() - first == 275,
          $sformatf("%0d output instants within the budget, expected 275", instant_end_cycle.size() - first));
    check(mean <= 20.0, $sformatf("%0.3f cycles per output instant within the tready budget, goal 20", mean));
    check(budget_lows_max == BUDGET_LOW, $sformatf("the sink reached %0d low cycles in %0d, not %0d",
                                                   budget_lows_max, BUDGET_WINDOW, BUDGET_LOW));
    check(budget_full_runs >= 20, $sformatf("only %0d runs of exactly %0d low cycles", budget_full_runs, BUDGET_LOW));

    // Beyond the budget: 15 low and 6 high, repeating. Patterns of 11 to 16
    // low cycles in every 20 keep the rate, because the starts lock to a
    // phase of the pattern that leaves room, so this one drifts against the
    // instant. Most starts then wait for buffer room.
    first = instant_end_cycle.size();
    instants_before = output_instants;
    beats_before = output_beats;
    set_periodic(15, BUDGET_WINDOW + 1);
    queue_instants(120, 0, 0);
    wait_outputs(first + 1);
    waited_before = waited_starts;
    wait_idle();
    sink_mode = SINK_PERCENT;
    mean = mean_instant_cycles(first);
    $display("backpressure: beyond the budget, 15 low cycles in every 21, %0.3f cycles per output instant, %0d of 119 starts waited",
             mean, waited_starts - waited_before);
    check(mean > 20.0, $sformatf("%0.3f cycles per output instant beyond the tready budget, expected more than 20", mean));
    check(waited_starts - waited_before >= 60,
          $sformatf("only %0d starts waited for buffer room beyond the budget", waited_starts - waited_before));
    check(output_instants - instants_before == 120 && output_beats - beats_before == 480,
          $sformatf("beyond the budget: %0d output instants and %0d beats, expected 120 and 480",
                    output_instants - instants_before, output_beats - beats_before));
    check(output_instants == 675, $sformatf("%0d output instants, expected 675", output_instants));
  endtask

  // --------------------------------------------------------------------------
  // bus_load: bus at its highest rate while both streams run
  // --------------------------------------------------------------------------
  task test_bus_load();
    int ids [$];
    bit [15:0] power_address [$];
    int power_ids [$];
    longint power_first [$];
    longint writes_before;
    longint instants_before;
    longint instants_after;
    real rate;

    load_table(1);
    load_gains(600, 1800);
    load_valid_page(0, 2047);
    page_in_use = 0;
    set_run(page_in_use);
    bus_sync();
    stream_scale = 0;

    // Page 7 of every lane and the trial words are written once, because the
    // SRAMs start undefined and the final checks read words that the bursts
    // miss
    load_valid_page(7, 2047);
    load_trial_words();

    // Four warm-up instants with the monitor off, then the monitor on
    queue_instants(4, 0, 0);
    wait_idle();
    bus_write(ADDR_MON_TARGET, 32'd1000000);
    bus_write(ADDR_MON_CTRL, {19'd0, 5'd8, 7'd0, 1'b1});
    streaming = 1;
    core_cycles(400);

    // Saturated writes to one weight list, page 7 not in use
    for (int cycle = 0; cycle < 40; cycle++)
      ids.push_back(bus_push(1, ADDR_WEIGHT + 16'(4 * (16 * 7 + cycle % 16)), random32()));
    wait_ids(ids, 0);
    writes_before = writes_done;
    instants_before = output_instants;
    for (int cycle = 0; cycle < 480; cycle++)
      ids.push_back(bus_push(1, ADDR_WEIGHT + 16'(4 * (16 * 7 + cycle % 16)), random32()));
    wait_ids(ids, 0);
    instants_after = output_instants;
    rate = real'(writes_done - writes_before) / real'(instants_after - instants_before);
    $display("FIGURE writes_per_instant %0.2f", rate);
    check(rate >= 3.9, $sformatf("%0.2f writes per instant to one SRAM, expected 4", rate));

    // Mixed traffic: other lists, table words with their own values or out
    // of reach, power sums, registers
    for (int round = 0; round < 900; round++) begin
      int pick;
      pick = random_range(0, 9);
      if (pick <= 1) begin
        int lane;
        lane = random_range(0, LANES - 1);
        ids.push_back(bus_push(1, ADDR_WEIGHT + 16'(lane * 16'h400) + 16'(4 * (16 * random_range(8, 15) + random_range(0, 15))),
                               random32()));
      end else if (pick <= 3) begin
        int index;
        bit known;
        bit [15:0] address;
        index = random_range(0, TABLE_WORDS - 1);
        address = ADDR_TABLE + 16'(8 * index + 4 * random_range(0, 1));
        ids.push_back(bus_push(1, address, model.bus_read(address, known)));
      end else if (pick <= 5) begin
        ids.push_back(bus_push(1, trial_address(random_range(0, TRIAL_WORDS - 1)), random32()));
      end else if (pick <= 7) begin
        bit [15:0] address;
        address = ADDR_POWER + 16'(4 * random_range(0, FEEDS - 1));
        power_address.push_back(address);
        power_first.push_back(model.instants);
        power_ids.push_back(bus_push(0, address, '0));
        ids.push_back(power_ids[$]);
      end else if (pick == 8) begin
        ids.push_back(bus_push(1, ADDR_CTRL, {24'd0, 4'(page_in_use), 3'd0, 1'b1}));
      end else begin
        ids.push_back(bus_push(1, ADDR_STATUS, 32'd0));
      end
      if (round % 8 == 7)
        wait_ids(ids, 1);
    end
    wait_ids(ids, 1);
    stop_stream();

    // Every write landed and every power read was a valid sum
    check_power_reads(power_address, power_ids, power_first, 8);
    for (int cycle = 0; cycle < 16; cycle++)
      for (int lane = 0; lane < LANES; lane++)
        bus_check(ADDR_WEIGHT + 16'(lane * 16'h400) + 16'(4 * (16 * 7 + cycle)), "weight page 7 ");
    for (int number = 0; number < TRIAL_WORDS; number += 5)
      bus_check(trial_address(number), "trial word ");
    for (int index = 0; index < TABLE_WORDS; index += 7)
      bus_check(ADDR_TABLE + 16'(8 * index), "table ");
    bus_check(ADDR_STATUS, "STATUS ");
    $display("bus_load: %0d output instants, %0d writes", output_instants, writes_done);
  endtask

  // Waits for transfers; the model follows writes in order
  task wait_ids(ref int ids [$], input bit allow_reads);
    while (ids.size() > 0) begin
      int id;
      id = ids.pop_front();
      bus_wait(id);
      check(transfers[id].state == XFER_DONE && !transfers[id].response,
            $sformatf("transfer to %h failed", transfers[id].address));
      if (transfers[id].write && transfers[id].state == XFER_DONE && !transfers[id].response)
        model.bus_write(transfers[id].address, transfers[id].wdata);
    end
  endtask

  // Power-sum reads during traffic: each must be a sum that its word held
  int power_reads_checked;
  int power_reads_unknown;

  task check_power_reads(bit [15:0] address [$], int ids [$], longint first [$], int slack);
    foreach (ids[index]) begin
      bit known;
      bit valid;
      valid = model.power_value_valid((address[index] - ADDR_POWER) >> 2, first[index] - slack,
                                      transfers[ids[index]].done_starts + slack,
                                      longint'(transfers[ids[index]].rdata), known);
      if (!known) begin
        power_reads_unknown++;
        continue;
      end
      power_reads_checked++;
      check(valid, $sformatf("power read of %h returned %0d, not a sum held between instants %0d and %0d",
                             address[index], transfers[ids[index]].rdata, first[index] - slack,
                             transfers[ids[index]].done_starts + slack));
    end
  endtask

  // --------------------------------------------------------------------------
  // plan_flags: plan rule violations
  // --------------------------------------------------------------------------

  task flags_case(int page, bit [3:0] expected, int count, int gap, string name);
    bit [31:0] data;
    // Valid instants first, so the entries hold known values
    set_run(0);
    bus_sync();
    queue_instants(3, 0, 2047);
    wait_idle();
    bus_write(ADDR_STATUS, 32'hF);
    bus_check(ADDR_STATUS, {name, " STATUS before "});
    set_run(page);
    bus_sync();
    if (gap > 0)
      queue_spaced_instants(count, gap, 2047);
    else
      queue_instants(count, 0, 2047);
    wait_idle();
    bus_read(ADDR_STATUS, data);
    check(data[3:0] == expected, $sformatf("%s: STATUS %b, expected %b", name, data[3:0], expected));
    check(model.status == expected, $sformatf("%s: model STATUS %b, expected %b", name, model.status, expected));

    // Write 0 keeps the flags, write 1 clears its own bit only
    bus_write(ADDR_STATUS, 32'h0);
    bus_check(ADDR_STATUS, {name, " STATUS after writing 0 "});
    for (int flag = 0; flag < 4; flag++)
      if (expected[flag]) begin
        bus_write(ADDR_STATUS, 32'(1 << flag));
        bus_check(ADDR_STATUS, {name, " STATUS after W1C "});
      end
    check(model.status == 0, $sformatf("%s: STATUS not cleared in the model", name));
  endtask

  // Non-zero sums in every entry, then a core reset and instants on a page
  task reset_entries_case(int page, int count);
    bit [31:0] data;
    set_run(0);
    bus_sync();
    queue_instants(3, 0, 2047);
    wait_idle();
    set_core_pin(1'b0);
    #(RESET_LOW_NS);
    set_core_pin(1'b1);
    wait_core_ready();
    wait_fabric_ready();
    bus_check(ADDR_STATUS, "STATUS after a core reset ");
    set_run(page);
    bus_sync();
    queue_instants(count, 0, 2047);
    wait_idle();
    bus_read(ADDR_STATUS, data);
    check(data[2] == 1'b1, $sformatf("page %0d after a core reset: NO_FIRST not set", page));
    bus_write(ADDR_STATUS, 32'hF);
  endtask

  task test_plan_flags();
    bit [31:0] words [LANES][PAGE_WEIGHTS];
    int feed;

    load_table(1);
    load_gains(600, 1800);
    stream_scale = 2047;
    fixed_beam0 = 1;

    // Page 0 valid
    plan_clear_constraints(1500);
    void'(make_plan(words));
    load_page(0, words);

    // Page 1: lanes 0 and 1 write feed 6 in cycle 9, lane 2 and lane 1
    // write feed 9 in cycle 12 with the lost write carrying the first flag
    plan_clear_constraints(1500);
    plan_fixed[0][3] = 1;
    plan_fixed_word[0][3] = weight_word(700, -300, 1, 6, 1, 0);
    plan_fixed[0][9] = 1;
    plan_fixed_word[0][9] = weight_word(-900, 400, 2, 6, 0, 0);
    plan_fixed[1][9] = 1;
    plan_fixed_word[1][9] = weight_word(1200, 800, 3, 6, 0, 0);
    plan_fixed[1][6] = 1;
    plan_fixed_word[1][6] = weight_word(500, 500, 0, 9, 1, 0);
    plan_fixed[1][12] = 1;
    plan_fixed_word[1][12] = weight_word(-1500, 100, 0, 9, 0, 0);
    plan_fixed[2][12] = 1;
    plan_fixed_word[2][12] = weight_word(300, -1100, 1, 9, 1, 1);
    plan_exclusive[6] = 1;
    plan_exclusive[9] = 1;
    if (!make_plan(words))
      fail("no collision plan");
    load_page(1, words);

    // Page 2: feed 15 first written in cycle 0 and feed 12 in cycle 2, so the
    // drain of the previous instant has not read them yet
    plan_clear_constraints(1500);
    plan_fixed[2][0] = 1;
    plan_fixed_word[2][0] = weight_word(1000, -600, 2, 15, 1, 0);
    plan_fixed[2][5] = 1;
    plan_fixed_word[2][5] = weight_word(-400, 900, 1, 15, 0, 0);
    plan_fixed[1][2] = 1;
    plan_fixed_word[1][2] = weight_word(-1800, -200, 3, 12, 1, 0);
    plan_exclusive[15] = 1;
    plan_exclusive[12] = 1;
    if (!make_plan(words))
      fail("no overrun plan");
    load_page(2, words);

    // Page 3: feed 10 has two weights and no first flag
    plan_clear_constraints(1500);
    plan_fixed[0][8] = 1;
    plan_fixed_word[0][8] = weight_word(2047, 1500, 0, 10, 0, 0);
    plan_fixed[2][13] = 1;
    plan_fixed_word[2][13] = weight_word(-1700, 1900, 3, 10, 0, 0);
    plan_exclusive[10] = 1;
    if (!make_plan(words))
      fail("no missing-first plan");
    load_page(3, words);

    // Page 4: feed 7 has no weight at all
    plan_clear_constraints(1500);
    plan_exclusive[7] = 1;
    if (!make_plan(words))
      fail("no empty-feed plan");
    load_page(4, words);

    // Page 5: feed 11 gets a weight without first flag in cycle 8 before its
    // first weight in cycle 14
    plan_clear_constraints(1500);
    plan_fixed[1][8] = 1;
    plan_fixed_word[1][8] = weight_word(1300, -1300, 2, 11, 0, 0);
    plan_fixed[0][14] = 1;
    plan_fixed_word[0][14] = weight_word(-600, 700, 1, 11, 1, 0);
    plan_fixed[2][15] = 1;
    plan_fixed_word[2][15] = weight_word(900, 900, 0, 11, 0, 0);
    plan_exclusive[11] = 1;
    if (!make_plan(words))
      fail("no late-first plan");
    load_page(5, words);
    bus_sync();

    flags_case(0, 4'b0000, 6, 0, "valid plan");
    flags_case(1, 4'b0001, 8, 0, "COLLISION");
    flags_case(2, 4'b0010, 10, 0, "OVERRUN");
    flags_case(3, 4'b0100, 12, 0, "NO_FIRST without first");
    flags_case(4, 4'b0100, 6, 0, "NO_FIRST no weight");
    flags_case(5, 4'b0100, 6, 0, "NO_FIRST late first");
    flags_case(2, 4'b0000, 6, 60, "OVERRUN spaced");

    // Missing first flags over many instants wrap the 18-bit entry
    flags_case(3, 4'b0100, 60, 0, "NO_FIRST wrap");
    check(model.hit_accumulator_wrap > 0, "accumulator wrap not reached");

    // Entries reset to 0. Page 13 has no first flag at all and page 4 no
    // weight for feed 7, so after a core reset their sums start from 0.
    for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++)
      for (int lane = 0; lane < LANES; lane++)
        words[lane][cycle] = weight_word(random_weight(1500), random_weight(1500), random_range(0, 3),
                                         (3 * cycle + lane) % FEEDS, 0, random_range(0, 1));
    load_page(13, words);
    reset_entries_case(13, 2);
    reset_entries_case(4, 1);
    check(model.overruns > 0 && model.collisions > 0 && model.no_firsts > 0, "a plan rule case was not reached");
    $display("plan_flags: %0d collisions, %0d overruns, %0d missing first, %0d wraps", model.collisions,
             model.overruns, model.no_firsts, model.hit_accumulator_wrap);
  endtask

  // --------------------------------------------------------------------------
  // framing: TLAST early, late and missing, core resets in each beat
  // --------------------------------------------------------------------------
  task framing_flag(bit expected, string name);
    bit [31:0] data;
    bus_read(ADDR_STATUS, data);
    check(data[3] == expected, $sformatf("%s: FRAMING %0d, expected %0d", name, data[3], expected));
    check(model.status[3] == expected, $sformatf("%s: model FRAMING %0d", name, model.status[3]));
    bus_write(ADDR_STATUS, 32'h8);
    bus_check(ADDR_STATUS, {name, " STATUS "});
  endtask

  task test_framing();
    load_table(1);
    load_gains(600, 1800);
    load_valid_page(6, 2047);
    page_in_use = 6;
    set_run(page_in_use);
    bus_sync();
    stream_scale = 2047;

    queue_instants(5, 0, 2047);
    wait_idle();
    framing_flag(0, "clean");

    // TLAST on beat 0, then on beat 1
    for (int beat = 0; beat < 2; beat++) begin
      queue_instants(3, 0, 2047);
      for (int index = 0; index <= beat; index++)
        queue_beat(index == beat, 0, index);
      queue_instants(4, random_range(0, 3), 2047);
      wait_idle();
      framing_flag(1, $sformatf("TLAST on beat %0d", beat));
    end

    // TLAST late: a fourth beat carries it
    queue_instants(3, 0, 2047);
    for (int index = 0; index < 4; index++)
      queue_beat(index == 3, 0, index);
    queue_instants(4, 0, 2047);
    wait_idle();
    framing_flag(1, "TLAST late");

    // TLAST missing: the next instant is discarded with it
    queue_instants(3, 0, 2047);
    for (int index = 0; index < 3; index++)
      queue_beat(0, 0, index);
    queue_instants(5, 1, 2047);
    wait_idle();
    framing_flag(1, "TLAST missing");

    // Long run of stray TLAST beats while instants are in flight
    queue_instants(2, 0, 2047);
    for (int index = 0; index < 7; index++)
      queue_beat(1, random_range(0, 2), 0);
    queue_instants(4, 0, 2047);
    wait_idle();
    framing_flag(1, "stray TLAST");

    // Core reset in each beat of an instant, in mid-traffic
    // A slow source resumes in the middle of the instant, a fast one may
    // complete it before the reset acts
    for (int beat = 0; beat < LANES; beat++) begin
      for (int variant = 0; variant < 2; variant++) begin
        stream_beat_gap = variant == 0 ? 5 : 0;
        streaming = 1;
        core_cycles(random_range(60, 200));
        do begin
          @(posedge port.clk_core);
          #0.2;
        end while (accepted_cycle != core_cycle || accepted_index != beat);
        #(variant == 0 ? 0.3 : core_period_ns * 0.4);
        set_core_pin(1'b0);
        #(RESET_LOW_NS);
        set_core_pin(1'b1);
        wait_core_ready();
        wait_fabric_ready();
        restore_core(page_in_use, 0);
        core_cycles(200);
        stop_stream();
        stream_beat_gap = 0;
        $display("framing: core reset after beat %0d, resumed at beat %0d, FRAMING expected %0d", beat,
                 resumed_index, model.status[3]);
        framing_flag(model.status[3], $sformatf("core reset after beat %0d", beat));
      end
    end
    for (int beat = 0; beat < LANES; beat++)
      check(resumed_at[beat] > 0, $sformatf("no core reset resumed the stream at beat %0d", beat));
    check(model.framings >= 8, $sformatf("%0d framing events", model.framings));
    $display("framing: %0d framing events, %0d output instants", model.framings, output_instants);
  endtask

  // --------------------------------------------------------------------------
  // saturation: arithmetic limits
  // --------------------------------------------------------------------------
  task test_saturation();
    bit [31:0] words [LANES][PAGE_WEIGHTS];
    bit [15:0] address [$];
    bit [31:0] data [$];

    load_table(2);

    // Unity segments for feeds 0 and 1
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int feed = 0; feed < 2; feed++) begin
        bit [63:0] word;
        word = table_entry(16384, 0, 0, 0);
        address.push_back(ADDR_TABLE + 16'(8 * (SEGMENTS * feed + segment)));
        data.push_back(word[31:0]);
        address.push_back(ADDR_TABLE + 16'(8 * (SEGMENTS * feed + segment) + 4));
        data.push_back(word[63:32]);
      end
    bus_write_burst(address, data);

    // Gains: unity for feed 0, full scale for feed 1, then the extremes
    for (int feed = 0; feed < FEEDS; feed++) begin
      int gain;
      gain = feed == 0 ? 1024 : feed == 1 ? 4095 : feed % 4 == 0 ? 0 : feed % 4 == 1 ? 4095 :
             feed % 4 == 2 ? 1 : random_range(2048, 4095);
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'(gain));
    end

    // Feed 0: full-scale negative weight and sample give +8192, saturated to
    // +8191. Feed 1: three products of -4094 each, so both gained parts
    // saturate and the power reaches the top segment.
    plan_clear_constraints(-1);
    plan_fixed[0][0] = 1;
    plan_fixed_word[0][0] = weight_word(-2048, -2048, 0, 0, 1, 0);
    for (int cycle = 1; cycle < 4; cycle++) begin
      plan_fixed[0][cycle] = 1;
      plan_fixed_word[0][cycle] = weight_word(2047, 0, 0, 1, cycle == 1, 0);
    end
    plan_exclusive[0] = 1;
    plan_exclusive[1] = 1;
    if (!make_plan(words))
      fail("no saturation plan");
    load_page(9, words);
    page_in_use = 9;
    set_run(page_in_use);
    bus_sync();

    fixed_beam0 = 1;
    queue_instants(40, 0, -1);
    wait_idle();
    queue_instants(20, 0, 2047);
    wait_idle();

    // Random extreme plans on other pages
    for (int page = 10; page < 13; page++) begin
      plan_clear_constraints(-1);
      if (!make_plan(words))
        fail("no extreme plan");
      load_page(page, words);
      page_in_use = page;
      set_run(page_in_use);
      bus_sync();
      queue_instants(25, 0, -1);
      wait_idle();
    end
    fixed_beam0 = 0;

    check(model.hit_product_limit > 0, "the +8192 product was not reached");
    check(model.hit_gain_saturation > 0, "gain saturation was not reached");
    check(model.hit_table_saturation > 0, "table saturation was not reached");
    check(model.hit_output_saturation > 0, "output saturation was not reached");
    check(model.hit_top_segment > 0, "segment 31 was not reached");
    check(model.hit_gain_zero > 0, "gain 0 was not used");
    $display("saturation: product limit %0d, gain sat %0d, table sat %0d, output sat %0d, top segment %0d",
             model.hit_product_limit, model.hit_gain_saturation, model.hit_table_saturation,
             model.hit_output_saturation, model.hit_top_segment);
  endtask

  // --------------------------------------------------------------------------
  // top_segments: powers in table segments 17 to 31
  // --------------------------------------------------------------------------

  // Lane 0 writes feed c in cycle c, lane 1 feed c + 4 and lane 2 feed c + 2
  // (mod 16), so every feed gets three weights and the earliest carries the
  // first flag
  function void triple_plan(input longint weight_i [FEEDS], input longint weight_q [FEEDS], input int beam [FEEDS],
                            output bit [31:0] words [LANES][PAGE_WEIGHTS]);
    int offset [3];
    offset = '{0, 4, 2};
    for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++)
      for (int lane = 0; lane < LANES; lane++) begin
        int feed;
        int first_cycle;
        feed = (cycle + offset[lane]) % FEEDS;
        first_cycle = feed >= 4 ? feed - 4 : feed >= 2 ? feed - 2 : feed;
        words[lane][cycle] = weight_word(weight_i[feed], weight_q[feed], beam[feed], feed, cycle == first_cycle, 0);
      end
  endfunction

  // Every lane gets the same four beam samples
  function void queue_lane_instant(longint sample_i [4], longint sample_q [4]);
    source_beat_t beat;
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data = beam_beat(sample_i, sample_q);
      beat.last = lane == LANES - 1;
      beat.gap = 0;
      beat.index = lane;
      source_queue.push_back(beat);
    end
  endfunction

  function longint port_field(int feed, int part);
    return longint'($signed(received_beats[feed / 4][32 * (feed % 4) + 16 * part +: 16]));
  endfunction

  task segment_instants(int page, longint sample_i [4], longint sample_q [4]);
    set_run(page);
    bus_sync();
    queue_lane_instant(sample_i, sample_q);
    queue_lane_instant(sample_i, sample_q);
    wait_idle();
  endtask

  task test_top_segments();
    bit [31:0] words [LANES][PAGE_WEIGHTS];
    bit [15:0] address [$];
    bit [31:0] data [$];
    longint weight_i [FEEDS];
    longint weight_q [FEEDS];
    int beam [FEEDS];
    longint full_i [4];
    longint full_q [4];
    longint sweep_i [4];
    longint sweep_q [4];
    int hits_before [SEGMENTS];
    int hits [SEGMENTS];
    int zero_fields;
    int unused;

    hits_before = model.hit_segment;

    // Segments 0 to 16 unity, 17 to 31 zero gain
    for (int index = 0; index < TABLE_WORDS; index++) begin
      bit [63:0] word;
      word = index % SEGMENTS <= 16 ? table_entry(16384, 0, 0, 0) : table_entry(0, 0, 0, 0);
      address.push_back(ADDR_TABLE + 16'(8 * index));
      data.push_back(word[31:0]);
      address.push_back(ADDR_TABLE + 16'(8 * index + 4));
      data.push_back(word[63:32]);
    end
    bus_write_burst(address, data);
    for (int feed = 0; feed < FEEDS; feed++)
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'(GAIN_MAX));

    // Page 1: full scale with each sign. Beam b of every lane has I and Q
    // at -2048 or +2047, feed f takes beam f mod 4 and weight I -2048 or
    // +2047, so its three products are equal and gI and gQ saturate.
    full_i = '{-2048, 2047, -2048, 2047};
    full_q = '{-2048, -2048, 2047, 2047};
    for (int feed = 0; feed < FEEDS; feed++) begin
      weight_i[feed] = (feed / 4) % 2 == 0 ? -2048 : 2047;
      weight_q[feed] = 0;
      beam[feed] = feed % 4;
    end
    triple_plan(weight_i, weight_q, beam, words);
    load_page(1, words);

    // Page 2: beam (2047, 0), gI at full scale and gQ chosen so that the
    // power of feed f lies in the middle of segment 16 + f
    sweep_i = '{2047, 2047, 2047, 2047};
    sweep_q = '{0, 0, 0, 0};
    for (int feed = 0; feed < FEEDS; feed++) begin
      real middle;
      real gained;
      int weight;
      middle = 16384.0 * real'(16 + feed) + 8192.0;
      gained = $sqrt(middle * 4096.0 - 32767.0 * 32767.0);
      weight = $rtoi(gained * 1024.0 / real'(GAIN_MAX) / 3.0 * 1024.0 / 2047.0 + 0.5);
      weight_i[feed] = feed % 2 == 0 ? 2047 : -2048;
      weight_q[feed] = (feed / 2) % 2 == 0 ? longint'(weight) : -longint'(weight);
      beam[feed] = 0;
    end
    triple_plan(weight_i, weight_q, beam, words);
    load_page(2, words);

    // Page 3: random extreme plan
    plan_clear_constraints(-1);
    if (!make_plan(words))
      fail("no extreme plan");
    load_page(3, words);

    // Full scale: every field at the port is 0, because segment 31 has zero gain
    segment_instants(1, full_i, full_q);
    zero_fields = 0;
    for (int feed = 0; feed < FEEDS; feed++)
      for (int part = 0; part < 2; part++)
        if (port_field(feed, part) == 0)
          zero_fields++;
    $display("top_segments: full scale, %0d of 32 fields 0 at the port", zero_fields);
    check(zero_fields == 2 * FEEDS,
          $sformatf("full scale: %0d of 32 fields 0 at the port, expected all, since segment 31 has zero gain",
                    zero_fields));

    // Sweep: feed 0 in segment 16 at unity, feeds 1 to 15 in zero segments
    segment_instants(2, sweep_i, sweep_q);
    for (int feed = 0; feed < FEEDS; feed++) begin
      $display("top_segments: sweep, feed %2d at the port I %5d Q %5d", feed, port_field(feed, 0),
               port_field(feed, 1));
      if (feed == 0)
        check(port_field(feed, 0) != 0 && port_field(feed, 1) != 0,
              "sweep: feed 0 is 0 at the port, expected segment 16 at unity");
      else
        check(port_field(feed, 0) == 0 && port_field(feed, 1) == 0,
              $sformatf("sweep: feed %0d is I %0d Q %0d at the port, expected 0 from segment %0d", feed,
                        port_field(feed, 0), port_field(feed, 1), 16 + feed));
    end

    set_run(3);
    bus_sync();
    queue_instants(40, 0, -1);
    wait_idle();

    // Random table: every index and fraction bit changes the output
    load_table(1);
    segment_instants(1, full_i, full_q);
    segment_instants(2, sweep_i, sweep_q);
    load_gains(2048, GAIN_MAX);
    set_run(3);
    bus_sync();
    queue_instants(40, 0, -1);
    wait_idle();

    // Segment coverage of this test
    unused = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      hits[segment] = model.hit_segment[segment] - hits_before[segment];
      if (segment > 16 && hits[segment] == 0)
        unused++;
    end
    $display("top_segments: feed outputs by segment: %p", hits);
    check(unused == 0, $sformatf("%0d of segments 17 to 31 were never used", unused));
    check(hits[SEGMENTS - 1] >= 4 * FEEDS, $sformatf("segment 31 used by %0d feed outputs, expected at least %0d",
                                                     hits[SEGMENTS - 1], 4 * FEEDS));
  endtask

  // --------------------------------------------------------------------------
  // feed_clamp: feed output clamped to -8191 and +8191
  // --------------------------------------------------------------------------

  // Rounded output before the clamp. Beat 0 rounds to -8192 in I and below
  // it in Q, beat 1 the reverse, and beats 2 and 3 give +8191 and -8191.
  function longint clamp_target(int feed, bit quadrature);
    longint below [4];
    below = '{-8193, -8200, -9000, -10239};
    case (feed / 4)
      0:       return quadrature ? below[feed % 4] : -8192;
      1:       return quadrature ? -8192 : below[feed % 4];
      2:       return quadrature ? -8191 : 8191;
      default: return quadrature ? 8191 : -8191;
    endcase
  endfunction

  // Lanes 0 and 1 read the sample -2048, so their products are -2 times the
  // weight, and lane 2 reads 1024, so its product equals the weight. With
  // gain 2048 and table gain -32768 the rounded output is exactly minus the
  // entry.
  function longint clamp_weight(int lane, longint target);
    longint full_scale;
    full_scale = target < 0 ? -2048 : 2047;
    if (lane < 2)
      return full_scale;
    return 4 * full_scale - target;
  endfunction

  function void queue_clamp_instant();
    longint sample_i [4];
    longint sample_q [4];
    source_beat_t beat;
    sample_i = '{-2048, 1024, 0, 0};
    sample_q = '{0, 0, 0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data = beam_beat(sample_i, sample_q);
      beat.last = lane == LANES - 1;
      beat.gap = 0;
      beat.index = lane;
      source_queue.push_back(beat);
    end
  endfunction

  int clamp_rounded_low;
  int clamp_below;
  int clamp_limits;

  // Every targeted field of the last output instant, from its entry through
  // the rounded value to the port
  function void check_clamp_outputs(string label);
    tbf_instant instant;
    instant = last_output_instant;
    if (instant == null) begin
      fail({label, ": no output instant"});
      return;
    end
    for (int feed = 0; feed < FEEDS; feed++) begin
      longint entry [2];
      longint gained [2];
      longint rounded [2];
      longint port [2];
      longint power;
      longint table_i;
      longint table_q;
      entry[0] = instant.drain_i[feed];
      entry[1] = instant.drain_q[feed];
      check(instant.gain[feed] == 2048, $sformatf("%s feed %0d: gain %0d, expected 2048", label, feed,
                                                  instant.gain[feed]));
      gained[0] = apply_gain(entry[0], instant.gain[feed]);
      gained[1] = apply_gain(entry[1], instant.gain[feed]);
      power = power_of(gained[0], gained[1]);
      interpolate(model.table_word[table_index(feed, power)], power, table_i, table_q);
      rounded[0] = (gained[0] * table_i - gained[1] * table_q + 32768) >>> 16;
      rounded[1] = (gained[0] * table_q + gained[1] * table_i + 32768) >>> 16;
      port[0] = longint'($signed(received_beats[feed / 4][32 * (feed % 4) +: 16]));
      port[1] = longint'($signed(received_beats[feed / 4][32 * (feed % 4) + 16 +: 16]));
      for (int part = 0; part < 2; part++) begin
        longint target;
        longint expected;
        string name;
        target = clamp_target(feed, part);
        expected = target < -8191 ? -8191 : target;
        name = $sformatf("%s feed %0d %s", label, feed, part == 0 ? "I" : "Q");
        check(entry[part] == -target, $sformatf("%s: entry %0d, expected %0d", name, entry[part], -target));
        check(rounded[part] == target, $sformatf("%s: rounds to %0d, expected %0d", name, rounded[part], target));
        check(port[part] == expected, $sformatf("%s: m_axis_feed_tdata field %0d, expected %0d", name, port[part],
                                                expected));
        if (target == -8192)
          clamp_rounded_low++;
        else if (target < -8192)
          clamp_below++;
        else
          clamp_limits++;
      end
      $display("feed_clamp: %s, feed %2d (beat %0d slot %0d): I rounds to %6d, port %6d; Q rounds to %6d, port %6d",
               label, feed, feed / 4, feed % 4, rounded[0], port[0], rounded[1], port[1]);
    end
  endfunction

  task test_feed_clamp();
    bit [31:0] words [LANES][PAGE_WEIGHTS];
    bit [15:0] address [$];
    bit [31:0] data [$];
    bit [63:0] word;
    bit [31:0] value;
    int power_matches;

    // Table gain -2 and feed gain 2 for every feed
    word = table_entry(-32768, 0, 0, 0);
    for (int index = 0; index < TABLE_WORDS; index++) begin
      address.push_back(ADDR_TABLE + 16'(8 * index));
      data.push_back(word[31:0]);
      address.push_back(ADDR_TABLE + 16'(8 * index + 4));
      data.push_back(word[63:32]);
    end
    bus_write_burst(address, data);
    for (int feed = 0; feed < FEEDS; feed++)
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'd2048);

    // Lane l writes feed f in cycle f - l (mod 16), so the lanes write
    // distinct feeds and every first weight lies in cycle f - 2 or later
    for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++)
      for (int lane = 0; lane < LANES; lane++) begin
        int feed;
        feed = (cycle + lane) % FEEDS;
        words[lane][cycle] = weight_word(clamp_weight(lane, clamp_target(feed, 0)),
                                         clamp_weight(lane, clamp_target(feed, 1)), lane == 2 ? 1 : 0, feed,
                                         cycle == (feed < 2 ? 0 : feed - 2), 0);
      end
    load_page(2, words);
    page_in_use = 2;
    set_run(page_in_use);
    bus_sync();

    // Monitor off, then the same instant summed into slot 0
    queue_clamp_instant();
    wait_idle();
    check_clamp_outputs("monitor off");
    bus_write(ADDR_MON_CTRL, 32'd1);
    queue_clamp_instant();
    wait_idle();
    check_clamp_outputs("monitor on");
    bus_write(ADDR_MON_CTRL, 32'd0);

    // Power sums come from the gained values, which the clamp leaves alone
    power_matches = 0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      longint expected;
      expected = power_of(-2 * clamp_target(feed, 0), -2 * clamp_target(feed, 1));
      bus_read(ADDR_POWER + 16'(4 * feed), value);
      check(longint'(value) == expected, $sformatf("POWER[%0d] %0d, expected %0d", feed, value, expected));
      if (longint'(value) == expected)
        power_matches++;
      bus_check(ADDR_POWER + 16'(4 * feed), "POWER ");
    end
    bus_check(ADDR_STATUS, "STATUS ");

    $display("feed_clamp: fields checked at the port: %0d rounding to -8192, %0d below -8192, %0d at +8191 or -8191",
             clamp_rounded_low, clamp_below, clamp_limits);
    $display("feed_clamp: %0d of %0d power sums equal P of the gained values", power_matches, FEEDS);
    check(clamp_rounded_low == 16 && clamp_below == 16 && clamp_limits == 32,
          $sformatf("fields checked: %0d at -8192, %0d below, %0d at the limits", clamp_rounded_low, clamp_below,
                    clamp_limits));
  endtask

  // --------------------------------------------------------------------------
  // window: power monitor across window boundaries
  // --------------------------------------------------------------------------
  task window_boundary_checks(int window_number);
    bit [31:0] data;
    int done_slot;
    done_slot = (model.slot + SLOTS - 1) % SLOTS;
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_POWER + 16'(4 * (FEEDS * done_slot + feed)), $sformatf("window %0d POWER ", window_number));
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_GAIN + 16'(4 * feed), $sformatf("window %0d GAIN ", window_number));
    bus_read(ADDR_MON_STATE, data);
    check(data[3:0] == 4'(model.slot), $sformatf("MON_STATE SLOT %0d, expected %0d", data[3:0], model.slot));
    check(data[26:16] >= 11'(model.window) && data[26:16] <= 11'(model.window + 12),
          $sformatf("MON_STATE WINDOW %0d, model at %0d", data[26:16], model.window));
  endtask

  task test_window();
    bit [31:0] words [LANES][PAGE_WEIGHTS];
    bit [15:0] power_address [$];
    int power_ids [$];
    longint power_first [$];
    int boundary;
    int gains_after_first [FEEDS];

    load_table(1);
    for (int feed = 0; feed < FEEDS; feed++)
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'(GAIN_UNITY));

    // Feeds 0 to 3 strong, 4 to 7 silent, 8 to 15 moderate
    plan_clear_constraints(0);
    for (int feed = 0; feed < FEEDS; feed++)
      plan_scale[feed] = feed < 4 ? 2047 : feed < 8 ? 0 : feed < 12 ? 1000 : 600;
    if (!make_plan(words))
      fail("no window plan");
    load_page(4, words);
    page_in_use = 4;
    set_run(page_in_use);
    bus_sync();
    stream_scale = 2047;

    // Monitor enabled after instants with ENABLE at 0
    queue_instants(3, 0, 2047);
    wait_idle();
    bus_write(ADDR_MON_TARGET, 32'(3500 << 10));
    bus_write(ADDR_MON_CTRL, {19'd0, 5'd10, 7'd0, 1'b1});
    bus_check(ADDR_MON_CTRL, "MON_CTRL ");
    bus_check(ADDR_MON_TARGET, "MON_TARGET ");

    stream_gap_max = 6;
    streaming = 1;
    boundary = 0;
    while (boundary < 2) begin
      // Power reads of the current slot at random phases
      for (int index = 0; index < 4; index++) begin
        bit [15:0] address;
        address = ADDR_POWER + 16'(4 * (FEEDS * model.slot + random_range(0, FEEDS - 1)));
        power_address.push_back(address);
        power_first.push_back(model.instants);
        power_ids.push_back(bus_push(0, address, '0));
      end
      bus_wait(power_ids[$]);
      if (model.instants >= (boundary + 1) * WINDOW_INSTANTS + 12) begin
        boundary++;
        window_boundary_checks(boundary);
        if (boundary == 1)
          gains_after_first = model.gain_register;
      end
      if (model.instants > 3 * WINDOW_INSTANTS) begin
        fail("window boundary checks never ran");
        break;
      end
    end
    core_cycles(100);
    stop_stream();
    stream_gap_max = 0;
    check_power_reads(power_address, power_ids, power_first, 3);

    // Clamps and recovery
    check(model.hit_gain_clamp_low > 0, "no gain clamped at 0");
    check(model.hit_gain_clamp_high > 0, "no gain clamped at 4095");
    check(gains_after_first[0] == 0 && model.gain_register[0] > 0,
          $sformatf("feed 0 gain %0d after the first window and %0d after the second, expected 0 then above 0",
                    gains_after_first[0], model.gain_register[0]));
    check(power_reads_checked > 100, $sformatf("only %0d power reads checked", power_reads_checked));
    $display("window: %0d output instants, slot %0d, %0d power reads checked, %0d undefined",
             output_instants, model.slot, power_reads_checked, power_reads_unknown);
    $display("window: gains after window 1: %p", gains_after_first);
    $display("window: gains after window 2: %p", model.gain_register);
  endtask

  // --------------------------------------------------------------------------
  // gain_update: the update at a window end against ENABLE cleared
  // --------------------------------------------------------------------------

  // Latency of a register write, from its address phase to the core edge
  // that opens the first cycle with the new value. An instant starts in the
  // cycle after the first one with CTRL.RUN at 1, so a loaded instant that
  // waits for RUN shows it.
  real register_latency_ns;
  longint start_history [$];

  function real cycle_time(longint cycle);
    return core_edge_time + real'(cycle - core_cycle) * core_period_ns;
  endfunction

  task measure_register_latency();
    real total;
    real lowest;
    real highest;
    total = 0.0;
    lowest = 1.0e9;
    highest = 0.0;
    for (int round = 0; round < 5; round++) begin
      int id;
      int cycles;
      longint starts_before;
      real latency;
      bus_write(ADDR_CTRL, {24'd0, 4'(page_in_use), 3'd0, 1'b0});
      bus_sync();
      queue_instants(1, 0, 2047);
      cycles = 0;
      while (loaded.size() == 0 && cycles < 200) begin
        @(posedge port.clk_core);
        cycles++;
      end
      core_cycles(random_range(5, 17));
      @(posedge port.clk_fabric);
      #1;
      starts_before = starts;
      id = bus_push(1, ADDR_CTRL, {24'd0, 4'(page_in_use), 3'd0, 1'b1});
      bus_wait(id);
      check(transfers[id].state == XFER_DONE && !transfers[id].response, "CTRL write failed");
      model.bus_write(ADDR_CTRL, {24'd0, 4'(page_in_use), 3'd0, 1'b1});
      cycles = 0;
      while (starts == starts_before && cycles < 500) begin
        @(posedge port.clk_core);
        cycles++;
      end
      if (starts == starts_before) begin
        fail("no instant started after CTRL.RUN was set");
        return;
      end
      latency = cycle_time(last_start_cycle - 1) - transfers[id].address_time;
      total += latency;
      lowest = latency < lowest ? latency : lowest;
      highest = latency > highest ? latency : highest;
      wait_idle();
    end
    register_latency_ns = total / 5.0;
    $display("gain_update: register write latency %0.1f ns (%0.1f to %0.1f) from the address phase", register_latency_ns,
             lowest, highest);
  endtask

  // One window at full rate with all gains 1000, so that every new gain is
  // 4095. MON_CTRL is cleared so that ENABLE first reads 0 about target
  // cycles after D, the drain read of feed 0 of the window's last instant,
  // and with_writes adds GAIN[0..15] = 100..115 right behind it.
  task update_trial(int trial, bit with_writes, int target);
    tbf_instant last_instant;
    longint starts_before;
    longint last_drain;
    longint cycles;
    int control_id;
    int gain_ids [FEEDS];
    int first_index;
    int spacing [2];
    real aim;
    real drain_time;
    real disable_cycle;
    bit [31:0] data;
    int update_before;
    int new_before;
    int mismatches_before;
    int errors_before;
    string outcome;

    for (int feed = 0; feed < FEEDS; feed++)
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'd1000);
    bus_write(ADDR_MON_TARGET, 32'h7FFF_FFFF);
    bus_write(ADDR_MON_CTRL, 32'd1);
    bus_sync();
    update_before = update_instants;
    new_before = update_new_sets;
    mismatches_before = update_mismatches;
    errors_before = errors;
    starts_before = starts;
    first_index = start_history.size();
    streaming = 1;

    // The 2048th instant from here ends the window
    cycles = 0;
    while (starts < starts_before + WINDOW_INSTANTS && cycles < 60000) begin
      @(posedge port.clk_core);
      cycles++;
    end
    if (starts < starts_before + WINDOW_INSTANTS) begin
      fail("the window's last instant did not start");
      return;
    end
    last_instant = flight[$];
    last_drain = last_instant.start_cycle + DRAIN_START;
    drain_time = cycle_time(last_drain);
    aim = drain_time + real'(target) * core_period_ns - register_latency_ns;

    // Address phase at the first fabric edge from the aim on, two edges
    // after the push
    do begin
      @(posedge port.clk_fabric);
      #1;
    end while ($realtime + 39.0 < aim);
    check($realtime + 39.0 < aim + 20.0, $sformatf("trial %0d: MON_CTRL write aimed too late", trial));
    control_id = bus_push(1, ADDR_MON_CTRL, 32'd0);
    if (with_writes)
      for (int feed = 0; feed < FEEDS; feed++)
        gain_ids[feed] = bus_push(1, ADDR_GAIN + 16'(4 * feed), 32'(100 + feed));

    // The model takes the writes once the window's last instant is computed,
    // and before the next one is
    cycles = 0;
    while (!last_instant.computed && cycles < 200) begin
      @(posedge port.clk_core);
      cycles++;
    end
    check(last_instant.computed && last_instant.window == WINDOW_INSTANTS - 1,
          $sformatf("trial %0d: window index %0d at the aimed instant", trial, last_instant.window));
    check(flight.size() < 2 || !flight[1].computed, $sformatf("trial %0d: the next instant was computed first", trial));
    model.bus_write(ADDR_MON_CTRL, 32'd0);
    if (with_writes) begin
      prefix_sets.delete();
      for (int feed = 0; feed < FEEDS; feed++) begin
        prefix_sets.push_back(model.gain_register);
        model.bus_write(ADDR_GAIN + 16'(4 * feed), 32'(100 + feed));
      end
      prefix_floor = 0;
      prefix_settle_cycle = -1;
      prefix_active = 1;
    end

    // Every write performed, then instants with the final set
    bus_wait(control_id);
    check(transfers[control_id].state == XFER_DONE && !transfers[control_id].response, "MON_CTRL write failed");
    if (with_writes)
      foreach (gain_ids[feed]) begin
        bus_wait(gain_ids[feed]);
        check(transfers[gain_ids[feed]].state == XFER_DONE && !transfers[gain_ids[feed]].response,
              $sformatf("GAIN[%0d] write failed", feed));
      end
    bus_sync();
    prefix_settle_cycle = core_cycle;
    core_cycles(120);
    streaming = 0;
    wait_idle();
    prefix_active = 0;
    prefix_sets.delete();

    // ENABLE was sampled 1 by the window's last instant and 0 by the next
    bus_read(ADDR_MON_STATE, data);
    check(data[3:0] == 4'(model.slot) && data[26:16] == 11'(model.window),
          $sformatf("trial %0d: MON_STATE slot %0d window %0d, expected %0d %0d, so MON_CTRL was not performed between the window's last instant and the next",
                    trial, data[3:0], data[26:16], model.slot, model.window));
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_GAIN + 16'(4 * feed), $sformatf("trial %0d GAIN ", trial));
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_POWER + 16'(4 * (FEEDS * ((model.slot + SLOTS - 1) % SLOTS) + feed)),
                $sformatf("trial %0d POWER ", trial));

    // Full rate around the window end
    for (int index = 0; index < 2; index++)
      spacing[index] = int'(start_history[first_index + WINDOW_INSTANTS + index] -
                            start_history[first_index + WINDOW_INSTANTS + index - 1]);
    check(spacing[0] == 20 && spacing[1] == 20,
          $sformatf("trial %0d: instants after the window end started %0d and %0d cycles apart, expected 20",
                    trial, spacing[0], spacing[1]));
    check(update_instants - update_before == 1,
          $sformatf("trial %0d: %0d instants drained with ENABLE at 0 during the update, expected 1", trial,
                    update_instants - update_before));
    disable_cycle = (transfers[control_id].address_time + register_latency_ns - drain_time) / core_period_ns;
    outcome = update_mismatches > mismatches_before ? "no whole" : update_new_sets > new_before ? "the new" : "the previous";
    $display("gain_update: trial %0d, %s, ENABLE first 0 about D%s%0.1f cycles, instant at D+20 used %s set, %0d errors",
             trial, with_writes ? "GAIN writes" : "no GAIN write", disable_cycle < 0.0 ? "" : "+", disable_cycle,
             outcome, errors - errors_before);
  endtask

  task test_gain_update();
    int targets [5];

    streaming = 0;
    wait_idle();
    bus_write(ADDR_MON_CTRL, 32'd0);
    load_table(0);
    load_valid_page(15, 600);
    page_in_use = 15;
    set_run(page_in_use);
    bus_sync();
    stream_scale = 2047;
    stream_gap_max = 0;
    measure_register_latency();

    // GAIN writes right behind the clear, then the clear alone
    targets = '{2, 3, 5, 6, 14};
    for (int trial = 0; trial < 5; trial++)
      update_trial(trial, trial < 3, targets[trial]);
    $display("gain_update: %0d instants drained during an update with ENABLE at 0, %0d of them used the new set",
             update_instants, update_new_sets);
  endtask

  // --------------------------------------------------------------------------
  // ordering: bus rules and requests that meet
  // --------------------------------------------------------------------------
  task switch_page(int page);
    int id;
    page_before = model.page;
    page_uncertain = 1;
    id = bus_push(1, ADDR_CTRL, {24'd0, 4'(page), 3'd0, 1'b1});
    model.bus_write(ADDR_CTRL, {24'd0, 4'(page), 3'd0, 1'b1});
    bus_wait(id);
    check(transfers[id].state == XFER_DONE && !transfers[id].response, "CTRL write during traffic failed");
    bus_sync();
    page_uncertain = 0;
    page_in_use = page;
  endtask

  // Two writes back to back, a low feed first, so that an instant that
  // mixed sets by drain order would show the second without the first. The
  // next burst waits until every drain before this one's completion has
  // been output, so that the sets of one burst are enough.
  task switch_gains(int first_feed, int second_feed);
    int ids [2];
    int feed [2];
    feed[0] = first_feed;
    feed[1] = second_feed;
    gain_settle_cycle = -1;
    gain_push_cycle = core_cycle;
    gain_bracket = 1;
    for (int index = 0; index < 2; index++) begin
      int gain;
      do
        gain = random_range(200, 1300);
      while (gain - model.gain_register[feed[index]] < 300 && model.gain_register[feed[index]] - gain < 300);
      gain_before[index] = model.gain_register;
      ids[index] = bus_push(1, ADDR_GAIN + 16'(4 * feed[index]), 32'(gain));
      model.bus_write(ADDR_GAIN + 16'(4 * feed[index]), 32'(gain));
    end
    for (int index = 0; index < 2; index++) begin
      bus_wait(ids[index]);
      check(transfers[ids[index]].state == XFER_DONE && !transfers[ids[index]].response,
            "GAIN write during traffic failed");
    end
    bus_sync();
    gain_settle_cycle = core_cycle;
    core_cycles(80);
  endtask

  task test_ordering();
    bit [31:0] data;
    bit [31:0] value;
    bit [15:0] power_address [$];
    int power_ids [$];
    longint power_first [$];
    int id;
    int ids [$];
    int set_count;
    int clear_count;

    load_table(1);
    load_gains(600, 1800);
    load_valid_page(8, 2047);
    page_in_use = 8;
    set_run(page_in_use);
    bus_sync();
    stream_scale = 0;

    // Responses
    id = bus_push(0, ADDR_CONFIG, '0, 3'b001);
    bus_wait(id);
    check(transfers[id].response == 1'b1, "HSIZE halfword not answered with ERROR");
    id = bus_push(1, ADDR_GAIN + 16'h2, 32'h123, 3'b010);
    bus_wait(id);
    check(transfers[id].response == 1'b1, "misaligned write not answered with ERROR");
    bus_check(ADDR_GAIN, "GAIN after misaligned write ");
    id = bus_push(1, ADDR_GAIN + 16'h4, 32'h0F0, 3'b000);
    bus_wait(id);
    check(transfers[id].response == 1'b1, "byte write not answered with ERROR");
    bus_check(ADDR_GAIN + 16'h4, "GAIN after byte write ");
    for (int trans = 0; trans < 2; trans++) begin
      id = bus_push(1, ADDR_GAIN, 32'h7, 3'b010, trans == 0 ? HTRANS_IDLE : HTRANS_BUSY);
      bus_wait(id);
      check(transfers[id].response == 1'b0 && transfers[id].wait_states == 0,
            $sformatf("HTRANS %0d: response %0d after %0d wait states", trans, transfers[id].response,
                      transfers[id].wait_states));
    end
    bus_check(ADDR_GAIN, "GAIN after IDLE ");

    // Transfers with HSEL low leave the subordinate idle, whatever they carry
    ids.delete();
    bus_write(ADDR_GAIN + 16'h8, 32'h155);
    ids.push_back(bus_push(1, ADDR_GAIN + 16'h8, 32'h2AA, 3'b010, HTRANS_NONSEQ, 1'b0));
    ids.push_back(bus_push(1, ADDR_CTRL, 32'h0000_00F0, 3'b010, HTRANS_NONSEQ, 1'b0));
    ids.push_back(bus_push(0, ADDR_CONFIG, '0, 3'b010, HTRANS_NONSEQ, 1'b0));
    ids.push_back(bus_push(1, ADDR_GAIN + 16'hA, 32'h3FF, 3'b010, HTRANS_NONSEQ, 1'b0));
    ids.push_back(bus_push(0, ADDR_GAIN + 16'h8, '0, 3'b000, 2'b11, 1'b0));
    ids.push_back(bus_push(1, ADDR_STATUS, 32'hF, 3'b010, 2'b11, 1'b0));
    ids.push_back(bus_push(0, ADDR_POWER, '0, 3'b010, HTRANS_NONSEQ, 1'b0));
    foreach (ids[index]) begin
      bus_wait(ids[index]);
      check(transfers[ids[index]].response == 1'b0 && transfers[ids[index]].wait_states == 0,
            $sformatf("transfer with HSEL low to %h: response %0d after %0d wait states",
                      transfers[ids[index]].address, transfers[ids[index]].response,
                      transfers[ids[index]].wait_states));
    end
    ids.delete();
    bus_check(ADDR_GAIN + 16'h8, "GAIN after a write with HSEL low ");
    bus_check(ADDR_CTRL, "CTRL after a write with HSEL low ");
    load_gains(600, 1800);
    bus_write(16'h0800, 32'hDEADBEEF);
    bus_check(16'h0800, "unmapped ");
    bus_check(16'h3FFC + 16'h0400, "unmapped ");
    bus_write(ADDR_POWER + 16'h10, 32'h1234);
    bus_write(ADDR_CONFIG, 32'h7);
    bus_check(ADDR_CONFIG, "CONFIG ");
    bus_write(ADDR_WEIGHT + 16'h0800 + 16'h3FC, 32'hFFFF_FFFF);
    bus_check(ADDR_WEIGHT + 16'h0800 + 16'h3FC, "weight bit 31 ");
    bus_write(16'h1C00, 32'h1234_5678);
    bus_check(16'h1C00, "lane 3 ");
    bus_write(ADDR_TABLE + 16'h0FFC, 32'h5555_AAAA);
    bus_check(ADDR_TABLE + 16'h0FF8, "table low half ");
    bus_check(ADDR_TABLE + 16'h0FFC, "table high half ");

    // Write then read of one SRAM address behind writes to other SRAMs,
    // back to back while both streams run
    streaming = 1;
    core_cycles(200);
    for (int round = 0; round < 60; round++) begin
      bit [15:0] first;
      bit [15:0] second;
      bit [31:0] first_value;
      bit [31:0] second_value;
      int lane;
      lane = random_range(0, LANES - 1);
      first = ADDR_WEIGHT + 16'(lane * 16'h400) + 16'(4 * (16 * random_range(9, 15) + random_range(0, 15)));
      second = trial_address(random_range(0, TRIAL_WORDS - 1));
      first_value = random32();
      second_value = random32();
      ids.delete();
      if (round % 3 == 0) begin
        ids.push_back(bus_push(1, second, second_value));
        ids.push_back(bus_push(1, first, first_value));
        ids.push_back(bus_push(0, first, '0));
      end else if (round % 3 == 1) begin
        ids.push_back(bus_push(1, first, first_value));
        ids.push_back(bus_push(1, second, second_value));
        ids.push_back(bus_push(0, first, '0));
      end else begin
        ids.push_back(bus_push(1, first, first_value));
        ids.push_back(bus_push(1, second, second_value));
        ids.push_back(bus_push(0, second, '0));
      end
      for (int index = 0; index < 3; index++)
        bus_wait(ids[index]);
      check(transfers[ids[2]].response == 1'b0, "read after writes failed");
      check(transfers[ids[2]].rdata == (round % 3 == 2 ? second_value : first_value),
            $sformatf("read after write of %h returned %h, expected %h", transfers[ids[2]].address,
                      transfers[ids[2]].rdata, round % 3 == 2 ? second_value : first_value));
      model.bus_write(first, first_value);
      model.bus_write(second, second_value);
      core_cycles(random_range(0, 25));
    end

    // CTRL.PAGE written while instants run: pages 8 and 14 in turn
    load_valid_page(14, 2047);
    for (int round = 0; round < 12; round++) begin
      core_cycles(random_range(0, 45));
      switch_page(round % 2 == 0 ? 14 : 8);
    end
    core_cycles(100);

    // GAIN written with ENABLE at 0 while instants run
    for (int round = 0; round < 16; round++) begin
      core_cycles(random_range(20, 60));
      switch_gains(random_range(0, 1), random_range(14, 15));
    end
    core_cycles(100);
    check(page_alternates_offered >= 6 && gain_alternates_offered >= 8,
          $sformatf("only %0d and %0d instants met a PAGE or GAIN write in flight", page_alternates_offered,
                    gain_alternates_offered));
    $display("ordering: PAGE write in flight at %0d instants, %0d used the earlier page", page_alternates_offered,
             page_alternates_taken);
    $display("ordering: GAIN writes in flight at %0d instants, %0d used an earlier set", gain_alternates_offered,
             gain_alternates_taken);

    // Power-sum reads against the monitor's writes
    stop_stream();
    bus_write(ADDR_MON_TARGET, 32'd5000000);
    bus_write(ADDR_MON_CTRL, {19'd0, 5'd6, 7'd0, 1'b1});

    // GAIN writes while ENABLE is 1 are ignored, also at window index 1
    for (int feed = 0; feed < FEEDS; feed++)
      bus_write(ADDR_GAIN + 16'(4 * feed), 32'(random_range(0, 4095)));
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_GAIN + 16'(4 * feed), "GAIN written while ENABLE is 1 ");
    streaming = 1;
    for (int index = 0; index < 400; index++) begin
      bit [15:0] address;
      address = ADDR_POWER + 16'(4 * (FEEDS * model.slot + random_range(0, FEEDS - 1)));
      power_address.push_back(address);
      power_first.push_back(model.instants);
      power_ids.push_back(bus_push(0, address, '0));
      if (index % 2 == 1)
        bus_wait(power_ids[$]);
      if (index % 50 == 0)
        bus_write(ADDR_GAIN + 16'(4 * random_range(0, FEEDS - 1)), random32());
    end
    bus_wait(power_ids[$]);
    stop_stream();
    check_power_reads(power_address, power_ids, power_first, 3);
    for (int feed = 0; feed < FEEDS; feed++)
      bus_check(ADDR_GAIN + 16'(4 * feed), "GAIN after writes while ENABLE is 1 ");
    bus_write(ADDR_MON_CTRL, 32'd0);

    // STATUS clear against a framing event: the event is moved across the
    // clearing write in steps of one core cycle
    set_count = 0;
    clear_count = 0;
    for (int offset = 0; offset < 48; offset++) begin
      bus_write(ADDR_STATUS, 32'hF);
      bus_sync();
      @(posedge port.clk_fabric);
      fork
        begin
          id = bus_push(1, ADDR_STATUS, 32'h8);
        end
        begin
          core_cycles(offset);
          queue_beat(1, 0, 0);
        end
      join
      bus_wait(id);
      bus_sync();
      core_cycles(60);
      bus_read(ADDR_STATUS, data);
      if (data[3])
        set_count++;
      else
        clear_count++;
      // The first event comes long before the write reaches the core
      if (offset == 0)
        check(data[3] == 1'b0, "FRAMING event before the clearing write survived it");
      else if (offset >= 40)
        check(data[3] == 1'b1, $sformatf("FRAMING event %0d cycles after the clear was lost", offset));
      model.status[3] = data[3];
    end
    $display("ordering: STATUS race: flag kept %0d times, cleared %0d times", set_count, clear_count);
    check(clear_count > 0 && set_count > 0, "the clear and the event never crossed");
    $display("ordering: %0d power reads checked, %0d undefined", power_reads_checked, power_reads_unknown);
    check(power_reads_checked > 100, $sformatf("only %0d power reads checked", power_reads_checked));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Every run variable is set here at time 0, because a gate-level start
  // fills variables that have no explicit value with random bits
  function void clear_state();
    // Run control
    test_name       = "workload";
    seed            = 1;
    core_period_ns  = 8.333;
    fabric_phase_ns = 3.0;
    errors          = 0;
    checks          = 0;

    // Input levels and reset pins
    drive_beam_tdata   = '0;
    drive_beam_tvalid  = 0;
    drive_beam_tlast   = 0;
    drive_feed_tready  = 0;
    drive_ahb_hsel     = 0;
    drive_ahb_haddr    = '0;
    drive_ahb_htrans   = '0;
    drive_ahb_hwrite   = 0;
    drive_ahb_hsize    = 3'b010;
    drive_ahb_hwdata   = '0;
    rst_core_n_level   = 0;
    rst_fabric_n_level = 0;

    // Beam source and feed sink
    source_active      = 0;
    source_wait        = -1;
    sink_ready_percent = 100;
    sink_hold          = 0;
    sink_mode          = SINK_PERCENT;
    sink_limited       = 0;
    sink_low_cycles    = 0;
    sink_period        = 1;
    sink_phase         = 0;
    sink_run_left      = 0;
    sink_run_pending   = 0;
    sink_history       = '0;
    port_low_history   = '0;
    budget_watch       = 0;
    budget_lows_max    = 0;
    budget_run         = 0;
    budget_full_runs   = 0;
    budget_low_cycles  = 0;
    budget_cycles      = 0;
    waited_starts      = 0;
    streaming          = 0;
    stream_gap_max     = 0;
    stream_beat_gap    = 0;
    stream_scale       = 2047;
    fixed_beam0        = 0;

    // Core monitors
    core_cycle         = 0;
    core_edge_time     = 0.0;
    output_beat        = 0;
    output_instants    = 0;
    output_beats       = 0;
    latency_min        = 1000000;
    latency_max        = 0;
    unexpected_beats   = 0;
    starts             = 0;
    starts_since_reset = 0;
    last_start_cycle   = 0;
    completion_cycle   = -10;
    beam_ready_seen    = 0;
    feed_stalled       = 0;
    feed_stalled_data  = '0;
    feed_stalled_last  = 0;

    // Core reset tracking
    core_low_edges            = 0;
    core_release_edges        = 0;
    core_resetting            = 1;
    core_reset_acted          = 0;
    feed_data_cleared         = 0;
    core_resets               = 0;
    ready_after_reset_pending = 0;
    ready_after_reset_wait    = 0;
    presented_index           = -1;
    accepted_index            = -1;
    accepted_cycle            = -1;
    resets_at_accept          = 0;
    resumed_index             = -1;
    resumed_at                = '{0, 0, 0, 0};

    // Bus writes in flight
    page_uncertain          = 0;
    page_before             = 0;
    gain_bracket            = 0;
    gain_push_cycle         = 0;
    gain_settle_cycle       = -1;
    page_alternates_offered = 0;
    page_alternates_taken   = 0;
    gain_alternates_offered = 0;
    gain_alternates_taken   = 0;
    prefix_active           = 0;
    prefix_floor            = 0;
    prefix_settle_cycle     = -1;
    update_instants         = 0;
    update_new_sets         = 0;
    update_mismatches       = 0;

    // Bus manager
    address_phase        = -1;
    data_phase           = -1;
    fabric_cycle         = 0;
    fabric_release_edges = 0;
    fabric_ready         = 0;
    previous_error_cycle = 0;
    writes_done          = 0;
    fabric_reset_edges   = 0;

    // Test counters
    page_in_use           = 0;
    trial_number          = 0;
    pulse_done            = 0;
    trial_error_responses = 0;
    trial_okay_first      = 0;
    queue_trials          = 0;
    queue_waiting_errors  = 0;
    power_reads_checked   = 0;
    power_reads_unknown   = 0;
    clamp_rounded_low     = 0;
    clamp_below           = 0;
    clamp_limits          = 0;
    last_output_instant   = null;
    burst_okay            = 0;
    burst_refused         = 0;
    burst_okay_after_fall = 0;
    burst_trials_refused  = 0;
    burst_trials_caught   = 0;
    edge_recording        = 0;
    register_late_trials  = 0;
    register_okay         = 0;
    register_refused      = 0;
    register_latency_ns   = 0.0;
  endfunction

  function void start();
    main_random_state = mix(64'h243F6A8885A308D3 ^ {32'd0, seed});
    core_random_state = mix(64'h13198A2E03707344 ^ {seed, 32'd0});
    fabric_phase_ns = 1.0 + real'(random32() % 17000) / 1000.0;
    model = new();
  endfunction

  task run();
    int model_failures;
    $display("tbf_tb: test %s seed %0d core period %0.3f ns fabric phase %0.3f ns", test_name, seed,
             core_period_ns, fabric_phase_ns);
    model_failures = self_check();
    check(model_failures == 0, $sformatf("model self-check: %0d failures", model_failures));

    power_on();
    case (test_name)
      "workload":     test_workload();
      "reset_core":   begin
        test_resets(1);
        test_reset_writes();
        test_reset_registers();
      end
      "reset_fabric": test_resets(2);
      "reset_both":   test_resets(3);
      "backpressure": test_backpressure();
      "bus_load":     test_bus_load();
      "plan_flags":   test_plan_flags();
      "framing":      test_framing();
      "saturation":   begin
        test_saturation();
        test_top_segments();
      end
      "feed_clamp":   test_feed_clamp();
      "window":       begin
        test_window();
        test_gain_update();
      end
      "ordering":     test_ordering();
      "gain_update":  test_gain_update();
      "top_segments": test_top_segments();
      "reset_writes": test_reset_writes();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    streaming = 0;
    wait_idle();

    check(unexpected_beats == 0, $sformatf("%0d unexpected output beats", unexpected_beats));
    check(flight.size() == 0 && loaded.size() == 0, "instants left without output");
    $display("tbf_tb: %0d checks, %0d output instants, %0d output beats, %0d errors", checks, output_instants,
             output_beats, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endtask
endclass

// ============================================================================
// Top level
// ============================================================================

module tbf_tb;

  tbf_tb_if  port ();
  tbf_bench  bench;
  real       core_period_ns;
  real       fabric_phase_ns;

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic [95:0]  beam_tdata;
  logic         beam_tvalid;
  logic         beam_tlast;
  logic         feed_tready;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire  [7:0]   scan_out;

  tbf dut (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .rst_core_n         (rst_core_n),
    .rst_fabric_n       (rst_fabric_n),
    .s_axis_beam_tdata  (beam_tdata),
    .s_axis_beam_tvalid (beam_tvalid),
    .s_axis_beam_tlast  (beam_tlast),
    .s_axis_beam_tready (port.beam_tready),
    .m_axis_feed_tdata  (port.feed_tdata),
    .m_axis_feed_tvalid (port.feed_tvalid),
    .m_axis_feed_tlast  (port.feed_tlast),
    .m_axis_feed_tready (feed_tready),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (port.ahb_hreadyout),
    .ahb_hreadyout      (port.ahb_hreadyout),
    .ahb_hresp          (port.ahb_hresp),
    .ahb_hrdata         (port.ahb_hrdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // The bench reads its own inputs through the interface
  assign port.clk_core = clk_core;
  assign port.clk_fabric = clk_fabric;
  assign port.rst_core_n = rst_core_n;
  assign port.rst_fabric_n = rst_fabric_n;
  assign port.beam_tdata = beam_tdata;
  assign port.beam_tvalid = beam_tvalid;
  assign port.beam_tlast = beam_tlast;
  assign port.feed_tready = feed_tready;
  assign port.ahb_hsel = ahb_hsel;
  assign port.ahb_haddr = ahb_haddr;
  assign port.ahb_htrans = ahb_htrans;
  assign port.ahb_hwrite = ahb_hwrite;
  assign port.ahb_hsize = ahb_hsize;
  assign port.ahb_hwdata = ahb_hwdata;

  // Clocks, started once the plusargs are read
  initial begin
    #1;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1;
    #(fabric_phase_ns);
    forever #(10.0) clk_fabric = ~clk_fabric;
  end

  // Inputs are driven only here. Verilator did not re-evaluate the design's
  // continuous assignments after writes through the virtual interface.
  always @(posedge clk_core)
    if (bench != null) begin
      bench.core_edge();
      beam_tdata <= bench.drive_beam_tdata;
      beam_tvalid <= bench.drive_beam_tvalid;
      beam_tlast <= bench.drive_beam_tlast;
      feed_tready <= bench.drive_feed_tready;
    end

  always @(posedge clk_fabric)
    if (bench != null) begin
      bench.fabric_edge();
      ahb_hsel <= bench.drive_ahb_hsel;
      ahb_haddr <= bench.drive_ahb_haddr;
      ahb_htrans <= bench.drive_ahb_htrans;
      ahb_hwrite <= bench.drive_ahb_hwrite;
      ahb_hsize <= bench.drive_ahb_hsize;
      ahb_hwdata <= bench.drive_ahb_hwdata;
    end

  // Watchdog
  initial begin
    #(8_000_000.0);
    $display("MISMATCH watchdog: the run did not finish in 8 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    // Port levels at time 0, with both resets asserted
    clk_core     = 1'b0;
    clk_fabric   = 1'b0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    beam_tdata   = '0;
    beam_tvalid  = 1'b0;
    beam_tlast   = 1'b0;
    feed_tready  = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'b010;
    ahb_hwdata   = '0;

    $timeformat(-9, 1, "", 1);
    bench = new(port);
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    core_period_ns = bench.core_period_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    bench.core_period_ns = core_period_ns;
    bench.start();
    fabric_phase_ns = bench.fabric_phase_ns;

    // Reset pins follow the bench at once
    fork
      forever begin
        @(bench.pin_change);
        rst_core_n = bench.rst_core_n_level;
        rst_fabric_n = bench.rst_fabric_n_level;
      end
    join_none
    #2;
    bench.run();
    $finish;
  end

endmodule
