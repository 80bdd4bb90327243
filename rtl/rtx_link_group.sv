module rtx_link_group
  import rtx_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  output logic                       lg_tx_valid,
  output logic [CELL_BITS-1:0]       lg_tx_data,
  input  logic [LINKS_PER_GROUP-1:0] lg_tx_credit,
  input  logic                       lg_rx_valid,
  input  logic [CELL_BITS-1:0]       lg_rx_data,
  output logic [LINKS_PER_GROUP-1:0] lg_rx_credit,
  output logic                       lg_ready,

  input  logic                   xb_in_valid,
  input  logic [XB_IN_BITS-1:0]  xb_in_data,
  output logic                   xb_in_credit_valid,
  output logic [1:0]             xb_in_credit_link,
  output logic [1:0]             xb_in_credit_bank,
  output logic                   xb_out_valid,
  output logic [XB_OUT_BITS-1:0] xb_out_data,
  input  logic [BANKS-1:0]       xb_out_credit,

  input  logic [15:0]                cfg_timeout,
  input  logic [7:0]                 cfg_backoff,
  input  logic [2:0]                 cfg_retry_limit,
  output logic [LINKS_PER_GROUP-1:0] sts_link_failed,
  output logic [23:0]                sts_event,

  input  logic                    scan_en,
  input  logic [GROUP_CHAINS-1:0] scan_in,
  output logic [GROUP_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset sequencing
  logic reset_n;
  logic reset_warn_n;
  logic port_open;

  rtx_sync u_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (reset_n)
  );

  // Assertions are armed once the reset has been seen low on two edges in a row: before that
  // the registers hold their power-up values, which are not judged, and a single low can be one
  // of them. The flags have no load in synthesis.
  bit assertions_armed = 1'b0;
  bit reset_was_low = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_was_low <= !reset_n;
    if (!reset_n && reset_was_low) begin
      assertions_armed <= 1'b1;
    end
  end

  // a copy of the synchronizer's first stage lowers the granting outputs one cycle
  // before the internal reset acts
  always_ff @(posedge core_clk) begin
    reset_warn_n <= core_rst_n;
    lg_ready <= reset_warn_n && reset_n;
    port_open <= lg_ready;
  end

  // configuration registers and cycle counter
  logic [15:0] timeout;
  logic [7:0]  backoff;
  logic [2:0]  retry_limit;
  logic [18:0] now;

  always_ff @(posedge core_clk) begin
    timeout <= cfg_timeout;
    backoff <= cfg_backoff;
    retry_limit <= cfg_retry_limit;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // rx input and classify
  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0] head_seq;
  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0] expected;
  logic [LINKS_PER_GROUP-1:0][1:0]          advance;
  logic [LINKS_PER_GROUP-1:0]               expected_load;
  logic [LINKS_PER_GROUP-1:0]               cell_taken;
  logic                                     cell_valid;
  logic [1:0]                               cell_link;
  logic                                     cell_is_data;
  logic                                     cell_is_grant;
  logic                                     cell_is_resync;
  logic                                     cell_is_ack;
  logic                                     cell_is_nack;
  logic                                     cell_is_init;
  logic                                     cell_is_bad;
  logic [SEQ_BITS-1:0]                      cell_seq;
  logic [SEQ_BITS-1:0]                      cell_offset;
  logic [SEQ_BITS-1:0]                      cell_head_offset;
  logic [SEQ_BITS-1:0]                      cell_previous_offset;
  logic                                     cell_flag;
  logic [ACK_MAP_BITS-1:0]                  cell_map;
  logic [QUEUE_BITS-1:0]                    cell_queue;
  logic [AMOUNT_BITS-1:0]                   cell_amount;
  logic [SEQ_BITS-1:0]                      cell_peer;

  rtx_rx_classify u_rx_classify (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .port_open            (port_open),
    .rx_valid             (lg_rx_valid),
    .rx_data              (lg_rx_data),
    .expected             (expected),
    .advance              (advance),
    .expected_load        (expected_load),
    .head_seq             (head_seq),
    .cell_taken           (cell_taken),
    .cell_valid           (cell_valid),
    .cell_link            (cell_link),
    .cell_is_data         (cell_is_data),
    .cell_is_grant        (cell_is_grant),
    .cell_is_resync       (cell_is_resync),
    .cell_is_ack          (cell_is_ack),
    .cell_is_nack         (cell_is_nack),
    .cell_is_init         (cell_is_init),
    .cell_is_bad          (cell_is_bad),
    .cell_seq             (cell_seq),
    .cell_offset          (cell_offset),
    .cell_head_offset     (cell_head_offset),
    .cell_previous_offset (cell_previous_offset),
    .cell_flag            (cell_flag),
    .cell_map             (cell_map),
    .cell_queue           (cell_queue),
    .cell_amount          (cell_amount),
    .cell_peer            (cell_peer)
  );

  // rx credit return
  logic [LINKS_PER_GROUP-1:0] credit_returning;

  for (genvar l = 0; l < LINKS_PER_GROUP; l++) begin : g_rx_credit
    logic [3:0] owed;

    assign credit_returning[l] = lg_ready && (owed != '0);

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        owed <= 4'(RX_CREDITS);
      end else begin
        owed <= owed + 4'(cell_taken[l]) - 4'(credit_returning[l]);
      end
    end

    // the framer sends only with a credit
    always @(posedge core_clk) begin
      if (reset_n && assertions_armed) begin
        assert (owed <= 4'(RX_CREDITS));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    lg_rx_credit <= credit_returning & {LINKS_PER_GROUP{reset_warn_n}};
  end

  // per-link rx checkers and ack and replay units
  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0]     next_seq;
  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0]     following_seq;
  logic [LINKS_PER_GROUP-1:0][7:0]              head_slot;
  logic [LINKS_PER_GROUP-1:0][8:0]              window_count;
  logic [LINKS_PER_GROUP-1:0]                   window_full;
  logic [LINKS_PER_GROUP-1:0]                   window_empty;
  logic [LINKS_PER_GROUP-1:0]                   order_hold;
  logic [LINKS_PER_GROUP-1:0]                   accept;
  logic [LINKS_PER_GROUP-1:0]                   resync_fence;
  logic [LINKS_PER_GROUP-1:0]                   resync_arriving;
  logic [LINKS_PER_GROUP-1:0]                   resync_voided;
  logic                                         queue_room;
  logic [LINKS_PER_GROUP-1:0]                   event_busy_drop;
  logic [LINKS_PER_GROUP-1:0]                   event_duplicate;
  logic [LINKS_PER_GROUP-1:0]                   event_beyond_or_bad;
  logic [LINKS_PER_GROUP-1:0]                   event_resync_dropped;
  logic [LINKS_PER_GROUP-1:0]                   control_valid;
  logic [LINKS_PER_GROUP-1:0][2:0]              control_kind;
  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0]     control_seq;
  logic [LINKS_PER_GROUP-1:0][ACK_MAP_BITS-1:0] control_map;
  logic [LINKS_PER_GROUP-1:0]                   control_taken;
  logic [LINKS_PER_GROUP-1:0]                   sent_new;
  logic [LINKS_PER_GROUP-1:0]                   replay_valid;
  logic [LINKS_PER_GROUP-1:0][7:0]              replay_slot;
  logic [LINKS_PER_GROUP-1:0]                   replay_taken;
  logic [LINKS_PER_GROUP-1:0]                   flag_valid;
  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0]     flag_seq;
  logic [LINKS_PER_GROUP-1:0]                   flag_fail;
  logic [LINKS_PER_GROUP-1:0]                   writeback_pending;
  logic [LINKS_PER_GROUP-1:0]                   flag_taken;
  logic [LINKS_PER_GROUP-1:0]                   flag_dropped;
  logic [LINKS_PER_GROUP-1:0]                   link_failed;
  logic [LINKS_PER_GROUP-1:0]                   init_failed;
  logic [LINKS_PER_GROUP-1:0][BANKS-1:0]        xb_out_held;

  for (genvar l = 0; l < LINKS_PER_GROUP; l++) begin : g_link
    rtx_rx_check #(
      .LINK (2'(l))
    ) u_rx_check (
      .clk                  (core_clk),
      .reset_n              (reset_n),
      .scan_en              (scan_en),
      .now                  (now[15:0]),
      .timeout              (timeout),
      .retry_limit          (retry_limit),
      .cell_valid           (cell_valid),
      .cell_link            (cell_link),
      .cell_is_data         (cell_is_data),
      .cell_is_resync       (cell_is_resync),
      .cell_is_init         (cell_is_init),
      .cell_is_bad          (cell_is_bad),
      .cell_seq             (cell_seq),
      .cell_offset          (cell_offset),
      .cell_flag            (cell_flag),
      .cell_peer            (cell_peer),
      .queue_room           (queue_room),
      .next_seq             (next_seq[l]),
      .head_seq             (head_seq[l]),
      .window_empty         (window_empty[l]),
      .expected             (expected[l]),
      .advance              (advance[l]),
      .expected_load        (expected_load[l]),
      .order_hold           (order_hold[l]),
      .accept               (accept[l]),
      .resync_fence         (resync_fence[l]),
      .resync_arriving      (resync_arriving[l]),
      .event_busy_drop      (event_busy_drop[l]),
      .event_duplicate      (event_duplicate[l]),
      .event_beyond_or_bad  (event_beyond_or_bad[l]),
      .event_resync_dropped (event_resync_dropped[l]),
      .control_valid        (control_valid[l]),
      .control_kind         (control_kind[l]),
      .control_seq          (control_seq[l]),
      .control_map          (control_map[l]),
      .control_taken        (control_taken[l]),
      .init_failed          (init_failed[l])
    );

    rtx_ack_replay #(
      .LINK (2'(l))
    ) u_ack_replay (
      .clk                  (core_clk),
      .reset_n              (reset_n),
      .now                  (now[8:0]),
      .backoff              (backoff),
      .cell_valid           (cell_valid),
      .cell_link            (cell_link),
      .cell_is_ack          (cell_is_ack),
      .cell_is_nack         (cell_is_nack),
      .cell_is_init         (cell_is_init),
      .cell_seq             (cell_seq),
      .cell_head_offset     (cell_head_offset),
      .cell_previous_offset (cell_previous_offset),
      .cell_flag            (cell_flag),
      .cell_map             (cell_map),
      .next_seq             (next_seq[l]),
      .following_seq        (following_seq[l][8:0]),
      .sent_new             (sent_new[l]),
      .replay_taken         (replay_taken[l]),
      .timer_flag_valid     (flag_valid[l]),
      .timer_flag_seq       (flag_seq[l]),
      .timer_flag_fail      (flag_fail[l]),
      .timer_flag_taken     (flag_taken[l]),
      .timer_flag_dropped   (flag_dropped[l]),
      .head_seq             (head_seq[l]),
      .head_slot            (head_slot[l]),
      .window_count         (window_count[l]),
      .window_full          (window_full[l]),
      .window_empty         (window_empty[l]),
      .replay_valid         (replay_valid[l]),
      .replay_slot          (replay_slot[l]),
      .link_failed          (link_failed[l])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sts_link_failed <= '0;
    end else begin
      sts_link_failed <= link_failed | init_failed;
    end
  end

  // queue to the banks
  logic [1:0]             accept_kind;
  logic [XB_OUT_BITS-1:0] accept_data;

  always_comb begin
    if (cell_is_resync) begin
      accept_kind = XB_RESYNC;
    end else if (cell_is_grant) begin
      accept_kind = XB_GRANT;
    end else begin
      accept_kind = XB_REQUEST;
    end
  end

  // a resync takes its peer number to the bank for the issue-count compare
  assign accept_data = {cell_is_resync ? cell_peer : 12'd0, cell_link, accept_kind, cell_queue, cell_amount};

  rtx_xb_out u_xb_out (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .offered_bank  (cell_queue[1:0]),
    .room          (queue_room),
    .push          (|accept),
    .push_data     (accept_data),
    .xb_out_valid  (xb_out_valid),
    .xb_out_data   (xb_out_data),
    .xb_out_credit (xb_out_credit),
    .link_held     (xb_out_held)
  );

  // tx sequencer and window memories
  logic [LINKS_PER_GROUP-1:0]       cell_enable;
  logic [LINKS_PER_GROUP-1:0]       cell_write;
  logic [LINKS_PER_GROUP-1:0][7:0]  cell_address;
  logic [LINKS_PER_GROUP-1:0][63:0] cell_write_data;
  logic [LINKS_PER_GROUP-1:0][63:0] cell_read_data;
  logic [LINKS_PER_GROUP-1:0]       new_meta_write;
  logic [LINKS_PER_GROUP-1:0][7:0]  new_meta_address;
  logic [LINKS_PER_GROUP-1:0][31:0] new_meta_data;
  logic [LINKS_PER_GROUP-1:0]       timer_meta_enable;
  logic [LINKS_PER_GROUP-1:0]       timer_meta_write;
  logic [LINKS_PER_GROUP-1:0][7:0]  timer_meta_address;
  logic [LINKS_PER_GROUP-1:0][31:0] timer_meta_data;
  logic [LINKS_PER_GROUP-1:0]       meta_enable;
  logic [LINKS_PER_GROUP-1:0]       meta_write;
  logic [LINKS_PER_GROUP-1:0][7:0]  meta_address;
  logic [LINKS_PER_GROUP-1:0][31:0] meta_write_data;
  logic [LINKS_PER_GROUP-1:0][31:0] meta_read_data;

  rtx_tx_seq u_tx_seq (
    .clk                (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .output_enable      (reset_warn_n),
    .port_open          (port_open),
    .now                (now[15:0]),
    .xb_in_valid        (xb_in_valid),
    .xb_in_data         (xb_in_data),
    .xb_in_credit_valid (xb_in_credit_valid),
    .xb_in_credit_link  (xb_in_credit_link),
    .xb_in_credit_bank  (xb_in_credit_bank),
    .tx_credit          (lg_tx_credit),
    .tx_valid           (lg_tx_valid),
    .tx_data            (lg_tx_data),
    .order_hold         (order_hold),
    .meta_held          (writeback_pending),
    .resync_fence       (resync_fence),
    .xb_out_held        (xb_out_held),
    .resync_arriving    (resync_arriving),
    .resync_voided      (resync_voided),
    .expected           (expected),
    .window_full        (window_full),
    .next_seq           (next_seq),
    .following_seq      (following_seq),
    .sent_new           (sent_new),
    .replay_valid       (replay_valid),
    .replay_slot        (replay_slot),
    .replay_taken       (replay_taken),
    .control_valid      (control_valid),
    .control_kind       (control_kind),
    .control_seq        (control_seq),
    .control_map        (control_map),
    .control_taken      (control_taken),
    .cell_enable        (cell_enable),
    .cell_write         (cell_write),
    .cell_address       (cell_address),
    .cell_write_data    (cell_write_data),
    .cell_read_data     (cell_read_data),
    .meta_write         (new_meta_write),
    .meta_address       (new_meta_address),
    .meta_write_data    (new_meta_data)
  );

  rtx_credit_timer u_credit_timer (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .now               (now),
    .timeout           (timeout),
    .retry_limit       (retry_limit),
    .head_seq          (head_seq),
    .head_slot         (head_slot),
    .window_count      (window_count),
    .meta_busy         (new_meta_write),
    .meta_enable       (timer_meta_enable),
    .meta_write        (timer_meta_write),
    .meta_address      (timer_meta_address),
    .meta_write_data   (timer_meta_data),
    .meta_read_data    (meta_read_data),
    .flag_valid        (flag_valid),
    .flag_seq          (flag_seq),
    .flag_fail         (flag_fail),
    .writeback_pending (writeback_pending),
    .flag_taken        (flag_taken),
    .flag_dropped      (flag_dropped)
  );

  // a new cell's meta write takes the port, and the timer repeats a read that lost it
  for (genvar l = 0; l < LINKS_PER_GROUP; l++) begin : g_meta_port
    assign meta_enable[l] = new_meta_write[l] || timer_meta_enable[l];
    assign meta_write[l] = new_meta_write[l] || timer_meta_write[l];
    assign meta_address[l] = new_meta_write[l] ? new_meta_address[l] : timer_meta_address[l];
    assign meta_write_data[l] = new_meta_write[l] ? new_meta_data[l] : timer_meta_data[l];
  end

  rtx_sram_256x64 u_cell_ram0 (
    .clk          (core_clk),
    .enable       (cell_enable[0]),
    .write_enable (cell_write[0]),
    .address      (cell_address[0]),
    .write_data   (cell_write_data[0]),
    .read_data    (cell_read_data[0])
  );

  rtx_sram_256x64 u_cell_ram1 (
    .clk          (core_clk),
    .enable       (cell_enable[1]),
    .write_enable (cell_write[1]),
    .address      (cell_address[1]),
    .write_data   (cell_write_data[1]),
    .read_data    (cell_read_data[1])
  );

  rtx_sram_256x64 u_cell_ram2 (
    .clk          (core_clk),
    .enable       (cell_enable[2]),
    .write_enable (cell_write[2]),
    .address      (cell_address[2]),
    .write_data   (cell_write_data[2]),
    .read_data    (cell_read_data[2])
  );

  rtx_sram_256x64 u_cell_ram3 (
    .clk          (core_clk),
    .enable       (cell_enable[3]),
    .write_enable (cell_write[3]),
    .address      (cell_address[3]),
    .write_data   (cell_write_data[3]),
    .read_data    (cell_read_data[3])
  );

  rtx_sram_256x32 u_meta_ram0 (
    .clk          (core_clk),
    .enable       (meta_enable[0]),
    .write_enable (meta_write[0]),
    .address      (meta_address[0]),
    .write_data   (meta_write_data[0]),
    .read_data    (meta_read_data[0])
  );

  rtx_sram_256x32 u_meta_ram1 (
    .clk          (core_clk),
    .enable       (meta_enable[1]),
    .write_enable (meta_write[1]),
    .address      (meta_address[1]),
    .write_data   (meta_write_data[1]),
    .read_data    (meta_read_data[1])
  );

  rtx_sram_256x32 u_meta_ram2 (
    .clk          (core_clk),
    .enable       (meta_enable[2]),
    .write_enable (meta_write[2]),
    .address      (meta_address[2]),
    .write_data   (meta_write_data[2]),
    .read_data    (meta_read_data[2])
  );

  rtx_sram_256x32 u_meta_ram3 (
    .clk          (core_clk),
    .enable       (meta_enable[3]),
    .write_enable (meta_write[3]),
    .address      (meta_address[3]),
    .write_data   (meta_write_data[3]),
    .read_data    (meta_read_data[3])
  );

  // status events
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sts_event <= '0;
    end else begin
      sts_event <= {
        event_resync_dropped | resync_voided,
        flag_taken,
        replay_taken,
        event_beyond_or_bad,
        event_duplicate,
        event_busy_drop
      };
    end
  end

endmodule
