// Vault engine unit test

module vsch_vault_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int DEPTH = 28;

  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] MISS = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [171:0] in_data = '0;
  logic         req_valid;
  logic [23:0]  req_node;
  logic [7:0]   req_tag;
  logic         req_credit = 1'b0;
  logic         rsp_valid = 1'b0;
  logic         rsp_last = 1'b0;
  logic [7:0]   rsp_tag = '0;
  logic [127:0] rsp_data = '0;
  logic         rsp_err = 1'b0;
  logic         res_valid;
  logic [2:0]   res_port;
  logic [47:0]  res_data;
  logic         res_grant;
  logic [7:0]   credit_avail = '0;
  logic [5:0]   bank_time = 6'd28;
  logic         adm_close = 1'b0;
  logic         idle;
  logic         ev_issue;
  logic         ev_stray;
  logic         ev_order;
  logic [5:0]   queue_count;
  logic         bist_mode = 1'b0;
  logic         bist_key_ce = 1'b0;
  logic         bist_ctx_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_wbit = 1'b0;
  logic [127:0] key_rdata;
  logic [63:0]  ctx_rdata;
  logic         grant_block = 1'b0;
  logic         assure_drop = 1'b0;
  logic [7:0]   res_assured;

  vsch_vault #(
    .QUEUE_DEPTH(DEPTH)
  ) dut (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .cg_test     (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .req_valid   (req_valid),
    .req_node    (req_node),
    .req_tag     (req_tag),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_last    (rsp_last),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data),
    .rsp_err     (rsp_err),
    .res_valid   (res_valid),
    .res_port    (res_port),
    .res_data    (res_data),
    .res_grant   (res_grant),
    .credit_avail(credit_avail),
    .res_assured (res_assured),
    .bank_time   (bank_time),
    .adm_close   (adm_close),
    .idle        (idle),
    .ev_issue    (ev_issue),
    .ev_stray    (ev_stray),
    .ev_order    (ev_order),
    .queue_count (queue_count),
    .bist_mode   (bist_mode),
    .bist_key_ce (bist_key_ce),
    .bist_ctx_ce (bist_ctx_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .key_rdata   (key_rdata),
    .ctx_rdata   (ctx_rdata)
  );

  always #0.5 clk = ~clk;

  // The result port grants in the cycle of the offer
  assign res_grant = res_valid & credit_avail[res_port] & ~grant_block;

  // The result merge assures a port's grant only where the offer is sure to
  // be taken in its cycle; here that is a port with a credit in a cycle that
  // blocks no grant, and the assurance is withheld in a random quarter of
  // the cycles, as the merge may withhold it
  assign res_assured = credit_avail & {8{~grant_block & ~assure_drop}};

  // Test knobs, set per phase
  int hash_pct = 50;
  int err_pct = 0;
  int stray_pct = 0;
  int break_pct = 0;
  int late_pct = 50;
  int continue_pct = 75;
  int credit_gap = 0;
  int block_port = -1;
  int send_pct = 70;
  int latency_min = 6;
  int burst_pct = 0;
  int burst_left = 0;
  int hold_pct = 0;
  int hold_left = 0;
  int latency_max = 40;
  int bank_bias_pct = 0;
  bit link_on = 1'b0;
  bit quiet = 1'b0;

  // Reference state
  logic [255:0] node_memory [int];
  int           node_owner [int];
  logic [34:0]  expected [int];
  int           errors = 0;
  longint       cycle = 0;
  int           next_id = 0;
  int           pending_lookups = 0;
  int           strays_sent = 0;
  int           breaks_sent = 0;
  int           strays_seen = 0;
  int           breaks_seen = 0;
  int           results_seen = 0;
  int           issues_seen = 0;
  int           follow_parks = 0;
  int           result_parks = 0;
  int           bypasses = 0;
  int           replay_bypasses = 0;
  int           admit_parks = 0;
  int           renews = 0;
  int           first_reads = 0;
  int           first_breaks = 0;
  int           bank_passes = 0;
  int           guard_takes = 0;
  int           admit_wait = 0;
  int           admit_wait_peak = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int fresh_node();
    int node;
    do begin
      node = int'($urandom) & 32'h00ff_ffff;
      if ($urandom_range(99) < bank_bias_pct) node = node & 32'h00ff_fff0;
    end while (node_memory.exists(node));
    return node;
  endfunction

  function automatic int count_ones(input logic [63:0] bits);
    int total = 0;
    for (int i = 0; i < 64; i++) total += int'(bits[i]);
    return total;
  endfunction

  // Walk a tree-bitmap trie as the interface document states it
  function automatic logic [31:0] trie_reference(input logic [127:0] key, input int root);
    int          offset = 16;
    int          node = root;
    bit          have_best = 0;
    logic [23:0] best = '0;
    forever begin
      logic [255:0] word = node_memory[node];
      logic [62:0]  internal = word[62:0];
      logic [63:0]  external = word[126:63];
      logic [5:0]   chunk;
      int           longest;
      longest = (offset == 124) ? 4 : 5;
      chunk = (offset == 124) ? {key[3:0], 2'b00} : key[127 - offset -: 6];
      for (int length = longest; length >= 0; length--) begin
        int index = (1 << length) - 1 + (int'(chunk) >> (6 - length));
        if (internal[index]) begin
          best = word[128 + 24 +: 24] + 24'(count_ones(64'(internal) & ((64'd1 << index) - 64'd1)));
          have_best = 1;
          break;
        end
      end
      if (offset < 124 && external[chunk]) begin
        node = int'(word[128 +: 24] + 24'(count_ones(external & ((64'd1 << chunk) - 64'd1))));
        offset += 6;
      end else begin
        break;
      end
    end
    return have_best ? {HIT, 6'd0, best} : {MISS, 30'd0};
  endfunction

  // Build one lookup and its nodes, and note the expected result
  function automatic logic [171:0] build_lookup();
    logic [127:0] key = {$urandom, $urandom, $urandom, $urandom};
    logic [15:0]  id = 16'(next_id);
    logic [2:0]   port = 3'($urandom);
    int           root = fresh_node();
    bit           trie = ($urandom_range(99) >= hash_pct);
    logic [31:0]  outcome;
    next_id++;
    if (!trie) begin
      int length = $urandom_range(1, 4);
      int match = $urandom_range(0, 99) < 70 ? $urandom_range(0, length - 1) : -1;
      int node = root;
      outcome = {MISS, 30'd0};
      for (int i = 0; i < length; i++) begin
        logic [127:0] stored = key;
        logic [127:0] second = '0;
        int           next = (i < length - 1) ? fresh_node() : 0;
        if (i != match) begin
          // Differ in the top 16 bits alone at times, which a short compare would miss
          if ($urandom_range(1)) stored[127:112] = stored[127:112] ^ 16'($urandom_range(1, 65535));
          else stored = stored ^ {$urandom, $urandom, $urandom, 32'($urandom_range(1, 1000))};
        end
        second[29:0] = 30'($urandom);
        second[55:32] = 24'(next);
        second[56] = (i < length - 1);
        second[57] = (i == match) ? 1'b1 : 1'($urandom);
        if (i == match) outcome = {HIT, second[29:0]};
        node_memory[node] = {second, stored};
        node_owner[node] = int'(id);
        node = next;
      end
    end else begin
      int offset = 16;
      int node = root;
      forever begin
        logic [5:0]   chunk = (offset == 124) ? {key[3:0], 2'b00} : key[127 - offset -: 6];
        logic [62:0]  internal = {$urandom, $urandom} & ($urandom_range(1) ? 63'h7fff_ffff_ffff_ffff : {$urandom, $urandom});
        logic [63:0]  external = {$urandom, $urandom};
        logic [23:0]  result_base = 24'($urandom);
        logic [23:0]  child_base = 24'($urandom);
        bit           more = (offset < 124) && ($urandom_range(99) < continue_pct);
        int           child = 0;
        if ($urandom_range(3) == 0) internal = '0;
        external[chunk] = more;
        if (more) begin
          child = fresh_node();
          child_base = 24'(child) - 24'(count_ones(external & ((64'd1 << chunk) - 64'd1)));
        end
        node_memory[node] = {80'd0, result_base, child_base, 1'b0, external, internal};
        node_owner[node] = int'(id);
        if (!more) break;
        node = child;
        offset += 6;
      end
      outcome = trie_reference(key, root);
    end
    expected[int'(id)] = {port, outcome};
    return {trie, port, id, 24'(root), key};
  endfunction

  // Link model state
  typedef struct {
    logic [7:0] tag;
    int         node;
    longint     ready;
  } response_t;

  response_t responses [$];
  longint    credit_returns [$];
  int        credits_to_return = 0;
  int        vault_credits = 0;
  bit        tag_waiting [256];
  bit        tag_retired [256];
  longint    bank_last [16];
  logic [7:0] second_tag;
  logic [127:0] second_data;
  bit        second_due = 0;
  bit        second_err = 0;
  logic [71:0] late_tags [$];
  int        credit_wait = 0;

  task automatic end_lookup(input int node, input logic [1:0] status);
    int id = node_owner[node];
    if (expected.exists(id)) begin
      expected[id][31:30] = status;
      expected[id][29:0] = '0;
    end
  endtask

  // Reference of the queue's banks and of the pending list: a free queue entry
  // takes the oldest pending entry whose bank had no queue entry at the start of
  // the cycle, else the head, and the head once 16 younger entries passed it
  logic [31:0] queue_reference [$];
  logic [31:0] list_reference [$];
  int          list_skips = 0;
  int          skip_peak = 0;

  function automatic logic [15:0] reference_banks();
    logic [15:0] banks = '0;
    foreach (queue_reference[i]) banks[queue_reference[i][3:0]] = 1'b1;
    return banks;
  endfunction

  function automatic int reference_pick(input logic [15:0] banks);
    if (list_skips >= 16) return 0;
    foreach (list_reference[i]) begin
      if (!banks[list_reference[i][3:0]]) return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_reference.delete();
      list_reference.delete();
      list_skips = 0;
      admit_wait = 0;
    end else begin
      automatic logic [15:0] banks;
      automatic int list_start = list_reference.size();

      // Take out the entry that the scheduler selected in the cycle before
      if (req_valid) begin
        automatic int found = -1;
        foreach (queue_reference[i]) begin
          if (queue_reference[i] == {req_tag, req_node}) found = i;
        end
        if (found < 0) fail("issued entry was not queued");
        else queue_reference.delete(found);
      end
      banks = reference_banks();
      if ($countones(dut.u_pending.valid_q) != list_start) fail("list count differs");
      if (dut.queued_banks !== banks) fail($sformatf("queued banks %h, expected %h", dut.queued_banks, banks));

      // Check the entry that fills the queue
      if (dut.list_pop) begin
        automatic int pick = reference_pick(banks);
        automatic int index = (pick < 0) ? 0 : pick;
        if (list_skips >= 16 && list_reference.size() > 0) begin
          foreach (list_reference[i]) begin
            if (i > 0 && !banks[list_reference[i][3:0]] && banks[list_reference[0][3:0]]) begin
              guard_takes++;
              break;
            end
          end
        end
        if (list_reference.size() == 0) begin
          fail("list pop from an empty reference");
        end else begin
          if ({dut.list_pick_tag, dut.list_pick_node} !== list_reference[index]) begin
            fail($sformatf("list gave tag %0d node %h, expected tag %0d node %h (position %0d)",
              dut.list_pick_tag, dut.list_pick_node, list_reference[index][31:24], list_reference[index][23:0], index));
          end
          if (index > 0) bank_passes++;
          list_skips = (index > 0) ? list_skips + 1 : 0;
          if (list_skips > skip_peak) skip_peak = list_skips;
          list_reference.delete(index);
        end
      end

      // Admit into the list while four entries are free, else park
      if (dut.alloc) begin
        if (dut.alloc_park !== (list_start > 12)) fail($sformatf("admission parked %0b with %0d list entries", dut.alloc_park, list_start));
        if (!dut.alloc_park && !(dut.list_push && dut.list_push_tag == dut.alloc_tag)) fail("admitted lookup missed the list");
        if (dut.alloc_park) admit_parks++;
      end

      // Append the pushes, the replay last
      if (dut.list_push) list_reference.push_back({dut.list_push_tag, dut.list_push_node});
      if (dut.list_replay_push) list_reference.push_back({dut.replay_tag_q, dut.replay_read[50:27]});
      if (list_reference.size() > 16) fail("list reference overflow");
      if (dut.queue_insert) queue_reference.push_back({dut.queue_tag, dut.queue_node});

      // Note the first-node paths and how long admission waits with a free tag
      if (dut.renew_now) renews++;
      if (dut.take_first && dut.rsp_first_node) first_reads++;
      if (dut.order_break && dut.f0_first_q) first_breaks++;
      if (dut.in_head_valid && dut.alloc_valid && !adm_close && !dut.alloc) admit_wait++;
      else admit_wait = 0;
      if (admit_wait > admit_wait_peak) admit_wait_peak = admit_wait;
    end
  end

  // Drive the link, the lookups and the result credits
  int        port_credit [8];
  longint    port_return [8][$];
  logic [171:0] next_lookup;
  bit        have_lookup = 0;
  int        lookups_to_send = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
      rsp_valid <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      // Check and record requests
      if (req_valid) begin
        automatic int node = int'(req_node);
        issues_seen++;
        if (vault_credits <= 0) fail("request without a credit");
        vault_credits--;
        if (tag_waiting[req_tag]) fail($sformatf("tag %0d issued twice", req_tag));
        if (!node_memory.exists(node)) fail($sformatf("request for unknown node %h", node));
        if (bank_last[req_node[3:0]] + longint'(bank_time) > cycle) fail("bank time broken");
        bank_last[req_node[3:0]] = cycle;
        tag_waiting[req_tag] = 1;
        responses.push_back('{req_tag, node, cycle + longint'($urandom_range(latency_min, latency_max))});
        credit_returns.push_back(cycle + longint'($urandom_range(2, 12)));
      end

      // Return credits
      while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
        void'(credit_returns.pop_front());
        credits_to_return++;
      end
      req_credit <= 1'b0;
      if (credit_wait > 0) begin
        credit_wait--;
      end else if (link_on && credits_to_return > 0) begin
        req_credit <= 1'b1;
        credits_to_return--;
        vault_credits++;
        credit_wait = credit_gap;
      end

      // Send flits
      rsp_valid <= 1'b0;
      rsp_err <= 1'b0;
      rsp_data <= {$urandom, $urandom, $urandom, $urandom};
      if (hold_left > 0) begin
        hold_left--;
      end else if (second_due) begin
        rsp_valid <= 1'b1;
        rsp_last <= 1'b1;
        rsp_tag <= second_tag;
        rsp_data <= second_data;
        rsp_err <= second_err;
        second_due = 0;
      end else begin
        automatic int pick = -1;
        // Pick only nodes past their first inside a burst, because a first node
        // leaves the context SRAM free for the buffer to drain
        foreach (responses[i]) begin
          if (pick < 0 && responses[i].ready <= cycle && $urandom_range(3) != 0
              && (burst_left == 0 || !dut.u_tags.first_q[responses[i].tag])) pick = i;
        end
        // Start a burst as a node enters stage A, so that reads hold its write-back in
        // the buffer, and end it on a tag whose context waits there
        if (burst_left > 0) begin
          foreach (responses[i]) begin
            for (int e = 0; e < 4; e++) begin
              if (responses[i].ready <= cycle && dut.u_wbuf.valid_q[e]
                  && dut.u_wbuf.tag_data[e] == responses[i].tag) begin
                pick = i;
                burst_left = 1;
              end
            end
          end
        end else if (pick >= 0 && dut.u_node.a_valid_q && $urandom_range(99) < burst_pct) begin
          burst_left = 16;
        end else if ($urandom_range(99) < hold_pct) begin
          // Pause the responses so that a backlog builds up for the next burst
          hold_left = 12;
          pick = -1;
        end
        if (burst_left > 0 && pick < 0) burst_left = 0;
        if (pick >= 0) begin
          automatic response_t response = responses[pick];
          automatic logic [255:0] word = node_memory[response.node];
          automatic bit err0 = $urandom_range(999) < err_pct * 5;
          automatic bit err1 = !err0 && $urandom_range(999) < err_pct * 5;
          responses.delete(pick);
          tag_waiting[response.tag] = 0;
          rsp_valid <= 1'b1;
          rsp_last <= 1'b0;
          rsp_tag <= response.tag;
          rsp_data <= word[127:0];
          rsp_err <= err0;
          if (burst_left > 1 || (burst_left == 0 && $urandom_range(999) < break_pct * 10)) begin
            if (burst_left > 0) burst_left--;
            // Drop the second flit, sometimes to send it late
            breaks_sent++;
            tag_retired[response.tag] = 1;
            end_lookup(response.node, ERROR);
            if ($urandom_range(99) < late_pct) late_tags.push_back({response.tag, cycle + 3});
          end else begin
            burst_left = 0;
            second_due = 1;
            second_tag = response.tag;
            second_data = word[255:128];
            second_err = err1;
            if (err0 || err1) end_lookup(response.node, ERROR);
          end
        end else if (late_tags.size() > 0 && late_tags[0][63:0] <= cycle && $urandom_range(9) == 0) begin
          automatic logic [7:0] tag = late_tags.pop_front()[71:64];
          tag_retired[tag] = 0;
          rsp_valid <= 1'b1;
          rsp_last <= 1'b1;
          rsp_tag <= tag;
        end else if (!quiet && $urandom_range(999) < stray_pct * 10) begin
          automatic logic [7:0] tag = 8'($urandom);
          if (!tag_waiting[tag] && !tag_retired[tag]) begin
            strays_sent++;
            rsp_valid <= 1'b1;
            rsp_last <= 1'($urandom);
            rsp_tag <= tag;
          end
        end
      end

      // Offer lookups
      if (in_valid && in_ready) begin
        have_lookup = 0;
        pending_lookups++;
      end
      if (!have_lookup && lookups_to_send > 0) begin
        next_lookup = build_lookup();
        have_lookup = 1;
        lookups_to_send--;
      end
      if (!(in_valid && !in_ready)) begin
        in_valid <= have_lookup && ($urandom_range(99) < send_pct);
        in_data <= next_lookup;
      end

      // Check results and return their credits
      if (res_valid && res_grant) begin
        automatic int id = int'(res_data[47:32]);
        results_seen++;
        port_credit[res_port]--;
        port_return[res_port].push_back(cycle + longint'($urandom_range(1, 20)));
        if (!expected.exists(id)) begin
          fail($sformatf("result for id %0d not expected", id));
        end else begin
          if ({res_port, res_data[31:0]} != expected[id]) begin
            fail($sformatf("id %0d gave port %0d status %0d value %h, expected port %0d status %0d value %h",
              id, res_port, res_data[31:30], res_data[29:0], expected[id][34:32], expected[id][31:30],
              expected[id][29:0]));
          end
          expected.delete(id);
          pending_lookups--;
        end
      end
      for (int p = 0; p < 8; p++) begin
        while (port_return[p].size() > 0 && port_return[p][0] <= cycle) begin
          void'(port_return[p].pop_front());
          port_credit[p]++;
        end
        credit_avail[p] <= port_credit[p] > 0 && p != block_port;
      end
      grant_block <= $urandom_range(9) == 0;
      assure_drop <= $urandom_range(3) == 0;

      if ($isunknown({in_ready, req_valid, res_valid, idle, ev_issue, ev_stray, ev_order, queue_count})) begin
        fail("control output unknown");
      end
      if (req_valid && $isunknown({req_node, req_tag})) fail("request unknown");
      if (res_valid && $isunknown({res_port, res_data})) fail("result unknown");

      if (ev_stray) strays_seen++;
      if (ev_order) breaks_seen++;
      if (dut.follow_park) follow_parks++;
      if (dut.result_park) result_parks++;
      if (dut.pair_ok && dut.wb_hit) bypasses++;
      if (dut.replay_phase_q && dut.wb_replay_hit) replay_bypasses++;
    end
  end

  // Start from reset with an empty link
  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    link_on = 1'b0;
    responses.delete();
    credit_returns.delete();
    late_tags.delete();
    expected.delete();
    credits_to_return = 32;
    vault_credits = 0;
    second_due = 0;
    have_lookup = 0;
    lookups_to_send = 0;
    pending_lookups = 0;
    foreach (tag_waiting[t]) begin
      tag_waiting[t] = 0;
      tag_retired[t] = 0;
    end
    foreach (bank_last[b]) bank_last[b] = -100;
    for (int p = 0; p < 8; p++) begin
      port_credit[p] = 2;
      port_return[p].delete();
    end
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    link_on = 1'b1;
  endtask

  // Send lookups and wait for every result
  task automatic run_phase(input string name, input int lookups, input int limit);
    int waited = 0;
    $display("phase %s: %0d lookups", name, lookups);
    lookups_to_send = lookups;
    while ((lookups_to_send > 0 || have_lookup || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0) fail($sformatf("phase %s: %0d results missing", name, expected.size()));
    quiet = 1;
    repeat (60) @(posedge clk);
    quiet = 0;
    $display("  %0d results, %0d issues, strays %0d/%0d, order breaks %0d/%0d, parks %0d follow %0d result %0d lookup",
      results_seen, issues_seen, strays_seen, strays_sent, breaks_seen, breaks_sent, follow_parks, result_parks, admit_parks);
    $display("  %0d parked lookups replayed, %0d first nodes from flops, %0d broken there, %0d list passes, %0d guard takes (most passes %0d), admission wait peak %0d",
      renews, first_reads, first_breaks, bank_passes, guard_takes, skip_peak, admit_wait_peak);
  endtask

  // Write and read back the SRAMs through the BIST port
  task automatic bist_check();
    $display("phase bist: idle %0b", idle);
    if (!idle) fail("not idle before BIST");
    @(negedge clk);
    adm_close = 1'b1;
    bist_mode = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 256; address += 51) begin
        @(negedge clk);
        bist_key_ce = 1'b1;
        bist_ctx_ce = 1'b1;
        bist_we = 1'b1;
        bist_addr = 8'(address);
        bist_wbit = 1'(pass);
        @(negedge clk);
        bist_we = 1'b0;
        @(negedge clk);
        bist_key_ce = 1'b0;
        bist_ctx_ce = 1'b0;
        if (key_rdata != {128{1'(pass)}} || ctx_rdata != {64{1'(pass)}}) fail("BIST read back differs");
      end
    end
    @(negedge clk);
    bist_mode = 1'b0;
    adm_close = 1'b0;
  endtask

  // Measure issues per cycle under a steady trie load, against the link's 0.5
  task automatic measure_rate();
    int start_issues;
    hash_pct = 0;
    continue_pct = 85;
    send_pct = 100;
    latency_min = 70;
    latency_max = 90;
    $display("phase workload: trie lookups, uniform nodes, 80-cycle latency");
    lookups_to_send = 2000;
    repeat (1500) @(posedge clk);
    start_issues = issues_seen;
    repeat (4000) @(posedge clk);
    $display("  node rate %0d%% of the link limit", (issues_seen - start_issues) * 100 / 2000);
    run_phase("workload drain", 0, 40000);
    hash_pct = 50;
    continue_pct = 75;
    send_pct = 70;
    latency_min = 6;
    latency_max = 40;
  endtask

  initial begin
    reset_all();

    measure_rate();

    run_phase("mixed", 400, 40000);

    err_pct = 2;
    run_phase("link errors", 300, 40000);

    err_pct = 0;
    stray_pct = 3;
    break_pct = 2;
    run_phase("stray flits and order breaks", 300, 40000);
    if (strays_seen != strays_sent) fail("stray count differs");
    if (breaks_seen != breaks_sent) fail("order break count differs");

    // Short latency and runs of first flits keep write-backs buffered at their next read
    hash_pct = 10;
    continue_pct = 90;
    latency_min = 1;
    latency_max = 3;
    break_pct = 5;
    burst_pct = 30;
    hold_pct = 5;
    bank_time = 6'd1;
    run_phase("short latency with bursts of first flits", 300, 40000);
    bank_time = 6'd28;
    burst_pct = 0;
    hold_pct = 0;
    latency_min = 6;
    latency_max = 40;
    hash_pct = 50;
    continue_pct = 75;

    stray_pct = 0;
    break_pct = 0;
    block_port = 0;
    fork
      run_phase("port 0 stalled", 300, 40000);
      begin
        repeat (3000) @(posedge clk);
        block_port = -1;
      end
    join
    if (result_parks == 0) fail("no result was parked");

    hash_pct = 0;
    continue_pct = 97;
    credit_gap = 6;
    run_phase("slow link, deep tries", 300, 80000);
    if (follow_parks == 0) fail("no follow-on was parked");

    credit_gap = 0;
    continue_pct = 75;
    hash_pct = 50;
    bank_time = 6'd1;
    run_phase("bank time 1", 200, 40000);
    bank_time = 6'd28;

    // Crowd bank 0 beyond its rate so that list heads wait on it while younger
    // entries on the other banks pass
    hash_pct = 0;
    continue_pct = 85;
    send_pct = 100;
    bank_bias_pct = 20;
    bank_time = 6'd63;
    run_phase("one crowded bank", 400, 80000);
    bank_bias_pct = 0;
    bank_time = 6'd28;
    hash_pct = 50;
    continue_pct = 75;
    send_pct = 70;

    bist_check();
    run_phase("after BIST", 100, 20000);

    lookups_to_send = 200;
    repeat (700) @(posedge clk);
    $display("phase reset in traffic");
    reset_all();
    run_phase("after reset", 200, 40000);
    if (!idle) fail("not idle at the end");

    $display("%0d node reads and %0d replay reads took buffered context", bypasses, replay_bypasses);
    if (bypasses == 0) fail("the write buffer bypass was never used");
    if (replay_bypasses == 0) fail("no replay read took buffered context");
    if (admit_parks == 0) fail("no lookup was parked at admission");
    if (renews == 0) fail("no parked lookup was replayed");
    if (first_reads == 0) fail("no first node took its context from flops");
    if (first_breaks == 0) fail("no order break hit a first node");
    if (bank_passes == 0) fail("the list never passed its head");
    if (guard_takes == 0) fail("the head was never taken by the pass limit");
    $display("%0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
