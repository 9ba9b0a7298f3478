`timescale 1ns / 1ps

// Self-checking testbench of musette_itp, replaying vectors from the reference model

module musette_itp_tb;

  // Vector layout, as written by tests/gen_vectors.py
  localparam int HEADER = 2;
  localparam int FIELDS = 43;
  localparam int MAX_CYCLES = 16384;
  localparam int INPUT_FIELDS = 26;
  localparam int MASK_FIELD = 41;
  localparam int MARKER_FIELD = 42;
  localparam int SCAN_CHAINS = 52;

  // Bank clocks
  localparam int BANKS = 8;
  localparam int BANK_SRAMS = 5;
  localparam int IDLE_EDGES = 10;
  localparam int WALK_EDGES = 130;
  localparam int IDS = 64;
  localparam int SCAN_EDGES = 16;
  localparam int TAIL_EDGES = 200;

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Core ports
  logic itp_ready;
  logic fe_req_valid;
  logic fe_req_ready;
  logic [46:0] fe_req_pc;
  logic [1:0] fe_req_priv;
  logic [5:0] fe_req_id;
  logic fe_rsp_valid;
  logic [5:0] fe_rsp_id;
  logic fe_rsp_hit;
  logic [46:1] fe_rsp_target;
  logic [1:0] fe_rsp_conf;
  logic tr_valid;
  logic [5:0] tr_id;
  logic [46:0] tr_pc;
  logic [1:0] tr_priv;
  logic [46:1] tr_target;
  logic rp_valid;
  logic [5:0] rp_id;
  logic rp_fix;
  logic [46:1] rp_target;
  logic pv_valid;
  logic [1:0] pv_level;

  // AXI4-Lite ports
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Scan, raised only after the vectors
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  musette_itp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .itp_ready(itp_ready),
    .fe_req_valid(fe_req_valid),
    .fe_req_ready(fe_req_ready),
    .fe_req_pc(fe_req_pc),
    .fe_req_priv(fe_req_priv),
    .fe_req_id(fe_req_id),
    .fe_rsp_valid(fe_rsp_valid),
    .fe_rsp_id(fe_rsp_id),
    .fe_rsp_hit(fe_rsp_hit),
    .fe_rsp_target(fe_rsp_target),
    .fe_rsp_conf(fe_rsp_conf),
    .tr_valid(tr_valid),
    .tr_id(tr_id),
    .tr_pc(tr_pc),
    .tr_priv(tr_priv),
    .tr_target(tr_target),
    .rp_valid(rp_valid),
    .rp_id(rp_id),
    .rp_fix(rp_fix),
    .rp_target(rp_target),
    .pv_valid(pv_valid),
    .pv_level(pv_level),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [63:0] vectors [0:HEADER + MAX_CYCLES * FIELDS - 1];
  real period_ns;
  string test;
  int cycles;
  bit loaded;

  // Workload window, from the DUT's own read data
  int address_cycle [1:6];
  logic [31:0] read_value [1:6];
  bit [6:1] address_seen;
  bit [6:1] data_seen;
  realtime window_start;
  realtime window_end;

  // Beats seen by the banks, by the edge that took them
  int lookup_bank [0:MAX_CYCLES + TAIL_EDGES];
  int lookup_id [0:MAX_CYCLES + TAIL_EDGES];
  bit training_beat [0:MAX_CYCLES + TAIL_EDGES];
  int training_bank [0:MAX_CYCLES + TAIL_EDGES];
  bit repair_beat [0:MAX_CYCLES + TAIL_EDGES];
  int repair_id [0:MAX_CYCLES + TAIL_EDGES];
  int repair_newest [0:MAX_CYCLES + TAIL_EDGES];
  bit scan_high [0:MAX_CYCLES + TAIL_EDGES];
  int last_beat;
  int newest_id;
  int last_bank_beat [BANKS];
  int queue_start [BANKS];
  bit reset_low;
  int first_reset;
  int walk_start;
  int walk_end;
  longint unsigned bank_edges_seen [BANKS];

  function automatic logic [63:0] field(input int line, input int index);
    return vectors[HEADER + line * FIELDS + index];
  endfunction

  // A failure stops with $fatal, because $finish lets the calling process run on
  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1);
  endtask

  task automatic drive(input int line);
    rst_n = field(line, 0) != 0;
    axi_rst_n = field(line, 1) != 0;
    fe_req_valid = field(line, 2) != 0;
    fe_req_pc = field(line, 3)[46:0];
    fe_req_priv = field(line, 4)[1:0];
    fe_req_id = field(line, 5)[5:0];
    tr_valid = field(line, 6) != 0;
    tr_id = field(line, 7)[5:0];
    tr_pc = field(line, 8)[46:0];
    tr_priv = field(line, 9)[1:0];
    tr_target = field(line, 10)[45:0];
    rp_valid = field(line, 11) != 0;
    rp_id = field(line, 12)[5:0];
    rp_fix = field(line, 13) != 0;
    rp_target = field(line, 14)[45:0];
    pv_valid = field(line, 15) != 0;
    pv_level = field(line, 16)[1:0];
    s_axi_awvalid = field(line, 17) != 0;
    s_axi_awaddr = field(line, 18)[11:0];
    s_axi_wvalid = field(line, 19) != 0;
    s_axi_wdata = field(line, 20)[31:0];
    s_axi_wstrb = field(line, 21)[3:0];
    s_axi_bready = field(line, 22) != 0;
    s_axi_arvalid = field(line, 23) != 0;
    s_axi_araddr = field(line, 24)[11:0];
    s_axi_rready = field(line, 25) != 0;
  endtask

  // Output compare, every mismatch of the cycle printed before stopping
  bit mismatch;

  task automatic check(input int line, input int index, input string port, input logic [63:0] got);
    logic [63:0] expected;
    logic [63:0] mask;
    expected = field(line, INPUT_FIELDS + index);
    mask = field(line, MASK_FIELD);
    if (mask[index] && got !== expected) begin
      $display("BENCH FAIL cycle %0d port %s expected 0x%0h got 0x%0h", line, port, expected, got);
      mismatch = 1'b1;
    end
  endtask

  task automatic compare(input int line);
    mismatch = 1'b0;
    check(line, 0, "itp_ready", {63'b0, itp_ready});
    check(line, 1, "fe_req_ready", {63'b0, fe_req_ready});
    check(line, 2, "fe_rsp_valid", {63'b0, fe_rsp_valid});
    check(line, 3, "fe_rsp_id", {58'b0, fe_rsp_id});
    check(line, 4, "fe_rsp_hit", {63'b0, fe_rsp_hit});
    check(line, 5, "fe_rsp_target", {18'b0, fe_rsp_target});
    check(line, 6, "fe_rsp_conf", {62'b0, fe_rsp_conf});
    check(line, 7, "s_axi_awready", {63'b0, s_axi_awready});
    check(line, 8, "s_axi_wready", {63'b0, s_axi_wready});
    check(line, 9, "s_axi_bvalid", {63'b0, s_axi_bvalid});
    check(line, 10, "s_axi_bresp", {62'b0, s_axi_bresp});
    check(line, 11, "s_axi_arready", {63'b0, s_axi_arready});
    check(line, 12, "s_axi_rvalid", {63'b0, s_axi_rvalid});
    check(line, 13, "s_axi_rdata", {32'b0, s_axi_rdata});
    check(line, 14, "s_axi_rresp", {62'b0, s_axi_rresp});
    if (mismatch) fail($sformatf("run %s stopped at cycle %0d", test, line));
  endtask

  // Window reads: the address and the data handshake of each are marked
  task automatic mark(input int line);
    logic [63:0] marker;
    int code;
    marker = field(line, MARKER_FIELD);
    code = int'(marker[2:0]);
    if (code != 0) begin
      if (!(s_axi_arvalid && s_axi_arready)) fail($sformatf("cycle %0d: marked read address not taken", line));
      address_cycle[code] = line;
      address_seen[code] = 1'b1;
      if (code == 1) window_start = $realtime;
      if (code == 4) window_end = $realtime;
    end
    code = int'(marker[5:3]);
    if (code != 0) begin
      if (!(s_axi_rvalid && s_axi_rready)) fail($sformatf("cycle %0d: marked read data not taken", line));
      read_value[code] = s_axi_rdata;
      data_seen[code] = 1'b1;
    end
  endtask

  // Counters wrap at 32 bits
  function automatic longint delta(input int last, input int first);
    logic [31:0] difference;
    difference = read_value[last] - read_value[first];
    return longint'(difference);
  endfunction

  task automatic figures();
    longint window;
    longint lookups;
    longint bypassed;
    longint trainings;
    if (address_seen == '0 && data_seen == '0) return;
    if (address_seen != '1 || data_seen != '1) fail("workload window reads incomplete");
    window = longint'(address_cycle[4] - address_cycle[1]);
    if (address_cycle[5] - address_cycle[2] != window || address_cycle[6] - address_cycle[3] != window)
      fail("workload window reads unevenly spaced");
    if (window <= 0) fail("empty workload window");
    lookups = delta(4, 1);
    bypassed = delta(5, 2);
    trainings = delta(6, 3);
    $display("workload window %0d cycles: LOOKUPS +%0d, BYPASSED +%0d, TRAININGS +%0d",
             window, lookups, bypassed, trainings);
    $display("FIGURE window_start_ns %0d", longint'(window_start));
    $display("FIGURE window_end_ns %0d", longint'(window_end));
    $display("FIGURE lookup_rate_pct %0d", (lookups - bypassed) * 100 / window);
    $display("FIGURE train_rate_pct %0d", trainings * 100 / window);
  endtask

  // Bank clock gating
  function automatic int bank_of(input logic [46:0] pc);
    return int'(pc[3:1] ^ pc[6:4] ^ pc[9:7]);
  endfunction

  // Beats, scan_en and reset level sampled at the edge that ends this cycle
  task automatic record_beats(input int edge_number);
    bit taken;
    int bank;
    lookup_bank[edge_number] = -1;
    training_beat[edge_number] = itp_ready && tr_valid;
    training_bank[edge_number] = bank_of(tr_pc);
    repair_beat[edge_number] = itp_ready && rp_valid;
    repair_id[edge_number] = int'(rp_id);
    repair_newest[edge_number] = newest_id;
    scan_high[edge_number] = scan_en;
    taken = fe_req_valid && fe_req_ready;
    lookup_id[edge_number] = int'(fe_req_id);
    if (taken && !repair_beat[edge_number]) begin
      lookup_bank[edge_number] = bank_of(fe_req_pc);
      newest_id = int'(fe_req_id);
    end
    if (taken || training_beat[edge_number] || repair_beat[edge_number]) last_beat = edge_number;

    // Queue of each bank, drained once the bank has had no beat for IDLE_EDGES
    if (lookup_bank[edge_number] >= 0) begin
      bank = lookup_bank[edge_number];
      if (edge_number - last_bank_beat[bank] >= IDLE_EDGES) queue_start[bank] = -1;
      last_bank_beat[bank] = edge_number;
    end
    if (training_beat[edge_number]) begin
      bank = training_bank[edge_number];
      if (queue_start[bank] < 0 || edge_number - last_bank_beat[bank] >= IDLE_EDGES)
        queue_start[bank] = edge_number + 4;
      last_bank_beat[bank] = edge_number;
    end

    if (!rst_n && !reset_low) begin
      reset_low = 1'b1;
      if (edge_number > walk_end) walk_start = edge_number + 3;
      if (first_reset < 0) first_reset = edge_number;
      for (int index = 0; index < BANKS; index++) queue_start[index] = -1;
    end
    if (rst_n && reset_low) begin
      reset_low = 1'b0;
      walk_end = edge_number + WALK_EDGES;
    end
  endtask

  // A repair cancels the lookups younger than its ID, with age counted back
  // from the newest lookup taken before the repair
  function automatic bit cancels(input int repair, input int id);
    return ((repair_newest[repair] - id) & (IDS - 1)) < ((repair_newest[repair] - repair_id[repair]) & (IDS - 1));
  endfunction

  // Banks whose clock must run at this edge
  function automatic logic [BANKS-1:0] banks_at_work(input int edge_number);
    logic [BANKS-1:0] banks;
    int last_edge;
    banks = '0;
    for (int beat = edge_number - 6; beat <= edge_number - 3; beat++) begin
      if (beat >= 0 && lookup_bank[beat] >= 0) begin
        last_edge = beat + 6;
        for (int repair = beat + 3; repair > beat; repair--) begin
          if (repair_beat[repair] && cancels(repair, lookup_id[beat])) last_edge = repair + 3;
        end
        if (edge_number <= last_edge) banks[lookup_bank[beat]] = 1'b1;
      end
    end
    if (edge_number >= 3 && (training_beat[edge_number - 3] || repair_beat[edge_number - 3])) banks = '1;
    if (edge_number >= 4 && training_beat[edge_number - 4]) banks[training_bank[edge_number - 4]] = 1'b1;
    return banks;
  endfunction

  // A bank with no work of its own may still run while its update queue can
  // hold a write, which the bench does not see: from the edge after a training
  // entered it until the bound after the bank's last lookup or training
  function automatic bit queue_may_hold(input int bank, input int edge_number);
    return queue_start[bank] >= 0 && edge_number >= queue_start[bank]
           && edge_number - last_bank_beat[bank] < IDLE_EDGES;
  endfunction

  // SRAM clock edges of each bank at this edge against its bank clock
  task automatic check_bank_clocks(input int edge_number);
    longint unsigned edges [BANKS];
    logic [BANKS-1:0] at_work;
    bit walking;
    string reason;
    for (int bank = 0; bank < BANKS; bank++) begin
      edges[bank] = fakeram7_128x64_clock::bank_edges[bank] - bank_edges_seen[bank];
      bank_edges_seen[bank] = fakeram7_128x64_clock::bank_edges[bank];
    end
    if (fakeram7_128x64_clock::stray_edges != 0)
      fail($sformatf("edge %0d: %0d SRAM clock edges on SRAMs outside u_bank0 to u_bank7", edge_number,
                     fakeram7_128x64_clock::stray_edges));
    if (first_reset < 0 || edge_number < first_reset + 3) return;

    walking = edge_number >= walk_start && (reset_low || edge_number <= walk_end);
    at_work = banks_at_work(edge_number);
    reason = "at work";
    if (scan_high[edge_number]) reason = "with scan_en high";
    if (walking) reason = "during reset and walk";
    if (walking || scan_high[edge_number]) at_work = '1;

    for (int bank = 0; bank < BANKS; bank++) begin
      if (edges[bank] != 0 && edges[bank] != BANK_SRAMS)
        fail($sformatf("edge %0d: bank %0d has %0d SRAM clock edges, not 0 or %0d", edge_number, bank,
                       edges[bank], BANK_SRAMS));
      if (at_work[bank] && edges[bank] == 0)
        fail($sformatf("edge %0d: bank %0d clock stopped %s", edge_number, bank, reason));
      if (!at_work[bank] && edges[bank] != 0 && !queue_may_hold(bank, edge_number))
        fail($sformatf("edge %0d: bank %0d clock runs with no work and no queued write", edge_number, bank));
    end
  endtask

  // Inputs after the vectors: no beat, both resets released
  task automatic drive_idle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fe_req_valid = 1'b0;
    tr_valid = 1'b0;
    rp_valid = 1'b0;
    pv_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  // Once the bank clocks have stopped, scan_en is raised for SCAN_EDGES cycles.
  // Outputs are no longer compared, and the run ends with it. Only +scan_tail
  // runs it: in a netlist with the chains stitched, the raised scan_en shifts
  // every flop, and the top's own assertions then fire on the banks' outputs.
  task automatic scan_tail();
    int scan_start;
    scan_start = -1;
    for (int edge_number = cycles; edge_number < cycles + TAIL_EDGES; edge_number++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (scan_start < 0 && !reset_low && edge_number > walk_end && edge_number - last_beat >= IDLE_EDGES)
        scan_start = edge_number + 2;
      scan_en = scan_start >= 0 && edge_number + 1 >= scan_start && edge_number + 1 < scan_start + SCAN_EDGES;
      #(period_ns * 0.8);
      check_bank_clocks(edge_number);
      if (scan_start >= 0 && edge_number + 1 == scan_start + SCAN_EDGES) return;
      record_beats(edge_number + 1);
    end
    fail($sformatf("bank clocks not idle within %0d edges after the vectors", TAIL_EDGES - SCAN_EDGES));
  endtask

  // Setup
  initial begin
    loaded = 1'b0;
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    address_seen = '0;
    data_seen = '0;
    window_start = 0;
    window_end = 0;
    last_beat = -IDLE_EDGES;
    newest_id = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      last_bank_beat[bank] = -IDLE_EDGES;
      queue_start[bank] = -1;
      bank_edges_seen[bank] = 0;
    end
    reset_low = 1'b0;
    first_reset = -1;
    walk_start = 0;
    walk_end = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) fail("needs +period_ns");
    if (period_ns <= 0.0) fail("bad +period_ns");
    if (!$value$plusargs("test=%s", test)) fail("needs +test=NAME");
    $readmemh({"tests/cases/vectors/", test, ".hex"}, vectors);
    cycles = int'(vectors[0]);
    if (vectors[1] != 64'(FIELDS))
      fail($sformatf("tests/cases/vectors/%s.hex is missing or has %0d fields per cycle, not %0d", test,
                     vectors[1], FIELDS));
    if (cycles <= 0 || cycles > MAX_CYCLES) fail($sformatf("%s.hex gives %0d cycles", test, cycles));
    drive(0);
    $display("run %s: %0d cycles at %0.3f ns", test, cycles, period_ns);
    loaded = 1'b1;
  end

  // axi_clk rises with every second rise of clk, starting with the first
  initial begin
    wait (loaded);
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Replay: inputs shortly after each rising edge, outputs just before the next
  initial begin
    wait (loaded);
    record_beats(0);
    for (int line = 0; line < cycles; line++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (line + 1 < cycles) drive(line + 1);
      else drive_idle();
      #(period_ns * 0.8);
      compare(line);
      mark(line);
      check_bank_clocks(line);
      record_beats(line + 1);
    end
    if ($test$plusargs("scan_tail")) scan_tail();
    $display("FIGURE cycles %0d", cycles);
    figures();
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(period_ns * (cycles + TAIL_EDGES + 200));
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test, cycles + TAIL_EDGES + 200));
  end

endmodule
