module rtx_rx_check
  import rtx_pkg::*;
#(
  parameter logic [1:0] LINK = 2'd0
) (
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

  output logic [SEQ_BITS-1:0] expected,
  output logic [1:0]          advance,
  output logic                expected_load,
  output logic                order_hold,

  output logic accept,
  output logic resync_fence,
  output logic resync_arriving,
  output logic event_busy_drop,
  output logic event_duplicate,
  output logic event_beyond_or_bad,
  output logic event_resync_dropped,

  output logic                    control_valid,
  output logic [2:0]              control_kind,
  output logic [SEQ_BITS-1:0]     control_seq,
  output logic [ACK_MAP_BITS-1:0] control_map,
  input  logic                    control_taken,

  output logic init_failed
);

  // Assertions are armed once the reset has been seen low on two edges in a row: before that
  // the registers hold their power-up values, which are not judged, and a single low can be one
  // of them. The flags have no load in synthesis.
  bit assertions_armed = 1'b0;
  bit reset_was_low = 1'b0;

  always_ff @(posedge clk) begin
    reset_was_low <= !reset_n;
    if (!reset_n && reset_was_low) begin
      assertions_armed <= 1'b1;
    end
  end

  localparam int COUNT_BITS = 9;
  localparam int BUSY_DEPTH = 4;
  localparam logic [1:0] ADVANCE_NONE = 2'd0;
  localparam logic [1:0] ADVANCE_ONE = 2'd1;
  localparam logic [1:0] ADVANCE_SIXTEEN = 2'd2;
  localparam logic [SEQ_BITS-1:0] OLD_LIMIT = SEQ_BITS'(4096 - WINDOW_ENTRIES);

  logic                      init_wait;
  logic [WINDOW_ENTRIES-1:0] received;
  logic [COUNT_BITS-1:0]     received_count;
  logic                      received_any;
  logic                      ack_pending;
  logic                      gap_nacked;
  logic [5:0]                gap_stamp;
  logic                      init_sent;
  logic [2:0]                init_tries;
  logic                      init_expired;
  logic [15:0]               init_stamp;
  logic                      init_reply_pending;

  // classify the cell against the window
  logic         hit;
  logic         in_window;
  logic         old_number;
  logic [255:0] received_wide;
  logic         seen;
  logic         data_hit;
  logic         duplicate;
  logic         fresh;
  logic         accept_data;
  logic         busy_drop;
  logic         beyond;
  logic         resync_hit;
  logic         resync_match;
  logic         accept_resync;
  logic         init_request;
  logic         init_reply;

  assign hit = cell_valid && (cell_link == LINK);
  assign in_window = cell_offset < SEQ_BITS'(WINDOW_ENTRIES);
  assign old_number = cell_offset >= OLD_LIMIT;
  assign received_wide = 256'(received);
  assign seen = received_wide[cell_offset[7:0]];

  assign data_hit = hit && cell_is_data && !init_wait;
  assign duplicate = data_hit && ((in_window && seen) || old_number);
  assign fresh = data_hit && in_window && !seen;
  assign accept_data = fresh && queue_room;
  assign busy_drop = fresh && !queue_room;
  assign beyond = data_hit && !in_window && !old_number;

  assign resync_hit = hit && cell_is_resync;
  assign resync_match = !init_wait
                        && (cell_offset == '0)
                        && !received_any
                        && (cell_peer == next_seq)
                        && window_empty
                        && queue_room;
  assign accept_resync = resync_hit && resync_match;

  assign init_request = hit && cell_is_init && !cell_flag;
  assign init_reply = hit && cell_is_init && cell_flag && init_wait;

  assign expected_load = init_request || init_reply;
  assign accept = accept_data || accept_resync;
  assign resync_fence = accept_data || expected_load;
  assign resync_arriving = resync_hit;

  assign event_busy_drop = busy_drop;
  assign event_duplicate = duplicate;
  assign event_beyond_or_bad = beyond || (hit && cell_is_bad);
  assign event_resync_dropped = resync_hit && !resync_match;

  // advance of the expected number, decided a cycle ahead from the next bitmap so that
  // its selects reach all of the bitmap from a register
  logic [WINDOW_ENTRIES-1:0] bitmap_next;
  logic [4:0]                step;

  always_ff @(posedge clk) begin
    if (&bitmap_next[15:0]) begin
      advance <= ADVANCE_SIXTEEN;
    end else if (bitmap_next[0]) begin
      advance <= ADVANCE_ONE;
    end else begin
      advance <= ADVANCE_NONE;
    end
  end

  always_comb begin
    case (advance)
      ADVANCE_ONE: step = 5'd1;
      ADVANCE_SIXTEEN: step = 5'd16;
      default: step = 5'd0;
    endcase
  end

  logic [SEQ_BITS-1:0] expected_advanced;

  assign expected_advanced = expected + SEQ_BITS'(step);

  // received bitmap
  logic [15:0]               offset_low;
  logic [15:0]               offset_high;
  logic [WINDOW_ENTRIES-1:0] marked;
  logic [WINDOW_ENTRIES-1:0] marked_one;
  logic [WINDOW_ENTRIES-1:0] marked_sixteen;
  logic                      bitmap_clear;
  logic                      select_hold;
  logic                      select_one;
  logic                      select_sixteen;
  logic                      bitmap_enable;
  logic                      bitmap_clk;

  always_comb begin
    offset_low = '0;
    offset_high = '0;
    offset_low[cell_offset[3:0]] = 1'b1;
    offset_high[cell_offset[7:4]] = accept_data;
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      marked[i] = received[i] | (offset_high[i / 16] & offset_low[i % 16]);
    end
  end

  assign marked_one = marked >> 1;
  assign marked_sixteen = marked >> 16;

  // one-hot selects, all low to clear
  assign bitmap_clear = !reset_n || expected_load;
  assign select_hold = !bitmap_clear && (advance == ADVANCE_NONE);
  assign select_one = !bitmap_clear && (advance == ADVANCE_ONE);
  assign select_sixteen = !bitmap_clear && (advance == ADVANCE_SIXTEEN);
  assign bitmap_next = ({WINDOW_ENTRIES{select_hold}} & marked)
                     | ({WINDOW_ENTRIES{select_one}} & marked_one)
                     | ({WINDOW_ENTRIES{select_sixteen}} & marked_sixteen);
  assign bitmap_enable = bitmap_clear || accept_data || (advance != ADVANCE_NONE);

  rtx_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_enable),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    received <= bitmap_next;
  end

  // expected number and window state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected <= '0;
      received_count <= '0;
      received_any <= 1'b0;
      init_wait <= 1'b1;
    end else if (expected_load) begin
      expected <= cell_seq;
      received_count <= '0;
      received_any <= 1'b0;
      init_wait <= 1'b0;
    end else begin
      expected <= expected_advanced;
      received_count <= received_count + COUNT_BITS'(accept_data) - COUNT_BITS'(step);
      received_any <= accept_data || (received_count != COUNT_BITS'(step));
    end
  end

  // busy nack fifo
  logic [BUSY_DEPTH-1:0][SEQ_BITS-1:0] busy_seq;
  logic [1:0]                          busy_write;
  logic [1:0]                          busy_read;
  logic [2:0]                          busy_count;
  logic                                busy_any;
  logic                                busy_push;
  logic                                busy_pop;

  assign busy_push = busy_drop && (busy_count != 3'(BUSY_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n || expected_load) begin
      busy_write <= '0;
      busy_read <= '0;
      busy_count <= '0;
      busy_any <= 1'b0;
    end else begin
      if (busy_push) begin
        busy_write <= busy_write + 2'd1;
      end
      if (busy_pop) begin
        busy_read <= busy_read + 2'd1;
      end
      busy_count <= busy_count + 3'(busy_push) - 3'(busy_pop);
      busy_any <= busy_push || (busy_count != 3'(busy_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (busy_push) begin
      busy_seq[busy_write] <= cell_seq;
    end
  end

  // control cell selection
  logic gap_needed;
  logic init_due;
  logic send_reply;
  logic send_init;
  logic send_gap;
  logic send_busy;
  logic send_ack;

  assign gap_needed = !init_wait && !received[0] && received_any && !gap_nacked;
  assign init_due = init_wait && (!init_sent || init_expired);

  assign send_reply = init_reply_pending;
  assign send_init = !send_reply && init_due;
  assign send_gap = !send_reply && !init_due && gap_needed;
  assign send_busy = !send_reply && !init_due && !gap_needed && busy_any;
  assign send_ack = !send_reply && !init_due && !gap_needed && !busy_any && ack_pending;

  assign control_valid = send_reply || send_init || send_gap || send_busy || send_ack;

  // new cells wait for the init reply, which the far end needs before it accepts them
  assign order_hold = init_wait || init_reply_pending;
  assign busy_pop = control_taken && send_busy;

  // an ack reports the expected number and bitmap as they stand after this cycle's advance
  logic [ACK_MAP_BITS-1:0] ack_map;

  always_comb begin
    case (advance)
      ADVANCE_ONE: ack_map = received[17:2];
      ADVANCE_SIXTEEN: ack_map = received[32:17];
      default: ack_map = received[16:1];
    endcase
  end

  always_comb begin
    control_kind = KIND_ACK;
    control_seq = expected_advanced;
    control_map = ack_map;
    if (send_reply) begin
      control_kind = KIND_INIT;
      control_seq = head_seq;
      control_map = 16'h8000;
    end else if (send_init) begin
      control_kind = KIND_INIT;
      control_seq = next_seq;
      control_map = 16'h0000;
    end else if (send_gap) begin
      control_kind = KIND_NACK;
      control_seq = expected;
      control_map = 16'h0000;
    end else if (send_busy) begin
      control_kind = KIND_NACK;
      control_seq = busy_seq[busy_read];
      control_map = 16'h8000;
    end
  end

  always_ff @(posedge clk) begin
    if (control_taken && send_gap) begin
      gap_stamp <= now[5:0];
    end
  end

  // pending flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_pending <= 1'b0;
      gap_nacked <= 1'b0;
      init_reply_pending <= 1'b0;
      init_sent <= 1'b0;
      init_tries <= '0;
      init_expired <= 1'b0;
      init_stamp <= '0;
      init_failed <= 1'b0;
    end else begin
      if (expected_load) begin
        ack_pending <= 1'b0;
      end else if (duplicate || accept_data) begin
        ack_pending <= 1'b1;
      end else if (control_taken && send_ack) begin
        ack_pending <= 1'b0;
      end

      // A far end holds four busy NACKs a link and ignores a fifth, which leaves a cell at the
      // expected number to its timeout while the window fills. The gap NACK is therefore sent
      // again every 64 cycles while the expected number stays.
      if (expected_load || (step != '0) || (gap_nacked && now[5:0] == gap_stamp)) begin
        gap_nacked <= 1'b0;
      end else if (control_taken && send_gap) begin
        gap_nacked <= 1'b1;
      end

      if (init_request) begin
        init_reply_pending <= 1'b1;
      end else if (control_taken && send_reply) begin
        init_reply_pending <= 1'b0;
      end

      if (control_taken && send_init) begin
        init_sent <= 1'b1;
        init_stamp <= now;
        if (init_tries != 3'd7) begin
          init_tries <= init_tries + 3'd1;
        end
      end
      init_expired <= !(control_taken && send_init) && ((now - init_stamp) > timeout);

      // a far end that leaves RETRY_LIMIT init requests unanswered is taken as dead, so that
      // the banks stop holding queue-manager updates for the link
      init_failed <= init_wait && !expected_load && (retry_limit != '0) && (init_failed || ((init_tries >= retry_limit) && init_expired));
    end
  end

  // invariants
  always @(posedge clk) begin
    if (reset_n && assertions_armed) begin
      assert (received_count <= COUNT_BITS'(WINDOW_ENTRIES));
      assert (received_any == (received_count != '0));
      assert (busy_any == (busy_count != '0));
      assert (!accept_data || !seen);
    end
  end

endmodule
