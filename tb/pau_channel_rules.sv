// Handshake rules of one channel

module pau_channel_rules #(
  parameter int    WIDTH = 1,
  parameter string NAME = "channel",
  parameter bit    UNIT_DRIVES_VALID = 1
) (
  input logic             clk,
  input logic             closed,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held = '0;
  int               transfers = 0;

  always @(posedge clk) begin
    if (closed) begin
      // check that nothing is offered or taken while closed
      if (UNIT_DRIVES_VALID && valid) begin
        pau_tb.u_ref.fail($sformatf("%s: valid is 1 while its logic is in reset or closed", NAME));
      end
      if (!UNIT_DRIVES_VALID && ready) begin
        pau_tb.u_ref.fail($sformatf("%s: ready is 1 while its logic is in reset or closed", NAME));
      end
      waiting <= 1'b0;
    end else begin
      // check that an offer stands unchanged until it is taken
      if (UNIT_DRIVES_VALID && waiting) begin
        if (!valid) begin
          pau_tb.u_ref.fail($sformatf("%s: valid dropped before ready", NAME));
        end else if (payload !== held) begin
          pau_tb.u_ref.fail($sformatf("%s: payload changed before ready", NAME));
        end
      end
      waiting <= valid && !ready;
      held <= payload;
      if (valid && ready) begin
        transfers <= transfers + 1;
      end
    end
  end

endmodule
