module rtx_xb_out_queue
  import rtx_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic                   push,
  input  logic [XB_OUT_BITS-1:0] push_data,
  output logic                   room,

  output logic                   xb_out_valid,
  output logic [XB_OUT_BITS-1:0] xb_out_data,
  input  logic                   xb_out_ready
);

  // Assertions are armed once the reset has been seen low: before that the registers hold
  // their power-up values, which are not judged. The flag has no load in synthesis.
  bit assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_armed <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(XB_OUT_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic                                     ready_registered;
  logic [XB_OUT_DEPTH-1:0][XB_OUT_BITS-1:0] entry;
  logic [POINTER_BITS-1:0]                  write_pointer;
  logic [POINTER_BITS-1:0]                  read_pointer;
  logic [COUNT_BITS-1:0]                    count;
  logic                                     pop;

  always_ff @(posedge clk) begin
    ready_registered <= xb_out_ready;
  end

  assign room = count != COUNT_BITS'(XB_OUT_DEPTH);

  // a cell leaves only when ready was high two cycles before it is shown, so every
  // cycle with xb_out_valid high is a transfer and the crossbar must absorb two cells
  // after it lowers ready
  assign pop = (count != '0) && ready_registered;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      xb_out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      xb_out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    xb_out_data <= entry[read_pointer];
  end

  // entry storage
  for (genvar i = 0; i < XB_OUT_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [XB_OUT_BITS-1:0] stored;

    rtx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // invariants
  always @(posedge clk) begin
    if (reset_n && assertions_armed) begin
      assert (!push || room);
    end
  end

endmodule
