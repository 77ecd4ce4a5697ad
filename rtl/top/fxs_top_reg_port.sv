// Register port, a four-phase handshake on reg_clk carried to the core clock.
// The reg_clk side registers a request, holds its address, data and direction,
// and raises a request level that a two-stage synchronizer takes to clk. The
// core side copies the held fields, runs one access and holds its read data
// behind an acknowledge level, which a second synchronizer takes back.
module fxs_top_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // reg_clk side
  logic        request_in;
  logic        request;
  logic        request_start;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] read_data;

  // A new request waits until the core has dropped the last acknowledge.
  assign request_start = request_in && !request && !acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_in <= reg_req;
      if (request_start) begin
        request <= 1'b1;
      end else if (!request_in) begin
        request <= 1'b0;
      end
      reg_ack <= acknowledge_sync && request && request_in;
      if (acknowledge_sync && request && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  fxs_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // clk side
  logic request_sync;
  logic busy;

  fxs_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= request_sync && !busy && !acknowledge;
      if (request_sync && !busy && !acknowledge) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held fields are stable while request_sync is high.
  always_ff @(posedge clk) begin
    if (request_sync && !busy && !acknowledge) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      read_data <= access_rdata;
    end
  end

endmodule
