// Writer of the slot-time buffer. For every client it keeps the next free
// position, as a round relative to the reader count and a rank among the
// client's own slots in the table of that round, and it applies the drop,
// deletion and skip rules to both blocks of a pair in one cycle. Ranks make
// the step to the following position plain arithmetic, and the slot of a rank
// is looked up only after the decision, on the way to the write queue.
module fxs_phy_writer
  import fxs_phy_pkg::*;
#(
  parameter int N_CLIENTS = 20
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [1:0]         in_valid,
  input  logic [4:0]         in_client,
  input  logic [65:0]        in_block [2],
  input  logic [1:0]         in_idle,
  input  logic [1:0]         in_start,
  input  logic [1:0]         in_terminate,

  input  entry_t             table_a [SLOTS],
  input  entry_t             table_b [SLOTS],
  input  logic [4:0]         high_mark,
  input  reader_view_t       reader,

  output logic [1:0]         write_valid,
  output logic [4:0]         write_slot [2],
  output logic [4:0]         write_round [2],
  output logic [65:0]        write_block [2],
  output logic [4:0]         write_client,

  output logic [4:0]         event_client,
  output logic [1:0]         written_count,
  output logic [1:0]         deleted_count,
  output logic [1:0]         dropped_count
);

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_DROP,
    ACTION_DELETE,
    ACTION_WRITE
  } action_t;

  // The client's slots in one table, with the sums that the rules compare
  typedef struct packed {
    logic [4:0] count;
    logic [4:0] last;
    logic [4:0] second_last;
    logic       empty;
    logic       single;
    logic [4:0] below;
    logic [4:0] below_less_one;
    logic       below_zero;
  } slots_t;

  // Where the boundary of a switch lies, as seen by one stage
  typedef struct packed {
    logic       switch_near;
    logic [4:0] boundary;
    logic [4:0] boundary_less_one;
    logic [4:0] boundary_less_two;
    logic       boundary_below_one;
    logic       boundary_below_two;
    logic       active_b;
  } boundary_t;

  // A threshold in rounds, with the round before it
  typedef struct packed {
    logic [4:0] rounds;
    logic [4:0] rounds_less_one;
    logic       zero;
  } threshold_t;

  // Comparisons of one position with the drop and deletion marks
  typedef struct packed {
    logic beyond_window;
    logic above_high;
  } marks_t;

  function automatic slots_t slots_of(input logic [SLOTS-1:0] mask, input logic [SLOTS-1:0] before_reader);
    slots_t result;
    result.count = count_ones(mask);
    result.below = count_ones(mask & before_reader);
    result.last = result.count == 5'd0 ? 5'd0 : result.count - 5'd1;
    result.second_last = result.count < 5'd2 ? 5'd0 : result.count - 5'd2;
    result.empty = result.count == 5'd0;
    result.single = result.count == 5'd1;
    result.below_less_one = result.below - 5'd1;
    result.below_zero = result.below == 5'd0;
    return result;
  endfunction

  function automatic boundary_t boundary_of(input reader_view_t view);
    boundary_t result;
    result.switch_near = view.switch_near;
    result.boundary = view.boundary;
    result.boundary_less_one = view.boundary - 5'd1;
    result.boundary_less_two = view.boundary - 5'd2;
    result.boundary_below_one = view.boundary == 5'd0;
    result.boundary_below_two = view.boundary < 5'd2;
    result.active_b = view.active_b;
    return result;
  endfunction

  function automatic threshold_t threshold_of(input logic [4:0] rounds);
    return '{rounds: rounds, rounds_less_one: rounds - 5'd1, zero: rounds == 5'd0};
  endfunction

  // Tables of a round, of the round after it and of the one after that
  function automatic logic table_at(input boundary_t where, input logic [4:0] round);
    return (where.switch_near && round >= where.boundary) ? !where.active_b : where.active_b;
  endfunction

  function automatic logic table_after(input boundary_t where, input logic [4:0] round);
    logic crossed;
    crossed = where.boundary_below_one || round >= where.boundary_less_one;
    return (where.switch_near && crossed) ? !where.active_b : where.active_b;
  endfunction

  function automatic logic table_two_after(input boundary_t where, input logic [4:0] round);
    logic crossed;
    crossed = where.boundary_below_two || round >= where.boundary_less_two;
    return (where.switch_near && crossed) ? !where.active_b : where.active_b;
  endfunction

  function automatic position_t start_of_round(input logic [4:0] round, input logic in_b, input logic none);
    return '{behind: 1'b0, none: none, table_b: in_b, round: round, rank: 5'd0};
  endfunction

  // First position at least `round` rounds ahead of the reader count
  function automatic position_t first_from(input slots_t slots_a, input slots_t slots_b,
                                           input boundary_t where, input logic [4:0] round);
    position_t result;
    logic      in_b;
    logic      next_b;
    slots_t    here;
    in_b = table_at(where, round);
    next_b = table_after(where, round);
    here = in_b ? slots_b : slots_a;
    if (here.below < here.count) begin
      result = '{behind: 1'b0, none: 1'b0, table_b: in_b, round: round, rank: here.below};
    end else begin
      result = start_of_round(round + 5'd1, next_b, next_b ? slots_b.empty : slots_a.empty);
    end
    return result;
  endfunction

  // The following position and the one after it
  function automatic position_t following(input slots_t slots_a, input slots_t slots_b,
                                          input boundary_t where, input position_t position);
    slots_t    here;
    logic      next_b;
    position_t result;
    here = position.table_b ? slots_b : slots_a;
    next_b = table_after(where, position.round);
    result = position;
    if (position.rank < here.last) begin
      result.rank = position.rank + 5'd1;
    end else begin
      result = start_of_round(position.round + 5'd1, next_b, next_b ? slots_b.empty : slots_a.empty);
    end
    return result;
  endfunction

  function automatic position_t second_following(input slots_t slots_a, input slots_t slots_b,
                                                 input boundary_t where, input position_t position);
    slots_t    here;
    slots_t    next;
    logic      next_b;
    logic      later_b;
    position_t result;
    here = position.table_b ? slots_b : slots_a;
    next_b = table_after(where, position.round);
    later_b = table_two_after(where, position.round);
    next = next_b ? slots_b : slots_a;
    result = position;
    if (position.rank < here.second_last) begin
      result.rank = position.rank + 5'd2;
    end else if (position.rank < here.last) begin
      result = start_of_round(position.round + 5'd1, next_b, next.empty);
    end else if (!next.empty && !next.single) begin
      result = start_of_round(position.round + 5'd1, next_b, 1'b0);
      result.rank = 5'd1;
    end else if (next.single) begin
      result = start_of_round(position.round + 5'd2, later_b, later_b ? slots_b.empty : slots_a.empty);
    end else begin
      result = start_of_round(position.round + 5'd1, next_b, 1'b1);
    end
    return result;
  endfunction

  // At or beyond the reader slot, `threshold` rounds ahead
  function automatic logic reaches(input slots_t slots_a, input slots_t slots_b,
                                   input position_t position, input threshold_t threshold);
    slots_t here;
    here = position.table_b ? slots_b : slots_a;
    if (position.behind) begin
      return 1'b0;
    end
    if (position.none) begin
      return 1'b1;
    end
    return position.round > threshold.rounds
        || (position.round == threshold.rounds && position.rank >= here.below);
  endfunction

  // The same for the following position, worked out from the position itself
  function automatic logic next_reaches(input slots_t slots_a, input slots_t slots_b,
                                        input boundary_t where, input position_t position,
                                        input threshold_t threshold);
    slots_t here;
    slots_t next;
    logic   next_b;
    here = position.table_b ? slots_b : slots_a;
    next_b = table_after(where, position.round);
    next = next_b ? slots_b : slots_a;
    if (position.rank < here.last) begin
      return position.round > threshold.rounds
          || (position.round == threshold.rounds && (here.below_zero || position.rank >= here.below_less_one));
    end
    if (next.empty) begin
      return 1'b1;
    end
    return position.round >= threshold.rounds
        || (!threshold.zero && position.round == threshold.rounds_less_one && next.below_zero);
  endfunction

  function automatic marks_t marks_of(input slots_t slots_a, input slots_t slots_b, input position_t position,
                                      input threshold_t window, input threshold_t high);
    return '{beyond_window: reaches(slots_a, slots_b, position, window),
             above_high: reaches(slots_a, slots_b, position, high)};
  endfunction

  function automatic marks_t next_marks_of(input slots_t slots_a, input slots_t slots_b, input boundary_t where,
                                           input position_t position, input threshold_t window,
                                           input threshold_t high);
    return '{beyond_window: next_reaches(slots_a, slots_b, where, position, window),
             above_high: next_reaches(slots_a, slots_b, where, position, high)};
  endfunction

  function automatic position_t step_back(input position_t position, input logic tick);
    position_t result;
    result = position;
    if (tick && !position.behind) begin
      if (position.round == 5'd0) begin
        result = POSITION_BEHIND;
      end else begin
        result.round = position.round - 5'd1;
      end
    end
    return result;
  endfunction

  // Reader count as the stages see it: P1 the live count, P2 a copy one
  // cycle old, L two cycles old, so all three work from one count
  logic [4:0]   round_p2;
  logic [4:0]   round_l;
  boundary_t    boundary_p2;
  boundary_t    boundary_l;
  logic         tick;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_p2 <= '0;
      round_l <= '0;
      boundary_p2 <= '0;
      boundary_l <= '0;
    end else begin
      round_p2 <= reader.round;
      round_l <= round_p2;
      boundary_p2 <= boundary_of(reader);
      boundary_l <= boundary_p2;
    end
  end

  assign tick = round_p2 != round_l;

  // Marks in rounds. The lead of four rounds is also the low mark, which
  // keeps the write queue within its store.
  threshold_t window;
  threshold_t lead;
  threshold_t high;

  assign window = threshold_of(5'd24);
  assign lead = threshold_of(LEAD_ROUNDS);

  always_ff @(posedge clk) begin
    if (reset) begin
      high <= threshold_of(5'd18);
    end else begin
      high <= threshold_of(high_mark < 5'd6 ? 5'd6 : (high_mark > 5'd23 ? 5'd23 : high_mark));
    end
  end

  // Stage P1: the client's slots in both tables
  logic [1:0]        p1_valid;
  logic [4:0]        p1_client;
  logic [65:0]       p1_block [2];
  logic [1:0]        p1_idle;
  logic [1:0]        p1_start;
  logic [1:0]        p1_terminate;
  logic [SLOTS-1:0]  p1_mask_a;
  logic [SLOTS-1:0]  p1_mask_b;
  slots_t            p1_slots_a;
  slots_t            p1_slots_b;
  logic [SLOTS-1:0]  mask_a;
  logic [SLOTS-1:0]  mask_b;
  logic [SLOTS-1:0]  before_reader;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      mask_a[s] = table_a[s].in_use && table_a[s].client == in_client && in_client < 5'(N_CLIENTS);
      mask_b[s] = table_b[s].in_use && table_b[s].client == in_client && in_client < 5'(N_CLIENTS);
      before_reader[s] = 5'(s) < reader.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= '0;
      p1_client <= '0;
      p1_idle <= '0;
      p1_start <= '0;
      p1_terminate <= '0;
      p1_mask_a <= '0;
      p1_mask_b <= '0;
      p1_slots_a <= '0;
      p1_slots_b <= '0;
    end else begin
      p1_valid <= in_valid;
      p1_client <= in_client;
      p1_idle <= in_idle;
      p1_start <= in_start;
      p1_terminate <= in_terminate;
      p1_mask_a <= mask_a;
      p1_mask_b <= mask_b;
      p1_slots_a <= slots_of(mask_a, before_reader);
      p1_slots_b <= slots_of(mask_b, before_reader);
    end
  end

  always_ff @(posedge clk) begin
    p1_block <= in_block;
  end

  // Client state: next free position and packet state at ingress. The
  // result of stage L is written back a cycle later from its own register,
  // which keeps the store out of the loop; until then it is forwarded.
  position_t        next_free [N_CLIENTS];
  logic             in_packet [N_CLIENTS];
  logic             forward_valid;
  logic [4:0]       forward_client;
  position_t        forward_position;
  logic             forward_packet;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (reset) begin
        next_free[c] <= POSITION_BEHIND;
        in_packet[c] <= 1'b0;
      end else if (forward_valid && forward_client == 5'(c)) begin
        next_free[c] <= step_back(forward_position, tick);
        in_packet[c] <= forward_packet;
      end else begin
        next_free[c] <= step_back(next_free[c], tick);
      end
    end
  end

  // Stage P2: the skip target and its following positions, which do not
  // depend on the client's position
  position_t        lead_target;
  position_t        p1_stored;
  logic             p1_stored_packet;

  logic [1:0]       l_valid;
  logic [4:0]       l_client;
  logic [65:0]      l_block [2];
  logic [1:0]       l_idle;
  logic [1:0]       l_start;
  logic [1:0]       l_terminate;
  logic [SLOTS-1:0] l_mask_a;
  logic [SLOTS-1:0] l_mask_b;
  slots_t           l_slots_a;
  slots_t           l_slots_b;
  position_t        l_lead_target;
  position_t        l_lead_following;
  position_t        l_lead_second;
  marks_t           l_lead_following_marks;
  position_t        l_stored;
  logic             l_stored_packet;
  logic             l_forward;

  always_comb begin
    lead_target = first_from(p1_slots_a, p1_slots_b, boundary_p2, LEAD_ROUNDS);
    p1_stored = POSITION_BEHIND;
    p1_stored_packet = 1'b0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (p1_client == 5'(c)) begin
        p1_stored = next_free[c];
        p1_stored_packet = in_packet[c];
      end
    end
    if (forward_valid && forward_client == p1_client) begin
      p1_stored = forward_position;
      p1_stored_packet = forward_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l_valid <= '0;
      l_client <= '0;
      l_idle <= '0;
      l_start <= '0;
      l_terminate <= '0;
      l_mask_a <= '0;
      l_mask_b <= '0;
      l_slots_a <= '0;
      l_slots_b <= '0;
      l_lead_target <= POSITION_BEHIND;
      l_lead_following <= POSITION_BEHIND;
      l_lead_second <= POSITION_BEHIND;
      l_lead_following_marks <= '0;
      l_stored <= POSITION_BEHIND;
      l_stored_packet <= 1'b0;
      l_forward <= 1'b0;
    end else begin
      l_valid <= p1_valid;
      l_client <= p1_client;
      l_idle <= p1_idle;
      l_start <= p1_start;
      l_terminate <= p1_terminate;
      l_mask_a <= p1_mask_a;
      l_mask_b <= p1_mask_b;
      l_slots_a <= p1_slots_a;
      l_slots_b <= p1_slots_b;
      l_lead_target <= lead_target;
      l_lead_following <= following(p1_slots_a, p1_slots_b, boundary_p2, lead_target);
      l_lead_second <= second_following(p1_slots_a, p1_slots_b, boundary_p2, lead_target);
      l_lead_following_marks <= next_marks_of(p1_slots_a, p1_slots_b, boundary_p2, lead_target, window, high);
      l_stored <= step_back(p1_stored, tick);
      l_stored_packet <= p1_stored_packet;
      l_forward <= l_valid != 2'b00 && l_client == p1_client;
    end
  end

  always_ff @(posedge clk) begin
    l_block <= p1_block;
  end

  // Stage L: the rules, block 0 before block 1. Everything that depends on
  // the position is worked out for the position and its two successors at
  // once; the rules only choose among them.
  typedef enum logic {
    AT_POSITION,
    AT_LEAD_TARGET
  } place_t;

  typedef enum logic [1:0] {
    BASE_POSITION,
    BASE_FOLLOWING,
    BASE_LEAD_FOLLOWING
  } base_t;

  position_t        position;
  logic             packet;
  position_t        position_following;
  position_t        position_second;
  marks_t           position_marks;
  marks_t           following_marks;
  logic             position_reaches_lead;
  action_t          action [2];
  place_t           place [2];
  logic             packet_after [2];
  base_t            base;
  marks_t           base_marks;
  position_t        base_position;
  position_t        written [2];
  position_t        result;

  function automatic action_t decide(input logic valid, input logic idle, input logic in_packet_before,
                                     input marks_t marks, input logic reaches_lead,
                                     input logic lead_none, output place_t where);
    where = AT_POSITION;
    if (!valid) begin
      return ACTION_NONE;
    end
    if (marks.beyond_window) begin
      return ACTION_DROP;
    end
    if (idle && !in_packet_before && marks.above_high) begin
      return ACTION_DELETE;
    end
    // Rules 3 and 4 skip to the same target. The reader tells idles from
    // underruns by the packet state of the slot's client.
    if (!reaches_lead) begin
      where = AT_LEAD_TARGET;
      return lead_none ? ACTION_DROP : ACTION_WRITE;
    end
    return ACTION_WRITE;
  endfunction

  function automatic logic packet_state(input logic valid, input logic start, input logic terminate,
                                        input logic in_packet_before);
    if (valid && start) begin
      return 1'b1;
    end
    if (valid && terminate) begin
      return 1'b0;
    end
    return in_packet_before;
  endfunction

  always_comb begin
    position = l_forward ? forward_position : l_stored;
    packet = l_forward ? forward_packet : l_stored_packet;

    // The position and its successors
    position_following = following(l_slots_a, l_slots_b, boundary_l, position);
    position_second = second_following(l_slots_a, l_slots_b, boundary_l, position);
    position_marks = marks_of(l_slots_a, l_slots_b, position, window, high);
    following_marks = next_marks_of(l_slots_a, l_slots_b, boundary_l, position, window, high);
    position_reaches_lead = reaches(l_slots_a, l_slots_b, position, lead);

    // Block 0
    action[0] = decide(l_valid[0], l_idle[0], packet, position_marks, position_reaches_lead,
                       l_lead_target.none, place[0]);
    packet_after[0] = packet_state(l_valid[0], l_start[0], l_terminate[0], packet);

    // Block 1 starts where block 0 left the position; after a write it is
    // beyond the lead, so only the marks are needed
    base = BASE_POSITION;
    if (action[0] == ACTION_WRITE) begin
      base = place[0] == AT_LEAD_TARGET ? BASE_LEAD_FOLLOWING : BASE_FOLLOWING;
    end
    case (base)
      BASE_FOLLOWING: begin
        base_marks = following_marks;
        base_position = position_following;
      end
      BASE_LEAD_FOLLOWING: begin
        base_marks = l_lead_following_marks;
        base_position = l_lead_following;
      end
      default: begin
        base_marks = position_marks;
        base_position = position;
      end
    endcase
    action[1] = decide(l_valid[1], l_idle[1], packet_after[0], base_marks,
                       base == BASE_POSITION ? position_reaches_lead : 1'b1,
                       l_lead_target.none, place[1]);
    packet_after[1] = packet_state(l_valid[1], l_start[1], l_terminate[1], packet_after[0]);

    // Positions written, and the next free position after the pair
    for (int k = 0; k < 2; k++) begin
      written[k] = place[k] == AT_LEAD_TARGET ? l_lead_target : (k == 0 ? position : base_position);
    end
    result = base_position;
    if (action[1] == ACTION_WRITE) begin
      if (place[1] == AT_LEAD_TARGET) begin
        result = l_lead_following;
      end else begin
        case (base)
          BASE_FOLLOWING: result = position_second;
          BASE_LEAD_FOLLOWING: result = l_lead_second;
          default: result = position_following;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      forward_client <= '0;
      forward_position <= POSITION_BEHIND;
      forward_packet <= 1'b0;
    end else begin
      forward_valid <= l_valid != 2'b00;
      forward_client <= l_client;
      forward_position <= step_back(result, tick);
      forward_packet <= packet_after[1];
    end
  end

  // Stage W1: rank to slot, and the round in the buffer
  logic [1:0]            w1_write;
  position_t             w1_position [2];
  logic [4:0]            w1_base_round;
  logic [SLOTS-1:0]      w1_mask_a;
  logic [SLOTS-1:0]      w1_mask_b;
  logic [65:0]           w1_block [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      w1_write <= '0;
      event_client <= '0;
      written_count <= '0;
      deleted_count <= '0;
      dropped_count <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        w1_write[k] <= action[k] == ACTION_WRITE;
      end
      event_client <= l_client;
      written_count <= 2'(action[0] == ACTION_WRITE) + 2'(action[1] == ACTION_WRITE);
      deleted_count <= 2'(action[0] == ACTION_DELETE) + 2'(action[1] == ACTION_DELETE);
      dropped_count <= 2'(action[0] == ACTION_DROP) + 2'(action[1] == ACTION_DROP);
    end
  end

  always_ff @(posedge clk) begin
    w1_position <= written;
    w1_base_round <= round_l;
    w1_mask_a <= l_mask_a;
    w1_mask_b <= l_mask_b;
    w1_block <= l_block;
  end

  logic [SLOTS-1:0][4:0] below_a;
  logic [SLOTS-1:0][4:0] below_b;
  logic [4:0]       slot [2];
  logic [SLOTS-1:0] match [2];
  logic [5:0]       round_sum [2];
  logic [4:0]       round [2];

  // Exactly one slot holds the rank, so the slot number is an OR of the matches
  always_comb begin
    below_a = count_below(w1_mask_a);
    below_b = count_below(w1_mask_b);
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (w1_position[k].table_b) begin
          match[k][s] = w1_mask_b[s] && below_b[s] == w1_position[k].rank;
        end else begin
          match[k][s] = w1_mask_a[s] && below_a[s] == w1_position[k].rank;
        end
      end
      slot[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot[k] = slot[k] | (match[k][s] ? 5'(s) : 5'd0);
      end
      round_sum[k] = {1'b0, w1_base_round} + {1'b0, w1_position[k].round};
      round[k] = round_sum[k] >= 6'(ROUNDS) ? 5'(round_sum[k] - 6'(ROUNDS)) : round_sum[k][4:0];
    end
  end

  // Stage W2: request to the write queue, which finds bank and row
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= w1_write;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= slot;
    write_round <= round;
    write_block <= w1_block;
    write_client <= event_client;
  end

endmodule
