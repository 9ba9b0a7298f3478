// SRAM ports of the bank and the initialization walk
//
// After reset the walk writes every history row and tagged set invalid, one
// row per cycle. After it, a lookup in B2 reads the history SRAM, a lookup in
// B3 reads the tagged SRAMs, and the queue head writes all of its SRAMs in a
// cycle that neither lookup holds.
module itp_bank_arbiter
  import itp_pkg::*;
  import itp_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Lookups holding their cycles
  input  logic history_read,
  input  row_t history_row,
  input  logic tagged_read,
  input  row_t tagged_set,

  // Queue head
  input  logic queue_nonempty,
  input  update_t head,
  output logic drain,

  // History SRAM
  output logic history_ce,
  output logic history_we,
  output row_t history_addr,
  output history_word_t history_wdata,

  // Tagged SRAMs
  output logic [WAYS-1:0] tagged_ce,
  output logic tagged_we,
  output row_t tagged_addr,
  output tagged_word_t tagged_wdata,

  output logic init_done
);

  row_t walk_row;
  logic walking;

  // The bank's rst_n is the top's synchronized reset delayed by one register,
  // so it is first high in cycle k+2. Reset holds the walk at row 0, so row 0
  // is written in cycle k+2 and row 127 in cycle k+129. init_done is then first
  // high in cycle k+130, and the top registers itp_ready high at edge k+131.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row <= '0;
      init_done <= 1'b0;
    end else if (walking) begin
      walk_row <= walk_row + 1'b1;
      init_done <= (walk_row == '1);
    end
  end

  assign walking = !init_done;
  assign drain = queue_nonempty && !history_read && !tagged_read;

  // History SRAM
  assign history_ce = walking || drain || history_read;
  assign history_we = walking || drain;
  assign history_addr = history_read ? history_row : (walking ? walk_row : head.row);
  assign history_wdata.valid = init_done;
  assign history_wdata.priv = head.priv;
  assign history_wdata.hist = head.hist;
  assign history_wdata.htag = head.htag;

  // Tagged SRAMs share address and data, and a head write enables one way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign tagged_ce[w] = walking || tagged_read || (drain && (head.way == way_t'(w)));
  end

  assign tagged_we = walking || drain;
  assign tagged_addr = tagged_read ? tagged_set : (walking ? walk_row : head.set);
  assign tagged_wdata.valid = init_done;
  assign tagged_wdata.payload.priv = head.priv;
  assign tagged_wdata.payload.target = head.target;
  assign tagged_wdata.payload.conf = head.conf;
  assign tagged_wdata.payload.tag = head.tag;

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

  // The top sends no beat until itp_ready, which follows the walk
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(walking && (history_read || tagged_read || queue_nonempty)));
    end
  end

endmodule
