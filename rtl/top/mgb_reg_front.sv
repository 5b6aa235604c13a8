// Register port flops on reg_clk and the acknowledge back from the core.
module mgb_reg_front (
  input  logic        reg_clk,
  input  logic        reg_reset_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,          // the only signal that crosses to the core
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        done,             // core_clk level
  input  logic [31:0] done_rdata        // held by the core while done is high
);

  logic done_sync;
  logic ack_q;

  // REQUEST
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // The command flops follow the port only while no request is registered, and stay stable while the core reads them.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  mgb_sync u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  // Acknowledge one edge after the synchronizer, together with the read data flops.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= done_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (done_sync) begin
      reg_rdata <= done_rdata;
    end
  end

  assign reg_ack = ack_q & reg_reset_n;

endmodule
