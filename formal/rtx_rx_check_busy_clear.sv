module rtx_rx_check_busy_clear
  import rtx_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [15:0] now,
  input  logic [15:0] timeout,
  input  logic [2:0]  retry_limit,

  input  logic                cell_valid,
  input  logic [1:0]          cell_link,
  input  logic                cell_is_data,
  input  logic                cell_is_resync,
  input  logic                cell_is_init,
  input  logic                cell_is_bad,
  input  logic [SEQ_BITS-1:0] cell_seq,
  input  logic [SEQ_BITS-1:0] cell_offset,
  input  logic                cell_flag,
  input  logic [SEQ_BITS-1:0] cell_peer,
  input  logic                queue_room,

  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic [SEQ_BITS-1:0] head_seq,
  input  logic                window_empty,
  input  logic                control_taken
);

  typedef struct packed {
    logic [SEQ_BITS-1:0]     expected;
    logic [1:0]              advance;
    logic                    expected_load;
    logic                    order_hold;
    logic                    accept;
    logic                    resync_fence;
    logic                    resync_arriving;
    logic                    event_busy_drop;
    logic                    event_duplicate;
    logic                    event_beyond_or_bad;
    logic                    event_resync_dropped;
    logic                    control_valid;
    logic [2:0]              control_kind;
    logic [SEQ_BITS-1:0]     control_seq;
    logic [ACK_MAP_BITS-1:0] control_map;
    logic                    init_failed;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  rtx_rx_check #(
    .LINK (2'd2)
  ) u_reference (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .now                  (now),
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
    .next_seq             (next_seq),
    .head_seq             (head_seq),
    .window_empty         (window_empty),
    .expected             (reference.expected),
    .advance              (reference.advance),
    .expected_load        (reference.expected_load),
    .order_hold           (reference.order_hold),
    .accept               (reference.accept),
    .resync_fence         (reference.resync_fence),
    .resync_arriving      (reference.resync_arriving),
    .event_busy_drop      (reference.event_busy_drop),
    .event_duplicate      (reference.event_duplicate),
    .event_beyond_or_bad  (reference.event_beyond_or_bad),
    .event_resync_dropped (reference.event_resync_dropped),
    .control_valid        (reference.control_valid),
    .control_kind         (reference.control_kind),
    .control_seq          (reference.control_seq),
    .control_map          (reference.control_map),
    .control_taken        (control_taken),
    .init_failed          (reference.init_failed)
  );

  rtx_rx_check_changed #(
    .LINK (2'd2)
  ) u_changed (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .now                  (now),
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
    .next_seq             (next_seq),
    .head_seq             (head_seq),
    .window_empty         (window_empty),
    .expected             (changed.expected),
    .advance              (changed.advance),
    .expected_load        (changed.expected_load),
    .order_hold           (changed.order_hold),
    .accept               (changed.accept),
    .resync_fence         (changed.resync_fence),
    .resync_arriving      (changed.resync_arriving),
    .event_busy_drop      (changed.event_busy_drop),
    .event_duplicate      (changed.event_duplicate),
    .event_beyond_or_bad  (changed.event_beyond_or_bad),
    .event_resync_dropped (changed.event_resync_dropped),
    .control_valid        (changed.control_valid),
    .control_kind         (changed.control_kind),
    .control_seq          (changed.control_seq),
    .control_map          (changed.control_map),
    .control_taken        (control_taken),
    .init_failed          (changed.init_failed)
  );

  // registers other than busy_any
  logic [WINDOW_ENTRIES+110:0] registers_reference;
  logic [WINDOW_ENTRIES+110:0] registers_changed;

  assign registers_reference = {
    u_reference.init_wait,
    u_reference.received,
    u_reference.received_count,
    u_reference.received_any,
    u_reference.ack_pending,
    u_reference.gap_nacked,
    u_reference.gap_stamp,
    u_reference.init_sent,
    u_reference.init_tries,
    u_reference.init_expired,
    u_reference.init_stamp,
    u_reference.init_reply_pending,
    u_reference.advance,
    u_reference.expected,
    u_reference.busy_seq,
    u_reference.busy_write,
    u_reference.busy_read,
    u_reference.busy_count,
    u_reference.init_failed
  };

  assign registers_changed = {
    u_changed.init_wait,
    u_changed.received,
    u_changed.received_count,
    u_changed.received_any,
    u_changed.ack_pending,
    u_changed.gap_nacked,
    u_changed.gap_stamp,
    u_changed.init_sent,
    u_changed.init_tries,
    u_changed.init_expired,
    u_changed.init_stamp,
    u_changed.init_reply_pending,
    u_changed.advance,
    u_changed.expected,
    u_changed.busy_seq,
    u_changed.busy_write,
    u_changed.busy_read,
    u_changed.busy_count,
    u_changed.init_failed
  };

  // The changed busy_any can stay high for a cycle after a clear that found the FIFO in use. It
  // is then masked by a due init reply or init request, so the induction allows it only there.
  logic busy_any_apart;

  assign busy_any_apart = !u_reference.busy_any
                          && u_changed.busy_any
                          && (u_changed.busy_count == 3'd0)
                          && (u_changed.init_reply_pending || (u_changed.init_wait && !u_changed.init_sent));

  always_comb begin
    outputs_equal: assert (changed == reference);
    registers_equal: assert (registers_changed == registers_reference);
    busy_any_equal: assert ((u_changed.busy_any == u_reference.busy_any) || busy_any_apart);
    busy_any_count: assert (u_reference.busy_any == (u_reference.busy_count != 3'd0));
    busy_count_depth: assert (u_reference.busy_count <= 3'd4);
    busy_count_init: assert (!u_reference.init_wait || (u_reference.busy_count == 3'd0));
  end

endmodule
