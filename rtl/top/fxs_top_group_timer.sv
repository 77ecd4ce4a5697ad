// Group multiframe timer.
// The first counted overhead strobe opens an alignment window and advances the
// group's block number. PHYs that were counted at the opening and show no
// strobe before the window ends are flagged in MISALIGN. Period changes and
// calendar switches are scheduled for multiframe MF_COUNT + 2 and sent as one
// command per PHY once the window of block 0 of the multiframe before has
// closed, so no PHY ever holds two commands.
module fxs_top_group_timer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] overhead_strobe,
  input  logic [7:0] count_strobe,
  input  logic [7:0] participate,
  input  logic [7:0] running,
  input  logic       group_active,
  input  logic [7:0] start,
  input  logic [7:0] align_window,

  input  logic       period_write,
  input  logic [9:0] period_value,
  input  logic       switch_write,
  input  logic [7:0] switch_value,
  input  logic       misalign_write,
  input  logic [7:0] misalign_clear,

  output logic [3:0] next_mf,
  output logic [7:0] next_index,
  output logic       group_open,
  output logic [3:0] open_mf,
  output logic [7:0] open_index,
  output logic [3:0] mf_count,
  output logic [7:0] misalign,
  output logic [9:0] period_requested,
  output logic [9:0] period_active,
  output logic [7:0] switch_pending,
  output logic       error_period_low,
  output logic       error_pending,

  output logic [7:0] command_valid,
  output logic [7:0] command_switch,
  output logic [3:0] command_mf,
  output logic       command_set_period,
  output logic [9:0] command_period
);

  // Window decisions
  logic [7:0] strobe;
  logic [7:0] shown;
  logic [7:0] opener;
  logic [7:0] remaining;
  logic [7:0] new_expected;
  logic [7:0] misalign_set;
  logic       window_open;
  logic [7:0] window_age;
  logic [7:0] expected;
  logic       window_first;
  logic       window_last;
  logic       window_short;
  logic       opening;
  logic       closing;

  logic [7:0] late;

  assign strobe = overhead_strobe & count_strobe & ~late;
  assign shown = strobe & expected;
  assign opener = window_open ? strobe & ~expected : strobe;
  assign remaining = expected & ~shown & count_strobe;
  assign new_expected = count_strobe & ~opener;
  assign opening = |opener;
  assign window_short = align_window <= 8'd1;
  assign window_last = {1'b0, window_age} + 9'd1 >= {1'b0, align_window};
  assign closing = window_open && (opening || window_last || remaining == '0);

  always_comb begin
    misalign_set = '0;
    if (closing) begin
      misalign_set = remaining;
    end
    if (opening && window_short) begin
      misalign_set = misalign_set | new_expected;
    end
  end

  // Window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_age <= '0;
      expected <= '0;
      window_first <= 1'b0;
    end else if (opening) begin
      window_open <= !window_short && new_expected != '0;
      window_age <= 8'd1;
      expected <= new_expected;
      window_first <= next_index == '0;
    end else if (window_open) begin
      window_open <= !closing;
      window_age <= window_age + 8'd1;
      expected <= remaining;
    end
  end

  // Group block number
  // next_mf and next_index name the block that the next window stands for.
  // The number after it is kept ready, so an opening only selects it.
  logic [3:0] following_mf;
  logic [7:0] following_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_mf <= '0;
      next_index <= '0;
      following_mf <= '0;
      following_index <= 8'd1;
      mf_count <= '0;
      group_open <= 1'b0;
    end else begin
      group_open <= opening;
      if (opening) begin
        next_mf <= following_mf;
        next_index <= following_index;
        {following_mf, following_index} <= {following_mf, following_index} + 12'd1;
        mf_count <= next_mf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      open_mf <= next_mf;
      open_index <= next_index;
    end
  end

  // Multiframe boundary
  // Block 0 of a multiframe is acted on a cycle after its window opens, which
  // is still ahead of any PHY that the same strobe starts.
  logic boundary;

  assign boundary = group_open && open_index == '0;

  // Misalignment flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misalign <= '0;
    end else begin
      misalign <= (misalign & ~(misalign_clear & {8{misalign_write}})) | misalign_set;
    end
  end

  // A flagged PHY still owes the strobe of the window it missed. We take that
  // strobe out of the count when it comes, so it neither opens a window nor
  // advances the group number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= '0;
    end else begin
      late <= (late & ~overhead_strobe & count_strobe) | misalign_set;
    end
  end

  // Command release
  // A command for multiframe M goes out when the window of block 0 of M - 1
  // has closed, because by then every aligned PHY has applied the one before.
  logic       armed;
  logic [3:0] armed_mf;
  logic       fire;
  logic [3:0] fire_mf;

  assign fire = armed && !(window_open && window_first);
  assign fire_mf = armed_mf + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (boundary) begin
      armed <= 1'b1;
    end else if (fire) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      armed_mf <= open_mf;
    end
  end

  // Period change
  logic       period_pending;
  logic       period_sent;
  logic [3:0] period_target;
  logic       period_accept;
  logic       period_apply;
  logic       send_period;

  assign error_period_low = period_write && period_value < 10'd8;
  assign period_accept = period_write && period_value >= 10'd8 && !period_pending;
  assign period_apply = period_pending && (!group_active || (boundary && open_mf == period_target));
  assign send_period = fire && period_pending && period_target == fire_mf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_requested <= 10'd1023;
      period_active <= 10'd1023;
      period_pending <= 1'b0;
      period_sent <= 1'b0;
    end else if (period_accept) begin
      period_requested <= period_value;
      if (!group_active) begin
        period_active <= period_value;
      end else begin
        period_pending <= 1'b1;
        period_sent <= 1'b0;
      end
    end else if (period_apply) begin
      period_active <= period_requested;
      period_pending <= 1'b0;
      period_sent <= 1'b0;
    end else if (send_period) begin
      period_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (period_accept) begin
      period_target <= mf_count + 4'd2;
    end
  end

  // Calendar switch
  logic [3:0] switch_target;
  logic       switch_accept;
  logic       switch_clear;
  logic       send_switch;

  assign switch_accept = switch_write && switch_pending == '0;
  assign switch_clear = boundary && open_mf == switch_target;
  assign send_switch = fire && switch_target == fire_mf;
  assign error_pending = (period_write && period_value >= 10'd8 && period_pending) || (switch_write && switch_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= '0;
    end else if (switch_accept) begin
      switch_pending <= switch_value & running;
    end else if (switch_clear) begin
      switch_pending <= '0;
    end else begin
      switch_pending <= switch_pending & participate;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_accept) begin
      switch_target <= mf_count + 4'd2;
    end
  end

  // Commands
  // A PHY that starts after its period command went out gets it again.
  logic [7:0] start_delayed;
  logic       resend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= '0;
    end else begin
      start_delayed <= start;
    end
  end

  assign resend = period_pending && (period_sent || send_period) && (!fire || send_period);
  assign command_switch = switch_pending & {8{send_switch}};
  assign command_valid = (participate & ({8{send_period}} | command_switch)) | (start_delayed & {8{resend}});
  assign command_mf = fire ? fire_mf : period_target;
  assign command_set_period = fire ? send_period : 1'b1;
  assign command_period = period_requested;

endmodule
