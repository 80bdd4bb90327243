module rtx_round_robin (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] start;
  logic [7:0] doubled;
  logic [2:0] rotated;
  logic [1:0] offset;
  logic [1:0] winner;

  // the search starts one past the last winner
  always_comb begin
    start = last + 2'd1;
    doubled = {request, request};
    rotated = doubled[3'(start) +: 3];
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
    winner = start + offset;
    grant = (request != 4'd0) ? (4'd1 << winner) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= 2'd3;
    end else if (advance && request != 4'd0) begin
      last <= winner;
    end
  end

endmodule
