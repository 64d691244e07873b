module cells_start_bad (clk, a, y);
 input clk;
 input a;
 output y;

 fakeregfile_64x64 buffer_0 (.clk(clk),
    .W0_data_in(a),
    .R0_data_out(y));
endmodule
