// Round-robin arbiter

module pau_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] requests,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:1] above_last;
  logic [WIDTH-1:0] masked_requests;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] picked_requests;
  logic [WIDTH-1:1] above_grant;

  // Take the lowest request above the last grant, else the lowest of all
  assign masked_requests = requests & {above_last, 1'b0};
  assign masked_grant = masked_requests & (~masked_requests + 1'b1);
  assign plain_grant = requests & (~requests + 1'b1);
  assign grant = (masked_requests != '0) ? masked_grant : plain_grant;

  // Move the mask above the granted position
  // The grant is the lowest bit of the picked requests, so a position lies
  // above it exactly when a picked request lies below the position. Each bit
  // is then a wide OR rather than the end of a chain through every grant bit.
  assign picked_requests = (masked_requests != '0) ? masked_requests : requests;

  for (genvar index = 1; index < WIDTH; index++) begin : g_above
    assign above_grant[index] = |picked_requests[index-1:0];
  end

  // Bit 0 is never above a grant, so it has no register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && requests != '0) begin
      above_last <= above_grant;
    end
  end

endmodule
