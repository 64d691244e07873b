// Reset synchronizer

module pau_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  // Clear the first stage while the reset is asserted
  // Its QN is high in reset and falls one edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  // Set the second stage while the reset is asserted
  // Its QN is low in reset and rises two edges after release.
  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_stage_n)
  );

  // Hold the reset released in scan mode
  assign rst_out_n = second_stage_n | scan_mode;

endmodule
