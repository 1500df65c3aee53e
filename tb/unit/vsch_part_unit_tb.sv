// Partition unit test

module vsch_part_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 0.476;
  localparam logic [2:0] PART = 3'd6;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [11:0]  scan_out;
  logic         prq_valid = 1'b0;
  logic [172:0] prq_data = '0;
  logic [1:0]   prq_ready;
  logic         prs_valid;
  logic [54:0]  prs_data;
  logic [7:0]   prs_credit = '0;
  logic         rb_valid = 1'b0;
  logic         rb_write = 1'b0;
  logic [3:0]   rb_addr = '0;
  logic [31:0]  rb_wdata = '0;
  logic         rb_rvalid;
  logic [31:0]  rb_rdata;
  logic [1:0]   req_valid;
  logic [1:0]   link_en;
  logic [23:0]  req_node [2];
  logic [7:0]   req_tag [2];
  logic [1:0]   req_credit = '0;
  logic [1:0]   rsp_valid = '0;
  logic [1:0]   rsp_last = '0;
  logic [7:0]   rsp_tag [2] = '{8'd0, 8'd0};
  logic [127:0] rsp_data [2] = '{128'd0, 128'd0};

  vsch_part dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .prq_valid      (prq_valid),
    .prq_data       (prq_data),
    .prq_ready      (prq_ready),
    .prs_valid      (prs_valid),
    .prs_data       (prs_data),
    .prs_credit     (prs_credit),
    .rb_valid       (rb_valid),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rvalid      (rb_rvalid),
    .rb_rdata       (rb_rdata),
    .part_id        (PART),
    .vl0_req_valid  (req_valid[0]),
    .vl0_req_node   (req_node[0]),
    .vl0_req_tag    (req_tag[0]),
    .vl0_req_credit (req_credit[0]),
    .vl0_link_en    (link_en[0]),
    .vl0_rsp_valid  (rsp_valid[0]),
    .vl0_rsp_last   (rsp_last[0]),
    .vl0_rsp_tag    (rsp_tag[0]),
    .vl0_rsp_data   (rsp_data[0]),
    .vl0_rsp_err    (1'b0),
    .vl1_req_valid  (req_valid[1]),
    .vl1_req_node   (req_node[1]),
    .vl1_req_tag    (req_tag[1]),
    .vl1_req_credit (req_credit[1]),
    .vl1_link_en    (link_en[1]),
    .vl1_rsp_valid  (rsp_valid[1]),
    .vl1_rsp_last   (rsp_last[1]),
    .vl1_rsp_tag    (rsp_tag[1]),
    .vl1_rsp_data   (rsp_data[1]),
    .vl1_rsp_err    (1'b0)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Stop a hung run
  initial begin
    #(3_000_000);
    $display("UNIT FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // Node tables and link state
  typedef struct {
    logic [127:0] flit0;
    logic [127:0] flit1;
  } node_t;

  typedef struct {
    int tag;
    int node;
    int due;
  } access_t;

  node_t   memory [2][int];
  int      node_owner [2][int];
  int      bank_time = 28;
  bit      inject = 1'b0;
  int      issued [2];
  int      strays_sent = 0;
  int      orders_sent = 0;
  access_t pending [2][$];
  bit      outstanding [2][256];
  int      bank_last [2][16];
  int      credits_given [2];
  int      credits_due [2][$];
  int      flit_stage [2];
  int      flit_tag [2];
  int      flit_node [2];
  bit      flit_break [2];
  int      retired [2][$];

  task automatic link_reset();
    for (int v = 0; v < 2; v++) begin
      pending[v].delete();
      credits_due[v].delete();
      retired[v].delete();
      credits_given[v] = 0;
      issued[v] = 0;
      flit_stage[v] = 0;
      for (int t = 0; t < 256; t++) outstanding[v][t] = 1'b0;
      for (int b = 0; b < 16; b++) bank_last[v][b] = -1000;
    end
  endtask

  initial link_reset();

  // Lookup source and expected results
  bit          traffic_on = 1'b0;
  bit          one_lookup = 1'b0;
  int          sent = 0;
  int          received = 0;
  logic [54:0] expected [int];
  bit          transfer_next = 1'b0;
  logic [15:0] next_id = '0;
  logic [31:0] limit = 32'h2222_2222;
  int          in_flight [8];
  int          credit_due [8][$];
  int          port0_stall = 0;
  int          stray_credit = -1;
  int          hits = 0;
  int          misses = 0;
  int          error_results = 0;

  // End the lookup that owns a node with ERROR, for an order break on it
  function automatic void expect_error(input int v, input int node);
    int id;
    if (!node_owner[v].exists(node)) return;
    id = node_owner[v][node];
    if (expected.exists(id)) expected[id][31:0] = {2'd2, 30'd0};
  endfunction

  // Build a hash lookup with a miss, a two-node chain or a hit
  function automatic logic [172:0] make_lookup(input logic [15:0] id);
    logic [172:0] lookup;
    logic [127:0] key;
    logic [23:0]  first;
    logic [23:0]  second;
    logic [29:0]  value;
    int           v;
    key = {$urandom, $urandom, $urandom, $urandom};
    v = $urandom_range(1);
    first = {id, 1'b0, 7'($urandom)};
    second = {id, 1'b1, 7'($urandom)};
    value = 30'($urandom);
    lookup = {1'(v), 1'b0, 3'($urandom), id, first, key};
    node_owner[v][int'(first)] = int'(id);
    node_owner[v][int'(second)] = int'(id);
    case ($urandom_range(3))
      0: begin
        memory[v][int'(first)] = '{key ^ 128'h1, {70'd0, 2'b10, 24'd0, 2'b00, value}};
        expected[int'(id)] = {PART, 1'(v), lookup[170:168], id, 2'd1, 30'd0};
      end
      1: begin
        memory[v][int'(first)] = '{~key, {70'd0, 2'b11, second, 2'b00, ~value}};
        memory[v][int'(second)] = '{key, {70'd0, 2'b10, 24'd0, 2'b00, value}};
        expected[int'(id)] = {PART, 1'(v), lookup[170:168], id, 2'd0, value};
      end
      default: begin
        memory[v][int'(first)] = '{key, {70'd0, 2'b10, 24'd0, 2'b00, value}};
        expected[int'(id)] = {PART, 1'(v), lookup[170:168], id, 2'd0, value};
      end
    endcase
    return lookup;
  endfunction

  // Model both vault links
  always @(negedge core_clk) begin
    for (int v = 0; v < 2; v++) begin
      // Check each request against credits, tags and bank time
      if (req_valid[v] === 1'b1 && cycle > 3) begin
        int tag;
        int node;
        int bank;
        tag = int'(req_tag[v]);
        node = int'(req_node[v]);
        bank = node & 15;
        issued[v]++;
        if (credits_given[v] < issued[v]) fail($sformatf("vault %0d issued without a credit", v));
        if (outstanding[v][tag]) fail($sformatf("vault %0d issued tag %0d twice", v, tag));
        if (cycle - bank_last[v][bank] < bank_time) fail($sformatf("vault %0d reissued bank %0d after %0d cycles", v, bank, cycle - bank_last[v][bank]));
        if (!memory[v].exists(node)) fail($sformatf("vault %0d read unknown node %06h", v, node));
        bank_last[v][bank] = cycle;
        outstanding[v][tag] = 1'b1;
        pending[v].push_back('{tag, node, cycle + $urandom_range(80, 20)});
        credits_due[v].push_back(cycle + $urandom_range(6, 1));
      end

      // Return 32 credits after link enable, then one for each started access
      req_credit[v] = 1'b0;
      if (link_en[v] === 1'b1 && core_rst_n) begin
        if (credits_given[v] < 32) begin
          req_credit[v] = 1'b1;
          credits_given[v]++;
        end else if (credits_due[v].size() > 0 && credits_due[v][0] <= cycle) begin
          void'(credits_due[v].pop_front());
          req_credit[v] = 1'b1;
          credits_given[v]++;
        end
      end

      // Send flits, with stray second flits and order breaks when asked
      rsp_valid[v] = 1'b0;
      rsp_last[v] = 1'b0;
      rsp_data[v] = {4{$urandom}};
      if (flit_stage[v] == 1) begin
        if (flit_break[v]) begin
          flit_stage[v] = 0;
          retired[v].push_back(flit_tag[v]);
        end else begin
          rsp_valid[v] = 1'b1;
          rsp_last[v] = 1'b1;
          rsp_tag[v] = 8'(flit_tag[v]);
          rsp_data[v] = memory[v][flit_node[v]].flit1;
          flit_stage[v] = 2;
        end
      end else begin
        int pick;
        pick = -1;
        for (int i = 0; i < pending[v].size(); i++) if (pick < 0 && pending[v][i].due <= cycle) pick = i;
        if (flit_stage[v] == 2 && inject && retired[v].size() > 0 && $urandom_range(7) == 0) begin
          rsp_valid[v] = 1'b1;
          rsp_last[v] = 1'b1;
          rsp_tag[v] = 8'(retired[v].pop_front());
          flit_stage[v] = 2;
        end else if (flit_stage[v] == 0 && inject && $urandom_range(150) == 0) begin
          int tag;
          do tag = $urandom_range(255); while (outstanding[v][tag] || tag inside {retired[v]});
          rsp_valid[v] = 1'b1;
          rsp_last[v] = 1'b1;
          rsp_tag[v] = 8'(tag);
          strays_sent++;
          flit_stage[v] = 2;
        end else if (pick >= 0) begin
          flit_tag[v] = pending[v][pick].tag;
          flit_node[v] = pending[v][pick].node;
          flit_break[v] = inject && $urandom_range(250) == 0;
          orders_sent += int'(flit_break[v]);
          pending[v].delete(pick);
          outstanding[v][flit_tag[v]] = 1'b0;
          rsp_valid[v] = 1'b1;
          rsp_tag[v] = 8'(flit_tag[v]);
          rsp_data[v] = memory[v][flit_node[v]].flit0;
          flit_stage[v] = 1;
          if (flit_break[v]) expect_error(v, flit_node[v]);
        end else begin
          flit_stage[v] = 0;
        end
      end
    end
  end

  // Offer lookups and check results against the limits
  always @(negedge core_clk) begin
    if (transfer_next) begin
      sent++;
      prq_valid = 1'b0;
    end
    if (!prq_valid && (one_lookup || (traffic_on && $urandom_range(2) != 0))) begin
      one_lookup = 1'b0;
      prq_data = make_lookup(next_id);
      next_id++;
      prq_valid = 1'b1;
    end
    transfer_next = prq_valid && prq_ready[prq_data[172]] === 1'b1;

    if (prs_valid === 1'b1 && cycle > 3) begin
      int id;
      int port;
      id = int'(prs_data[47:32]);
      port = int'(prs_data[50:48]);
      if (!expected.exists(id)) begin
        fail($sformatf("result for unknown id %0d: %h", id, prs_data));
      end else begin
        if (expected[id] !== prs_data) fail($sformatf("result for id %0d is %h, expected %h", id, prs_data, expected[id]));
        expected.delete(id);
      end
      case (prs_data[31:30])
        2'd0: hits++;
        2'd1: misses++;
        default: error_results++;
      endcase
      received++;
      in_flight[port]++;
      if (in_flight[port] > int'(limit[4 * port +: 4])) fail($sformatf("port %0d has %0d results in flight", port, in_flight[port]));
      credit_due[port].push_back(cycle + ((port == 0 && port0_stall > 0) ? port0_stall : $urandom_range(30, 1)));
    end

    // Return result credits, one per port and cycle
    for (int p = 0; p < 8; p++) begin
      prs_credit[p] = (p == stray_credit);
      if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        void'(credit_due[p].pop_front());
        prs_credit[p] = 1'b1;
        in_flight[p]--;
      end
    end
    if (stray_credit >= 0) stray_credit = -1;
  end

  // Check that the loser of a conflict wins the next one
  int conflicts = 0;
  int last_loser = -1;

  always @(negedge core_clk) begin
    if (dut.rst_n_shell === 1'b1 && dut.u_result_merge.conflict === 1'b1) begin
      conflicts++;
      if (dut.res_grant_west === dut.res_grant_east) fail("a conflict granted both or neither");
      if (last_loser == 0 && dut.res_grant_west !== 1'b1) fail("west lost two conflicts in a row");
      if (last_loser == 1 && dut.res_grant_east !== 1'b1) fail("east lost two conflicts in a row");
      last_loser = dut.res_grant_west ? 1 : 0;
    end
    if (dut.rst_n_shell !== 1'b1) last_loser = -1;
  end

  // Check link enables and known outputs out of reset
  int rise [2] = '{-1, -1};

  always @(negedge core_clk) begin
    if (cycle > 3) begin
      for (int v = 0; v < 2; v++) begin
        logic vault_rst_n;
        vault_rst_n = v ? dut.u_vault_e.rst_n : dut.u_vault_w.rst_n;
        if (vault_rst_n !== 1'b1 && link_en[v] !== 1'b0) fail($sformatf("link %0d enabled in reset", v));
        if (vault_rst_n !== 1'b1) rise[v] = -1;
        else if (rise[v] < 0) rise[v] = cycle;
        if (rise[v] == cycle && link_en[v] !== 1'b0) fail($sformatf("link %0d enabled in the first cycle out of reset", v));
        if (rise[v] >= 0 && rise[v] < cycle && link_en[v] !== 1'b1) fail($sformatf("link %0d not enabled", v));
      end
      if (dut.rst_n_shell === 1'b1 && (^{prs_valid, prs_data, rb_rvalid, rb_rdata, prq_ready, req_valid, scan_out} === 1'bx))
        fail("output unknown out of reset");
      if (dut.rst_n_shell === 1'b1 && scan_out !== 12'd0) fail("scan_out not tied");
    end
  end

  // Register bus
  int rb_sent_at [$];

  always @(negedge core_clk) begin
    if (cycle > 3 && rb_rvalid === 1'b1) begin
      if (rb_sent_at.size() == 0 || rb_sent_at[0] != cycle - 2) fail("register answer not two cycles after its request");
      if (rb_sent_at.size() > 0) void'(rb_sent_at.pop_front());
    end
  end

  task automatic rb_access(input bit write, input logic [3:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge core_clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    rb_sent_at.push_back(cycle);
    @(negedge core_clk);
    rb_valid = 1'b0;
    rb_write = 1'($urandom);
    rb_addr = 4'($urandom);
    rb_wdata = $urandom;
    @(negedge core_clk);
    if (rb_rvalid !== 1'b1) fail("no register answer");
    rdata = rb_rdata;
    if (write && rdata !== 32'd0) fail("a write answered with data");
  endtask

  task automatic rb_write_word(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    rb_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_read(input logic [3:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    rb_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) fail($sformatf("%s reads %h, expected %h", name, rdata, value));
  endtask

  // Send four reads back to back
  task automatic rb_burst();
    for (int i = 0; i < 4; i++) begin
      @(negedge core_clk);
      rb_valid = 1'b1;
      rb_write = 1'b0;
      rb_addr = (i % 2) ? 4'd9 : 4'd10;
      rb_sent_at.push_back(cycle);
    end
    @(negedge core_clk);
    rb_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    if (rb_sent_at.size() != 0) fail("burst answers missing");
  endtask

  // Stop offering and wait until every result is back
  task automatic drain();
    int quiet;
    quiet = 0;
    traffic_on = 1'b0;
    while (quiet < 300) begin
      @(negedge core_clk);
      if (prq_valid || prs_valid || expected.size() != 0) quiet = 0;
      else quiet++;
      if (cycle > 2_800_000) begin
        fail($sformatf("%0d results never came", expected.size()));
        return;
      end
    end
    if (sent != received) fail($sformatf("%0d lookups sent, %0d results", sent, received));
  endtask

  // Run the memory test, optionally with one stuck bit, and with a second start while it runs
  task automatic run_bist(input logic [3:0] expect_fail, input bit stuck, input bit restart);
    logic [31:0] status;
    int start_cycle;
    int run_start;
    int run_end;
    run_start = -1;
    rb_write_word(4'd1, 32'd1);
    start_cycle = cycle;
    rb_access(1'b0, 4'd2, 32'd0, status);
    if (status[2:0] != 3'b001) fail($sformatf("BIST_STATUS %h after start, expected waiting", status));
    if (restart) rb_write_word(4'd1, 32'd1);
    while (1) begin
      @(negedge core_clk);
      if (dut.u_memory_bist.running && run_start < 0) begin
        run_start = cycle;
        if (dut.u_vault_w.idle !== 1'b1 || dut.u_vault_e.idle !== 1'b1) fail("BIST started on a busy vault");
        if (stuck) force dut.u_vault_w.u_ctx_sram.rdata[9] = 1'b1;
      end
      if (restart && run_start > 0 && cycle == run_start + 100) begin
        fork
          rb_write_word(4'd1, 32'd1);
        join_none
      end
      if (dut.u_memory_bist.running && req_valid !== 2'b00) fail("request during BIST");
      if (dut.u_memory_bist.done) begin
        if (stuck) release dut.u_vault_w.u_ctx_sram.rdata[9];
        break;
      end
      if (cycle > start_cycle + 200_000) begin
        fail("BIST does not finish");
        return;
      end
    end
    run_end = cycle;
    repeat (4) @(negedge core_clk);
    rb_access(1'b0, 4'd2, 32'd0, status);
    if (status[2:0] != 3'b100) fail($sformatf("BIST_STATUS %h at the end, expected done", status));
    if (status[7:4] !== expect_fail) fail($sformatf("BIST fail bits %b, expected %b", status[7:4], expect_fail));
    if (run_end - run_start < 2560 || run_end - run_start > 2566) fail($sformatf("BIST ran %0d cycles", run_end - run_start));
    $display("  waited %0d cycles, ran %0d cycles, status %h", run_start - start_cycle, run_end - run_start, status);
  endtask

  initial begin
    $display("phase reset");
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    $display("phase register reset values");
    expect_read(4'd0, 32'd0, "STATUS");
    expect_read(4'd1, 32'd0, "BIST_CTRL");
    expect_read(4'd2, 32'd0, "BIST_STATUS");
    for (int w = 3; w <= 8; w++) expect_read(4'(w), 32'd0, $sformatf("word %0d", w));
    expect_read(4'd9, 32'd28, "BANK_TIME");
    expect_read(4'd10, 32'h2222_2222, "RESULT_LIMIT");
    for (int w = 11; w <= 15; w++) expect_read(4'(w), 32'd0, $sformatf("word %0d", w));
    rb_burst();
    rb_write_word(4'd3, 32'h1234);
    expect_read(4'd3, 32'd0, "ISSUED_W after a write");

    $display("phase traffic with strays and order breaks");
    inject = 1'b1;
    traffic_on = 1'b1;
    repeat (4000) @(negedge core_clk);
    $display("phase port 0 results held");
    port0_stall = 500;
    repeat (3000) @(negedge core_clk);
    port0_stall = 0;
    drain();
    inject = 1'b0;
    repeat (400) @(negedge core_clk);
    $display("  %0d lookups: %0d hits, %0d misses, %0d errors; %0d and %0d requests",
             received, hits, misses, error_results, issued[0], issued[1]);

    $display("phase counters");
    expect_read(4'd3, 32'(issued[0]), "ISSUED_W");
    expect_read(4'd4, 32'(issued[1]), "ISSUED_E");
    expect_read(4'd5, 32'(received), "RESULTS");
    expect_read(4'd6, 32'(strays_sent), "STRAY");
    expect_read(4'd7, 32'(orders_sent), "ORDER");
    expect_read(4'd8, 32'd0, "OCCUPANCY");
    expect_read(4'd0, 32'hF, "STATUS");
    rb_write_word(4'd0, 32'h5);
    expect_read(4'd0, 32'hA, "STATUS after clearing bits 0 and 2");
    rb_write_word(4'd0, 32'hF);
    expect_read(4'd0, 32'h0, "STATUS after clearing");

    $display("phase result limits 1, 15 and 0");
    limit = 32'h0222_2F12;
    rb_write_word(4'd10, limit);
    expect_read(4'd10, limit, "RESULT_LIMIT");
    traffic_on = 1'b1;
    repeat (3000) @(negedge core_clk);
    limit = 32'h2222_2F12;
    rb_write_word(4'd10, limit);
    drain();
    stray_credit = 3;
    repeat (4) @(negedge core_clk);
    if (dut.u_result_merge.in_flight[3] !== 4'd0) fail("a credit for an empty port moved its count");

    $display("phase bank time 12");
    bank_time = 12;
    rb_write_word(4'd9, 32'hFFFF_FF0C);
    expect_read(4'd9, 32'd12, "BANK_TIME");
    traffic_on = 1'b1;
    repeat (2000) @(negedge core_clk);
    drain();

    $display("phase BIST under traffic");
    traffic_on = 1'b1;
    repeat (300) @(negedge core_clk);
    run_bist(4'b0000, 1'b0, 1'b1);
    repeat (300) @(negedge core_clk);
    $display("phase BIST with a stuck bit in the west context store");
    run_bist(4'b0010, 1'b1, 1'b0);
    repeat (2000) @(negedge core_clk);
    drain();

    $display("phase BIST started as a lookup is admitted");
    for (int offset = 0; offset < 6; offset++) begin
      repeat (200) @(negedge core_clk);
      fork
        begin
          repeat (offset) @(negedge core_clk);
          one_lookup = 1'b1;
        end
        run_bist(4'b0000, 1'b0, 1'b0);
      join
      drain();
    end
    $display("  %0d conflicts between the vaults", conflicts);

    $display("phase reset in traffic");
    traffic_on = 1'b1;
    repeat (500) @(negedge core_clk);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    repeat (2) @(negedge core_clk);
    prq_valid = 1'b0;
    transfer_next = 1'b0;
    repeat (6) @(negedge core_clk);
    expected.delete();
    foreach (credit_due[p]) credit_due[p].delete();
    foreach (in_flight[p]) in_flight[p] = 0;
    rb_sent_at.delete();
    link_reset();
    bank_time = 28;
    limit = 32'h2222_2222;
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    expect_read(4'd5, 32'd0, "RESULTS after reset");
    expect_read(4'd9, 32'd28, "BANK_TIME after reset");
    sent = 0;
    received = 0;
    traffic_on = 1'b1;
    repeat (2000) @(negedge core_clk);
    drain();
    expect_read(4'd5, 32'(received), "RESULTS after reset traffic");

    $display("%0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
