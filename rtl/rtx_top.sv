module rtx_top
  import rtx_pkg::*;
(
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  input  logic        qm_upd_valid,
  output logic        qm_upd_ready,
  input  logic [47:0] qm_upd_data,
  output logic        qm_gnt_valid,
  input  logic        qm_gnt_ready,
  output logic [47:0] qm_gnt_data,

  output logic        lg0_tx_valid,
  output logic [67:0] lg0_tx_data,
  input  logic [3:0]  lg0_tx_credit,
  input  logic        lg0_rx_valid,
  input  logic [67:0] lg0_rx_data,
  output logic [3:0]  lg0_rx_credit,
  output logic        lg0_ready,

  output logic        lg1_tx_valid,
  output logic [67:0] lg1_tx_data,
  input  logic [3:0]  lg1_tx_credit,
  input  logic        lg1_rx_valid,
  input  logic [67:0] lg1_rx_data,
  output logic [3:0]  lg1_rx_credit,
  output logic        lg1_ready,

  output logic        lg2_tx_valid,
  output logic [67:0] lg2_tx_data,
  input  logic [3:0]  lg2_tx_credit,
  input  logic        lg2_rx_valid,
  input  logic [67:0] lg2_rx_data,
  output logic [3:0]  lg2_rx_credit,
  output logic        lg2_ready,

  output logic        lg3_tx_valid,
  output logic [67:0] lg3_tx_data,
  input  logic [3:0]  lg3_tx_credit,
  input  logic        lg3_rx_valid,
  input  logic [67:0] lg3_rx_data,
  output logic [3:0]  lg3_rx_credit,
  output logic        lg3_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [25:0] scan_in,
  output logic [25:0] scan_out
);

  // resets
  logic core_warn_n;
  logic core_partition_reset_n;
  logic core_rst_int_n;
  logic core_released;
  logic reg_warn_n;
  logic reg_rst_int_n;
  logic reg_released;

  rtx_reset_chain u_core_reset (
    .clk            (core_clk),
    .reset_pin_n    (core_rst_n),
    .warn_n         (core_warn_n),
    .second_stage_n (core_partition_reset_n),
    .reset_n        (core_rst_int_n),
    .released       (core_released)
  );

  rtx_reset_chain u_reg_reset (
    .clk            (reg_clk),
    .reset_pin_n    (reg_rst_n),
    .warn_n         (reg_warn_n),
    .second_stage_n (),
    .reset_n        (reg_rst_int_n),
    .released       (reg_released)
  );

  // link-group pins
  logic [GROUPS-1:0][3:0]  tx_credit_pin;
  logic [GROUPS-1:0]       rx_valid_pin;
  logic [GROUPS-1:0][67:0] rx_data_pin;

  assign tx_credit_pin = {lg3_tx_credit, lg2_tx_credit, lg1_tx_credit, lg0_tx_credit};
  assign rx_valid_pin = {lg3_rx_valid, lg2_rx_valid, lg1_rx_valid, lg0_rx_valid};
  assign rx_data_pin = {lg3_rx_data, lg2_rx_data, lg1_rx_data, lg0_rx_data};

  // link-group port registers
  logic [GROUPS-1:0]       group_tx_valid;
  logic [GROUPS-1:0][67:0] group_tx_data;
  logic [GROUPS-1:0][3:0]  group_rx_credit;
  logic [GROUPS-1:0]       group_ready;
  logic [GROUPS-1:0]       ready_next;
  logic [GROUPS-1:0]       lg_ready_q;
  logic [GROUPS-1:0]       ready_seen;
  logic [GROUPS-1:0]       rx_valid_q;
  logic [GROUPS-1:0][67:0] rx_data_q;
  logic [GROUPS-1:0][3:0]  tx_credit_q;
  logic [GROUPS-1:0]       tx_valid_q;
  logic [GROUPS-1:0][67:0] tx_data_q;
  logic [GROUPS-1:0][3:0]  rx_credit_q;

  // a framer cell or credit counts only if lg_ready was high when the framer sent it (ready_seen)
  assign ready_next = group_ready & {GROUPS{core_warn_n && core_released}};

  always_ff @(posedge core_clk) begin
    rx_valid_q <= rx_valid_pin;
    rx_data_q <= rx_data_pin;
    tx_credit_q <= tx_credit_pin;
    lg_ready_q <= ready_next;
    ready_seen <= lg_ready_q;
    tx_valid_q <= group_tx_valid & ready_next;
    tx_data_q <= group_tx_data;
    for (int group = 0; group < GROUPS; group++) begin
      rx_credit_q[group] <= group_rx_credit[group] & {4{ready_next[group]}};
    end
  end

  assign lg0_tx_valid = tx_valid_q[0];
  assign lg0_tx_data = tx_data_q[0];
  assign lg0_rx_credit = rx_credit_q[0];
  assign lg0_ready = lg_ready_q[0];
  assign lg1_tx_valid = tx_valid_q[1];
  assign lg1_tx_data = tx_data_q[1];
  assign lg1_rx_credit = rx_credit_q[1];
  assign lg1_ready = lg_ready_q[1];
  assign lg2_tx_valid = tx_valid_q[2];
  assign lg2_tx_data = tx_data_q[2];
  assign lg2_rx_credit = rx_credit_q[2];
  assign lg2_ready = lg_ready_q[2];
  assign lg3_tx_valid = tx_valid_q[3];
  assign lg3_tx_data = tx_data_q[3];
  assign lg3_rx_credit = rx_credit_q[3];
  assign lg3_ready = lg_ready_q[3];

  // partitions
  logic [GROUPS-1:0]       xb_in_valid;
  logic [GROUPS-1:0][32:0] xb_in_data;
  logic [GROUPS-1:0]       xb_in_credit_valid;
  logic [GROUPS-1:0][1:0]  xb_in_credit_link;
  logic [GROUPS-1:0][1:0]  xb_in_credit_bank;
  logic [GROUPS-1:0]       xb_out_valid;
  logic [GROUPS-1:0][XB_OUT_BITS-1:0] xb_out_data;
  logic [GROUPS-1:0][BANKS-1:0] xb_out_credit;
  logic [GROUPS-1:0][3:0]  sts_link_failed;
  logic [GROUPS-1:0][23:0] sts_event;
  logic [GROUPS-1:0][3:0]  group_scan_out;
  logic [15:0]             cfg_timeout;
  logic [7:0]              cfg_backoff;
  logic [2:0]              cfg_retry_limit;

  rtx_link_group u_link_group0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_partition_reset_n),
    .lg_tx_valid        (group_tx_valid[0]),
    .lg_tx_data         (group_tx_data[0]),
    .lg_tx_credit       (tx_credit_q[0] & {4{ready_seen[0]}}),
    .lg_rx_valid        (rx_valid_q[0] && ready_seen[0]),
    .lg_rx_data         (rx_data_q[0]),
    .lg_rx_credit       (group_rx_credit[0]),
    .lg_ready           (group_ready[0]),
    .xb_in_valid        (xb_in_valid[0]),
    .xb_in_data         (xb_in_data[0]),
    .xb_in_credit_valid (xb_in_credit_valid[0]),
    .xb_in_credit_link  (xb_in_credit_link[0]),
    .xb_in_credit_bank  (xb_in_credit_bank[0]),
    .xb_out_valid       (xb_out_valid[0]),
    .xb_out_data        (xb_out_data[0]),
    .xb_out_credit      (xb_out_credit[0]),
    .cfg_timeout        (cfg_timeout),
    .cfg_backoff        (cfg_backoff),
    .cfg_retry_limit    (cfg_retry_limit),
    .sts_link_failed    (sts_link_failed[0]),
    .sts_event          (sts_event[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0 +: 4]),
    .scan_out           (group_scan_out[0])
  );

  rtx_link_group u_link_group1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_partition_reset_n),
    .lg_tx_valid        (group_tx_valid[1]),
    .lg_tx_data         (group_tx_data[1]),
    .lg_tx_credit       (tx_credit_q[1] & {4{ready_seen[1]}}),
    .lg_rx_valid        (rx_valid_q[1] && ready_seen[1]),
    .lg_rx_data         (rx_data_q[1]),
    .lg_rx_credit       (group_rx_credit[1]),
    .lg_ready           (group_ready[1]),
    .xb_in_valid        (xb_in_valid[1]),
    .xb_in_data         (xb_in_data[1]),
    .xb_in_credit_valid (xb_in_credit_valid[1]),
    .xb_in_credit_link  (xb_in_credit_link[1]),
    .xb_in_credit_bank  (xb_in_credit_bank[1]),
    .xb_out_valid       (xb_out_valid[1]),
    .xb_out_data        (xb_out_data[1]),
    .xb_out_credit      (xb_out_credit[1]),
    .cfg_timeout        (cfg_timeout),
    .cfg_backoff        (cfg_backoff),
    .cfg_retry_limit    (cfg_retry_limit),
    .sts_link_failed    (sts_link_failed[1]),
    .sts_event          (sts_event[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4 +: 4]),
    .scan_out           (group_scan_out[1])
  );

  rtx_link_group u_link_group2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_partition_reset_n),
    .lg_tx_valid        (group_tx_valid[2]),
    .lg_tx_data         (group_tx_data[2]),
    .lg_tx_credit       (tx_credit_q[2] & {4{ready_seen[2]}}),
    .lg_rx_valid        (rx_valid_q[2] && ready_seen[2]),
    .lg_rx_data         (rx_data_q[2]),
    .lg_rx_credit       (group_rx_credit[2]),
    .lg_ready           (group_ready[2]),
    .xb_in_valid        (xb_in_valid[2]),
    .xb_in_data         (xb_in_data[2]),
    .xb_in_credit_valid (xb_in_credit_valid[2]),
    .xb_in_credit_link  (xb_in_credit_link[2]),
    .xb_in_credit_bank  (xb_in_credit_bank[2]),
    .xb_out_valid       (xb_out_valid[2]),
    .xb_out_data        (xb_out_data[2]),
    .xb_out_credit      (xb_out_credit[2]),
    .cfg_timeout        (cfg_timeout),
    .cfg_backoff        (cfg_backoff),
    .cfg_retry_limit    (cfg_retry_limit),
    .sts_link_failed    (sts_link_failed[2]),
    .sts_event          (sts_event[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8 +: 4]),
    .scan_out           (group_scan_out[2])
  );

  rtx_link_group u_link_group3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_partition_reset_n),
    .lg_tx_valid        (group_tx_valid[3]),
    .lg_tx_data         (group_tx_data[3]),
    .lg_tx_credit       (tx_credit_q[3] & {4{ready_seen[3]}}),
    .lg_rx_valid        (rx_valid_q[3] && ready_seen[3]),
    .lg_rx_data         (rx_data_q[3]),
    .lg_rx_credit       (group_rx_credit[3]),
    .lg_ready           (group_ready[3]),
    .xb_in_valid        (xb_in_valid[3]),
    .xb_in_data         (xb_in_data[3]),
    .xb_in_credit_valid (xb_in_credit_valid[3]),
    .xb_in_credit_link  (xb_in_credit_link[3]),
    .xb_in_credit_bank  (xb_in_credit_bank[3]),
    .xb_out_valid       (xb_out_valid[3]),
    .xb_out_data        (xb_out_data[3]),
    .xb_out_credit      (xb_out_credit[3]),
    .cfg_timeout        (cfg_timeout),
    .cfg_backoff        (cfg_backoff),
    .cfg_retry_limit    (cfg_retry_limit),
    .sts_link_failed    (sts_link_failed[3]),
    .sts_event          (sts_event[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[12 +: 4]),
    .scan_out           (group_scan_out[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out = {10'd0, group_scan_out[3], group_scan_out[2], group_scan_out[1], group_scan_out[0]};

  // failed links, for the banks and the registers
  logic [LINKS-1:0] link_failed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_int_n) begin
      link_failed <= '0;
    end else begin
      link_failed <= {sts_link_failed[3], sts_link_failed[2], sts_link_failed[1], sts_link_failed[0]};
    end
  end

  // A link stays held from its first listed word until no bank lists it and every bank's last
  // repair of it has been numbered, so that every repair is numbered before a new queue-manager
  // cell of the link.
  logic [BANKS-1:0][LINKS-1:0] bank_return_pending;
  logic [LINKS-1:0]            return_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_int_n) begin
      return_held <= '0;
    end else begin
      return_held <= bank_return_pending[0] | bank_return_pending[1] | bank_return_pending[2] | bank_return_pending[3];
    end
  end

  // sweep
  logic        sweep_read;
  logic [10:0] sweep_index;
  logic [5:0]  sweep_round;
  logic        sweep_running;
  logic        sweep_round_done;
  logic [31:0] cfg_sweep_interval;
  logic [BANKS-1:0] bank_clear_done;
  logic        banks_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_int_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &bank_clear_done;
    end
  end

  rtx_sweep u_sweep (
    .clk         (core_clk),
    .reset_n     (core_rst_int_n),
    .interval    (cfg_sweep_interval),
    .banks_ready (banks_ready),
    .sweep_read  (sweep_read),
    .sweep_index (sweep_index),
    .round       (sweep_round),
    .running     (sweep_running),
    .round_done  (sweep_round_done)
  );

  // queue-manager port
  logic [BANKS-1:0]       bank_upd_valid;
  logic [BANKS-1:0][30:0] bank_upd_data;
  logic [BANKS-1:0]       bank_upd_take;
  logic [BANKS-1:0]       bank_grant_valid;
  logic [BANKS-1:0][43:0] bank_grant_data;
  logic [BANKS-1:0]       bank_grant_take;

  rtx_qm_port u_qm_port (
    .clk              (core_clk),
    .reset_n          (core_rst_int_n),
    .warn_n           (core_warn_n),
    .enable           (core_released && banks_ready),
    .scan_en          (scan_en),
    .qm_upd_valid     (qm_upd_valid),
    .qm_upd_ready     (qm_upd_ready),
    .qm_upd_data      (qm_upd_data),
    .qm_gnt_valid     (qm_gnt_valid),
    .qm_gnt_ready     (qm_gnt_ready),
    .qm_gnt_data      (qm_gnt_data),
    .bank_upd_valid   (bank_upd_valid),
    .bank_upd_data    (bank_upd_data),
    .bank_upd_take    (bank_upd_take),
    .bank_grant_valid (bank_grant_valid),
    .bank_grant_data  (bank_grant_data),
    .bank_grant_take  (bank_grant_take)
  );

  // crossbar
  logic [BANKS-1:0]       bank_cell_valid;
  logic [BANKS-1:0][32:0] bank_cell_data;
  logic [BANKS-1:0]       bank_cell_take;
  logic [BANKS-1:0][15:0] bank_credit_return;
  logic [BANKS-1:0]                  bank_rx_valid;
  logic [BANKS-1:0][XB_OUT_BITS-1:0] bank_rx_data;
  logic [BANKS-1:0]                  bank_rx_take;
  logic [LINKS-1:0][BANKS-1:0]       link_arriving;

  rtx_xbar u_xbar (
    .clk                (core_clk),
    .reset_n            (core_rst_int_n),
    .scan_en            (scan_en),
    .bank_cell_valid    (bank_cell_valid),
    .bank_cell_data     (bank_cell_data),
    .bank_cell_take     (bank_cell_take),
    .xb_in_valid        (xb_in_valid),
    .xb_in_data         (xb_in_data),
    .xb_in_credit_valid (xb_in_credit_valid),
    .xb_in_credit_link  (xb_in_credit_link),
    .xb_in_credit_bank  (xb_in_credit_bank),
    .bank_credit_return (bank_credit_return),
    .xb_out_valid       (xb_out_valid),
    .xb_out_data        (xb_out_data),
    .xb_out_credit      (xb_out_credit),
    .bank_rx_valid      (bank_rx_valid),
    .bank_rx_data       (bank_rx_data),
    .bank_rx_take       (bank_rx_take),
    .link_arriving      (link_arriving)
  );

  // resync fences: request and grant cells issued per link, and received cells per link and
  // bank between the crossbar's input register and the bank's compute stage
  logic [BANKS-1:0]                      bank_cell_issued;
  logic [BANKS-1:0][3:0]                 bank_cell_issued_link;
  logic [BANKS-1:0]                      bank_rx_applied;
  logic [BANKS-1:0][3:0]                 bank_rx_applied_link;
  logic [LINKS-1:0][SEQ_BITS-1:0]        issue_count;
  logic [LINKS-1:0][2:0]                 issued_now;
  logic [LINKS-1:0][BANKS-1:0][3:0]      receiving_count;
  logic [LINKS-1:0][BANKS-1:0]           applied_now;
  logic [BANKS-1:0][LINKS-1:0]           link_receiving;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      issued_now[link] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        issued_now[link] = issued_now[link] + 3'(bank_cell_issued[bank] && bank_cell_issued_link[bank] == 4'(link));
        applied_now[link][bank] = bank_rx_applied[bank] && bank_rx_applied_link[bank] == 4'(link);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!core_rst_int_n) begin
        issue_count[link] <= '0;
      end else begin
        issue_count[link] <= issue_count[link] + SEQ_BITS'(issued_now[link]);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!core_rst_int_n) begin
          receiving_count[link][bank] <= '0;
        end else begin
          receiving_count[link][bank] <= receiving_count[link][bank] + 4'(link_arriving[link][bank]) - 4'(applied_now[link][bank]);
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_receiving
    for (genvar link = 0; link < LINKS; link++) begin : g_link
      assign link_receiving[bank][link] = (receiving_count[link][bank] != '0) || link_arriving[link][bank];
    end
  end

  // Assertions are armed once the reset has been seen low on two edges in a row: before that
  // the registers hold their power-up values, which are not judged, and a single low can be one
  // of them. The flags have no load in synthesis.
  bit assertions_armed = 1'b0;
  bit reset_was_low = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_was_low <= !core_rst_int_n;
    if (!core_rst_int_n && reset_was_low) begin
      assertions_armed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_int_n && assertions_armed) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (!applied_now[link][bank] || receiving_count[link][bank] != '0);
          assert (receiving_count[link][bank] != 4'hf);
        end
      end
    end
  end

  // banks
  logic [BANKS-1:0] bank_live_update;
  logic [BANKS-1:0] bank_parity_error;
  logic [BANKS-1:0] bank_grant_deferred;
  logic [BANKS-1:0] bank_down_discard;
  logic [BANKS-1:0] bank_bad_op;
  logic [BANKS-1:0] bank_resync_skipped;
  logic [BANKS-1:0] bank_resync_dropped;
  logic [BANKS-1:0] bank_sweep_grant;
  logic [BANKS-1:0] bank_excess_grant;

  rtx_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk                  (core_clk),
    .reset_n              (core_rst_int_n),
    .scan_en              (scan_en),
    .qm_valid             (bank_upd_valid[0]),
    .qm_op                (bank_upd_data[0][30:29]),
    .qm_link              (bank_upd_data[0][28:25]),
    .qm_index             (bank_upd_data[0][24:14]),
    .qm_amount            (bank_upd_data[0][13:0]),
    .qm_take              (bank_upd_take[0]),
    .rx_valid             (bank_rx_valid[0]),
    .rx_link              (bank_rx_data[0][30:27]),
    .rx_kind              (bank_rx_data[0][26:25]),
    .rx_index             (bank_rx_data[0][24:14]),
    .rx_amount            (bank_rx_data[0][13:0]),
    .rx_peer              (bank_rx_data[0][42:31]),
    .rx_take              (bank_rx_take[0]),
    .link_failed          (link_failed),
    .return_held          (return_held),
    .return_pending       (bank_return_pending[0]),
    .credit_return        (bank_credit_return[0]),
    .issue_count          (issue_count),
    .link_receiving       (link_receiving[0]),
    .sweep_read           (sweep_read),
    .sweep_index          (sweep_index),
    .round                (sweep_round),
    .cell_valid           (bank_cell_valid[0]),
    .cell_data            (bank_cell_data[0]),
    .cell_take            (bank_cell_take[0]),
    .grant_valid          (bank_grant_valid[0]),
    .grant_data           (bank_grant_data[0]),
    .grant_take           (bank_grant_take[0]),
    .cell_issued          (bank_cell_issued[0]),
    .cell_issued_link     (bank_cell_issued_link[0]),
    .rx_applied           (bank_rx_applied[0]),
    .rx_applied_link      (bank_rx_applied_link[0]),
    .clear_done           (bank_clear_done[0]),
    .event_live_update    (bank_live_update[0]),
    .event_parity_error   (bank_parity_error[0]),
    .event_grant_deferred (bank_grant_deferred[0]),
    .event_down_discard   (bank_down_discard[0]),
    .event_bad_op         (bank_bad_op[0]),
    .event_resync_skipped (bank_resync_skipped[0]),
    .event_resync_dropped (bank_resync_dropped[0]),
    .event_sweep_grant    (bank_sweep_grant[0]),
    .event_excess_grant   (bank_excess_grant[0])
  );

  rtx_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk                  (core_clk),
    .reset_n              (core_rst_int_n),
    .scan_en              (scan_en),
    .qm_valid             (bank_upd_valid[1]),
    .qm_op                (bank_upd_data[1][30:29]),
    .qm_link              (bank_upd_data[1][28:25]),
    .qm_index             (bank_upd_data[1][24:14]),
    .qm_amount            (bank_upd_data[1][13:0]),
    .qm_take              (bank_upd_take[1]),
    .rx_valid             (bank_rx_valid[1]),
    .rx_link              (bank_rx_data[1][30:27]),
    .rx_kind              (bank_rx_data[1][26:25]),
    .rx_index             (bank_rx_data[1][24:14]),
    .rx_amount            (bank_rx_data[1][13:0]),
    .rx_peer              (bank_rx_data[1][42:31]),
    .rx_take              (bank_rx_take[1]),
    .link_failed          (link_failed),
    .return_held          (return_held),
    .return_pending       (bank_return_pending[1]),
    .credit_return        (bank_credit_return[1]),
    .issue_count          (issue_count),
    .link_receiving       (link_receiving[1]),
    .sweep_read           (sweep_read),
    .sweep_index          (sweep_index),
    .round                (sweep_round),
    .cell_valid           (bank_cell_valid[1]),
    .cell_data            (bank_cell_data[1]),
    .cell_take            (bank_cell_take[1]),
    .grant_valid          (bank_grant_valid[1]),
    .grant_data           (bank_grant_data[1]),
    .grant_take           (bank_grant_take[1]),
    .cell_issued          (bank_cell_issued[1]),
    .cell_issued_link     (bank_cell_issued_link[1]),
    .rx_applied           (bank_rx_applied[1]),
    .rx_applied_link      (bank_rx_applied_link[1]),
    .clear_done           (bank_clear_done[1]),
    .event_live_update    (bank_live_update[1]),
    .event_parity_error   (bank_parity_error[1]),
    .event_grant_deferred (bank_grant_deferred[1]),
    .event_down_discard   (bank_down_discard[1]),
    .event_bad_op         (bank_bad_op[1]),
    .event_resync_skipped (bank_resync_skipped[1]),
    .event_resync_dropped (bank_resync_dropped[1]),
    .event_sweep_grant    (bank_sweep_grant[1]),
    .event_excess_grant   (bank_excess_grant[1])
  );

  rtx_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk                  (core_clk),
    .reset_n              (core_rst_int_n),
    .scan_en              (scan_en),
    .qm_valid             (bank_upd_valid[2]),
    .qm_op                (bank_upd_data[2][30:29]),
    .qm_link              (bank_upd_data[2][28:25]),
    .qm_index             (bank_upd_data[2][24:14]),
    .qm_amount            (bank_upd_data[2][13:0]),
    .qm_take              (bank_upd_take[2]),
    .rx_valid             (bank_rx_valid[2]),
    .rx_link              (bank_rx_data[2][30:27]),
    .rx_kind              (bank_rx_data[2][26:25]),
    .rx_index             (bank_rx_data[2][24:14]),
    .rx_amount            (bank_rx_data[2][13:0]),
    .rx_peer              (bank_rx_data[2][42:31]),
    .rx_take              (bank_rx_take[2]),
    .link_failed          (link_failed),
    .return_held          (return_held),
    .return_pending       (bank_return_pending[2]),
    .credit_return        (bank_credit_return[2]),
    .issue_count          (issue_count),
    .link_receiving       (link_receiving[2]),
    .sweep_read           (sweep_read),
    .sweep_index          (sweep_index),
    .round                (sweep_round),
    .cell_valid           (bank_cell_valid[2]),
    .cell_data            (bank_cell_data[2]),
    .cell_take            (bank_cell_take[2]),
    .grant_valid          (bank_grant_valid[2]),
    .grant_data           (bank_grant_data[2]),
    .grant_take           (bank_grant_take[2]),
    .cell_issued          (bank_cell_issued[2]),
    .cell_issued_link     (bank_cell_issued_link[2]),
    .rx_applied           (bank_rx_applied[2]),
    .rx_applied_link      (bank_rx_applied_link[2]),
    .clear_done           (bank_clear_done[2]),
    .event_live_update    (bank_live_update[2]),
    .event_parity_error   (bank_parity_error[2]),
    .event_grant_deferred (bank_grant_deferred[2]),
    .event_down_discard   (bank_down_discard[2]),
    .event_bad_op         (bank_bad_op[2]),
    .event_resync_skipped (bank_resync_skipped[2]),
    .event_resync_dropped (bank_resync_dropped[2]),
    .event_sweep_grant    (bank_sweep_grant[2]),
    .event_excess_grant   (bank_excess_grant[2])
  );

  rtx_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk                  (core_clk),
    .reset_n              (core_rst_int_n),
    .scan_en              (scan_en),
    .qm_valid             (bank_upd_valid[3]),
    .qm_op                (bank_upd_data[3][30:29]),
    .qm_link              (bank_upd_data[3][28:25]),
    .qm_index             (bank_upd_data[3][24:14]),
    .qm_amount            (bank_upd_data[3][13:0]),
    .qm_take              (bank_upd_take[3]),
    .rx_valid             (bank_rx_valid[3]),
    .rx_link              (bank_rx_data[3][30:27]),
    .rx_kind              (bank_rx_data[3][26:25]),
    .rx_index             (bank_rx_data[3][24:14]),
    .rx_amount            (bank_rx_data[3][13:0]),
    .rx_peer              (bank_rx_data[3][42:31]),
    .rx_take              (bank_rx_take[3]),
    .link_failed          (link_failed),
    .return_held          (return_held),
    .return_pending       (bank_return_pending[3]),
    .credit_return        (bank_credit_return[3]),
    .issue_count          (issue_count),
    .link_receiving       (link_receiving[3]),
    .sweep_read           (sweep_read),
    .sweep_index          (sweep_index),
    .round                (sweep_round),
    .cell_valid           (bank_cell_valid[3]),
    .cell_data            (bank_cell_data[3]),
    .cell_take            (bank_cell_take[3]),
    .grant_valid          (bank_grant_valid[3]),
    .grant_data           (bank_grant_data[3]),
    .grant_take           (bank_grant_take[3]),
    .cell_issued          (bank_cell_issued[3]),
    .cell_issued_link     (bank_cell_issued_link[3]),
    .rx_applied           (bank_rx_applied[3]),
    .rx_applied_link      (bank_rx_applied_link[3]),
    .clear_done           (bank_clear_done[3]),
    .event_live_update    (bank_live_update[3]),
    .event_parity_error   (bank_parity_error[3]),
    .event_grant_deferred (bank_grant_deferred[3]),
    .event_down_discard   (bank_down_discard[3]),
    .event_bad_op         (bank_bad_op[3]),
    .event_resync_skipped (bank_resync_skipped[3]),
    .event_resync_dropped (bank_resync_dropped[3]),
    .event_sweep_grant    (bank_sweep_grant[3]),
    .event_excess_grant   (bank_excess_grant[3])
  );

  // register block
  rtx_regs u_regs (
    .reg_clk             (reg_clk),
    .reg_reset_n         (reg_rst_int_n),
    .reg_warn_n          (reg_warn_n),
    .reg_released        (reg_released),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_clk            (core_clk),
    .core_reset_n        (core_rst_int_n),
    .core_warn_n         (core_warn_n),
    .core_released       (core_released),
    .scan_en             (scan_en),
    .cfg_sweep_interval  (cfg_sweep_interval),
    .cfg_timeout         (cfg_timeout),
    .cfg_backoff         (cfg_backoff),
    .cfg_retry_limit     (cfg_retry_limit),
    .link_failed         (link_failed),
    .sweep_running       (sweep_running),
    .sweep_round         (sweep_round),
    .sweep_round_done    (sweep_round_done),
    .partition_events    (sts_event),
    .bank_live_update    (bank_live_update),
    .bank_parity_error   (bank_parity_error),
    .bank_grant_deferred (bank_grant_deferred),
    .bank_down_discard   (bank_down_discard),
    .bank_bad_op         (bank_bad_op),
    .bank_resync_skipped (bank_resync_skipped),
    .bank_resync_dropped (bank_resync_dropped),
    .bank_sweep_grant    (bank_sweep_grant),
    .bank_excess_grant   (bank_excess_grant)
  );

endmodule
