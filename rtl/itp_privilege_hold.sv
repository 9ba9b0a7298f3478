// Privilege hold with a checkpoint per lookup ID
// We keep the level in force, the level before the raise that started the
// hold, the hold flag and the count of held lookups. A privilege beat and then
// a live lookup's own level can change the level, and a raise holds the next
// eight live lookups unless a return to the earlier level lifts it first. A
// repair restores the checkpoint of its ID and, when that checkpoint is older
// than the last change of level, applies that change to it again.
module itp_privilege_hold
  import itp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       repair_valid,
  input  id_t        repair_id,
  input  logic       level_valid,
  input  priv_t      level,
  input  logic       lookup_live,
  input  priv_t      lookup_priv,
  input  id_t        lookup_id,
  output logic       lookup_held,
  output logic       raise,
  output priv_t      level_in_force,
  output priv_t      prior_level,
  output logic       hold,
  output logic [3:0] held_count
);

  localparam int ENTRIES = 2 ** ID_WIDTH;
  localparam id_t RESET_ID = '1;

  typedef struct packed {
    priv_t      level;
    priv_t      prior;
    logic       hold;
    logic [3:0] count;
  } hold_state_t;

  function automatic hold_state_t change_level(hold_state_t state, priv_t new_level);
    hold_state_t result;
    result = state;
    if (new_level > state.level) begin
      if (!state.hold) begin
        result.prior = state.level;
      end
      result.hold = 1'b1;
      result.count = '0;
      result.level = new_level;
    end else if (new_level < state.level) begin
      result.level = new_level;
      if (new_level <= state.prior) begin
        result.hold = 1'b0;
      end
    end
    return result;
  endfunction

  hold_state_t state_q;
  hold_state_t [ENTRIES-1:0] checkpoint_q;
  logic [ENTRIES-1:0] current_q;
  logic [ENTRIES-1:0] written;
  logic write_enable;

  hold_state_t checkpoint;
  hold_state_t replayed;
  hold_state_t restored;
  hold_state_t repair_after_beat;
  hold_state_t after_beat;
  hold_state_t after_lookup;
  hold_state_t after_count;
  hold_state_t state_next;
  logic [3:0] count_plus_one;
  logic beat_changes;
  logic lookup_changes;
  logic change;

  // Beat, then lookup, without a repair
  assign after_beat = level_valid ? change_level(state_q, level) : state_q;
  assign after_lookup = lookup_live ? change_level(after_beat, lookup_priv) : after_beat;
  assign lookup_held = after_lookup.hold;
  assign count_plus_one = after_lookup.count + 1'b1;

  // Count of held lookups
  always_comb begin
    after_count = after_lookup;
    if (lookup_live && after_lookup.hold) begin
      after_count.count = count_plus_one;
      after_count.hold = count_plus_one < 4'(HOLD_LOOKUPS);
    end
  end

  // Restore, then beat, with a repair
  // The level in force is always the level of the last change, because a
  // current checkpoint was written at that level and a replay sets it. So we
  // keep the level of the state and no copy of the last change's level, and
  // the beat's compare does not wait for the checkpoint read.
  assign checkpoint = checkpoint_q[repair_id];
  assign replayed = change_level(checkpoint, state_q.level);

  always_comb begin
    restored = current_q[repair_id] ? checkpoint : replayed;
    restored.level = state_q.level;
  end

  assign repair_after_beat = level_valid ? change_level(restored, level) : restored;

  // Changes of level and raises
  // A repair cancels the lookup of its edge, and a replay is no change.
  assign beat_changes = level_valid && level != state_q.level;
  assign lookup_changes = lookup_live && lookup_priv != after_beat.level;
  assign change = beat_changes | lookup_changes;
  assign raise = (level_valid && level > state_q.level) || (lookup_live && lookup_priv > after_beat.level);

  // State
  assign state_next = repair_valid ? repair_after_beat : after_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
    end else begin
      state_q <= state_next;
    end
  end

  // Checkpoints
  // Writes are off in reset, so that a lookup taken at the edge of a
  // one-cycle reset can't leave its mark set.
  assign write_enable = lookup_live & rst_n;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_written
    assign written[i] = write_enable && lookup_id == id_t'(i);
  end

  for (genvar i = 0; i < ENTRIES - 1; i++) begin : g_checkpoint
    always_ff @(posedge clk) begin
      if (written[i]) begin
        checkpoint_q[i] <= after_count;
      end
    end
  end

  // After a reset only the checkpoint of ID 63 can be named before it is
  // written again, because newest and retired restart at 63. So only its
  // entry resets, and a replay on it starts from the reset state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checkpoint_q[RESET_ID] <= '0;
    end else if (written[RESET_ID]) begin
      checkpoint_q[RESET_ID] <= after_count;
    end
  end

  // A change marks every checkpoint as older than it, except the one that
  // the changing lookup writes at the same edge. Reset clears the marks
  // through the same gate.
  always_ff @(posedge clk) begin
    current_q <= written | (current_q & {ENTRIES{rst_n & ~change}});
  end

  // Checks once the reset has acted
  // Simulation may start every register in any state, the unreset reset chain
  // ahead of this module included (up to three flops into a bank), so a low
  // on rst_n counts only once it has held for four edges.
  logic [1:0] reset_low_edges = '0;
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_edges <= '0;
    end else if (reset_low_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end else begin
      reset_low_edges <= reset_low_edges + 2'd1;
    end
  end

  // A hold ends at its eighth lookup
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (state_q.count <= 4'(HOLD_LOOKUPS));
      assert (!state_q.hold || state_q.count < 4'(HOLD_LOOKUPS));
    end
  end

  // A current checkpoint holds the level in force
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && repair_valid && current_q[repair_id]) begin
      assert (checkpoint.level == state_q.level);
    end
  end

  // Status
  // The beats of an edge act on the state at that edge, but we register them
  // first and update the state one edge later. STATUS therefore shows the
  // next state, which includes the beats now in the port registers.
  assign level_in_force = state_next.level;
  assign prior_level = state_next.prior;
  assign hold = state_next.hold;
  assign held_count = state_next.count;

endmodule
