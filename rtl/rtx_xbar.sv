module rtx_xbar
  import rtx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [BANKS-1:0]       bank_cell_valid,
  input  logic [BANKS-1:0][32:0] bank_cell_data,
  output logic [BANKS-1:0]       bank_cell_take,

  output logic [GROUPS-1:0]       xb_in_valid,
  output logic [GROUPS-1:0][32:0] xb_in_data,

  input  logic [GROUPS-1:0]      xb_in_credit_valid,
  input  logic [GROUPS-1:0][1:0] xb_in_credit_link,
  input  logic [GROUPS-1:0][1:0] xb_in_credit_bank,
  output logic [BANKS-1:0][15:0] bank_credit_return,

  input  logic [GROUPS-1:0]                  xb_out_valid,
  input  logic [GROUPS-1:0][XB_OUT_BITS-1:0] xb_out_data,
  output logic [GROUPS-1:0][BANKS-1:0]       xb_out_credit,

  output logic [BANKS-1:0]                  bank_rx_valid,
  output logic [BANKS-1:0][XB_OUT_BITS-1:0] bank_rx_data,
  input  logic [BANKS-1:0]                  bank_rx_take,

  output logic [LINKS-1:0][BANKS-1:0] link_arriving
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

  localparam int LANDING_BITS = XB_OUT_BITS - 2;

  // bank to partition: one register per bank, one per partition
  logic [BANKS-1:0]             send_valid;
  logic [BANKS-1:0][32:0]       send_data;
  logic [GROUPS-1:0][BANKS-1:0] send_grant;
  logic [BANKS-1:0]             send_won;

  for (genvar group = 0; group < GROUPS; group++) begin : g_send
    logic [BANKS-1:0] request;
    logic [BANKS-1:0] grant;
    logic [1:0]       winner;
    logic [32:0]      selected;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
      assign request[bank] = send_valid[bank] && send_data[bank][32:31] == 2'(group);
    end

    rtx_round_robin u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (request),
      .advance (1'b1),
      .grant   (grant)
    );

    always_comb begin
      winner = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[bank]) begin
          winner = 2'(bank);
        end
      end
      selected = send_data[winner];
    end

    assign send_grant[group] = grant;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        xb_in_valid[group] <= 1'b0;
      end else begin
        xb_in_valid[group] <= request != '0;
      end
      if (request != '0) begin
        xb_in_data[group] <= {selected[30:29], winner, selected[28:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n && assertions_armed) begin
        assert (request == '0 || selected[32:31] == 2'(group));
      end
    end
  end

  always_comb begin
    send_won = '0;
    for (int group = 0; group < GROUPS; group++) begin
      send_won = send_won | send_grant[group];
    end
    bank_cell_take = bank_cell_valid & (~send_valid | send_won);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n) begin
        send_valid[bank] <= 1'b0;
      end else if (!send_valid[bank] || send_won[bank]) begin
        send_valid[bank] <= bank_cell_valid[bank];
      end
      if (bank_cell_take[bank]) begin
        send_data[bank] <= bank_cell_data[bank];
      end
    end
  end

  // credits back to the banks
  logic [GROUPS-1:0]      credit_valid;
  logic [GROUPS-1:0][1:0] credit_link;
  logic [GROUPS-1:0][1:0] credit_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= xb_in_credit_valid;
    end
    credit_link <= xb_in_credit_link;
    credit_bank <= xb_in_credit_bank;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit_bank
    for (genvar group = 0; group < GROUPS; group++) begin : g_credit_group
      for (genvar link = 0; link < LINKS_PER_GROUP; link++) begin : g_credit_link
        assign bank_credit_return[bank][group * LINKS_PER_GROUP + link] = credit_valid[group] && credit_bank[group] == 2'(bank) && credit_link[group] == 2'(link);
      end
    end
  end

  // partition to bank
  logic [GROUPS-1:0]                              arrived_valid;
  logic [GROUPS-1:0][1:0]                         arrived_link;
  logic [GROUPS-1:0][1:0]                         arrived_bank;
  logic [GROUPS-1:0][BANKS-1:0]                   landing_valid;
  logic [GROUPS-1:0][BANKS-1:0][LANDING_BITS-1:0] landing_head;
  logic [BANKS-1:0][GROUPS-1:0]                   deliver_grant;

  // cells that arrived on the last edge, by link and bank, for the sweep's test of received cells
  // in flight; the landing slots below hold the cells themselves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived_valid <= '0;
    end else begin
      arrived_valid <= xb_out_valid;
    end
    for (int group = 0; group < GROUPS; group++) begin
      arrived_link[group] <= xb_out_data[group][30:29];
      arrived_bank[group] <= xb_out_data[group][15:14];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_arriving
    for (genvar link = 0; link < LINKS_PER_GROUP; link++) begin : g_link
      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign link_arriving[group * LINKS_PER_GROUP + link][bank] = arrived_valid[group] && arrived_link[group] == 2'(link)
                                                                     && arrived_bank[group] == 2'(bank);
      end
    end
  end

  // Two landing slots for each partition and bank, one for each credit that the partition holds
  // for the bank, so a cell whose bank is busy never holds a cell of another bank. A slot's credit
  // goes back when its bank takes the cell. The partition's output
  // register loads the slots directly, which keeps the credit loop to four cycles, so that one
  // partition can feed one bank at its full rate.
  for (genvar group = 0; group < GROUPS; group++) begin : g_landing
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic                    arrive;
      logic                    leave;
      logic [1:0]              held;
      logic                    write_slot;
      logic                    read_slot;
      logic [1:0][LANDING_BITS-1:0] slot_data;

      assign arrive = xb_out_valid[group] && xb_out_data[group][15:14] == 2'(bank);
      assign leave = deliver_grant[bank][group];
      assign landing_valid[group][bank] = held != '0;
      assign landing_head[group][bank] = slot_data[read_slot];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          held <= '0;
          write_slot <= 1'b0;
          read_slot <= 1'b0;
          xb_out_credit[group][bank] <= 1'b0;
        end else begin
          held <= held + 2'(arrive) - 2'(leave);
          write_slot <= write_slot ^ arrive;
          read_slot <= read_slot ^ leave;
          xb_out_credit[group][bank] <= leave;
        end
      end

      for (genvar slot = 0; slot < XB_OUT_CREDITS; slot++) begin : g_slot
        logic slot_clk;

        rtx_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (arrive && write_slot == 1'(slot)),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_data[slot] <= {xb_out_data[group][XB_OUT_BITS-1:16], xb_out_data[group][13:0]};
        end
      end

      always_ff @(posedge clk) begin
        if (reset_n && assertions_armed) begin
          assert (XB_OUT_CREDITS == 2);
          assert (!arrive || held != 2'(XB_OUT_CREDITS));
          assert (!leave || held != '0);
        end
      end
    end
  end

  // each bank takes from its landing slots round-robin, through no register of its own, since a
  // register there would leave a cycle between a bank's take and the next cell
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_deliver
    logic [GROUPS-1:0]       request;
    logic [GROUPS-1:0]       grant;
    logic [1:0]              winner;
    logic [LANDING_BITS-1:0] selected;

    for (genvar group = 0; group < GROUPS; group++) begin : g_request
      assign request[group] = landing_valid[group][bank];
    end

    rtx_round_robin u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (request),
      .advance (bank_rx_take[bank]),
      .grant   (grant)
    );

    always_comb begin
      winner = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (grant[group]) begin
          winner = 2'(group);
        end
      end
      selected = landing_head[winner][bank];
    end

    assign deliver_grant[bank] = grant & {GROUPS{bank_rx_take[bank]}};
    assign bank_rx_valid[bank] = request != '0;
    assign bank_rx_data[bank] = {selected[LANDING_BITS-1:29], winner, selected[28:0]};
  end

endmodule
