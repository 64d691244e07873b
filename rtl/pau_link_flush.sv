// Link pair flush handshake

module pau_link_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  output logic flush_req,
  input  logic flush_ack,
  output logic link_open
);

  logic ack_sampled;
  logic request_pending;
  logic open_state;

  // Register the acknowledge at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_sampled <= 1'b0;
    end else begin
      ack_sampled <= flush_ack;
    end
  end

  // Raise the request once the acknowledge of an earlier handshake is low,
  // and open the pair when the controller acknowledges it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      open_state <= 1'b0;
    end else if (!open_state && !request_pending && !ack_sampled) begin
      request_pending <= 1'b1;
    end else if (request_pending && ack_sampled) begin
      request_pending <= 1'b0;
      open_state <= 1'b1;
    end
  end

  // Drop the request at once when the reset asserts
  assign flush_req = request_pending & port_rst_n;
  assign link_open = open_state;

endmodule
