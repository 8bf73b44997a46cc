// Clock gate built on the kit's integrated clock-gating cell.
module mpa_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,     // scan_en | test_mode
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clock)
  );

endmodule
