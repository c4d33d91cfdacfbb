// Register port handshake on reg_clk and its crossing into the core clock.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_pin_reset_n,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // PIN REGISTERS
  logic        port_reset_n;
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic        idle;

  always_ff @(posedge reg_clk) begin
    port_reset_n <= reg_rst_n;
    request <= reg_req;
  end

  // Held while a request crosses, so the core samples settled values.
  always_ff @(posedge reg_clk) begin
    if (idle) begin
      write <= reg_we;
      address <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  logic        cross_request;
  logic        cross_ack;
  logic        ack_seen;
  logic        port_live;
  logic        start;
  logic        done;
  logic        finish;
  logic [31:0] read_hold;

  // The acknowledge synchronizer resets to 1, so after a port reset no request starts until the
  // core half is seen idle.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) ack_sync (
    .clk     (reg_clk),
    .reset_n (port_reset_n),
    .d       (cross_ack),
    .q       (ack_seen)
  );

  assign port_live = reg_rst_n && port_reset_n;
  assign idle = !cross_request && !reg_ack;
  assign start = idle && request && !ack_seen;
  assign done = cross_request && ack_seen;
  assign finish = reg_ack && !request && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!port_reset_n)
      cross_request <= 1'b0;
    else if (start)
      cross_request <= 1'b1;
    else if (done)
      cross_request <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!port_live)
      reg_ack <= 1'b0;
    else if (done)
      reg_ack <= 1'b1;
    else if (finish)
      reg_ack <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!port_live || finish)
      reg_rdata <= 32'd0;
    else if (done)
      reg_rdata <= read_hold;
  end

  // CORE HALF
  // Reset only by the port reset, never by rst_n, so a served request is never repeated or lost.
  logic crossing_reset_n;
  logic request_seen;
  logic captured;
  logic capture;
  logic serve;
  logic perform;
  logic write_captured;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) reset_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (port_reset_n),
    .q       (crossing_reset_n)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) request_sync (
    .clk     (core_clk),
    .reset_n (crossing_reset_n),
    .d       (cross_request),
    .q       (request_seen)
  );

  // A request is served only at an edge where the core is out of reset and is not entering it.
  assign capture = request_seen && !cross_ack && !captured;
  assign serve = captured && core_pin_reset_n && core_reset_n;

  // The write strobe leaves the reset pin out, since through it the pin reached the register clock-gate
  // enables too late. A write at the first edge that samples rst_n low is cleared by the core reset at the
  // next edge, and the request, not yet served, is written again once the reset ends.
  assign perform = captured && core_reset_n;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      write_captured <= write;
      core_address <= address;
      core_wdata <= wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!crossing_reset_n) begin
      captured <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      if (capture)
        captured <= 1'b1;
      else if (serve)
        captured <= 1'b0;
      if (serve)
        cross_ack <= 1'b1;
      else if (!request_seen)
        cross_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serve)
      read_hold <= write_captured ? 32'd0 : core_rdata;
  end

  assign core_write = perform && write_captured;

endmodule
