// Speculative history buffer
//
// The entries form a circular FIFO in program order: a lookup in B5 writes at
// the write pointer, training retires from the oldest end and a repair drops
// from the newest end, which pulls the write pointer back to the oldest
// dropped slot. The lookup search in B2 also sees the entry being written in
// the same cycle, and the training search finds the entry of one ID.
module itp_shb
  import itp_pkg::*;
  import itp_bank_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int POINTER_WIDTH = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  id_t id_newest,

  // Lookup search
  input  key_t search_key,
  output logic search_found,
  output hist_t search_hist,

  // Entry write
  input  logic write_valid,
  input  shb_entry_t write_entry,
  output logic full,

  // Training
  input  logic train_valid,
  input  id_t train_id,
  output logic train_found,
  output logic [HIST_WIDTH-1:8] train_hist_kept,
  output record_t train_record,

  // Repair
  input  logic repair_valid,
  input  id_t repair_id,
  input  logic repair_fix,
  input  target_t repair_target
);

  logic [DEPTH-1:0] valid;
  logic [POINTER_WIDTH-1:0] write_pointer;

  logic [DEPTH-1:0] key_match;
  logic [DEPTH-1:0] newest_match;
  logic stored_found;
  hist_t stored_hist;
  logic write_match;

  hist_t matched_hist [DEPTH];
  logic [DEPTH-1:0] id_match;
  shb_entry_t matched_entry [DEPTH];
  shb_entry_t train_entry;

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] retire;
  logic [DEPTH-1:0] drop;
  logic [DEPTH-1:0] first_drop;
  logic [DEPTH-1:0] fix;
  logic [POINTER_WIDTH-1:0] drop_pointer;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [DEPTH-1:0] next_valid;

  // Entries and their compares
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    shb_entry_t entry;

    always_ff @(posedge clk) begin
      if (write_slot[i]) begin
        entry <= write_entry;
      end else if (fix[i]) begin
        entry.hist[7:0] <= fold8(repair_target);
      end
    end

    assign key_match[i] = valid[i] && (entry.key == search_key);
    assign id_match[i] = valid[i] && (entry.id == train_id);
    assign matched_hist[i] = newest_match[i] ? entry.hist : '0;
    assign matched_entry[i] = id_match[i] ? entry : '0;
    assign retire[i] = train_valid && valid[i] && !is_younger(entry.id, train_id, id_newest);
    assign drop[i] = repair_valid && valid[i] && is_younger(entry.id, repair_id, id_newest);
    assign fix[i] = repair_valid && repair_fix && valid[i] && (entry.id == repair_id);
  end

  itp_newest_select #(
    .ENTRIES(DEPTH)
  ) u_search_select (
    .match(key_match),
    .write_pointer(write_pointer),
    .newest(newest_match)
  );

  assign stored_found = |key_match;

  always_comb begin
    stored_hist = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_hist |= matched_hist[i];
    end
  end

  // The entry written in this cycle is the newest of all
  assign write_match = write_valid && (write_entry.key == search_key);
  assign search_found = write_match || stored_found;
  assign search_hist = write_match ? write_entry.hist : stored_hist;

  // Training search
  always_comb begin
    train_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      train_entry |= matched_entry[i];
    end
  end

  assign train_found = |id_match;
  assign train_hist_kept = train_entry.hist[HIST_WIDTH-1:8];
  assign train_record = train_entry.record;

  // Write slot and oldest dropped slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign write_slot[i] = write_valid && (write_pointer == POINTER_WIDTH'(i));
    assign first_drop[i] = drop[i] && !drop[(i + DEPTH - 1) % DEPTH];
  end

  always_comb begin
    drop_pointer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drop_pointer |= first_drop[i] ? POINTER_WIDTH'(i) : '0;
    end
  end

  always_comb begin
    if (write_valid) begin
      next_pointer = (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end else if (|first_drop) begin
      next_pointer = drop_pointer;
    end else begin
      next_pointer = write_pointer;
    end
  end

  // State
  // The full flag is kept as a register because it reaches a bank output.
  assign next_valid = (valid & ~retire & ~drop) | write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= '0;
      full <= 1'b0;
    end else begin
      valid <= next_valid;
      write_pointer <= next_pointer;
      full <= &next_valid;
    end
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

  // A write survives a repair only when no stored entry is younger than it
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_valid && full));
      assert (!(write_valid && (|drop)));
      assert (full == (&valid));
    end
  end

endmodule
