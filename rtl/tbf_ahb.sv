// ============================================================================
// tbf_ahb.sv: AHB-Lite subordinate and write queue
// ============================================================================

module tbf_ahb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_reset_pin_n,

  input  logic             ahb_hsel,
  input  logic [15:0]      ahb_haddr,
  // NONSEQ and SEQ are handled alike, as are IDLE and BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  output logic [4*46-1:0]  queue_entries,
  output logic [2:0]       write_pointer,
  input  logic [2:0]       read_pointer,
  output logic             read_request,
  output logic [13:0]      read_address,
  input  logic             read_ack,
  input  logic [31:0]      read_data
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_WRITE_WAIT,
    BUS_READ_WAIT,
    BUS_READ_REQUEST,
    BUS_READ_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  // ==========================================================================
  // Crossings from the core domain
  // ==========================================================================

  logic       core_running;
  logic [2:0] read_pointer_sync;
  logic       read_ack_sync;

  tbf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_pin_n),
    .q     (core_running)
  );

  tbf_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer),
    .q     (read_pointer_sync)
  );

  tbf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_ack),
    .q     (read_ack_sync)
  );

  // The core reset indication is unknown for two cycles after a fabric
  // reset. Transfers in that time get wait states instead of an ERROR, so
  // that a core that is running never sees a spurious error and a core in
  // reset never receives a write.
  logic [1:0] settle;
  logic       core_known;
  logic       core_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign core_known = settle[1];
  assign core_down  = core_known && !core_running;

  // ==========================================================================
  // Queue occupancy
  // ==========================================================================

  logic [2:0]  write_count;
  logic [2:0]  write_count_next;
  logic [2:0]  read_count;
  logic [2:0]  used;
  logic        queue_empty;
  logic        room_now;
  logic        room_after;
  bus_state_t  state;

  assign read_count = {read_pointer_sync[2],
                       read_pointer_sync[2] ^ read_pointer_sync[1],
                       read_pointer_sync[2] ^ read_pointer_sync[1] ^ read_pointer_sync[0]};

  assign write_count_next = write_count + 3'd1;
  assign used             = write_count - read_count;
  assign queue_empty      = used == 3'd0;
  assign room_now         = used < 3'd4;
  assign room_after       = (state == BUS_WRITE) ? used < 3'd3 : room_now;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  logic        address_phase;
  logic        bad_transfer;
  logic        enqueue;
  logic [13:0] data_address;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign bad_transfer  = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;
  assign enqueue       = state == BUS_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      data_address  <= '0;
      read_request  <= 1'b0;
      read_address  <= '0;
    end else begin
      case (state)
        BUS_WRITE_WAIT: begin
          if (core_down) begin
            state     <= BUS_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (core_known && room_now) begin
            state         <= BUS_WRITE;
            ahb_hreadyout <= 1'b1;
          end
        end
        BUS_READ_WAIT: begin
          if (core_down) begin
            state     <= BUS_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (core_known && queue_empty && !read_ack_sync) begin
            state        <= BUS_READ_REQUEST;
            read_request <= 1'b1;
            read_address <= data_address;
          end
        end
        BUS_READ_REQUEST: begin
          if (core_down) begin
            state        <= BUS_ERROR_FIRST;
            ahb_hresp    <= 1'b1;
            read_request <= 1'b0;
          end else if (read_ack_sync) begin
            state         <= BUS_READ_DONE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= read_data;
            read_request  <= 1'b0;
          end
        end
        BUS_ERROR_FIRST: begin
          state         <= BUS_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (address_phase) begin
            data_address <= ahb_haddr[15:2];
            if (bad_transfer || core_down) begin
              state         <= BUS_ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (ahb_hwrite && core_known && room_after) begin
              state         <= BUS_WRITE;
              ahb_hreadyout <= 1'b1;
              ahb_hresp     <= 1'b0;
            end else if (ahb_hwrite) begin
              state         <= BUS_WRITE_WAIT;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b0;
            end else begin
              state         <= BUS_READ_WAIT;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b0;
            end
          end else begin
            state         <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // A core reset leaves the queue as it is, because the fabric sees the reset
  // up to three cycles after the core has entered it and a write accepted in
  // that time must still be performed. The core resumes after its reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count   <= '0;
      write_pointer <= '0;
    end else if (enqueue) begin
      write_count   <= write_count_next;
      write_pointer <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Queue storage, deliberately without reset
  logic [45:0] queue_storage [4];

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_storage[write_count[1:0]] <= {data_address, ahb_hwdata};
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      queue_entries[46*e +: 46] = queue_storage[e];
    end
  end

endmodule
