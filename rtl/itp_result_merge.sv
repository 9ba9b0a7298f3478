// Result merge and response register
// Only the bank that answers drives its rs_* outputs, and the others hold
// them at zero, so the merge is a plain OR along the spine. The response
// register sits at the west end and drives fe_rsp_* directly.
module itp_result_merge
  import itp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   bank_rst_n,
  input  logic [BANKS-1:0]                       rs_valid,
  input  logic [BANKS-1:0][ID_WIDTH-1:0]         rs_id,
  input  logic [BANKS-1:0]                       rs_hit,
  input  target_t [BANKS-1:0]                    rs_target,
  input  logic [BANKS-1:0][CONF_WIDTH-1:0]       rs_conf,
  input  logic [BANKS-1:0]                       rs_bypass,
  input  logic [BANKS-1:0]                       rs_nospace,
  output logic                                   fe_rsp_valid,
  output id_t                                    fe_rsp_id,
  output logic                                   fe_rsp_hit,
  output target_t                                fe_rsp_target,
  output logic [CONF_WIDTH-1:0]                  fe_rsp_conf,
  output logic                                   hit_seen,
  output logic                                   bypass_seen,
  output logic                                   nospace_seen
);

  logic banks_live;
  logic valid_merged;
  logic hit_merged;
  id_t id_merged;
  target_t target_merged;
  logic [CONF_WIDTH-1:0] conf_merged;

  // OR of the banks
  always_comb begin
    id_merged = '0;
    target_merged = '0;
    conf_merged = '0;
    for (int b = 0; b < BANKS; b++) begin
      id_merged = id_merged | rs_id[b];
      target_merged = target_merged | rs_target[b];
      conf_merged = conf_merged | rs_conf[b];
    end
  end

  // The banks leave reset one edge after us, so after a one-cycle reset they
  // still show a result from before it at our first edge out of reset. We
  // take no result until they have seen the reset too.
  assign banks_live = rst_n & bank_rst_n;

  assign valid_merged = |rs_valid;
  assign hit_merged = |rs_hit;

  // Response register
  // The counters take their events from here, one edge after the response
  // is loaded, because the merge across the spine leaves no time for a
  // 32-bit increment in the same cycle.
  always_ff @(posedge clk) begin
    if (!banks_live) begin
      fe_rsp_valid <= 1'b0;
      fe_rsp_id <= '0;
      fe_rsp_hit <= 1'b0;
      fe_rsp_target <= '0;
      fe_rsp_conf <= '0;
      bypass_seen <= 1'b0;
      nospace_seen <= 1'b0;
    end else begin
      fe_rsp_valid <= valid_merged;
      fe_rsp_id <= id_merged;
      fe_rsp_hit <= hit_merged;
      fe_rsp_target <= target_merged;
      fe_rsp_conf <= conf_merged;
      bypass_seen <= |rs_bypass;
      nospace_seen <= |rs_nospace;
    end
  end

  assign hit_seen = fe_rsp_hit;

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

  // One bank answers per cycle
  always_ff @(posedge clk) begin
    if (banks_live && reset_seen) begin
      assert ((rs_valid & (rs_valid - 1'b1)) == '0);
    end
  end

endmodule
