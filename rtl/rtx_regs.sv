module rtx_regs
  import rtx_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_warn_n,
  input  logic        reg_released,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_warn_n,
  input  logic        core_released,
  input  logic        scan_en,

  output logic [31:0] cfg_sweep_interval,
  output logic [15:0] cfg_timeout,
  output logic [7:0]  cfg_backoff,
  output logic [2:0]  cfg_retry_limit,

  input  logic [LINKS-1:0]        link_failed,
  input  logic                    sweep_running,
  input  logic [5:0]              sweep_round,
  input  logic                    sweep_round_done,
  input  logic [GROUPS-1:0][23:0] partition_events,
  input  logic [BANKS-1:0]        bank_live_update,
  input  logic [BANKS-1:0]        bank_parity_error,
  input  logic [BANKS-1:0]        bank_grant_deferred,
  input  logic [BANKS-1:0]        bank_down_discard,
  input  logic [BANKS-1:0]        bank_bad_op,
  input  logic [BANKS-1:0]        bank_resync_skipped,
  input  logic [BANKS-1:0]        bank_resync_dropped,
  input  logic [BANKS-1:0]        bank_sweep_grant,
  input  logic [BANKS-1:0]        bank_excess_grant
);

  // register port pins
  logic        request_pin;
  logic        write_pin;
  logic [11:0] address_pin;
  logic [31:0] write_data_pin;

  always_ff @(posedge reg_clk) begin
    request_pin <= reg_req;
    write_pin <= reg_we;
    address_pin <= reg_addr;
    write_data_pin <= reg_wdata;
  end

  // request side, four-phase handshake
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_WAIT_RELEASE,
    PORT_WATCH
  } port_state_t;

  // A write's acknowledge can reach the master after core_rst_n fell while the core side's reset
  // clears what was written. The register side therefore watches for a core reset from capture
  // until three cycles after the acknowledge has fallen, long enough for a reset that began
  // before the master took reg_ack to cross, and then asks the core side for the held write
  // once more, without a second reg_ack. A register reset that begins meanwhile ends the watch
  // at once. A repeat that is owed when the register side's internal reset acts is kept through
  // that reset while the core side is in reset, with its request lowered, and asked for once the
  // register reset ends. A kept repeat is dropped if the core side leaves its reset while the
  // register side's reset still acts, which clears whatever the flops held at power-up.
  localparam logic [1:0] WATCH_CYCLES = 2'd3;

  port_state_t port_state;
  logic        request_level;
  logic        ack_seen;
  logic        capture;
  logic        finish;
  logic        acknowledge_level;
  logic [31:0] read_hold;
  logic        core_resetting;
  logic        core_reset_seen;
  logic        reset_during;
  logic        replaying;
  logic [1:0]  watch_count;
  logic        replay;
  logic        repeat_owed;
  logic        repeat_kept;
  logic        kept_raise;

  // a new request waits for the acknowledge of the last one to fall, which covers a reset of either
  // side, and for a kept repeat
  assign capture = port_state == PORT_IDLE && request_pin && !ack_seen && !repeat_kept && reg_warn_n && reg_released;
  assign kept_raise = port_state == PORT_IDLE && repeat_kept && !ack_seen;
  assign finish = port_state == PORT_WAIT_ACK && ack_seen;

  rtx_sync u_ack_sync (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (ack_seen)
  );

  rtx_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_resetting),
    .q   (core_reset_seen)
  );

  assign replay = port_state == PORT_WATCH && (watch_count == '0 || !reg_warn_n) && hold_write && (reset_during || core_reset_seen);

  // an acknowledged write whose repeat is raised or still to be decided by the watch
  assign repeat_owed = hold_write && (reset_during || core_reset_seen)
                       && (port_state == PORT_WAIT_RELEASE || port_state == PORT_WATCH || (port_state == PORT_WAIT_ACK && replaying));

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reset_during <= 1'b0;
      replaying <= 1'b0;
      watch_count <= '0;
      repeat_kept <= (repeat_kept || repeat_owed) && core_reset_seen;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (kept_raise) begin
            port_state <= PORT_WAIT_ACK;
            request_level <= 1'b1;
            reset_during <= 1'b0;
            replaying <= 1'b1;
            repeat_kept <= 1'b0;
          end else if (capture) begin
            port_state <= PORT_WAIT_ACK;
            request_level <= 1'b1;
            reset_during <= 1'b0;
            replaying <= 1'b0;
          end
        end
        PORT_WAIT_ACK: begin
          if (finish) begin
            port_state <= PORT_WAIT_RELEASE;
            request_level <= 1'b0;
          end
        end
        PORT_WAIT_RELEASE: begin
          if (!ack_seen) begin
            port_state <= PORT_WATCH;
            watch_count <= WATCH_CYCLES - 2'd1;
          end
        end
        default: begin
          if (watch_count != '0 && reg_warn_n) begin
            watch_count <= watch_count - 2'd1;
          end else if (replay) begin
            port_state <= PORT_WAIT_ACK;
            request_level <= 1'b1;
            replaying <= 1'b1;
          end else begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
      if (port_state != PORT_IDLE && core_reset_seen && !replay) begin
        reset_during <= 1'b1;
      end else if (replay) begin
        reset_during <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_ack <= finish && !replaying && reg_warn_n && reg_released;
  end

  // core reset sequence, from the warning until the core side is released
  always_ff @(posedge core_clk) begin
    core_resetting <= !(core_warn_n && core_released);
  end

  logic        hold_clk;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_write_data;

  rtx_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= write_pin;
    hold_address <= address_pin;
    hold_write_data <= write_data_pin;
  end

  logic read_data_clk;

  rtx_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (finish && !replaying || !reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // core side of the handshake
  logic request_seen;
  logic access;
  logic access_write;
  logic access_read;
  logic map_hit;

  rtx_sync u_request_sync (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign access = request_seen && !acknowledge_level && core_warn_n && core_released;
  assign map_hit = hold_address[11:5] == 7'd0;
  assign access_write = access && hold_write && map_hit;
  assign access_read = access && !hold_write && map_hit;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge_level <= 1'b0;
    end else if (access) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // configuration
  logic write_interval;
  logic write_timeout;
  logic write_backoff;
  logic write_retry_limit;
  logic write_scratch;
  logic interval_clk;
  logic scratch_clk;
  logic timing_clk;
  logic [31:0] scratch;

  assign write_interval = access_write && hold_address[4:0] == REG_SWEEP_INTERVAL[4:0];
  assign write_timeout = access_write && hold_address[4:0] == REG_TIMEOUT[4:0];
  assign write_backoff = access_write && hold_address[4:0] == REG_BACKOFF[4:0];
  assign write_retry_limit = access_write && hold_address[4:0] == REG_RETRY_LIMIT[4:0];
  assign write_scratch = access_write && hold_address[4:0] == REG_SCRATCH[4:0];

  rtx_clock_gate u_interval_gate (
    .clk         (core_clk),
    .enable      (write_interval || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!core_reset_n) begin
      cfg_sweep_interval <= SWEEP_INTERVAL_RESET;
    end else begin
      cfg_sweep_interval <= hold_write_data;
    end
  end

  rtx_clock_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (write_scratch || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!core_reset_n) begin
      scratch <= '0;
    end else begin
      scratch <= hold_write_data;
    end
  end

  rtx_clock_gate u_timing_gate (
    .clk         (core_clk),
    .enable      (write_timeout || write_backoff || write_retry_limit || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    if (!core_reset_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      cfg_backoff <= BACKOFF_RESET;
      cfg_retry_limit <= RETRY_LIMIT_RESET;
    end else begin
      if (write_timeout) begin
        cfg_timeout <= hold_write_data[15:0];
      end
      if (write_backoff) begin
        cfg_backoff <= hold_write_data[7:0];
      end
      if (write_retry_limit) begin
        cfg_retry_limit <= hold_write_data[2:0];
      end
    end
  end

  // partition events, registered where they arrive
  logic [GROUPS-1:0][23:0] partition_events_q;
  logic [LINKS-1:0]        link_failed_before;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      partition_events_q <= '0;
      link_failed_before <= '0;
    end else begin
      partition_events_q <= partition_events;
      link_failed_before <= link_failed;
    end
  end

  // per counter, the events of one cycle: 16 from the links and 4 from the banks
  localparam int EVENT_BITS = LINKS + BANKS;

  logic [COUNTERS-1:0][EVENT_BITS-1:0] event_bits;

  for (genvar kind = 0; kind < 6; kind++) begin : g_partition_event
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign event_bits[kind][group * 4 +: 4] = partition_events_q[group][kind * 4 +: 4];
    end
    if (kind == 5) begin : g_bank_drops
      assign event_bits[kind][LINKS +: BANKS] = bank_resync_dropped;
    end else begin : g_no_bank
      assign event_bits[kind][LINKS +: BANKS] = '0;
    end
  end

  assign event_bits[6] = {16'd0, bank_resync_skipped};
  assign event_bits[7] = {16'd0, bank_grant_deferred};
  assign event_bits[8] = {16'd0, bank_parity_error};
  assign event_bits[9] = {16'd0, bank_down_discard};
  assign event_bits[10] = {16'd0, bank_bad_op};
  assign event_bits[11] = {4'd0, link_failed & ~link_failed_before};
  assign event_bits[12] = {16'd0, bank_live_update};
  assign event_bits[13] = {19'd0, sweep_round_done};
  assign event_bits[14] = {16'd0, bank_sweep_grant};
  assign event_bits[15] = {16'd0, bank_excess_grant};

  // counters, 32-bit saturating, cleared by a read
  logic [COUNTERS-1:0][31:0] counter_value;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [EVENT_BITS-1:0] events;
    logic [4:0]            event_count;
    logic [4:0]  increment;
    logic        clear;
    logic        counter_clk;
    logic [32:0] sum;
    logic [31:0] value;

    assign events = event_bits[counter];

    always_comb begin
      event_count = '0;
      for (int bit_index = 0; bit_index < EVENT_BITS; bit_index++) begin
        event_count = event_count + 5'(events[bit_index]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        increment <= '0;
      end else begin
        increment <= event_count;
      end
    end

    assign clear = access_read && hold_address[4:0] == 5'(REG_COUNTER_BASE + counter);
    assign sum = {1'b0, value} + {28'd0, increment};

    rtx_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (increment != 5'd0 || clear || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {27'd0, increment};
      end else begin
        value <= sum[32] ? '1 : sum[31:0];
      end
    end

    assign counter_value[counter] = value;
  end

  // read data
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (map_hit) begin
      case (hold_address[4:0])
        REG_ID[4:0]: read_value = ID_VALUE;
        REG_SWEEP_INTERVAL[4:0]: read_value = cfg_sweep_interval;
        REG_TIMEOUT[4:0]: read_value = {16'd0, cfg_timeout};
        REG_BACKOFF[4:0]: read_value = {24'd0, cfg_backoff};
        REG_RETRY_LIMIT[4:0]: read_value = {29'd0, cfg_retry_limit};
        REG_SCRATCH[4:0]: read_value = scratch;
        REG_LINK_FAILED[4:0]: read_value = {16'd0, link_failed};
        REG_SWEEP_STATUS[4:0]: read_value = {25'd0, sweep_round, sweep_running};
        default: begin
          if (hold_address[4] && 5'(hold_address[3:0]) < 5'(COUNTERS)) begin
            read_value = counter_value[hold_address[3:0]];
          end
        end
      endcase
    end
  end

  rtx_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
