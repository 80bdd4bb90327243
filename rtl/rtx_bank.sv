module rtx_bank
  import rtx_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        qm_valid,
  input  logic [1:0]  qm_op,
  input  logic [3:0]  qm_link,
  input  logic [10:0] qm_index,
  input  logic [13:0] qm_amount,
  output logic        qm_take,

  input  logic        rx_valid,
  input  logic [3:0]  rx_link,
  input  logic [1:0]  rx_kind,
  input  logic [10:0] rx_index,
  input  logic [13:0] rx_amount,
  input  logic [11:0] rx_peer,
  output logic        rx_take,

  input  logic [15:0] link_failed,
  input  logic [15:0] return_held,
  output logic [15:0] return_pending,
  input  logic [15:0] credit_return,
  input  logic [LINKS-1:0][SEQ_BITS-1:0] issue_count,
  input  logic [LINKS-1:0] link_receiving,

  input  logic        sweep_read,
  input  logic [10:0] sweep_index,
  input  logic [5:0]  round,

  output logic        cell_valid,
  output logic [32:0] cell_data,
  input  logic        cell_take,

  output logic        grant_valid,
  output logic [43:0] grant_data,
  input  logic        grant_take,

  output logic        cell_issued,
  output logic [3:0]  cell_issued_link,
  output logic        rx_applied,
  output logic [3:0]  rx_applied_link,

  output logic        clear_done,
  output logic        event_live_update,
  output logic        event_parity_error,
  output logic        event_grant_deferred,
  output logic        event_down_discard,
  output logic        event_bad_op,
  output logic        event_resync_skipped,
  output logic        event_resync_dropped,
  output logic        event_sweep_grant,
  output logic        event_excess_grant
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

  localparam int CELL_DEPTH = 4;
  localparam int GRANT_DEPTH = 3;

  localparam logic [2:0] UPDATE_QM_REQUEST = 3'd0;
  localparam logic [2:0] UPDATE_QM_CREDIT = 3'd1;
  localparam logic [2:0] UPDATE_QM_CLEAR = 3'd2;
  localparam logic [2:0] UPDATE_RX_REQUEST = 3'd3;
  localparam logic [2:0] UPDATE_RX_GRANT = 3'd4;
  localparam logic [2:0] UPDATE_RX_RESYNC = 3'd5;
  localparam logic [2:0] UPDATE_RETURN = 3'd6;

  // clear after reset
  // a cleared word carries the epoch that no round uses, so the sweep never resyncs it before a live update
  localparam logic [37:0] CLEARED_STATE = {32'd0, 1'b0, UNUSED_EPOCH};
  localparam logic [38:0] CLEARED_WORD = {CLEARED_STATE, ^CLEARED_STATE};

  logic        clearing;
  logic [10:0] clear_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 11'(BANK_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // sweep slot
  logic        sweep_now;
  logic [10:0] sweep_index_q;
  logic [5:0]  round_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_now <= 1'b0;
      round_q <= '0;
    end else begin
      sweep_now <= sweep_read;
      round_q <= round;
    end
    sweep_index_q <= sweep_index;
  end

  // pipeline state
  logic        issue_valid;
  logic [2:0]  issue_update;
  logic [10:0] issue_index;
  logic [3:0]  issue_link;
  logic [13:0] issue_amount;
  logic        issue_reserved;
  logic        issue_discard;
  logic        issue_owed;
  logic [11:0] issue_peer;

  logic        data_valid;
  logic        data_sweep;
  logic [2:0]  data_update;
  logic [10:0] data_index;
  logic [3:0]  data_link;
  logic [13:0] data_amount;
  logic        data_reserved;
  logic        data_discard;
  logic        data_owed;
  logic [11:0] data_peer;

  logic        compute_valid;
  logic        compute_sweep;
  logic        compute_live;
  logic        compute_changes_list;
  logic        list_change;
  logic        compute_qm_request;
  logic        compute_qm_credit;
  logic        compute_qm_clear;
  logic        compute_rx_request;
  logic        compute_rx_grant;
  logic        compute_rx_resync;
  logic        compute_return;
  logic [10:0] compute_index;
  logic [3:0]  compute_link;
  logic [13:0] compute_amount;
  logic        compute_reserved;
  logic        compute_discard;
  logic        compute_owed;
  logic [11:0] compute_peer;
  logic        compute_hit_result;
  logic        compute_hit_previous;
  logic        compute_from_read;
  logic [5:0]  first_select;
  logic [5:0]  second_select;
  logic        compute_parity_error;
  logic [38:1] read_word;

  logic        result_valid;
  logic [10:0] result_index;
  logic [13:0] result_credit;
  logic [13:0] result_out;
  logic [3:0]  result_link;
  logic        result_role;
  logic [4:0]  result_epoch;
  logic        previous_valid;
  logic [10:0] previous_index;
  logic [13:0] previous_credit;
  logic [13:0] previous_out;
  logic [3:0]  previous_link;
  logic        previous_role;
  logic [4:0]  previous_epoch;
  logic        write_pending;

  logic [XB_CREDITS-1:0] credit_count [LINKS];
  logic [LINKS-1:0] credit_available;
  logic [LINKS-1:0] credit_returning;
  logic [2:0]  cell_claims;
  logic [2:0]  grant_claims;

  // sram schedule, with the sweep's read first and then writes and reads in turn
  logic last_live_read;
  logic read_previous_cycle;
  logic can_read;
  logic read_now;
  logic write_now;

  assign can_read = issue_valid && !read_previous_cycle;
  assign write_now = !sweep_now && write_pending && (last_live_read || !can_read);
  assign read_now = !sweep_now && can_read && !(write_pending && last_live_read);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_live_read <= 1'b0;
      read_previous_cycle <= 1'b0;
    end else begin
      read_previous_cycle <= read_now;
      if (read_now) begin
        last_live_read <= 1'b1;
      end else if (write_now) begin
        last_live_read <= 1'b0;
      end
    end
  end

  logic        sram_enable;
  logic        sram_write;
  logic [10:0] sram_address;
  logic [38:0] sram_write_data;
  logic [38:0] sram_read_data;
  logic [37:0] result_word;

  assign result_word = {result_credit, result_out, result_link, result_role, result_epoch};
  assign sram_enable = clearing || sweep_now || write_now || read_now;
  assign sram_write = clearing || write_now;

  always_comb begin
    if (clearing) begin
      sram_address = clear_index;
    end else if (sweep_now) begin
      sram_address = sweep_index_q;
    end else if (write_now) begin
      sram_address = result_index;
    end else begin
      sram_address = issue_index;
    end
    sram_write_data = clearing ? CLEARED_WORD : {result_word, ^result_word};
  end

  rtx_sram_2048x39 u_state_ram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // intake
  logic       compute_sweep_now;
  logic       intake_open;
  logic       cell_room;
  logic       qm_request;
  logic       qm_credit;
  logic       qm_bad;
  logic       qm_needs_credit;
  logic       qm_ok;
  logic       rx_request;
  logic       rx_grant;
  logic       rx_unused;
  logic       rx_reserve;
  logic       rx_ok;
  logic       prefer_rx;
  logic       owed_valid;
  logic [10:0] owed_index;
  logic [3:0] owed_link;
  logic       owed_ok;
  logic       pick_owed;
  logic       pick_qm;
  logic       pick_rx;
  logic       intake_reserve;
  logic [3:0] intake_link;

  // the sweep's credit check runs in its compute cycle, so intake pauses then to keep one taker per cycle
  assign compute_sweep_now = compute_valid && compute_sweep;
  assign intake_open = !clearing && !compute_sweep_now && (!issue_valid || read_now);
  assign cell_room = cell_claims < 3'(CELL_DEPTH - 1);

  assign qm_request = qm_op == OP_REQUEST;
  assign qm_credit = qm_op == OP_CREDIT;
  assign qm_bad = qm_op == OP_RESERVED;
  // a link back from failure takes no queue-manager update until every bank's repairs for it are
  // numbered, while its grants go on, because a word that this end grants is never listed
  assign qm_needs_credit = (qm_request || qm_credit) && !link_failed[qm_link];
  assign qm_ok = qm_valid && intake_open && (!qm_needs_credit || (credit_available[qm_link] && cell_room && !return_held[qm_link]));

  assign rx_request = rx_kind == XB_REQUEST;
  assign rx_grant = rx_kind == XB_GRANT;
  assign rx_unused = rx_kind == XB_UNUSED;
  assign rx_reserve = rx_request && credit_available[rx_link] && cell_room;
  assign rx_ok = rx_valid && intake_open && (!rx_grant || grant_claims < 3'(GRANT_DEPTH));

  // a grant owed at the sweep's read goes first, as credit(q, L, 0) with a credit reserved
  assign owed_ok = owed_valid && intake_open && !link_failed[owed_link] && credit_available[owed_link] && cell_room;
  // return list: a word whose request cells were discarded, with its link and their sum
  logic [RETURN_ENTRIES-1:0]       entry_valid;
  logic [RETURN_ENTRIES-1:0][3:0]  entry_link;
  logic [RETURN_ENTRIES-1:0][10:0] entry_index;
  logic [RETURN_ENTRIES-1:0][13:0] entry_sum;
  logic [RETURN_ENTRIES-1:0]       read_select;
  logic [10:0]                     read_index;
  logic [13:0]                     read_sum;
  logic                            return_found;
  logic [RETURN_ENTRIES-1:0]       return_entry;
  logic [3:0]                      return_link;
  logic                            return_busy;
  logic                            return_cancel;
  logic                            return_ok;
  logic                            pick_return;

  // the pick is a cycle old, so a compute stage that may change the list voids it in that cycle and the next
  assign return_ok = return_found && !return_busy && !list_change && intake_open && credit_available[return_link] && cell_room;

  assign pick_owed = owed_ok;
  assign pick_return = return_ok && !owed_ok;
  assign pick_qm = qm_ok && !owed_ok && !return_ok && (!rx_ok || !prefer_rx);
  assign pick_rx = rx_ok && !owed_ok && !return_ok && !pick_qm;
  assign qm_take = pick_qm;
  assign rx_take = pick_rx;
  assign intake_reserve = pick_owed || pick_return || (pick_qm && qm_needs_credit) || (pick_rx && rx_reserve);
  assign intake_link = pick_owed ? owed_link : pick_return ? return_link : pick_qm ? qm_link : rx_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_rx <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      if (pick_qm) begin
        prefer_rx <= 1'b1;
      end else if (pick_rx) begin
        prefer_rx <= 1'b0;
      end
      if (pick_owed || pick_return || (pick_qm && !qm_bad) || (pick_rx && !rx_unused)) begin
        issue_valid <= 1'b1;
      end else if (read_now) begin
        issue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_owed) begin
      issue_update <= UPDATE_QM_CREDIT;
      issue_index <= owed_index;
      issue_link <= owed_link;
      issue_amount <= '0;
      issue_reserved <= 1'b1;
      issue_discard <= 1'b0;
      issue_owed <= 1'b1;
    end else if (pick_return) begin
      issue_update <= UPDATE_RETURN;
      issue_index <= read_index;
      issue_link <= return_link;
      issue_amount <= read_sum;
      issue_reserved <= 1'b1;
      issue_discard <= 1'b0;
      issue_owed <= 1'b0;
    end else if (pick_qm) begin
      issue_update <= (qm_op == OP_REQUEST) ? UPDATE_QM_REQUEST : (qm_op == OP_CREDIT) ? UPDATE_QM_CREDIT : UPDATE_QM_CLEAR;
      issue_index <= qm_index;
      issue_link <= qm_link;
      issue_amount <= qm_amount;
      issue_reserved <= qm_needs_credit;
      issue_discard <= (qm_request || qm_credit) && !qm_needs_credit;
      issue_owed <= 1'b0;
    end else if (pick_rx) begin
      issue_update <= (rx_kind == XB_REQUEST) ? UPDATE_RX_REQUEST : (rx_kind == XB_GRANT) ? UPDATE_RX_GRANT : UPDATE_RX_RESYNC;
      issue_index <= rx_index;
      issue_link <= rx_link;
      issue_amount <= rx_amount;
      issue_reserved <= rx_reserve;
      issue_discard <= 1'b0;
      issue_owed <= 1'b0;
      issue_peer <= rx_peer;
    end
  end

  // data stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_now || sweep_now;
    end
    data_sweep <= sweep_now;
    data_index <= sweep_now ? sweep_index_q : issue_index;
    data_update <= issue_update;
    data_link <= issue_link;
    data_amount <= issue_amount;
    data_reserved <= issue_reserved;
    data_discard <= issue_discard;
    data_owed <= issue_owed && !sweep_now;
    data_peer <= issue_peer;
  end

  // the compare and the operand selects are registered here, one-hot, to keep the compute stage to the
  // add and its result select; only a sweep read can find a live update in the compute stage, whose
  // result then becomes the newest and pushes the oldest out
  logic hit_compute;
  logic hit_result;
  logic hit_previous;
  logic data_hit_result;
  logic data_hit_previous;
  logic data_credit_first;

  assign compute_live = compute_valid && !compute_sweep;
  assign list_change = compute_live && compute_changes_list;
  assign hit_compute = compute_live && compute_index == data_index;
  assign hit_result = result_valid && result_index == data_index;
  assign hit_previous = previous_valid && previous_index == data_index;
  assign data_hit_result = compute_live ? hit_compute : hit_result;
  assign data_hit_previous = !data_hit_result && (compute_live ? hit_result : hit_previous);
  assign data_credit_first = data_update == UPDATE_QM_CREDIT || data_update == UPDATE_RX_GRANT;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= data_valid;
    end
    compute_sweep <= data_sweep;
    compute_qm_request <= data_update == UPDATE_QM_REQUEST;
    compute_qm_credit <= data_update == UPDATE_QM_CREDIT;
    compute_qm_clear <= data_update == UPDATE_QM_CLEAR;
    compute_rx_request <= data_update == UPDATE_RX_REQUEST;
    compute_rx_grant <= data_update == UPDATE_RX_GRANT;
    compute_rx_resync <= data_update == UPDATE_RX_RESYNC;
    compute_return <= data_update == UPDATE_RETURN;
    compute_changes_list <= (data_update == UPDATE_QM_REQUEST && data_discard) || data_update == UPDATE_QM_CLEAR || data_update == UPDATE_RETURN;
    compute_index <= data_index;
    compute_link <= data_link;
    compute_amount <= data_amount;
    compute_reserved <= data_reserved;
    compute_discard <= data_discard;
    compute_owed <= data_owed;
    compute_peer <= data_peer;
    compute_hit_result <= data_hit_result;
    compute_hit_previous <= data_hit_previous;
    compute_from_read <= !data_hit_result && !data_hit_previous;
    first_select <= {data_hit_result && data_credit_first, data_hit_result && !data_credit_first,
                     data_hit_previous && data_credit_first, data_hit_previous && !data_credit_first,
                     !data_hit_result && !data_hit_previous && data_credit_first,
                     !data_hit_result && !data_hit_previous && !data_credit_first};
    second_select <= {data_hit_result && !data_credit_first, data_hit_result && data_credit_first,
                      data_hit_previous && !data_credit_first, data_hit_previous && data_credit_first,
                      !data_hit_result && !data_hit_previous && !data_credit_first,
                      !data_hit_result && !data_hit_previous && data_credit_first};
    if (data_valid) begin
      read_word <= sram_read_data[38:1];
      compute_parity_error <= ^sram_read_data;
    end
  end

  // newest value of the word
  logic [13:0] read_credit;
  logic [13:0] read_out;
  logic [13:0] state_credit;
  logic [13:0] state_out;
  logic [3:0]  state_link;
  logic        state_role;

  assign read_credit = read_word[STATE_CREDIT_HI:STATE_CREDIT_LO];
  assign read_out = read_word[STATE_OUT_HI:STATE_OUT_LO];

  always_comb begin
    state_credit = ({14{compute_hit_result}} & result_credit) | ({14{compute_hit_previous}} & previous_credit) | ({14{compute_from_read}} & read_credit);
    state_out = ({14{compute_hit_result}} & result_out) | ({14{compute_hit_previous}} & previous_out) | ({14{compute_from_read}} & read_out);
    state_link = ({4{compute_hit_result}} & result_link) | ({4{compute_hit_previous}} & previous_link) | ({4{compute_from_read}} & read_word[STATE_LINK_HI:STATE_LINK_LO]);
    state_role = (compute_hit_result & result_role) | (compute_hit_previous & previous_role) | (compute_from_read & read_word[STATE_ROLE]);
  end

  // update arithmetic, with x the first operand plus the amount and y the second operand
  logic [13:0] first;
  logic [13:0] second;
  logic [14:0] sum;
  logic [15:0] over;
  logic [13:0] under;
  logic [13:0] drained;
  logic        first_covers;
  logic [13:0] grant_amount;
  logic [13:0] first_left;
  logic [13:0] second_left;
  logic        grant_nonzero;
  logic        grant_excess;

  always_comb begin
    first = ({14{first_select[5]}} & result_credit) | ({14{first_select[4]}} & result_out)
          | ({14{first_select[3]}} & previous_credit) | ({14{first_select[2]}} & previous_out)
          | ({14{first_select[1]}} & read_credit) | ({14{first_select[0]}} & read_out);
    second = ({14{second_select[5]}} & result_credit) | ({14{second_select[4]}} & result_out)
           | ({14{second_select[3]}} & previous_credit) | ({14{second_select[2]}} & previous_out)
           | ({14{second_select[1]}} & read_credit) | ({14{second_select[0]}} & read_out);
    sum = {1'b0, first} + {1'b0, compute_amount};
    over = {2'b00, first} + {2'b00, compute_amount} - {2'b00, second};
    under = second - first - compute_amount;
    drained = second - compute_amount;

    // x >= y, where x wraps modulo 2^14 when the sum carries
    first_covers = sum[14] ? (!over[15] && over[14]) : !over[15];
    grant_amount = first_covers ? second : sum[13:0];
    first_left = first_covers ? over[13:0] : 14'd0;
    second_left = first_covers ? 14'd0 : under;
    grant_nonzero = sum[13:0] != 14'd0 && second != 14'd0;
    grant_excess = compute_amount > second;
  end

  logic [13:0] new_credit;
  logic [13:0] new_out;
  logic [3:0]  new_link;
  logic        new_role;
  logic        live_cell;
  logic [1:0]  live_cell_kind;
  logic [13:0] live_cell_amount;
  logic        live_release;
  logic        live_deferred;
  logic        live_discarded;
  logic        peer_match;
  logic        resync_applies;
  logic        return_send;

  // a listed word is repaired while it still names the link, and a word that failed again
  // keeps its entry
  assign return_send = state_link == compute_link && !link_failed[compute_link] && !return_cancel;

  // a received resync applies only if no request or grant that the banks issued on its link is
  // missing from the sender's view, which the issue count tells by matching the peer number
  assign peer_match = compute_peer == issue_count[compute_link];

  // only the requesting end's count is sent, so the requesting end drops what the far end sends
  assign resync_applies = peer_match && !state_role;

  always_comb begin
    new_credit = state_credit;
    new_out = state_out;
    new_link = state_link;
    new_role = state_role;
    live_cell = 1'b0;
    live_cell_kind = XB_GRANT;
    live_cell_amount = grant_amount;
    live_release = 1'b0;
    live_deferred = 1'b0;
    live_discarded = 1'b0;
    if (compute_qm_request) begin
      new_out = sum[13:0];
      new_link = compute_link;
      new_role = 1'b1;
      live_cell = !compute_discard;
      live_cell_kind = XB_REQUEST;
      live_cell_amount = compute_amount;
      live_discarded = compute_discard;
    end
    if (compute_qm_credit && !compute_owed) begin
      new_credit = compute_discard ? sum[13:0] : first_left;
      new_out = compute_discard ? state_out : second_left;
      new_link = compute_link;
      new_role = 1'b0;
      live_cell = !compute_discard && grant_nonzero;
      live_release = compute_reserved && !grant_nonzero;
      live_discarded = compute_discard && grant_nonzero;
    end

    // an owed grant leaves a word alone that has become a requesting end's since the read
    if (compute_owed) begin
      new_credit = state_role ? state_credit : first_left;
      new_out = state_role ? state_out : second_left;
      live_cell = !state_role && grant_nonzero;
      live_release = state_role || !grant_nonzero;
    end
    if (compute_qm_clear) begin
      new_credit = '0;
      new_out = '0;
      new_link = compute_link;
    end
    if (compute_rx_request) begin
      new_credit = compute_reserved ? second_left : state_credit;
      new_out = compute_reserved ? first_left : sum[13:0];
      live_cell = compute_reserved && grant_nonzero;
      live_release = compute_reserved && !grant_nonzero;
      live_deferred = !compute_reserved && grant_nonzero;
    end
    // a grant larger than the count, after a clear for example, leaves it at 0 rather than below
    if (compute_rx_grant) begin
      new_credit = sum[13:0];
      new_out = grant_excess ? 14'd0 : drained;
    end
    if (compute_rx_resync && resync_applies) begin
      new_out = compute_amount;
    end
    if (compute_return) begin
      live_cell = return_send;
      live_cell_kind = XB_REQUEST;
      live_cell_amount = compute_amount;
      live_release = !return_send;
    end
  end

  // list compare and update
  // the entry in the pipeline takes no more, so a request discarded meanwhile gets an entry of its
  // own; an add is written in the cycle after its compute stage, since no live update follows one
  logic [RETURN_ENTRIES-1:0] entry_hit;
  logic [RETURN_ENTRIES-1:0] entry_open;
  logic [RETURN_ENTRIES-1:0] entry_busy;
  logic [RETURN_ENTRIES-1:0] free_first;
  logic [RETURN_ENTRIES-1:0] entry_key_write;
  logic [RETURN_ENTRIES-1:0] entry_sum_write;
  logic                      entry_match;
  logic [RETURN_ENTRIES-1:0] match_entry;
  logic                      entry_listed;
  logic                      entry_free;
  logic                      list_discard;
  logic                      list_clear;
  logic                      entry_add;
  logic                      entry_insert;
  logic                      return_done;
  logic                      return_failed_again;
  logic [RETURN_ENTRIES-1:0] busy_entry;
  logic                      add_pending;
  logic [RETURN_ENTRIES-1:0] add_entry;
  logic [13:0]               add_amount;
  logic [13:0]               sum_data;

  // one-hot entry numbers
  always_comb begin
    for (int i = 0; i < RETURN_ENTRIES; i++) begin
      entry_hit[i] = entry_valid[i] && entry_index[i] == compute_index;
    end
    entry_busy = return_busy ? busy_entry : '0;
    entry_open = entry_hit & ~entry_busy;
    match_entry = entry_open & (~entry_open + 1'b1);
    free_first = ~entry_valid & (entry_valid + 1'b1);
  end

  assign entry_listed = |entry_hit;
  assign entry_match = |entry_open;
  assign entry_free = !(&entry_valid);
  assign list_discard = compute_live && compute_qm_request && compute_discard;
  assign list_clear = compute_live && compute_qm_clear;
  assign entry_add = list_discard && entry_match;
  assign entry_insert = list_discard && !entry_match && entry_free;
  assign return_done = compute_live && compute_return;
  assign return_failed_again = state_link == compute_link && link_failed[compute_link];

  // a clear removes every entry of its word, and one in the pipeline is cancelled there so that
  // its repair is not sent after the clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      return_busy <= 1'b0;
      return_cancel <= 1'b0;
      add_pending <= 1'b0;
    end else begin
      for (int i = 0; i < RETURN_ENTRIES; i++) begin
        if (entry_insert && free_first[i]) begin
          entry_valid[i] <= 1'b1;
        end
        if ((list_clear && entry_open[i]) || (return_done && entry_busy[i] && (!return_failed_again || return_cancel))) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (pick_return) begin
        return_busy <= 1'b1;
      end else if (return_done) begin
        return_busy <= 1'b0;
      end
      if (pick_return) begin
        return_cancel <= 1'b0;
      end else if (list_clear && |(entry_hit & entry_busy)) begin
        return_cancel <= 1'b1;
      end
      add_pending <= entry_add;
    end
    if (pick_return) begin
      busy_entry <= return_entry;
    end
    add_entry <= match_entry;
    add_amount <= compute_amount;
  end

  // read port shared by add and pick
  always_comb begin
    read_select = add_pending ? add_entry : return_entry;
    read_index = '0;
    read_sum = '0;
    for (int i = 0; i < RETURN_ENTRIES; i++) begin
      read_index = read_index | ({11{read_select[i]}} & entry_index[i]);
      read_sum = read_sum | ({14{read_select[i]}} & entry_sum[i]);
    end
  end

  assign sum_data = add_pending ? read_sum + add_amount : compute_amount;

  // entry storage, gated apart for the key and the sum
  for (genvar index = 0; index < RETURN_ENTRIES; index++) begin : g_entry
    logic        key_clk;
    logic        sum_clk;
    logic [3:0]  link;
    logic [10:0] word;
    logic [13:0] amount;

    assign entry_key_write[index] = entry_insert && free_first[index];
    assign entry_sum_write[index] = entry_key_write[index] || (add_pending && add_entry[index]);

    rtx_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (entry_key_write[index]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    rtx_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (entry_sum_write[index]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge key_clk) begin
      link <= compute_link;
      word <= compute_index;
    end

    always_ff @(posedge sum_clk) begin
      amount <= sum_data;
    end

    assign entry_link[index] = link;
    assign entry_index[index] = word;
    assign entry_sum[index] = amount;
  end

  // due entries and listed links
  logic [LINKS-1:0]          link_ready;
  logic [LINKS-1:0]          listed_now;
  logic [RETURN_ENTRIES-1:0] entry_due;
  logic [RETURN_ENTRIES-1:0] due_first;
  logic [3:0]                due_link;

  // a credit that comes back in this cycle counts, so that the registered pick takes it in the
  // first cycle in which it can be reserved, ahead of a received request
  assign link_ready = ~link_failed & (credit_available | credit_returning);

  always_comb begin
    listed_now = '0;
    for (int i = 0; i < RETURN_ENTRIES; i++) begin
      entry_due[i] = entry_valid[i] && link_ready[entry_link[i]];
      for (int link = 0; link < LINKS; link++) begin
        if (entry_valid[i] && entry_link[i] == 4'(link)) begin
          listed_now[link] = 1'b1;
        end
      end
    end
    due_first = entry_due & (~entry_due + 1'b1);
    due_link = '0;
    for (int i = 0; i < RETURN_ENTRIES; i++) begin
      due_link = due_link | ({4{due_first[i]}} & entry_link[i]);
    end
  end

  logic [LINKS-1:0] return_listed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_found <= 1'b0;
      return_listed <= '0;
    end else begin
      return_found <= |entry_due && !list_change;
      return_listed <= listed_now;
    end
    return_entry <= due_first;
    return_link <= due_link;
  end

  // sweep read of the newest value
  logic [4:0]  sweep_epoch;
  logic        sweep_due;
  logic        sweep_emit;
  logic        sweep_skip;

  always_comb begin
    sweep_epoch = ({5{compute_hit_result}} & result_epoch) | ({5{compute_hit_previous}} & previous_epoch) | ({5{compute_from_read}} & read_word[STATE_EPOCH_HI:STATE_EPOCH_LO]);
    // every requesting word written since the clear, so a skipped resync or a far end's reset is
    // repaired by the next round
    sweep_due = state_role && !state_out[13] && sweep_epoch != UNUSED_EPOCH;

    // a listed word's count holds amounts that its repair has yet to carry
    sweep_emit = compute_sweep_now && sweep_due && credit_available[state_link] && cell_claims < 3'(CELL_DEPTH)
                 && !link_receiving[state_link] && !entry_listed;
    sweep_skip = compute_sweep_now && sweep_due && !sweep_emit;
  end

  // a granting end's word that holds both a request and a credit owes a grant, which was
  // deferred for lack of a reply credit or while the link was failed
  logic sweep_owed;

  assign sweep_owed = compute_sweep_now && !state_role && state_out != '0 && state_credit != '0 && !link_failed[state_link];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed_valid <= 1'b0;
    end else if (compute_sweep_now) begin
      owed_valid <= sweep_owed;
    end else if (pick_owed) begin
      owed_valid <= 1'b0;
    end
    if (compute_sweep_now) begin
      owed_index <= compute_index;
      owed_link <= state_link;
    end
  end

  // a bypassed read is not used, so its parity is not judged
  logic word_bypassed;

  assign word_bypassed = !compute_from_read;

  // results and outgoing words
  logic        cell_push;
  logic [32:0] cell_push_data;
  logic        grant_push;
  logic [43:0] grant_push_data;
  logic        release_valid;
  logic [3:0]  release_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      previous_valid <= 1'b0;
      write_pending <= 1'b0;
      cell_push <= 1'b0;
      grant_push <= 1'b0;
      release_valid <= 1'b0;
      event_live_update <= 1'b0;
      event_parity_error <= 1'b0;
      event_grant_deferred <= 1'b0;
      event_down_discard <= 1'b0;
      event_bad_op <= 1'b0;
      event_resync_skipped <= 1'b0;
      event_resync_dropped <= 1'b0;
      event_sweep_grant <= 1'b0;
      event_excess_grant <= 1'b0;
      cell_issued <= 1'b0;
    end else begin
      write_pending <= compute_live || (write_pending && !write_now);
      if (compute_live) begin
        result_valid <= 1'b1;
        previous_valid <= result_valid;
      end
      cell_push <= (compute_live && live_cell) || sweep_emit;
      grant_push <= compute_live && compute_rx_grant;
      release_valid <= compute_live && live_release;
      event_live_update <= compute_live && !compute_owed && !compute_return;
      event_parity_error <= compute_valid && compute_parity_error && !word_bypassed;
      event_grant_deferred <= compute_live && live_deferred;
      event_down_discard <= compute_live && live_discarded;
      event_bad_op <= pick_qm && qm_bad;
      event_resync_skipped <= sweep_skip;
      event_resync_dropped <= compute_live && compute_rx_resync && !resync_applies;
      event_sweep_grant <= compute_live && compute_owed && live_cell;
      event_excess_grant <= compute_live && compute_rx_grant && grant_excess;
      cell_issued <= compute_live && live_cell;
    end
    cell_issued_link <= compute_link;
  end

  // a received cell leaves the top's count in its compute cycle, when a sweep read behind it
  // already takes its result
  assign rx_applied = compute_live && (compute_rx_request || compute_rx_grant || compute_rx_resync);
  assign rx_applied_link = compute_link;

  always_ff @(posedge clk) begin
    if (compute_live) begin
      result_index <= compute_index;
      result_credit <= new_credit;
      result_out <= new_out;
      result_link <= new_link;
      result_role <= new_role;
      result_epoch <= round_q[4:0];
      previous_index <= result_index;
      previous_credit <= result_credit;
      previous_out <= result_out;
      previous_link <= result_link;
      previous_role <= result_role;
      previous_epoch <= result_epoch;
    end
    if (compute_sweep) begin
      cell_push_data <= {state_link, XB_RESYNC, compute_index, BANK, state_out};
    end else begin
      cell_push_data <= {compute_link, live_cell_kind, compute_index, BANK, live_cell_amount};
    end
    grant_push_data <= {compute_link, compute_index, compute_amount, sum[13:0], compute_parity_error && !word_bypassed};
    release_link <= compute_link;
  end

  // crossbar credits, with the intake's take applied one cycle late and counted as spent meanwhile
  // Each link's count is a thermometer code, bit i set while more than i credits are home. Takes
  // and sweeps shift it down before returns and releases shift it up, and the intake's credit
  // check keeps the spends within the count.
  logic             take_valid;
  logic [3:0]       take_link;
  logic [LINKS-1:0] credit_taken;
  logic [LINKS-1:0] credit_swept;
  logic [LINKS-1:0] credit_released;
  logic [1:0]       credits_spent [LINKS];
  logic [1:0]       credits_gained [LINKS];
  logic [XB_CREDITS-1:0] credits_left [LINKS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= intake_reserve;
    end
    take_link <= intake_link;
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      credit_taken[link] = take_valid && take_link == 4'(link);
      credit_swept[link] = sweep_emit && state_link == 4'(link);
      credit_released[link] = release_valid && release_link == 4'(link);
      credit_available[link] = credit_count[link][credit_taken[link]];
      credit_returning[link] = credit_return[link] || credit_released[link];
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      credits_spent[link] = 2'(credit_taken[link]) + 2'(credit_swept[link]);
      credits_gained[link] = 2'(credit_return[link]) + 2'(credit_released[link]);
      credits_left[link] = credit_count[link] >> credits_spent[link];
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!reset_n) begin
        credit_count[link] <= '1;
      end else begin
        credit_count[link] <= ~(~credits_left[link] << credits_gained[link]);
      end
    end
  end

  // repairs not yet numbered
  // A bank's cells to one link return their credits in order, so the credits that were out in
  // the last cycle of the link's listed flag are all back once its last repair is numbered. The
  // count is held to the credits out, which drops a credit that an update behind the repair
  // reserved and then released without a cell. Both counts are thermometer codes, so the hold to
  // the credits out is an AND and a return is a shift.
  logic [XB_CREDITS-1:0] repair_credits [LINKS];
  logic [XB_CREDITS-1:0] credits_out [LINKS];
  logic [XB_CREDITS-1:0] repair_kept [LINKS];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i < XB_CREDITS; i++) begin
        credits_out[link][i] = !credit_count[link][XB_CREDITS - 1 - i];
      end
      repair_kept[link] = credits_out[link] & (repair_credits[link] | {XB_CREDITS{return_listed[link]}});
      return_pending[link] = return_listed[link] || repair_credits[link][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!reset_n) begin
        repair_credits[link] <= '0;
      end else begin
        repair_credits[link] <= repair_kept[link] >> credit_return[link];
      end
    end
  end

  // output queues
  logic [2:0] cell_count;
  logic [1:0] grant_count;
  logic       cell_pop;
  logic       grant_pop;

  assign cell_pop = cell_take && cell_valid;
  assign grant_pop = grant_take && grant_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_claims <= '0;
      grant_claims <= '0;
    end else begin
      cell_claims <= cell_claims + 3'(intake_reserve) + 3'(sweep_emit) - 3'(release_valid) - 3'(cell_pop);
      grant_claims <= grant_claims + 3'(pick_rx && rx_grant) - 3'(grant_pop);
    end
  end

  rtx_small_fifo #(
    .WIDTH (33),
    .DEPTH (CELL_DEPTH)
  ) u_cell_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (cell_push),
    .push_data  (cell_push_data),
    .pop        (cell_pop),
    .head_valid (cell_valid),
    .head_data  (cell_data),
    .count      (cell_count)
  );

  rtx_small_fifo #(
    .WIDTH (44),
    .DEPTH (GRANT_DEPTH)
  ) u_grant_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (grant_push),
    .push_data  (grant_push_data),
    .pop        (grant_pop),
    .head_valid (grant_valid),
    .head_data  (grant_data),
    .count      (grant_count)
  );

  // invariants
  always_ff @(posedge clk) begin
    if (reset_n && assertions_armed) begin
      for (int link = 0; link < LINKS; link++) begin
        assert ($countones(credit_count[link]) + int'(credits_gained[link]) - int'(credits_spent[link]) inside {[0:XB_CREDITS]});
        assert ((credit_count[link] & (credit_count[link] + 1'b1)) == '0);
        assert ((repair_credits[link] & (repair_credits[link] + 1'b1)) == '0);
      end
      result_overwrite: assert (!compute_live || !write_pending || write_now);
      clear_exclusive: assert (!clearing || !(read_now || write_now || sweep_now));
      cell_claim_limit: assert (cell_claims <= 3'(CELL_DEPTH) && cell_count <= cell_claims);
      grant_claim_limit: assert (grant_claims <= 3'(GRANT_DEPTH) && 3'(grant_count) <= grant_claims);
      read_spacing: assert (!(read_now && read_previous_cycle));
      live_behind_live: assert (!(data_valid && !data_sweep && compute_live));
      rx_kind_used: assert (!rx_valid || rx_kind != XB_UNUSED);
      list_port_shared: assert (!(pick_return && add_pending));
    end
  end

endmodule
