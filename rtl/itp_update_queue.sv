// Update queue with forwarding to lookups
//
// Trainings append at the tail and the arbiter drains the head into the SRAMs
// in cycles that no live lookup needs. Entries never move, so a slot chosen
// for forwarding in B3 still holds the same write in B4. The history search
// resolves the tag and level of the newest write to the row, checking every
// slot's tag beside its row, and the slots are open to the tagged forwarding
// of B3 and B4, with the tail marking the newest.
module itp_update_queue
  import itp_pkg::*;
  import itp_bank_pkg::*;
#(
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  // Append and drain
  input  logic append_valid,
  input  update_t append_entry,
  input  logic drain,
  output logic nonempty,
  output logic at_threshold,
  output update_t head,

  // History search
  input  key_t search_key,
  output logic history_found,
  output hist_t history_hist,

  // Slots for tagged forwarding
  output logic [QUEUE_DEPTH-1:0] slot_valid,
  output row_t [QUEUE_DEPTH-1:0] slot_set,
  output way_t [QUEUE_DEPTH-1:0] slot_way,
  output logic [POINTER_WIDTH-1:0] tail_pointer,
  output tagged_payload_t [QUEUE_DEPTH-1:0] queued
);

  update_t entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid;
  logic [POINTER_WIDTH-1:0] head_pointer;
  logic [POINTER_WIDTH-1:0] count;

  logic [QUEUE_DEPTH-1:0] row_match;
  logic [QUEUE_DEPTH-1:0] tag_match;
  logic [QUEUE_DEPTH-1:0] newest_row;
  hist_t matched_hist [QUEUE_DEPTH];

  assign count = tail_pointer - head_pointer;
  assign nonempty = (count != '0);
  assign at_threshold = (count >= POINTER_WIDTH'(QUEUE_THRESHOLD));
  assign head = entries[head_pointer];

  // Entries and their compares
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    update_t entry;

    always_ff @(posedge clk) begin
      if (append_valid && (tail_pointer == POINTER_WIDTH'(i))) begin
        entry <= append_entry;
      end
    end

    assign entries[i] = entry;
    assign row_match[i] = valid[i] && (entry.row == search_key.row);
    assign tag_match[i] = (entry.htag == search_key.htag) && (entry.priv == search_key.priv);
    assign matched_hist[i] = (newest_row[i] && tag_match[i]) ? entry.hist : '0;
    assign slot_set[i] = entry.set;
    assign slot_way[i] = entry.way;
    assign queued[i].priv = entry.priv;
    assign queued[i].target = entry.target;
    assign queued[i].conf = entry.conf;
    assign queued[i].tag = entry.tag;
  end

  // History search
  itp_newest_select #(
    .ENTRIES(QUEUE_DEPTH)
  ) u_row_select (
    .match(row_match),
    .write_pointer(tail_pointer),
    .newest(newest_row)
  );

  assign history_found = |row_match;

  // A newest write of another branch to the row gives zero
  always_comb begin
    history_hist = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      history_hist |= matched_hist[i];
    end
  end

  assign slot_valid = valid;

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (append_valid && (tail_pointer == POINTER_WIDTH'(i))) begin
          valid[i] <= 1'b1;
        end else if (drain && (head_pointer == POINTER_WIDTH'(i))) begin
          valid[i] <= 1'b0;
        end
      end
      if (append_valid) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (drain) begin
        head_pointer <= head_pointer + 1'b1;
      end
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

  // Lookups take the ports back below the threshold, so the queue peaks at one past it
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (count <= POINTER_WIDTH'(QUEUE_THRESHOLD + 1));
      assert (!(drain && !nonempty));
    end
  end

endmodule
