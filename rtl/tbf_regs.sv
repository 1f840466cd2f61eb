// ============================================================================
// tbf_regs.sv: control registers and bus access engine
// ============================================================================

module tbf_regs #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fabric_reset_pin_n,

  input  logic [4*46-1:0]       queue_entries,
  input  logic [2:0]            write_pointer,
  output logic [2:0]            read_pointer,
  input  logic                  read_request,
  input  logic [13:0]           read_address,
  output logic                  read_ack,
  output logic [31:0]           read_data,

  output logic                  run,
  output logic [3:0]            page,
  input  logic                  collision,
  input  logic                  overrun,
  input  logic                  no_first,
  input  logic                  framing_error,

  output logic                  mon_enable,
  output logic [4:0]            mon_shift,
  output logic [30:0]           mon_target,
  input  logic [3:0]            slot,
  input  logic [10:0]           window,
  input  logic [31:0]           instants,
  output logic                  gain_write,
  output logic [3:0]            gain_index,
  output logic [11:0]           gain_data,
  input  logic                  gain_busy,
  input  logic [16*12-1:0]      gains,

  output logic [LANES-1:0]      lane_bus_request,
  output logic                  lane_bus_write,
  output logic [7:0]            lane_bus_address,
  output logic [31:0]           lane_bus_wdata,
  input  logic [LANES-1:0]      lane_bus_grant,
  input  logic [LANES*32-1:0]   lane_bus_rdata,

  output logic                  table_bus_request,
  output logic                  table_bus_write,
  output logic [9:0]            table_bus_address,
  output logic [31:0]           table_bus_wdata,
  input  logic                  table_bus_grant,
  input  logic [31:0]           table_bus_rdata,

  output logic                  power_bus_request,
  output logic [7:0]            power_bus_address,
  input  logic                  power_bus_grant,
  input  logic [31:0]           power_bus_rdata
);

  localparam logic [13:0] CTRL_ADDRESS       = 14'h0000;
  localparam logic [13:0] STATUS_ADDRESS     = 14'h0001;
  localparam logic [13:0] MON_CTRL_ADDRESS   = 14'h0002;
  localparam logic [13:0] MON_TARGET_ADDRESS = 14'h0003;
  localparam logic [13:0] MON_STATE_ADDRESS  = 14'h0004;
  localparam logic [13:0] INSTANTS_ADDRESS   = 14'h0005;
  localparam logic [13:0] CONFIG_ADDRESS     = 14'h0006;

  typedef enum logic [1:0] {
    READ_DISARMED,
    READ_IDLE,
    READ_BUSY,
    READ_DONE
  } read_state_t;

  // ==========================================================================
  // Crossings from the fabric domain
  // ==========================================================================

  logic       fabric_running;
  logic       fabric_down;
  logic [2:0] write_pointer_sync;
  logic       read_request_sync;

  // The reset indication has one stage fewer than the write pointer, so a
  // fabric reset is seen before the cleared pointer. It takes no core reset,
  // because it gates the SRAM requests and a clear would reach their pins on
  // an untimed arc. Both stages settle within the core reset's minimum length.
  // The write pointer takes no core reset either, because posted writes stay
  // queued over a core reset and a cleared copy would show them as new.
  tbf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_reset_pin_n),
    .q     (fabric_running)
  );

  tbf_sync #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_pointer),
    .q     (write_pointer_sync)
  );

  tbf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_request),
    .q     (read_request_sync)
  );

  assign fabric_down = !fabric_running;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic        access_queued;
  logic [13:0] access_address;
  logic [31:0] access_wdata;

  logic        hit_gain;
  logic        hit_weight;
  logic        hit_table;
  logic        hit_power;
  logic [1:0]  hit_lane;
  logic        needs_grant;
  logic        granted;
  logic        performed;
  logic        performed_write;
  logic        register_read;
  logic        register_access;
  logic        register_write;
  logic        sram_read;

  assign hit_gain   = access_address[13:4] == 10'h004;
  assign hit_lane   = access_address[9:8];
  assign hit_weight = access_address[13:10] == 4'b0001 && 32'(hit_lane) < LANES;
  assign hit_table  = access_address[13:10] == 4'b0010;
  assign hit_power  = access_address[13:8] == 6'b001100;

  // POWER is read-only, so a write to it completes at once. A GAIN write
  // waits for the monitor's window-end update.
  assign needs_grant = hit_weight || hit_table || (hit_power && !access_write) || (hit_gain && access_write);

  always_comb begin
    granted = 1'b0;
    if (hit_weight) begin
      for (int l = 0; l < LANES; l++) begin
        if (hit_lane == 2'(l)) begin
          granted = lane_bus_grant[l];
        end
      end
    end else if (hit_table) begin
      granted = table_bus_grant;
    end else if (hit_gain) begin
      granted = !gain_busy;
    end else begin
      granted = power_bus_grant;
    end
  end

  assign performed       = access_valid && !fabric_down && (granted || !needs_grant);
  assign performed_write = performed && access_write;
  assign register_read   = register_access && !access_write;

  // Register accesses never wait, so their enables stay clear of the SRAM grants
  assign register_access = access_valid && !fabric_down && !needs_grant;
  assign register_write  = register_access && access_write;
  assign sram_read       = performed && !access_write && needs_grant;

  // ==========================================================================
  // SRAM bus ports
  // ==========================================================================

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bus_request[l] = access_valid && !fabric_down && hit_weight && hit_lane == 2'(l);
    end
  end

  assign lane_bus_write    = access_write;
  assign lane_bus_address  = access_address[7:0];
  assign lane_bus_wdata    = access_wdata;

  assign table_bus_request = access_valid && !fabric_down && hit_table;
  assign table_bus_write   = access_write;
  assign table_bus_address = access_address[9:0];
  assign table_bus_wdata   = access_wdata;

  assign power_bus_request = access_valid && !fabric_down && hit_power && !access_write;
  assign power_bus_address = access_address[7:0];

  // ==========================================================================
  // Write queue reader
  // ==========================================================================

  logic [2:0]  write_count;
  logic [2:0]  read_count;
  logic [2:0]  read_count_next;
  logic        advancing;
  logic        queue_ready;
  logic        engine_free;
  logic        load_queue;
  logic        load_read;
  logic [45:0] queue_current;
  logic [45:0] queue_following;
  logic [45:0] queue_head;
  read_state_t read_state;

  assign write_count = {write_pointer_sync[2],
                        write_pointer_sync[2] ^ write_pointer_sync[1],
                        write_pointer_sync[2] ^ write_pointer_sync[1] ^ write_pointer_sync[0]};

  assign read_count_next = read_count + 3'd1;

  // The following entry is loaded in the cycle that the current one is
  // performed. Both candidates are selected by the read pointer alone, so
  // that the late grant only drives the final select. In the cycle after the
  // core enters reset only an SRAM write still takes effect, because the
  // access registers enter reset an edge later than the registers they write.
  assign advancing       = performed_write && access_queued && (rst_n || hit_weight || hit_table);
  assign queue_current   = queue_entries[46*read_count[1:0] +: 46];
  assign queue_following = queue_entries[46*read_count_next[1:0] +: 46];
  assign queue_head      = advancing ? queue_following : queue_current;
  assign queue_ready     = advancing ? write_count != read_count_next : write_count != read_count;
  assign engine_free     = !access_valid || performed;
  assign load_queue  = !fabric_down && engine_free && queue_ready;
  assign load_read   = !fabric_down && engine_free && !queue_ready
                    && read_state == READ_IDLE && read_request_sync;

  // Synchronous reset, because the access registers drive SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_queued  <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else if (fabric_down) begin
      access_valid   <= 1'b0;
    end else if (load_queue) begin
      access_valid   <= 1'b1;
      access_write   <= 1'b1;
      access_queued  <= 1'b1;
      access_address <= queue_head[45:32];
      access_wdata   <= queue_head[31:0];
    end else if (load_read) begin
      access_valid   <= 1'b1;
      access_write   <= 1'b0;
      access_queued  <= 1'b0;
      access_address <= read_address;
    end else if (performed) begin
      access_valid   <= 1'b0;
    end
  end

  // Read pointer advances only once the entry is performed. Only a fabric
  // reset clears it, so that queued writes are performed after a core reset.
  always_ff @(posedge clk) begin
    if (fabric_down) begin
      read_count   <= '0;
      read_pointer <= '0;
    end else if (advancing) begin
      read_count   <= read_count_next;
      read_pointer <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // ==========================================================================
  // Read handshake
  // ==========================================================================

  logic        sram_wait_first;
  logic        sram_wait_second;
  logic        source_table;
  logic        source_power;
  logic [1:0]  source_lane;
  logic [31:0] register_value;
  logic [31:0] sram_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wait_first  <= 1'b0;
      sram_wait_second <= 1'b0;
      source_table     <= 1'b0;
      source_power     <= 1'b0;
      source_lane      <= '0;
    end else begin
      sram_wait_first  <= sram_read;
      sram_wait_second <= sram_wait_first;
      if (sram_read) begin
        source_table <= hit_table;
        source_power <= hit_power;
        source_lane  <= hit_lane;
      end
    end
  end

  always_comb begin
    sram_value = '0;
    if (source_table) begin
      sram_value = table_bus_rdata;
    end else if (source_power) begin
      sram_value = power_bus_rdata;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (source_lane == 2'(l)) begin
          sram_value = lane_bus_rdata[32*l +: 32];
        end
      end
    end
  end

  // After a reset of either side a request is taken only once it was seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_DISARMED;
      read_ack   <= 1'b0;
    end else if (fabric_down) begin
      read_state <= READ_DISARMED;
      read_ack   <= 1'b0;
    end else begin
      case (read_state)
        READ_DISARMED: begin
          if (!read_request_sync) begin
            read_state <= READ_IDLE;
          end
        end
        READ_IDLE: begin
          if (load_read) begin
            read_state <= READ_BUSY;
          end
        end
        READ_BUSY: begin
          if (register_read) begin
            read_ack   <= 1'b1;
            read_state <= READ_DONE;
          end else if (sram_wait_second) begin
            read_ack   <= 1'b1;
            read_state <= READ_DONE;
          end
        end
        READ_DONE: begin
          if (!read_request_sync) begin
            read_ack   <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_DISARMED;
        end
      endcase
    end
  end

  // Read data has no reset, because an acknowledge already inside the fabric's
  // synchronizer when the core resets must still return the data it was for.
  always_ff @(posedge clk) begin
    if (read_state == READ_BUSY && register_read) begin
      read_data <= register_value;
    end else if (read_state == READ_BUSY && sram_wait_second) begin
      read_data <= sram_value;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {framing_error, no_first, overrun, collision};
  assign status_clear = (register_write && access_address == STATUS_ADDRESS) ? access_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      page       <= '0;
      mon_enable <= 1'b0;
      mon_shift  <= '0;
      mon_target <= '0;
    end else if (register_write) begin
      case (access_address)
        CTRL_ADDRESS: begin
          run  <= access_wdata[0];
          page <= access_wdata[7:4];
        end
        MON_CTRL_ADDRESS: begin
          mon_enable <= access_wdata[0];
          mon_shift  <= access_wdata[12:8];
        end
        MON_TARGET_ADDRESS: begin
          mon_target <= access_wdata[30:0];
        end
        default: begin
        end
      endcase
    end
  end

  // A flag event in the cycle of its clearing write leaves the flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  assign gain_write = access_valid && !fabric_down && access_write && hit_gain && !gain_busy;
  assign gain_index = access_address[3:0];
  assign gain_data  = access_wdata[11:0];

  always_comb begin
    register_value = '0;
    if (hit_gain) begin
      register_value = {20'd0, gains[12*access_address[3:0] +: 12]};
    end else begin
      case (access_address)
        CTRL_ADDRESS:       register_value = {24'd0, page, 3'd0, run};
        STATUS_ADDRESS:     register_value = {28'd0, status};
        MON_CTRL_ADDRESS:   register_value = {19'd0, mon_shift, 7'd0, mon_enable};
        MON_TARGET_ADDRESS: register_value = {1'b0, mon_target};
        MON_STATE_ADDRESS:  register_value = {5'd0, window, 12'd0, slot};
        INSTANTS_ADDRESS:   register_value = instants;
        CONFIG_ADDRESS:     register_value = {29'd0, 3'(LANES)};
        default:            register_value = '0;
      endcase
    end
  end

endmodule
