// Enable and disable sequencer of one PHY.
// An enable opens the datapath clock and holds the datapath in reset for 8
// cycles, or until the group's next overhead strobe when other PHYs run, then
// releases it, starts the overhead sequence and unmasks the feed, the credits
// and pcs_valid. A disable raises the lane's mac_credit_init, lets the blocks
// in flight land for 8 cycles, masks the PHY, holds it in reset for 8 cycles
// with the clock running and then gates it.
module fxs_top_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable_request,
  input  logic       conflict,
  input  logic       others_active,

  input  logic       group_open,
  input  logic [3:0] open_mf,
  input  logic [7:0] open_index,
  input  logic [3:0] next_mf,
  input  logic [7:0] next_index,
  input  logic       overhead_strobe,

  output logic       refuse,
  output logic       in_use,
  output logic       phy_enable,
  output logic       phy_hold,
  output logic       start,
  output logic [3:0] start_mf,
  output logic [7:0] start_index,
  output logic       feed,
  output logic       running,
  output logic       busy,

  output logic       group_participate,
  output logic       group_running,
  output logic       group_active,
  output logic       count_strobe
);

  typedef enum logic [2:0] {
    Off,
    EnableHold,
    EnableWait,
    EnableStart,
    Run,
    DisableDrain,
    DisableHold,
    DisableGate
  } state_t;

  // grp_start reaches the partition four cycles after cfg_hold falls, to
  // cover the partition's own registers on the release of its datapath reset.
  localparam logic [2:0] StartDelay = 3'd4;

  state_t     state;
  state_t     state_next;
  logic [2:0] count;
  logic       count_done;
  logic       start_now;
  logic       start_at_once;
  logic       starting;
  logic       step_done;
  logic       skip_first;

  assign count_done = count == 3'd7;
  assign start_at_once = !others_active;
  assign start_now = start_at_once || group_open;
  assign starting = (state == EnableHold && count_done || state == EnableWait) && start_now;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      Off: begin
        if (enable_request && !conflict) begin
          state_next = EnableHold;
        end
      end
      EnableHold: begin
        if (count_done) begin
          state_next = start_now ? EnableStart : EnableWait;
        end
      end
      // The datapath stays in reset while we wait for the strobe, so the
      // partition cannot grant credits that the masked lane would lose.
      EnableWait: begin
        if (start_now) begin
          state_next = EnableStart;
        end
      end
      EnableStart: begin
        if (count == StartDelay) begin
          state_next = Run;
        end
      end
      Run: begin
        if (!enable_request) begin
          state_next = DisableDrain;
        end
      end
      DisableDrain: begin
        if (count_done) begin
          state_next = DisableHold;
        end
      end
      DisableHold: begin
        if (count_done) begin
          state_next = DisableGate;
        end
      end
      DisableGate: begin
        state_next = Off;
      end
      default: begin
        state_next = Off;
      end
    endcase
  end

  // Step count
  // The count restarts with every state, and stays at zero in Off.
  always_comb begin
    case (state)
      EnableHold: step_done = count_done;
      EnableWait: step_done = start_now;
      EnableStart: step_done = count == StartDelay;
      Run: step_done = !enable_request;
      DisableDrain: step_done = count_done;
      DisableHold: step_done = count_done;
      default: step_done = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Off;
      count <= '0;
    end else begin
      state <= state_next;
      if (step_done) begin
        count <= '0;
      end else begin
        count <= count + 3'd1;
      end
    end
  end

  // Start number
  // A PHY started at a group strobe begins with the block that the strobe
  // announced, so its own first strobe repeats that one and is not counted.
  always_ff @(posedge clk) begin
    if (starting) begin
      start_mf <= start_at_once ? next_mf : open_mf;
      start_index <= start_at_once ? next_index : open_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_first <= 1'b0;
    end else if (starting) begin
      skip_first <= !start_at_once;
    end else if (overhead_strobe || state == Off) begin
      skip_first <= 1'b0;
    end
  end

  // Decodes
  assign refuse = state == Off && enable_request && conflict;
  assign in_use = state != Off;
  assign phy_enable = state != Off && state != DisableGate;
  assign phy_hold = state == EnableHold || state == EnableWait || state == DisableHold || state == DisableGate;
  assign start = state == EnableStart && count == StartDelay;
  assign feed = state == Run || state == DisableDrain;
  assign running = state == Run;
  assign busy = state != Off && state != Run;

  // Group view
  // The group timer takes these a cycle late, which keeps its window logic
  // off the state decode. Strobes need no earlier view, as the first comes
  // several cycles after Run is entered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_participate <= 1'b0;
      group_running <= 1'b0;
      group_active <= 1'b0;
    end else begin
      group_participate <= feed;
      group_running <= running;
      group_active <= state == EnableStart || feed;
    end
  end

  assign count_strobe = group_participate && !skip_first;

endmodule
