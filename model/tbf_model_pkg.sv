// ============================================================================
// tbf_model_pkg.sv: bit-exact reference model of tbf
// ============================================================================
package tbf_model_pkg;

  localparam int LANES           = 3;
  localparam int FEEDS           = 16;
  localparam int BEAMS           = 4 * LANES;
  localparam int SLOTS           = 16;
  localparam int PAGE_WEIGHTS    = 16;
  localparam int WINDOW_INSTANTS = 2048;
  localparam int GAIN_UNITY      = 1024;
  localparam int GAIN_MAX        = 4095;
  localparam int TABLE_WORDS     = 512;
  localparam int SEGMENTS        = 32;
  localparam int INDEX_POWER_MAX = 524287;
  localparam int DRAIN_START     = 22;
  localparam int UPDATE_CYCLES   = 25;

  // STATUS bits
  localparam int FLAG_COLLISION  = 0;
  localparam int FLAG_OVERRUN    = 1;
  localparam int FLAG_NO_FIRST   = 2;
  localparam int FLAG_FRAMING    = 3;

  // Register addresses
  localparam bit [15:0] ADDR_CTRL       = 16'h0000;
  localparam bit [15:0] ADDR_STATUS     = 16'h0004;
  localparam bit [15:0] ADDR_MON_CTRL   = 16'h0008;
  localparam bit [15:0] ADDR_MON_TARGET = 16'h000C;
  localparam bit [15:0] ADDR_MON_STATE  = 16'h0010;
  localparam bit [15:0] ADDR_INSTANTS   = 16'h0014;
  localparam bit [15:0] ADDR_CONFIG     = 16'h0018;
  localparam bit [15:0] ADDR_GAIN       = 16'h0100;
  localparam bit [15:0] ADDR_WEIGHT     = 16'h1000;
  localparam bit [15:0] ADDR_TABLE      = 16'h2000;
  localparam bit [15:0] ADDR_POWER      = 16'h3000;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint clamp_gain(longint value);
    if (value < 0)
      return 0;
    if (value > GAIN_MAX)
      return GAIN_MAX;
    return value;
  endfunction

  // Two's-complement wrap to a signed field of the given width
  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1)))
      field -= longint'(1) <<< bits;
    return field;
  endfunction

  function automatic longint signed_field(longint word, int low, int bits);
    return wrap(word >>> low, bits);
  endfunction

  function automatic void lane_product(input longint weight_i, input longint weight_q,
                                       input longint sample_i, input longint sample_q,
                                       output longint product_i, output longint product_q);
    longint full_i;
    longint full_q;
    full_i = weight_i * sample_i - weight_q * sample_q;
    full_q = weight_i * sample_q + weight_q * sample_i;
    product_i = saturate((full_i + 512) >>> 10, 14);
    product_q = saturate((full_q + 512) >>> 10, 14);
  endfunction

  function automatic longint accumulate(longint entry, longint product, bit first);
    return wrap((first ? 0 : entry) + product, 18);
  endfunction

  function automatic longint apply_gain(longint value, longint gain);
    return saturate((value * gain + 512) >>> 10, 16);
  endfunction

  function automatic longint power_of(longint gained_i, longint gained_q);
    return (gained_i * gained_i + gained_q * gained_q + 2048) >>> 12;
  endfunction

  // P = 524288 alone is held to 19 bits for the table, so full scale lands
  // in segment 31 with the top fraction
  function automatic longint index_power(longint power);
    return power > INDEX_POWER_MAX ? INDEX_POWER_MAX : power;
  endfunction

  function automatic int table_segment(longint power);
    return int'((index_power(power) >>> 14) & 31);
  endfunction

  function automatic int table_index(int feed, longint power);
    return SEGMENTS * feed + table_segment(power);
  endfunction

  function automatic void interpolate(input bit [63:0] word, input longint power,
                                      output longint table_i, output longint table_q);
    longint fraction;
    fraction = (index_power(power) >>> 6) & 255;
    table_i = saturate(signed_field(word, 0, 16) + ((signed_field(word, 32, 16) * fraction) >>> 8), 16);
    table_q = saturate(signed_field(word, 16, 16) + ((signed_field(word, 48, 16) * fraction) >>> 8), 16);
  endfunction

  // The feed framer negates some feeds, so -8192 is clamped to -8191 as well
  function automatic longint saturate_feed(longint value);
    if (value < -8191)
      return -8191;
    return saturate(value, 14);
  endfunction

  function automatic void output_multiply(input longint gained_i, input longint gained_q,
                                          input longint table_i, input longint table_q,
                                          output longint out_i, output longint out_q);
    out_i = saturate_feed((gained_i * table_i - gained_q * table_q + 32768) >>> 16);
    out_q = saturate_feed((gained_i * table_q + gained_q * table_i + 32768) >>> 16);
  endfunction

  function automatic longint gain_update(longint gain, longint target, longint sum, int shift);
    longint error;
    error = target - sum;
    return clamp_gain(gain + (error >>> shift));
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic bit [31:0] weight_word(longint weight_i, longint weight_q, int beam, int feed,
                                            bit first, bit reserved);
    bit [31:0] word;
    word[11:0] = weight_i[11:0];
    word[23:12] = weight_q[11:0];
    word[25:24] = beam[1:0];
    word[29:26] = feed[3:0];
    word[30] = first;
    word[31] = reserved;
    return word;
  endfunction

  function automatic bit [63:0] table_entry(longint start_i, longint start_q, longint slope_i, longint slope_q);
    return {slope_q[15:0], slope_i[15:0], start_q[15:0], start_i[15:0]};
  endfunction

  function automatic bit [95:0] beam_beat(longint sample_i[4], longint sample_q[4]);
    bit [95:0] beat;
    for (int beam = 0; beam < 4; beam++) begin
      beat[24 * beam +: 12] = sample_i[beam][11:0];
      beat[24 * beam + 12 +: 12] = sample_q[beam][11:0];
    end
    return beat;
  endfunction

  // ==========================================================================
  // Instant record
  // ==========================================================================

  typedef int gain_set_t [FEEDS];

  class tbf_instant;
    int unsigned number;
    longint      sample_i [BEAMS];
    longint      sample_q [BEAMS];
    int          page;
    longint      start_cycle;
    bit          started;
    bit          drained;
    bit          computed;
    bit          drain_done [FEEDS];
    longint      drain_i [FEEDS];
    longint      drain_q [FEEDS];
    longint      out_i [FEEDS];
    longint      out_q [FEEDS];
    longint      power [FEEDS];
    int          gain [FEEDS];
    int          window;
    bit          monitored;
    bit          gains_loaded;
    bit          update_unsure;

    // Outcomes that the bench cannot tell apart by time: the page before a
    // bus write, and the gain sets before each write of a burst
    bit          has_alternate_drain;
    longint      primary_i [FEEDS];
    longint      primary_q [FEEDS];
    longint      alternate_i [FEEDS];
    longint      alternate_q [FEEDS];
    int          primary_gain [FEEDS];
    gain_set_t   alternate_gain [$];
    int          alternate_tag [$];
    int          gain_outcome;
  endclass

  typedef struct {
    longint instant;
    longint value;
  } power_record_t;

  // ==========================================================================
  // Block model
  // ==========================================================================

  class tbf_model;

    // Memories
    bit [31:0] weight [LANES][256];
    bit [63:0] table_word [TABLE_WORDS];
    longint    power_word [SLOTS * FEEDS];
    bit        power_known [SLOTS * FEEDS];
    power_record_t power_history [SLOTS * FEEDS][$];

    // Registers
    bit        run;
    int        page;
    bit [3:0]  status;
    bit        mon_enable;
    int        mon_shift;
    longint    mon_target;
    int        gain_register [FEEDS];
    int        gain_applied [FEEDS];
    int        slot;
    int        window;
    bit        window_open;
    longint    instants;
    longint    update_drain_cycle;

    // Accumulator file
    longint    entry_i [FEEDS];
    longint    entry_q [FEEDS];
    tbf_instant draining;

    // Beam input framing
    int        beat_count;
    bit        discarding;
    bit [95:0] load_beat [LANES];
    int unsigned loaded_instants;

    // Event counts of the last instant and in total
    int        collisions;
    int        overruns;
    int        no_firsts;
    int        framings;
    int        last_flags;

    // Coverage of arithmetic corner cases
    int        hit_product_limit;
    int        hit_gain_saturation;
    int        hit_table_saturation;
    int        hit_output_saturation;
    int        hit_top_segment;
    int        hit_segment [SEGMENTS];
    int        hit_gain_zero;
    int        hit_gain_clamp_low;
    int        hit_gain_clamp_high;
    int        hit_accumulator_wrap;

    function new();
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < 256; address++)
          weight[lane][address] = '0;
      for (int index = 0; index < TABLE_WORDS; index++)
        table_word[index] = '0;
      for (int address = 0; address < SLOTS * FEEDS; address++) begin
        power_word[address] = 0;
        power_known[address] = 0;
      end
      hit_product_limit = 0;
      hit_gain_saturation = 0;
      hit_table_saturation = 0;
      hit_output_saturation = 0;
      hit_top_segment = 0;
      for (int segment = 0; segment < SEGMENTS; segment++)
        hit_segment[segment] = 0;
      hit_gain_zero = 0;
      hit_gain_clamp_low = 0;
      hit_gain_clamp_high = 0;
      hit_accumulator_wrap = 0;
      collisions = 0;
      overruns = 0;
      no_firsts = 0;
      framings = 0;
      loaded_instants = 0;
      core_reset();
    endfunction

    // Core reset: registers and pipelines, memories kept
    function void core_reset();
      run = 0;
      page = 0;
      status = '0;
      mon_enable = 0;
      mon_shift = 0;
      mon_target = 0;
      for (int feed = 0; feed < FEEDS; feed++) begin
        gain_register[feed] = GAIN_UNITY;
        gain_applied[feed] = GAIN_UNITY;
        entry_i[feed] = 0;
        entry_q[feed] = 0;
      end
      slot = 0;
      window = 0;
      window_open = 0;
      instants = 0;
      update_drain_cycle = -1;
      draining = null;
      beat_count = 0;
      discarding = 0;
      last_flags = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Bus writes and reads
    // ------------------------------------------------------------------------

    function void bus_write(bit [15:0] address, bit [31:0] data);
      if (address == ADDR_CTRL) begin
        run = data[0];
        page = int'(data[7:4]);
      end else if (address == ADDR_STATUS) begin
        status &= ~data[3:0];
      end else if (address == ADDR_MON_CTRL) begin
        mon_enable = data[0];
        mon_shift = int'(data[12:8]);
      end else if (address == ADDR_MON_TARGET) begin
        mon_target = longint'(data[30:0]);
      end else if (address >= ADDR_GAIN && address < ADDR_GAIN + 16'h0040) begin
        if (!mon_enable)
          gain_register[(address - ADDR_GAIN) >> 2] = int'(data[11:0]);
      end else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 16'h0C00) begin
        weight[(address - ADDR_WEIGHT) >> 10][((address - ADDR_WEIGHT) >> 2) & 255] = data;
      end else if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'h1000) begin
        if (address[2])
          table_word[(address - ADDR_TABLE) >> 3][63:32] = data;
        else
          table_word[(address - ADDR_TABLE) >> 3][31:0] = data;
      end
    endfunction

    // Expected read value; known is 0 where the specification leaves it open
    function bit [31:0] bus_read(bit [15:0] address, output bit known);
      known = 1;
      if (address == ADDR_CTRL)
        return {24'd0, page[3:0], 3'd0, run};
      if (address == ADDR_STATUS)
        return {28'd0, status};
      if (address == ADDR_MON_CTRL)
        return {19'd0, mon_shift[4:0], 7'd0, mon_enable};
      if (address == ADDR_MON_TARGET)
        return {1'b0, mon_target[30:0]};
      if (address == ADDR_MON_STATE)
        return {5'd0, window[10:0], 12'd0, slot[3:0]};
      if (address == ADDR_INSTANTS)
        return instants[31:0];
      if (address == ADDR_CONFIG)
        return 32'(LANES);
      if (address >= ADDR_GAIN && address < ADDR_GAIN + 16'h0040)
        return 32'(gain_register[(address - ADDR_GAIN) >> 2]);
      if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 16'h0C00)
        return weight[(address - ADDR_WEIGHT) >> 10][((address - ADDR_WEIGHT) >> 2) & 255];
      if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'h1000)
        return address[2] ? table_word[(address - ADDR_TABLE) >> 3][63:32]
                          : table_word[(address - ADDR_TABLE) >> 3][31:0];
      if (address >= ADDR_POWER && address < ADDR_POWER + 16'h0400) begin
        known = power_known[(address - ADDR_POWER) >> 2];
        return {1'b0, power_word[(address - ADDR_POWER) >> 2][30:0]};
      end
      return '0;
    endfunction

    // ------------------------------------------------------------------------
    // Beam input framing
    // ------------------------------------------------------------------------

    // Returns the completed instant, or null
    function tbf_instant beam_accept(bit [95:0] data, bit last);
      tbf_instant instant;
      instant = null;
      if (discarding) begin
        if (last) begin
          discarding = 0;
          beat_count = 0;
        end
        return null;
      end
      if (beat_count < LANES - 1) begin
        if (last) begin
          beat_count = 0;
          raise_flag(FLAG_FRAMING);
          framings++;
        end else begin
          load_beat[beat_count] = data;
          beat_count++;
        end
        return null;
      end
      if (!last) begin
        beat_count = 0;
        discarding = 1;
        raise_flag(FLAG_FRAMING);
        framings++;
        return null;
      end
      load_beat[beat_count] = data;
      beat_count = 0;
      instant = new();
      instant.number = loaded_instants;
      loaded_instants++;
      for (int lane = 0; lane < LANES; lane++)
        for (int beam = 0; beam < 4; beam++) begin
          instant.sample_i[4 * lane + beam] = longint'($signed(load_beat[lane][24 * beam +: 12]));
          instant.sample_q[4 * lane + beam] = longint'($signed(load_beat[lane][24 * beam + 12 +: 12]));
        end
      instant.started = 0;
      instant.drained = 0;
      instant.computed = 0;
      return instant;
    endfunction

    function void raise_flag(int flag);
      status[flag] = 1'b1;
      last_flags |= 1 << flag;
    endfunction

    // ------------------------------------------------------------------------
    // Lanes and accumulator file
    // ------------------------------------------------------------------------

    function void capture_drain(tbf_instant instant, int feed);
      if (instant.drain_done[feed])
        return;
      instant.drain_i[feed] = entry_i[feed];
      instant.drain_q[feed] = entry_q[feed];
      instant.drain_done[feed] = 1;
    endfunction

    // Remaining drain reads of the instant in flight, with no later writes
    function void finish_drain();
      if (draining == null)
        return;
      for (int feed = 0; feed < FEEDS; feed++)
        capture_drain(draining, feed);
      draining.drained = 1;
      draining = null;
    endfunction

    // Instant start; spacing is the start-to-start distance in cycles from the
    // instant still draining, or 0 when none is draining
    function void start_instant(tbf_instant instant, int spacing);
      tbf_instant previous;
      int drain_cycle [FEEDS];
      bit started [FEEDS];
      int lane_feed [LANES];
      bit lane_first [LANES];
      bit lane_stored [LANES];
      longint lane_i [LANES];
      longint lane_q [LANES];
      longint word;

      instant.page = page;
      instant.started = 1;
      for (int feed = 0; feed < FEEDS; feed++)
        instant.drain_done[feed] = 0;
      previous = draining;
      if (previous != null && (spacing <= 0 || spacing >= 32)) begin
        finish_drain();
        previous = null;
      end
      for (int feed = 0; feed < FEEDS; feed++) begin
        drain_cycle[feed] = previous != null ? 16 + feed - spacing : -1;
        started[feed] = 0;
      end
      last_flags = 0;

      for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++) begin
        if (previous != null)
          for (int feed = 0; feed < FEEDS; feed++)
            if (drain_cycle[feed] <= cycle)
              capture_drain(previous, feed);

        // Lane products
        for (int lane = 0; lane < LANES; lane++) begin
          longint sample_i;
          longint sample_q;
          int beam;
          word = longint'(weight[lane][PAGE_WEIGHTS * instant.page + cycle]);
          beam = 4 * lane + int'((word >> 24) & 3);
          lane_feed[lane] = int'((word >> 26) & 15);
          lane_first[lane] = word[30];
          sample_i = instant.sample_i[beam];
          sample_q = instant.sample_q[beam];
          lane_product(signed_field(word, 0, 12), signed_field(word, 12, 12), sample_i, sample_q,
                       lane_i[lane], lane_q[lane]);
          if (signed_field(word, 0, 12) == -2048 && signed_field(word, 12, 12) == -2048 &&
              sample_i == -2048 && sample_q == -2048)
            hit_product_limit++;
        end

        // Collisions: the lowest lane is stored
        for (int lane = 0; lane < LANES; lane++) begin
          lane_stored[lane] = 1;
          for (int lower = 0; lower < lane; lower++)
            if (lane_feed[lower] == lane_feed[lane])
              lane_stored[lane] = 0;
          if (!lane_stored[lane]) begin
            raise_flag(FLAG_COLLISION);
            collisions++;
          end
        end

        // Stored writes
        for (int lane = 0; lane < LANES; lane++) begin
          int feed;
          longint sum_i;
          longint sum_q;
          if (!lane_stored[lane])
            continue;
          feed = lane_feed[lane];
          if (previous != null && drain_cycle[feed] > cycle) begin
            raise_flag(FLAG_OVERRUN);
            overruns++;
          end
          if (!lane_first[lane] && !started[feed]) begin
            raise_flag(FLAG_NO_FIRST);
            no_firsts++;
          end
          if (lane_first[lane])
            started[feed] = 1;
          sum_i = (lane_first[lane] ? 0 : entry_i[feed]) + lane_i[lane];
          sum_q = (lane_first[lane] ? 0 : entry_q[feed]) + lane_q[lane];
          if (sum_i != wrap(sum_i, 18) || sum_q != wrap(sum_q, 18))
            hit_accumulator_wrap++;
          entry_i[feed] = accumulate(entry_i[feed], lane_i[lane], lane_first[lane]);
          entry_q[feed] = accumulate(entry_q[feed], lane_q[lane], lane_first[lane]);
        end
      end

      for (int feed = 0; feed < FEEDS; feed++)
        if (!started[feed]) begin
          raise_flag(FLAG_NO_FIRST);
          no_firsts++;
        end
      if (previous != null) begin
        for (int feed = 0; feed < FEEDS; feed++)
          capture_drain(previous, feed);
        previous.drained = 1;
      end
      draining = instant;
    endfunction

    // Entries that an instant would leave with another page, with flags and
    // drains untouched
    function void plan_entries(tbf_instant instant, int plan_page,
                               output longint result_i [FEEDS], output longint result_q [FEEDS]);
      result_i = entry_i;
      result_q = entry_q;
      for (int cycle = 0; cycle < PAGE_WEIGHTS; cycle++) begin
        bit used [FEEDS];
        for (int feed = 0; feed < FEEDS; feed++)
          used[feed] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          longint word;
          longint product_i;
          longint product_q;
          int beam;
          int feed;
          word = longint'(weight[lane][PAGE_WEIGHTS * plan_page + cycle]);
          beam = 4 * lane + int'((word >> 24) & 3);
          feed = int'((word >> 26) & 15);
          if (used[feed])
            continue;
          used[feed] = 1;
          lane_product(signed_field(word, 0, 12), signed_field(word, 12, 12), instant.sample_i[beam],
                       instant.sample_q[beam], product_i, product_q);
          result_i[feed] = accumulate(result_i[feed], product_i, word[30]);
          result_q[feed] = accumulate(result_q[feed], product_q, word[30]);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Feed path, power monitor and gains, in output order
    // ------------------------------------------------------------------------

    // Feed path of every feed, from the drained entries and instant.gain
    function void feed_outputs(tbf_instant instant);
      for (int feed = 0; feed < FEEDS; feed++) begin
        longint gained_i;
        longint gained_q;
        longint power;
        longint table_i;
        longint table_q;
        int index;
        int gain;
        gain = instant.gain[feed];
        gained_i = apply_gain(instant.drain_i[feed], gain);
        gained_q = apply_gain(instant.drain_q[feed], gain);
        if (gain == 0)
          hit_gain_zero++;
        if (gained_i != (instant.drain_i[feed] * gain + 512) >>> 10 ||
            gained_q != (instant.drain_q[feed] * gain + 512) >>> 10)
          hit_gain_saturation++;
        power = power_of(gained_i, gained_q);
        index = table_index(feed, power);
        hit_segment[index % SEGMENTS]++;
        if (index % SEGMENTS == SEGMENTS - 1)
          hit_top_segment++;
        interpolate(table_word[index], power, table_i, table_q);
        if (table_i == 32767 || table_i == -32768 || table_q == 32767 || table_q == -32768)
          hit_table_saturation++;
        output_multiply(gained_i, gained_q, table_i, table_q, instant.out_i[feed], instant.out_q[feed]);
        if (instant.out_i[feed] == 8191 || instant.out_i[feed] == -8191 ||
            instant.out_q[feed] == 8191 || instant.out_q[feed] == -8191)
          hit_output_saturation++;
        instant.power[feed] = power;
      end
    endfunction

    function void compute_outputs(tbf_instant instant);
      longint drain_cycle;
      bit updating;
      if (instant.computed)
        return;
      if (!instant.drained) begin
        if (draining == instant)
          finish_drain();
        else
          for (int feed = 0; feed < FEEDS; feed++)
            capture_drain(instant, feed);
        instant.drained = 1;
      end

      // Window index and applied gain set. An instant that starts draining
      // while a window's update is being written keeps the previous set. The
      // update ends at most 25 cycles after the drain read of feed 0 of the
      // window's last instant, so an instant draining within that time is
      // marked, and the bench also takes the whole new set for it.
      drain_cycle = instant.start_cycle + DRAIN_START;
      updating = update_drain_cycle >= 0 && drain_cycle - update_drain_cycle <= UPDATE_CYCLES;
      if (mon_enable) begin
        window = window_open ? (window + 1) % WINDOW_INSTANTS : 0;
        window_open = 1;
      end else begin
        window_open = 0;
      end
      instant.gains_loaded = (!mon_enable || window == 1) && !updating;
      instant.update_unsure = (!mon_enable || window == 1) && updating;
      if (instant.gains_loaded)
        gain_applied = gain_register;
      instant.window = window;
      instant.monitored = mon_enable;
      instant.gain = gain_applied;
      feed_outputs(instant);

      if (mon_enable)
        for (int feed = 0; feed < FEEDS; feed++) begin
          int address;
          power_record_t record;
          address = FEEDS * slot + feed;
          power_word[address] = (window == 0 ? 0 : power_word[address]) + instant.power[feed];
          power_known[address] = 1;
          record.instant = instants;
          record.value = power_word[address];
          power_history[address].push_back(record);
        end

      // Window end
      if (mon_enable && window == WINDOW_INSTANTS - 1) begin
        for (int feed = 0; feed < FEEDS; feed++) begin
          longint raw;
          raw = gain_register[feed] + ((mon_target - power_word[FEEDS * slot + feed]) >>> mon_shift);
          if (raw < 0)
            hit_gain_clamp_low++;
          if (raw > GAIN_MAX)
            hit_gain_clamp_high++;
          gain_register[feed] = int'(gain_update(gain_register[feed], mon_target,
                                                 power_word[FEEDS * slot + feed], mon_shift));
        end
        slot = (slot + 1) % SLOTS;
        update_drain_cycle = drain_cycle;
      end
      instants++;
      instant.computed = 1;
    endfunction

    // Expected feed-out beat k of an instant
    function bit [127:0] output_beat(tbf_instant instant, int beat);
      bit [127:0] data;
      for (int lane = 0; lane < 4; lane++) begin
        longint value_i;
        longint value_q;
        value_i = instant.out_i[4 * beat + lane];
        value_q = instant.out_q[4 * beat + lane];
        data[32 * lane +: 16] = value_i[15:0];
        data[32 * lane + 16 +: 16] = value_q[15:0];
      end
      return data;
    endfunction

    // Whether a power-sum read could have returned value in the given
    // instant range; known is 0 when the word held an undefined value then
    function bit power_value_valid(int address, longint first, longint last, longint value, output bit known);
      longint earlier;
      bit earlier_known;
      known = 1;
      earlier_known = 0;
      foreach (power_history[address][index]) begin
        if (power_history[address][index].instant < first) begin
          earlier = power_history[address][index].value;
          earlier_known = 1;
        end else if (power_history[address][index].instant <= last) begin
          if (power_history[address][index].value == value)
            return 1;
        end
      end
      if (earlier_known && earlier == value)
        return 1;
      if (!earlier_known)
        known = 0;
      return 0;
    endfunction

  endclass

  // ==========================================================================
  // Model self-check against hand-computed values
  // ==========================================================================

  function automatic int self_check();
    int failures;
    longint first;
    longint second;
    longint table_i;
    longint table_q;
    failures = 0;

    // Lane product: the +8192 case saturates, rounding is half up
    lane_product(-2048, -2048, -2048, -2048, first, second);
    if (first != 0 || second != 8191) begin
      $display("MODEL CHECK lane_product(-2048 all) = %0d %0d, expected 0 8191", first, second);
      failures++;
    end
    lane_product(1, 0, 512, 0, first, second);
    if (first != 1 || second != 0) begin
      $display("MODEL CHECK 512/1024 = %0d, expected 1", first);
      failures++;
    end
    lane_product(1, 0, -512, 0, first, second);
    if (first != 0) begin
      $display("MODEL CHECK -512/1024 = %0d, expected 0", first);
      failures++;
    end
    lane_product(1, 0, -513, 0, first, second);
    if (first != -1) begin
      $display("MODEL CHECK -513/1024 = %0d, expected -1", first);
      failures++;
    end
    lane_product(2047, 0, 2047, 0, first, second);
    if (first != 4092) begin
      $display("MODEL CHECK 2047*2047/1024 = %0d, expected 4092", first);
      failures++;
    end
    lane_product(0, 100, 0, 300, first, second);
    if (first != -29) begin
      $display("MODEL CHECK -(100*300)/1024 = %0d, expected -29", first);
      failures++;
    end

    // Accumulator wraps at 18 bits, first flag overwrites
    if (accumulate(131071, 1, 0) != -131072 || accumulate(5000, -7, 1) != -7 ||
        accumulate(-131072, -1, 0) != 131071) begin
      $display("MODEL CHECK accumulate wrap or first flag wrong");
      failures++;
    end

    // Gain at unity, saturation to 16 bits, gain 0
    if (apply_gain(400, 1024) != 400 || apply_gain(131071, 4095) != 32767 ||
        apply_gain(-131072, 4095) != -32768 || apply_gain(-77, 0) != 0 || apply_gain(3, 512) != 2 ||
        apply_gain(-3, 512) != -1) begin
      $display("MODEL CHECK apply_gain wrong");
      failures++;
    end

    // Power, table index and fraction
    if (power_of(300, 400) != 61 || power_of(-32768, -32768) != 524288 || power_of(32767, 0) != 262128) begin
      $display("MODEL CHECK power_of wrong: %0d %0d", power_of(300, 400), power_of(-32768, -32768));
      failures++;
    end
    if (table_index(3, 524288) != 3 * 32 + 31 || table_index(3, 524287) != 127 || table_index(0, 16383) != 0 ||
        table_index(0, 16384) != 1 || table_index(15, 32768) != 482 || table_index(2, 278527) != 80 ||
        table_index(2, 278528) != 81) begin
      $display("MODEL CHECK table_index wrong: %0d %0d", table_index(3, 524288), table_index(15, 32768));
      failures++;
    end
    interpolate(table_entry(16384, 0, 256, -256), 524288, table_i, table_q);
    if (table_i != 16384 + 255 || table_q != -255) begin
      $display("MODEL CHECK interpolate at full scale = %0d %0d, expected 16639 -255", table_i, table_q);
      failures++;
    end
    interpolate(table_entry(16384, 0, 256, -256), (5 << 14) + (37 << 6) + 63, table_i, table_q);
    if (table_i != 16384 + 37 || table_q != -37) begin
      $display("MODEL CHECK interpolate fraction = %0d %0d, expected 16421 -37", table_i, table_q);
      failures++;
    end
    interpolate(table_entry(16384, 0, 256, -256), 255 << 6, table_i, table_q);
    if (table_i != 16384 + 255 || table_q != -255) begin
      $display("MODEL CHECK interpolate = %0d %0d, expected 16639 -255", table_i, table_q);
      failures++;
    end
    interpolate(table_entry(32767, -32768, 32767, -32768), 200 << 6, table_i, table_q);
    if (table_i != 32767 || table_q != -32768) begin
      $display("MODEL CHECK interpolate saturation = %0d %0d", table_i, table_q);
      failures++;
    end
    interpolate(table_entry(0, 0, -1, 1), 1 << 6, table_i, table_q);
    if (table_i != -1 || table_q != 0) begin
      $display("MODEL CHECK interpolate floor = %0d %0d, expected -1 0", table_i, table_q);
      failures++;
    end

    // Output: unity gain and table give the accumulator divided by 4
    output_multiply(400, -400, 16384, 0, first, second);
    if (first != 100 || second != -100) begin
      $display("MODEL CHECK output at unity = %0d %0d, expected 100 -100", first, second);
      failures++;
    end
    output_multiply(32767, -32768, 32767, 0, first, second);
    if (first != 8191 || second != -8191) begin
      $display("MODEL CHECK output saturation = %0d %0d", first, second);
      failures++;
    end
    output_multiply(16384, -16382, -32768, 0, first, second);
    if (first != -8191 || second != 8191) begin
      $display("MODEL CHECK output -8192 and 8191 = %0d %0d, expected -8191 8191", first, second);
      failures++;
    end
    output_multiply(2, 0, 16384, 0, first, second);
    if (first != 1) begin
      $display("MODEL CHECK output half rounds up = %0d, expected 1", first);
      failures++;
    end

    // Gain update with both clamps
    if (gain_update(1024, 1000, 5000, 2) != 24 || gain_update(1024, 0, 1 << 30, 0) != 0 ||
        gain_update(4000, 2147483647, 0, 4) != 4095 || gain_update(0, 3500 << 10, 0, 10) != 3500 ||
        gain_update(100, 0, 1023, 10) != 99) begin
      $display("MODEL CHECK gain_update wrong: %0d %0d %0d", gain_update(1024, 1000, 5000, 2),
               gain_update(1024, 0, 1 << 30, 0), gain_update(4000, 2147483647, 0, 4));
      failures++;
    end
    return failures;
  endfunction

endpackage
