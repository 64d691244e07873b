// Pair reset netlist with a cell that no library holds
module pau(core_clk, scan_mode, scan_en, lnk01_rst_n, lnk23_rst_n, data_a, data_b, cleared_q, reads_q);
  input core_clk;
  input scan_mode;
  input scan_en;
  input lnk01_rst_n;
  input lnk23_rst_n;
  input data_a;
  input data_b;
  output cleared_q;
  output reads_q;
  wire masked;
  wire merged;
  AND2x2_ASAP7_75t_R \u_unit.u_mask  (
    .Y(masked),
    .A(lnk01_rst_n),
    .B(data_a)
  );
  OR2x9_ASAP7_75t_R \u_unit.u_merge  (
    .Y(merged),
    .A(masked),
    .B(data_b)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.cleared$_DFF_P_  (
    .QN(cleared_q),
    .CLK(core_clk),
    .D(masked)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.reads$_DFF_P_  (
    .QN(reads_q),
    .CLK(core_clk),
    .D(merged)
  );
endmodule
