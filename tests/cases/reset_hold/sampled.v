// Reset asserted at a clock edge, so no pclk flop outlives it
module pau(pclk, scan_mode, scan_en, apb_rst_n, core_rst_n, lnk01_rst_n, lnk23_rst_n, data_a, data_b, cleared_q, reads_q);
  input pclk;
  input scan_mode;
  input scan_en;
  input apb_rst_n;
  input core_rst_n;
  input lnk01_rst_n;
  input lnk23_rst_n;
  input data_a;
  input data_b;
  output cleared_q;
  output reads_q;
  wire high;
  wire first_n;
  wire rst_n;
  wire masked;
  wire merged;
  TIEHIx1_ASAP7_75t_R \u_tie  (
    .H(high)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_apb.u_first_stage  (
    .QN(first_n),
    .CLK(pclk),
    .D(apb_rst_n),
    .RESETN(high),
    .SETN(high)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_apb.u_second_stage  (
    .QN(rst_n),
    .CLK(pclk),
    .D(first_n),
    .RESETN(high),
    .SETN(high)
  );
  AND2x2_ASAP7_75t_R \u_unit.u_mask  (
    .Y(masked),
    .A(rst_n),
    .B(data_a)
  );
  OR2x2_ASAP7_75t_R \u_unit.u_merge  (
    .Y(merged),
    .A(cleared_q),
    .B(data_b)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.cleared$_DFF_P_  (
    .QN(cleared_q),
    .CLK(pclk),
    .D(masked)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.reads$_DFF_P_  (
    .QN(reads_q),
    .CLK(pclk),
    .D(merged)
  );
endmodule
