// APB driver

module pau_apb_driver (
  input  logic        pclk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 200;
  localparam realtime DRIVE_DELAY_NS = 0.1;

  int access_count = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Run one access, setup phase then access phase until pready. Inputs change a
  // little after the edge, because a change on the edge itself races the flops.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      pau_tb.u_ref.fail($sformatf("APB access to %h got no pready", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    access_count++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    access(1'b0, address, '0, data, error);
  endtask

  // Check that no access completes while the registers are in reset
  always @(posedge pclk) begin
    if (!apb_rst_n && apb_pready) begin
      pau_tb.u_ref.fail("apb_pready is 1 while apb_rst_n is asserted");
    end
  end

endmodule
