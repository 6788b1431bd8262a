// APB completer on pclk
//
// We decode the address here, so an unmapped access, or any access while we see the core in
// reset, completes in its first access cycle with pslverr. A mapped access holds its index, write
// flag and data in registers, toggles the request flag and waits for the core's acknowledge toggle,
// then takes the read data that the core has held since before that toggle.
module harq_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the register file
  input  logic        core_reset_n,
  input  logic        core_link_alive,
  output logic        apb_link_alive,
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [9:0] LAST_WORD = 10'd8;

  logic core_alive;
  logic core_link_view;
  logic link_stale;
  logic acknowledge_sync;
  logic pending;
  logic mapped;
  logic start;
  logic link_up;
  logic launch;
  logic refuse;
  logic abort;
  logic done;
  logic respond;
  logic hold_clk;
  logic response_clk;

  // Views of the core domain. These synchronizers are not reset, so that our view of the core is
  // right from the first cycle after our own reset.
  harq_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_alive)
  );

  harq_sync u_core_link_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_link_alive),
    .q     (core_link_view)
  );

  // Our end of the handshake is held in reset by either reset. After our own reset we wait until
  // the core end has been seen in reset too, so that a short presetn can't leave the toggle pair
  // out of step.
  always_ff @(posedge pclk) begin
    apb_link_alive <= rst_n && core_alive;
  end

  always_ff @(posedge pclk) begin
    if (!core_link_view) begin
      link_stale <= 1'b0;
    end else if (!rst_n) begin
      link_stale <= 1'b1;
    end
  end

  harq_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_link_alive),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Access control. An access starts on psel alone, in its setup cycle or, after our reset, in
  // an access cycle, and pready rises one cycle later, so penable is not needed.
  assign mapped  = (paddr[1:0] == 2'b00) && (paddr[11:2] <= LAST_WORD);
  assign start   = psel && !pending && !pready;
  assign link_up = apb_link_alive && core_link_view && !link_stale;
  assign launch  = start && mapped && core_alive && link_up;
  assign refuse  = start && !(mapped && core_alive);

  // A core reset also clears the acknowledge flag, which would look like an answer. The core's
  // reset register falls two clk cycles before that flag, so our view of it is never later than
  // the flag's, and we end the access with pslverr before looking at the flag.
  assign abort   = pending && !core_alive;
  assign done    = pending && core_alive && (acknowledge_sync == request);
  assign respond = refuse || abort || done;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (launch) begin
        pending <= 1'b1;
      end else if (abort || done) begin
        pending <= 1'b0;
      end
      pready  <= respond;
      pslverr <= refuse || abort;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_link_alive) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  // Request held while the toggle is in flight
  harq_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_index <= paddr[5:2];
    request_write <= pwrite;
    request_wdata <= pwdata;
  end

  // Response
  harq_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    prdata <= done ? read_data : 32'd0;
  end

endmodule
