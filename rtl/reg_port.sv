// Register port handshake
module reg_port (
  // register port pins, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side, core_clk
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        acc_req,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // reg_clk side state
  logic        request_seen;
  logic        request_rise;
  logic        pending;
  logic        busy;
  logic        outstanding;
  logic        launch;
  logic        request_toggle;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_ready_synced;
  logic        ack_toggle_synced;
  logic        ack_toggle_seen;
  logic        ack_arrived;
  logic        reg_ready;

  // core_clk side state
  logic        core_ready;
  logic        request_toggle_synced;
  logic        request_toggle_delayed;
  logic        request_toggle_seen;
  logic        reg_ready_synced;
  logic        request_arrived;
  logic        ack_toggle;
  logic [31:0] core_rdata;

  // crossings
  sync_2ff #(
    .WIDTH (1)
  ) request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_toggle_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) reg_ready_sync (
    .clk (core_clk),
    .d   (reg_ready),
    .q   (reg_ready_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) ack_sync (
    .clk (reg_clk),
    .d   (ack_toggle),
    .q   (ack_toggle_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) ready_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  // start on a rising reg_req
  // A rise seen while the core side is still in reset waits as pending, so the host still gets its ack.
  // The access stays outstanding through the edge at which the host sees reg_ack, so a rise at that edge
  // starts nothing: the host's fields there are still those of the acknowledged access.
  assign request_rise = reg_req & ~request_seen;
  assign outstanding = busy | reg_ack;
  assign launch = (request_rise | pending) & ~outstanding & core_ready_synced & reg_ready;
  assign ack_arrived = busy & (ack_toggle_synced ^ ack_toggle_seen);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      busy <= 1'b0;
      request_toggle <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      pending <= (pending | (request_rise & ~outstanding)) & ~launch;
      reg_ack <= ack_arrived;
      if (launch) begin
        busy <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (ack_arrived) begin
        busy <= 1'b0;
      end
    end
  end

  // reg_clk side out of reset
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_ready <= 1'b0;
    else
      reg_ready <= 1'b1;
  end

  // An ack toggle that changes in reset is absorbed, so it never acknowledges a later access.
  always_ff @(posedge reg_clk) begin
    ack_toggle_seen <= ack_toggle_synced;
  end

  // hold the access for the core side
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      host_we <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // read data, qualified by the ack toggle
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_rdata <= '0;
    else if (ack_arrived)
      reg_rdata <= core_rdata;
  end

  // core side ready and toggles
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
      acc_req <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      acc_req <= request_arrived;
      if (acc_done)
        ack_toggle <= ~ack_toggle;
    end
  end

  // A request toggle that changes in either reset is absorbed, so a reset never starts an access by itself.
  // The reg_clk reset clears the toggle and reg_ready at the same edge; the toggle takes one flop more than
  // reg_ready into core_clk, so the core sees reg_ready fall no later than the toggle change.
  always_ff @(posedge core_clk) begin
    request_toggle_delayed <= request_toggle_synced;
    request_toggle_seen <= request_toggle_delayed;
  end

  assign request_arrived = ~core_rst & reg_ready_synced & (request_toggle_delayed ^ request_toggle_seen);

  // access fields, qualified by the request toggle
  always_ff @(posedge core_clk) begin
    if (request_arrived) begin
      acc_we <= host_we;
      acc_addr <= host_addr;
      acc_wdata <= host_wdata;
    end
  end

  // read data held for the reg_clk side
  always_ff @(posedge core_clk) begin
    if (acc_done)
      core_rdata <= acc_rdata;
  end

endmodule
