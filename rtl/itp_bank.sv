// Bank partition of the predictor
//
// Every input is registered at the partition edge, and the lookup then runs
// B2 to B5: history read and searches, history choice and tagged read, way
// compare into the result register, and response with the SHB write. Training
// and repair act in their B2 cycle. Repair cancels the lookups in B3 to B5
// that are younger than its ID. The top never sends a lookup in the same
// broadcast as a repair, since the repair cancels it at the port.
module itp_bank
  import itp_pkg::*;
  import itp_bank_pkg::*;
#(
  parameter int SHB_DEPTH = 11  // 8 to 24
) (
  input  logic clk,
  input  logic rst_n,

  // Scan
  input  logic scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // Lookup
  input  logic lk_valid,
  input  pc_t lk_pc,
  input  priv_t lk_priv,
  input  id_t lk_id,
  input  logic lk_hold,
  input  path_t lk_path,

  // Training
  input  logic tr_valid,
  input  logic tr_sel,
  input  id_t tr_id,
  input  pc_t tr_pc,
  input  priv_t tr_priv,
  input  target_t tr_target,

  // Repair
  input  logic rp_valid,
  input  id_t rp_id,
  input  logic rp_fix,
  input  target_t rp_target,

  input  id_t id_newest,

  // Response
  output logic rs_valid,
  output id_t rs_id,
  output logic rs_hit,
  output target_t rs_target,
  output logic [CONF_WIDTH-1:0] rs_conf,
  output logic rs_bypass,
  output logic rs_nospace,

  output logic init_done
);

  logic gated_clk;
  logic clock_enable;

  // Input register
  logic in_lk_valid;
  pc_t in_lk_pc;
  priv_t in_lk_priv;
  id_t in_lk_id;
  logic in_lk_hold;
  path_t in_lk_path;
  logic in_tr_valid;
  logic in_tr_sel;
  id_t in_tr_id;
  pc_t in_tr_pc;
  priv_t in_tr_priv;
  target_t in_tr_target;
  logic in_rp_valid;
  id_t in_rp_id;
  logic in_rp_fix;
  target_t in_rp_target;
  id_t in_id_newest;

  // Repair of the lookups in flight
  logic b3_cancel;
  logic b4_repair_other;
  logic b4_repair_keeps_next;
  logic b5_repair_other;
  logic b5_repair_keeps_next;
  logic b5_repair_keeps_after;

  // B2
  key_t lookup_key;
  logic lookup_port;
  logic shb_found;
  hist_t shb_hist;
  logic queue_found;
  hist_t queue_hist;

  // B3
  logic b3_port;
  logic b3_valid;
  logic b3_bypass;
  id_t b3_id;
  key_t b3_key;
  logic b3_hold;
  logic b3_early_found;
  hist_t b3_early_hist;
  row_t b3_base_set;
  ttag_t b3_base_tag;
  logic [CHAIN_WIDTH-1:0] b3_chain;
  row_t b3_set;
  ttag_t b3_tag;
  id_t b3_next_id;
  logic [QUEUE_DEPTH-1:0] b3_slot_match;

  // B4
  logic b4_valid;
  logic b4_bypass;
  id_t b4_id;
  id_t b4_next_id;
  id_t b4_after_id;
  key_t b4_key;
  logic b4_hold;
  row_t b4_set;
  ttag_t b4_tag;
  logic [CHAIN_WIDTH-1:0] b4_chain;
  logic [QUEUE_DEPTH-1:0] b4_slot_match;
  logic [$clog2(QUEUE_DEPTH)-1:0] b4_match_tail;
  logic b4_cancel;
  logic b4_live;
  logic way_hit;
  target_t way_target;
  conf_t way_conf;
  way_t record_way;

  // B5
  logic b5_valid;
  logic b5_bypass;
  id_t b5_id;
  logic b5_cancel;
  key_t b5_key;
  logic [CHAIN_WIDTH-1:0] b5_chain;
  record_t b5_record;
  hist_t b5_hist;
  logic shb_write;
  shb_entry_t shb_entry;
  logic shb_full;

  // Training
  logic train_found;
  logic [HIST_WIDTH-1:8] train_hist_kept;
  record_t train_record;
  logic append_valid;
  update_t append_entry;

  // Update queue
  logic queue_nonempty;
  logic queue_at_threshold;
  logic queue_drain;
  update_t queue_head;
  logic [QUEUE_DEPTH-1:0] slot_valid;
  row_t [QUEUE_DEPTH-1:0] slot_set;
  way_t [QUEUE_DEPTH-1:0] slot_way;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_tail;
  tagged_payload_t [QUEUE_DEPTH-1:0] queued;

  // SRAM ports
  logic history_ce;
  logic history_we;
  row_t history_addr;
  history_word_t history_wdata;
  history_word_t history_rdata;
  logic [WAYS-1:0] tagged_ce;
  logic tagged_we;
  row_t tagged_addr;
  tagged_word_t tagged_wdata;
  tagged_word_t [WAYS-1:0] tagged_rdata;

  // Clock gate
  // Only the input stage runs on the free clock. The gate opens for any state
  // that can change, and during reset and the walk. rst_n comes from the port
  // with the spine's input budget, while the gate's clock is the earliest in
  // the bank, so rst_n joins the other terms in the last gate before the
  // enable: the kept net stops synthesis from folding it into their chain
  // (run R7 missed the gate's setup by 160 ps with rst_n three gates deep).
  (* keep *) logic bank_activity;
  assign bank_activity = !init_done || in_lk_valid || in_tr_valid || in_rp_valid
                         || b3_port || b3_valid || b4_valid || b5_valid || queue_nonempty;
  assign clock_enable = !rst_n || bank_activity;

  itp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lk_valid <= 1'b0;
      in_tr_valid <= 1'b0;
      in_rp_valid <= 1'b0;
    end else begin
      in_lk_valid <= lk_valid;
      in_tr_valid <= tr_valid;
      in_rp_valid <= rp_valid;
    end
  end

  // Repair of the lookups in flight
  // The repair beat on the ports is compared with the lookups that meet it in
  // B3, B4 and B5 in the next cycle, which keeps the compare off the response
  // path. A live lookup in B3, B4 or B5 was accepted at most zero, one or two
  // IDs before the newest, so the repair keeps it exactly when the repair
  // names its own ID or a successor accepted since. The B4 and B5 tests are
  // kept as registered terms so that each side needs only a few gates. They
  // act only beside a valid bit of their stage, so they need no reset.
  always_ff @(posedge clk) begin
    b3_cancel <= rp_valid && (rp_id != in_lk_id);
    b4_repair_other <= rp_valid && (rp_id != b3_id);
    b4_repair_keeps_next <= (rp_id == b3_next_id) && (id_newest != b3_id);
    b5_repair_other <= rp_valid && (rp_id != b4_id);
    b5_repair_keeps_next <= (rp_id == b4_next_id) && (id_newest != b4_id);
    b5_repair_keeps_after <= (rp_id == b4_after_id) && (id_newest != b4_id) && (id_newest != b4_next_id);
  end

  always_ff @(posedge clk) begin
    in_lk_pc <= lk_pc;
    in_lk_priv <= lk_priv;
    in_lk_id <= lk_id;
    in_lk_hold <= lk_hold;
    in_lk_path <= lk_path;
    in_tr_sel <= tr_sel;
    in_tr_id <= tr_id;
    in_tr_pc <= tr_pc;
    in_tr_priv <= tr_priv;
    in_tr_target <= tr_target;
    in_rp_id <= rp_id;
    in_rp_fix <= rp_fix;
    in_rp_target <= rp_target;
    in_id_newest <= id_newest;
  end

  // B2 key and bypass
  assign lookup_key = key_of(in_lk_pc, in_lk_priv);
  assign lookup_port = in_lk_valid && !queue_at_threshold;

  // B2 to B3
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      b3_port <= 1'b0;
      b3_valid <= 1'b0;
    end else begin
      b3_port <= lookup_port;
      b3_valid <= in_lk_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    b3_bypass <= queue_at_threshold;
    b3_id <= in_lk_id;
    b3_key <= lookup_key;
    b3_hold <= in_lk_hold;
    b3_early_found <= shb_found || queue_found;
    b3_early_hist <= shb_found ? shb_hist : queue_hist;
    b3_base_set <= set_of(in_lk_pc, '0, in_lk_path);
    b3_base_tag <= ttag_of(in_lk_pc, '0, in_lk_path);
  end

  // B3 history choice and tagged index
  itp_tagged_index u_tagged_index (
    .history_word(history_rdata),
    .htag(b3_key.htag),
    .priv(b3_key.priv),
    .early_found(b3_early_found),
    .early_hist(b3_early_hist),
    .base_set(b3_base_set),
    .base_tag(b3_base_tag),
    .slot_valid(slot_valid),
    .slot_set(slot_set),
    .chain(b3_chain),
    .set(b3_set),
    .tag(b3_tag),
    .slot_match(b3_slot_match)
  );

  assign b3_next_id = b3_id + 1'b1;
  assign b4_after_id = b4_next_id + 1'b1;

  // B3 to B4
  // The chained history follows any entry of the same key written while the
  // lookup is in B3 or B4, so B5 needs no second SHB search.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid && !b3_cancel;
    end
  end

  always_ff @(posedge gated_clk) begin
    b4_bypass <= b3_bypass;
    b4_id <= b3_id;
    b4_next_id <= b3_next_id;
    b4_key <= b3_key;
    b4_hold <= b3_hold;
    b4_set <= b3_set;
    b4_tag <= b3_tag;
    b4_chain <= (shb_write && (b5_key == b3_key)) ? b5_hist[CHAIN_WIDTH-1:0] : b3_chain;
    b4_slot_match <= b3_slot_match;
    b4_match_tail <= queue_tail;
  end

  // B4 way compare and select
  itp_tagged_lookup u_tagged_lookup (
    .way_words(tagged_rdata),
    .slot_match(b4_slot_match),
    .match_tail(b4_match_tail),
    .slot_way(slot_way),
    .queued(queued),
    .priv(b4_key.priv),
    .tag(b4_tag),
    .hit_enable(!b4_hold && !b4_bypass),
    .hit(way_hit),
    .target(way_target),
    .conf(way_conf),
    .way(record_way)
  );

  assign b4_cancel = b4_repair_other && !b4_repair_keeps_next;
  assign b4_live = b4_valid && !b4_cancel;

  // Result register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      b5_valid <= 1'b0;
    end else begin
      b5_valid <= b4_live;
    end
  end

  always_ff @(posedge gated_clk) begin
    b5_bypass <= b4_bypass;
    b5_id <= b4_id;
    b5_key <= b4_key;
    b5_chain <= (shb_write && (b5_key == b4_key)) ? b5_hist[CHAIN_WIDTH-1:0] : b4_chain;
    b5_record.set <= b4_set;
    b5_record.tag <= b4_tag;
    b5_record.way <= record_way;
    b5_record.hit <= way_hit;
    b5_record.conf <= way_conf;
    b5_record.target <= way_target;
  end

  // B5 response and SHB entry
  assign b5_cancel = b5_repair_other && !b5_repair_keeps_next && !b5_repair_keeps_after;
  assign b5_hist = {b5_chain, fold8(b5_record.target)};
  assign shb_write = rs_valid && !b5_bypass && !shb_full;

  assign shb_entry.id = b5_id;
  assign shb_entry.key = b5_key;
  assign shb_entry.hist = b5_hist;
  assign shb_entry.record = b5_record;

  // Every field follows rs_valid, which has a reset, because the result
  // register's data has none and the merge is an OR of all banks.
  assign rs_valid = b5_valid && !b5_cancel;
  assign rs_id = rs_valid ? b5_id : '0;
  assign rs_hit = rs_valid && b5_record.hit;
  assign rs_target = rs_valid ? b5_record.target : '0;
  assign rs_conf = rs_valid ? b5_record.conf : '0;
  assign rs_bypass = rs_valid && b5_bypass;
  assign rs_nospace = rs_valid && !b5_bypass && shb_full;

  // Speculative history buffer
  itp_shb #(
    .DEPTH(SHB_DEPTH)
  ) u_shb (
    .clk(gated_clk),
    .rst_n(rst_n),
    .id_newest(in_id_newest),
    .search_key(lookup_key),
    .search_found(shb_found),
    .search_hist(shb_hist),
    .write_valid(shb_write),
    .write_entry(shb_entry),
    .full(shb_full),
    .train_valid(in_tr_valid),
    .train_id(in_tr_id),
    .train_found(train_found),
    .train_hist_kept(train_hist_kept),
    .train_record(train_record),
    .repair_valid(in_rp_valid),
    .repair_id(in_rp_id),
    .repair_fix(in_rp_fix),
    .repair_target(in_rp_target)
  );

  // Trainer and update queue
  itp_trainer u_trainer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .train_valid(in_tr_valid && in_tr_sel),
    .train_pc(in_tr_pc),
    .train_priv(in_tr_priv),
    .train_target(in_tr_target),
    .entry_found(train_found),
    .entry_hist_kept(train_hist_kept),
    .entry_record(train_record),
    .append_valid(append_valid),
    .append_entry(append_entry)
  );

  itp_update_queue u_update_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .append_valid(append_valid),
    .append_entry(append_entry),
    .drain(queue_drain),
    .nonempty(queue_nonempty),
    .at_threshold(queue_at_threshold),
    .head(queue_head),
    .search_key(lookup_key),
    .history_found(queue_found),
    .history_hist(queue_hist),
    .slot_valid(slot_valid),
    .slot_set(slot_set),
    .slot_way(slot_way),
    .tail_pointer(queue_tail),
    .queued(queued)
  );

  // SRAM ports and initialization walk
  itp_bank_arbiter u_arbiter (
    .clk(gated_clk),
    .rst_n(rst_n),
    .history_read(lookup_port),
    .history_row(lookup_key.row),
    .tagged_read(b3_port),
    .tagged_set(b3_set),
    .queue_nonempty(queue_nonempty),
    .head(queue_head),
    .drain(queue_drain),
    .history_ce(history_ce),
    .history_we(history_we),
    .history_addr(history_addr),
    .history_wdata(history_wdata),
    .tagged_ce(tagged_ce),
    .tagged_we(tagged_we),
    .tagged_addr(tagged_addr),
    .tagged_wdata(tagged_wdata),
    .init_done(init_done)
  );

  // SRAMs
  itp_sram_128x64 u_history_sram (
    .clk(gated_clk),
    .ce(history_ce),
    .we(history_we),
    .addr(history_addr),
    .wdata(history_wdata),
    .rdata(history_rdata)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    itp_sram_128x64 u_way_sram (
      .clk(gated_clk),
      .ce(tagged_ce[w]),
      .we(tagged_we),
      .addr(tagged_addr),
      .wdata(tagged_wdata),
      .rdata(tagged_rdata[w])
    );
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

  // The top holds every beat until itp_ready, which follows the walk
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (init_done || !(in_lk_valid || in_tr_valid || in_rp_valid));
    end
  end

  // Repair meets live lookups no further behind the newest ID than stated above
  always_ff @(posedge gated_clk) begin
    if (rst_n && reset_seen && in_rp_valid) begin
      assert (!b3_valid || (in_id_newest == b3_id));
      assert (!b4_valid || (id_t'(in_id_newest - b4_id) <= id_t'(1)));
      assert (!b5_valid || (id_t'(in_id_newest - b5_id) <= id_t'(2)));
    end
  end

endmodule
