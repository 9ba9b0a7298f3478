// Proof that the history SRAM's walk order changes nothing that the bank reads

module itp_bank_arbiter_walk_proof
  import itp_pkg::*;
  import itp_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Arbiter inputs, shared by both copies
  input  logic history_read,
  input  row_t history_row,
  input  logic tagged_read,
  input  row_t tagged_set,
  input  logic queue_nonempty,
  input  update_t head,

  // Tagged index inputs other than the history word
  input  htag_t htag,
  input  priv_t priv,
  input  logic early_found,
  input  hist_t early_hist,
  input  row_t base_set,
  input  ttag_t base_tag,
  input  logic [QUEUE_DEPTH-1:0] slot_valid,
  input  row_t [QUEUE_DEPTH-1:0] slot_set,

  input  row_t probe
);

  // Both arbiters
  logic original_drain, mutant_drain;
  logic original_history_ce, mutant_history_ce;
  logic original_history_we, mutant_history_we;
  row_t original_history_addr, mutant_history_addr;
  history_word_t original_history_wdata, mutant_history_wdata;
  logic [WAYS-1:0] original_tagged_ce, mutant_tagged_ce;
  logic original_tagged_we, mutant_tagged_we;
  row_t original_tagged_addr, mutant_tagged_addr;
  tagged_word_t original_tagged_wdata, mutant_tagged_wdata;
  logic original_init_done, mutant_init_done;

  itp_bank_arbiter u_original (
    .clk(clk),
    .rst_n(rst_n),
    .history_read(history_read),
    .history_row(history_row),
    .tagged_read(tagged_read),
    .tagged_set(tagged_set),
    .queue_nonempty(queue_nonempty),
    .head(head),
    .drain(original_drain),
    .history_ce(original_history_ce),
    .history_we(original_history_we),
    .history_addr(original_history_addr),
    .history_wdata(original_history_wdata),
    .tagged_ce(original_tagged_ce),
    .tagged_we(original_tagged_we),
    .tagged_addr(original_tagged_addr),
    .tagged_wdata(original_tagged_wdata),
    .init_done(original_init_done)
  );

  itp_bank_arbiter_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .history_read(history_read),
    .history_row(history_row),
    .tagged_read(tagged_read),
    .tagged_set(tagged_set),
    .queue_nonempty(queue_nonempty),
    .head(head),
    .drain(mutant_drain),
    .history_ce(mutant_history_ce),
    .history_we(mutant_history_we),
    .history_addr(mutant_history_addr),
    .history_wdata(mutant_history_wdata),
    .tagged_ce(mutant_tagged_ce),
    .tagged_we(mutant_tagged_we),
    .tagged_addr(mutant_tagged_addr),
    .tagged_wdata(mutant_tagged_wdata),
    .init_done(mutant_init_done)
  );

  // One row of each history SRAM
  // The probed row is free but fixed, so the proof holds for every row. Each
  // SRAM starts with contents of its own.
  row_t probe_before;
  logic started = 1'b0;
  history_word_t original_word;
  history_word_t mutant_word;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    probe_before <= probe;
    if (original_history_ce && original_history_we && (original_history_addr == probe)) begin
      original_word <= original_history_wdata;
    end
    if (mutant_history_ce && mutant_history_we && (mutant_history_addr == probe)) begin
      mutant_word <= mutant_history_wdata;
    end
  end

  always_comb begin
    if (started) begin
      assume (probe == probe_before);
    end
  end

  // Environment of the bank
  // The top sends no beat until itp_ready, which follows the walk, so no
  // lookup reads the history SRAM while it is walked.
  always_comb begin
    assume (original_init_done || !history_read);
  end

  // The only reader of the history word, once for each copy
  logic [CHAIN_WIDTH-1:0] original_chain, mutant_chain;
  row_t original_set, mutant_set;
  ttag_t original_tag, mutant_tag;
  logic [QUEUE_DEPTH-1:0] original_slot_match, mutant_slot_match;

  itp_tagged_index u_original_index (
    .history_word(original_word),
    .htag(htag),
    .priv(priv),
    .early_found(early_found),
    .early_hist(early_hist),
    .base_set(base_set),
    .base_tag(base_tag),
    .slot_valid(slot_valid),
    .slot_set(slot_set),
    .chain(original_chain),
    .set(original_set),
    .tag(original_tag),
    .slot_match(original_slot_match)
  );

  itp_tagged_index u_mutant_index (
    .history_word(mutant_word),
    .htag(htag),
    .priv(priv),
    .early_found(early_found),
    .early_hist(early_hist),
    .base_set(base_set),
    .base_tag(base_tag),
    .slot_valid(slot_valid),
    .slot_set(slot_set),
    .chain(mutant_chain),
    .set(mutant_set),
    .tag(mutant_tag),
    .slot_match(mutant_slot_match)
  );

  // Checks from the first reset on
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Every pin but the history address agrees at every edge, and the address
  // agrees once the walk is over
  always_comb begin
    if (reset_seen) begin
      assert (mutant_init_done == original_init_done);
      assert (mutant_drain == original_drain);
      assert (mutant_history_ce == original_history_ce);
      assert (mutant_history_we == original_history_we);
      assert (mutant_history_wdata == original_history_wdata);
      assert (mutant_tagged_ce == original_tagged_ce);
      assert (mutant_tagged_we == original_tagged_we);
      assert (mutant_tagged_addr == original_tagged_addr);
      assert (mutant_tagged_wdata == original_tagged_wdata);
      assert (!original_init_done || mutant_history_addr == original_history_addr);
    end
  end

  // After the walk both rows are invalid, or hold the same word, so the
  // tagged index reads the same set, tag and chain from either
  always_comb begin
    if (reset_seen && original_init_done) begin
      assert (mutant_word.valid == original_word.valid);
      assert (!original_word.valid || mutant_word == original_word);
      assert (mutant_chain == original_chain);
      assert (mutant_set == original_set);
      assert (mutant_tag == original_tag);
      assert (mutant_slot_match == original_slot_match);
    end
  end

endmodule
