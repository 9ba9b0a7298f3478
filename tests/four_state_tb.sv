// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic itp_ready;
  logic fe_req_valid = 1'b0;
  logic fe_req_ready;
  logic [46:0] fe_req_pc = '0;
  logic [1:0] fe_req_priv = '0;
  logic [5:0] fe_req_id = '0;
  logic fe_rsp_valid;
  logic [5:0] fe_rsp_id;
  logic fe_rsp_hit;
  logic [46:1] fe_rsp_target;
  logic [1:0] fe_rsp_conf;
  logic tr_valid = 1'b0;
  logic [5:0] tr_id = '0;
  logic [46:0] tr_pc = '0;
  logic [1:0] tr_priv = '0;
  logic [46:1] tr_target = '0;
  logic rp_valid = 1'b0;
  logic [5:0] rp_id = '0;
  logic rp_fix = 1'b0;
  logic [46:1] rp_target = '0;
  logic pv_valid = 1'b0;
  logic [1:0] pv_level = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [51:0] scan_in = '0;
  logic [51:0] scan_out;

  musette_itp dut (.*);

  // Clocks: axi_clk rises with every second rise of clk
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Outputs that steer the core and the AXI master
  function automatic logic [15:0] control_outputs();
    return {itp_ready, fe_req_ready, fe_rsp_valid, fe_rsp_hit, fe_rsp_conf, s_axi_awready,
            s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out[3:0], 1'b0};
  endfunction

  int cycle = 0;
  int unknown = 0;
  int ready_cycle = -1;

  initial begin
    repeat (RESET_CYCLES) @(posedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // The synchronizers take two edges, and the reset acts at the third
    repeat (3) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      cycle++;
      if ($isunknown(control_outputs()) || $isunknown(fe_rsp_id) || $isunknown(fe_rsp_target)) begin
        if (unknown == 0) begin
          $display("FOUR-STATE FAIL cycle %0d: itp_ready %b fe_req_ready %b fe_rsp_valid %b fe_rsp_hit %b axi readies %b%b%b valids %b%b",
                   cycle, itp_ready, fe_req_ready, fe_rsp_valid, fe_rsp_hit, s_axi_awready, s_axi_wready,
                   s_axi_arready, s_axi_bvalid, s_axi_rvalid);
        end
        unknown++;
      end
      if (itp_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end

      // A lookup in every bank once the predictor is ready
      if (ready_cycle > 0 && cycle < ready_cycle + 8) begin
        fe_req_valid = 1'b1;
        fe_req_pc = 47'(2 * (cycle - ready_cycle));
        fe_req_id = 6'(cycle - ready_cycle);
      end else begin
        fe_req_valid = 1'b0;
      end
    end

    if (ready_cycle < 0) begin
      $display("FOUR-STATE FAIL itp_ready never rose");
    end else if (unknown != 0) begin
      $display("FOUR-STATE FAIL %0d cycles with an unknown control output", unknown);
    end else begin
      $display("FOUR-STATE PASS %0d cycles after reset, itp_ready at cycle %0d", CHECK_CYCLES, ready_cycle);
    end
    $finish;
  end

endmodule
