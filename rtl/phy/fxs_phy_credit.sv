// Credit unit. For every client it keeps the room left in its pool, the
// pool less the credits given to the MAC and not yet returned. Credits of
// read positions go back on slots 0 and 1 at once, grants go to one client a
// cycle on the free slots, and revokes take slot 2, one a cycle. The room is
// compared a cycle late, so a client served in the last cycle is served
// again only while it has room to spare for what it was given then. A pool
// that moves reaches the room three cycles later, and no grant is made
// until it has.
module fxs_phy_credit #(
  parameter int N_CLIENTS = 20
) (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       reset,
  input  logic       enable,

  input  logic [1:0] return_valid,
  input  logic [4:0] return_client [2],
  input  logic [4:0] event_client,
  input  logic [1:0] deleted_count,

  input  logic [4:0] count_a [N_CLIENTS],
  input  logic [4:0] count_b [N_CLIENTS],
  input  logic       active_b,
  input  logic       switch_pending,

  output logic [2:0] cr_valid,
  output logic [4:0] cr_client0,
  output logic [4:0] cr_client1,
  output logic [4:0] cr_client2,
  output logic       cr_revoke,
  output logic       cr_ready
);

  // Room of each client. It goes negative when the pool shrinks.
  logic signed [10:0]   room [N_CLIENTS];
  logic [8:0]           limit [N_CLIENTS];
  logic [8:0]           limit_before [N_CLIENTS];
  logic signed [9:0]    limit_change [N_CLIENTS];
  logic [N_CLIENTS-1:0] below_limit;
  logic [N_CLIENTS-1:0] two_below;
  logic [N_CLIENTS-1:0] three_below;
  logic [N_CLIENTS-1:0] six_below;
  logic [N_CLIENTS-1:0] above_limit;
  logic [N_CLIENTS-1:0] two_above;
  logic                 ready;

  // What went out last cycle
  logic [2:0]           sent_grant;
  logic                 granted;
  logic [4:0]           granted_client;

  // Pools in credits, and by how many they changed. While a switch is
  // pending the pool is 19 credits a slot of the smaller table, because a
  // window that spans the boundary holds one position less of each slot.
  logic [8:0]           limit_next [N_CLIENTS];
  logic [N_CLIENTS-1:0] limit_moves;

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic [4:0] fewer;
      logic [4:0] active;
      fewer = count_a[c] < count_b[c] ? count_a[c] : count_b[c];
      active = active_b ? count_b[c] : count_a[c];
      if (switch_pending) begin
        limit_next[c] = (9'(fewer) << 4) + (9'(fewer) << 1) + 9'(fewer);
      end else begin
        limit_next[c] = (9'(active) << 4) + (9'(active) << 2);
      end
      limit_moves[c] = limit_next[c] != limit[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (reset) begin
        limit[c] <= '0;
        limit_before[c] <= '0;
        limit_change[c] <= '0;
      end else begin
        limit[c] <= limit_next[c];
        limit_before[c] <= limit[c];
        limit_change[c] <= 10'(limit[c]) - 10'(limit_before[c]);
      end
    end
  end

  // A pool that moves in this cycle is in the room three cycles later. Grants
  // wait until then, because a grant from the old pool can give a client
  // credits for positions that it no longer owns (a table written just
  // before the start, or a switch that shrinks the pool).
  logic [1:0] pool_moved;
  logic       pool_settling;

  assign pool_settling = limit_moves != '0 || pool_moved != 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_moved <= '0;
    end else begin
      pool_moved <= {pool_moved[0], limit_moves != '0};
    end
  end

  // Room per client, and the comparisons for the next cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic [2:0]         gain;
      logic [1:0]         loss;
      logic signed [11:0] next;
      gain = '0;
      loss = '0;
      for (int k = 0; k < 3; k++) begin
        if (sent_grant[k] && (k == 0 ? cr_client0 : (k == 1 ? cr_client1 : cr_client2)) == 5'(c)) begin
          loss = loss + 2'd1;
        end
      end
      if (cr_valid[2] && cr_revoke && cr_client2 == 5'(c)) begin
        gain = gain + 3'd1;
      end
      if (event_client == 5'(c)) begin
        gain = gain + 3'(deleted_count);
      end
      next = 12'(room[c]) + 12'(limit_change[c]) + 12'(gain) - 12'(loss);
      if (next > 12'sd1023) begin
        next = 12'sd1023;
      end
      if (reset) begin
        room[c] <= '0;
        below_limit[c] <= 1'b0;
        two_below[c] <= 1'b0;
        three_below[c] <= 1'b0;
        six_below[c] <= 1'b0;
        above_limit[c] <= 1'b0;
        two_above[c] <= 1'b0;
      end else begin
        room[c] <= 11'(next);
        below_limit[c] <= next > 12'sd0;
        two_below[c] <= next > 12'sd1;
        three_below[c] <= next > 12'sd2;
        six_below[c] <= next > 12'sd5;
        above_limit[c] <= next < 12'sd0;
        two_above[c] <= next < -12'sd1;
      end
    end
  end

  // Revoke: the lowest client above its pool. The revoke of last cycle is
  // not yet in the room, so its client goes again only if it is two above.
  logic       revoke;
  logic [4:0] revoke_client;

  always_comb begin
    revoke = 1'b0;
    revoke_client = '0;
    for (int c = N_CLIENTS - 1; c >= 0; c--) begin
      if (above_limit[c] && (!(cr_revoke && cr_client2 == 5'(c)) || two_above[c])) begin
        revoke = 1'b1;
        revoke_client = 5'(c);
      end
    end
  end

  // Grant: round robin over the clients below their pools
  logic [N_CLIENTS-1:0] request;
  logic [4:0]           pointer;
  logic                 grant;
  logic [4:0]           grant_client;
  logic [1:0]           grant_level;
  logic [2:0]           grant_slot;

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      request[c] = enable && ready && below_limit[c]
                && !(granted && granted_client == 5'(c) && !six_below[c]);
    end
    grant = 1'b0;
    grant_client = '0;
    for (int c = N_CLIENTS - 1; c >= 0; c--) begin
      if (request[c]) begin
        grant = 1'b1;
        grant_client = 5'(c);
      end
    end
    for (int c = N_CLIENTS - 1; c >= 0; c--) begin
      if (request[c] && 5'(c) >= pointer) begin
        grant_client = 5'(c);
      end
    end
    grant_level = 2'd1;
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (grant_client == 5'(c)) begin
        grant_level = three_below[c] ? 2'd3 : (two_below[c] ? 2'd2 : 2'd1);
      end
    end
    grant_slot[0] = grant && !pool_settling && !return_valid[0];
    grant_slot[1] = grant && !pool_settling && !return_valid[1] && grant_level > 2'(grant_slot[0]);
    grant_slot[2] = grant && !pool_settling && !revoke && grant_level > 2'(grant_slot[0]) + 2'(grant_slot[1]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      pointer <= '0;
      granted <= 1'b0;
      granted_client <= '0;
    end else begin
      ready <= 1'b1;
      if (grant_slot != 3'b000) begin
        pointer <= grant_client == 5'(N_CLIENTS - 1) ? 5'd0 : grant_client + 5'd1;
      end
      granted <= grant_slot != 3'b000;
      granted_client <= grant_client;
    end
  end

  // Credit slots, on the ungated branch
  always_ff @(posedge clk_free) begin
    if (reset) begin
      cr_valid <= '0;
      cr_client0 <= '0;
      cr_client1 <= '0;
      cr_client2 <= '0;
      cr_revoke <= 1'b0;
      cr_ready <= 1'b0;
      sent_grant <= '0;
    end else begin
      cr_valid[0] <= return_valid[0] || grant_slot[0];
      cr_valid[1] <= return_valid[1] || grant_slot[1];
      cr_valid[2] <= revoke || grant_slot[2];
      cr_client0 <= return_valid[0] ? return_client[0] : grant_client;
      cr_client1 <= return_valid[1] ? return_client[1] : grant_client;
      cr_client2 <= revoke ? revoke_client : grant_client;
      cr_revoke <= revoke;
      cr_ready <= ready;
      sent_grant <= grant_slot;
    end
  end

endmodule
