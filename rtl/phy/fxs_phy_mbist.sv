// Memory BIST. March C- runs over the 128 rows of all four banks at once:
// in every step it reads one row and writes the row read in the step before,
// so a read and a write never meet on one row. In mbist mode the banks take
// their ports from here, otherwise from the write queue and the reader.
module fxs_phy_mbist
  import fxs_phy_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mbist,
  input  logic        mbist_start,

  input  logic [3:0]  write_enable,
  input  logic [6:0]  write_row [BANKS],
  input  logic [63:0] write_data [BANKS],
  input  logic [3:0]  read_enable,
  input  logic [6:0]  read_row [BANKS],

  output logic [3:0]  sram_wen,
  output logic [6:0]  sram_waddr [BANKS],
  output logic [63:0] sram_wdata [BANKS],
  output logic [3:0]  sram_ren,
  output logic [6:0]  sram_raddr [BANKS],
  input  logic [63:0] sram_rdata [BANKS],

  output logic        done,
  output logic        fail
);

  // Boundary register
  logic start;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= mbist_start;
    end
  end

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  logic       busy;
  logic [2:0] element;
  logic [7:0] step;
  logic       reads;
  logic       writes;
  logic       read_value;
  logic       write_value;
  logic       down;
  logic [6:0] address;
  logic [6:0] last_address;
  logic       last_step;

  assign reads = element != 3'd0;
  assign writes = element != 3'd5;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign down = element == 3'd3 || element == 3'd4;
  assign address = down ? 7'd127 - step[6:0] : step[6:0];
  assign last_step = step == 8'd128;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (test_mbist && start) begin
      busy <= 1'b1;
      done <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (busy) begin
      if (!last_step) begin
        step <= step + 8'd1;
      end else if (element == 3'd5) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        element <= element + 3'd1;
        step <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_address <= address;
  end

  // Check of the rows read in the step before
  logic       check;
  logic       expected;
  logic [3:0] mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      check <= busy && reads && !last_step;
      expected <= read_value;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mismatch[b] = sram_rdata[b] != {64{expected}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end else if (test_mbist && start) begin
      fail <= 1'b0;
    end else if (check && mismatch != 4'b0000) begin
      fail <= 1'b1;
    end
  end

  // Bank ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (test_mbist) begin
        sram_wen[b] = busy && writes && step != 8'd0;
        sram_waddr[b] = last_address;
        sram_wdata[b] = {64{write_value}};
        sram_ren[b] = busy && reads && !last_step;
        sram_raddr[b] = address;
      end else begin
        sram_wen[b] = write_enable[b];
        sram_waddr[b] = write_row[b];
        sram_wdata[b] = write_data[b];
        sram_ren[b] = read_enable[b];
        sram_raddr[b] = read_row[b];
      end
    end
  end

endmodule
