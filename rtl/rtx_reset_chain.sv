module rtx_reset_chain (
  input  logic clk,
  input  logic reset_pin_n,
  output logic warn_n,
  output logic second_stage_n,
  output logic reset_n,
  output logic released
);

  logic [3:0] delay_n;

  // the raw pin reaches nothing but this synchronizer, so assertion is synchronized as well
  rtx_sync u_reset_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (warn_n)
  );

  // delay line
  always_ff @(posedge clk) begin
    delay_n <= {delay_n[2:0], warn_n};
  end

  // released one edge after the internal reset, held low while any stage is asserted
  always_ff @(posedge clk) begin
    released <= warn_n & (&delay_n);
  end

  assign second_stage_n = delay_n[1];
  assign reset_n = delay_n[3];

endmodule
