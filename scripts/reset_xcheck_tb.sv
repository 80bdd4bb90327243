`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CORE_BITS = 26;
  localparam int ASSERTED_CYCLES = 36;
  localparam int RELEASED_CYCLES = 2300;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire        qm_upd_ready;
  wire        qm_gnt_valid;
  wire [47:0] qm_gnt_data;
  wire [3:0]  tx_valid;
  wire [67:0] tx_data [4];
  wire [3:0]  rx_credit [4];
  wire [3:0]  ready;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [25:0] scan_out;

  // 1.111 ns and 4.0 ns
  always begin
    #556 core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  always #2000 reg_clk = ~reg_clk;

  // every input idle
  rtx_top dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .qm_upd_valid  (1'b0),
    .qm_upd_ready  (qm_upd_ready),
    .qm_upd_data   (48'd0),
    .qm_gnt_valid  (qm_gnt_valid),
    .qm_gnt_ready  (1'b0),
    .qm_gnt_data   (qm_gnt_data),
    .lg0_tx_valid  (tx_valid[0]),
    .lg0_tx_data   (tx_data[0]),
    .lg0_tx_credit (4'd0),
    .lg0_rx_valid  (1'b0),
    .lg0_rx_data   (68'd0),
    .lg0_rx_credit (rx_credit[0]),
    .lg0_ready     (ready[0]),
    .lg1_tx_valid  (tx_valid[1]),
    .lg1_tx_data   (tx_data[1]),
    .lg1_tx_credit (4'd0),
    .lg1_rx_valid  (1'b0),
    .lg1_rx_data   (68'd0),
    .lg1_rx_credit (rx_credit[1]),
    .lg1_ready     (ready[1]),
    .lg2_tx_valid  (tx_valid[2]),
    .lg2_tx_data   (tx_data[2]),
    .lg2_tx_credit (4'd0),
    .lg2_rx_valid  (1'b0),
    .lg2_rx_data   (68'd0),
    .lg2_rx_credit (rx_credit[2]),
    .lg2_ready     (ready[2]),
    .lg3_tx_valid  (tx_valid[3]),
    .lg3_tx_data   (tx_data[3]),
    .lg3_tx_credit (4'd0),
    .lg3_rx_valid  (1'b0),
    .lg3_rx_data   (68'd0),
    .lg3_rx_credit (rx_credit[3]),
    .lg3_ready     (ready[3]),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (26'd0),
    .scan_out      (scan_out)
  );

  // control outputs of the core domain, bit by bit
  wire [CORE_BITS-1:0] core_controls = {
    qm_upd_ready, qm_gnt_valid,
    tx_valid[0], rx_credit[0], ready[0],
    tx_valid[1], rx_credit[1], ready[1],
    tx_valid[2], rx_credit[2], ready[2],
    tx_valid[3], rx_credit[3], ready[3]
  };

  function automatic string core_name(input int bit_index);
    int group;
    int offset;
    if (bit_index == 25) return "qm_upd_ready";
    if (bit_index == 24) return "qm_gnt_valid";
    group = 3 - bit_index / 6;
    offset = bit_index % 6;
    if (offset == 5) return $sformatf("lg%0d_tx_valid", group);
    if (offset == 0) return $sformatf("lg%0d_ready", group);
    return $sformatf("lg%0d_rx_credit[%0d]", group, offset - 1);
  endfunction

  // granting outputs and tx_valid are low from the third edge of an asserted reset. The grant
  // valid comes from a register that takes its reset value with the internal reset, at edge 7.
  function automatic int defined_from(input int bit_index);
    return bit_index == 24 ? 7 : 3;
  endfunction

  function automatic string edge_text(input int edge_number);
    if (edge_number < 0) return "-";
    return $sformatf("%0d", edge_number);
  endfunction

  function automatic string phase(input bit after_release);
    if (after_release) return "after release";
    return "of reset";
  endfunction

  int core_edge = 0;
  int reg_edge = 0;
  bit released = 1'b0;
  int unknown [CORE_BITS + 1];
  int known_at [CORE_BITS + 1];
  int rose_at [CORE_BITS + 1];

  initial begin
    for (int index = 0; index <= CORE_BITS; index++) begin
      unknown[index] = 0;
      known_at[index] = -1;
      rose_at[index] = -1;
    end
  end

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge reg_clk) reg_edge <= reg_edge + 1;

  // sampled half a cycle after each edge; edges count from the assertion, then from the release
  always @(negedge core_clk) begin
    for (int index = 0; index < CORE_BITS; index++) begin
      if (released || core_edge >= defined_from(index)) begin
        if ($isunknown(core_controls[index])) begin
          if (unknown[index] == 0) begin
            $display("X: %s is %b at core edge %0d %s", core_name(index), core_controls[index], core_edge,
                     phase(released));
          end
          unknown[index]++;
        end else if (known_at[index] < 0) begin
          known_at[index] = core_edge;
        end
      end
      if (released && core_controls[index] === 1'b1 && rose_at[index] < 0) begin
        rose_at[index] = core_edge;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (released || reg_edge >= 3) begin
      if ($isunknown(reg_ack)) begin
        if (unknown[CORE_BITS] == 0) begin
          $display("X: reg_ack is %b at reg edge %0d %s", reg_ack, reg_edge, phase(released));
        end
        unknown[CORE_BITS]++;
      end else if (known_at[CORE_BITS] < 0) begin
        known_at[CORE_BITS] = reg_edge;
      end
    end
  end

  initial begin
    int failures;
    bit reached;

    failures = 0;
    reached = 1'b1;

    // both resets asserted with both clocks running, then released together between edges
    repeat (ASSERTED_CYCLES) @(posedge core_clk);
    #300;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_edge = 0;
    reg_edge = 0;
    released = 1'b1;
    repeat (RELEASED_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    $display("output               unknown  known from edge  high after release edge");
    for (int index = CORE_BITS; index >= 0; index--) begin
      string name;
      if (index == CORE_BITS) begin
        name = "reg_ack";
      end else begin
        name = core_name(index);
      end
      $display("%-20s %7d  %15s  %23s", name, unknown[index], edge_text(known_at[index]), edge_text(rose_at[index]));
      if (unknown[index] != 0) begin
        failures++;
      end
    end

    // the run must reach normal operation, or it shows nothing
    for (int group = 0; group < 4; group++) begin
      if (ready[group] !== 1'b1) begin
        $display("lg%0d_ready is not high %0d cycles after release", group, RELEASED_CYCLES);
        reached = 1'b0;
      end
    end
    if (qm_upd_ready !== 1'b1) begin
      $display("qm_upd_ready is not high %0d cycles after release", RELEASED_CYCLES);
      reached = 1'b0;
    end

    if (failures == 0 && reached) begin
      $display("RESET XCHECK PASS: %0d control outputs known after reset", CORE_BITS + 1);
    end else if (reached) begin
      $display("RESET XCHECK FAIL: %0d control outputs unknown", failures);
    end else begin
      $display("RESET XCHECK FAIL: %0d control outputs unknown, normal operation not reached", failures);
    end
    $finish;
  end

endmodule
