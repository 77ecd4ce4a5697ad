// Top register block and access dispatch.
// Each access from the register port is either done here or sent to the
// addressed PHY's cfg_ port, and is finished when that PHY's cfg_ack comes
// back. Blocks 9 to 15 answer at once and read as zero.
module fxs_top_registers (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [7:0]       access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  output logic [7:0]       config_request,
  input  logic [7:0]       config_ack,
  input  logic [7:0][31:0] config_rdata,

  output logic [7:0]       phy_enable,
  output logic [7:0][2:0]  steer,
  input  logic [7:0]       refuse,
  input  logic [7:0]       in_use,
  input  logic [7:0]       running,
  input  logic [7:0]       busy,

  output logic [7:0]       align_window,
  input  logic [7:0]       misalign,
  input  logic [9:0]       period_requested,
  input  logic [9:0]       period_active,
  input  logic [7:0]       switch_pending,
  input  logic [3:0]       mf_count,
  input  logic             error_period_low,
  input  logic             error_pending,
  output logic             period_write,
  output logic             switch_write,
  output logic             misalign_write,

  output logic             bist_start,
  input  logic [7:0]       bist_done,
  input  logic [7:0]       bist_fail
);

  localparam logic [31:0] DesignId = 32'h4658_0001;

  // Address decode
  // The decode is registered and the access performed a cycle after
  // access_valid, while the port holds the address steady.
  logic [3:0]  block;
  logic [11:0] word;
  logic        perform;
  logic        top_hit;
  logic        empty_hit;
  logic [7:0]  phy_hit;
  logic [10:0] word_hit;
  logic [7:0]  steer_hit;

  assign block = access_addr[15:12];
  assign word = access_addr[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perform <= 1'b0;
    end else begin
      perform <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    top_hit <= block == 4'd0;
    empty_hit <= block > 4'd8;
    for (int p = 0; p < 8; p++) begin
      phy_hit[p] <= block == 4'(p + 1);
      steer_hit[p] <= word == 12'h010 + 12'(p);
    end
    for (int k = 0; k < 11; k++) begin
      word_hit[k] <= word == 12'(k);
    end
  end

  assign config_request = phy_hit & {8{perform}};

  // Register writes
  logic       top_write;
  logic       write_enable;
  logic       write_steer;
  logic [7:0] steer_locked;
  logic       steer_refused;
  logic [3:0] error;
  logic [3:0] error_set;

  assign top_write = perform && top_hit && access_write;
  assign write_enable = top_write && word_hit[1];
  assign misalign_write = top_write && word_hit[3];
  assign period_write = top_write && word_hit[5];
  assign switch_write = top_write && word_hit[7];
  assign bist_start = top_write && word_hit[9] && access_wdata[0];
  assign write_steer = top_write && steer_hit != '0;

  // A PHY keeps its lane from the enable request to the end of its disable.
  assign steer_locked = phy_enable | in_use;
  assign steer_refused = write_steer && (steer_hit & steer_locked) != '0;

  // A host write of PHY_ENABLE wins over a refusal in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_enable <= '0;
    end else if (write_enable) begin
      phy_enable <= access_wdata[7:0];
    end else begin
      phy_enable <= phy_enable & ~refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        steer[p] <= 3'(p);
      end
    end else if (write_steer && !steer_refused) begin
      for (int p = 0; p < 8; p++) begin
        if (steer_hit[p]) begin
          steer[p] <= access_wdata[2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_window <= 8'd32;
    end else if (top_write && word_hit[4]) begin
      align_window <= {2'b00, access_wdata[5:0]};
    end
  end

  // Errors
  assign error_set = {steer_refused, error_pending, error_period_low, |refuse};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (top_write && word_hit[10]) begin
      error <= (error & ~access_wdata[3:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // Read data
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    top_rdata = top_rdata | (DesignId & {32{word_hit[0]}});
    top_rdata[7:0] = top_rdata[7:0] | (phy_enable & {8{word_hit[1]}});
    top_rdata[15:0] = top_rdata[15:0] | ({busy, running} & {16{word_hit[2]}});
    top_rdata[7:0] = top_rdata[7:0] | (misalign & {8{word_hit[3]}});
    top_rdata[7:0] = top_rdata[7:0] | (align_window & {8{word_hit[4]}});
    top_rdata[9:0] = top_rdata[9:0] | (period_requested & {10{word_hit[5]}});
    top_rdata[9:0] = top_rdata[9:0] | (period_active & {10{word_hit[6]}});
    top_rdata[7:0] = top_rdata[7:0] | (switch_pending & {8{word_hit[7]}});
    top_rdata[3:0] = top_rdata[3:0] | (mf_count & {4{word_hit[8]}});
    top_rdata[23:8] = top_rdata[23:8] | ({bist_fail, bist_done} & {16{word_hit[9]}});
    top_rdata[3:0] = top_rdata[3:0] | (error & {4{word_hit[10]}});
    for (int p = 0; p < 8; p++) begin
      top_rdata[2:0] = top_rdata[2:0] | (steer[p] & {3{steer_hit[p]}});
    end
  end

  // Access completion
  logic [7:0]  phy_pending;
  logic        phy_answer;
  logic        top_read;
  logic [31:0] phy_rdata;

  assign phy_answer = (config_ack & phy_pending) != '0;
  assign top_read = perform && top_hit && !access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_pending <= '0;
    end else if (config_request != '0) begin
      phy_pending <= config_request;
    end else if (phy_answer) begin
      phy_pending <= '0;
    end
  end

  // phy_rdata is zero while no PHY access is pending.
  always_comb begin
    phy_rdata = '0;
    for (int p = 0; p < 8; p++) begin
      phy_rdata = phy_rdata | (config_rdata[p] & {32{phy_pending[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (perform && (top_hit || empty_hit)) || phy_answer;
    end
  end

  always_ff @(posedge clk) begin
    if ((perform && (top_hit || empty_hit)) || phy_answer) begin
      access_rdata <= (top_rdata & {32{top_read}}) | phy_rdata;
    end
  end

endmodule
