// Clock gate

module pau_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Instance the library cell. A behavioural latch can pass the new enable
  // to a flop on the same edge in simulation, where the cell passes the old one.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
