module rtx_qm_port
  import rtx_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        warn_n,
  input  logic        enable,
  input  logic        scan_en,

  input  logic        qm_upd_valid,
  output logic        qm_upd_ready,
  input  logic [47:0] qm_upd_data,
  output logic        qm_gnt_valid,
  input  logic        qm_gnt_ready,
  output logic [47:0] qm_gnt_data,

  output logic [BANKS-1:0]       bank_upd_valid,
  output logic [BANKS-1:0][30:0] bank_upd_data,
  input  logic [BANKS-1:0]       bank_upd_take,

  input  logic [BANKS-1:0]       bank_grant_valid,
  input  logic [BANKS-1:0][43:0] bank_grant_data,
  output logic [BANKS-1:0]       bank_grant_take
);

  localparam int UPDATE_DEPTH = 4;

  // update port registers
  logic        update_valid;
  logic [32:0] update_word;
  logic        ready_seen;
  logic        update_accepted;

  always_ff @(posedge clk) begin
    update_valid <= qm_upd_valid;
    update_word <= qm_upd_data[QM_OP_HI:QM_AMOUNT_LO];
    if (!reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= qm_upd_ready;
    end
  end

  assign update_accepted = update_valid && ready_seen;

  // An update whose bank queue is full waits in a parking queue of two, so that the port stops
  // only once an update has nowhere to go, not as soon as any bank queue runs low. qm_upd_ready is
  // a register, so it rises only while the parking queue is empty, which leaves room for the update
  // in the port register and one more taken on the next edge. A parked update goes first, and a
  // later one parks behind it, which keeps each bank's updates in order.
  logic [BANKS-1:0][2:0] update_count;
  logic [BANKS-1:0]      update_room;
  logic [1:0]            parked_count;
  logic                  park_slot;
  logic                  unpark_slot;
  logic [1:0][32:0]      parked;
  logic                  parked_valid;
  logic [32:0]           parked_word;
  logic                  park;
  logic                  unpark;
  logic                  direct;
  logic [32:0]           steered_word;
  logic [1:0]            steered_bank;

  assign parked_valid = parked_count != '0;
  assign parked_word = parked[unpark_slot];
  assign direct = update_accepted && !parked_valid && update_room[update_word[15:14]];
  assign park = update_accepted && !direct;
  assign unpark = parked_valid && update_room[parked_word[15:14]];
  assign steered_word = parked_valid ? parked_word : update_word;
  assign steered_bank = steered_word[15:14];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parked_count <= '0;
      park_slot <= 1'b0;
      unpark_slot <= 1'b0;
    end else begin
      parked_count <= parked_count + 2'(park) - 2'(unpark);
      park_slot <= park_slot ^ park;
      unpark_slot <= unpark_slot ^ unpark;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_parked
    logic slot_clk;

    rtx_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (park && park_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      parked[slot] <= update_word;
    end
  end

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

  always_ff @(posedge clk) begin
    if (reset_n && assertions_armed) begin
      assert (!park || parked_count != 2'd2);
    end
  end

  // one queue per bank, so a busy bank holds only its own updates
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_update_queue
    logic push;

    assign push = (unpark || direct) && steered_bank == 2'(bank);
    assign update_room[bank] = update_count[bank] != 3'(UPDATE_DEPTH);

    rtx_small_fifo #(
      .WIDTH (31),
      .DEPTH (UPDATE_DEPTH)
    ) u_update_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push       (push),
      .push_data  ({steered_word[32:16], steered_word[13:0]}),
      .pop        (bank_upd_take[bank] && bank_upd_valid[bank]),
      .head_valid (bank_upd_valid[bank]),
      .head_data  (bank_upd_data[bank]),
      .count      (update_count[bank])
    );
  end

  always_ff @(posedge clk) begin
    qm_upd_ready <= warn_n && enable && parked_count + 2'(park) - 2'(unpark) == '0;
  end

  // grant merge
  logic [3:0]  merge_grant;
  logic        merge_valid;
  logic [45:0] merge_word;
  logic        skid_valid;
  logic [45:0] skid_word;
  logic        merge_fire;
  logic        output_load;

  rtx_round_robin u_merge_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (bank_grant_valid),
    .advance (!skid_valid),
    .grant   (merge_grant)
  );

  logic [1:0]  merge_bank;
  logic [43:0] merge_grant_word;

  always_comb begin
    merge_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (merge_grant[bank]) begin
        merge_bank = 2'(bank);
      end
    end
    merge_grant_word = bank_grant_data[merge_bank];
    merge_valid = bank_grant_valid != '0;
    merge_word = {merge_grant_word[43:29], merge_bank, merge_grant_word[28:0]};
    bank_grant_take = skid_valid ? '0 : merge_grant;
  end

  // skid buffer in front of the grant port registers
  assign merge_fire = merge_valid && !skid_valid;

  // qm_gnt_ready loads the port registers directly, because a ready taken through a flop first would
  // show a taken grant a second time
  assign output_load = !qm_gnt_valid || qm_gnt_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qm_gnt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      qm_gnt_valid <= skid_valid || merge_fire;
      skid_valid <= 1'b0;
    end else if (merge_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // the type bits are constant, so they are driven without a register
  assign qm_gnt_data[47:46] = 2'b01;

  always_ff @(posedge clk) begin
    if (output_load) begin
      qm_gnt_data[45:0] <= skid_valid ? skid_word : merge_word;
    end
    if (!output_load && merge_fire) begin
      skid_word <= merge_word;
    end
  end

endmodule
