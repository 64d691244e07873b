module cells_start_bad (a, b, y);
 input a;
 input b;
 output y;
 wire n1;

 NAND2x1_ASAP7_75t_R logic_0 (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_R logic_1 (.A(n1),
    .Y(y));
endmodule
