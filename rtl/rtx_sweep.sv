module rtx_sweep
  import rtx_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] interval,
  input  logic        banks_ready,
  output logic        sweep_read,
  output logic [10:0] sweep_index,
  output logic [5:0]  round,
  output logic        running,
  output logic        round_done
);

  logic [31:0] elapsed;
  logic [3:0]  slot;
  logic [10:0] position;
  logic        start;

  assign start = banks_ready && !running && interval != 32'd0 && elapsed >= interval;

  // cycles since the last start, or since the banks finished clearing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      elapsed <= '0;
    end else if (start) begin
      elapsed <= 32'd1;
    end else if (banks_ready && elapsed != '1) begin
      elapsed <= elapsed + 1'b1;
    end
  end

  // one index every 16 cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      round <= '0;
      slot <= '0;
      position <= '0;
      round_done <= 1'b0;
    end else begin
      round_done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        round <= (round == LAST_ROUND) ? '0 : round + 1'b1;
        slot <= '0;
        position <= '0;
      end else if (running) begin
        slot <= slot + 1'b1;
        if (slot == 4'd15) begin
          position <= position + 1'b1;
          if (position == 11'(BANK_WORDS - 1)) begin
            running <= 1'b0;
            round_done <= 1'b1;
          end
        end
      end
    end
  end

  assign sweep_read = running && slot == 4'd0;

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      sweep_index[bit_index] = position[10 - bit_index];
    end
  end

endmodule
