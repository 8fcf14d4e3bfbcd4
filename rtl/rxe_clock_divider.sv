// Divide-by-two control clock from an enabled clock gate on core_clk.
module rxe_clock_divider (
  input  logic core_clk,
  input  logic divider_hold,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_phase,
  output logic ctl_edge
);

  // ENABLE FLOP
  logic enable;

  always_ff @(posedge core_clk) begin
    if (divider_hold) begin
      enable <= 1'b0;
    end else begin
      enable <= ~enable;
    end
  end

  // PHASE OUTPUT
  // A copy of the enable flop drives the pin, so the gate's enable net stays
  // short. It takes the same next value, so it never drifts from the enable.
  always_ff @(posedge core_clk) begin
    if (divider_hold) begin
      ctl_phase <= 1'b0;
    end else begin
      ctl_phase <= ~enable;
    end
  end

  assign ctl_edge = enable;

  // CLOCK GATE
  rxe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

endmodule
