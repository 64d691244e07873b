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
  logic [WIDTH-1:1] above_grant;
  logic             grant_below;

  // Take the lowest request above the last grant, else the lowest of all
  assign masked_requests = requests & {above_last, 1'b0};
  assign masked_grant = masked_requests & (~masked_requests + 1'b1);
  assign plain_grant = requests & (~requests + 1'b1);
  assign grant = (masked_requests != '0) ? masked_grant : plain_grant;

  // Move the mask above the granted position
  // Bit 0 is never above a grant, so it has no register.
  always_comb begin
    grant_below = 1'b0;
    for (int index = 1; index < WIDTH; index++) begin
      grant_below = grant_below || grant[index - 1];
      above_grant[index] = grant_below;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && requests != '0) begin
      above_last <= above_grant;
    end
  end

endmodule
