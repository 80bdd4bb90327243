module rtx_xb_out
  import rtx_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [1:0]             offered_bank,
  output logic                   room,
  input  logic                   push,
  input  logic [XB_OUT_BITS-1:0] push_data,

  output logic                   xb_out_valid,
  output logic [XB_OUT_BITS-1:0] xb_out_data,
  input  logic [BANKS-1:0]       xb_out_credit,

  output logic [LINKS_PER_GROUP-1:0][BANKS-1:0] link_held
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

  localparam int LINK_HI = XB_OUT_BITS - 13;
  localparam int BANK_HI = AMOUNT_BITS + 1;
  localparam int COUNT_BITS = $clog2(XB_OUT_BANK_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(XB_OUT_CREDITS + 1);

  logic [1:0]       push_bank;
  logic [BANKS-1:0] bank_room;
  logic [BANKS-1:0] send_request;
  logic [BANKS-1:0] send_grant;
  logic [1:0]       send_bank;
  logic [BANKS-1:0] credit_returned;

  assign push_bank = push_data[BANK_HI -: 2];
  assign room = bank_room[offered_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= xb_out_credit;
    end
  end

  // one queue per bank, so a bank without a landing slot at the top holds only its own cells
  logic [BANKS-1:0][XB_OUT_BANK_DEPTH-1:0]                  entry_valid;
  logic [BANKS-1:0][XB_OUT_BANK_DEPTH-1:0][XB_OUT_BITS-1:0] entry;
  logic [BANKS-1:0][XB_OUT_BITS-1:0]                        head;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [COUNT_BITS-1:0]  count;
    logic [CREDIT_BITS-1:0] credits;
    logic                   write_slot;
    logic                   read_slot;
    logic                   bank_push;
    logic                   bank_pop;

    assign bank_push = push && push_bank == 2'(b);
    assign bank_pop = send_grant[b];
    assign bank_room[b] = count != COUNT_BITS'(XB_OUT_BANK_DEPTH);
    assign head[b] = entry[b][read_slot];

    // a credit returned in this cycle can be spent at once
    assign send_request[b] = count != '0 && (credits != '0 || credit_returned[b]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= '0;
        credits <= CREDIT_BITS'(XB_OUT_CREDITS);
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        count <= count + COUNT_BITS'(bank_push) - COUNT_BITS'(bank_pop);
        credits <= credits + CREDIT_BITS'(credit_returned[b]) - CREDIT_BITS'(bank_pop);
        write_slot <= write_slot ^ bank_push;
        read_slot <= read_slot ^ bank_pop;
      end
    end

    // the late accept reaches only the entries' clock gates
    for (genvar i = 0; i < XB_OUT_BANK_DEPTH; i++) begin : g_entry
      logic entry_clk;

      assign entry_valid[b][i] = (count == 2'd2) || (count == 2'd1 && read_slot == 1'(i));

      rtx_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (bank_push && write_slot == 1'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[b][i] <= push_data;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n && assertions_armed) begin
        assert (XB_OUT_BANK_DEPTH == 2);
        assert (!bank_push || bank_room[b]);
        assert (int'(credits) + int'(credit_returned[b]) - int'(bank_pop) inside {[0:XB_OUT_CREDITS]});
      end
    end
  end

  // one cell a cycle to the crossbar, round-robin over the banks that hold a credit
  rtx_round_robin u_send_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (send_request),
    .advance (1'b1),
    .grant   (send_grant)
  );

  always_comb begin
    send_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (send_grant[b]) begin
        send_bank = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xb_out_valid <= 1'b0;
    end else begin
      xb_out_valid <= send_request != '0;
    end
    if (send_request != '0) begin
      xb_out_data <= head[send_bank];
    end
  end

  // cells of each link and bank in the queues and the output register, for the resync guard
  logic [3:0] shown_target;

  assign shown_target = {xb_out_data[LINK_HI -: 2], xb_out_data[BANK_HI -: 2]};

  for (genvar l = 0; l < LINKS_PER_GROUP; l++) begin : g_link_held
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam logic [3:0] TARGET = 4'(l * BANKS + b);

      logic [XB_OUT_BANK_DEPTH-1:0] queued;

      for (genvar i = 0; i < XB_OUT_BANK_DEPTH; i++) begin : g_entry
        assign queued[i] = entry_valid[b][i] && entry[b][i][LINK_HI -: 2] == 2'(l);
      end

      assign link_held[l][b] = (queued != '0) || (xb_out_valid && shown_target == TARGET);
    end
  end

endmodule
