package rtx_model_pkg;

  localparam int SEQ_SPACE = 4096;
  localparam int QUEUES = 8192;
  localparam int LINKS = 16;
  localparam int WINDOW = rtx_pkg::WINDOW_ENTRIES;
  localparam int RX_CREDITS = 8;
  localparam int ACK_MAP = 16;
  localparam int BACKOFF_DEPTH = 4;
  localparam int GAP_REPEAT = 64;
  localparam int GAP_RESEND = 65;

  // cell kinds
  localparam logic [2:0] KIND_REQUEST = 3'd1;
  localparam logic [2:0] KIND_GRANT = 3'd2;
  localparam logic [2:0] KIND_RESYNC = 3'd3;
  localparam logic [2:0] KIND_ACK = 3'd4;
  localparam logic [2:0] KIND_NACK = 3'd5;
  localparam logic [2:0] KIND_INIT = 3'd6;

  // queue-manager operations
  localparam logic [1:0] OP_REQUEST = 2'd0;
  localparam logic [1:0] OP_CREDIT = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  typedef logic [67:0] cell_t;
  typedef logic [11:0] seq_t;
  typedef logic [13:0] amount_t;

  int mismatches;

  function automatic void mismatch(string text);
    mismatches++;
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endfunction

  function automatic int seq_diff(seq_t later, seq_t earlier);
    seq_t difference;
    difference = later - earlier;
    return int'(difference);
  endfunction

  // cell fields
  function automatic logic [1:0] cell_link(cell_t cell_value);
    return cell_value[67:66];
  endfunction

  function automatic logic [2:0] cell_kind(cell_t cell_value);
    return cell_value[65:63];
  endfunction

  function automatic seq_t cell_seq(cell_t cell_value);
    return cell_value[62:51];
  endfunction

  function automatic int cell_queue(cell_t cell_value);
    return int'(cell_value[50:38]);
  endfunction

  function automatic amount_t cell_amount(cell_t cell_value);
    return cell_value[37:24];
  endfunction

  function automatic seq_t cell_peer(cell_t cell_value);
    return cell_value[23:12];
  endfunction

  function automatic logic [15:0] cell_map(cell_t cell_value);
    return cell_value[50:35];
  endfunction

  function automatic bit cell_flag(cell_t cell_value);
    return cell_value[50];
  endfunction

  // cell builders
  function automatic cell_t data_cell(int link, logic [2:0] kind, seq_t seq, int queue, amount_t amount);
    cell_t cell_value;
    cell_value = '0;
    cell_value[67:66] = link[1:0];
    cell_value[65:63] = kind;
    cell_value[62:51] = seq;
    cell_value[50:38] = queue[12:0];
    cell_value[37:24] = amount;
    return cell_value;
  endfunction

  function automatic cell_t resync_cell(int link, seq_t stamp, int queue, amount_t outstanding, seq_t peer);
    cell_t cell_value;
    cell_value = data_cell(link, KIND_RESYNC, stamp, queue, outstanding);
    cell_value[23:12] = peer;
    return cell_value;
  endfunction

  function automatic cell_t ack_cell(int link, seq_t base, logic [15:0] map);
    cell_t cell_value;
    cell_value = '0;
    cell_value[67:66] = link[1:0];
    cell_value[65:63] = KIND_ACK;
    cell_value[62:51] = base;
    cell_value[50:35] = map;
    return cell_value;
  endfunction

  function automatic cell_t nack_cell(int link, seq_t seq, bit busy);
    cell_t cell_value;
    cell_value = '0;
    cell_value[67:66] = link[1:0];
    cell_value[65:63] = KIND_NACK;
    cell_value[62:51] = seq;
    cell_value[50] = busy;
    return cell_value;
  endfunction

  function automatic cell_t init_cell(int link, bit reply, seq_t seq);
    cell_t cell_value;
    cell_value = '0;
    cell_value[67:66] = link[1:0];
    cell_value[65:63] = KIND_INIT;
    cell_value[62:51] = seq;
    cell_value[50] = reply;
    return cell_value;
  endfunction

  // queue numbering of the testbench: {index[4:0], link[3:0], class[1:0], bank[1:0]}
  localparam int CLASS_ASK = 0;
  localparam int CLASS_GIVE = 1;
  localparam int CLASS_SERVE = 2;
  localparam int CLASS_DIRECTED = 3;

  function automatic int make_queue(int index, int link, int queue_class, int bank);
    return ((index & 31) << 8) | ((link & 15) << 4) | ((queue_class & 3) << 2) | (bank & 3);
  endfunction

  function automatic int queue_bank(int queue);
    return queue & 3;
  endfunction

  function automatic int queue_class(int queue);
    return (queue >> 2) & 3;
  endfunction

  function automatic int queue_link(int queue);
    return (queue >> 4) & 15;
  endfunction

  function automatic int bit_reverse11(int value);
    int result;
    result = 0;
    for (int i = 0; i < 11; i++) begin
      result |= ((value >> i) & 1) << (10 - i);
    end
    return result;
  endfunction

  function automatic logic [47:0] qm_update(logic [1:0] op, int link, int queue, amount_t amount);
    logic [47:0] word;
    word = '0;
    word[47:46] = op;
    word[45:42] = link[3:0];
    word[41:29] = queue[12:0];
    word[28:15] = amount;
    return word;
  endfunction

  function automatic amount_t min_amount(amount_t a, amount_t b);
    return (a < b) ? a : b;
  endfunction

  // state bank semantics
  class bank_model;
    amount_t credit [QUEUES];
    amount_t outstanding [QUEUES];
    logic [3:0] link [QUEUES];
    bit role [QUEUES];
    longint excess_grants;

    function new();
      excess_grants = 0;
      clear();
    endfunction

    function void clear();
      for (int q = 0; q < QUEUES; q++) begin
        credit[q] = '0;
        outstanding[q] = '0;
        link[q] = '0;
        role[q] = 0;
      end
    endfunction

    // returns 1 when the update sends a cell, with its kind and amount
    function bit qm_apply(logic [1:0] op, int l, int q, amount_t a, output logic [2:0] kind, output amount_t amount);
      amount_t available;
      amount_t granted;
      kind = '0;
      amount = '0;
      case (op)
        OP_REQUEST: begin
          outstanding[q] = outstanding[q] + a;
          link[q] = l[3:0];
          role[q] = 1;
          kind = KIND_REQUEST;
          amount = a;
          return 1;
        end
        OP_CREDIT: begin
          available = credit[q] + a;
          granted = min_amount(outstanding[q], available);
          outstanding[q] = outstanding[q] - granted;
          credit[q] = available - granted;
          link[q] = l[3:0];
          role[q] = 0;
          kind = KIND_GRANT;
          amount = granted;
          return granted != 0;
        end
        OP_CLEAR: begin
          credit[q] = '0;
          outstanding[q] = '0;
          link[q] = l[3:0];
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    function bit rx_request(int q, amount_t a, bit reserved, output amount_t granted);
      amount_t pending;
      pending = outstanding[q] + a;
      granted = reserved ? min_amount(pending, credit[q]) : '0;
      outstanding[q] = pending - granted;
      credit[q] = credit[q] - granted;
      return granted != 0;
    endfunction

    // a grant subtracts at most the outstanding count, and the excess is counted
    function amount_t rx_grant(int q, amount_t g);
      if (g > outstanding[q]) excess_grants++;
      outstanding[q] = outstanding[q] - min_amount(outstanding[q], g);
      credit[q] = credit[q] + g;
      return credit[q];
    endfunction

    function void rx_resync(int q, amount_t o);
      outstanding[q] = o;
    endfunction
  endclass

  // events that a far end reports to the scoreboard
  typedef struct {
    seq_t seq;
    cell_t cell_value;
    int epoch;
    bit repeated;
  } delivery_t;

  typedef struct {
    cell_t cell_value;
    bit in_place;
    bit applies;
    longint at;
  } resync_event_t;

  typedef struct {
    seq_t seq;
    cell_t cell_value;
  } retire_t;

  // far end of one link: the same protocol as the engine, kept across the engine's resets
  class far_end;
    int id;

    // settings
    int timeout;
    int backoff;
    int busy_per_mille;
    bit hold_acks;
    int init_reply_delay;

    // sending side
    seq_t next_seq;
    seq_t head_seq;
    cell_t sent_cell [SEQ_SPACE];
    bit acked [SEQ_SPACE];
    longint sent_time [SEQ_SPACE];
    int retries [SEQ_SPACE];
    int deliveries [SEQ_SPACE];
    int busy_nacks [SEQ_SPACE];
    bit replay_queued [SEQ_SPACE];
    seq_t replay_seq [$];
    longint replay_due [$];
    seq_t backoff_seq [$];
    longint backoff_due [$];
    longint busy_ignored;
    seq_t ignored_seq;
    cell_t new_cells [$];
    bit new_raw [$];
    int scan_offset;
    int max_retries;
    bit await_reply;

    // receiving side
    seq_t expected;
    bit received [SEQ_SPACE];
    cell_t received_cell [SEQ_SPACE];
    int received_count;
    bit ack_pending;
    bit gap_nack_sent;
    int gap_nacks_queued;
    longint gap_nack_left;
    cell_t control [$];
    bit reply_scheduled;
    longint reply_due;
    seq_t reply_seq;
    cell_t delivered_cell [SEQ_SPACE];
    seq_t repeat_from;
    int repeat_count;

    // the engine as seen at its TX pins
    bit started;
    seq_t pin_next;
    int new_cells_seen;
    int max_in_flight;
    bit waiting;
    bit reply_delivered;
    longint reply_time;
    seq_t engine_head;
    bit ack_delivered [SEQ_SPACE];
    cell_t engine_cell [SEQ_SPACE];
    longint acked_at [SEQ_SPACE];
    longint timeout_base [SEQ_SPACE];
    int replay_owed [SEQ_SPACE];
    int engine_timeout;
    bit gap_nacks;
    int epoch;
    seq_t last_init_seq;
    int new_since_init;
    int pin_epoch;
    bit gap_nack_armed;
    seq_t gap_nack_seq;
    longint gap_nack_at;
    int gap_repeats;
    longint gap_repeat_shortest;

    // scoreboard events
    delivery_t delivered [$];
    resync_event_t resyncs [$];
    retire_t retired [$];
    int inits_seen;

    function new(int link_id);
      id = link_id;
      timeout = 2048;
      backoff = 32;
      busy_per_mille = 0;
      hold_acks = 0;
      init_reply_delay = 0;
      next_seq = '0;
      head_seq = '0;
      expected = '0;
      for (int s = 0; s < SEQ_SPACE; s++) begin
        sent_cell[s] = '0;
        acked[s] = 0;
        sent_time[s] = 0;
        retries[s] = 0;
        deliveries[s] = 0;
        busy_nacks[s] = 0;
        replay_queued[s] = 0;
        received[s] = 0;
        received_cell[s] = '0;
        delivered_cell[s] = '0;
        ack_delivered[s] = 0;
        engine_cell[s] = '0;
        acked_at[s] = 0;
        timeout_base[s] = 0;
        replay_owed[s] = 0;
      end
      engine_timeout = 2048;
      gap_nacks = 1;
      scan_offset = 0;
      max_retries = 0;
      await_reply = 0;
      received_count = 0;
      ack_pending = 0;
      gap_nack_sent = 0;
      gap_nacks_queued = 0;
      gap_nack_left = 0;
      reply_scheduled = 0;
      reply_due = 0;
      reply_seq = '0;
      repeat_from = '0;
      repeat_count = 0;
      started = 0;
      pin_next = '0;
      new_cells_seen = 0;
      max_in_flight = 0;
      waiting = 0;
      reply_delivered = 0;
      reply_time = 0;
      engine_head = '0;
      epoch = 0;
      last_init_seq = '0;
      new_since_init = 0;
      pin_epoch = 0;
      gap_nack_armed = 0;
      gap_nack_seq = '0;
      gap_nack_at = 0;
      gap_repeats = 0;
      gap_repeat_shortest = 0;
      busy_ignored = 0;
      ignored_seq = '0;
      inits_seen = 0;
    endfunction

    function string name();
      return $sformatf("link %0d", id);
    endfunction

    function int in_flight();
      return seq_diff(next_seq, head_seq);
    endfunction

    function bit in_window(seq_t s);
      return seq_diff(s, head_seq) < in_flight();
    endfunction

    // replays due or waiting for their back-off
    function int replays_waiting();
      return replay_seq.size() + backoff_seq.size();
    endfunction

    function bit idle();
      return in_flight() == 0 && new_cells.size() == 0 && control.size() == 0 && !ack_pending
             && !reply_scheduled && !await_reply;
    endfunction

    function void queue_replay(seq_t s, longint due);
      if (replay_queued[s]) return;
      replay_queued[s] = 1;
      replay_seq.push_back(s);
      replay_due.push_back(due);
    endfunction

    // engine still in init_wait as far as a cell at the far end can tell
    function bit engine_waiting(longint now);
      if (waiting && reply_delivered && now >= reply_time + 3) waiting = 0;
      return waiting;
    endfunction

    // every cell at the engine's TX pins, before any loss
    function void observe(cell_t cell_value, longint now, int reset_epoch);
      logic [2:0] kind;
      seq_t s;
      int distance;
      kind = cell_kind(cell_value);
      s = cell_seq(cell_value);
      gap_nack_rule(cell_value, now);
      if (kind == KIND_INIT && !cell_flag(cell_value)) begin
        if (started && reset_epoch == pin_epoch && new_since_init > 0 && !engine_waiting(now)) begin
          mismatch($sformatf("%s: link-init request after %0d new cells without a reset (cycle %0d)", name(), new_since_init, now));
        end
        new_since_init = 0;
        pin_epoch = reset_epoch;
        started = 1;
        pin_next = s;
        engine_head = s;
        for (int i = 0; i < SEQ_SPACE; i++) ack_delivered[i] = 0;
        return;
      end
      if (!started) begin
        mismatch($sformatf("%s: cell of kind %0d at the TX pin before any link-init request (cycle %0d)", name(), kind, now));
        return;
      end
      if (kind == KIND_REQUEST || kind == KIND_GRANT || kind == KIND_RESYNC || kind == KIND_ACK) begin
        if (engine_waiting(now)) begin
          mismatch($sformatf("%s: kind %0d sent while in init_wait (cycle %0d, reply not yet taken)", name(), kind, now));
        end
      end
      if (kind == KIND_REQUEST || kind == KIND_GRANT) begin
        if (s == pin_next) begin
          distance = seq_diff(s, engine_head);
          if (distance >= WINDOW) begin
            mismatch($sformatf("%s: new cell %0d is %0d past the acknowledged head %0d, window %0d (cycle %0d)", name(), s, distance, engine_head, WINDOW, now));
          end
          if (distance + 1 > max_in_flight) max_in_flight = distance + 1;
          engine_cell[s] = cell_value;
          acked_at[s] = 0;
          timeout_base[s] = now;
          replay_owed[s] = 0;
          pin_next = s + 1;
          new_cells_seen++;
          new_since_init++;
        end else if (seq_diff(pin_next, s) > WINDOW || seq_diff(pin_next, s) == 0) begin
          mismatch($sformatf("%s: cell %0d is neither the next new number %0d nor a replay (cycle %0d)", name(), s, pin_next, now));
        end else begin
          check_replay(cell_value, now);
        end
      end else if (kind == KIND_RESYNC) begin
        if (s != pin_next) begin
          mismatch($sformatf("%s: resync stamped %0d but the next new number is %0d (cycle %0d)", name(), s, pin_next, now));
        end
        // the stamp may lag acks that overtook the resync on the TX port, but never passes next_seq
        if (seq_diff(next_seq, cell_peer(cell_value)) > 2 * WINDOW) begin
          mismatch($sformatf("%s: resync peer_expected %0d not within the far end's numbers up to %0d (cycle %0d)", name(), cell_peer(cell_value), next_seq, now));
        end
      end
    endfunction

    // a gap NACK is repeated for the same expected number no sooner than 64 cycles after the
    // last, unless a link-init came between
    function void gap_nack_rule(cell_t cell_value, longint now);
      logic [2:0] kind;
      seq_t s;
      kind = cell_kind(cell_value);
      s = cell_seq(cell_value);
      if (kind == KIND_NACK && !cell_flag(cell_value)) begin
        if (gap_nack_armed && s == gap_nack_seq) begin
          if (now - gap_nack_at < GAP_REPEAT) begin
            mismatch($sformatf("%s: gap NACK for %0d again %0d cycles after the last one, expected at least %0d (cycle %0d)", name(), s, now - gap_nack_at, GAP_REPEAT, now));
          end
          if (gap_repeats == 0 || now - gap_nack_at < gap_repeat_shortest) gap_repeat_shortest = now - gap_nack_at;
          gap_repeats++;
        end
        gap_nack_armed = 1;
        gap_nack_seq = s;
        gap_nack_at = now;
      end else if (kind == KIND_INIT) begin
        gap_nack_armed = 0;
      end
    endfunction

    // a replay must repeat its entry, follow a NACK, a link-init or a timeout, and not outlive its ack
    function void check_replay(cell_t cell_value, longint now);
      seq_t s;
      s = cell_seq(cell_value);
      if (cell_value != engine_cell[s]) begin
        mismatch($sformatf("%s: replay of %0d is %h, first sent as %h (cycle %0d)", name(), s, cell_value, engine_cell[s], now));
      end
      if (replay_owed[s] > 0) begin
        replay_owed[s]--;
      end else if (acked_at[s] != 0 && now - acked_at[s] > 16) begin
        mismatch($sformatf("%s: %0d replayed %0d cycles after its ack reached the engine (cycle %0d)", name(), s, now - acked_at[s], now));
      end else if (now - timeout_base[s] >= engine_timeout - 8) begin
        timeout_base[s] = now;
      end else begin
        mismatch($sformatf("%s: %0d replayed %0d cycles after its send with no NACK or link-init, TIMEOUT %0d (cycle %0d)", name(), s, now - timeout_base[s], engine_timeout, now));
      end
    endfunction

    // a cell that reached the far end
    function void receive(cell_t cell_value, longint now, int reset_epoch);
      logic [2:0] kind;
      seq_t s;
      kind = cell_kind(cell_value);
      s = cell_seq(cell_value);
      case (kind)
        KIND_REQUEST, KIND_GRANT: receive_data(cell_value, now);
        KIND_RESYNC: receive_resync(cell_value, now);
        KIND_ACK: receive_ack(cell_value, now);
        KIND_NACK: receive_nack(cell_value, now);
        KIND_INIT: receive_init(cell_value, now, reset_epoch);
        default: mismatch($sformatf("%s: cell of invalid kind %0d from the engine (cycle %0d)", name(), kind, now));
      endcase
    endfunction

    function void receive_data(cell_t cell_value, longint now);
      seq_t s;
      int distance;
      s = cell_seq(cell_value);
      distance = seq_diff(s, expected);
      if (distance < WINDOW) begin
        if (received[s]) begin
          ack_pending = 1;
          return;
        end
        if (busy_per_mille > 0 && int'($urandom_range(999)) < busy_per_mille) begin
          control.push_back(nack_cell(id, s, 1));
          return;
        end
        received[s] = 1;
        received_cell[s] = cell_value;
        received_count++;
        ack_pending = 1;
        if (distance > 0 && !gap_nack_sent && gap_nacks) begin
          control.push_back(nack_cell(id, expected, 0));
          gap_nacks_queued++;
          gap_nack_sent = 1;
        end
        while (received[expected]) begin
          delivery_t item;
          item.seq = expected;
          item.cell_value = received_cell[expected];
          item.epoch = epoch;
          item.repeated = repeat_count > 0 && seq_diff(expected, repeat_from) < repeat_count;
          if (item.repeated && delivered_cell[expected] != item.cell_value) begin
            mismatch($sformatf("%s: cell %0d delivered again after link-init as %h, first as %h (cycle %0d)", name(), expected, item.cell_value, delivered_cell[expected], now));
          end
          delivered_cell[expected] = item.cell_value;
          delivered.push_back(item);
          received[expected] = 0;
          received_count--;
          expected = expected + 1;
          gap_nack_sent = 0;
        end
      end else if (distance >= SEQ_SPACE - WINDOW) begin
        ack_pending = 1;
      end else begin
        mismatch($sformatf("%s: cell %0d beyond the far end's window at %0d (cycle %0d)", name(), s, expected, now));
      end
    endfunction

    function void receive_resync(cell_t cell_value, longint now);
      resync_event_t item;
      item.cell_value = cell_value;
      item.in_place = cell_seq(cell_value) == expected && received_count == 0;
      item.applies = item.in_place && !await_reply && cell_peer(cell_value) == next_seq && in_flight() == 0;
      item.at = now;
      resyncs.push_back(item);
    endfunction

    function void retire(seq_t s, longint now);
      retire_t item;
      if (deliveries[s] <= busy_nacks[s]) begin
        mismatch($sformatf("%s: cell %0d acknowledged but every copy sent (%0d) was dropped busy or lost (cycle %0d)", name(), s, deliveries[s], now));
      end
      acked[s] = 1;
      item.seq = s;
      item.cell_value = sent_cell[s];
      retired.push_back(item);
    endfunction

    function void receive_ack(cell_t cell_value, longint now);
      seq_t base;
      logic [15:0] map;
      int base_offset;
      int count;
      base = cell_seq(cell_value);
      map = cell_map(cell_value);
      if (engine_waiting(now)) begin
        mismatch($sformatf("%s: ack while the engine is in init_wait (cycle %0d)", name(), now));
      end
      count = in_flight();
      base_offset = seq_diff(base, head_seq);
      if (base_offset > count) begin
        if (seq_diff(head_seq, base) <= WINDOW) return;
        mismatch($sformatf("%s: ack base %0d beyond the far end's next number %0d (cycle %0d)", name(), base, next_seq, now));
        return;
      end
      for (int i = 0; i < base_offset; i++) begin
        seq_t t;
        t = head_seq + i;
        if (!acked[t]) retire(t, now);
      end
      for (int i = 0; i < ACK_MAP; i++) begin
        seq_t t;
        t = base + 1 + i;
        if (!map[i]) continue;
        if (seq_diff(t, head_seq) < count) begin
          if (!acked[t]) retire(t, now);
        end else begin
          mismatch($sformatf("%s: ack map bit %0d names cell %0d, never sent (next %0d, cycle %0d)", name(), i, t, next_seq, now));
        end
      end
      while (head_seq != next_seq && acked[head_seq]) begin
        acked[head_seq] = 0;
        retries[head_seq] = 0;
        deliveries[head_seq] = 0;
        busy_nacks[head_seq] = 0;
        head_seq = head_seq + 1;
      end
    endfunction

    function void receive_nack(cell_t cell_value, longint now);
      seq_t s;
      s = cell_seq(cell_value);
      if (engine_waiting(now)) begin
        mismatch($sformatf("%s: NACK for %0d while the engine is in init_wait (cycle %0d)", name(), s, now));
      end
      if (!in_window(s)) begin
        if (seq_diff(head_seq, s) <= WINDOW && seq_diff(head_seq, s) > 0) return;
        mismatch($sformatf("%s: NACK for %0d outside the far end's window %0d to %0d (cycle %0d)", name(), s, head_seq, next_seq, now));
        return;
      end
      if (acked[s]) return;
      if (cell_flag(cell_value)) begin
        if (deliveries[s] <= busy_nacks[s]) begin
          mismatch($sformatf("%s: busy NACK for %0d, which reached the engine %0d times and has %0d busy NACKs (cycle %0d)", name(), s, deliveries[s], busy_nacks[s], now));
        end
        busy_nacks[s]++;

        // four busy NACKs wait for their back-off, and a further one is left to the timeout
        if (backoff_seq.size() >= BACKOFF_DEPTH) begin
          busy_ignored++;
          ignored_seq = s;
          return;
        end
        backoff_seq.push_back(s);
        backoff_due.push_back(now + backoff);
      end else begin
        queue_replay(s, now);
      end
    endfunction

    function void receive_init(cell_t cell_value, longint now, int reset_epoch);
      seq_t s;
      bit repeated;
      s = cell_seq(cell_value);
      if (cell_flag(cell_value)) begin
        if (!await_reply) begin
          mismatch($sformatf("%s: link-init reply %0d with no request outstanding (cycle %0d)", name(), s, now));
          return;
        end
        repeat_from = s;
        repeat_count = seq_diff(expected, s) <= WINDOW ? seq_diff(expected, s) : 0;
        expected = s;
        for (int i = 0; i < SEQ_SPACE; i++) received[i] = 0;
        received_count = 0;
        gap_nack_sent = 0;
        await_reply = 0;
        return;
      end
      // a repeat of the request already answered keeps the engine's state as the far end saw it
      repeated = inits_seen > 0 && reset_epoch == epoch && s == last_init_seq;
      inits_seen++;
      repeat_count = 0;
      epoch = reset_epoch;
      last_init_seq = s;
      expected = s;
      for (int i = 0; i < SEQ_SPACE; i++) received[i] = 0;
      received_count = 0;
      gap_nack_sent = 0;
      ack_pending = 0;
      control.delete();
      gap_nacks_queued = 0;
      if (!repeated) begin
        waiting = 1;
        reply_delivered = 0;
      end
      reply_scheduled = 1;
      reply_due = now + init_reply_delay;
      reply_seq = head_seq;
      for (int i = 0; i < in_flight(); i++) begin
        seq_t t;
        t = head_seq + i;
        deliveries[t] = 0;
        busy_nacks[t] = 0;
        if (!acked[t]) queue_replay(t, now);
      end
    endfunction

    // a cell that the far end put on the engine's RX pins
    function void on_pins(cell_t cell_value, longint now);
      logic [2:0] kind;
      seq_t s;
      kind = cell_kind(cell_value);
      s = cell_seq(cell_value);
      if (kind == KIND_REQUEST || kind == KIND_GRANT) begin
        if (in_window(s)) deliveries[s]++;
      end else if (kind == KIND_NACK) begin
        if (seq_diff(pin_next, s) <= WINDOW && s != pin_next) replay_owed[s]++;
      end else if (kind == KIND_INIT && !cell_flag(cell_value)) begin
        gap_nack_armed = 0;
        for (seq_t t = engine_head; t != pin_next; t++) replay_owed[t]++;
      end else if (kind == KIND_INIT && cell_flag(cell_value)) begin
        reply_delivered = 1;
        reply_time = now;
      end else if (kind == KIND_ACK) begin
        seq_t base;
        logic [15:0] map;
        base = s;
        map = cell_map(cell_value);
        if (seq_diff(base, engine_head) <= seq_diff(pin_next, engine_head)) begin
          while (engine_head != base) begin
            if (!ack_delivered[engine_head]) acked_at[engine_head] = now;
            ack_delivered[engine_head] = 0;
            engine_head = engine_head + 1;
          end
        end
        for (int i = 0; i < ACK_MAP; i++) begin
          seq_t t;
          t = base + 1 + i;
          if (map[i] && seq_diff(t, engine_head) < seq_diff(pin_next, engine_head)) begin
            if (!ack_delivered[t]) acked_at[t] = now;
            ack_delivered[t] = 1;
          end
        end
        while (ack_delivered[engine_head] && engine_head != pin_next) begin
          ack_delivered[engine_head] = 0;
          engine_head = engine_head + 1;
        end
      end
    endfunction

    // back-offs that have ended, then timeouts, a few entries a cycle
    function void tick(longint now);
      int count;
      while (backoff_seq.size() > 0 && backoff_due[0] <= now) begin
        queue_replay(backoff_seq.pop_front(), now);
        void'(backoff_due.pop_front());
      end
      count = in_flight();
      for (int i = 0; i < 4 && count > 0; i++) begin
        seq_t t;
        if (scan_offset >= count) scan_offset = 0;
        t = head_seq + scan_offset;
        scan_offset++;
        if (!acked[t] && !replay_queued[t] && now - sent_time[t] >= timeout) begin
          retries[t]++;
          if (retries[t] > max_retries) max_retries = retries[t];
          queue_replay(t, now);
        end
      end

      // while cells beyond the expected number are held, its gap NACK goes once the number is
      // taken and again 65 cycles after the last one left
      if (gap_nacks && received_count > 0 && gap_nacks_queued == 0 && (!gap_nack_sent || now - gap_nack_left >= GAP_RESEND)) begin
        control.push_back(nack_cell(id, expected, 0));
        gap_nacks_queued++;
        gap_nack_sent = 1;
      end
    endfunction

    function bit has_control(longint now);
      if (reply_scheduled && now >= reply_due) return 1;
      return control.size() > 0 || (ack_pending && !hold_acks);
    endfunction

    function bit has_replay(longint now);
      for (int i = 0; i < replay_seq.size(); i++) begin
        if (replay_due[i] <= now) return 1;
      end
      return 0;
    endfunction

    function bit has_new();
      if (new_cells.size() == 0) return 0;
      if (new_raw[0] || cell_kind(new_cells[0]) == KIND_RESYNC) return 1;
      return in_flight() < WINDOW && !await_reply;
    endfunction

    function bit pop_control(longint now, output cell_t cell_value);
      if (reply_scheduled && now >= reply_due) begin
        cell_value = init_cell(id, 1, reply_seq);
        reply_scheduled = 0;
        return 1;
      end
      if (control.size() > 0) begin
        cell_value = control.pop_front();
        if (cell_kind(cell_value) == KIND_NACK && !cell_flag(cell_value) && gap_nacks_queued > 0) begin
          gap_nacks_queued--;
          gap_nack_left = now;
        end
        return 1;
      end
      if (ack_pending && !hold_acks) begin
        logic [15:0] map;
        for (int i = 0; i < ACK_MAP; i++) map[i] = received[seq_t'(expected + 1 + i)];
        cell_value = ack_cell(id, expected, map);
        ack_pending = 0;
        return 1;
      end
      return 0;
    endfunction

    function bit pop_replay(longint now, output cell_t cell_value);
      int i;
      i = 0;
      while (i < replay_seq.size()) begin
        seq_t t;
        if (replay_due[i] > now) begin
          i++;
          continue;
        end
        t = replay_seq[i];
        replay_seq.delete(i);
        replay_due.delete(i);
        replay_queued[t] = 0;
        if (!in_window(t) || acked[t]) continue;
        cell_value = sent_cell[t];
        sent_time[t] = now;
        return 1;
      end
      return 0;
    endfunction

    function bit pop_new(longint now, output cell_t cell_value, output bit fresh);
      cell_t item;
      fresh = 0;
      if (!has_new()) return 0;
      item = new_cells.pop_front();
      if (new_raw.pop_front()) begin
        cell_value = item;
        return 1;
      end
      if (cell_kind(item) == KIND_RESYNC) begin
        cell_value = resync_cell(id, next_seq, cell_queue(item), cell_amount(item), expected);
        return 1;
      end
      item[62:51] = next_seq;
      item[67:66] = id[1:0];
      sent_cell[next_seq] = item;
      acked[next_seq] = 0;
      sent_time[next_seq] = now;
      retries[next_seq] = 0;
      deliveries[next_seq] = 0;
      busy_nacks[next_seq] = 0;
      next_seq = next_seq + 1;
      cell_value = item;
      fresh = 1;
      return 1;
    endfunction

    // new data cells and resyncs, in order
    function void push_data(logic [2:0] kind, int queue, amount_t amount);
      new_cells.push_back(data_cell(id, kind, '0, queue, amount));
      new_raw.push_back(0);
    endfunction

    function void push_resync(int queue, amount_t outstanding);
      new_cells.push_back(resync_cell(id, '0, queue, outstanding, '0));
      new_raw.push_back(0);
    endfunction

    // sent as it stands, in order with new cells
    function void push_ordered(cell_t cell_value);
      new_cells.push_back(cell_value);
      new_raw.push_back(1);
    endfunction

    function void push_raw(cell_t cell_value);
      control.push_back(cell_value);
    endfunction

    // link-init from the far end, as after its own reset
    function void start_init(seq_t s);
      if (in_flight() != 0) begin
        mismatch($sformatf("%s: far-end link-init with %0d cells unacknowledged", name(), in_flight()));
      end
      next_seq = s;
      head_seq = s;
      backoff_seq.delete();
      backoff_due.delete();
      await_reply = 1;
      control.push_back(init_cell(id, 0, s));
    endfunction
  endclass

endpackage
