module rtx_tb;
  import rtx_model_pkg::*;

  localparam int GROUPS = 4;
  localparam int BANKS = 4;
  localparam int FRAMER_DEPTH = 16;
  localparam int TX_CREDIT_LIMIT = 255;
  localparam real REG_PERIOD = 4.0;
  localparam int REG_ACK_CYCLES = 16;
  localparam int WRITE_KEEP_CYCLES = 6;
  localparam real WRITE_RESET_NS = 80.0;
  localparam int REG_RESET_CYCLES = 4;
  localparam real REG_RELEASE_LEAD_NS = 13.0;
  localparam int RX_CREDIT_CYCLES = 9;
  localparam int READY_CYCLES = 16;
  localparam int CLEAR_CYCLES = 2048;
  localparam int NACK_REPLAY_CYCLES = 10;
  localparam int QUIET_CYCLES = 3000;
  localparam int RESYNC_SPACING = 30000;
  localparam int LOST_HEAD_CELLS = 40;
  localparam int VOID_SPACING = 12;
  localparam int VOID_RX_RESYNCS = 9;
  localparam int HOLD_MARGIN = 32;
  localparam int OWED_LEAD = 56;
  localparam int ROUND_SPACING = 33000;
  localparam int FLOOD_INDEX = 8;
  localparam int FLOOD_INDICES = 6;
  localparam int ASK_INDICES = 2;
  localparam int LOAD_INTERVAL = 26000;
  localparam int LOAD_WARMUP = 3000;
  localparam int LOAD_BETWEEN_CYCLES = 22000;
  localparam int LOAD_ROUND_FRAMES = 600;
  localparam int FRAME_CYCLES = 32;
  localparam int PIPELINE_CYCLES = 576;
  localparam int PIPELINE_REG_CYCLES = 160;
  localparam int SKIP_LINK = 6;
  localparam int RESET_LINK = 9;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SWEEP_INTERVAL = 12'h001;
  localparam logic [11:0] TIMEOUT = 12'h002;
  localparam logic [11:0] BACKOFF = 12'h003;
  localparam logic [11:0] RETRY_LIMIT = 12'h004;
  localparam logic [11:0] SCRATCH = 12'h005;
  localparam logic [11:0] LINK_FAILED = 12'h008;
  localparam logic [11:0] SWEEP_STATUS = 12'h009;
  localparam logic [11:0] COUNTERS = 12'h010;
  localparam int COUNTER_COUNT = 16;
  localparam int RX_BUSY_DROPS = 0;
  localparam int RX_DUPLICATES = 1;
  localparam int RX_BAD = 2;
  localparam int TX_REPLAYS = 3;
  localparam int TX_TIMEOUTS = 4;
  localparam int RESYNCS_DROPPED = 5;
  localparam int RESYNCS_SKIPPED = 6;
  localparam int GRANTS_DEFERRED = 7;
  localparam int PARITY_ERRORS = 8;
  localparam int DOWN_DISCARDS = 9;
  localparam int BAD_OPS = 10;
  localparam int LINK_FAILURES = 11;
  localparam int LIVE_UPDATES = 12;
  localparam int SWEEP_ROUNDS = 13;
  localparam int SWEEP_GRANTS = 14;
  localparam int EXCESS_GRANTS = 15;
  localparam int ROUNDS = 31;

  // run settings
  string test_name;
  int seed;
  real core_period;
  longint watchdog_cycles;
  string phase;
  int trace_link;

  // clocks and resets
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // queue-manager port
  logic qm_upd_valid;
  logic qm_upd_ready;
  logic [47:0] qm_upd_data;
  logic qm_gnt_valid;
  logic qm_gnt_ready;
  logic [47:0] qm_gnt_data;

  // link groups
  logic tx_valid [GROUPS];
  logic [67:0] tx_data [GROUPS];
  logic [3:0] tx_credit [GROUPS];
  logic rx_valid [GROUPS];
  logic [67:0] rx_data [GROUPS];
  logic [3:0] rx_credit [GROUPS];
  logic group_ready [GROUPS];

  // register port and scan
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

  rtx_top dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .qm_upd_valid  (qm_upd_valid),
    .qm_upd_ready  (qm_upd_ready),
    .qm_upd_data   (qm_upd_data),
    .qm_gnt_valid  (qm_gnt_valid),
    .qm_gnt_ready  (qm_gnt_ready),
    .qm_gnt_data   (qm_gnt_data),
    .lg0_tx_valid  (tx_valid[0]),
    .lg0_tx_data   (tx_data[0]),
    .lg0_tx_credit (tx_credit[0]),
    .lg0_rx_valid  (rx_valid[0]),
    .lg0_rx_data   (rx_data[0]),
    .lg0_rx_credit (rx_credit[0]),
    .lg0_ready     (group_ready[0]),
    .lg1_tx_valid  (tx_valid[1]),
    .lg1_tx_data   (tx_data[1]),
    .lg1_tx_credit (tx_credit[1]),
    .lg1_rx_valid  (rx_valid[1]),
    .lg1_rx_data   (rx_data[1]),
    .lg1_rx_credit (rx_credit[1]),
    .lg1_ready     (group_ready[1]),
    .lg2_tx_valid  (tx_valid[2]),
    .lg2_tx_data   (tx_data[2]),
    .lg2_tx_credit (tx_credit[2]),
    .lg2_rx_valid  (rx_valid[2]),
    .lg2_rx_data   (rx_data[2]),
    .lg2_rx_credit (rx_credit[2]),
    .lg2_ready     (group_ready[2]),
    .lg3_tx_valid  (tx_valid[3]),
    .lg3_tx_data   (tx_data[3]),
    .lg3_tx_credit (tx_credit[3]),
    .lg3_rx_valid  (rx_valid[3]),
    .lg3_rx_data   (rx_data[3]),
    .lg3_rx_credit (rx_credit[3]),
    .lg3_ready     (group_ready[3]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // far ends and the bank model
  far_end far [LINKS];
  bank_model bank;

  // core-cycle state
  longint now;
  int core_epoch;
  int core_low_edges;
  int core_high_edges;
  bit core_was_reset;
  realtime core_fall_time;
  // The first reset has reached every core register: the pin has been low through the
  // synchronizer's two stages, the reset chain's four and the registers' own edge, with one edge
  // to spare. What the outputs show before that is power-up state, which is not judged.
  bit core_reset_acted = 1'b0;
  longint core_release_step;
  bit upd_ready_seen;
  bit group_ready_seen [GROUPS];
  bit ready_before [GROUPS];

  // framer state
  typedef struct {
    cell_t cell_value;
    longint due;
    int epoch;
  } transit_t;

  typedef struct {
    cell_t cell_value;
    longint due;
    int link;
  } rx_wire_t;

  transit_t transit [GROUPS][$];
  rx_wire_t rx_wire [GROUPS][$];
  int wire_cycles;
  int rx_credit_flight [LINKS];
  longint rx_credit_due [LINKS][$];
  longint transit_last_due [GROUPS];
  longint tx_return_due [LINKS][$];
  int tx_credit_held [LINKS];
  int rx_credit_count [LINKS];
  int rx_credit_initial [LINKS];
  longint rx_taken_at [LINKS][$];
  int class_turn [LINKS];
  int link_turn [GROUPS];

  // traffic settings
  int loss_to_engine [LINKS];
  int loss_from_engine [LINKS];
  int delay_max;
  bit credit_hold [LINKS];
  int credit_passes [LINKS];
  int credit_delay_max;
  bit credits_at_once;
  bit rx_pause [GROUPS];
  int gnt_ready_mode;
  int gnt_ready_per_mille;
  int upd_mode;
  int upd_gap_per_mille;
  int upd_bank;
  int upd_bank_turn;
  int upd_link_turn;
  int upd_avoid_link;
  int upd_serve_per_mille;
  bit answer_enable;
  int answer_delay_max;
  int request_per_mille;
  bit saturate;
  bit flood;
  int flood_bank_turn [LINKS];
  bit discard_link [LINKS];
  longint discards_expected;

  // a far end that neither answers nor sends, and the engine's link-init requests towards it
  bit far_down [LINKS];

  // a far end that receives but sends nothing
  bit send_hold [LINKS];
  longint init_sent_at [LINKS][$];

  // queues whose counts the engine changed while their link was failed, to be resynced when it returns
  int return_link;
  longint return_at;
  bit return_pending [int];
  string return_miss;
  amount_t repair_expected [int];

  // far-end requests sent while the returned link is held, and the grants that answer them
  amount_t hold_asked [int];
  longint hold_asked_at [int];
  int hold_granted [int];
  int hold_owed_queue;
  int hold_owed_state;
  longint return_sent_at [int];
  longint repair_left_at [int];
  longint owed_left_at;
  bit held_queue [int];
  longint held_left_at;
  longint last_repair_at;

  // far-end requests at a fixed rate into one bank after a mid-run return, and their grants
  bit steady_on;
  int steady_bank;
  longint steady_asked [8];
  longint steady_granted [8];
  longint steady_requests;
  longint steady_grants;
  longint steady_sent_at [$];

  // the next new cell of a far end, lost on its way to the engine
  bit lose_fresh [LINKS];

  // cells of the engine lost on purpose on the way to the far end
  bit drop_seq [LINKS][int];
  bit drop_repair [LINKS];
  bit repair_dropped [LINKS];
  int repair_dropped_seq [LINKS];
  longint repair_replays [LINKS];
  bit drop_init [LINKS];
  longint init_dropped_at [LINKS];

  // resyncs at the TX pin of the links whose crossbar turns are checked
  bit turn_watch [LINKS];
  int turn_queues [LINKS][$];

  // grant words on qm_gnt while an arbiter's turns are checked
  bit gnt_watch;
  logic [47:0] gnt_order [$];

  // one received grant timed from the RX pins to qm_gnt
  int probe_queue = -1;
  longint probe_pin_at;
  longint probe_gnt_at;

  // a link whose resyncs must all be void
  int void_link;
  longint void_from;
  longint void_to;

  // queue-manager driver
  logic [47:0] upd_script [$];
  logic [47:0] upd_current;
  bit upd_offered;
  longint upd_taken [BANKS];
  longint upd_taken_total;
  logic [47:0] gnt_held;
  bit gnt_was_stalled;
  longint gnt_words;

  // scoreboard
  typedef struct {
    logic [2:0] kind;
    int queue;
    amount_t amount;
    int epoch;
    longint at;
  } expect_t;

  typedef struct {
    seq_t seq;
    int queue;
    amount_t amount;
    bit delivered;
    bit acked;
    int match_count;
    bit uncertain;
  } grant_record_t;

  typedef struct {
    int queue;
    amount_t amount;
    longint due;
  } answer_t;

  expect_t expected_cells [LINKS * BANKS][$];
  grant_record_t grant_records [LINKS][$];
  answer_t answers [LINKS][$];
  int serve_requested [QUEUES];
  int serve_delivered [QUEUES];
  int serve_credited [QUEUES];
  int serve_granted [QUEUES];
  bit serve_touched [QUEUES];
  int serve_list [$];
  longint activity [QUEUES];
  int pending_far [QUEUES];
  amount_t history [QUEUES][$];
  bit history_cell [QUEUES][$];
  longint last_resync_at [QUEUES];
  bit resync_seen_round [QUEUES];
  longint touched_first [QUEUES];
  longint touched_surely [QUEUES];
  longint role_changed_at [QUEUES][$];
  int resyncs_in_round;
  bit resync_audit;
  amount_t far_out [QUEUES];
  bit far_diverged [QUEUES];
  longint resyncs_applied;
  longint cells_matched;
  longint grants_matched;
  longint resyncs_checked;

  // measurement
  longint tx_cells [GROUPS];
  longint rx_cells [GROUPS];
  longint tx_cells_link [LINKS];
  longint busy_nacks_seen;
  longint busy_nacks_link [LINKS];

  // far-end data cells at the RX pins until their busy NACK or ack, and the accepted ones by bank
  bit copy_watch;
  longint copy_at [LINKS][SEQ_SPACE][$];
  longint accepted_at [BANKS][$];
  longint taken_at [BANKS][$];
  longint generated_at [BANKS][$];
  longint ignored_at [BANKS][$];
  longint tx_replays_seen [LINKS];
  longint resyncs_sent [LINKS];
  longint new_cell_at [LINKS];
  int last_control [GROUPS];
  int control_order [GROUPS][$];

  // one sequence number watched per link, with its times at the TX pin and the NACKs' at the RX pin
  bit watch_armed [LINKS];
  seq_t watch_seq [LINKS];
  longint watch_tx [LINKS][$];
  longint watch_nack [LINKS][$];
  seq_t ack_bases [LINKS][$];

  // register master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    int tag;
  } reg_command_t;

  reg_command_t reg_commands [$];
  reg_command_t reg_current;
  logic [31:0] reg_result [int];
  bit reg_aborted [int];
  bit reg_done [int];
  int reg_next_tag;
  bit reg_busy;
  int reg_wait_cycles;
  int reg_allowance;
  bit reg_core_reset_seen;
  int reg_low_edges;
  int reg_high_edges;
  bit reg_was_reset;
  bit reg_ack_before;
  bit reg_back_to_back;
  realtime reg_ack_time;
  int reg_acks;
  longint reg_edges;
  longint counter_total [COUNTER_COUNT];
  int timeout_setting;
  longint timeout_raise_at;

  // sweep status polling
  bit poll_sweep;
  bit sweep_running;
  int sweep_round;
  realtime sweep_start_low;
  realtime sweep_end_high;
  longint sweep_start_step;
  longint sweep_start_low_step;
  int rounds_started;
  int rounds_ended;
  realtime round_duration;

  // reporting
  function automatic void error_at(string text);
    mismatch($sformatf("%s (cycle %0d, phase %s)", text, now, phase));
  endfunction

  function automatic int group_of(int link);
    return link >> 2;
  endfunction

  // clocks
  initial begin
    realtime high_time;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    high_time = $floor(core_period * 500.0) / 1000.0;
    core_clk = 0;
    forever begin
      #(core_period - high_time) core_clk = 1;
      #(high_time) core_clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #0.37;
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = 1;
      #(REG_PERIOD / 2.0) reg_clk = 0;
    end
  end

  // queue-manager update choice
  function automatic logic [47:0] pick_update();
    int link;
    int bank_index;
    int roll;
    int queue;
    amount_t amount;
    if (upd_script.size() > 0) return upd_script.pop_front();
    link = $urandom_range(LINKS - 1);
    while (link == upd_avoid_link) link = $urandom_range(LINKS - 1);
    bank_index = (upd_mode == 2 || upd_mode == 4) ? upd_bank : $urandom_range(BANKS - 1);
    if (upd_mode == 6) begin
      bank_index = upd_bank_turn;
      upd_bank_turn = (upd_bank_turn + 1) % BANKS;
    end
    if (upd_mode == 2 || upd_mode == 4) begin
      link = upd_link_turn;
      upd_link_turn = (upd_link_turn + 1) % LINKS;
    end
    roll = $urandom_range(999);
    amount = amount_t'($urandom_range(64, 1));
    if (upd_mode == 2) return qm_update(OP_CLEAR, link, make_queue($urandom_range(31), link, CLASS_GIVE, bank_index), '0);
    if (upd_mode == 3) return qm_update(OP_REQUEST, link, make_queue($urandom_range(31), link, roll < 500 ? CLASS_ASK : CLASS_GIVE, bank_index), amount);
    if (upd_mode == 4) return qm_update(OP_REQUEST, link, make_queue($urandom_range(31), link, CLASS_GIVE, bank_index), amount);

    // requests on the requesting queues, credits of 0 to 12 on the flooded granting queues
    if (upd_mode == 6) begin
      if (roll < 400) return qm_update(OP_REQUEST, link, make_queue($urandom_range(ASK_INDICES - 1), link, CLASS_ASK, bank_index), amount_t'($urandom_range(16, 1)));
      return qm_update(OP_CREDIT, link, make_queue(FLOOD_INDEX + $urandom_range(FLOOD_INDICES - 1), link, CLASS_SERVE, bank_index), amount_t'($urandom_range(12)));
    end

    // every partition gets a quarter of the requests, shared among its links whose far ends answer
    if (upd_mode == 5) begin
      int group;
      group = $urandom_range(GROUPS - 1);
      link = group * 4 + $urandom_range(3);
      while (far_down[link]) link = group * 4 + $urandom_range(3);
      return qm_update(OP_REQUEST, link, make_queue($urandom_range(31), link, roll < 500 ? CLASS_ASK : CLASS_GIVE, bank_index), amount);
    end
    if (roll < upd_serve_per_mille) begin
      queue = make_queue($urandom_range(7), link, CLASS_SERVE, bank_index);
      return qm_update(OP_CREDIT, link, queue, amount_t'($urandom_range(8)));
    end
    roll = $urandom_range(999);
    if (roll < 450) return qm_update(OP_REQUEST, link, make_queue($urandom_range(31), link, CLASS_ASK, bank_index), amount_t'($urandom_range(16, 1)));
    queue = make_queue($urandom_range(31), link, CLASS_GIVE, bank_index);
    if (roll < 700) return qm_update(OP_REQUEST, link, queue, amount);
    if (roll < 980) return qm_update(OP_CREDIT, link, queue, amount);
    return qm_update(OP_CLEAR, link, queue, '0);
  endfunction

  // an update taken by the engine
  function automatic void update_taken(logic [47:0] word, int epoch);
    logic [1:0] op;
    int link;
    int queue;
    amount_t amount;
    logic [2:0] kind;
    amount_t cell_amount_value;
    bit sends;
    expect_t item;
    op = word[47:46];
    link = int'(word[45:42]);
    queue = int'(word[41:29]);
    amount = word[28:15];
    upd_taken[queue_bank(queue)]++;
    if (copy_watch) taken_at[queue_bank(queue)].push_back(now);
    upd_taken_total++;
    if (op == OP_RESERVED) return;
    touch(queue, 1);
    activity[queue] = now;
    if (queue_class(queue) == CLASS_SERVE) begin
      if (op != OP_CREDIT) error_at($sformatf("testbench sent op %0d to serve queue %0d", op, queue));
      serve_credited[queue] += int'(amount);
      if (!serve_touched[queue]) begin
        serve_touched[queue] = 1;
        serve_list.push_back(queue);
      end
      bank.link[queue] = link[3:0];
      return;
    end
    if (op == OP_CLEAR || discard_link[link]) far_diverged[queue] = 1;

    // a clear while the link is failed drops the word's repair
    if (op == OP_CLEAR && discard_link[link]) begin
      repair_expected.delete(queue);
      return_pending.delete(queue);
    end

    // a failed link's credit update keeps its amount in the credit balance, with its grant deferred
    if ((op == OP_REQUEST) != bank.role[queue] && op != OP_CLEAR) role_changed_at[queue].push_back(now);
    if (discard_link[link] && op == OP_CREDIT) begin
      bank.credit[queue] = bank.credit[queue] + amount;
      bank.link[queue] = link[3:0];
      bank.role[queue] = 0;
      if (min_amount(bank.outstanding[queue], bank.credit[queue]) != 0) discards_expected++;
      if (queue_class(queue) == CLASS_GIVE) begin
        history[queue].push_back(bank.outstanding[queue]);
        history_cell[queue].push_back(0);
      end
      return;
    end
    sends = bank.qm_apply(op, link, queue, amount, kind, cell_amount_value);
    if (sends && discard_link[link]) begin
      discards_expected++;
      if (queue_link(queue) == link) begin
        repair_expected[queue] = repair_expected.exists(queue) ? amount_t'(repair_expected[queue] + cell_amount_value) : cell_amount_value;
      end
      if (link == return_link && queue_link(queue) == link) return_pending[queue] = 1;
    end
    if (queue_class(queue) == CLASS_GIVE) begin
      history[queue].push_back(bank.outstanding[queue]);
      history_cell[queue].push_back(sends && !discard_link[link]);
    end
    if (!sends) return;
    if (discard_link[link]) return;
    item.kind = kind;
    item.queue = queue;
    item.amount = cell_amount_value;
    item.epoch = epoch;
    item.at = now;
    expected_cells[link * BANKS + queue_bank(queue)].push_back(item);
  endfunction

  // first live update of a queue since the core reset: possibly applied, and surely applied
  function automatic void touch(int queue, bit surely);
    if (touched_first[queue] == 0) touched_first[queue] = now;
    if (surely && touched_surely[queue] == 0) touched_surely[queue] = now;
  endfunction

  // a request or grant of the engine, in sequence order at the far end
  function automatic void engine_cell(int link, delivery_t item);
    int queue;
    logic [2:0] kind;
    amount_t amount;
    int slot;
    queue = cell_queue(item.cell_value);
    kind = cell_kind(item.cell_value);
    amount = cell_amount(item.cell_value);
    activity[queue] = now;
    if (queue_link(queue) != link) error_at($sformatf("link %0d: cell for queue %0d whose link is %0d", link, queue, queue_link(queue)));

    // the repair of a failed link's discarded requests brings the far end to the engine's count
    if (kind == KIND_REQUEST && repair_expected.exists(queue) && repair_expected[queue] == amount) begin
      repair_expected.delete(queue);
      if (link == return_link && far_out[queue] != bank.outstanding[queue] && return_miss == "") begin
        return_miss = $sformatf("link %0d: the return repair of queue %0d brought the far end to %0d, the engine holds %0d", link, queue, far_out[queue], bank.outstanding[queue]);
      end
      return_pending.delete(queue);
      if (link == return_link && return_pending.size() == 0) last_repair_at = return_sent_at[int'(item.seq)];
      if (far_out[queue] == bank.outstanding[queue]) far_diverged[queue] = 0;
      cells_matched++;
      return;
    end
    if (queue_class(queue) == CLASS_SERVE) begin
      if (kind != KIND_GRANT) begin
        error_at($sformatf("link %0d: %0d cell for serve queue %0d, seq %0d", link, kind, queue, item.seq));
        return;
      end
      if (amount == 0) error_at($sformatf("link %0d: grant of 0 for queue %0d", link, queue));
      if (link == return_link && steady_index(queue) >= 0) begin
        steady_granted[steady_index(queue)] += longint'(amount);
        steady_grants++;
      end
      if (link == return_link && hold_asked.exists(queue) && hold_granted[queue] == 0) begin
        hold_granted[queue] = return_pending.size() != 0 ? 1 : 2;
        if (amount != hold_asked[queue]) error_at($sformatf("link %0d: grant of %0d for queue %0d, which asked for %0d with credit to spare", link, amount, queue, hold_asked[queue]));
      end
      serve_granted[queue] += int'(amount);
      if (serve_granted[queue] > serve_delivered[queue] || serve_granted[queue] > serve_credited[queue]) begin
        error_at($sformatf("link %0d: queue %0d granted %0d in all, more than requested %0d or credited %0d",
                           link, queue, serve_granted[queue], serve_delivered[queue], serve_credited[queue]));
      end
      return;
    end
    if (link == return_link && kind == KIND_GRANT && queue == hold_owed_queue && hold_owed_state == 0) begin
      logic [2:0] owed_kind;
      amount_t owed_amount;
      hold_owed_state = return_pending.size() != 0 ? 1 : 2;
      void'(bank.qm_apply(OP_CREDIT, link, queue, 14'd0, owed_kind, owed_amount));
      if (amount != owed_amount) error_at($sformatf("link %0d: owed grant of %0d for queue %0d, expected %0d", link, amount, queue, owed_amount));
      cells_matched++;
      return;
    end
    slot = link * BANKS + queue_bank(queue);
    while (expected_cells[slot].size() > 0 && expected_cells[slot][0].epoch < item.epoch) void'(expected_cells[slot].pop_front());
    if (expected_cells[slot].size() == 0) begin
      error_at($sformatf("link %0d: unexpected cell seq %0d kind %0d queue %0d amount %0d", link, item.seq, kind, queue, amount));
      return;
    end
    if (link == return_link && expected_cells[slot][0].at > return_at && return_pending.size() != 0 && return_miss == "") begin
      int first;
      void'(return_pending.first(first));
      return_miss = $sformatf("link %0d: new cell seq %0d for queue %0d, taken at cycle %0d after the link returned at %0d, reached the far end before the resync of queue %0d and %0d others",
                              link, item.seq, queue, expected_cells[slot][0].at, return_at, first, return_pending.size() - 1);
    end
    if (expected_cells[slot][0].kind != kind || expected_cells[slot][0].queue != queue || expected_cells[slot][0].amount != amount) begin
      error_at($sformatf("link %0d bank %0d: cell seq %0d is kind %0d queue %0d amount %0d, expected kind %0d queue %0d amount %0d (update taken at cycle %0d)",
                         link, queue_bank(queue), item.seq, kind, queue, amount, expected_cells[slot][0].kind,
                         expected_cells[slot][0].queue, expected_cells[slot][0].amount, expected_cells[slot][0].at));
    end
    void'(expected_cells[slot].pop_front());
    cells_matched++;
    if (queue_class(queue) == CLASS_GIVE) begin
      int next;
      next = 1;
      while (next < history_cell[queue].size() && !history_cell[queue][next]) next++;
      if (next < history_cell[queue].size()) begin
        repeat (next) begin
          void'(history[queue].pop_front());
          void'(history_cell[queue].pop_front());
        end
      end
    end
    if (queue_class(queue) == CLASS_ASK && kind == KIND_REQUEST) begin
      answer_t answer;
      answer.queue = queue;
      answer.amount = amount;
      answer.due = now + $urandom_range(answer_delay_max);
      answers[link].push_back(answer);
      pending_far[queue]++;
    end
  endfunction

  // outstanding count of each queue as the far ends hold it, changed by the cells that they number
  // and by the engine's cells that they apply
  function automatic void far_count(cell_t cell_value);
    int queue;
    queue = cell_queue(cell_value);
    if (cell_kind(cell_value) == KIND_REQUEST) far_out[queue] = far_out[queue] + cell_amount(cell_value);
    else if (cell_kind(cell_value) == KIND_GRANT) far_out[queue] = far_out[queue] - cell_amount(cell_value);
  endfunction

  // a resync of the engine at the far end
  function automatic void engine_resync(int link, resync_event_t item);
    int queue;
    amount_t outstanding;
    bit found;
    queue = cell_queue(item.cell_value);
    outstanding = cell_amount(item.cell_value);

    // both ends have applied every cell of the other, so the count must be the far end's own
    if (item.applies) begin
      if (!far_diverged[queue] && outstanding != far_out[queue]) begin
        error_at($sformatf("link %0d: resync of queue %0d applied at the far end carries %0d, the far end holds %0d", link, queue, outstanding, far_out[queue]));
      end
      if (return_pending.exists(queue)) begin
        if (outstanding != bank.outstanding[queue] && return_miss == "") return_miss = $sformatf("link %0d: return resync of queue %0d carries %0d, the engine holds %0d", link, queue, outstanding, bank.outstanding[queue]);
        return_pending.delete(queue);
      end
      far_out[queue] = outstanding;
      far_diverged[queue] = 0;
      resyncs_applied++;
    end
    if (!item.in_place) return;
    if (queue_class(queue) == CLASS_GIVE && queue_link(queue) == link) begin
      found = 0;
      for (int i = 0; i < history[queue].size(); i++) begin
        if (i > 0 && history_cell[queue][i]) break;
        if (history[queue][i] == outstanding) found = 1;
      end
      if (!found) error_at($sformatf("link %0d: resync of queue %0d carries %0d, expected %0d", link, queue, outstanding, history[queue][0]));
      resyncs_checked++;
      return;
    end
    if (pending_far[queue] != 0 || now - activity[queue] < QUIET_CYCLES) return;
    if (queue_class(queue) == CLASS_SERVE) begin
      if (outstanding != amount_t'(serve_requested[queue] - serve_granted[queue])) begin
        error_at($sformatf("link %0d: resync of quiet serve queue %0d carries %0d, expected %0d", link, queue, outstanding,
                           amount_t'(serve_requested[queue] - serve_granted[queue])));
      end
    end else if (outstanding != bank.outstanding[queue]) begin
      error_at($sformatf("link %0d: resync of quiet queue %0d carries %0d, expected %0d", link, queue, outstanding, bank.outstanding[queue]));
    end
    resyncs_checked++;
  endfunction

  // a resync at the engine's TX pin
  function automatic void resync_at_pin(int link, cell_t cell_value);
    int queue;
    queue = cell_queue(cell_value);
    if (touched_first[queue] == 0) error_at($sformatf("link %0d: resync of queue %0d, which no live update has written since the reset", link, queue));
    if (link != int'(bank.link[queue]) && link != queue_link(queue) && link != 0) begin
      error_at($sformatf("link %0d: resync of queue %0d, whose link is %0d", link, queue, bank.link[queue]));
    end
    if (last_resync_at[queue] != 0 && now - last_resync_at[queue] < RESYNC_SPACING) begin
      error_at($sformatf("queue %0d resynced twice within %0d cycles", queue, now - last_resync_at[queue]));
    end
    last_resync_at[queue] = now;
    resyncs_sent[link]++;
    if (turn_watch[link]) turn_queues[link].push_back(queue);
    if (link == void_link && now >= void_from && now <= void_to) begin
      error_at($sformatf("link %0d: resync of queue %0d sent while the link accepts a grant every %0d cycles", link, queue, VOID_SPACING));
    end
    if (resync_audit) begin
      if (resync_seen_round[queue]) error_at($sformatf("queue %0d resynced twice in one round", queue));
      resync_seen_round[queue] = 1;
      resyncs_in_round++;
    end
  endfunction

  // a far-end cell acknowledged by the engine
  function automatic void far_cell_retired(int link, retire_t item);
    int queue;
    logic [2:0] kind;
    queue = cell_queue(item.cell_value);
    kind = cell_kind(item.cell_value);
    touch(queue, 1);
    if (copy_at[link][item.seq].size() > 0) begin
      accepted_at[queue_bank(queue)].push_back(copy_at[link][item.seq][0]);
      copy_at[link][item.seq].delete();
    end
    if (kind == KIND_REQUEST) begin
      serve_requested[queue] += int'(cell_amount(item.cell_value));
      pending_far[queue]--;
      activity[queue] = now;
      return;
    end
    foreach (grant_records[link][i]) begin
      if (grant_records[link][i].seq == item.seq && !grant_records[link][i].acked) begin
        grant_records[link][i].acked = 1;
        return;
      end
    end
  endfunction

  // a grant word on qm_gnt
  function automatic void grant_word(logic [47:0] word);
    int link;
    int queue;
    amount_t amount;
    amount_t balance;
    amount_t expected_balance;
    int pick;
    link = int'(word[45:42]);
    queue = int'(word[41:29]);
    amount = word[28:15];
    balance = word[14:1];
    gnt_words++;
    if (gnt_watch) gnt_order.push_back(word);
    if (queue == probe_queue) probe_gnt_at = now;
    activity[queue] = now;
    if (word[47:46] != 2'b01) error_at($sformatf("qm_gnt word %h has type %0d", word, word[47:46]));
    if (word[0]) error_at($sformatf("qm_gnt word %h flags a parity error", word));
    expected_balance = bank.credit[queue] + amount;
    if (balance != expected_balance) begin
      error_at($sformatf("qm_gnt queue %0d link %0d amount %0d: balance %0d, expected %0d", queue, link, amount, balance, expected_balance));
    end
    void'(bank.rx_grant(queue, amount));
    bank.credit[queue] = balance;
    // A grant held in the engine at a core reset may never be reported, so a record from before a
    // reset is matched only after every later record of the same queue and amount.
    pick = -1;
    foreach (grant_records[link][i]) begin
      if (grant_records[link][i].queue == queue && grant_records[link][i].amount == amount && grant_records[link][i].delivered
          && grant_records[link][i].match_count == 0 && !grant_records[link][i].uncertain) begin
        pick = i;
        break;
      end
    end
    if (pick < 0) begin
      foreach (grant_records[link][i]) begin
        if (grant_records[link][i].queue == queue && grant_records[link][i].amount == amount && grant_records[link][i].delivered
            && grant_records[link][i].match_count == 0) begin
          pick = i;
          break;
        end
      end
    end
    if (pick < 0) begin
      foreach (grant_records[link][i]) begin
        if (grant_records[link][i].queue == queue && grant_records[link][i].amount == amount && grant_records[link][i].uncertain
            && grant_records[link][i].match_count == 1) begin
          pick = i;
          break;
        end
      end
    end
    if (pick < 0) begin
      error_at($sformatf("qm_gnt queue %0d link %0d amount %0d matches no grant sent by the far end", queue, link, amount));
      return;
    end
    grant_records[link][pick].match_count++;
    if (grant_records[link][pick].match_count == 1) pending_far[queue]--;
    grants_matched++;
  endfunction

  // drop records of grants that are done
  function automatic void prune_grants(int link);
    int i;
    i = 0;
    while (i < grant_records[link].size()) begin
      if (grant_records[link][i].acked && grant_records[link][i].match_count > 0 && !grant_records[link][i].uncertain) grant_records[link].delete(i);
      else i++;
    end
  endfunction

  // far-end traffic of one link
  function automatic void far_traffic(int link);
    if (far_down[link]) return;
    while (answers[link].size() > 0 && answers[link][0].due <= now && answer_enable) begin
      answer_t answer;
      amount_t first;
      answer = answers[link].pop_front();
      if (answer.amount > 1 && $urandom_range(3) == 0) begin
        first = amount_t'($urandom_range(int'(answer.amount) - 1, 1));
        far[link].push_data(KIND_GRANT, answer.queue, first);
        far[link].push_data(KIND_GRANT, answer.queue, answer.amount - first);
        pending_far[answer.queue]++;
      end else begin
        far[link].push_data(KIND_GRANT, answer.queue, answer.amount);
      end
    end
    if (far[link].new_cells.size() < 4 && flood) begin
      int queue;
      queue = make_queue(FLOOD_INDEX + $urandom_range(FLOOD_INDICES - 1), link, CLASS_SERVE, flood_bank_turn[link]);
      flood_bank_turn[link] = (flood_bank_turn[link] + 1) % BANKS;
      far[link].push_data(KIND_REQUEST, queue, amount_t'($urandom_range(12, 1)));
      pending_far[queue]++;
      activity[queue] = now;
    end else if (far[link].new_cells.size() < 4) begin
      if (saturate || (request_per_mille > 0 && int'($urandom_range(999)) < request_per_mille)) begin
        int queue;
        queue = make_queue($urandom_range(7), link, CLASS_SERVE, $urandom_range(BANKS - 1));
        far[link].push_data(KIND_REQUEST, queue, amount_t'($urandom_range(16, 1)));
        pending_far[queue]++;
        activity[queue] = now;
      end
    end
  endfunction

  // pick the next far-end cell of a link, rotating over control, replay and new cells
  function automatic bit far_pop(int link, output cell_t cell_value, output bit fresh);
    fresh = 0;
    for (int k = 0; k < 3; k++) begin
      int which;
      which = (class_turn[link] + k) % 3;
      if (which == 0 && far[link].has_control(now)) begin
        void'(far[link].pop_control(now, cell_value));
        class_turn[link] = 1;
        return 1;
      end
      if (which == 1 && far[link].has_replay(now)) begin
        if (far[link].pop_replay(now, cell_value)) begin
          class_turn[link] = 2;
          return 1;
        end
      end
      if (which == 2 && far[link].has_new()) begin
        void'(far[link].pop_new(now, cell_value, fresh));
        class_turn[link] = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit far_ready(int link);
    if (far_down[link] || send_hold[link]) return 0;
    return far[link].has_control(now) || far[link].has_replay(now) || far[link].has_new();
  endfunction

  // a cell the far end put on the RX pins
  function automatic void far_cell_sent(int link, cell_t cell_value);
    logic [2:0] kind;
    seq_t s;
    kind = cell_kind(cell_value);
    s = cell_seq(cell_value);
    far[link].on_pins(cell_value, now);
    if (kind == KIND_GRANT && cell_queue(cell_value) == probe_queue && probe_pin_at == 0) probe_pin_at = now;
    if (kind == KIND_REQUEST || kind == KIND_GRANT) touch(cell_queue(cell_value), 0);

    // cells made up by the test, and resyncs, can change the engine's count without the far end's
    if (kind == KIND_RESYNC) far_diverged[cell_queue(cell_value)] = 1;
    if ((kind == KIND_REQUEST || kind == KIND_GRANT) && !(far[link].in_window(s) && far[link].sent_cell[s] == cell_value)) far_diverged[cell_queue(cell_value)] = 1;
    if (kind == KIND_GRANT) begin
      foreach (grant_records[link][i]) begin
        if (grant_records[link][i].seq == s && !grant_records[link][i].acked) grant_records[link][i].delivered = 1;
      end
    end
    if (kind == KIND_REQUEST && far[link].deliveries[s] == 1) serve_delivered[cell_queue(cell_value)] += int'(cell_amount(cell_value));
    if (kind == KIND_REQUEST && link == return_link && hold_asked.exists(cell_queue(cell_value)) && hold_asked_at[cell_queue(cell_value)] == 0) hold_asked_at[cell_queue(cell_value)] = now;
    if (kind == KIND_REQUEST && far[link].deliveries[s] == 1 && link == return_link && steady_index(cell_queue(cell_value)) >= 0) begin
      steady_asked[steady_index(cell_queue(cell_value))] += longint'(cell_amount(cell_value));
      steady_requests++;
      steady_sent_at.push_back(now);
    end
  endfunction

  // a queue that the far end requests at a fixed rate after a mid-run return, else -1
  function automatic int steady_index(int queue);
    if (!steady_on || queue_link(queue) != return_link || queue_class(queue) != CLASS_SERVE || queue_bank(queue) != steady_bank) return -1;
    if ((queue >> 8) >= 8) return -1;
    return queue >> 8;
  endfunction

  // far-end events after a received cell
  function automatic void far_events(int link);
    while (far[link].delivered.size() > 0) begin
      delivery_t item;
      item = far[link].delivered.pop_front();
      if (!item.repeated) begin
        far_count(item.cell_value);
        engine_cell(link, item);
      end
    end
    while (far[link].resyncs.size() > 0) engine_resync(link, far[link].resyncs.pop_front());
    while (far[link].retired.size() > 0) far_cell_retired(link, far[link].retired.pop_front());
  endfunction

  // core clock step
  always @(posedge core_clk) begin : core_step
    bit pin_low;
    bit grant_blocked;
    now = now + 1;
    pin_low = !core_rst_n;

    // reset sequence at the pins
    if (pin_low) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) core_was_reset = 1;
      if (core_low_edges >= 8) core_reset_acted = 1;
    end else begin
      if (core_low_edges > 0) core_release_step = now;
      core_low_edges = 0;
      core_high_edges++;
    end
    if (!core_was_reset) begin
      for (int g = 0; g < GROUPS; g++) begin
        rx_valid[g] <= 0;
        tx_credit[g] <= '0;
        ready_before[g] = 0;
      end
      qm_upd_valid <= 0;
      qm_gnt_ready <= 1;
      disable core_step;
    end
    grant_blocked = core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 3);
    if (grant_blocked) begin
      if (qm_upd_ready) error_at("qm_upd_ready high while the core domain is in reset");
      for (int g = 0; g < GROUPS; g++) begin
        if (group_ready[g]) error_at($sformatf("lg%0d_ready high while the core domain is in reset", g));
        if (rx_credit[g] != 0) error_at($sformatf("lg%0d_rx_credit %b while the core domain is in reset", g, rx_credit[g]));
      end
    end
    if (core_was_reset && core_low_edges == 0) begin
      if (qm_upd_ready && !upd_ready_seen) begin
        upd_ready_seen = 1;
        if (now - core_release_step < CLEAR_CYCLES) error_at($sformatf("qm_upd_ready rose %0d cycles after the core reset, before the banks' clear", now - core_release_step));
      end
      if (!upd_ready_seen && now - core_release_step > CLEAR_CYCLES + 33) error_at("qm_upd_ready did not rise within 2,080 cycles of the core reset");
      for (int g = 0; g < GROUPS; g++) begin
        if (group_ready[g]) group_ready_seen[g] = 1;
        if (!group_ready_seen[g] && now - core_release_step > READY_CYCLES + 1) error_at($sformatf("lg%0d_ready did not rise within 16 cycles of the core reset", g));
      end
    end
    if (core_low_edges > 0) begin
      upd_ready_seen = 0;
      for (int g = 0; g < GROUPS; g++) group_ready_seen[g] = 0;
    end

    // ready changes at the framer
    for (int g = 0; g < GROUPS; g++) begin
      if (group_ready[g] && !ready_before[g]) begin
        for (int l = 0; l < 4; l++) begin
          int link;
          link = g * 4 + l;
          tx_return_due[link].delete();
          repeat (FRAMER_DEPTH) tx_return_due[link].push_back(now);
          tx_credit_held[link] = 0;
          rx_credit_count[link] = 0;
          rx_credit_initial[link] = 0;
          rx_credit_flight[link] = 0;
          rx_credit_due[link].delete();
          rx_taken_at[link].delete();
        end
        rx_wire[g].delete();
      end
      if (!group_ready[g] && ready_before[g]) begin
        for (int l = 0; l < 4; l++) begin
          int link;
          link = g * 4 + l;
          tx_return_due[link].delete();
          tx_credit_held[link] = 0;
          rx_credit_count[link] = 0;
          rx_credit_flight[link] = 0;
          rx_credit_due[link].delete();
          rx_taken_at[link].delete();
        end
        rx_wire[g].delete();
      end
      if (!group_ready[g] && rx_credit[g] != 0) error_at($sformatf("lg%0d_rx_credit %b while lg%0d_ready is low", g, rx_credit[g], g));
    end

    // cells from the engine
    for (int g = 0; g < GROUPS; g++) begin
      if (tx_valid[g]) begin
        cell_t cell_value;
        int link;
        logic [2:0] kind;
        bit fresh;
        cell_value = tx_data[g];
        link = g * 4 + int'(cell_link(cell_value));
        kind = cell_kind(cell_value);
        tx_cells[g]++;
        tx_cells_link[link]++;
        if (!group_ready[g] || !ready_before[g]) error_at($sformatf("lg%0d_tx_valid while lg%0d_ready is low", g, g));
        if (tx_credit_held[link] <= 0) error_at($sformatf("link %0d: cell sent without a TX credit", link));
        else tx_credit_held[link]--;
        tx_return_due[link].push_back(now + 1 + (credits_at_once ? 0 : 2 * wire_cycles) + $urandom_range(credit_delay_max));
        fresh = far[link].started && cell_seq(cell_value) == far[link].pin_next;
        far[link].observe(cell_value, now, core_epoch);
        if (kind == KIND_RESYNC) resync_at_pin(link, cell_value);
        if (far_down[link]) begin
          if (kind != KIND_INIT || cell_flag(cell_value)) error_at($sformatf("link %0d: cell of kind %0d sent while the far end has never answered", link, kind));
          else init_sent_at[link].push_back(now);
        end
        if (kind == KIND_ACK || kind == KIND_NACK || kind == KIND_INIT) begin
          last_control[g] = int'(cell_link(cell_value));
          control_order[g].push_back(last_control[g]);
        end
        if (kind == KIND_NACK && cell_flag(cell_value)) begin
          busy_nacks_seen++;
          busy_nacks_link[link]++;
          if (copy_at[link][cell_seq(cell_value)].size() > 0) void'(copy_at[link][cell_seq(cell_value)].pop_front());
        end
        if ((kind == KIND_REQUEST || kind == KIND_GRANT) && !fresh) tx_replays_seen[link]++;
        else if (kind == KIND_REQUEST || kind == KIND_GRANT) new_cell_at[link] = now;
        if (watch_armed[link] && (kind == KIND_REQUEST || kind == KIND_GRANT) && cell_seq(cell_value) == watch_seq[link]) watch_tx[link].push_back(now);
        if (watch_armed[link] && kind == KIND_ACK) ack_bases[link].push_back(cell_seq(cell_value));
        if (trace_link == link) $display("trace %0d link %0d from engine %h", now, link, cell_value);
        if ((kind == KIND_REQUEST || kind == KIND_GRANT) && fresh && link == return_link) begin
          return_sent_at[int'(cell_seq(cell_value))] = now;
          if (kind == KIND_REQUEST && return_pending.exists(cell_queue(cell_value)) && !repair_left_at.exists(cell_queue(cell_value))) repair_left_at[cell_queue(cell_value)] = now;
          if (kind == KIND_GRANT && cell_queue(cell_value) == hold_owed_queue && owed_left_at == 0) owed_left_at = now;
          if (kind == KIND_REQUEST && held_queue.exists(cell_queue(cell_value)) && held_left_at == 0) held_left_at = now;
        end
        if ((kind == KIND_REQUEST || kind == KIND_GRANT) && drop_seq[link].exists(int'(cell_seq(cell_value)))) continue;
        if (kind == KIND_REQUEST && repair_dropped[link] && int'(cell_seq(cell_value)) == repair_dropped_seq[link]) repair_replays[link]++;
        if (kind == KIND_REQUEST && drop_repair[link] && fresh && return_pending.exists(cell_queue(cell_value))) begin
          drop_repair[link] = 0;
          repair_dropped[link] = 1;
          repair_dropped_seq[link] = int'(cell_seq(cell_value));
          continue;
        end
        if (kind == KIND_INIT && !cell_flag(cell_value)) begin
          if (init_dropped_at[link] != 0) begin
            if (now - init_dropped_at[link] < timeout_setting || now - init_dropped_at[link] > timeout_setting + 32) begin
              error_at($sformatf("link %0d: link-init request repeated %0d cycles after the lost one, TIMEOUT %0d", link, now - init_dropped_at[link], timeout_setting));
            end
            init_dropped_at[link] = 0;
          end
          if (drop_init[link]) begin
            drop_init[link] = 0;
            init_dropped_at[link] = now;
            continue;
          end
        end
        if (loss_to_engine[link] > 0 && int'($urandom_range(999)) < loss_to_engine[link]) continue;
        begin
          transit_t item;
          item.cell_value = cell_value;
          item.epoch = core_epoch;
          item.due = now + wire_cycles + $urandom_range(delay_max);
          if (item.due < transit_last_due[g]) item.due = transit_last_due[g];
          transit_last_due[g] = item.due;
          transit[g].push_back(item);
        end
      end
    end

    // RX credits from the engine
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < 4; l++) begin
        int link;
        link = g * 4 + l;
        if (!rx_credit[g][l] || !group_ready[g]) continue;
        rx_credit_count[link]++;
        if (wire_cycles > 0) begin
          rx_credit_flight[link]++;
          rx_credit_due[link].push_back(now + wire_cycles);
        end
        if (rx_taken_at[link].size() > 0) begin
          longint taken;
          taken = rx_taken_at[link].pop_front();
          if (now - taken > RX_CREDIT_CYCLES) error_at($sformatf("link %0d: RX credit returned %0d cycles after its cell", link, now - taken - 1));
        end else begin
          rx_credit_initial[link]++;
        end
        if (rx_credit_count[link] > RX_CREDITS || rx_credit_initial[link] > RX_CREDITS) begin
          error_at($sformatf("link %0d: engine returned more RX credits than its depth of %0d", link, RX_CREDITS));
        end
      end
    end

    // cells reaching the far ends
    for (int g = 0; g < GROUPS; g++) begin
      while (transit[g].size() > 0 && transit[g][0].due <= now) begin
        transit_t item;
        int link;
        longint ignored;
        item = transit[g].pop_front();
        link = g * 4 + int'(cell_link(item.cell_value));
        if (far_down[link]) continue;
        ignored = far[link].busy_ignored;
        far[link].receive(item.cell_value, now, item.epoch);
        if (copy_watch && far[link].busy_ignored != ignored) ignored_at[queue_bank(cell_queue(far[link].sent_cell[far[link].ignored_seq]))].push_back(now);
        far_events(link);
      end
    end

    // queue-manager update handshake
    if (qm_upd_valid && qm_upd_ready) begin
      update_taken(qm_upd_data, (core_low_edges > 0) ? core_epoch - 1 : core_epoch);
      upd_offered = 0;
    end

    // grant words
    if (qm_gnt_valid && gnt_was_stalled && core_low_edges == 0 && qm_gnt_data != gnt_held) begin
      error_at($sformatf("qm_gnt_data changed from %h to %h while waiting for ready", gnt_held, qm_gnt_data));
    end
    if (!qm_gnt_valid && gnt_was_stalled && core_low_edges == 0 && !core_was_reset_recent()) error_at("qm_gnt_valid withdrawn before it was taken");
    gnt_was_stalled = qm_gnt_valid && !qm_gnt_ready;
    gnt_held = qm_gnt_data;
    if (qm_gnt_valid && qm_gnt_ready && core_reset_acted) grant_word(qm_gnt_data);

    // far-end timers and traffic
    for (int link = 0; link < LINKS; link++) begin
      far[link].tick(now);
      far_traffic(link);
      prune_grants(link);
    end

    // RX credits on their way to the far ends
    for (int link = 0; link < LINKS; link++) begin
      while (rx_credit_due[link].size() > 0 && rx_credit_due[link][0] <= now) begin
        void'(rx_credit_due[link].pop_front());
        rx_credit_flight[link]--;
      end
    end

    // cells to the engine
    for (int g = 0; g < GROUPS; g++) begin
      bit sent;
      sent = 0;
      if (group_ready[g] && !rx_pause[g]) begin
        for (int k = 0; k < 4 && !sent; k++) begin
          int link;
          link = g * 4 + (link_turn[g] + k) % 4;
          for (int attempt = 0; attempt < 4 && !sent; attempt++) begin
            cell_t cell_value;
            bit fresh;
            if (rx_credit_count[link] - rx_credit_flight[link] <= 0 || !far_ready(link)) break;
            if (!far_pop(link, cell_value, fresh)) break;
            if (fresh) far_count(cell_value);
            if (fresh) copy_at[link][cell_seq(cell_value)].delete();
            if (fresh && copy_watch) generated_at[queue_bank(cell_queue(cell_value))].push_back(now);
            if (fresh && cell_kind(cell_value) == KIND_GRANT) begin
              grant_record_t record;
              record.seq = cell_seq(cell_value);
              record.queue = cell_queue(cell_value);
              record.amount = cell_amount(cell_value);
              record.delivered = 0;
              record.acked = 0;
              record.match_count = 0;
              record.uncertain = 0;
              grant_records[link].push_back(record);
            end
            if (loss_from_engine[link] > 0 && int'($urandom_range(999)) < loss_from_engine[link]) continue;
            if (fresh && lose_fresh[link]) begin
              lose_fresh[link] = 0;
              continue;
            end
            begin
              rx_wire_t item;
              item.cell_value = cell_value;
              item.due = now + wire_cycles;
              item.link = link;
              rx_wire[g].push_back(item);
            end
            rx_credit_count[link]--;
            link_turn[g] = (link - g * 4 + 1) % 4;
            sent = 1;
          end
        end
      end
      if (rx_wire[g].size() > 0 && rx_wire[g][0].due <= now) begin
        rx_wire_t item;
        item = rx_wire[g].pop_front();
        rx_valid[g] <= 1;
        rx_data[g] <= item.cell_value;
        rx_taken_at[item.link].push_back(now);
        rx_cells[g]++;
        if (copy_watch && (cell_kind(item.cell_value) == KIND_REQUEST || cell_kind(item.cell_value) == KIND_GRANT)) copy_at[item.link][cell_seq(item.cell_value)].push_back(now);
        far_cell_sent(item.link, item.cell_value);
        if (trace_link == item.link) $display("trace %0d link %0d to engine %h", now, item.link, item.cell_value);
        if (watch_armed[item.link] && cell_kind(item.cell_value) == KIND_NACK) watch_nack[item.link].push_back(now);
      end else begin
        rx_valid[g] <= 0;
        rx_data[g] <= '0;
      end
    end

    // TX credit returns
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] bits;
      bits = '0;
      for (int l = 0; l < 4; l++) begin
        int link;
        link = g * 4 + l;
        if (group_ready[g] && (!credit_hold[link] || credit_passes[link] > 0) && tx_return_due[link].size() > 0 && tx_return_due[link][0] <= now) begin
          void'(tx_return_due[link].pop_front());
          if (credit_hold[link]) credit_passes[link]--;
          tx_credit_held[link]++;
          bits[l] = 1;
        end
      end
      tx_credit[g] <= bits;
    end

    // queue-manager update offer
    if (!upd_offered && upd_mode != 0) begin
      if (upd_script.size() > 0 || upd_gap_per_mille == 0 || int'($urandom_range(999)) >= upd_gap_per_mille) begin
        upd_current = pick_update();
        upd_offered = 1;
      end
    end else if (!upd_offered && upd_script.size() > 0) begin
      upd_current = upd_script.pop_front();
      upd_offered = 1;
    end
    qm_upd_valid <= upd_offered;
    qm_upd_data <= upd_offered ? upd_current : '0;

    // grant ready
    case (gnt_ready_mode)
      0: qm_gnt_ready <= 1;
      1: qm_gnt_ready <= int'($urandom_range(999)) >= gnt_ready_per_mille;
      default: qm_gnt_ready <= 0;
    endcase

    for (int g = 0; g < GROUPS; g++) ready_before[g] = group_ready[g];

    if (now == timeout_raise_at) begin
      for (int link = 0; link < LINKS; link++) far[link].engine_timeout = timeout_setting;
    end

    if (now > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles in phase %s", test_name, now, phase);
      $finish;
    end
  end

  function automatic bit core_was_reset_recent();
    return core_was_reset && core_high_edges < 8;
  endfunction

  // register port
  always @(posedge reg_clk) begin : reg_step
    bit start;
    reg_edges++;
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges >= 4) reg_was_reset = 1;
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end
    if (reg_was_reset) begin
      if ((reg_low_edges >= 4 || (reg_high_edges >= 1 && reg_high_edges <= 3)) && reg_ack) begin
        mismatch($sformatf("reg_ack while the register domain is in reset (cycle %0d)", now));
      end
      if (reg_low_edges == 0 && reg_ack && reg_ack_before) mismatch($sformatf("reg_ack high for two cycles (cycle %0d)", now));
      if (reg_low_edges == 0 && reg_ack && !reg_busy) mismatch($sformatf("reg_ack with no access outstanding (cycle %0d)", now));
    end
    reg_ack_before = reg_ack;
    if (reg_was_reset && reg_low_edges == 0 && reg_ack) reg_acks++;
    if (core_low_edges > 0) reg_core_reset_seen = 1;

    start = 0;
    if (reg_busy) begin
      if (!reg_rst_n) begin
        reg_req <= 0;
        reg_busy = 0;
        reg_aborted[reg_current.tag] = 1;
        reg_done[reg_current.tag] = 1;
      end else if (reg_ack) begin
        reg_ack_time = $realtime;
        reg_result[reg_current.tag] = reg_rdata;
        reg_aborted[reg_current.tag] = 0;
        reg_done[reg_current.tag] = 1;
        reg_busy = 0;
        reg_req <= 0;
        start = reg_back_to_back;
      end else begin
        reg_wait_cycles++;
        if (reg_wait_cycles > REG_ACK_CYCLES + reg_allowance && !reg_core_reset_seen) begin
          mismatch($sformatf("register access to %h not acknowledged within %0d reg_clk cycles (cycle %0d)", reg_current.addr, REG_ACK_CYCLES, now));
          reg_core_reset_seen = 1;
        end
        if (reg_wait_cycles == 4000) mismatch($sformatf("register access to %h never acknowledged (cycle %0d)", reg_current.addr, now));
      end
    end else if (!reg_req) begin
      start = 1;
    end
    if (start && reg_commands.size() > 0 && reg_rst_n && reg_was_reset) begin
      reg_current = reg_commands.pop_front();
      reg_req <= 1;
      reg_we <= reg_current.write;
      reg_addr <= reg_current.addr;
      reg_wdata <= reg_current.data;
      reg_busy = 1;
      reg_wait_cycles = 0;
      reg_allowance = reg_high_edges < 8 ? 8 : 0;
      reg_core_reset_seen = core_low_edges > 0 || (core_was_reset && core_high_edges < 16);
    end
  end

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] result, output bit aborted);
    reg_command_t command;
    int tag;
    tag = reg_next_tag++;
    if (write && addr == TIMEOUT) lower_timeout(int'(data[15:0]));
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.tag = tag;
    reg_done[tag] = 0;
    reg_commands.push_back(command);
    while (!reg_done[tag]) @(posedge reg_clk);
    result = reg_result.exists(tag) ? reg_result[tag] : '0;
    aborted = reg_aborted[tag];
    reg_done.delete(tag);
    reg_aborted.delete(tag);
    if (reg_result.exists(tag)) reg_result.delete(tag);
    if (!write && !aborted && addr >= COUNTERS && addr < COUNTERS + COUNTER_COUNT) counter_total[addr - COUNTERS] += longint'(result);
  endtask

  // a new TIMEOUT applies a few cycles after its write, so the smaller of the two values holds meanwhile
  function automatic void lower_timeout(int value);
    for (int link = 0; link < LINKS; link++) begin
      if (value < far[link].engine_timeout) far[link].engine_timeout = value;
    end
    timeout_setting = value;
    timeout_raise_at = now + 2000;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] result;
    bit aborted;
    reg_access(1, addr, data, result, aborted);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(0, addr, '0, data, aborted);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) mismatch($sformatf("register %h (%s) reads %h, expected %h (cycle %0d)", addr, what, data, value, now));
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int i = 0; i < COUNTER_COUNT; i++) reg_read(COUNTERS + 12'(i), data);
  endtask

  // sweep status polling
  task automatic sweep_poller();
    logic [31:0] status;
    realtime started;
    longint started_step;
    realtime finished;
    realtime last_before;
    longint last_before_step;
    bit running;
    last_before = $realtime;
    last_before_step = now;
    while (poll_sweep) begin
      started = $realtime;
      started_step = now;
      reg_read(SWEEP_STATUS, status);
      finished = $realtime;
      running = status[0];
      if (running && !sweep_running) begin
        sweep_start_low = last_before;
        sweep_start_low_step = last_before_step;
        sweep_start_step = now;
        rounds_started++;
        if (int'(status[6:1]) != (sweep_round + 1) % ROUNDS) mismatch($sformatf("SWEEP_STATUS round %0d after round %0d", status[6:1], sweep_round));
      end
      if (running && sweep_running && int'(status[6:1]) != sweep_round) begin
        sweep_end_high = finished;
        round_duration = sweep_end_high - sweep_start_low;
        rounds_ended++;
        rounds_started++;
        sweep_start_low = last_before;
        sweep_start_low_step = last_before_step;
        sweep_start_step = now;
      end
      if (!running && sweep_running) begin
        sweep_end_high = finished;
        round_duration = sweep_end_high - sweep_start_low;
        rounds_ended++;
      end
      sweep_running = running;
      sweep_round = int'(status[6:1]);
      last_before = started;
      last_before_step = started_step;
      repeat (4) @(posedge reg_clk);
    end
  endtask

  // reset pins, changed between clock edges
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_fall();
    core_release(cycles);
  endtask

  function automatic void core_fall();
    core_rst_n = 0;
    core_fall_time = $realtime;
    core_epoch++;
    for (int link = 0; link < LINKS; link++) begin
      foreach (grant_records[link][i]) grant_records[link][i].uncertain = 1;
    end
  endfunction

  task automatic core_release(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1;
    @(posedge core_clk);
    #0.01;
    lower_timeout(2048);
    bank.clear();
    for (int q = 0; q < QUEUES; q++) begin
      touched_first[q] = 0;
      touched_surely[q] = 0;
      far_diverged[q] = 1;
      role_changed_at[q].delete();
    end
    foreach (history[q]) begin
      history[q].delete();
      history_cell[q].delete();
      history[q].push_back('0);
      history_cell[q].push_back(1);
    end
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    longint limit;
    limit = now + 3000;
    while (!qm_upd_ready && now < limit) @(posedge core_clk);
    if (!qm_upd_ready) mismatch($sformatf("qm_upd_ready never rose (cycle %0d)", now));
  endtask

  // stop new traffic and wait until every cell is delivered and every grant reported
  function automatic int outstanding_work();
    int count;
    count = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (!far[link].idle() || far[link].received_count != 0 || far[link].replays_waiting() != 0) count++;
      if (answers[link].size() != 0) count++;
      foreach (grant_records[link][i]) if (!grant_records[link][i].uncertain && (!grant_records[link][i].acked || grant_records[link][i].match_count == 0)) count++;
      for (int b = 0; b < BANKS && !far_down[link]; b++) begin
        foreach (expected_cells[link * BANKS + b][i]) if (expected_cells[link * BANKS + b][i].epoch == core_epoch) count++;
      end
    end
    for (int g = 0; g < GROUPS; g++) count += transit[g].size();
    if (upd_offered || upd_script.size() != 0) count++;
    return count;
  endfunction

  task automatic drain(int limit);
    longint deadline;
    int quiet;
    phase = "drain";
    upd_mode = 0;
    saturate = 0;
    flood = 0;
    request_per_mille = 0;
    answer_enable = 1;
    gnt_ready_mode = 0;
    delay_max = 0;
    credit_delay_max = 0;
    for (int link = 0; link < LINKS; link++) begin
      loss_to_engine[link] = 0;
      loss_from_engine[link] = 0;
      credit_hold[link] = 0;
      far[link].hold_acks = 0;
      far[link].busy_per_mille = 0;
    end
    for (int g = 0; g < GROUPS; g++) rx_pause[g] = 0;
    deadline = now + limit;
    quiet = 0;
    while (now < deadline && quiet < 64) begin
      @(posedge core_clk);
      if (outstanding_work() == 0) quiet++;
      else quiet = 0;
    end
    flush_serve();
    deadline = now + limit;
    quiet = 0;
    while (now < deadline && quiet < 64) begin
      @(posedge core_clk);
      if (outstanding_work() == 0 && !qm_gnt_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 64) report_outstanding();
  endtask

  task automatic report_outstanding();
    for (int link = 0; link < LINKS; link++) begin
      if (!far[link].idle() || far[link].received_count != 0) begin
        mismatch($sformatf("link %0d not drained: far end window %0d (head %0d next %0d), %0d new, %0d control, received beyond %0d (expected %0d)",
                           link, far[link].in_flight(), far[link].head_seq, far[link].next_seq, far[link].new_cells.size(),
                           far[link].control.size(), far[link].received_count, far[link].expected));
      end
      foreach (grant_records[link][i]) begin
        if (!grant_records[link][i].uncertain && (!grant_records[link][i].acked || grant_records[link][i].match_count == 0)) begin
          mismatch($sformatf("link %0d: far-end grant seq %0d queue %0d amount %0d acked %0d, reported %0d times on qm_gnt",
                             link, grant_records[link][i].seq, grant_records[link][i].queue, grant_records[link][i].amount,
                             grant_records[link][i].acked, grant_records[link][i].match_count));
          break;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (expected_cells[link * BANKS + b].size() > 0 && expected_cells[link * BANKS + b][0].epoch == core_epoch) begin
          mismatch($sformatf("link %0d bank %0d: %0d expected cells never arrived, first queue %0d kind %0d amount %0d taken at cycle %0d",
                             link, b, expected_cells[link * BANKS + b].size(), expected_cells[link * BANKS + b][0].queue,
                             expected_cells[link * BANKS + b][0].kind, expected_cells[link * BANKS + b][0].amount,
                             expected_cells[link * BANKS + b][0].at));
        end
      end
    end
  endtask

  // issue every deferred grant of the serve queues, then compare the totals
  task automatic flush_serve();
    int pending;
    pending = 0;
    foreach (serve_list[i]) begin
      int queue;
      int limit;
      queue = serve_list[i];
      limit = (serve_requested[queue] < serve_credited[queue]) ? serve_requested[queue] : serve_credited[queue];
      if (serve_granted[queue] < limit) begin
        upd_script.push_back(qm_update(OP_CREDIT, queue_link(queue), queue, '0));
        pending++;
      end
    end
    if (pending > 0) begin
      longint deadline;
      deadline = now + 4000;
      while ((upd_script.size() > 0 || upd_offered) && now < deadline) @(posedge core_clk);
      wait_cycles(600);
    end
    foreach (serve_list[i]) begin
      int queue;
      int limit;
      queue = serve_list[i];
      limit = (serve_requested[queue] < serve_credited[queue]) ? serve_requested[queue] : serve_credited[queue];
      if (serve_granted[queue] != limit) begin
        mismatch($sformatf("serve queue %0d granted %0d in all, expected %0d (requested %0d, credited %0d)", queue,
                           serve_granted[queue], limit, serve_requested[queue], serve_credited[queue]));
      end
    end
  endtask

  // final checks common to every run
  task automatic finish_checks(bit expect_no_failures);
    logic [31:0] data;
    phase = "final";
    for (int link = 0; link < LINKS; link++) begin
      if (group_ready[group_of(link)] && rx_credit_count[link] != RX_CREDITS) begin
        mismatch($sformatf("link %0d: far end holds %0d RX credits after the drain, expected %0d", link, rx_credit_count[link], RX_CREDITS));
      end
    end
    if (expect_no_failures) begin
      reg_expect(LINK_FAILED, '0, "no link failed");
    end
    read_counters();
    reg_read(COUNTERS + PARITY_ERRORS, data);
    if (counter_total[PARITY_ERRORS] != 0) mismatch($sformatf("%0d parity errors counted", counter_total[PARITY_ERRORS]));
    if (expect_no_failures && counter_total[LINK_FAILURES] != 0) mismatch($sformatf("%0d link failures counted", counter_total[LINK_FAILURES]));
  endtask

  task automatic pass();
    int repeats;
    longint shortest;
    longint ignored;
    repeats = 0;
    shortest = 0;
    ignored = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (far[link].gap_repeats > 0 && (repeats == 0 || far[link].gap_repeat_shortest < shortest)) shortest = far[link].gap_repeat_shortest;
      repeats += far[link].gap_repeats;
      ignored += far[link].busy_ignored;
    end
    $display("far ends: %0d gap NACKs repeated for the same expected number, the closest %0d cycles apart, %0d busy NACKs ignored", repeats, shortest, ignored);
    if (mismatches != 0) begin
      $display("BENCH FAIL %0d mismatches in test %s", mismatches, test_name);
    end else begin
      $display("test %s: %0d cycles, %0d cells and %0d grant words checked, %0d resyncs checked, %0d applied at the far end", test_name, now,
               cells_matched, grants_matched, resyncs_checked, resyncs_applied);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // bring the engine up from both resets
  task automatic start_up();
    phase = "reset";
    core_rst_n = 0;
    reg_rst_n = 0;
    core_epoch = 1;
    wait_cycles(24);
    #(core_period * 0.4);
    core_rst_n = 1;
    #3.1;
    reg_rst_n = 1;
    wait_cycles(4);
    phase = "clear";
    wait_ready();
    phase = "run";
  endtask

  task automatic preload_serve(int amount);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 8; index++) begin
        for (int b = 0; b < BANKS; b++) upd_script.push_back(qm_update(OP_CREDIT, link, make_queue(index, link, CLASS_SERVE, b), amount_t'(amount)));
      end
    end
  endtask

  task automatic wait_script();
    longint deadline;
    deadline = now + 20000;
    while ((upd_script.size() > 0 || upd_offered) && now < deadline) @(posedge core_clk);
    if (upd_script.size() > 0 || upd_offered) mismatch($sformatf("queue-manager updates not taken (cycle %0d)", now));
  endtask

  // queue-manager helpers
  task automatic push_update(logic [1:0] op, int queue, int amount);
    upd_script.push_back(qm_update(op, queue_link(queue), queue, amount_t'(amount)));
  endtask

  function automatic bit far_quiet(int link);
    return far[link].idle() && far[link].received_count == 0 && far[link].replays_waiting() == 0 && answers[link].size() == 0;
  endfunction

  task automatic wait_link_quiet(int link, int limit);
    longint deadline;
    int quiet;
    deadline = now + limit;
    quiet = 0;
    while (now < deadline && quiet < 32) begin
      @(posedge core_clk);
      if (far_quiet(link) && far[link].engine_head == far[link].pin_next && transit[group_of(link)].size() == 0) quiet++;
      else quiet = 0;
    end
    if (quiet < 32) mismatch($sformatf("link %0d did not settle (cycle %0d, phase %s)", link, now, phase));
  endtask

  task automatic wait_all_quiet(int limit);
    longint deadline;
    int quiet;
    request_per_mille = 0;
    saturate = 0;
    flood = 0;
    deadline = now + limit;
    quiet = 0;
    while (now < deadline && quiet < 32) begin
      @(posedge core_clk);
      if (outstanding_work() == 0) quiet++;
      else quiet = 0;
    end
    if (quiet < 32) report_outstanding();
  endtask

  task automatic clear_counters();
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) counter_total[i] = 0;
  endtask

  task automatic expect_counter(int index, longint value, string what);
    logic [31:0] data;
    wait_cycles(12);
    reg_read(COUNTERS + 12'(index), data);
    if (counter_total[index] != value) mismatch($sformatf("counter %s reads %0d in all, expected %0d (cycle %0d)", what, counter_total[index], value, now));
    counter_total[index] = 0;
  endtask

  function automatic void set_far_timeouts(int cycles, int back_off);
    for (int link = 0; link < LINKS; link++) begin
      far[link].timeout = cycles;
      far[link].backoff = back_off;
    end
  endfunction

  // role of a word at a cycle, from its present role and the changes since, or -1 when it changed
  // within 200 cycles of that cycle
  function automatic int role_at(int queue, longint at);
    int later;
    later = 0;
    foreach (role_changed_at[queue][i]) begin
      if (role_changed_at[queue][i] > at - 200 && role_changed_at[queue][i] < at + 200) return -1;
      if (role_changed_at[queue][i] >= at + 200) later++;
    end
    return (later % 2 == 0) ? int'(bank.role[queue]) : 1 - int'(bank.role[queue]);
  endfunction

  // every requesting end's word written in the round or the one before is resynced, skipped or
  // voided, and no other
  task automatic round_audit(longint skipped, longint voided);
    int surely;
    int possibly;
    surely = 0;
    possibly = 0;
    for (int q = 0; q < QUEUES; q++) begin
      longint read_step;
      int role;
      read_step = 16 * bit_reverse11(q >> 2);
      role = role_at(q, sweep_start_step + read_step);
      if (role == 0) continue;
      if (role == 1 && touched_surely[q] != 0 && touched_surely[q] < sweep_start_low_step + read_step - 200) surely++;
      if (touched_first[q] != 0 && touched_first[q] < sweep_start_step + read_step + 200) possibly++;
    end
    $display("round 1: %0d resyncs sent, %0d skipped, %0d voided, %0d to %0d words written before their read", resyncs_in_round, skipped, voided, surely, possibly);
    if (resyncs_in_round + skipped + voided < surely || resyncs_in_round + skipped + voided > possibly) begin
      mismatch($sformatf("round 1 sent %0d resyncs, skipped %0d and voided %0d, but %0d to %0d words were written before the sweep read them",
                         resyncs_in_round, skipped, voided, surely, possibly));
    end
  endtask

  // sustained traffic and the throughput figures
  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    real bank_rate;
    real bank_rate_in_sweep;
    real pipeline_rate;
    real pipeline_rate_in_sweep;
    real rate;
    longint busy_drops;
    longint skipped;
    int with_bank_load;
    int with_update_port;
    int hot [$];
    if (!$value$plusargs("bank_load=%d", with_bank_load)) with_bank_load = 0;
    if (!$value$plusargs("update_port=%d", with_update_port)) with_update_port = 1;
    watchdog_cycles = with_bank_load ? 130000 : 72000;
    start_up();
    reg_write(SWEEP_INTERVAL, 32'd12000);
    poll_sweep = 1;
    fork
      sweep_poller();
    join_none

    phase = "preload";
    preload_serve(4000);
    wait_script();

    // link rates, with the far end sending busy NACKs for many cells, so that replays, control cells and new cells all wait at every TX port
    phase = "link rates";
    link_rates(3, tx_rate, rx_rate);
    wait_all_quiet(6000);

    // one bank fed alone by clears, which wait for no crossbar credit, so this measures the
    // bank's pipeline only and not the banks under load
    phase = "bank pipeline";
    answer_enable = 0;
    pipeline_rate = 1.0;
    pause_poller();
    for (int b = 0; b < BANKS; b++) begin
      bank_pipeline(b, 0.5, "between rounds", rate);
      if (rate < pipeline_rate) pipeline_rate = rate;
    end
    reg_expect(SWEEP_STATUS, 32'h0000_0000, "no round started during the bank-rate measurement between rounds");
    poll_sweep = 1;
    fork
      sweep_poller();
    join_none

    // the round
    phase = "wait for round";
    answer_enable = 1;
    resync_audit = 1;
    upd_mode = 1;
    upd_gap_per_mille = 600;
    upd_serve_per_mille = 50;
    request_per_mille = 30;
    while (rounds_started == 0 && now < 24000) @(posedge core_clk);
    if (rounds_started == 0) mismatch("no sweep round started");
    reg_write(SWEEP_INTERVAL, 32'd0);

    phase = "bank pipeline in round";
    pipeline_rate_in_sweep = 1.0;
    upd_mode = 0;
    request_per_mille = 0;
    answer_enable = 0;
    wait_all_quiet(3000);
    pause_poller();
    for (int b = 0; b < BANKS; b++) begin
      bank_pipeline(b, 0.46875, "in a round", rate);
      if (rate < pipeline_rate_in_sweep) pipeline_rate_in_sweep = rate;
    end
    reg_expect(SWEEP_STATUS, 32'h0000_0003, "round 1 running through the in-round measurement");
    poll_sweep = 1;
    fork
      sweep_poller();
    join_none

    // queues updated while the sweep reads them
    phase = "round";
    answer_enable = 1;
    upd_mode = 1;
    upd_gap_per_mille = 700;
    upd_serve_per_mille = 50;
    request_per_mille = 30;
    for (int k = 0; k < 6; k++) begin
      int word;
      word = ((k * 5 + 3) << 2) | CLASS_GIVE;
      hot.push_back(word);
    end
    hot.sort() with (bit_reverse11(item));
    foreach (hot[k]) begin
      longint read_step;
      read_step = sweep_start_step + 16 * bit_reverse11(hot[k]) - 60;
      if (read_step < now) continue;
      while (now < read_step) @(posedge core_clk);
      // each hot queue alternates with a partner in its bank, so that the sweep's read meets a slipped write
      for (int n = 0; n < 24; n++) begin
        for (int b = 0; b < BANKS; b++) begin
          int queue;
          queue = ((n % 2 == 0 ? hot[k] : hot[k] + 64) << 2) | b;
          push_update((n % 6 >= 4) ? OP_CREDIT : OP_REQUEST, queue, (n % 6 >= 4) ? 5 : n + 1);
        end
      end
    end
    while (rounds_ended == 0 && now < 54000) @(posedge core_clk);
    if (rounds_ended == 0) mismatch("the sweep round did not end");
    upd_mode = 0;
    request_per_mille = 0;
    wait_cycles(1500);
    resync_audit = 0;
    poll_sweep = 0;

    // a bank whose queue-manager updates and received cells both wait takes them in turn, so each
    // source gets one update in four cycles
    phase = "bank turns";
    for (int b = 0; b < BANKS; b++) begin
      longint taken_start;
      longint grants_start;
      real qm_share;
      real rx_share;
      wait_all_quiet(3000);
      answer_enable = 0;
      for (int n = 0; n < 48; n++) begin
        for (int link = 8; link < 12; link++) begin
          int queue;
          queue = make_queue(n % 32, link, CLASS_DIRECTED, b);
          far[link].push_data(KIND_GRANT, queue, amount_t'(1 + n % 5));
          pending_far[queue]++;
        end
      end
      upd_mode = 2;
      upd_bank = b;
      upd_gap_per_mille = 0;
      wait_cycles(64);
      taken_start = upd_taken[b];
      grants_start = gnt_words;
      wait_cycles(320);
      qm_share = real'(upd_taken[b] - taken_start) / 320.0;
      rx_share = real'(gnt_words - grants_start) / 320.0;
      upd_mode = 0;
      $display("bank %0d: %0.3f queue-manager updates and %0.3f received grants a cycle with both waiting", b, qm_share, rx_share);
      if (qm_share < 0.2 || rx_share < 0.2) mismatch($sformatf("bank %0d took %0.3f queue-manager updates and %0.3f received cells a cycle with both waiting, expected 0.25 each", b, qm_share, rx_share));
    end

    drain(6000);
    finish_checks(1);
    // the far end sends no resync in this run, so resyncs_dropped counts only those the engine voided
    round_audit(counter_total[RESYNCS_SKIPPED], counter_total[RESYNCS_DROPPED]);
    if (counter_total[SWEEP_ROUNDS] != 1) mismatch($sformatf("sweep_rounds counted %0d rounds, expected 1", counter_total[SWEEP_ROUNDS]));
    busy_drops = counter_total[RX_BUSY_DROPS];
    skipped = counter_total[RESYNCS_SKIPPED];

    // The four-bank load runs only with +bank_load=1, because its rates are figures of the top's
    // four banks and the partition's sign-off runs workload without it.
    if (with_bank_load) begin
      bank_load(with_update_port != 0, bank_rate, bank_rate_in_sweep);
      drain(8000);
      finish_checks(1);
      $display("bank load: %0d busy drops and %0d resyncs skipped", counter_total[RX_BUSY_DROPS] - busy_drops, counter_total[RESYNCS_SKIPPED] - skipped);
    end
    $display("FIGURE tx_cell_rate %0.4f", tx_rate);
    $display("FIGURE rx_cell_rate %0.4f", rx_rate);
    if (with_bank_load) begin
      $display("FIGURE bank_update_rate %0.5f", bank_rate);
      $display("FIGURE bank_update_rate_in_sweep %0.5f", bank_rate_in_sweep);
    end
    $display("FIGURE bank_pipeline_rate %0.5f", pipeline_rate);
    $display("FIGURE bank_pipeline_rate_in_sweep %0.5f", pipeline_rate_in_sweep);
    $display("FIGURE sweep_cycles %0d", longint'(round_duration / core_period + 0.999));
    $display("FIGURE rx_busy_drops %0d", busy_drops);
    $display("FIGURE resyncs_skipped %0d", skipped);

    // The bank rates are checked after every other check and figure, because the first mismatch
    // stops the simulation and the log must still hold the drain's checks and every figure.
    if (with_bank_load) begin
      if (bank_rate < 0.5) mismatch($sformatf("with all four banks loaded the lowest took %0.5f live updates a cycle between rounds, expected 0.5", bank_rate));
      if (bank_rate_in_sweep < 0.46875) mismatch($sformatf("with all four banks loaded the lowest took %0.5f live updates a cycle in a round, expected 15/32", bank_rate_in_sweep));
    end
  endtask

  // a counter read that the register master starts at the given reg_clk edge
  task automatic counter_read_at(int index, longint at_edge, output logic [31:0] data);
    if (reg_edges >= at_edge) mismatch($sformatf("counter read due at reg_clk edge %0d issued at edge %0d", at_edge, reg_edges));
    while (reg_edges < at_edge - 1) @(posedge reg_clk);
    #0.1;
    reg_read(COUNTERS + 12'(index), data);
  endtask

  // copies at the RX pins before the given cycle that wait for their busy NACK or ack
  function automatic int open_copies(longint limit);
    int count;
    count = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int s = 0; s < SEQ_SPACE; s++) begin
        if (copy_at[link][s].size() == 0) continue;
        if (!far[link].in_window(seq_t'(s)) || far[link].acked[s]) copy_at[link][s].delete();
        foreach (copy_at[link][s][i]) if (copy_at[link][s][i] < limit) count++;
      end
    end
    return count;
  endfunction

  // the sweep poller stops, so that exact windows have the register port to themselves
  task automatic pause_poller();
    poll_sweep = 0;
    @(posedge reg_clk);
    while (reg_busy || reg_commands.size() > 0) @(posedge reg_clk);
  endtask

  // live_updates over an exact window
  // Two reads whose reg_clk edges lie reg_cycles apart reach the core domain exactly cycles apart
  // when no core_clk edge falls within the drift between the clocks after any reg_clk edge of the
  // access, so the first read waits for such an edge. The count is then that of a window of the
  // banks' own cycles, whatever the counter's delay.
  task automatic live_window(int reg_cycles, int cycles, output longint window_start, output longint counted);
    longint core_ps;
    longint reg_ps;
    longint reference;
    longint edge_ps;
    longint drift;
    longint first_edge;
    bit clear;
    realtime at;
    logic [31:0] data;

    // clock periods and phase in ps, with $realtime taken into a variable first, because Verilator
    // drops its fraction when it is multiplied
    @(posedge core_clk);
    at = $realtime;
    reference = longint'(at * 1000.0);
    @(posedge core_clk);
    at = $realtime;
    core_ps = longint'(at * 1000.0) - reference;
    @(posedge reg_clk);
    at = $realtime;
    edge_ps = longint'(at * 1000.0);
    @(posedge reg_clk);
    at = $realtime;
    #0.1;
    reg_ps = longint'(at * 1000.0) - edge_ps;
    edge_ps += reg_ps;
    drift = reg_cycles * reg_ps - cycles * core_ps;
    if (drift < 0 || drift >= core_ps) mismatch($sformatf("%0d reg_clk cycles are not %0d core_clk cycles", reg_cycles, cycles));

    // The phases of the reg_clk edges repeat within core_ps edges, so the search stops there. It
    // takes no simulated time, and the watchdog would never end it.
    first_edge = reg_edges + 2;
    do begin
      clear = 1;
      for (int i = 1; i <= REG_ACK_CYCLES + 1; i++) begin
        longint offset;
        offset = (edge_ps + (first_edge + i - reg_edges) * reg_ps - reference) % core_ps;
        if (offset == 0 || offset + drift >= core_ps) clear = 0;
      end
      if (!clear) first_edge++;
    end while (!clear && first_edge < reg_edges + 2 + core_ps);
    if (!clear) mismatch($sformatf("no reg_clk edge starts a counter window of %0d cycles, with a drift of %0d ps", cycles, drift));

    fork
      counter_read_at(LIVE_UPDATES, first_edge, data);
      begin
        while (reg_edges < first_edge) @(posedge reg_clk);
        window_start = now;
      end
    join
    counter_read_at(LIVE_UPDATES, first_edge + reg_cycles, data);
    counted = longint'(data);
  endtask

  // one bank fed alone by clears over an exact window, with every clear that it takes counted
  // once in live_updates
  task automatic bank_pipeline(int bank_index, real budget, string where, output real rate);
    longint taken_start;
    longint counted_start;
    longint owed_start;
    longint owed;
    longint window_start;
    longint counted;
    longint most;
    logic [31:0] data;
    reg_read(COUNTERS + 12'(LIVE_UPDATES), data);
    reg_read(COUNTERS + 12'(SWEEP_GRANTS), data);
    counted_start = counter_total[LIVE_UPDATES];
    owed_start = counter_total[SWEEP_GRANTS];
    taken_start = upd_taken[bank_index];
    upd_mode = 2;
    upd_gap_per_mille = 0;
    upd_bank = bank_index;
    wait_cycles(64);
    live_window(PIPELINE_REG_CYCLES, PIPELINE_CYCLES, window_start, counted);
    upd_mode = 0;
    wait_cycles(32);
    reg_read(COUNTERS + 12'(LIVE_UPDATES), data);
    reg_read(COUNTERS + 12'(SWEEP_GRANTS), data);
    owed = counter_total[SWEEP_GRANTS] - owed_start;

    rate = real'(counted) / real'(PIPELINE_CYCLES);
    most = longint'(budget * real'(PIPELINE_CYCLES));
    $display("bank %0d pipeline: %0d live updates in %0d cycles %s, %0.5f a cycle", bank_index, counted, PIPELINE_CYCLES, where, rate);
    if (counter_total[LIVE_UPDATES] - counted_start != upd_taken[bank_index] - taken_start) begin
      mismatch($sformatf("live_updates counted %0d while bank %0d was fed alone %s, the testbench %0d", counter_total[LIVE_UPDATES] - counted_start,
                         bank_index, where, upd_taken[bank_index] - taken_start));
    end

    // a grant owed at the sweep's read takes a slot of the bank and is no live update
    if (counted > most || (counted < most && owed == 0)) begin
      mismatch($sformatf("bank %0d fed alone applied %0d live updates in %0d cycles %s, expected %0d", bank_index, counted, PIPELINE_CYCLES, where, most));
    end
  endtask

  // live updates of each bank over a window, counted at the pins
  // A queue-manager update counts at its handshake and a received cell at the pin time of its
  // accepted copy, once the copy's ack is back, so cells in flight at the window's edges count by
  // their time at the pins. live_updates counts the four banks together at the banks, over the
  // shortest window at least as long whose ends two counter reads can meet exactly, and the pins'
  // total over that window must match it.
  task automatic bank_window(int cycles, real budget, logic [31:0] status, string where, output real lowest);
    longint core_ps;
    longint reg_ps;
    longint counter_cycles;
    longint counter_reg_cycles;
    longint window_start;
    longint window_end;
    longint counter_end;
    longint deadline;
    longint total;
    longint counted;
    longint fewest;
    int fewest_bank;
    int open_count;

    // The counter's window needs a drift between the clocks well under a core_clk cycle, or
    // live_window finds no reg_clk edge that lets every edge of both reads clear a core_clk edge.
    core_ps = longint'(core_period * 1000.0);
    reg_ps = longint'(REG_PERIOD * 1000.0);
    counter_cycles = cycles;
    counter_reg_cycles = (counter_cycles * core_ps + reg_ps - 1) / reg_ps;
    while ((counter_reg_cycles * reg_ps - counter_cycles * core_ps) * 8 >= core_ps) begin
      counter_cycles++;
      counter_reg_cycles = (counter_cycles * core_ps + reg_ps - 1) / reg_ps;
    end

    for (int b = 0; b < BANKS; b++) begin
      accepted_at[b].delete();
      taken_at[b].delete();
      generated_at[b].delete();
      ignored_at[b].delete();
    end
    live_window(int'(counter_reg_cycles), int'(counter_cycles), window_start, counted);
    reg_expect(SWEEP_STATUS, status, $sformatf("sweep status at the end of the load %s", where));
    window_end = window_start + cycles;
    counter_end = window_start + counter_cycles;

    // copies still waiting for their busy NACK or ack
    deadline = now + 3000;
    do begin
      wait_cycles(100);
      open_count = open_copies(counter_end);
    end while (open_count > 0 && now < deadline);

    // per bank
    total = 0;
    fewest = cycles;
    fewest_bank = 0;
    for (int b = 0; b < BANKS; b++) begin
      longint taken;
      longint applied;
      longint generated;
      longint ignored;
      taken = 0;
      applied = 0;
      generated = 0;
      ignored = 0;
      foreach (taken_at[b][i]) begin
        if (taken_at[b][i] >= window_start && taken_at[b][i] < counter_end) total++;
        if (taken_at[b][i] >= window_start && taken_at[b][i] < window_end) taken++;
      end
      foreach (accepted_at[b][i]) begin
        if (accepted_at[b][i] >= window_start && accepted_at[b][i] < counter_end) total++;
        if (accepted_at[b][i] >= window_start && accepted_at[b][i] < window_end) applied++;
      end
      foreach (generated_at[b][i]) if (generated_at[b][i] >= window_start && generated_at[b][i] < window_end) generated++;
      foreach (ignored_at[b][i]) if (ignored_at[b][i] >= window_start && ignored_at[b][i] < window_end) ignored++;
      $display("bank %0d: %0d live updates at the pins in %0d cycles %s, %0d from the queue manager and %0d received, %0.5f a cycle, far ends generated %0d for it and ignored %0d of its busy NACKs",
               b, taken + applied, cycles, where, taken, applied, real'(taken + applied) / real'(cycles), generated, ignored);
      if (taken + applied < fewest) begin
        fewest = taken + applied;
        fewest_bank = b;
      end
    end
    $display("all banks: live_updates counted %0d in %0d cycles %s, %0.5f a cycle, the pins %0d, with %0d copies still open", counted, counter_cycles, where,
             real'(counted) / real'(counter_cycles), total, open_count);
    if (counted < total - total / 1000 - 16 || counted > total + total / 1000 + 16) begin
      mismatch($sformatf("live_updates counted %0d in %0d cycles %s, the pins %0d", counted, counter_cycles, where, total));
    end
    lowest = real'(fewest) / real'(cycles);
    $display("lowest bank: bank %0d, %0d live updates in %0d cycles %s, %0.5f a cycle against %0.5f", fewest_bank, fewest, cycles, where, lowest, budget);
  endtask

  // all four banks loaded together and evenly
  // The far ends flood the 384 granting queues, which start with no credit, and each numbers its
  // requests for the four banks in turn. The excess draws busy NACKs. With the update port on, the
  // queue manager also offers an update every cycle, taking the banks in turn as well.
  task automatic bank_load(bit with_update_port, output real rate_between, output real rate_in_round);
    longint ready_at;
    longint deadline;
    bit all_up;

    // The load starts from a core reset, because a round starts LOAD_INTERVAL cycles after the
    // last start or the banks' clear, and a round of 32,768 cycles leaves no time between rounds
    // otherwise.
    phase = "bank load reset";
    set_far_timeouts(3000, 24);
    wire_cycles = 2;
    delay_max = 0;
    credit_delay_max = 0;
    credits_at_once = 1;
    for (int link = 0; link < LINKS; link++) begin
      far[link].busy_per_mille = 0;
      flood_bank_turn[link] = 0;
    end
    upd_bank_turn = 0;
    core_reset(30);
    wait_ready();
    ready_at = now;
    reg_write(SWEEP_INTERVAL, LOAD_INTERVAL);

    // the framers' buffers of 255
    for (int link = 0; link < LINKS; link++) begin
      repeat (TX_CREDIT_LIMIT - FRAMER_DEPTH) tx_return_due[link].push_back(now);
    end

    // every link up
    deadline = now + 2000;
    do begin
      @(posedge core_clk);
      all_up = 1;
      for (int link = 0; link < LINKS; link++) begin
        if (far[link].epoch != core_epoch || far[link].engine_waiting(now)) all_up = 0;
      end
    end while (!all_up && now < deadline);
    if (!all_up) mismatch($sformatf("not every link was up %0d cycles after the core reset of the bank load", now - ready_at));
    reg_expect(LINK_FAILED, '0, "no link failed before the bank load");

    phase = "bank load between rounds";
    answer_enable = 1;
    gnt_ready_mode = 0;
    flood = 1;
    copy_watch = 1;
    if (with_update_port) begin
      upd_mode = 6;
      upd_gap_per_mille = 0;
    end
    while (now < ready_at + LOAD_WARMUP) @(posedge core_clk);
    reg_expect(SWEEP_STATUS, 32'h0000_0000, "no round before the load between rounds");
    bank_window(LOAD_BETWEEN_CYCLES, 0.5, 32'h0000_0000, "between rounds", rate_between);

    phase = "bank load in round";
    while (now < ready_at + LOAD_INTERVAL + 200) @(posedge core_clk);
    reg_expect(SWEEP_STATUS, 32'h0000_0003, "round 1 running before the load in a round");
    bank_window(LOAD_ROUND_FRAMES * FRAME_CYCLES, 0.46875, 32'h0000_0003, "in a round", rate_in_round);
    reg_write(SWEEP_INTERVAL, 32'd0);
    flood = 0;
    copy_watch = 0;
    upd_mode = 0;
    credits_at_once = 0;
    set_far_timeouts(2048, 32);
  endtask

  // loss both ways, NACKs, timeouts and replays
  task automatic test_loss();
    localparam int TAIL_LINK = 5;
    int with_round;
    longint deadline;
    seq_t tail_seq;
    if (!$value$plusargs("round=%d", with_round)) with_round = 0;
    watchdog_cycles = with_round ? 50000 : 30000;
    start_up();
    if (with_round) begin
      reg_write(SWEEP_INTERVAL, 32'd3000);
      poll_sweep = 1;
      fork
        sweep_poller();
      join_none
    end
    reg_write(TIMEOUT, 32'd400);
    set_far_timeouts(400, 32);
    preload_serve(4000);
    wait_script();
    phase = "loss";
    for (int link = 0; link < LINKS; link++) begin
      loss_to_engine[link] = 15;
      loss_from_engine[link] = 15;
      far[link].busy_per_mille = 10;
    end
    delay_max = 6;
    upd_mode = 1;
    upd_gap_per_mille = 300;
    upd_serve_per_mille = 100;
    request_per_mille = 60;
    gnt_ready_mode = 1;
    gnt_ready_per_mille = 100;
    wait_cycles(9000);
    if (with_round) begin
      phase = "loss in round";
      if (rounds_started == 0) mismatch("no sweep round started under loss");
      reg_write(SWEEP_INTERVAL, 32'd0);
      upd_gap_per_mille = 850;
      request_per_mille = 10;
      while (rounds_ended == 0 && now < 45000) @(posedge core_clk);
      if (rounds_ended == 0) mismatch("the sweep round did not end under loss");
      poll_sweep = 0;
      $display("FIGURE sweep_cycles %0d", longint'(round_duration / core_period + 0.999));
      if (round_duration / core_period > 33000.0) mismatch($sformatf("the round took %0.0f cycles under loss", round_duration / core_period));
    end
    drain(12000);

    // a lost cell with no later cell on its link draws no gap NACK, so only its timeout recovers it
    phase = "tail loss";
    tail_seq = far[TAIL_LINK].pin_next;
    loss_to_engine[TAIL_LINK] = 1000;
    push_update(OP_REQUEST, make_queue(0, TAIL_LINK, CLASS_GIVE, 1), 3);
    wait_script();
    deadline = now + 200;
    while (far[TAIL_LINK].pin_next == tail_seq && now < deadline) @(posedge core_clk);
    if (far[TAIL_LINK].pin_next == tail_seq) mismatch($sformatf("link %0d sent no cell for the update taken at cycle %0d", TAIL_LINK, now - 200));
    loss_to_engine[TAIL_LINK] = 0;
    drain(4000);
    finish_checks(1);
    if (counter_total[TX_TIMEOUTS] == 0 || counter_total[TX_REPLAYS] == 0) begin
      mismatch($sformatf("loss run counted %0d timeouts and %0d replays, expected both", counter_total[TX_TIMEOUTS], counter_total[TX_REPLAYS]));
    end
    $display("loss: %0d replays, %0d timeouts, %0d duplicates, %0d busy drops counted by the engine", counter_total[TX_REPLAYS],
             counter_total[TX_TIMEOUTS], counter_total[RX_DUPLICATES], counter_total[RX_BUSY_DROPS]);
  endtask

  // NACK-to-replay bound, busy back-off, timeouts and ack merging
  // a received grant for bank 0, timed from the RX pins to qm_gnt, behind the given cells of one
  // link, where bank 0 stands for the grant and other banks for requests
  task automatic probe_latency(int link, int index, int banks [$], output longint latency);
    longint deadline;
    probe_pin_at = 0;
    probe_gnt_at = 0;
    foreach (banks[k]) begin
      int queue;
      if (banks[k] == 0) begin
        probe_queue = far_grant(link, index, 0);
      end else begin
        queue = make_queue(16 + k, link, CLASS_SERVE, banks[k]);
        far[link].push_data(KIND_REQUEST, queue, amount_t'(1 + k % 3));
        pending_far[queue]++;
        activity[queue] = now;
      end
    end
    deadline = now + 400;
    while (probe_gnt_at == 0 && now < deadline) @(posedge core_clk);
    latency = (probe_pin_at != 0 && probe_gnt_at != 0) ? probe_gnt_at - probe_pin_at : -1;
    probe_queue = -1;
  endtask

  // Four requests for bank 1 leave two waiting for its credits, which come back while the grant
  // and the requests for banks 2 and 3 behind it arrive. The grant may then wait at most one turn
  // of each other bank in the partition's round-robin toward the banks, three cycles over its
  // time on an idle partition.
  task automatic send_turns(int group);
    longint idle;
    longint loaded;
    int link;
    link = group * 4;
    wait_all_quiet(2000);
    probe_latency(link, 14, '{0}, idle);
    wait_all_quiet(2000);
    probe_latency(link, 15, '{1, 1, 1, 1, 0, 2, 3, 3}, loaded);
    if (idle < 0 || loaded < 0) begin
      mismatch($sformatf("link %0d: a received grant for bank 0 did not reach qm_gnt within 400 cycles", link));
    end else if (loaded > idle + 3) begin
      mismatch($sformatf("link %0d: a received grant for bank 0 took %0d cycles from the RX pins to qm_gnt behind cells of banks 1 to 3, %0d on an idle partition",
                         link, loaded, idle));
    end
  endtask

  task automatic test_latency();
    longint worst;
    longint latency;
    longint first_send [LINKS];
    int backoff_cycles;
    int timeout_cycles;
    watchdog_cycles = 20000;
    start_up();
    backoff_cycles = 20;
    timeout_cycles = 300;
    reg_write(BACKOFF, backoff_cycles);
    reg_write(TIMEOUT, timeout_cycles);
    answer_enable = 0;

    phase = "send turns";
    for (int g = 0; g < GROUPS; g++) send_turns(g);

    phase = "nack";
    worst = 0;
    for (int link = 0; link < LINKS; link++) begin
      far[link].hold_acks = 1;
      push_update(OP_REQUEST, make_queue(link, link, CLASS_GIVE, link % BANKS), 3 + link);
    end
    wait_script();
    wait_cycles(60);
    for (int link = 0; link < LINKS; link++) begin
      if (far[link].new_cells_seen != 1) mismatch($sformatf("link %0d sent %0d new cells, expected 1", link, far[link].new_cells_seen));
      watch_seq[link] = seq_t'(far[link].pin_next - 1);
      watch_tx[link].delete();
      watch_nack[link].delete();
      watch_armed[link] = 1;
      first_send[link] = new_cell_at[link];
    end
    // one link per group at a time, so that no other cell waits for the TX port
    for (int l = 0; l < 4; l++) begin
      for (int g = 0; g < GROUPS; g++) far[g * 4 + l].push_raw(nack_cell(l, watch_seq[g * 4 + l], 0));
      wait_cycles(24);
      for (int g = 0; g < GROUPS; g++) begin
        int link;
        link = g * 4 + l;
        if (watch_nack[link].size() != 1 || watch_tx[link].size() != 1) begin
          mismatch($sformatf("link %0d: NACK sent %0d times, replay seen %0d times", link, watch_nack[link].size(), watch_tx[link].size()));
          continue;
        end
        latency = watch_tx[link][0] - watch_nack[link][0] - 1;
        if (latency > worst) worst = latency;
        if (latency > NACK_REPLAY_CYCLES) mismatch($sformatf("link %0d: NACK to replay took %0d cycles, limit %0d", link, latency, NACK_REPLAY_CYCLES));
      end
    end
    $display("FIGURE nack_replay_cycles %0d", worst);

    phase = "busy nack";
    for (int link = 0; link < LINKS; link++) begin
      watch_tx[link].delete();
      watch_nack[link].delete();
      far[link].push_raw(nack_cell(link % 4, watch_seq[link], 1));
    end
    wait_cycles(backoff_cycles + 40);
    for (int link = 0; link < LINKS; link++) begin
      if (watch_nack[link].size() != 1 || watch_tx[link].size() != 1) begin
        mismatch($sformatf("link %0d: busy NACK sent %0d times, replay seen %0d times", link, watch_nack[link].size(), watch_tx[link].size()));
        continue;
      end
      latency = watch_tx[link][0] - watch_nack[link][0] - 1;
      if (latency < backoff_cycles || latency > backoff_cycles + 16) begin
        mismatch($sformatf("link %0d: busy NACK replayed after %0d cycles, back-off %0d", link, latency, backoff_cycles));
      end
    end

    phase = "timeout";
    for (int link = 0; link < LINKS; link++) watch_tx[link].delete();
    while (now < first_send[LINKS - 1] + timeout_cycles + 4 * WINDOW + 40) @(posedge core_clk);
    for (int link = 0; link < LINKS; link++) begin
      if (watch_tx[link].size() == 0) begin
        mismatch($sformatf("link %0d: no timeout replay within %0d cycles of the send", link, timeout_cycles + 4 * WINDOW));
        continue;
      end
      latency = watch_tx[link][0] - first_send[link];
      if (latency < timeout_cycles - 8 || latency > timeout_cycles + 4 * WINDOW + 32) begin
        mismatch($sformatf("link %0d: timeout replay %0d cycles after the send, TIMEOUT %0d", link, latency, timeout_cycles));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      far[link].hold_acks = 0;
      watch_armed[link] = 0;
    end
    wait_all_quiet(2000);
    read_counters();
    if (counter_total[TX_TIMEOUTS] < LINKS) mismatch($sformatf("tx_timeouts counted %0d, expected at least %0d", counter_total[TX_TIMEOUTS], LINKS));

    // entries retired and their slots reused while their timeouts are in flight
    phase = "slot reuse";
    begin
      int link;
      longint replays_before;
      longint deadline;
      link = 9;
      far[link].hold_acks = 1;
      replays_before = tx_replays_seen[link];
      for (int n = 0; n < WINDOW + 8; n++) push_update(OP_REQUEST, make_queue(n % 32, link, CLASS_GIVE, n % BANKS), 1 + n % 9);
      deadline = now + timeout_cycles + 4 * WINDOW + 400;
      while (tx_replays_seen[link] == replays_before && now < deadline) @(posedge core_clk);
      if (tx_replays_seen[link] == replays_before) mismatch($sformatf("link %0d: no timeout with a full window", link));
      far[link].hold_acks = 0;
      for (int n = 0; n < 40; n++) push_update(OP_REQUEST, make_queue(n % 32, link, CLASS_GIVE, n % BANKS), 2 + n % 5);
      wait_script();
      wait_link_quiet(link, 4000);
    end

    // acks merge while the port is blocked, one each under light load
    phase = "ack merging";
    for (int link = 0; link < LINKS; link += 5) begin
      int queue;
      queue = make_queue(2, link, CLASS_ASK, 1);
      ack_bases[link].delete();
      watch_armed[link] = 1;
      watch_seq[link] = seq_t'(far[link].pin_next + 100);
      for (int n = 0; n < 6; n++) begin
        queue = make_queue(2, link, CLASS_ASK, n % BANKS);
        far[link].push_data(KIND_GRANT, queue, amount_t'(n + 1));
        pending_far[queue]++;
        wait_cycles(30);
      end
      if (ack_bases[link].size() != 6) mismatch($sformatf("link %0d: %0d acks for 6 cells under light load", link, ack_bases[link].size()));
      credit_hold[link] = 1;
      for (int n = 0; n < 40; n++) begin
        queue = make_queue(2, link, CLASS_ASK, n % BANKS);
        far[link].push_data(KIND_GRANT, queue, amount_t'(n + 1));
        pending_far[queue]++;
        wait_cycles(2);
      end
      wait_cycles(200);
      ack_bases[link].delete();
      credit_hold[link] = 0;
      wait_cycles(60);
      if (ack_bases[link].size() == 0 || ack_bases[link].size() > 2 || far[link].in_flight() != 0) begin
        mismatch($sformatf("link %0d: %0d acks after the port opened, %0d cells left unacknowledged, expected one or two acks covering all",
                           link, ack_bases[link].size(), far[link].in_flight()));
      end
      watch_armed[link] = 0;
    end

    // cells of all three classes waiting when the framer's credits return, so one cell every cycle
    phase = "port backlog";
    wait_all_quiet(2000);
    begin
      int group;
      int idle;
      longint sent_before;
      longint first_cell;
      group = 1;
      for (int l = 0; l < 4; l++) begin
        credit_hold[group * 4 + l] = 1;
        far[group * 4 + l].hold_acks = 1;
      end

      // the framer's 16 credits go to the first 16 cells of each link, and the next six stay queued in the engine
      for (int n = 0; n < FRAMER_DEPTH + 6; n++) begin
        for (int l = 0; l < 4; l++) push_update(OP_REQUEST, make_queue(n, group * 4 + l, CLASS_GIVE, n % BANKS), 1 + n);
      end
      wait_cycles(200);
      for (int l = 0; l < 4; l++) begin
        int link;
        link = group * 4 + l;
        for (int n = 0; n < 4; n++) far[link].push_raw(nack_cell(l, seq_t'(far[link].engine_head + n), 0));
        for (int n = 0; n < 4; n++) begin
          far[link].push_data(KIND_GRANT, make_queue(10 + n, link, CLASS_ASK, n), amount_t'(n + 1));
          pending_far[make_queue(10 + n, link, CLASS_ASK, n)]++;
        end
      end
      wait_cycles(100);
      sent_before = tx_cells[group];
      for (int l = 0; l < 4; l++) credit_hold[group * 4 + l] = 0;
      while (tx_cells[group] == sent_before) @(posedge core_clk);
      first_cell = now;
      idle = 0;
      repeat (39) begin
        @(posedge core_clk);
        if (!tx_valid[group]) idle++;
      end
      if (idle != 0) mismatch($sformatf("group %0d TX port idle in %0d of the 40 cycles after cycle %0d, with 24 new cells, 16 replays and 4 acks waiting",
                                        group, idle, first_cell));
      for (int l = 0; l < 4; l++) far[group * 4 + l].hold_acks = 0;
    end

    // control cells of all four links of a group wait for framer credits and then leave in turn,
    // from the link after the one that sent the group's last control cell, although the last
    // in-order cell went to another link
    phase = "control turns";
    wait_all_quiet(3000);
    fork
      control_turns(0);
      control_turns(1);
      control_turns(2);
      control_turns(3);
    join

    // the head and its third follower lost, the others acknowledged by the ack map alone or not at all,
    // so every entry that no ack names must time out on its own
    phase = "lost head";
    wait_all_quiet(3000);
    begin
      seq_t first [4];
      longint sent_at [4][LOST_HEAD_CELLS];
      longint deadline;
      bit sending;
      for (int l = 0; l < 4; l++) begin
        int link;
        link = 4 + l;
        far[link].gap_nacks = 0;
        first[l] = far[link].pin_next;
        drop_seq[link][int'(first[l])] = 1;
        drop_seq[link][int'(seq_t'(first[l] + 3))] = 1;
        for (int n = 0; n < LOST_HEAD_CELLS; n++) push_update(OP_REQUEST, make_queue(n % 32, link, CLASS_GIVE, n % BANKS), 1 + n % 6);
      end
      wait_script();
      deadline = now + 1000;
      sending = 1;
      while (sending && now < deadline) begin
        @(posedge core_clk);
        sending = 0;
        for (int l = 0; l < 4; l++) if (far[4 + l].pin_next != seq_t'(first[l] + LOST_HEAD_CELLS)) sending = 1;
      end
      for (int l = 0; l < 4; l++) begin
        for (int n = 0; n < LOST_HEAD_CELLS; n++) sent_at[l][n] = far[4 + l].timeout_base[seq_t'(first[l] + n)];
      end
      wait_cycles(timeout_cycles + 4 * WINDOW + 40);
      for (int l = 0; l < 4; l++) begin
        int link;
        int missing;
        seq_t first_missing;
        link = 4 + l;
        missing = 0;
        first_missing = '0;
        for (int n = 0; n < LOST_HEAD_CELLS; n++) begin
          seq_t s;
          s = seq_t'(first[l] + n);
          if (n != 0 && n != 3 && n <= ACK_MAP) continue;
          if (far[link].timeout_base[s] == sent_at[l][n]) begin
            if (missing == 0) first_missing = s;
            missing++;
          end
        end
        if (missing != 0) begin
          mismatch($sformatf("link %0d: %0d entries that no ack names, the first %0d, not replayed within %0d cycles of their send, TIMEOUT %0d",
                             link, missing, first_missing, timeout_cycles + 4 * WINDOW + 40, timeout_cycles));
        end
        drop_seq[link].delete();
        far[link].gap_nacks = 1;
      end
    end

    // a lost head reaches the retry limit while the entries behind it, named by the ack map, never time out
    phase = "retry limit behind acks";
    wait_all_quiet(3000);
    begin
      int link;
      longint deadline;
      logic [31:0] data;
      seq_t lost;
      longint failures_before;
      link = 14;
      reg_write(RETRY_LIMIT, 32'd3);
      read_counters();
      failures_before = counter_total[LINK_FAILURES];
      far[link].gap_nacks = 0;
      lost = far[link].pin_next;
      drop_seq[link][int'(lost)] = 1;
      watch_seq[link] = lost;
      watch_tx[link].delete();
      watch_armed[link] = 1;
      for (int n = 0; n < 5; n++) push_update(OP_REQUEST, make_queue(24 + n, link, CLASS_GIVE, n % BANKS), 2 + n);
      wait_script();
      deadline = now + 3 * (timeout_cycles + 4 * WINDOW + 40);
      data = '0;
      while (!data[link] && now < deadline) reg_read(LINK_FAILED, data);
      if (!data[link]) mismatch($sformatf("link %0d not marked failed after %0d timeouts of its lost head, RETRY_LIMIT 3", link, watch_tx[link].size() - 1));
      else if (watch_tx[link].size() < 4) mismatch($sformatf("link %0d marked failed after %0d timeouts of its lost head, RETRY_LIMIT 3", link, watch_tx[link].size() - 1));
      drop_seq[link].delete();
      watch_armed[link] = 0;
      far[link].gap_nacks = 1;
      far[link].push_raw(nack_cell(link % 4, lost, 0));
      wait_link_quiet(link, 2000);
      reg_write(RETRY_LIMIT, 32'd7);
      read_counters();
      if (counter_total[LINK_FAILURES] == failures_before) mismatch("link_failures did not count the failed link");
      counter_total[LINK_FAILURES] = failures_before;
    end
    drain(4000);
    finish_checks(1);
  endtask

  // back-pressure on every port, a full window, a sequence wrap and the retry limit
  task automatic test_backpressure();
    logic [31:0] data;
    longint deadline;
    int wrap_link;
    int full_link;
    int dead_link;
    int dead_queue;
    watchdog_cycles = 60000;
    start_up();
    reg_write(TIMEOUT, 32'd900);
    set_far_timeouts(900, 32);
    preload_serve(4000);
    wait_script();

    phase = "stalls";
    upd_mode = 1;
    upd_gap_per_mille = 400;
    upd_serve_per_mille = 80;
    request_per_mille = 40;
    credit_delay_max = 6;
    gnt_ready_mode = 1;
    gnt_ready_per_mille = 300;
    deadline = now + 5000;
    while (now < deadline) begin
      int link;
      link = $urandom_range(LINKS - 1);
      credit_hold[link] = 1;
      rx_pause[$urandom_range(GROUPS - 1)] = 1;
      if ($urandom_range(3) == 0) gnt_ready_mode = 2;
      wait_cycles($urandom_range(600, 100));
      credit_hold[link] = 0;
      for (int g = 0; g < GROUPS; g++) rx_pause[g] = 0;
      gnt_ready_mode = 1;
      wait_cycles($urandom_range(200, 50));
    end
    gnt_ready_mode = 0;
    credit_delay_max = 0;
    upd_mode = 0;
    wait_all_quiet(8000);

    // a full window on one link while the others run
    phase = "full window";
    full_link = 3;
    far[full_link].hold_acks = 1;
    for (int n = 0; n < WINDOW + 4; n++) push_update(OP_REQUEST, make_queue(n % 32, full_link, (n / 32) % 2, n % BANKS), 1 + n % 7);
    wait_script();
    upd_avoid_link = full_link;
    upd_mode = 1;
    upd_gap_per_mille = 500;
    wait_cycles(1000);
    if (far[full_link].max_in_flight != WINDOW) mismatch($sformatf("link %0d filled its window to %0d entries, expected %0d", full_link, far[full_link].max_in_flight, WINDOW));
    far[full_link].hold_acks = 0;
    upd_mode = 0;
    wait_all_quiet(8000);
    upd_avoid_link = -1;

    // sequence numbers wrap past 4095 on one link
    phase = "wrap";
    wrap_link = 9;
    for (int n = 0; n < SEQ_SPACE + 200 - far[wrap_link].new_cells_seen; n++) push_update(OP_REQUEST, make_queue(n % 32, wrap_link, CLASS_GIVE, n % BANKS), 1);
    answer_enable = 1;
    wait_script();
    wait_all_quiet(8000);
    if (far[wrap_link].new_cells_seen <= SEQ_SPACE) mismatch($sformatf("link %0d sent only %0d cells, no sequence wrap", wrap_link, far[wrap_link].new_cells_seen));

    // retry limit, failed link and recovery
    phase = "retry limit";
    dead_link = 12;
    dead_queue = make_queue(5, dead_link, CLASS_GIVE, 2);
    clear_counters();
    reg_write(RETRY_LIMIT, 32'd2);
    reg_write(TIMEOUT, 32'd150);
    loss_to_engine[dead_link] = 1000;
    push_update(OP_REQUEST, dead_queue, 11);
    wait_script();
    wait_cycles(20);
    watch_seq[dead_link] = seq_t'(far[dead_link].pin_next - 1);
    watch_tx[dead_link].delete();
    watch_armed[dead_link] = 1;
    deadline = now + 3000;
    data = '0;
    while (!data[dead_link] && now < deadline) reg_read(LINK_FAILED, data);
    if (data != (32'd1 << dead_link)) mismatch($sformatf("LINK_FAILED reads %h, expected link %0d alone", data, dead_link));
    expect_counter(LINK_FAILURES, 1, "link_failures");
    discard_link[dead_link] = 1;
    for (int n = 0; n < 5; n++) push_update(OP_REQUEST, dead_queue, 2 + n);
    wait_script();
    expect_counter(DOWN_DISCARDS, 5, "down_discards");
    discard_link[dead_link] = 0;
    watch_tx[dead_link].delete();
    wait_cycles(8 * 150 * 2 + 100);
    for (int i = 1; i < watch_tx[dead_link].size(); i++) begin
      if (watch_tx[dead_link][i] - watch_tx[dead_link][i - 1] < 8 * 150 - 8) begin
        mismatch($sformatf("failed link %0d replayed after %0d cycles, at least %0d apart", dead_link, watch_tx[dead_link][i] - watch_tx[dead_link][i - 1], 8 * 150));
      end
    end
    if (watch_tx[dead_link].size() == 0) mismatch($sformatf("failed link %0d stopped replaying", dead_link));
    loss_to_engine[dead_link] = 0;
    deadline = now + 4000;
    while (data[dead_link] && now < deadline) reg_read(LINK_FAILED, data);
    if (data != 0) mismatch($sformatf("LINK_FAILED still %h after the link recovered", data));
    watch_armed[dead_link] = 0;
    push_update(OP_CREDIT, dead_queue, 1000);
    wait_script();
    reg_write(RETRY_LIMIT, 32'd7);
    reg_write(TIMEOUT, 32'd2048);
    wait_all_quiet(8000);

    // F8: a request of the far end finds no reply credit, because the bank's two credits for the
    // link wait in its queue behind a framer that returns none, and the sweep issues the grant
    phase = "owed grant";
    begin
      int owed;
      amount_t granted;
      logic [2:0] kind;
      expect_t item;
      longint deadline;
      owed = make_queue(1, 0, CLASS_ASK, 1);
      push_update(OP_CREDIT, owed, 10);
      wait_script();
      spend_tx_credits(0, 0);
      push_update(OP_REQUEST, make_queue(20, 0, CLASS_GIVE, 1), 3);
      push_update(OP_REQUEST, make_queue(21, 0, CLASS_GIVE, 1), 4);
      wait_script();
      wait_cycles(40);
      clear_counters();
      far[0].push_data(KIND_REQUEST, owed, 4);
      pending_far[owed]++;
      wait_cycles(40);
      void'(bank.rx_request(owed, 14'd4, 1'b0, granted));
      void'(bank.qm_apply(OP_CREDIT, 0, owed, 14'd0, kind, granted));
      item.kind = KIND_GRANT;
      item.queue = owed;
      item.amount = granted;
      item.epoch = core_epoch;
      item.at = now;
      expected_cells[queue_bank(owed)].push_back(item);
      credit_hold[0] = 0;
      reg_write(SWEEP_INTERVAL, 32'd1);
      reg_write(SWEEP_INTERVAL, 32'd0);
      deadline = now + 1000;
      while (expected_cells[queue_bank(owed)].size() != 0 && now < deadline) @(posedge core_clk);
      wait_link_quiet(0, 2000);
      expect_counter(GRANTS_DEFERRED, 1, "grants_deferred");
      read_counters();
      if (counter_total[SWEEP_GRANTS] < 1) mismatch("sweep_grants counted no grant while the sweep issued the deferred one");
    end

    drain(8000);
    finish_checks(0);
    reg_expect(LINK_FAILED, '0, "no link failed after recovery");
  endtask

  // how the busy NACKs held for TX credits end
  localparam int HELD_TO_CREDITS = 0;
  localparam int HELD_TO_RESET = 1;
  localparam int HELD_TO_FAR_INIT = 2;

  // core reset alone in mid traffic
  task automatic test_core_reset();
    logic [31:0] data;
    bit aborted;
    watchdog_cycles = 45000;
    start_up();
    reg_write(TIMEOUT, 32'd500);
    reg_write(SCRATCH, 32'h0000_1234);
    reg_write(BACKOFF, 32'd9);
    set_far_timeouts(800, 32);
    phase = "traffic";
    upd_mode = 1;
    upd_gap_per_mille = 200;
    gnt_ready_mode = 1;
    gnt_ready_per_mille = 200;
    wait_cycles(2500);
    for (int n = 0; n < 3; n++) upd_script.push_back(qm_update(OP_RESERVED, 1, make_queue(0, 1, CLASS_GIVE, 0), '0));
    wait_cycles(500);

    phase = "core reset 1";
    fork
      core_reset(30);
      begin
        while (core_rst_n) @(posedge core_clk);
        while (!core_rst_n) #0.1;
        reg_read(ID, data);
        if (data != 32'h5254_5801) mismatch($sformatf("ID reads %h in the first access after the core reset", data));
      end
    join
    wait_ready();
    phase = "after reset 1";
    reg_expect(TIMEOUT, 32'd2048, "TIMEOUT back to its reset value");
    reg_expect(BACKOFF, 32'd32, "BACKOFF back to its reset value");
    reg_expect(SCRATCH, 32'd0, "SCRATCH back to its reset value");
    reg_expect(COUNTERS + BAD_OPS, 32'd0, "bad_ops cleared by the core reset");
    counter_total[BAD_OPS] = 0;
    wait_cycles(3000);

    phase = "core reset 2";
    for (int link = 0; link < 4; link++) far[link].init_reply_delay = 300;
    fork
      core_reset(40);
      begin
        while (core_rst_n) @(posedge reg_clk);
        reg_access(1, SCRATCH, 32'h0000_cafe, data, aborted);
        if (aborted) mismatch("SCRATCH write across the core reset was dropped");
      end
      begin
        while (core_rst_n) @(posedge core_clk);
        while (!core_rst_n) @(posedge core_clk);
        wait_cycles(40);
        for (int link = 0; link < 4; link++) begin
          far[link].push_data(KIND_GRANT, make_queue(9, link, CLASS_ASK, 3), 4);
          pending_far[make_queue(9, link, CLASS_ASK, 3)]++;
        end
      end
    join
    wait_ready();
    reg_expect(SCRATCH, 32'h0000_cafe, "write held across the core reset");
    for (int link = 0; link < 4; link++) far[link].init_reply_delay = 0;
    phase = "after reset 2";
    wait_cycles(3000);
    drain(10000);
    finish_checks(1);

    // the first link-init request after a reset lost on one link
    phase = "core reset 3";
    drop_init[7] = 1;
    core_reset(30);
    begin
      longint deadline;
      deadline = now + timeout_setting + 200;
      while ((drop_init[7] || init_dropped_at[7] != 0) && now < deadline) @(posedge core_clk);
      if (drop_init[7] || init_dropped_at[7] != 0) mismatch("link 7 did not repeat its lost link-init request");
    end
    wait_ready();
    drain(4000);
    finish_checks(1);

    held_busy_nacks(HELD_TO_CREDITS);
    held_busy_nacks(HELD_TO_FAR_INIT);
    held_busy_nacks(HELD_TO_RESET);
    reg_reset_alone();
  endtask

  // Links 0 and 2 of partition 0 hold no TX credit while four grants of each are dropped busy, so
  // their busy NACKs wait in the RX checkers. They must all leave once the credits return, and
  // none may leave after a core reset or a far-end link-init request that comes first.
  task automatic held_busy_nacks(int ending);
    int links [2];
    longint sent_before [2];
    longint busy_before;
    links = '{0, 2};
    case (ending)
      HELD_TO_RESET: phase = "busy NACKs held across a core reset";
      HELD_TO_FAR_INIT: phase = "busy NACKs held across a far-end link-init";
      default: phase = "busy NACKs held for TX credits";
    endcase
    wait_all_quiet(2000);
    foreach (links[k]) spend_tx_credits(links[k], 0);

    // links 1 and 3 fill partition 0's way toward bank 1
    gnt_ready_mode = 2;
    wait_cycles(4);
    busy_before = busy_nacks_seen;
    for (int n = 0; n < 10; n++) begin
      void'(far_grant(n % 2 == 0 ? 1 : 3, 20 + n, 1));
      wait_cycles(4);
    end
    wait_cycles(200);
    if (busy_nacks_seen == busy_before) mismatch("partition 0's ten grants for bank 1 drew no busy NACK, so its queue toward the bank was not full");

    // Before a far-end restart the grants are sent raw, numbered on from the far end's next number
    // but outside its window, so that the restart loses none of the cells that it tracks.
    foreach (links[k]) begin
      sent_before[k] = busy_nacks_link[links[k]];
      for (int n = 0; n < 4; n++) begin
        if (ending == HELD_TO_FAR_INIT) begin
          far[links[k]].push_raw(data_cell(links[k] % 4, KIND_GRANT, seq_t'(far[links[k]].next_seq + n), make_queue(10 + n, links[k], CLASS_DIRECTED, 1), amount_t'(1 + n)));
        end else begin
          void'(far_grant(links[k], 10 + n, 1));
        end
      end
    end
    wait_cycles(100);
    foreach (links[k]) begin
      if (busy_nacks_link[links[k]] != sent_before[k]) mismatch($sformatf("link %0d sent a busy NACK without a TX credit", links[k]));
    end

    // The count is taken before the far end's back-off of 32 cycles can end, because its replays
    // are dropped busy again while qm_gnt_ready stays low.
    if (ending == HELD_TO_CREDITS) begin
      foreach (links[k]) credit_hold[links[k]] = 0;
      wait_cycles(30);
      foreach (links[k]) begin
        if (busy_nacks_link[links[k]] - sent_before[k] != 4) begin
          mismatch($sformatf("link %0d sent %0d busy NACKs within 30 cycles of its TX credits' return, for four grants dropped while it held none, expected 4",
                             links[k], busy_nacks_link[links[k]] - sent_before[k]));
        end
      end
      gnt_ready_mode = 0;
      drain(4000);
      finish_checks(1);
      return;
    end

    // The far end restarts at a number 100 ahead, so its own window check lets a stale busy NACK
    // pass, and the count at the TX pins must judge it. The link-init reply leaves first.
    if (ending == HELD_TO_FAR_INIT) begin
      foreach (links[k]) far[links[k]].start_init(seq_t'(far[links[k]].next_seq + 100));
      wait_cycles(60);
      foreach (links[k]) credit_hold[links[k]] = 0;
      wait_cycles(100);
      foreach (links[k]) begin
        if (far[links[k]].await_reply) mismatch($sformatf("link %0d: no reply to the far end's link-init within 100 cycles of its TX credits' return", links[k]));
        if (busy_nacks_link[links[k]] != sent_before[k]) begin
          mismatch($sformatf("link %0d sent %0d busy NACKs for grants dropped before the far end's link-init request, expected none",
                             links[k], busy_nacks_link[links[k]] - sent_before[k]));
        end
      end
      gnt_ready_mode = 0;
      drain(4000);
      finish_checks(1);
      return;
    end

    // the far end holds the engine to no NACK until its link-init reply is in
    gnt_ready_mode = 0;
    wait_link_quiet(1, 2000);
    wait_link_quiet(3, 2000);
    fork
      core_reset(30);
      begin
        while (core_rst_n) @(posedge core_clk);
        foreach (links[k]) credit_hold[links[k]] = 0;
      end
    join
    wait_ready();
    drain(4000);
    finish_checks(1);
  endtask

  // register reset alone in mid traffic
  task automatic reg_reset_alone();
    logic [31:0] data;
    logic [31:0] previous;
    bit aborted;
    reg_write(TIMEOUT, 32'd1000);
    reg_write(BACKOFF, 32'd40);
    reg_write(SCRATCH, 32'h1111_0000);
    previous = 32'h1111_0000;
    preload_serve(4000);
    wait_script();
    phase = "traffic";
    upd_mode = 1;
    upd_gap_per_mille = 300;
    upd_serve_per_mille = 50;
    request_per_mille = 40;
    wait_cycles(1000);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] pattern;
      pattern = 32'h2222_0000 + 32'(round);
      phase = $sformatf("register reset %0d", round);
      fork
        begin
          if (round < 3) reg_access(1, SCRATCH, pattern, data, aborted);
          else reg_access(0, COUNTERS + BAD_OPS, '0, data, aborted);
        end
        begin
          repeat (1 + round * 2) @(posedge reg_clk);
          reg_reset(6);
        end
      join
      fork
        reg_read(SCRATCH, data);
      join
      if (round < 3 && data != previous && data != pattern) mismatch($sformatf("SCRATCH reads %h after the register reset, expected %h or %h", data, previous, pattern));
      previous = data;
      reg_write(SCRATCH, pattern ^ 32'hffff_ffff);
      reg_expect(SCRATCH, pattern ^ 32'hffff_ffff, "SCRATCH after the register reset");
      previous = pattern ^ 32'hffff_ffff;
      wait_cycles(400);
    end
    reg_reset(10);
    reg_expect(TIMEOUT, 32'd1000, "TIMEOUT kept across the register reset");
    reg_expect(BACKOFF, 32'd40, "BACKOFF kept across the register reset");
    wait_cycles(1000);
    drain(8000);
    finish_checks(1);
  endtask

  // The class-0 queue of a link and bank whose word the sweep reads in the given slot of the link's
  // block. That slot is the queue's 5-bit index reversed, and reversal is its own inverse, so the
  // index is computed and not searched for: a search loop here was unrolled by Verilator at each of
  // the 144 calls and made up two thirds of the testbench's C++.
  function automatic int slot_queue(int link, int slot, int bank);
    return make_queue(bit_reverse11(slot) >> 6, link, CLASS_ASK, bank);
  endfunction

  // a link's request queues come up in a round as one block of 32 indices, placed by the link's
  // reversed number, and the far end sends their grants from before the block to after it
  task automatic void_grants(int link, longint round_start, int rx_resyncs, int target);
    longint block_start;
    block_start = round_start + 16 * bit_reverse11(link << 2);
    while (now < block_start - 400) @(posedge core_clk);
    void_link = link;
    void_from = now + 5 * VOID_SPACING;
    void_to = now + 1000000;
    while (answers[link].size() > 0) begin
      answer_t answer;
      answer = answers[link].pop_front();
      far[link].push_data(KIND_GRANT, answer.queue, answer.amount);

      // resyncs that the rule must drop, stamped far from the expected number and naming a next
      // number that the engine never had
      repeat (rx_resyncs) begin
        far[link].push_ordered(resync_cell(link % 4, seq_t'(far[link].next_seq + SEQ_SPACE / 2), target, 14'd9, seq_t'(far[link].expected - 1)));
      end
      wait_cycles(VOID_SPACING);
    end
    void_to = now;
    if (void_to < block_start + 16 * 32 + 64) mismatch($sformatf("link %0d: grants ended before the sweep passed its request queues", link));
    wait_link_quiet(link, 2000);
    void_link = -1;
  endtask

  // a far-end grant on the link for a queue of the bank, which the engine reports on qm_gnt
  function automatic int far_grant(int link, int index, int bank_index);
    int queue;
    queue = make_queue(index, link, CLASS_DIRECTED, bank_index);
    far[link].push_data(KIND_GRANT, queue, amount_t'(1 + index % 5));
    pending_far[queue]++;
    return queue;
  endfunction

  // the order in which a round-robin arbiter serves the waiting counts, from the requester served last
  function automatic void round_robin_turns(int last, int counts [4], ref int order [$]);
    int left [4];
    bit found;
    left = counts;
    order.delete();
    do begin
      found = 0;
      for (int k = 1; k <= 4 && !found; k++) begin
        if (left[(last + k) % 4] > 0) begin
          last = (last + k) % 4;
          left[last]--;
          order.push_back(last);
          found = 1;
        end
      end
    end while (found);
  endfunction

  // release the grant words held at qm_gnt and collect the given number
  task automatic release_grants(int count);
    longint deadline;
    gnt_order.delete();
    gnt_watch = 1;
    gnt_ready_mode = 0;
    deadline = now + 600;
    while (gnt_order.size() < count && now < deadline) @(posedge core_clk);
    wait_cycles(20);
    gnt_watch = 0;
  endtask

  // the collected grant words against the expected queues, listed by bank or by partition, and
  // compared queue by queue
  function automatic void compare_grants(int expected [$], bit by_partition, string what);
    string seen;
    string wanted;
    string difference;
    int queue;
    seen = "";
    wanted = "";
    difference = "";
    foreach (gnt_order[i]) begin
      queue = int'(gnt_order[i][41:29]);
      seen = {seen, $sformatf(" %0d", by_partition ? int'(gnt_order[i][45:44]) : queue_bank(queue))};
      if (difference == "" && i < expected.size() && queue != expected[i]) begin
        difference = $sformatf("; word %0d is queue %0d of link %0d, expected queue %0d of link %0d", i, queue, queue_link(queue), expected[i], queue_link(expected[i]));
      end
    end
    foreach (expected[i]) wanted = {wanted, $sformatf(" %0d", by_partition ? queue_link(expected[i]) >> 2 : queue_bank(expected[i]))};
    if (difference == "" && gnt_order.size() != expected.size()) difference = $sformatf("; %0d words, expected %0d", gnt_order.size(), expected.size());
    if (difference != "") mismatch($sformatf("%s%s, expected%s%s", what, seen, wanted, difference));
    else $display("%s%s", what, seen);
  endfunction

  // grant words of all four banks wait at qm_gnt, the port register and the skid buffer holding
  // one each, and must then be merged round-robin from the bank served last
  task automatic merge_turns();
    int counts [4];
    int order [$];
    int queues [BANKS][$];
    int expected [$];
    phase = "grant merge turns";
    wait_all_quiet(2000);
    gnt_ready_mode = 2;
    wait_cycles(4);
    expected.push_back(far_grant(13, 20, 3));
    wait_cycles(150);
    if (!qm_gnt_valid) mismatch("a received grant did not reach qm_gnt within 150 cycles");
    expected.push_back(far_grant(9, 20, 2));
    wait_cycles(150);
    counts = '{3, 1, 2, 3};
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < counts[b]; n++) queues[b].push_back(far_grant(4 * b + 1, 21 + n, b));
    end
    wait_cycles(300);
    round_robin_turns(2, counts, order);
    foreach (order[i]) expected.push_back(queues[order[i]].pop_front());
    release_grants(expected.size());
    compare_grants(expected, 0, "grant words held in four banks left on qm_gnt from banks");
    wait_all_quiet(2000);
  endtask

  // A bank's grant queue, and the first partition's landing slots and queue toward the bank, are
  // held full by grants of two of its links, while the other partitions' grants wait in their own
  // landing slots. The bank must then take the slot heads round-robin from the first partition,
  // each partition's cells in the order it accepted them. The first partition's grants are spaced
  // so that it accepts them in the order sent, and only the last draws a busy NACK.
  task automatic delivery_turns(int bank_index);
    int fill;
    int first;
    int run;
    int counts [4];
    int order [$];
    int links [4];
    int second_link;
    int queues [GROUPS][$];
    int expected [$];
    longint busy_before;
    phase = $sformatf("delivery turns toward bank %0d", bank_index);
    wait_all_quiet(2000);
    fill = 10;
    first = bank_index;
    for (int g = 0; g < GROUPS; g++) links[g] = 4 * g + (bank_index + g) % 4;
    second_link = 4 * first + (bank_index + first + 1) % 4;
    gnt_ready_mode = 2;
    wait_cycles(4);
    busy_before = busy_nacks_seen;
    for (int n = 0; n < fill; n++) begin
      queues[first].push_back(far_grant(n % 2 == 0 ? links[first] : second_link, n, bank_index));
      wait_cycles(4);
    end
    wait_cycles(200);
    if (busy_nacks_seen == busy_before) mismatch($sformatf("partition %0d's %0d grants for bank %0d drew no busy NACK, so its queue toward the bank was not full", first, fill, bank_index));
    counts[first] = 0;
    counts[(first + 1) % 4] = 1;
    counts[(first + 2) % 4] = 0;
    counts[(first + 3) % 4] = 2;
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < counts[g]; n++) queues[g].push_back(far_grant(links[g], 16 + n, bank_index));
    end
    wait_cycles(200);
    release_grants(fill + 3);

    // the first partition's grants that the bank held lead, and the rest of them wait their turn
    run = 0;
    while (run < gnt_order.size() && int'(gnt_order[run][45:44]) == first) run++;
    if (run >= fill) mismatch($sformatf("bank %0d took all %0d grants of partition %0d before the other partitions' grants arrived", bank_index, fill, first));
    counts[first] = fill - run;
    for (int n = 0; n < run; n++) expected.push_back(queues[first].pop_front());
    round_robin_turns(first, counts, order);
    foreach (order[i]) expected.push_back(queues[order[i]].pop_front());
    compare_grants(expected, 1, $sformatf("grants for bank %0d left the crossbar from partitions", bank_index));
    wait_all_quiet(2000);
  endtask

  // a write with core_rst_n falling the given time after reg_req rose
  // A write whose reg_ack the master took less than six reg_clk cycles before the fall may keep its
  // value or lose it.
  task automatic write_across_reset(logic [11:0] address, string name, logic [31:0] value, logic [31:0] reset_value, real delay, bit after_clear,
                                    inout int after_fall, inout int near_fall, inout int before_fall);
    logic [31:0] data;
    bit aborted;
    realtime lead;
    string when;
    wait_cycles(4);
    fork
      reg_access(1, address, value, data, aborted);
      begin
        @(posedge reg_req);
        #(delay);
        core_fall();
        core_release(6);
      end
    join
    lead = core_fall_time - reg_ack_time;
    if (aborted) mismatch($sformatf("%s write of %h with core_rst_n falling %0.2f ns after reg_req was dropped", name, value, delay));
    if (after_clear) begin
      wait_ready();
    end else begin
      while (!group_ready[0]) @(posedge core_clk);
      wait_cycles(2);
    end
    reg_read(address, data);
    if (lead < 0.0) when = $sformatf("acknowledged %0.3f ns after core_rst_n fell", -lead);
    else when = $sformatf("acknowledged %0.3f ns before core_rst_n fell", lead);
    if (lead < 0.0) begin
      after_fall++;
      if (data !== value) begin
        mismatch($sformatf("%s write of %h with core_rst_n falling %0.2f ns after reg_req, %s, reads %h after the reset, expected the written value",
                           name, value, delay, when, data));
      end
    end else if (lead < WRITE_KEEP_CYCLES * REG_PERIOD) begin
      near_fall++;
      if (data !== value && data !== reset_value) begin
        mismatch($sformatf("%s write of %h with core_rst_n falling %0.2f ns after reg_req, %s, reads %h after the reset, expected %h or %h",
                           name, value, delay, when, data, value, reset_value));
      end
    end else begin
      before_fall++;
      if (data !== reset_value) begin
        mismatch($sformatf("%s write of %h with core_rst_n falling %0.2f ns after reg_req, %s, reads %h after the reset, expected the reset value %h",
                           name, value, delay, when, data, reset_value));
      end
    end
  endtask

  // a SCRATCH write with core_rst_n falling the given time after reg_req rose and again the given
  // gap after the first fall
  task automatic write_across_two_resets(logic [31:0] value, real delay, real gap);
    logic [31:0] data;
    bit aborted;
    int acks_before;
    realtime first_fall;
    realtime lead;
    wait_cycles(4);
    acks_before = reg_acks;
    fork
      reg_access(1, SCRATCH, value, data, aborted);
      begin
        @(posedge reg_req);
        #(delay);
        core_fall();
        first_fall = core_fall_time;
        core_release(6);
        #(first_fall + gap - $realtime);
        core_fall();
        core_release(6);
      end
    join
    lead = first_fall - reg_ack_time;
    if (aborted) mismatch($sformatf("SCRATCH write of %h with core resets %0.2f and %0.2f ns after reg_req was dropped", value, delay, delay + gap));

    // reg_ack after the first fall, so the written value must outlast that reset
    if (lead >= 0.0) begin
      mismatch($sformatf("SCRATCH write of %h acknowledged %0.3f ns before the first of two core resets, expected after it", value, lead));
    end

    while (!group_ready[0]) @(posedge core_clk);
    repeat (30) @(posedge reg_clk);
    if (reg_acks - acks_before != 1) begin
      mismatch($sformatf("SCRATCH write of %h with core resets %0.2f and %0.2f ns after reg_req drew %0d reg_ack pulses, expected one",
                         value, delay, delay + gap, reg_acks - acks_before));
    end
    reg_read(SCRATCH, data);
    if (data !== value) begin
      mismatch($sformatf("SCRATCH write of %h with core resets %0.2f and %0.2f ns after reg_req, acknowledged %0.3f ns after the first, reads %h after both",
                         value, delay, delay + gap, -lead, data));
    end
  endtask

  // a write whose reg_ack comes while a core reset of WRITE_RESET_NS runs, with reg_rst_n falling
  // the given offset after that reg_ack and staying low four reg_clk cycles, or with no register reset
  task automatic write_then_reg_reset(logic [11:0] address, string name, logic [31:0] value, real delay, real offset, bit reg_reset_on);
    logic [31:0] data;
    bit aborted;
    int acks_before;
    bit ack_in_reset;
    realtime start_at;
    realtime ack_at;
    realtime reg_rise_at;
    realtime core_rise_at;
    realtime ack_after;
    realtime core_low;
    realtime release_lead;
    string what;

    // let the last access's watch end, so that the core side sees the write a fixed time after reg_req rises
    repeat (8) @(posedge reg_clk);
    acks_before = reg_acks;
    ack_in_reset = 0;
    start_at = $realtime;
    fork
      reg_access(1, address, value, data, aborted);

      // core reset, whose release adds 0.6 of a core_clk period before the pin rises
      begin
        @(posedge reg_req);
        #(delay);
        core_fall();
        #(WRITE_RESET_NS - core_period * 0.6);
        core_release(0);
      end

      // register reset after the master took reg_ack
      begin
        wait (reg_acks != acks_before);
        ack_at = reg_ack_time;
        ack_in_reset = !core_rst_n;
        if (reg_reset_on && ack_in_reset) begin
          #(ack_at + offset - $realtime);
          reg_rst_n = 0;
          #(REG_RESET_CYCLES * REG_PERIOD);
          reg_rst_n = 1;
          reg_rise_at = $realtime;
        end
      end

      // end of the core reset
      begin
        wait (core_fall_time >= start_at && core_rst_n);
        core_rise_at = $realtime;
      end
    join
    ack_after = ack_at - core_fall_time;
    core_low = core_rise_at - core_fall_time;
    release_lead = core_rise_at - reg_rise_at;
    if (reg_reset_on) what = $sformatf("reg_rst_n falling %0.2f ns after reg_ack and rising %0.3f ns before core_rst_n", offset, release_lead);
    else what = "no register reset";

    // the case holds only with reg_ack inside the core reset
    if (!ack_in_reset) begin
      mismatch($sformatf("%s write of %h: reg_ack %0.3f ns after core_rst_n fell, with core_rst_n low %0.3f ns, expected inside the core reset",
                         name, value, ack_after, core_low));
    end

    // The write keeps its value only if reg_rst_n rises at least 13 ns before core_rst_n, so a
    // shorter lead is a fault of the case, not of the design.
    if (reg_reset_on && ack_in_reset && release_lead < REG_RELEASE_LEAD_NS) begin
      mismatch($sformatf("case set up wrongly: %s write of %h with reg_rst_n falling %0.2f ns after reg_ack rises %0.3f ns before core_rst_n, at least %0.1f ns needed",
                         name, value, offset, release_lead, REG_RELEASE_LEAD_NS));
    end

    wait_ready();
    reg_read(address, data);
    $display("%s write of %h: reg_ack %0.3f ns after core_rst_n fell, %s, core_rst_n low %0.3f ns, reads %h",
             name, value, ack_after, what, core_low, data);
    if (data !== value) mismatch($sformatf("%s write of %h with %s, acknowledged %0.3f ns after core_rst_n fell, reads %h once qm_upd_ready is high again",
                                           name, value, what, ack_after, data));
  endtask

  // register map, read-clear counters and the events that they count
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [11:0] reserved [$];
    longint issued;
    longint replays_before;
    int link;
    int queue;
    longint round_start;
    longint resyncs_before;
    int void_links [2];
    int target;
    int turn_links [4];
    int turn_order [18];
    longint turn_end;
    watchdog_cycles = 100000;
    start_up();
    answer_enable = 0;

    void_links = '{6, 3};

    // banks whose words share a sweep slot, two to a slot, in the order that round-robin sends
    // them from the bank served last, and -1 for none
    turn_links = '{2, 4, 8, 12};
    turn_order = '{3, -1, 1, 3, 1, 3, 1, -1, 3, 1, 0, -1, 1, 0, 2, -1, 0, 2};

    phase = "reset values";
    reg_expect(ID, 32'h5254_5801, "ID");
    reg_expect(SWEEP_INTERVAL, 32'd65536, "SWEEP_INTERVAL");
    reg_expect(TIMEOUT, 32'd2048, "TIMEOUT");
    reg_expect(BACKOFF, 32'd32, "BACKOFF");
    reg_expect(RETRY_LIMIT, 32'd7, "RETRY_LIMIT");
    reg_expect(SCRATCH, 32'd0, "SCRATCH");
    reg_expect(LINK_FAILED, 32'd0, "LINK_FAILED");
    reg_expect(SWEEP_STATUS, 32'd0, "SWEEP_STATUS");
    for (int i = 0; i < COUNTER_COUNT; i++) reg_expect(COUNTERS + 12'(i), 32'd0, "counter after reset");

    phase = "read and write";
    patterns[0] = 32'hffff_ffff;
    patterns[1] = 32'ha5a5_a5a5;
    patterns[2] = 32'h5a5a_5a5a;
    patterns[3] = 32'h0001_8000;
    foreach (patterns[i]) begin
      reg_write(SWEEP_INTERVAL, patterns[i]);
      reg_write(TIMEOUT, patterns[i]);
      reg_write(BACKOFF, patterns[i]);
      reg_write(RETRY_LIMIT, patterns[i]);
      reg_write(SCRATCH, patterns[i]);
      reg_expect(SWEEP_INTERVAL, patterns[i], "SWEEP_INTERVAL");
      reg_expect(TIMEOUT, patterns[i] & 32'h0000_ffff, "TIMEOUT");
      reg_expect(BACKOFF, patterns[i] & 32'h0000_00ff, "BACKOFF");
      reg_expect(RETRY_LIMIT, patterns[i] & 32'h0000_0007, "RETRY_LIMIT");
      reg_expect(SCRATCH, patterns[i], "SCRATCH");
    end
    reg_write(SWEEP_INTERVAL, 32'd65536);
    reg_write(TIMEOUT, 32'd2048);
    reg_write(BACKOFF, 32'd32);
    reg_write(RETRY_LIMIT, 32'd7);
    reg_write(SCRATCH, 32'h0bad_cafe);

    phase = "read-only";
    reg_write(ID, 32'd0);
    reg_write(LINK_FAILED, 32'hffff_ffff);
    reg_write(SWEEP_STATUS, 32'hffff_ffff);
    for (int i = 0; i < COUNTER_COUNT; i++) reg_write(COUNTERS + 12'(i), 32'hffff_ffff);
    reg_expect(ID, 32'h5254_5801, "ID after a write");
    reg_expect(LINK_FAILED, 32'd0, "LINK_FAILED after a write");
    reg_expect(SWEEP_STATUS, 32'd0, "SWEEP_STATUS after a write");
    for (int i = 0; i < COUNTER_COUNT; i++) reg_expect(COUNTERS + 12'(i), 32'd0, "counter after a write");

    phase = "reserved addresses";
    reserved = '{12'h006, 12'h007, 12'h00a, 12'h00b, 12'h00c, 12'h00d, 12'h00e, 12'h00f, 12'h020, 12'h021,
                 12'h030, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'h801, 12'h802, 12'h805, 12'h810, 12'h81a, 12'hfff};
    foreach (reserved[i]) reg_write(reserved[i], 32'hffff_ffff);
    foreach (reserved[i]) reg_expect(reserved[i], 32'd0, "reserved address");
    reg_expect(SWEEP_INTERVAL, 32'd65536, "SWEEP_INTERVAL after writes to reserved addresses");
    reg_expect(TIMEOUT, 32'd2048, "TIMEOUT after writes to reserved addresses");
    reg_expect(BACKOFF, 32'd32, "BACKOFF after writes to reserved addresses");
    reg_expect(RETRY_LIMIT, 32'd7, "RETRY_LIMIT after writes to reserved addresses");
    reg_expect(SCRATCH, 32'h0bad_cafe, "SCRATCH after writes to reserved addresses");

    phase = "back to back";
    reg_back_to_back = 1;
    fork
      reg_write(SCRATCH, 32'h1357_9bdf);
      begin
        #0.01;
        reg_expect(SCRATCH, 32'h1357_9bdf, "SCRATCH read right after its write");
      end
      begin
        #0.02;
        reg_expect(ID, 32'h5254_5801, "ID read back to back");
      end
    join
    reg_back_to_back = 0;

    // steps of 0.45 ns, staggered against both clocks
    phase = "writes across a core reset";
    begin
      int after_fall;
      int near_fall;
      int before_fall;
      int writes;
      int acks_before;
      after_fall = 0;
      near_fall = 0;
      before_fall = 0;
      acks_before = reg_acks;
      for (int step = 0; step <= 132; step++) begin
        write_across_reset(SCRATCH, "SCRATCH", 32'h5c00_0000 + 32'(step), 32'd0, 0.45 * step, 0, after_fall, near_fall, before_fall);
      end
      write_across_reset(SCRATCH, "SCRATCH", 32'h5c00_0100, 32'd0, 16.2, 1, after_fall, near_fall, before_fall);
      write_across_reset(TIMEOUT, "TIMEOUT", 32'd3000, 32'd2048, 11.7, 1, after_fall, near_fall, before_fall);
      write_across_reset(BACKOFF, "BACKOFF", 32'h0000_005a, 32'd32, 15.3, 1, after_fall, near_fall, before_fall);
      write_across_reset(RETRY_LIMIT, "RETRY_LIMIT", 32'd3, 32'd7, 19.1, 1, after_fall, near_fall, before_fall);
      write_across_reset(SWEEP_INTERVAL, "SWEEP_INTERVAL", 32'd0, 32'd65536, 13.4, 1, after_fall, near_fall, before_fall);
      $display("writes across a core reset: %0d acknowledged after the fall, %0d less than %0d reg_clk cycles before it, %0d earlier",
               after_fall, near_fall, WRITE_KEEP_CYCLES, before_fall);
      if (after_fall == 0 || before_fall == 0) mismatch("the writes across a core reset did not reach both sides of the fall");

      // one reg_ack for each write and its read, none for a repeated write
      repeat (20) @(posedge reg_clk);
      writes = after_fall + near_fall + before_fall;
      if (reg_acks - acks_before != 2 * writes) begin
        mismatch($sformatf("%0d reg_ack pulses for %0d writes across a core reset and their reads", reg_acks - acks_before, writes));
      end
    end

    // a second core reset while the register side repeats the write: with the repeat still held,
    // performed but not yet acknowledged, and acknowledged
    phase = "writes across two core resets";
    write_across_two_resets(32'h6d00_0001, 20.0, 24.25);
    write_across_two_resets(32'h6d00_0002, 20.0, 30.0);
    write_across_two_resets(32'h6d00_0003, 20.0, 40.0);

    // register reset after the reg_ack of a write acknowledged during a core reset
    // core_rst_n falls 9.3 to 10.8 ns after reg_req rose, just after the core side has seen the
    // request, so the write is performed before the reset acts and reg_ack comes about 14 ns into it.
    // Offsets of reg_rst_n from reg_ack run over 0 to 8 reg_clk cycles, each at another fraction.
    phase = "register reset after a write's reg_ack";
    begin
      real offsets [11];
      logic [31:0] value;
      logic [31:0] previous;
      offsets = '{1.3, 4.9, 8.6, 12.2, 15.7, 19.5, 23.1, 26.8, 30.4, 34.0, 35.8};
      previous = 32'h6d00_0003;
      foreach (offsets[i]) begin
        do value = $urandom; while (value == '0 || value == previous);
        write_then_reg_reset(SCRATCH, "SCRATCH", value, 9.3 + 0.15 * i, offsets[i], 1);
        previous = value;
      end
      write_then_reg_reset(TIMEOUT, "TIMEOUT", 32'($urandom_range(8191, 2049)), 9.45, 6.5, 1);
      do value = 32'($urandom_range(255)); while (value == 32'd32);
      write_then_reg_reset(BACKOFF, "BACKOFF", value, 9.75, 17.9, 1);
      write_then_reg_reset(RETRY_LIMIT, "RETRY_LIMIT", 32'($urandom_range(6)), 10.05, 28.3, 1);
      write_then_reg_reset(SWEEP_INTERVAL, "SWEEP_INTERVAL", $urandom_range(32'hffff_ffff, 32'h0010_0000), 10.35, 33.1, 1);
      do value = $urandom; while (value == '0 || value == previous);
      write_then_reg_reset(SCRATCH, "SCRATCH", value, 9.6, 0.0, 0);
    end

    reg_write(SWEEP_INTERVAL, 32'd65536);
    reg_write(TIMEOUT, 32'd2048);
    reg_write(BACKOFF, 32'd32);
    reg_write(RETRY_LIMIT, 32'd7);

    phase = "bad_ops";
    for (int n = 0; n < 7; n++) upd_script.push_back(qm_update(OP_RESERVED, n, make_queue(n, n, CLASS_GIVE, n % BANKS), amount_t'(n)));
    wait_script();
    expect_counter(BAD_OPS, 7, "bad_ops");
    expect_counter(BAD_OPS, 0, "bad_ops read again");

    phase = "live_updates";
    for (int n = 0; n < 20; n++) push_update((n % 3 == 0) ? OP_CLEAR : OP_REQUEST, make_queue(n, n % LINKS, CLASS_GIVE, n % BANKS), 1 + n);
    wait_script();
    wait_all_quiet(2000);
    expect_counter(LIVE_UPDATES, 20, "live_updates");

    phase = "rx_bad and duplicates";
    link = 2;
    wait_link_quiet(link, 2000);
    far[link].push_raw(data_cell(link % 4, 3'd0, '0, 0, '0));
    far[link].push_raw(data_cell(link % 4, 3'd0, 12'd5, 7, 14'd3));
    far[link].push_raw(data_cell(link % 4, 3'd7, '0, 0, '0));
    far[link].push_raw(data_cell(link % 4, 3'd7, 12'd99, 1, 14'd1));
    far[link].push_raw(data_cell(link % 4, KIND_GRANT, seq_t'(far[link].next_seq + WINDOW), make_queue(1, link, CLASS_ASK, 0), 14'd1));
    far[link].push_raw(data_cell(link % 4, KIND_GRANT, seq_t'(far[link].next_seq + SEQ_SPACE / 2), make_queue(1, link, CLASS_ASK, 0), 14'd1));
    far[link].push_raw(data_cell(link % 4, KIND_GRANT, seq_t'(far[link].next_seq - 1), make_queue(1, link, CLASS_ASK, 0), 14'd1));
    far[link].push_raw(data_cell(link % 4, KIND_GRANT, seq_t'(far[link].next_seq - WINDOW), make_queue(1, link, CLASS_ASK, 0), 14'd1));
    wait_cycles(60);
    expect_counter(RX_BAD, 6, "rx_bad");
    expect_counter(RX_DUPLICATES, 2, "rx_duplicates");

    phase = "replays";
    link = 4;
    queue = make_queue(3, link, CLASS_GIVE, 1);
    replays_before = tx_replays_seen[link];
    far[link].hold_acks = 1;
    push_update(OP_REQUEST, queue, 9);
    wait_script();
    wait_cycles(40);
    far[link].push_raw(nack_cell(link % 4, seq_t'(far[link].pin_next - 1), 0));
    wait_cycles(40);
    far[link].push_raw(nack_cell(link % 4, seq_t'(far[link].pin_next - 1), 0));
    wait_cycles(40);
    far[link].hold_acks = 0;
    wait_link_quiet(link, 1000);
    expect_counter(TX_REPLAYS, 2, "tx_replays after two NACKs");
    if (tx_replays_seen[link] - replays_before != 2) mismatch($sformatf("link %0d sent %0d replays for two NACKs", link, tx_replays_seen[link] - replays_before));

    phase = "timeouts";
    link = 7;
    queue = make_queue(3, link, CLASS_GIVE, 2);
    reg_write(TIMEOUT, 32'd300);
    replays_before = tx_replays_seen[link];
    far[link].hold_acks = 1;
    push_update(OP_REQUEST, queue, 4);
    wait_script();
    wait_cycles(1400);
    far[link].hold_acks = 0;
    wait_link_quiet(link, 1000);
    reg_write(TIMEOUT, 32'd2048);
    expect_counter(TX_TIMEOUTS, tx_replays_seen[link] - replays_before, "tx_timeouts");
    expect_counter(TX_REPLAYS, tx_replays_seen[link] - replays_before, "tx_replays after timeouts");
    if (tx_replays_seen[link] - replays_before < 1) mismatch($sformatf("link %0d never timed out in 1,400 cycles at TIMEOUT 300", link));

    phase = "read-clear under load";
    issued = 0;
    fork
      begin
        for (int n = 0; n < 600; n++) begin
          upd_script.push_back(qm_update(OP_RESERVED, n % LINKS, make_queue(n % 32, n % LINKS, CLASS_GIVE, n % BANKS), '0));
          issued++;
          wait_cycles(2);
        end
      end
      begin
        for (int n = 0; n < 40; n++) reg_read(COUNTERS + BAD_OPS, data);
      end
    join
    wait_script();
    expect_counter(BAD_OPS, issued, "bad_ops read while counting");

    merge_turns();
    for (int b = 0; b < BANKS; b++) delivery_turns(b);

    // words written before round 1: link 0's stay quiet, so every resync of theirs must be sent, while
    // links 6 and 3 hold the far end's grants for their request queues until the sweep reaches them
    phase = "sweep status";
    far[0].push_data(KIND_GRANT, make_queue(8, 0, CLASS_ASK, 0), 5);
    pending_far[make_queue(8, 0, CLASS_ASK, 0)]++;
    for (int n = 0; n < 32; n++) push_update(OP_REQUEST, make_queue(n / 4, 0, CLASS_ASK, n % 4), 1 + n % 5);
    foreach (void_links[k]) begin
      for (int n = 0; n < 4 * 32; n++) push_update(OP_REQUEST, make_queue(n / 4, void_links[k], CLASS_ASK, n % 4), 1 + n % 7);
    end

    // on one link of each partition, words of two banks in one slot, whose resyncs meet at the
    // crossbar's output in the same cycle
    turn_end = 0;
    foreach (turn_links[g]) begin
      turn_watch[turn_links[g]] = 1;
      turn_queues[turn_links[g]].delete();
      if (16 * bit_reverse11(turn_links[g] << 2) > turn_end) turn_end = 16 * bit_reverse11(turn_links[g] << 2);
      foreach (turn_order[k]) begin
        if (turn_order[k] >= 0) push_update(OP_REQUEST, slot_queue(turn_links[g], k / 2, turn_order[k]), amount_t'(1 + k % 2));
      end
    end
    turn_end += 16 * ($size(turn_order) / 2) + 200;
    wait_script();
    begin
      longint deadline;
      deadline = now + 3000;
      while ((answers[0].size() != 32 || answers[6].size() != 4 * 32 || answers[3].size() != 4 * 32) && now < deadline) @(posedge core_clk);
      if (answers[0].size() != 32 || answers[6].size() != 4 * 32 || answers[3].size() != 4 * 32) begin
        mismatch($sformatf("%0d, %0d and %0d requests reached the far ends of links 0, 6 and 3", answers[0].size(), answers[6].size(), answers[3].size()));
      end
    end
    wait_cycles(100);
    resyncs_before = resyncs_sent[0];
    reg_write(SWEEP_INTERVAL, 32'd100);
    round_start = now;

    // Link 1 takes a grant for bank 3 every VOID_SPACING cycles while the sweep reads link 2's
    // slots, so partition 0 shows cells of another link at its crossbar output all the while.
    // The held-link guard is per link and bank, so none of link 2's resyncs may be voided.
    fork
      begin
        while (now < round_start + 16 * bit_reverse11(turn_links[0] << 2) - 100) @(posedge core_clk);
        for (int n = 0; n < 32; n++) begin
          void'(far_grant(1, n, 3));
          wait_cycles(VOID_SPACING);
        end
      end
    join_none
    wait_cycles(40);
    reg_expect(SWEEP_STATUS, 32'h0000_0003, "round 1 running");
    reg_write(SWEEP_INTERVAL, 32'd0);
    // a round is counted when it completes
    expect_counter(SWEEP_ROUNDS, 0, "sweep_rounds while round 1 runs");
    wait_cycles(2000);
    reg_expect(SWEEP_STATUS, 32'h0000_0003, "round 1 still running after SWEEP_INTERVAL 0");
    if (resyncs_sent[0] - resyncs_before < 32) begin
      mismatch($sformatf("link 0 sent %0d resyncs for the 32 words written before round 1, with no cell accepted since", resyncs_sent[0] - resyncs_before));
    end

    // each pair leaves the crossbar in round-robin order, which the link's in-order queue keeps
    while (now < round_start + turn_end) @(posedge core_clk);
    foreach (turn_links[g]) begin
      int link_turn;
      string seen;
      string expected;
      bit same;
      link_turn = turn_links[g];
      turn_watch[link_turn] = 0;
      seen = "";
      expected = "";
      same = 1;
      foreach (turn_queues[link_turn][i]) seen = {seen, $sformatf(" %0d", queue_bank(turn_queues[link_turn][i]))};
      foreach (turn_order[k]) begin
        if (turn_order[k] < 0) continue;
        expected = {expected, $sformatf(" %0d", turn_order[k])};
      end
      begin
        int i;
        i = 0;
        foreach (turn_order[k]) begin
          if (turn_order[k] < 0) continue;
          if (i >= turn_queues[link_turn].size() || turn_queues[link_turn][i] != slot_queue(link_turn, k / 2, turn_order[k])) same = 0;
          i++;
        end
        if (i != turn_queues[link_turn].size()) same = 0;
      end
      if (!same) mismatch($sformatf("link %0d: resyncs read in one slot left partition %0d's crossbar output from banks%s, expected%s", link_turn, g, seen, expected));
    end
    wait_link_quiet(1, 2000);

    // on the second link the far end also sends resyncs that the rule drops, so the voided ones
    // wait at the head of the queue while resyncs arrive on the same link
    phase = "void resyncs";
    target = make_queue(1, void_links[1], CLASS_DIRECTED, 2);
    push_update(OP_CREDIT, target, 500);
    wait_script();
    foreach (void_links[k]) begin
      int rx_resyncs;
      longint received_resyncs;
      longint voided;
      rx_resyncs = (k == 1) ? VOID_RX_RESYNCS : 0;
      received_resyncs = longint'(answers[void_links[k]].size()) * rx_resyncs;
      read_counters();
      counter_total[RESYNCS_DROPPED] = 0;
      counter_total[RESYNCS_SKIPPED] = 0;
      void_grants(void_links[k], round_start, rx_resyncs, target);
      read_counters();
      voided = counter_total[RESYNCS_DROPPED] - received_resyncs;
      $display("link %0d: %0d resyncs voided, %0d skipped, %0d received and dropped", void_links[k], voided, counter_total[RESYNCS_SKIPPED], received_resyncs);
      if (voided + counter_total[RESYNCS_SKIPPED] != 4 * 32 || voided < 64) begin
        mismatch($sformatf("%0d resyncs voided and %0d skipped while link %0d accepted grants, expected all 128 of its words, at least 64 voided",
                           voided, counter_total[RESYNCS_SKIPPED], void_links[k]));
      end
    end

    // the dropped resyncs left the target queue's count alone, so its grant covers the new request only
    push_update(OP_REQUEST, target, 3);
    push_update(OP_CREDIT, target, 0);
    wait_script();
    wait_link_quiet(void_links[1], 2000);
    drain(4000);
    finish_checks(1);
  endtask

  // one link's acks held while the other links and the sweep run
  task automatic test_held_acks();
    longint taken_before;
    longint grants_before;
    longint cells_before [LINKS];
    int held;
    int resyncs_before;
    watchdog_cycles = 30000;
    start_up();
    reg_write(SWEEP_INTERVAL, 32'd2500);
    poll_sweep = 1;
    fork
      sweep_poller();
    join_none
    preload_serve(4000);
    wait_script();

    phase = "fill";
    held = 6;
    far[held].hold_acks = 1;
    for (int n = 0; n < WINDOW + 4; n++) push_update(OP_REQUEST, make_queue(n % 32, held, (n / 32) % 2, n % BANKS), 1 + n % 5);
    wait_script();
    upd_avoid_link = held;
    upd_mode = 1;
    upd_gap_per_mille = 300;
    upd_serve_per_mille = 60;
    request_per_mille = 50;
    wait_cycles(300);

    phase = "held";
    taken_before = upd_taken_total;
    grants_before = gnt_words;
    for (int link = 0; link < LINKS; link++) cells_before[link] = tx_cells_link[link];
    resync_audit = 1;
    resyncs_before = resyncs_in_round;
    wait_cycles(4500);
    if (far[held].max_in_flight != WINDOW) mismatch($sformatf("link %0d filled its window to %0d entries, expected %0d", held, far[held].max_in_flight, WINDOW));
    if (upd_taken_total - taken_before < 1000) mismatch($sformatf("only %0d updates taken while link %0d was held", upd_taken_total - taken_before, held));
    if (gnt_words - grants_before < 100) mismatch($sformatf("only %0d grant words while link %0d was held", gnt_words - grants_before, held));
    for (int link = 0; link < LINKS; link++) begin
      if (link != held && tx_cells_link[link] - cells_before[link] < 100) mismatch($sformatf("link %0d sent %0d cells while link %0d was held", link, tx_cells_link[link] - cells_before[link], held));
    end
    if (rounds_started == 0 || resyncs_in_round == resyncs_before) mismatch("the sweep sent no resyncs while a link was held");
    resync_audit = 0;
    poll_sweep = 0;
    far[held].hold_acks = 0;
    upd_avoid_link = -1;
    drain(10000);
    finish_checks(1);
    if (counter_total[GRANTS_DEFERRED] == 0) mismatch("no grant was deferred for the held link");
    if (counter_total[RESYNCS_SKIPPED] == 0) mismatch("no resync was skipped for the held link");
    $display("held acks: %0d grants deferred, %0d resyncs skipped", counter_total[GRANTS_DEFERRED], counter_total[RESYNCS_SKIPPED]);
  endtask

  // qm_gnt_ready low for 10,000 cycles, with busy NACKs and no entry at its retry limit
  task automatic test_busy();
    logic [31:0] data;
    int worst;
    longint ignored;
    watchdog_cycles = 40000;
    start_up();
    preload_serve(4000);
    wait_script();
    phase = "exchange";
    upd_mode = 1;
    upd_gap_per_mille = 200;
    upd_serve_per_mille = 50;
    request_per_mille = 30;
    wait_cycles(1500);
    phase = "grants held";
    gnt_ready_mode = 2;
    for (int n = 0; n < 20; n++) begin
      wait_cycles(500);
      reg_read(LINK_FAILED, data);
      if (data != 0) mismatch($sformatf("LINK_FAILED reads %h while qm_gnt_ready is held low", data));
    end
    gnt_ready_mode = 0;
    phase = "release";
    wait_cycles(1000);
    drain(12000);
    finish_checks(1);
    worst = 0;
    ignored = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (far[link].max_retries > worst) worst = far[link].max_retries;
      ignored += far[link].busy_ignored;
    end
    if (worst >= 7) mismatch($sformatf("a far-end entry reached %0d timeouts", worst));
    if (busy_nacks_seen == 0 || counter_total[RX_BUSY_DROPS] == 0) mismatch("no busy NACK while qm_gnt_ready was held low");
    $display("busy: %0d busy NACKs seen, %0d busy drops counted, %0d ignored by the far ends, far-end worst retry count %0d", busy_nacks_seen, counter_total[RX_BUSY_DROPS], ignored, worst);
  endtask

  // resync rule at the engine's RX side, far-end link-init and stale replies
  task automatic test_protocol();
    int link;
    int target;
    int other;
    seq_t head;
    int init_links [3];
    watchdog_cycles = 20000;
    start_up();
    answer_enable = 0;
    phase = "resync rule";
    link = 10;
    target = make_queue(1, link, CLASS_DIRECTED, 2);
    other = make_queue(2, link, CLASS_ASK, 1);
    push_update(OP_CREDIT, target, 500);
    wait_script();
    wait_link_quiet(link, 2000);
    clear_counters();

    // applied, with every cell delivered both ways and both windows empty
    far[link].push_resync(target, 14'd7);
    wait_cycles(60);
    bank.rx_resync(target, 14'd7);
    push_update(OP_CREDIT, target, 0);
    wait_script();
    wait_link_quiet(link, 2000);

    // stamp ahead of the expected number
    far[link].push_ordered(resync_cell(link % 4, seq_t'(far[link].next_seq + 1), target, 14'd9, far[link].expected));
    wait_cycles(60);
    push_update(OP_REQUEST, target, 3);
    push_update(OP_CREDIT, target, 0);
    wait_script();
    wait_link_quiet(link, 2000);

    // received bitmap not empty, one cell lost ahead of the resync
    loss_from_engine[link] = 1000;
    far[link].push_data(KIND_GRANT, other, 5);
    pending_far[other]++;
    wait_cycles(10);
    loss_from_engine[link] = 0;
    far[link].push_data(KIND_GRANT, other, 6);
    pending_far[other]++;
    far[link].push_ordered(resync_cell(link % 4, seq_t'(far[link].next_seq - 1), target, 14'd20, far[link].expected));
    wait_cycles(200);
    wait_link_quiet(link, 3000);

    // the receiver's own cell not yet acknowledged
    far[link].hold_acks = 1;
    push_update(OP_REQUEST, make_queue(3, link, CLASS_GIVE, 0), 2);
    wait_script();
    wait_cycles(40);
    far[link].push_resync(target, 14'd30);
    wait_cycles(60);
    far[link].hold_acks = 0;
    wait_link_quiet(link, 2000);

    // peer_expected behind the receiver's next number
    far[link].push_ordered(resync_cell(link % 4, far[link].next_seq, target, 14'd40, seq_t'(far[link].expected - 1)));
    wait_cycles(60);
    push_update(OP_CREDIT, target, 0);
    push_update(OP_REQUEST, target, 1);
    push_update(OP_CREDIT, target, 0);
    wait_script();
    wait_link_quiet(link, 2000);
    expect_counter(RESYNCS_DROPPED, 4, "resyncs_dropped");

    // far-end link-init with cells of the engine unacknowledged
    phase = "far-end init";
    link = 11;
    far[link].hold_acks = 1;
    for (int n = 0; n < 3; n++) push_update(OP_REQUEST, make_queue(4 + n, link, CLASS_GIVE, n), 5 + n);
    wait_script();
    wait_cycles(60);
    head = far[link].engine_head;
    watch_seq[link] = head;
    watch_tx[link].delete();
    watch_armed[link] = 1;
    far[link].hold_acks = 0;
    far[link].ack_pending = 0;
    far[link].start_init(seq_t'(far[link].next_seq + 100));
    wait_cycles(100);
    if (far[link].await_reply) mismatch($sformatf("link %0d: no reply to the far end's link-init", link));
    if (far[link].repeat_from != head) mismatch($sformatf("link %0d: link-init reply names %0d, oldest unacknowledged is %0d", link, far[link].repeat_from, head));
    if (watch_tx[link].size() == 0) mismatch($sformatf("link %0d: cell %0d not replayed after the far end's link-init", link, head));
    watch_armed[link] = 0;
    wait_link_quiet(link, 3000);
    for (int n = 0; n < 3; n++) begin
      far[link].push_data(KIND_GRANT, make_queue(6, link, CLASS_ASK, n), 1 + n);
      pending_far[make_queue(6, link, CLASS_ASK, n)]++;
    end
    push_update(OP_REQUEST, make_queue(7, link, CLASS_GIVE, 3), 3);
    wait_script();
    wait_link_quiet(link, 2000);

    // the far end restarts after acknowledging a cell by its ack map alone
    phase = "init after map ack";
    link = 12;
    wait_link_quiet(link, 2000);
    far[link].gap_nacks = 0;
    loss_to_engine[link] = 1000;
    head = far[link].pin_next;
    push_update(OP_REQUEST, make_queue(9, link, CLASS_GIVE, 0), 3);
    wait_script();
    while (far[link].pin_next == head) @(posedge core_clk);
    loss_to_engine[link] = 0;
    push_update(OP_REQUEST, make_queue(9, link, CLASS_GIVE, 1), 4);
    wait_script();
    wait_cycles(60);
    if (far[link].received_count != 1) mismatch($sformatf("link %0d: far end holds %0d cells beyond its expected number, expected 1", link, far[link].received_count));
    far[link].start_init(seq_t'(far[link].next_seq + 100));
    wait_cycles(300);
    if (far[link].expected != far[link].pin_next) begin
      mismatch($sformatf("link %0d: after the far end's link-init it expects %0d, the engine has sent up to %0d and replays nothing more (cycle %0d)",
                         link, far[link].expected, far[link].pin_next, now));
    end
    far[link].gap_nacks = 1;
    wait_link_quiet(link, 3000);

    // stale init reply
    phase = "stale reply";
    far[link].push_raw(init_cell(link % 4, 1, 12'd77));
    wait_cycles(40);
    for (int n = 0; n < 3; n++) begin
      far[link].push_data(KIND_GRANT, make_queue(8, link, CLASS_ASK, n), 2 + n);
      pending_far[make_queue(8, link, CLASS_ASK, n)]++;
    end
    wait_link_quiet(link, 2000);

    // far-end link-init with a window long enough that every entry's replay shows
    phase = "far-end init, long window";
    init_links = '{13, 15, 6};
    foreach (init_links[k]) begin
      int count;
      link = init_links[k];
      wait_link_quiet(link, 2000);
      far[link].hold_acks = 1;
      head = far[link].pin_next;
      count = 5;
      while (((head + count) & 4) == 0) count++;
      for (int n = 0; n < count; n++) push_update(OP_REQUEST, make_queue(12 + n, link, CLASS_GIVE, n % BANKS), 2 + n);
      wait_script();
      wait_cycles(60);
      if (far[link].pin_next != seq_t'(head + count)) mismatch($sformatf("link %0d sent up to %0d, expected %0d", link, far[link].pin_next, seq_t'(head + count)));
      far[link].hold_acks = 0;
      far[link].ack_pending = 0;
      far[link].start_init(seq_t'(far[link].next_seq + 200));
      wait_cycles(150);
      if (far[link].await_reply) mismatch($sformatf("link %0d: no reply to the far end's link-init", link));
      if (far[link].repeat_from != head) mismatch($sformatf("link %0d: link-init reply names %0d, oldest unacknowledged is %0d", link, far[link].repeat_from, head));
      if (far[link].expected != far[link].pin_next) begin
        mismatch($sformatf("link %0d: after the far end's link-init it expects %0d, the engine has sent up to %0d (cycle %0d)",
                           link, far[link].expected, far[link].pin_next, now));
      end
      wait_link_quiet(link, 3000);
    end

    // a cell waits for the framer's last credit, then a NACK waits behind a replay that has none
    phase = "last credit";
    link = 13;
    begin
      longint deadline;
      deadline = now + 2000;
      while (tx_credit_held[link] != FRAMER_DEPTH && now < deadline) @(posedge core_clk);
      far[link].hold_acks = 1;
      credit_hold[link] = 1;
      head = far[link].pin_next;
      for (int n = 0; n < FRAMER_DEPTH - 1; n++) push_update(OP_REQUEST, make_queue(20 + n, link, CLASS_GIVE, n % BANKS), 1 + n % 3);
      wait_script();
      wait_cycles(60);
      if (tx_credit_held[link] != 1) mismatch($sformatf("link %0d holds %0d TX credits, expected 1", link, tx_credit_held[link]));
      push_update(OP_REQUEST, make_queue(20, link, CLASS_GIVE, 3), 5);
      wait_script();
      deadline = now + 100;
      while (far[link].pin_next != seq_t'(head + FRAMER_DEPTH) && now < deadline) @(posedge core_clk);
      if (far[link].pin_next != seq_t'(head + FRAMER_DEPTH)) mismatch($sformatf("link %0d: a cell waited 100 cycles with one TX credit left", link));
    end

    phase = "held nack";
    watch_seq[link] = seq_t'(head + 2);
    watch_tx[link].delete();
    watch_armed[link] = 1;
    far[link].push_raw(nack_cell(link % 4, seq_t'(head + 1), 0));
    far[link].push_raw(nack_cell(link % 4, seq_t'(head + 2), 0));
    wait_cycles(30);
    credit_hold[link] = 0;
    wait_cycles(60);
    if (watch_tx[link].size() != 1) mismatch($sformatf("link %0d: %0d replays of %0d for its NACK held behind a replay waiting for a credit", link, watch_tx[link].size(), seq_t'(head + 2)));
    watch_armed[link] = 0;
    far[link].hold_acks = 0;
    wait_link_quiet(link, 2000);

    // Grant amounts with the high bits set, through every entry of the partition's queues toward
    // the banks and of the top's landing slots. With qm_gnt_ready low each bank holds three grants
    // and qm_gnt two, so eight grants a bank fill both slots and both queue entries behind them.
    phase = "wide amounts";
    link = 14;
    gnt_ready_mode = 2;
    for (int n = 0; n < 8 * BANKS; n++) begin
      int queue;
      queue = make_queue(16 + n / BANKS, link, CLASS_ASK, n % BANKS);
      far[link].push_data(KIND_GRANT, queue, amount_t'(14'h0100 | (n << 9) | n));
      pending_far[queue]++;
    end
    wait_cycles(300);
    gnt_ready_mode = 0;
    wait_link_quiet(link, 2000);

    // resync rule on two more links, applied with both windows empty, and dropped while the
    // receiver's own cell is unacknowledged
    phase = "resync rule, more links";
    read_counters();
    counter_total[RESYNCS_DROPPED] = 0;
    link = 7;
    target = make_queue(1, link, CLASS_DIRECTED, 2);
    push_update(OP_CREDIT, target, 500);
    wait_script();
    wait_link_quiet(link, 2000);
    far[link].push_resync(target, 14'd7);
    wait_cycles(60);
    bank.rx_resync(target, 14'd7);
    push_update(OP_CREDIT, target, 0);
    wait_script();
    wait_link_quiet(link, 2000);

    link = 14;
    target = make_queue(1, link, CLASS_DIRECTED, 2);
    push_update(OP_CREDIT, target, 500);
    wait_script();
    wait_link_quiet(link, 2000);
    far[link].hold_acks = 1;
    push_update(OP_REQUEST, make_queue(3, link, CLASS_GIVE, 0), 2);
    wait_script();
    wait_cycles(40);
    far[link].push_resync(target, 14'd30);
    wait_cycles(60);
    far[link].hold_acks = 0;
    wait_link_quiet(link, 2000);
    push_update(OP_CREDIT, target, 0);
    wait_script();
    wait_link_quiet(link, 2000);
    expect_counter(RESYNCS_DROPPED, 1, "resyncs_dropped");

    // a far-end cell received past a gap, then a far-end restart, whose numbering must not meet
    // the received bitmap of the old one
    phase = "far-end restart past a gap";
    link = 13;
    wait_link_quiet(link, 2000);
    far[link].push_raw(data_cell(link % 4, KIND_REQUEST, seq_t'(far[link].next_seq + 1), make_queue(0, link, CLASS_SERVE, 0), 14'd0));
    far[link].start_init(seq_t'(far[link].next_seq + 100));
    wait_cycles(100);
    if (far[link].await_reply) mismatch($sformatf("link %0d: no reply to the far end's link-init", link));
    for (int n = 0; n < 4; n++) begin
      far[link].push_data(KIND_GRANT, make_queue(26 + n, link, CLASS_ASK, n), 3 + n);
      pending_far[make_queue(26 + n, link, CLASS_ASK, n)]++;
    end
    wait_link_quiet(link, 2000);

    // a full window on a fourth link, reached with cells queued and framer credits returning one a
    // cycle, so that a cell is ready in the cycle after the last free entry is taken
    phase = "full window";
    link = 5;
    begin
      longint deadline;
      int start;
      deadline = now + 2000;
      while (tx_credit_held[link] != FRAMER_DEPTH && now < deadline) @(posedge core_clk);
      far[link].hold_acks = 1;
      start = far[link].pin_next;
      for (int n = 0; n < WINDOW - 1 - FRAMER_DEPTH; n++) push_update(OP_REQUEST, make_queue(n % 32, link, CLASS_GIVE, n % BANKS), 1 + n % 5);
      wait_script();
      while ((far[link].pin_next != seq_t'(start + WINDOW - 1 - FRAMER_DEPTH) || tx_credit_held[link] != FRAMER_DEPTH) && now < deadline) @(posedge core_clk);
      credit_hold[link] = 1;
      for (int n = 0; n < FRAMER_DEPTH + 5; n++) push_update(OP_REQUEST, make_queue(n % 32, link, CLASS_GIVE, n % BANKS), 1 + n % 5);
      while (far[link].pin_next != seq_t'(start + WINDOW - 1) && now < deadline) @(posedge core_clk);
      wait_cycles(60);
      credit_hold[link] = 0;
      wait_cycles(100);
    end
    if (far[link].max_in_flight != WINDOW) mismatch($sformatf("link %0d filled its window to %0d entries, expected %0d", link, far[link].max_in_flight, WINDOW));
    far[link].hold_acks = 0;
    wait_script();
    wait_link_quiet(link, 3000);

    // the framer returns 40 credits more than the 8-bit count holds, which must saturate, so the
    // engine sends exactly that many cells and then waits for the next credit
    phase = "credit saturation";
    link = 2;
    begin
      longint deadline;
      longint cells_before;
      seq_t start;
      deadline = now + 2000;
      while (tx_credit_held[link] != FRAMER_DEPTH && now < deadline) @(posedge core_clk);
      repeat (TX_CREDIT_LIMIT + 40 - FRAMER_DEPTH) tx_return_due[link].push_back(now);
      while (tx_return_due[link].size() != 0 && now < deadline) @(posedge core_clk);
      wait_cycles(8);
      tx_credit_held[link] = TX_CREDIT_LIMIT;
      credit_hold[link] = 1;
      cells_before = tx_cells_link[link];
      start = far[link].pin_next;
      for (int n = 0; n < TX_CREDIT_LIMIT + 4; n++) push_update(OP_REQUEST, make_queue(n % 32, link, CLASS_GIVE, n % BANKS), 1 + n % 6);
      deadline = now + 4000;
      while (tx_cells_link[link] - cells_before < TX_CREDIT_LIMIT && now < deadline) @(posedge core_clk);
      wait_cycles(100);
      if (tx_cells_link[link] - cells_before != TX_CREDIT_LIMIT || far[link].pin_next != seq_t'(start + TX_CREDIT_LIMIT)) begin
        mismatch($sformatf("link %0d sent %0d cells, %0d of them new, on %0d framer credits, expected %0d", link, tx_cells_link[link] - cells_before,
                           seq_diff(far[link].pin_next, start), TX_CREDIT_LIMIT + 40, TX_CREDIT_LIMIT));
      end
      credit_hold[link] = 0;
      wait_script();
      wait_link_quiet(link, 3000);
    end

    // The cell at the expected number of link 9 is lost, and four cells behind it meet a full
    // queue toward bank 1 and fill the far end's back-off queue. A cell for bank 2 then draws a gap
    // NACK, whose replay meets the full queue again, and the far end ignores that busy NACK. Bank 1
    // is freed at once, and the gap NACK's repeat must bring the cell in well before the far end's
    // TIMEOUT.
    phase = "ignored busy NACK";
    link = 9;
    begin
      seq_t gap;
      longint ignored_before;
      longint deadline;
      longint ignored_time;
      longint round_trip;
      longint waited;
      wait_link_quiet(8, 2000);
      wait_link_quiet(link, 2000);
      far[link].timeout = 3000;
      far[link].backoff = 300;
      gnt_ready_mode = 2;
      for (int n = 0; n < 12; n++) begin
        far[8].push_data(KIND_GRANT, make_queue(n, 8, CLASS_ASK, 1), amount_t'(1 + n));
        pending_far[make_queue(n, 8, CLASS_ASK, 1)]++;
      end
      wait_cycles(100);
      gap = far[link].next_seq;
      ignored_before = far[link].busy_ignored;
      lose_fresh[link] = 1;
      for (int n = 0; n < 5; n++) begin
        far[link].push_data(KIND_GRANT, make_queue(n, link, CLASS_ASK, 1), amount_t'(2 + n));
        pending_far[make_queue(n, link, CLASS_ASK, 1)]++;
      end
      far[link].push_data(KIND_GRANT, make_queue(5, link, CLASS_ASK, 2), 14'd9);
      pending_far[make_queue(5, link, CLASS_ASK, 2)]++;
      deadline = now + 400;
      while (!(far[link].busy_ignored != ignored_before && far[link].ignored_seq == gap) && now < deadline) @(posedge core_clk);
      gnt_ready_mode = 0;
      if (far[link].busy_ignored == ignored_before || far[link].ignored_seq != gap) begin
        mismatch($sformatf("link %0d: the far end ignored no busy NACK for %0d, the engine's expected number, by cycle %0d", link, gap, now));
      end else begin
        ignored_time = now;
        round_trip = ignored_time - far[link].sent_time[gap];
        deadline = now + far[link].timeout + 500;
        while (far[link].in_window(gap) && now < deadline) @(posedge core_clk);
        waited = now - ignored_time;
        $display("link %0d: busy NACK for %0d ignored at cycle %0d, %0d cycles after its replay left, and the cell accepted %0d cycles later", link, gap, ignored_time, round_trip, waited);
        if (waited > GAP_REPEAT + round_trip) begin
          mismatch($sformatf("link %0d: cell %0d accepted %0d cycles after the far end ignored its busy NACK, expected within %0d (the gap NACK's repeat and a round trip), far-end TIMEOUT %0d",
                             link, gap, waited, GAP_REPEAT + round_trip, far[link].timeout));
        end
      end
      far[link].timeout = 2048;
      far[link].backoff = 32;
      wait_link_quiet(link, 3000);
      wait_link_quiet(8, 3000);
    end
    drain(4000);
    finish_checks(1);
  endtask

  // the engine waits until the far end has acknowledged every cell that it sent on the link
  task automatic wait_engine_acked(int link, int limit);
    longint deadline;
    deadline = now + limit;
    while ((far[link].engine_head != far[link].pin_next || far[link].in_flight() != 0 || transit[group_of(link)].size() != 0) && now < deadline) begin
      @(posedge core_clk);
    end
    if (far[link].engine_head != far[link].pin_next) mismatch($sformatf("link %0d: engine cells up to %0d not acknowledged by cycle %0d", link, far[link].pin_next, now));
    wait_cycles(20);
  endtask

  // the engine spends its framer credits of the link on new cells, which the far end acknowledges,
  // and keeps the given number
  task automatic spend_tx_credits(int link, int keep);
    longint deadline;
    deadline = now + 2000;
    while (tx_credit_held[link] != FRAMER_DEPTH && now < deadline) @(posedge core_clk);
    credit_hold[link] = 1;
    for (int n = 0; n < FRAMER_DEPTH - keep; n++) push_update(OP_REQUEST, make_queue(16 + n, link, CLASS_GIVE, n % BANKS), 1 + n % 4);
    wait_script();
    while (tx_credit_held[link] != keep && now < deadline) @(posedge core_clk);
    if (tx_credit_held[link] != keep) mismatch($sformatf("link %0d holds %0d TX credits, expected %0d", link, tx_credit_held[link], keep));
    wait_engine_acked(link, 1000);
  endtask

  // measured rates of the links, at least one cell a cycle each way for every partition
  task automatic link_rates(int mode, output real tx_rate, output real rx_rate);
    longint tx_start [GROUPS];
    longint rx_start [GROUPS];
    real rate;
    saturate = 1;
    answer_enable = 0;
    upd_mode = mode;
    for (int link = 0; link < LINKS; link++) far[link].busy_per_mille = 400;
    upd_gap_per_mille = 0;
    upd_serve_per_mille = 0;
    wait_cycles(400);
    for (int g = 0; g < GROUPS; g++) begin
      tx_start[g] = tx_cells[g];
      rx_start[g] = rx_cells[g];
    end
    wait_cycles(1600);
    tx_rate = 2.0;
    rx_rate = 2.0;
    for (int g = 0; g < GROUPS; g++) begin
      rate = real'(tx_cells[g] - tx_start[g]) / 1600.0;
      if (rate < tx_rate) tx_rate = rate;
      rate = real'(rx_cells[g] - rx_start[g]) / 1600.0;
      if (rate < rx_rate) rx_rate = rate;
      $display("group %0d: %0d cells sent and %0d taken in 1600 cycles", g, tx_cells[g] - tx_start[g], rx_cells[g] - rx_start[g]);
    end
    saturate = 0;
    upd_mode = 0;
    answer_enable = 1;
    for (int link = 0; link < LINKS; link++) far[link].busy_per_mille = 0;
  endtask

  // the pipeline of each bank fed alone in turn over 512 cycles, in the given update mode
  task automatic pipeline_rates(int mode, output real pipeline_rate);
    longint taken_start;
    real rate;
    pipeline_rate = 1.0;
    for (int b = 0; b < BANKS; b++) begin
      upd_mode = mode;
      upd_gap_per_mille = 0;
      upd_bank = b;
      wait_cycles(64);
      taken_start = upd_taken[b];
      wait_cycles(512);
      rate = real'(upd_taken[b] - taken_start) / 512.0;
      $display("bank %0d pipeline: %0d updates in 512 cycles", b, upd_taken[b] - taken_start);
      if (rate < pipeline_rate) pipeline_rate = rate;
      upd_mode = 0;
      wait_cycles(32);
    end
  endtask

  // one framer credit of the link comes back a set time after each of its init requests, so that
  // the next request falls due and then waits for the credit
  task automatic late_init_credits(int link, int delay);
    int given;
    given = 0;
    credit_hold[link] = 1;
    credit_passes[link] = 1;
    while (credit_hold[link]) begin
      if (init_sent_at[link].size() > given && now >= init_sent_at[link][given] + delay) begin
        credit_passes[link]++;
        given++;
      end
      @(posedge core_clk);
    end
  endtask

  // the far end of one link never answers link-init, so the link is marked failed after RETRY_LIMIT
  // requests, and in the second run it comes up mid-run
  task automatic test_dead_link();
    localparam int INIT_TIMEOUT = 1200;
    int returns;
    int late;
    int dead;
    int watch;
    int limit;
    longint deadline;
    longint polled_clear;
    longint failed_at;
    longint expected_at;
    logic [31:0] data;
    real tx_rate;
    real rx_rate;
    real pipeline_rate;
    real pipeline_rate_in_sweep;
    longint sweep_before;
    int owed [2];
    longint deferred_before;
    longint round_written;
    longint owed_read_at;
    int marker;
    int bank_repairs [$];
    expect_t item;
    if (!$value$plusargs("returns=%d", returns)) returns = 0;

    // the run that stays failed counts every try to the highest limit, on link 1 of its group,
    // with each request due 40 cycles before its TX credit. The returning run fills the return
    // lists of banks 1 and 2 and lists a word of its link first in bank 0.
    watchdog_cycles = returns ? 40000 : 66000;
    dead = returns ? 10 : 9;
    watch = dead + 1;
    limit = returns ? 2 : 7;
    late = returns ? 0 : 40;
    far_down[dead] = 1;
    discard_link[dead] = 1;
    if (returns) return_link = dead;
    if (late != 0) begin
      fork
        late_init_credits(dead, INIT_TIMEOUT + late);
      join_none
    end

    // a bound that ends soon after the banks' clear, written before it ends
    fork
      start_up();
      begin
        while (!reg_rst_n) @(posedge reg_clk);
        reg_write(RETRY_LIMIT, limit);
        reg_write(TIMEOUT, INIT_TIMEOUT);
        if (qm_upd_ready) mismatch("the banks' clear ended before RETRY_LIMIT and TIMEOUT were written");
      end
    join

    // the first two requests for bank 1 take its crossbar credits and wait in the link's queue, the
    // other twelve wait for a credit, holding the update port, until the link is marked failed
    phase = "init unanswered";
    for (int n = 0; n < 14; n++) push_update(OP_REQUEST, make_queue(n, dead, CLASS_DIRECTED, 1), 1 + n);
    deadline = now + limit * (INIT_TIMEOUT + late) + 600;
    data = '0;
    polled_clear = 0;
    while (!data[dead] && now < deadline) begin
      longint issued;
      issued = now;
      reg_read(LINK_FAILED, data);
      if (!data[dead]) polled_clear = issued;
    end
    failed_at = now;
    credit_hold[dead] = 0;
    if (data[dead] && data != (32'd1 << dead)) mismatch($sformatf("LINK_FAILED reads %h, expected link %0d alone", data, dead));
    if (!data[dead]) begin
      mismatch($sformatf("link %0d not marked failed within %0d cycles, with %0d link-init requests unanswered", dead, limit * (INIT_TIMEOUT + late) + 600, init_sent_at[dead].size()));
    end else if (init_sent_at[dead].size() < limit) begin
      mismatch($sformatf("link %0d sent %0d link-init requests before it was marked failed, RETRY_LIMIT %0d", dead, init_sent_at[dead].size(), limit));
    end else begin
      for (int i = 1; i < init_sent_at[dead].size(); i++) begin
        if (init_sent_at[dead][i] - init_sent_at[dead][i - 1] < INIT_TIMEOUT + late - 8 || init_sent_at[dead][i] - init_sent_at[dead][i - 1] > INIT_TIMEOUT + late + 32) begin
          mismatch($sformatf("link %0d repeated its link-init request after %0d cycles, TIMEOUT %0d and its TX credit back after %0d", dead,
                             init_sent_at[dead][i] - init_sent_at[dead][i - 1], INIT_TIMEOUT, INIT_TIMEOUT + late));
        end
      end
      expected_at = init_sent_at[dead][limit - 1] + INIT_TIMEOUT;
      if (failed_at < expected_at - 16 || polled_clear > expected_at + 64) begin
        mismatch($sformatf("link %0d marked failed between cycles %0d and %0d, expected when its init request %0d had waited TIMEOUT %0d, at %0d",
                           dead, polled_clear, failed_at, limit, INIT_TIMEOUT, expected_at));
      end
    end
    deadline = now + 200;
    while ((upd_script.size() > 0 || upd_offered) && now < deadline) @(posedge core_clk);
    if (upd_script.size() > 0 || upd_offered) mismatch($sformatf("updates for link %0d still held the update port 200 cycles after it was marked failed", dead));
    discards_expected -= 2;
    for (int n = 0; n < 2; n++) begin
      if (returns) begin
        item.kind = KIND_REQUEST;
        item.queue = make_queue(n, dead, CLASS_DIRECTED, 1);
        item.amount = amount_t'(1 + n);
        item.epoch = core_epoch;
        item.at = 0;
        expected_cells[dead * BANKS + 1].push_back(item);
      end
      return_pending.delete(make_queue(n, dead, CLASS_DIRECTED, 1));
      repair_expected.delete(make_queue(n, dead, CLASS_DIRECTED, 1));
    end
    reg_write(RETRY_LIMIT, 32'd7);
    reg_write(TIMEOUT, 32'd2048);
    reg_expect(LINK_FAILED, 32'd1 << dead, "the dead link stays failed");

    // updates for the failed link change their queues' state: requests and credits for it on
    // queues that the link beside it then serves
    phase = "updates while failed";
    for (int n = 0; n < 8; n++) begin
      int queue;
      queue = make_queue(24 + n, watch, CLASS_DIRECTED, n % BANKS);
      upd_script.push_back(qm_update(OP_REQUEST, dead, queue, amount_t'(3 + n)));
      upd_script.push_back(qm_update(OP_CREDIT, dead, queue, 14'd2));
    end
    wait_script();
    for (int n = 0; n < 8; n++) begin
      int queue;
      queue = make_queue(24 + n, watch, CLASS_DIRECTED, n % BANKS);
      push_update(OP_CREDIT, queue, 0);
      push_update(OP_CREDIT, queue, 100);
    end
    wait_script();
    wait_link_quiet(watch, 2000);

    if (!returns) begin
      // the other 15 links at the rates of the workload, with the failed link's updates among them
      phase = "link rates";
      preload_serve(4000);
      wait_script();
      link_rates(5, tx_rate, rx_rate);
      wait_all_quiet(6000);
      phase = "bank pipeline";
      pipeline_rates(4, pipeline_rate);
      wait_all_quiet(3000);
      poll_sweep = 1;
      fork
        sweep_poller();
      join_none
      reg_write(SWEEP_INTERVAL, 32'd1);
      reg_write(SWEEP_INTERVAL, 32'd0);
      phase = "bank pipeline in round";
      pipeline_rates(2, pipeline_rate_in_sweep);
      if (!sweep_running || rounds_ended != 0) mismatch("the round was not running through the in-round measurement");
      phase = "round";
      answer_enable = 1;
      upd_mode = 1;
      upd_gap_per_mille = 700;
      upd_serve_per_mille = 50;
      request_per_mille = 30;
      while (rounds_ended == 0 && now < 62000) @(posedge core_clk);
      if (rounds_ended == 0) mismatch("the sweep round did not end");
      poll_sweep = 0;
      $display("dead link %0d: tx_cell_rate %0.4f, rx_cell_rate %0.4f, bank_pipeline_rate %0.5f, bank_pipeline_rate_in_sweep %0.5f, sweep_cycles %0d",
               dead, tx_rate, rx_rate, pipeline_rate, pipeline_rate_in_sweep, longint'(round_duration / core_period + 0.999));
      if (tx_rate < 1.0 || rx_rate < 1.0) mismatch($sformatf("with link %0d dead the TX and RX ports carried %0.4f and %0.4f cells a cycle, expected 1.0", dead, tx_rate, rx_rate));
      if (pipeline_rate < 0.5) mismatch($sformatf("with link %0d dead a bank's pipeline, fed alone, took %0.5f updates a cycle between rounds, expected 0.5", dead, pipeline_rate));
      if (pipeline_rate_in_sweep < 0.46875) mismatch($sformatf("with link %0d dead a bank's pipeline, fed alone, took %0.5f updates a cycle in a round, expected 15/32", dead, pipeline_rate_in_sweep));
      if (round_duration / core_period > 33000.0) mismatch($sformatf("with link %0d dead the round took %0.0f cycles", dead, round_duration / core_period));
      drain(8000);
      finish_checks(0);
      reg_expect(LINK_FAILED, 32'd1 << dead, "the dead link failed to the end");
    end else begin
      // a second discard adds to each listed word of bank 1
      for (int n = 2; n < 14; n++) push_update(OP_REQUEST, make_queue(n, dead, CLASS_DIRECTED, 1), 2);

      // requests whose cells are discarded leave counts that the far end never saw, and credits
      // whose grants wait for the link's return, to be sent by the next credit update or, for two
      // words that the sweep reads early in its round, by the sweep. Bank 1's list is then full.
      for (int n = 0; n < 6; n++) begin
        push_update(OP_REQUEST, make_queue(16 + n, dead, CLASS_DIRECTED, n % BANKS), 2 + n);
        push_update(OP_CREDIT, make_queue(16 + n, dead, CLASS_DIRECTED, n % BANKS), 1);
      end
      for (int n = 0; n < 2; n++) begin
        push_update(OP_REQUEST, make_queue(1 + n, dead, CLASS_ASK, 3), 3);
        push_update(OP_CREDIT, make_queue(1 + n, dead, CLASS_ASK, 3), 2);
      end
      hold_owed_queue = make_queue(0, dead, CLASS_ASK, 3);
      push_update(OP_REQUEST, hold_owed_queue, 3);
      push_update(OP_CREDIT, hold_owed_queue, 2);
      push_update(OP_REQUEST, make_queue(1, 2, CLASS_ASK, 0), 4);

      // bank 0 lists 14 words and adds to its fourth entry after the last is written, and bank 2's
      // list fills, so that its last entry is repaired after the other 15
      for (int n = 0; n < 10; n++) push_update(OP_REQUEST, make_queue(n, dead, CLASS_DIRECTED, 0), 3 + n);
      push_update(OP_REQUEST, make_queue(20, dead, CLASS_DIRECTED, 0), 9);
      for (int n = 0; n < 13; n++) push_update(OP_REQUEST, make_queue(n, dead, CLASS_DIRECTED, 2), 2 + n);
      push_update(OP_REQUEST, make_queue(22, dead, CLASS_DIRECTED, 1), 4);
      push_update(OP_CLEAR, make_queue(22, dead, CLASS_DIRECTED, 1), 0);
      for (int n = 0; n < 2; n++) push_update(OP_CREDIT, make_queue(8 + n, dead, CLASS_SERVE, 3), 40);
      upd_avoid_link = dead;
      upd_mode = 1;
      upd_gap_per_mille = 500;
      wait_cycles(1500);
      upd_mode = 0;
      upd_avoid_link = -1;
      wait_script();
      wait_all_quiet(3000);

      // The round runs into the return, so that the sweep reads a word owed a grant while the
      // link is held. The resync of a word of link 2, read 256 cycles before it, sets the return.
      phase = "round before return";
      round_written = now;
      reg_write(SWEEP_INTERVAL, 32'd1);
      reg_write(SWEEP_INTERVAL, 32'd0);
      read_counters();
      deferred_before = counter_total[GRANTS_DEFERRED];
      sweep_before = counter_total[SWEEP_GRANTS];
      marker = make_queue(1, 2, CLASS_ASK, 0);
      deadline = round_written + 16 * bit_reverse11(marker >> 2) + 400;
      while (last_resync_at[marker] < round_written && now < deadline) @(posedge core_clk);
      if (last_resync_at[marker] < round_written) mismatch($sformatf("the round sent no resync of queue %0d on link 2 by cycle %0d", marker, deadline));
      owed_read_at = last_resync_at[marker] + 16 * (bit_reverse11(hold_owed_queue >> 2) - bit_reverse11(marker >> 2));
      while (now < owed_read_at - OWED_LEAD) @(posedge core_clk);

      // the far end comes up with its own link-init request. Each queue changed while the link
      // was failed is then repaired by a request of its discarded amounts, and the first repair
      // is lost on the wire, so that it must be replayed from the window.
      phase = "return";
      return_at = now;
      far_down[dead] = 0;
      discard_link[dead] = 0;
      drop_repair[dead] = 1;
      far[dead].start_init(far[dead].next_seq);

      // Requests of the far end reach bank 3 while the link is held. They are sent once the
      // bank's repairs and owed grant have left, because a request that finds both of the
      // bank's credits for the link taken defers its grant under any rule.
      foreach (return_pending[queue]) if (queue_bank(queue) == 3) bank_repairs.push_back(queue);
      fork
        begin
          bit waiting;
          waiting = 1;
          while (waiting && now < return_at + 400) begin
            @(posedge core_clk);
            waiting = owed_left_at == 0 && now < owed_read_at + 16;
            foreach (bank_repairs[i]) if (!repair_left_at.exists(bank_repairs[i])) waiting = 1;
          end
          for (int n = 0; n < 2; n++) begin
            int queue;
            queue = make_queue(8 + n, dead, CLASS_SERVE, 3);
            hold_asked[queue] = amount_t'(5 + n);
            hold_asked_at[queue] = 0;
            hold_granted[queue] = 0;
            far[dead].push_data(KIND_REQUEST, queue, hold_asked[queue]);
            pending_far[queue]++;
            activity[queue] = now;
          end
        end
      join_none
      deadline = now + 400;
      data = 32'd1 << dead;
      while (data[dead] && now < deadline) reg_read(LINK_FAILED, data);
      if (data != 0) mismatch($sformatf("LINK_FAILED reads %h after link %0d completed its link-init exchange", data, dead));

      // the sweep's owed grants first, then new traffic, among it the other deferred grants
      // both words lie in bank 3, so their grants leave in the round's bit-reversed order of reads
      owed[0] = make_queue(1, dead, CLASS_ASK, 3);
      owed[1] = make_queue(2, dead, CLASS_ASK, 3);
      if (bit_reverse11(owed[1] >> 2) < bit_reverse11(owed[0] >> 2)) begin
        owed[0] = make_queue(2, dead, CLASS_ASK, 3);
        owed[1] = make_queue(1, dead, CLASS_ASK, 3);
      end

      // the model takes each owed grant after the word's own repair has reached the far end
      deadline = now + 400;
      while ((return_pending.exists(owed[0]) || return_pending.exists(owed[1])) && now < deadline) @(posedge core_clk);
      for (int n = 0; n < 2; n++) begin
        int queue;
        amount_t granted;
        logic [2:0] kind;
        queue = owed[n];
        void'(bank.qm_apply(OP_CREDIT, dead, queue, 14'd0, kind, granted));
        item.kind = KIND_GRANT;
        item.queue = queue;
        item.amount = granted;
        item.epoch = core_epoch;

        // owed grants are not held back by the return, so they may come before a repair
        item.at = 0;
        expected_cells[dead * BANKS + 3].push_back(item);
      end
      read_counters();
      deadline = now + 16 * bit_reverse11(owed[1] >> 2) + 1000;
      while (expected_cells[dead * BANKS + 3].size() != 0 && now < deadline) @(posedge core_clk);

      // a held link still answers the far end's requests and sends its owed grants
      while (return_pending.size() != 0 && now < deadline) @(posedge core_clk);
      reg_read(COUNTERS + GRANTS_DEFERRED, data);
      if (last_repair_at != 0) begin
        if (hold_asked.size() != 2) mismatch($sformatf("link %0d: the far end sent no requests while the link was held after its return", dead));
        foreach (hold_asked[queue]) begin
          if (hold_asked_at[queue] == 0) begin
            mismatch($sformatf("link %0d: the far end's request of queue %0d was never sent", dead, queue));
          end else if (last_repair_at - hold_asked_at[queue] < HOLD_MARGIN) begin
            mismatch($sformatf("link %0d: the far end's request of queue %0d reached the engine at cycle %0d, less than %0d cycles before the last repair left at %0d, so the hold was not tested",
                               dead, queue, hold_asked_at[queue], HOLD_MARGIN, last_repair_at));
          end else if (hold_granted[queue] != 1) begin
            mismatch($sformatf("link %0d: the far end's request of queue %0d for %0d, received at cycle %0d while the link was held after its return, was not granted before the last repair left at cycle %0d",
                               dead, queue, hold_asked[queue], hold_asked_at[queue], last_repair_at));
          end
        end
        if (owed_read_at < return_at + OWED_LEAD - 8 || last_repair_at - owed_read_at < HOLD_MARGIN) begin
          mismatch($sformatf("link %0d: the sweep read queue %0d at about cycle %0d, not between its return at %0d and %0d cycles before the last repair left at %0d, so the hold was not tested",
                             dead, hold_owed_queue, owed_read_at, return_at, HOLD_MARGIN, last_repair_at));
        end else if (hold_owed_state != 1) begin
          mismatch($sformatf("link %0d: the grant owed to queue %0d, whose word the sweep read at about cycle %0d while the link was held after its return, was not sent before the last repair left at cycle %0d",
                             dead, hold_owed_queue, owed_read_at, last_repair_at));
        end
        if (counter_total[GRANTS_DEFERRED] != deferred_before) begin
          mismatch($sformatf("grants_deferred counted %0d after link %0d returned, expected 0 with a reply credit for each request", counter_total[GRANTS_DEFERRED] - deferred_before, dead));
        end
      end
      if (expected_cells[dead * BANKS + 3].size() != 0) mismatch($sformatf("link %0d: the grants deferred while it was failed were not sent in the round after its return", dead));
      read_counters();
      if (counter_total[SWEEP_GRANTS] - sweep_before != 3) mismatch($sformatf("sweep_grants counted %0d after the return, expected the 3 owed grants", counter_total[SWEEP_GRANTS] - sweep_before));
      for (int n = 0; n < 6; n++) push_update(OP_CREDIT, make_queue(16 + n, dead, CLASS_DIRECTED, n % BANKS), 0);
      push_update(OP_REQUEST, make_queue(30, dead, CLASS_DIRECTED, 2), 5);
      wait_script();
      upd_mode = 1;
      upd_gap_per_mille = 500;
      wait_cycles(1500);
      upd_mode = 0;
      wait_link_quiet(dead, 3000);
      foreach (expected_cells[k]) begin
        if (k / BANKS == dead && expected_cells[k].size() != 0) mismatch($sformatf("link %0d: %0d cells taken before it failed or after it returned were not sent", dead, expected_cells[k].size()));
      end
      drain(8000);
      finish_checks(0);
      reg_expect(LINK_FAILED, 32'd0, "no link failed after the return");
    end
    if (counter_total[LINK_FAILURES] != 1) mismatch($sformatf("link_failures counted %0d, expected 1", counter_total[LINK_FAILURES]));
    reg_read(COUNTERS + DOWN_DISCARDS, data);
    if (counter_total[DOWN_DISCARDS] != discards_expected) mismatch($sformatf("down_discards counted %0d, expected %0d", counter_total[DOWN_DISCARDS], discards_expected));
    $display("dead link %0d: %0d updates discarded or deferred, %0d link-init requests unanswered", dead, discards_expected, init_sent_at[dead].size());

    // the discarded requests reached the far end before any new cell of the link
    if (returns) begin
      int first;
      if (return_miss != "") mismatch(return_miss);
      else if (return_pending.first(first)) mismatch($sformatf("link %0d: %0d queues changed while it was failed, queue %0d the first, were never resynced after it returned", dead, return_pending.size(), first));

      // the repair lost on the wire came again from the window
      if (!repair_dropped[dead]) mismatch($sformatf("link %0d sent no repair after it returned", dead));
      else if (repair_replays[dead] == 0) mismatch($sformatf("link %0d: the lost repair %0d was not replayed", dead, repair_dropped_seq[dead]));
      $display("dead link %0d: the lost repair %0d replayed %0d times", dead, repair_dropped_seq[dead], repair_replays[dead]);

      // the link fails twice more, and the far end sends into bank 0 after each return, first one
      // request every second cycle and then one every third
      steady_return(dead, 2);
      steady_return(dead, 3);
      drain(8000);
      finish_checks(0);
      reg_expect(LINK_FAILED, 32'd0, "no link failed after the last return");
      if (counter_total[LINK_FAILURES] != 3) mismatch($sformatf("link_failures counted %0d, expected 3 after two failures in mid-run", counter_total[LINK_FAILURES]));
      reg_read(COUNTERS + DOWN_DISCARDS, data);
      if (counter_total[DOWN_DISCARDS] != discards_expected) mismatch($sformatf("down_discards counted %0d, expected %0d", counter_total[DOWN_DISCARDS], discards_expected));
    end
  endtask

  // The returned link fails again in mid-run while its far end is quiet, with 14 words of one bank
  // listed, and from its return the far end sends requests into that bank at a fixed rate for
  // 3,000 cycles. The repairs must leave within REPAIR_BOUND of the return, which is the wait that
  // the fix of review finding S9 is expected to give and is to be confirmed on that RTL. The first
  // cell of an update held for the link must leave the TX pins within HOLD_BOUND of the last
  // repair's request cell, and every request must be granted in full or counted in grants_deferred.
  task automatic steady_return(int dead, int spacing);
    localparam int WORDS = 14;
    localparam int STREAM_CYCLES = 3000;
    localparam int REPAIR_BOUND = 300;
    localparam int HOLD_BOUND = 150;
    localparam int HELD_UPDATES = 6;
    localparam int FAIL_TIMEOUT = 150;
    localparam int BACKLOG_CYCLES = 4000;
    localparam int SETTLE_CYCLES = 400;
    logic [31:0] data;
    longint deadline;
    longint replays;
    longint deferred_before;
    longint sweep_before;
    longint deferred;
    longint sweeps;
    longint unanswered;
    longint requests;
    longint grants;
    longint taken_before;
    longint held_taken_at;
    longint last_left;
    int last_word;
    int unsent;
    int early;
    string rate;
    rate = $sformatf("a request into bank %0d every %0d cycles", steady_bank, spacing);
    phase = $sformatf("steady requests every %0d cycles", spacing);

    // credit for the far end's requests, taken while the link is up
    wait_link_quiet(dead, 3000);
    for (int i = 0; i < 8; i++) push_update(OP_CREDIT, make_queue(i, dead, CLASS_SERVE, steady_bank), 2000);
    wait_script();

    // the engine's cells are lost on the wire until the head entry reaches the retry limit
    reg_write(RETRY_LIMIT, 32'd2);
    reg_write(TIMEOUT, FAIL_TIMEOUT);
    loss_to_engine[dead] = 1000;
    push_update(OP_REQUEST, make_queue(0, dead, CLASS_DIRECTED, 1), 1);
    wait_script();
    deadline = now + 2 * (FAIL_TIMEOUT + 4 * WINDOW) + 400;
    data = '0;
    while (!data[dead] && now < deadline) reg_read(LINK_FAILED, data);
    if (!data[dead]) begin
      mismatch($sformatf("link %0d not marked failed by cycle %0d with its cells lost, RETRY_LIMIT 2 and TIMEOUT %0d", dead, now, FAIL_TIMEOUT));
      loss_to_engine[dead] = 0;
      return;
    end

    // discarded requests list words that the run has not used in the bank
    discard_link[dead] = 1;
    for (int n = 0; n < WORDS; n++) push_update(OP_REQUEST, make_queue(n < 8 ? 24 + n : 2 + n, dead, CLASS_DIRECTED, steady_bank), 1 + n % 5);
    wait_script();
    discard_link[dead] = 0;
    wait_cycles(20);

    // the head's next replay reaches the far end, which acknowledges it, and the link returns
    for (int i = 0; i < 8; i++) begin
      steady_asked[i] = 0;
      steady_granted[i] = 0;
    end
    steady_requests = 0;
    steady_grants = 0;
    steady_sent_at.delete();
    repair_left_at.delete();
    return_miss = "";
    read_counters();
    deferred_before = counter_total[GRANTS_DEFERRED];
    sweep_before = counter_total[SWEEP_GRANTS];
    replays = tx_replays_seen[dead];
    return_at = now;
    loss_to_engine[dead] = 0;
    deadline = now + 8 * FAIL_TIMEOUT + 4 * WINDOW + 200;
    while (tx_replays_seen[dead] == replays && now < deadline) @(posedge core_clk);
    if (tx_replays_seen[dead] == replays) begin
      mismatch($sformatf("failed link %0d sent no replay by cycle %0d", dead, now));
      return;
    end
    return_at = now;
    steady_on = 1;
    held_queue.delete();
    held_left_at = 0;
    held_taken_at = 0;
    taken_before = upd_taken_total;
    fork
      for (int k = 0; k < STREAM_CYCLES / spacing; k++) begin
        int queue;
        queue = make_queue(k % 8, dead, CLASS_SERVE, steady_bank);
        far[dead].push_data(KIND_REQUEST, queue, amount_t'(1 + k % 3));
        pending_far[queue]++;
        activity[queue] = now;
        wait_cycles(spacing);
      end

      // the port's bank queue and parking queue take every held update at once
      while (held_taken_at == 0 && now < return_at + STREAM_CYCLES + 4000) begin
        @(posedge core_clk);
        if (upd_taken_total >= taken_before + HELD_UPDATES) held_taken_at = now;
      end
    join_none

    // updates of the link for bank 2 fill its queue in the port while the link is held
    deadline = now + 400;
    data = 32'd1 << dead;
    while (data[dead] && now < deadline) reg_read(LINK_FAILED, data);
    if (data[dead]) mismatch($sformatf("LINK_FAILED reads %h after link %0d's head was acknowledged", data, dead));
    for (int n = 0; n < HELD_UPDATES; n++) begin
      held_queue[make_queue(n, dead, CLASS_DIRECTED, 2)] = 1;
      push_update(OP_REQUEST, make_queue(n, dead, CLASS_DIRECTED, 2), 1 + n);
    end
    reg_write(TIMEOUT, 32'd2048);
    reg_write(RETRY_LIMIT, 32'd7);
    while (now < return_at + STREAM_CYCLES + 100) @(posedge core_clk);
    wait_script();

    // The far end's requests wait behind its window long after the stream ends. Its last cell can
    // be recovered only by its own TIMEOUT: a busy NACK beyond the four that it holds is ignored,
    // and no gap NACK follows when nothing beyond the cell was received, nor an ack when the last
    // one left while the expected number was still catching up.
    deadline = now + BACKLOG_CYCLES;
    while (far[dead].new_cells.size() > 0 && now < deadline) @(posedge core_clk);
    if (far[dead].new_cells.size() > 0) mismatch($sformatf("link %0d: the far end still held %0d of its requests %0d cycles after the stream ended", dead, far[dead].new_cells.size(), BACKLOG_CYCLES));
    wait_link_quiet(dead, far[dead].timeout + SETTLE_CYCLES);

    // the requests kept coming while the repairs were due
    early = 0;
    foreach (steady_sent_at[i]) if (steady_sent_at[i] <= return_at + REPAIR_BOUND) early++;
    if (early < REPAIR_BOUND / spacing - 10) begin
      mismatch($sformatf("link %0d: the far end sent %0d requests in the %0d cycles after the return at %0d, too few to test %s", dead, early, REPAIR_BOUND, return_at, rate));
    end

    // every repair of the bank left within the bound
    last_left = 0;
    last_word = -1;
    unsent = 0;
    for (int n = 0; n < WORDS; n++) begin
      int queue;
      queue = make_queue(n < 8 ? 24 + n : 2 + n, dead, CLASS_DIRECTED, steady_bank);
      if (!repair_left_at.exists(queue)) unsent++;
      else if (repair_left_at[queue] > last_left) begin
        last_left = repair_left_at[queue];
        last_word = queue;
      end
    end
    if (unsent != 0) begin
      mismatch($sformatf("link %0d: %0d of bank %0d's %0d repairs never left after the return at cycle %0d, with the far end sending %s", dead, unsent, steady_bank, WORDS, return_at, rate));
    end else if (last_left - return_at > REPAIR_BOUND) begin
      mismatch($sformatf("link %0d: with the far end sending %s from the return at cycle %0d, the bank's last repair (queue %0d) left at cycle %0d, %0d cycles later, more than %0d",
                         dead, rate, return_at, last_word, last_left, last_left - return_at, REPAIR_BOUND));
    end

    // the hold ended soon after the last repair, seen at the TX pins by the first cell of a held update
    if (held_taken_at == 0) begin
      mismatch($sformatf("link %0d: the port did not take the %0d updates offered while the link was held", dead, HELD_UPDATES));
    end else if (unsent == 0 && last_left - held_taken_at < HOLD_MARGIN) begin
      mismatch($sformatf("link %0d: the port took the %0d held updates by cycle %0d, less than %0d cycles before the last repair left at %0d, so the hold was not tested",
                         dead, HELD_UPDATES, held_taken_at, HOLD_MARGIN, last_left));
    end else if (held_left_at == 0) begin
      mismatch($sformatf("link %0d: no cell of its held updates left the TX pins after the return at cycle %0d", dead, return_at));
    end else if (unsent == 0 && held_left_at <= last_left) begin
      mismatch($sformatf("link %0d: the first cell of a held update left the TX pins at cycle %0d, before the last repair at %0d", dead, held_left_at, last_left));
    end else if (unsent == 0 && held_left_at - last_left > HOLD_BOUND) begin
      mismatch($sformatf("link %0d: the first cell of a held update left the TX pins at cycle %0d, %0d cycles after the last repair's request cell at %0d, more than %0d, with the far end sending %s",
                         dead, held_left_at, held_left_at - last_left, last_left, HOLD_BOUND, rate));
    end

    // the repairs came before the cells of the held updates
    if (return_miss != "") mismatch(return_miss);
    return_miss = "";
    foreach (expected_cells[k]) begin
      if (k / BANKS == dead && expected_cells[k].size() != 0) mismatch($sformatf("link %0d: %0d cells taken around its return at cycle %0d were not sent", dead, expected_cells[k].size(), return_at));
    end

    // Every request drew its own grant or was counted as deferred, and a grant not drawn by a
    // request is an owed grant of the sweep. The round still runs, so the grants are counted
    // before the counters are read: an owed grant that reaches the far end later would
    // otherwise be counted without its sweep_grants event.
    requests = steady_requests;
    grants = steady_grants;
    read_counters();
    deferred = counter_total[GRANTS_DEFERRED] - deferred_before;
    sweeps = counter_total[SWEEP_GRANTS] - sweep_before;
    unanswered = requests - grants;
    if (deferred < unanswered || deferred > unanswered + (sweeps < grants ? sweeps : grants)) begin
      mismatch($sformatf("link %0d: %0d requests into bank %0d drew %0d grants, with %0d sweep grants in all, but grants_deferred counted %0d", dead, requests,
                         steady_bank, grants, sweeps, deferred));
    end

    // a credit update then grants the deferred requests, so none was lost
    for (int i = 0; i < 8; i++) if (steady_granted[i] != steady_asked[i]) push_update(OP_CREDIT, make_queue(i, dead, CLASS_SERVE, steady_bank), 0);
    wait_script();

    // the port takes the updates long before the bank has the link's credits for their grants,
    // which a quiet far end does not show
    deadline = now + 2000;
    while (now < deadline) begin
      bit owed;
      owed = 0;
      for (int i = 0; i < 8; i++) if (steady_granted[i] != steady_asked[i]) owed = 1;
      if (!owed) break;
      @(posedge core_clk);
    end
    wait_link_quiet(dead, 2000);
    for (int i = 0; i < 8; i++) begin
      if (steady_granted[i] != steady_asked[i]) begin
        mismatch($sformatf("link %0d: queue %0d was granted %0d of the %0d that the far end requested after its return, also after a credit update", dead,
                           make_queue(i, dead, CLASS_SERVE, steady_bank), steady_granted[i], steady_asked[i]));
      end
    end
    steady_on = 0;
    $display("dead link %0d, %s: %0d requests, %0d grants, %0d deferred, %0d sweep grants, last repair %0d cycles after the return, held updates taken %0d cycles before it and their first cell %0d cycles after it",
             dead, rate, steady_requests, steady_grants, deferred, sweeps, last_left - return_at, last_left - held_taken_at, held_left_at - last_left);
  endtask

  // acks of a group's four links released together by the framer's credits, after link 1 sent the
  // last control cell and link 3 the last in-order cell
  task automatic control_turns(int group);
    int first;
    spend_tx_credits(group * 4 + 1, 1);
    far[group * 4 + 1].push_data(KIND_GRANT, make_queue(12, group * 4 + 1, CLASS_DIRECTED, 0), 3);
    pending_far[make_queue(12, group * 4 + 1, CLASS_DIRECTED, 0)]++;
    wait_cycles(40);
    if (tx_credit_held[group * 4 + 1] != 0 || last_control[group] != 1) mismatch($sformatf("link %0d did not spend its last TX credit on an ack", group * 4 + 1));
    spend_tx_credits(group * 4, 0);
    spend_tx_credits(group * 4 + 2, 0);
    spend_tx_credits(group * 4 + 3, 0);
    for (int l = 0; l < 4; l++) begin
      far[group * 4 + l].push_data(KIND_GRANT, make_queue(13, group * 4 + l, CLASS_DIRECTED, l), amount_t'(l + 1));
      pending_far[make_queue(13, group * 4 + l, CLASS_DIRECTED, l)]++;
    end
    wait_cycles(40);
    first = (last_control[group] + 1) % 4;
    control_order[group].delete();
    for (int l = 0; l < 4; l++) credit_hold[group * 4 + l] = 0;
    wait_cycles(40);
    if (control_order[group].size() != 4) begin
      mismatch($sformatf("group %0d sent %0d control cells when its credits returned, expected 4 acks", group, control_order[group].size()));
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (control_order[group][k] != (first + k) % 4) begin
          mismatch($sformatf("group %0d sent its acks on links %0d, %0d, %0d, %0d, expected round-robin from link %0d", group, control_order[group][0],
                             control_order[group][1], control_order[group][2], control_order[group][3], first));
          break;
        end
      end
    end
  endtask

  // resyncs that cross cells going the other way, with the engine's round running and the far end
  // sending the resyncs of its own sweep
  task automatic test_resync_cross();
    longint deadline;
    longint busy_before;
    longint round_start;
    longint read_step;
    longint sent_before;
    longint excess_before;
    int early [3];
    seq_t first_seq;
    int links [3];
    int link;
    int queue;
    amount_t granted;
    int reset_words [$];
    watchdog_cycles = 90000;
    start_up();
    answer_enable = 0;

    // the engine's sweep reads these three words 256 cycles into its round, in banks 1, 2 and 3
    early[0] = make_queue(1, 0, CLASS_ASK, 1);
    early[1] = make_queue(1, 0, CLASS_ASK, 2);
    early[2] = make_queue(1, 0, CLASS_ASK, 3);
    push_update(OP_REQUEST, early[0], 3);
    push_update(OP_REQUEST, early[1], 2);
    push_update(OP_REQUEST, early[2], 4);

    // words written before round 1 on the link whose far end resets in round 2
    for (int n = 0; n < 8; n++) begin
      reset_words.push_back(make_queue(n / 4, RESET_LINK, CLASS_ASK, n % 4));
      push_update(OP_REQUEST, reset_words[n], 2 + n);
    end
    wait_script();
    wait_engine_acked(0, 1000);
    wait_engine_acked(RESET_LINK, 1000);
    clear_counters();
    excess_before = bank.excess_grants;

    // F2: the far end's grants are accepted and acknowledged, then held on their way to banks 1, 2
    // and 3, which cannot take grants while qm_gnt_ready is low, while the engine's sweep reads
    // their words. Partition 3's grants fill qm_gnt and bank 1's grant queue, and link 1's fill the
    // grant queues of banks 2 and 3 and partition 0's two landing slots for each.
    phase = "accepted, not applied";
    gnt_ready_mode = 2;
    busy_before = busy_nacks_seen;
    for (int n = 0; n < 24; n++) begin
      link = 12 + n % 2;
      queue = make_queue(n / 2, link, CLASS_DIRECTED, 1);
      far[link].push_data(KIND_GRANT, queue, amount_t'(1 + n % 3));
      pending_far[queue]++;
    end
    deadline = now + 400;
    while (busy_nacks_seen == busy_before && now < deadline) @(posedge core_clk);
    if (busy_nacks_seen == busy_before) mismatch("grants for bank 1 drew no busy NACK with qm_gnt_ready low");
    for (int n = 0; n < 5; n++) begin
      void'(far_grant(1, n, 2));
      void'(far_grant(1, n, 3));
      wait_cycles(4);
    end
    deadline = now + 200;
    while (far[1].in_flight() != 0 && now < deadline) @(posedge core_clk);
    if (far[1].in_flight() != 0) mismatch("link 1: the far end's five grants each for banks 2 and 3 were not all acknowledged with qm_gnt_ready low");

    // link 0's grant for bank 1 waits in the top's landing slot, and its grants for banks 2 and 3
    // in the partition's queues toward those banks behind link 1's grants
    first_seq = far[0].next_seq;
    far[0].push_data(KIND_GRANT, early[0], 2);
    far[0].push_data(KIND_GRANT, early[1], 1);
    far[0].push_data(KIND_GRANT, early[2], 3);
    foreach (early[k]) pending_far[early[k]]++;
    deadline = now + 200;
    while ((far[0].next_seq != seq_t'(first_seq + 3) || far[0].in_flight() != 0) && now < deadline) @(posedge core_clk);
    if (far[0].next_seq != seq_t'(first_seq + 3) || far[0].in_flight() != 0) mismatch("link 0: the far end's grants were not acknowledged behind the full grant queues");
    sent_before = resyncs_sent[0];
    reg_write(SWEEP_INTERVAL, 32'd1);
    round_start = now;
    reg_write(SWEEP_INTERVAL, 32'd0);
    reg_expect(SWEEP_STATUS, 32'h0000_0003, "round 1 running");
    read_step = round_start + 16 * bit_reverse11(early[0] >> 2);
    while (now < read_step + 400) @(posedge core_clk);
    gnt_ready_mode = 0;
    wait_engine_acked(0, 2000);
    if (resyncs_sent[0] != sent_before) mismatch($sformatf("link 0 sent %0d resyncs while its accepted grants waited for their banks", resyncs_sent[0] - sent_before));

    // the top's count of cells in its landing slots skips bank 1's resync, and the partition's
    // guards void those of banks 2 and 3
    read_counters();
    if (counter_total[RESYNCS_SKIPPED] != 1 || counter_total[RESYNCS_DROPPED] != 2) begin
      mismatch($sformatf("%0d resyncs skipped and %0d dropped for the three words read while their link's grants waited, expected 1 skipped in bank 1 and 2 voided in banks 2 and 3",
                         counter_total[RESYNCS_SKIPPED], counter_total[RESYNCS_DROPPED]));
    end

    // the grants that held the others back went to queues with nothing outstanding
    wait_link_quiet(12, 2000);
    wait_link_quiet(13, 2000);
    expect_counter(EXCESS_GRANTS, bank.excess_grants - excess_before, "excess_grants");
    clear_counters();

    // F1: the engine's request or grant, already applied, waits unnumbered for a framer credit while
    // the far end's resync arrives with the stamp and peer number that the RX checker accepts. The
    // first case is the model's own, the engine's request.
    phase = "issued, not numbered";
    links = '{3, 7, 15};
    link = links[0];
    queue = make_queue(2, link, CLASS_DIRECTED, 0);
    push_update(OP_REQUEST, queue, 3);
    wait_script();
    spend_tx_credits(link, 0);
    push_update(OP_REQUEST, queue, 5);
    wait_script();
    wait_cycles(30);
    far[link].push_resync(queue, 14'd9);
    wait_cycles(60);
    credit_hold[link] = 0;
    wait_engine_acked(link, 1000);
    push_update(OP_CREDIT, queue, 1000);
    wait_script();

    // the engine's grant from a credit update, for a queue that the far end requests
    link = links[1];
    queue = make_queue(3, link, CLASS_DIRECTED, 3);
    far[link].push_data(KIND_REQUEST, queue, 6);
    pending_far[queue]++;
    wait_link_quiet(link, 2000);
    void'(bank.rx_request(queue, 14'd6, 1'b0, granted));
    spend_tx_credits(link, 0);
    push_update(OP_CREDIT, queue, 2);
    wait_script();
    wait_cycles(30);
    far[link].push_resync(queue, far_out[queue]);
    wait_cycles(60);
    credit_hold[link] = 0;
    wait_engine_acked(link, 1000);
    push_update(OP_CREDIT, queue, 1000);
    wait_script();

    // the engine's grant answers the far end's request and waits unnumbered
    link = links[2];
    queue = make_queue(2, link, CLASS_SERVE, 1);
    push_update(OP_CREDIT, queue, 50);
    wait_script();
    spend_tx_credits(link, 0);
    far[link].push_data(KIND_REQUEST, queue, 4);
    pending_far[queue]++;
    wait_cycles(40);
    far[link].push_resync(queue, far_out[queue]);
    wait_cycles(60);
    credit_hold[link] = 0;
    wait_engine_acked(link, 1000);
    push_update(OP_CREDIT, queue, 0);
    wait_script();
    foreach (links[k]) wait_link_quiet(links[k], 2000);
    expect_counter(RESYNCS_DROPPED, 3, "resyncs_dropped by the issue count");
    expect_counter(RESYNCS_SKIPPED, 0, "resyncs_skipped");

    // F7: a clear at the requesting end leaves the two counts different, and both ends read the
    // word in the same round slot, so their resyncs cross on the wire
    phase = "crossing resyncs";
    link = 14;
    queue = make_queue(0, link, CLASS_ASK, 2);
    for (int index = 0; index < 32; index++) begin
      queue = make_queue(index, link, CLASS_ASK, 2);
      if (round_start + 16 * bit_reverse11(queue >> 2) > now + 400) break;
    end
    read_step = round_start + 16 * bit_reverse11(queue >> 2);
    push_update(OP_REQUEST, queue, 5);
    push_update(OP_CLEAR, queue, 0);
    wait_script();
    wait_engine_acked(link, 2000);
    while (now < read_step) @(posedge core_clk);
    far[link].push_resync(queue, far_out[queue]);
    wait_cycles(200);
    wait_engine_acked(link, 2000);
    if (far_out[queue] != bank.outstanding[queue]) begin
      mismatch($sformatf("link %0d: after crossing resyncs of queue %0d the far end holds %0d and the engine should hold %0d", link, queue, far_out[queue], bank.outstanding[queue]));
    end
    expect_counter(RESYNCS_DROPPED, 1, "resyncs_dropped at the requesting end");
    push_update(OP_REQUEST, queue, 2);
    push_update(OP_CREDIT, queue, 100);
    wait_script();
    wait_engine_acked(link, 2000);

    // A grant of link 11 waits in partition 2's queue to the banks behind grants that bank 1
    // cannot take, and leaves it just before the sweep reads the link's word in bank 0. No cell of
    // the link for bank 0 is held or on its way, so the word's resync must be sent.
    phase = "other bank leaving";
    clear_counters();
    excess_before = bank.excess_grants;
    link = 11;
    for (int index = 0; index < 32; index++) begin
      queue = make_queue(index, link, CLASS_ASK, 0);
      if (round_start + 16 * bit_reverse11(queue >> 2) > now + 800) break;
    end
    read_step = round_start + 16 * bit_reverse11(queue >> 2);
    push_update(OP_REQUEST, queue, 4);
    wait_script();
    wait_engine_acked(link, 2000);
    while (now < read_step - 400) @(posedge core_clk);
    gnt_ready_mode = 2;

    for (int n = 0; n < 14; n++) begin
      far[10].push_data(KIND_GRANT, make_queue(n, 10, CLASS_DIRECTED, 1), 1);
      pending_far[make_queue(n, 10, CLASS_DIRECTED, 1)]++;
    end

    // Link 10 sends nothing from its first busy drop until link 11's grant is in, because a grant
    // that it replays at once on a gap NACK would take the place that frees for link 11's grant.
    deadline = now + 40;
    while (far[10].backoff_seq.size() == 0 && now < deadline) @(posedge core_clk);
    send_hold[10] = 1;
    while (now < deadline) @(posedge core_clk);
    first_seq = far[link].next_seq;
    far[link].push_data(KIND_GRANT, make_queue(20, link, CLASS_DIRECTED, 1), 1);
    pending_far[make_queue(20, link, CLASS_DIRECTED, 1)]++;
    deadline = now + 200;
    while (far[link].in_flight() != 0 && now < deadline) @(posedge core_clk);
    if (far[link].in_flight() != 0) mismatch($sformatf("link %0d: grant %0d for bank 1 not accepted behind link 10's grants by cycle %0d", link, first_seq, now));
    send_hold[10] = 0;
    wait_engine_acked(link, 200);
    sent_before = resyncs_sent[link];
    while (now < read_step - 35) @(posedge core_clk);
    gnt_ready_mode = 0;
    wait_cycles(200);
    if (resyncs_sent[link] == sent_before) mismatch($sformatf("link %0d sent no resync of queue %0d, read while a grant of the link for bank 1 left the queue to the banks", link, queue));
    wait_link_quiet(10, 2000);
    wait_engine_acked(link, 2000);
    expect_counter(EXCESS_GRANTS, bank.excess_grants - excess_before, "excess_grants");

    repeated_resyncs(round_start, reset_words);
    drain(6000);
    finish_checks(1);
  endtask

  // a skipped resync and a far-end reset, repaired by round 3
  // Rounds 2 and 3 follow round 1 back to back. Words that round 1 read before they were written
  // find no crossbar credit in round 2, and the far end of the other link resets after round 2.
  task automatic repeated_resyncs(longint round_start, int reset_words [$]);
    longint round_two;
    longint round_three;
    longint last_read;
    int skipped_words [$];
    int cleared;
    logic [31:0] status;

    phase = "skipped resyncs";
    reg_write(SWEEP_INTERVAL, ROUND_SPACING);
    round_two = round_start + ROUND_SPACING;
    round_three = round_two + ROUND_SPACING;
    last_read = 0;
    for (int n = 0; n < 12; n++) begin
      int queue;
      queue = make_queue(n / 4, SKIP_LINK, CLASS_ASK, n % 4);
      if (now < round_start + 16 * bit_reverse11(queue >> 2) + 100) mismatch($sformatf("queue %0d written before its read in round 1", queue));
      skipped_words.push_back(queue);
      push_update(OP_REQUEST, queue, 3 + n);
    end
    foreach (reset_words[i]) if (16 * bit_reverse11(reset_words[i] >> 2) > last_read) last_read = 16 * bit_reverse11(reset_words[i] >> 2);
    wait_script();
    wait_engine_acked(SKIP_LINK, 1000);
    cleared = skipped_words[5];
    push_update(OP_CLEAR, cleared, 0);
    wait_script();
    reg_expect(SWEEP_STATUS, 32'h0000_0003, "round 1 running when its late words were written");

    // grants to eight far-end requests take every bank's two crossbar credits, with no TX credit
    while (now < round_two - 1500) @(posedge core_clk);
    for (int n = 0; n < 8; n++) push_update(OP_CREDIT, make_queue(n / 4, SKIP_LINK, CLASS_SERVE, n % 4), 50);
    wait_script();
    spend_tx_credits(SKIP_LINK, 0);
    for (int n = 0; n < 8; n++) begin
      int queue;
      queue = make_queue(n / 4, SKIP_LINK, CLASS_SERVE, n % 4);
      far[SKIP_LINK].push_data(KIND_REQUEST, queue, 4);
      pending_far[queue]++;
    end
    wait_cycles(200);
    clear_counters();
    foreach (reset_words[i]) begin
      if (last_resync_at[reset_words[i]] < round_start) mismatch($sformatf("link %0d: round 1 sent no resync of queue %0d, written before it", RESET_LINK, reset_words[i]));
    end

    // control words written in round 2
    phase = "far end reset";
    while (now < round_two + 400) @(posedge core_clk);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, "round 2 running");
    for (int b = 0; b < BANKS; b++) begin
      reset_words.push_back(make_queue(2, RESET_LINK, CLASS_ASK, b));
      push_update(OP_REQUEST, make_queue(2, RESET_LINK, CLASS_ASK, b), 9 + b);
    end
    wait_script();
    wait_engine_acked(RESET_LINK, 1000);
    foreach (reset_words[i]) if (16 * bit_reverse11(reset_words[i] >> 2) > last_read) last_read = 16 * bit_reverse11(reset_words[i] >> 2);

    // far-end reset after round 2 has read them
    while (now < round_two + last_read + 200) @(posedge core_clk);
    wait_engine_acked(RESET_LINK, 2000);
    foreach (answers[RESET_LINK][i]) pending_far[answers[RESET_LINK][i].queue]--;
    answers[RESET_LINK].delete();
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_link(q) != RESET_LINK) continue;
      far_out[q] = '0;
      far_diverged[q] = 1;
    end
    far[RESET_LINK].start_init(12'd0);
    wait_cycles(100);
    if (far[RESET_LINK].await_reply) mismatch($sformatf("link %0d: no reply to the far end's link-init after its reset", RESET_LINK));
    wait_engine_acked(RESET_LINK, 2000);

    // skip ends with round 2
    phase = "round 3";
    while (now < round_three) @(posedge core_clk);
    foreach (skipped_words[i]) begin
      if (last_resync_at[skipped_words[i]] != 0) mismatch($sformatf("link %0d: resync of queue %0d sent while the link had no crossbar credit", SKIP_LINK, skipped_words[i]));
    end
    credit_hold[SKIP_LINK] = 0;
    read_counters();
    if (counter_total[RESYNCS_SKIPPED] < 12) mismatch($sformatf("round 2 skipped %0d resyncs, expected at least the 12 of link %0d", counter_total[RESYNCS_SKIPPED], SKIP_LINK));
    reg_expect(SWEEP_STATUS, 32'h0000_0007, "round 3 running");
    reg_write(SWEEP_INTERVAL, 32'd0);
    foreach (skipped_words[i]) if (16 * bit_reverse11(skipped_words[i] >> 2) > last_read) last_read = 16 * bit_reverse11(skipped_words[i] >> 2);
    while (now < round_three + last_read + 400) @(posedge core_clk);
    foreach (skipped_words[i]) begin
      if (last_resync_at[skipped_words[i]] < round_three) begin
        mismatch($sformatf("link %0d: round 3 sent no resync of queue %0d, written in round 1 after its read and skipped by round 2", SKIP_LINK, skipped_words[i]));
      end
    end
    if (far_out[cleared] != 0) mismatch($sformatf("link %0d: after round 3 the far end holds %0d for queue %0d, cleared at the requesting end in round 1", SKIP_LINK, far_out[cleared], cleared));
    foreach (reset_words[i]) begin
      int queue;
      queue = reset_words[i];
      if (far_out[queue] != bank.outstanding[queue]) begin
        mismatch($sformatf("link %0d: after round 3 the far end, reset in round 2, holds %0d for queue %0d, the requesting end %0d",
                           RESET_LINK, far_out[queue], queue, bank.outstanding[queue]));
      end
    end

    // far-end grants for the repaired counts
    foreach (reset_words[i]) begin
      answer_t answer;
      if (far_out[reset_words[i]] == 0) continue;
      answer.queue = reset_words[i];
      answer.amount = far_out[reset_words[i]];
      answer.due = now;
      answers[RESET_LINK].push_back(answer);
      pending_far[reset_words[i]]++;
    end
    begin
      int found [$];
      found = answers[SKIP_LINK].find_first_index(item) with (item.queue == cleared);
      if (found.size() != 0) begin
        answers[SKIP_LINK].delete(found[0]);
        pending_far[cleared]--;
      end
    end
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    mismatches = 0;
    now = 0;
    phase = "reset";
    watchdog_cycles = 200000;
    if (!$value$plusargs("trace_link=%d", trace_link)) trace_link = -1;
    core_epoch = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_was_reset = 0;
    core_release_step = 0;
    upd_ready_seen = 0;
    bank = new();
    for (int link = 0; link < LINKS; link++) begin
      far[link] = new(link);
      loss_to_engine[link] = 0;
      loss_from_engine[link] = 0;
      credit_hold[link] = 0;
      credit_passes[link] = 0;
      tx_credit_held[link] = 0;
      rx_credit_count[link] = 0;
      rx_credit_initial[link] = 0;
      rx_credit_flight[link] = 0;
      class_turn[link] = 0;
      discard_link[link] = 0;
      flood_bank_turn[link] = 0;
      far_down[link] = 0;
      drop_init[link] = 0;
      init_dropped_at[link] = 0;
      watch_armed[link] = 0;
      watch_seq[link] = '0;
      tx_cells_link[link] = 0;
      tx_replays_seen[link] = 0;
      resyncs_sent[link] = 0;
      new_cell_at[link] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      transit_last_due[g] = 0;
      link_turn[g] = 0;
      rx_pause[g] = 0;
      ready_before[g] = 0;
      group_ready_seen[g] = 0;
      last_control[g] = 0;
      tx_cells[g] = 0;
      rx_cells[g] = 0;
      rx_valid[g] = 0;
      rx_data[g] = '0;
      tx_credit[g] = '0;
    end
    for (int b = 0; b < BANKS; b++) upd_taken[b] = 0;
    copy_watch = 0;
    for (int q = 0; q < QUEUES; q++) begin
      serve_requested[q] = 0;
      serve_delivered[q] = 0;
      serve_credited[q] = 0;
      serve_granted[q] = 0;
      serve_touched[q] = 0;
      activity[q] = 0;
      pending_far[q] = 0;
      last_resync_at[q] = 0;
      resync_seen_round[q] = 0;
      touched_first[q] = 0;
      touched_surely[q] = 0;
      far_out[q] = '0;
      far_diverged[q] = 0;
      history[q].push_back('0);
      history_cell[q].push_back(1);
    end
    for (int i = 0; i < COUNTER_COUNT; i++) counter_total[i] = 0;
    delay_max = 0;
    credit_delay_max = 0;
    credits_at_once = 0;
    gnt_ready_mode = 0;
    gnt_ready_per_mille = 0;
    upd_mode = 0;
    upd_gap_per_mille = 0;
    upd_bank = 0;
    upd_bank_turn = 0;
    upd_link_turn = 0;
    upd_avoid_link = -1;
    upd_serve_per_mille = 0;
    answer_enable = 1;
    answer_delay_max = 16;
    request_per_mille = 0;
    saturate = 0;
    flood = 0;
    wire_cycles = 0;
    upd_offered = 0;
    upd_current = '0;
    upd_taken_total = 0;
    gnt_held = '0;
    gnt_was_stalled = 0;
    gnt_words = 0;
    gnt_watch = 0;
    resyncs_in_round = 0;
    resync_audit = 0;
    void_link = -1;
    void_from = 0;
    void_to = 0;
    cells_matched = 0;
    grants_matched = 0;
    resyncs_checked = 0;
    resyncs_applied = 0;
    busy_nacks_seen = 0;
    discards_expected = 0;
    return_link = -1;
    return_at = 0;
    return_miss = "";
    hold_owed_queue = -1;
    hold_owed_state = 0;
    owed_left_at = 0;
    last_repair_at = 0;
    steady_on = 0;
    steady_bank = 0;
    steady_requests = 0;
    steady_grants = 0;
    reg_next_tag = 0;
    timeout_setting = 2048;
    timeout_raise_at = -1;
    reg_busy = 0;
    reg_edges = 0;
    reg_allowance = 0;
    reg_high_edges = 0;
    reg_was_reset = 0;
    reg_wait_cycles = 0;
    reg_core_reset_seen = 0;
    reg_low_edges = 0;
    reg_ack_before = 0;
    reg_back_to_back = 0;
    poll_sweep = 0;
    sweep_running = 0;
    sweep_round = 0;
    rounds_started = 0;
    rounds_ended = 0;
    round_duration = 0;
    qm_upd_valid = 0;
    qm_upd_data = '0;
    qm_gnt_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    reg_rst_n = 0;

    // Each test runs as a process of its own, which Verilator compiles as a function of its own.
    // Called directly, every test was inlined into this block, which became one coroutine that took
    // g++ about ten minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "loss": fork test_loss(); join
      "latency": fork test_latency(); join
      "backpressure": fork test_backpressure(); join
      "core_reset": fork test_core_reset(); join
      "registers": fork test_registers(); join
      "held_acks": fork test_held_acks(); join
      "busy": fork test_busy(); join
      "protocol": fork test_protocol(); join
      "resync_cross": fork test_resync_cross(); join
      "dead_link": fork test_dead_link(); join
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    pass();
  end

endmodule
