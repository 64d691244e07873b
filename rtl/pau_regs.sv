// APB register block

module pau_regs (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        intake_open,
  input  logic        pair_open01,
  input  logic        pair_open23,
  output logic        ctl_valid,
  output logic [1:0]  hash_sel,
  output logic [3:0]  link_enable
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5041_5501;
  localparam logic [1:0] HASH_RESET = 2'd0;
  localparam logic [3:0] ENABLE_RESET = 4'hF;

  // Both sides wait this many edges after their reset, so that the
  // synchronizers show the other side's real state before it is used.
  localparam logic [1:0] SETTLE_EDGES = 2'd3;

  logic        apb_ready_q;
  logic        apb_pslverr_q;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_none;
  logic        read_id;
  logic        read_control;
  logic        read_status;
  logic [3:0]  status_read;
  logic        write_control;

  logic [1:0]  control_hash;
  logic [3:0]  control_enable;
  logic [1:0]  send_hash;
  logic [3:0]  send_enable;
  logic        send_pending;
  logic        request_toggle;
  logic [1:0]  apb_settle_count;
  logic        apb_settled;
  logic        acknowledge_apb;
  logic        resend_apb;
  logic        transfer_busy;
  logic        transfer_start;
  logic [3:0]  status_apb;

  logic        request_core;
  logic        acknowledge_toggle;
  logic        resend_request;
  logic [1:0]  core_settle_count;
  logic        core_settled;
  logic        copy_arrives;
  logic        copy_valid_next;
  logic [3:0]  status_core;

  // Decode the address
  assign select_id = apb_paddr == ADDRESS_ID;
  assign select_control = apb_paddr == ADDRESS_CONTROL;
  assign select_status = apb_paddr == ADDRESS_STATUS;
  assign select_none = !(select_id || select_control || select_status);

  // Register the decode in every selected cycle
  // The access phase then presents the value decoded in the setup phase.
  // pready waits one edge after reset, so that a transfer held across the
  // reset end completes with a fresh decode.
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_ready_q <= 1'b0;
      read_id <= 1'b0;
      read_control <= 1'b0;
      read_status <= 1'b0;
      status_read <= '0;
      apb_pslverr_q <= 1'b0;
    end else begin
      apb_ready_q <= 1'b1;
      if (apb_psel) begin
        read_id <= select_id;
        read_control <= select_control;
        read_status <= select_status;
        status_read <= status_apb;
        apb_pslverr_q <= select_none;
      end
    end
  end

  // Drive read data from the registered decode
  always_comb begin
    apb_prdata = '0;
    if (read_id) begin
      apb_prdata = ID_VALUE;
    end
    if (read_control) begin
      apb_prdata[1:0] = control_hash;
      apb_prdata[11:8] = control_enable;
    end
    if (read_status) begin
      apb_prdata[3:0] = status_read;
    end
  end

  assign apb_pslverr = apb_pslverr_q;
  assign apb_pready = apb_ready_q && rst_apb_n;

  // Write CONTROL
  assign write_control = apb_psel && apb_penable && apb_pwrite && apb_ready_q && select_control;

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      control_hash <= HASH_RESET;
      control_enable <= ENABLE_RESET;
    end else if (write_control) begin
      control_hash <= apb_pwdata[1:0];
      control_enable <= apb_pwdata[11:8];
    end
  end

  // Send CONTROL to the core side
  // A transfer starts after a write, after an APB reset (to carry the reset
  // value) and when the core side asks for a copy after its own reset. The
  // send register holds still until the core side has acknowledged.
  assign apb_settled = apb_settle_count == SETTLE_EDGES;
  assign transfer_busy = request_toggle != acknowledge_apb;
  assign transfer_start = apb_settled && !transfer_busy && (send_pending || resend_apb);

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_settle_count <= '0;
      request_toggle <= 1'b0;
      send_pending <= 1'b1;
      send_hash <= HASH_RESET;
      send_enable <= ENABLE_RESET;
    end else begin
      if (!apb_settled) begin
        apb_settle_count <= apb_settle_count + 2'd1;
      end
      if (transfer_start) begin
        request_toggle <= !request_toggle;
        send_hash <= control_hash;
        send_enable <= control_enable;
      end
      send_pending <= write_control || (send_pending && !transfer_start);
    end
  end

  // Synchronize acknowledge, resend request and status into pclk
  pau_sync #(.WIDTH(2)) u_sync_acknowledge (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     ({resend_request, acknowledge_toggle}),
    .q     ({resend_apb, acknowledge_apb})
  );

  pau_sync #(.WIDTH(4)) u_sync_status (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (status_core),
    .q     (status_apb)
  );

  // Synchronize the request toggle into the core clock
  pau_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_core)
  );

  // Receive CONTROL on the core side
  // While settling after a core reset, the acknowledge follows the request
  // without taking data, because a toggle seen then may belong to a transfer
  // whose data is already changing. The copy is then asked for explicitly.
  assign core_settled = core_settle_count == SETTLE_EDGES;
  assign copy_arrives = core_settled && (request_core != acknowledge_toggle);
  assign copy_valid_next = ctl_valid || copy_arrives;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_settle_count <= '0;
      acknowledge_toggle <= 1'b0;
      resend_request <= 1'b0;
      ctl_valid <= 1'b0;
      hash_sel <= HASH_RESET;
      link_enable <= ENABLE_RESET;
    end else begin
      if (!core_settled) begin
        core_settle_count <= core_settle_count + 2'd1;
        acknowledge_toggle <= request_core;
      end
      if (copy_arrives) begin
        acknowledge_toggle <= request_core;
        hash_sel <= send_hash;
        link_enable <= send_enable;
      end
      ctl_valid <= copy_valid_next;
      resend_request <= core_settled && !copy_valid_next;
    end
  end

  // Register status for the crossing
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_core <= '0;
    end else begin
      status_core <= {ctl_valid, pair_open23, pair_open01, intake_open};
    end
  end

endmodule
