// Band unit test

module vsch_band_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [2:0]   port;
    logic [15:0]  id;
    logic [175:0] request;
    int           accept_cycle;
    logic         arrived;
    logic [3:0]   vault;
  } lookup_t;

  typedef struct {
    logic [2:0]  port;
    logic [15:0] id;
    logic [3:0]  vault;
  } work_t;

  typedef struct {
    int           start_cycle;
    logic [495:0] desc;
  } version_t;

  logic              clk = 1'b0;
  logic [7:0]        stop_rst_n = '0;
  logic [7:0]        lk_req_valid = '0;
  logic [7:0]        lk_req_ready;
  logic [8*176-1:0]  lk_req_data = '0;
  logic [7:0]        lk_res_valid;
  logic [7:0]        lk_res_ready = '0;
  logic [8*48-1:0]   lk_res_data;
  logic [7:0]        prq_valid;
  logic [8*173-1:0]  prq_data;
  logic [15:0]       prq_ready = '0;
  logic [7:0]        prs_valid = '0;
  logic [8*55-1:0]   prs_data = '0;
  logic [63:0]       prs_credit;
  logic              enable = 1'b0;
  logic [8:0]        allowance = 9'd32;
  logic              desc_load_valid = 1'b0;
  logic [2:0]        desc_load_index = '0;
  logic              desc_load_last = 1'b0;
  logic [61:0]       desc_load_data = '0;

  vsch_band dut (
    .core_clk     (clk),
    .cg_test      (1'b0),
    .stop_rst_n   (stop_rst_n),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (lk_req_ready),
    .lk_req_data  (lk_req_data),
    .lk_res_valid (lk_res_valid),
    .lk_res_ready (lk_res_ready),
    .lk_res_data  (lk_res_data),
    .prq_valid    (prq_valid),
    .prq_data     (prq_data),
    .prq_ready    (prq_ready),
    .prs_valid    (prs_valid),
    .prs_data     (prs_data),
    .prs_credit   (prs_credit),
    .enable       (enable),
    .allowance       (allowance),
    .desc_load_valid (desc_load_valid),
    .desc_load_index (desc_load_index),
    .desc_load_last  (desc_load_last),
    .desc_load_data  (desc_load_data)
  );

  real period_ns = 0.952;

  always begin
    #(period_ns / 2.0) clk = ~clk;
  end

  // Test settings
  string test_name = "random";
  int    seed = 1;
  int    errors = 0;
  int    cycle = 0;
  int    request_percent = 60;
  int    result_ready_percent = 70;
  int    drain_percent = 50;
  int    result_percent = 60;
  int    standin_depth = 4;
  bit    rough_ready = 1'b0;
  bit    sending = 1'b0;
  bit    check_waits = 1'b1;
  int    limit [8][8];
  bit    hold [8][2];
  bit    port_idle [8];
  logic [7:0] reset_seen = '0;
  int    enable_low = 0;
  int    load_start = -100;
  logic  load_seen = 1'b0;

  // Scoreboard
  lookup_t      lookups [bit [18:0]];
  logic [31:0]  expected_results [bit [18:0]];
  version_t     versions [$];
  int           in_flight [8][16];
  int           accepted [8];
  int           delivered [8];
  int           arrivals [8][2];
  int           arrivals_by_port [8][8];
  int           last_delivery [8];
  int           last_accept_cycle [8];
  int           first_accept [8][int];
  int           last_accept [8][int];
  int           waits = 0;
  logic [12:0]  sequence_number [8];
  logic [175:0] next_request [8];
  int           port_target [8];
  int           port_span [8];
  int           delivered_from [8][8];

  // Partition stand-ins
  int           standin_count [8][2];
  work_t        standin_queue [8][2][$];
  work_t        result_pool [8][$];
  int           credits [8][8];
  logic [54:0]  held_result [8];
  logic [7:0]   last_res_valid = '0;
  logic [7:0]   last_res_ready = '0;
  logic [47:0]  last_res_data [8];

  // Reference CRC, byte-wise from a table, to stay independent of the RTL
  logic [31:0] crc_table [256];

  function automatic logic [31:0] crc_step_byte(input logic [31:0] state, input logic [7:0] data);
    return (state << 8) ^ crc_table[state[31:24] ^ data];
  endfunction

  function automatic logic [31:0] crc_key(input logic [31:0] seed_value, input logic [127:0] key);
    logic [31:0] state;
    state = seed_value;
    for (int byte_index = 15; byte_index >= 0; byte_index--) begin
      state = crc_step_byte(state, key[byte_index*8 +: 8]);
    end
    return state;
  endfunction

  // Expected partition request for a lookup under one descriptor set
  function automatic logic [175:0] expected_entry(input logic [175:0] request, input logic [495:0] desc,
                                                  input logic [2:0] port);
    logic [61:0]  entry;
    logic [127:0] key;
    logic [31:0]  bucket;
    logic [31:0]  node;
    logic [3:0]   vault;
    key   = request[175:48];
    entry = desc[request[18:16]*62 +: 62];
    if (entry[61]) begin
      vault = key[115:112];
      node  = 32'(request[47:24]) + 32'(key[127:116]);
    end else begin
      bucket = crc_key(entry[31:0], key) & 32'((64'd1 << entry[36:32]) - 64'd1);
      vault  = bucket[3:0];
      node   = 32'(entry[60:37]) + (bucket >> 4);
    end
    return {vault, entry[61], port, request[15:0], node[23:0], key};
  endfunction

  function automatic logic [61:0] make_descriptor(input bit trie);
    logic [4:0] log2_buckets;
    log2_buckets = 5'($urandom_range(4, 24));
    return {trie, 24'($urandom), log2_buckets, 32'($urandom)};
  endfunction

  function automatic logic [495:0] random_descriptors();
    logic [495:0] desc;
    for (int index = 0; index < 8; index++) begin
      desc[index*62 +: 62] = make_descriptor(index >= 5);
    end
    return desc;
  endfunction

  // Requests: random, or aimed at one partition through a trie descriptor
  function automatic logic [175:0] make_request(input int port);
    logic [127:0] key;
    logic [2:0]   kind_type;
    key = {$urandom, $urandom, $urandom, $urandom};
    kind_type = 3'($urandom_range(0, 7));
    if (port_target[port] >= 0) begin
      kind_type = 3'd7;
      key[115:112] = 4'(port_target[port] + int'(sequence_number[port]) % port_span[port]);
      if (test_name == "virus") begin
        key[112] = sequence_number[port][0];
      end
    end
    return {key, 24'($urandom), 5'($urandom), kind_type, {3'(port), sequence_number[port]}};
  endfunction

  initial begin
    for (int index = 0; index < 256; index++) begin
      logic [31:0] value;
      value = {8'(index), 24'd0};
      for (int step = 0; step < 8; step++) begin
        value = value[31] ? ((value << 1) ^ 32'h04C11DB7) : (value << 1);
      end
      crc_table[index] = value;
    end
  end

  // Check the reference against CRC-32/MPEG-2 and two vectors made apart
  task automatic check_reference();
    logic [31:0] state;
    byte         message [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    state = 32'hFFFF_FFFF;
    foreach (message[index]) begin
      state = crc_step_byte(state, message[index]);
    end
    if (state != 32'h0376_E6E7) begin
      $error("reference CRC check value %h", state);
      errors++;
    end
    if (crc_key(32'hFFFF_FFFF, 128'h31323334353637383930414243444546) != 32'hF7B9_4D0F ||
        crc_key(32'h1234_5678, 128'h101112131415161718191A1B1C1D1E1F) != 32'hFFE7_868B) begin
      $error("reference CRC vectors differ");
      errors++;
    end
    $display("reference CRC checked");
  endtask

  function automatic bit [18:0] lookup_key(input logic [2:0] port, input logic [15:0] id);
    return {port, id};
  endfunction

  // Reset as the tree does, one stop per cycle, driven between edges
  task automatic apply_reset();
    enable <= 1'b0;
    for (int stop = 0; stop < 8; stop++) begin
      stop_rst_n[stop] <= 1'b0;
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    lookups.delete();
    expected_results.delete();
    for (int port = 0; port < 8; port++) begin
      accepted[port] = delivered[port];
    end
    for (int part = 0; part < 8; part++) begin
      for (int vault = 0; vault < 2; vault++) begin
        standin_count[part][vault] = 0;
        standin_queue[part][vault].delete();
      end
      result_pool[part].delete();
      for (int port = 0; port < 8; port++) begin
        credits[part][port] = limit[part][port];
      end
      for (int vault = 0; vault < 16; vault++) begin
        in_flight[part][vault] = 0;
      end
    end
    versions.delete();
    versions.push_back('{start_cycle: cycle, desc: reset_descriptors()});
    for (int port = 0; port < 8; port++) begin
      first_accept[port].delete();
      last_accept[port].delete();
    end
    for (int stop = 0; stop < 8; stop++) begin
      stop_rst_n[stop] <= 1'b1;
      @(negedge clk);
    end
    repeat (12) @(negedge clk);
    enable <= 1'b1;
  endtask

  // Requests into the ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= stop_rst_n;
    enable_low <= enable ? 0 : enable_low + 1;
    load_seen <= desc_load_valid;
    if (desc_load_valid && !load_seen) begin
      load_start = cycle - 1;
    end
    if (reset_seen == '1 && stop_rst_n == '1 && $isunknown({lk_req_ready, lk_res_valid, prq_valid, prs_credit})) begin
      $error("a control output is unknown after reset");
      errors++;
    end
    for (int port = 0; port < 8; port++) begin
      if (lk_req_ready[port] && enable_low > 10) begin
        $error("port %0d ready %0d cycles after enable fell", port, enable_low);
        errors++;
      end
      if (lk_req_ready[port] && !reset_seen[port] && !stop_rst_n[port] && cycle > 1) begin
        $error("port %0d ready in reset", port);
        errors++;
      end
      if (lk_req_valid[port] && lk_req_ready[port] && cycle - load_start >= port + 2 && cycle - load_start <= port + 9) begin
        $error("port %0d took a lookup while its descriptors were loading", port);
        errors++;
      end
      if (lk_req_valid[port] && lk_req_ready[port]) begin
        lookup_t entry;
        entry.port = 3'(port);
        entry.id = lk_req_data[port*176 +: 16];
        entry.request = lk_req_data[port*176 +: 176];
        entry.accept_cycle = cycle;
        entry.arrived = 1'b0;
        entry.vault = '0;
        lookups[lookup_key(entry.port, entry.id)] = entry;
        accepted[port]++;
        last_accept_cycle[port] = cycle;
        sequence_number[port]++;
        lk_req_valid[port] <= 1'b0;
      end
      if ((!lk_req_valid[port] || lk_req_ready[port]) && sending && !port_idle[port] && stop_rst_n[port] &&
          $urandom_range(0, 99) < request_percent) begin
        lk_req_valid[port] <= 1'b1;
        lk_req_data[port*176 +: 176] <= make_request(port);
      end
    end
  end

  // Partition inputs: check every lookup against the descriptors in force.
  // Partition stand-ins: drain the vault buffers, send results on credits.
  always @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      if (prq_valid[part] && !prq_ready[part*2 + prq_data[part*173 + 172]] && !rough_ready && stop_rst_n[part] &&
          reset_seen[part]) begin
        waits++;
      end
      if (prq_valid[part] && prq_ready[part*2 + prq_data[part*173 + 172]]) begin
        logic [172:0] got;
        bit [18:0]    key;
        bit           matched;
        int           used;
        got = prq_data[part*173 +: 173];
        key = lookup_key(got[170:168], got[167:152]);
        if (!lookups.exists(key) || lookups[key].arrived) begin
          $error("partition %0d got an unexpected lookup, port %0d id %h", part, got[170:168], got[167:152]);
          errors++;
        end else begin
          matched = 1'b0;
          used = -1;
          foreach (versions[index]) begin
            bit active;
            active = (index + 1 == versions.size()) || (versions[index+1].start_cycle >= lookups[key].accept_cycle - 20);
            if (active && versions[index].start_cycle <= cycle &&
                expected_entry(lookups[key].request, versions[index].desc, got[170:168]) == {3'(part), got}) begin
              used = matched ? -2 : index;
              matched = 1'b1;
            end
          end
          if (!matched) begin
            $error("partition %0d lookup port %0d id %h does not match its descriptor: %h", part, got[170:168],
                   got[167:152], got);
            errors++;
          end
          if (used >= 0) begin
            if (!first_accept[got[170:168]].exists(used) || first_accept[got[170:168]][used] > lookups[key].accept_cycle) begin
              first_accept[got[170:168]][used] = lookups[key].accept_cycle;
            end
            if (!last_accept[got[170:168]].exists(used) || last_accept[got[170:168]][used] < lookups[key].accept_cycle) begin
              last_accept[got[170:168]][used] = lookups[key].accept_cycle;
            end
          end
          lookups[key].arrived = 1'b1;
          lookups[key].vault = {3'(part), got[172]};
          in_flight[got[170:168]][{3'(part), got[172]}]++;
          if (in_flight[got[170:168]][{3'(part), got[172]}] > int'(allowance)) begin
            $error("port %0d has %0d lookups in flight to vault %0d", got[170:168],
                   in_flight[got[170:168]][{3'(part), got[172]}], {3'(part), got[172]});
            errors++;
          end
          arrivals[part][got[172]]++;
          arrivals_by_port[part][got[170:168]]++;
          standin_count[part][got[172]]++;
          standin_queue[part][got[172]].push_back('{port: got[170:168], id: got[167:152], vault: {3'(part), got[172]}});
        end
      end
    end
    for (int part = 0; part < 8; part++) begin
      if (!stop_rst_n[part]) begin
        prq_ready[part*2 +: 2] <= '0;
        prs_valid[part] <= 1'b0;
      end else begin
        for (int vault = 0; vault < 2; vault++) begin
          int next_count;
          next_count = standin_count[part][vault];
          if (!hold[part][vault] && next_count > 0 && $urandom_range(0, 99) < drain_percent) begin
            int pick;
            pick = $urandom_range(0, standin_queue[part][vault].size() - 1);
            result_pool[part].push_back(standin_queue[part][vault][pick]);
            standin_queue[part][vault].delete(pick);
            next_count--;
          end
          standin_count[part][vault] = next_count;
          prq_ready[part*2 + vault] <= (next_count < standin_depth) && !(rough_ready && $urandom_range(0, 99) < 20);
        end

        prs_valid[part] <= 1'b0;
        if (result_pool[part].size() > 0 && $urandom_range(0, 99) < result_percent) begin
          int pick;
          pick = $urandom_range(0, result_pool[part].size() - 1);
          if (credits[part][result_pool[part][pick].port] > 0) begin
            work_t       item;
            logic [31:0] outcome;
            item = result_pool[part][pick];
            result_pool[part].delete(pick);
            credits[part][item.port]--;
            outcome = $urandom;
            expected_results[lookup_key(item.port, item.id)] = outcome;
            prs_valid[part] <= 1'b1;
            prs_data[part*55 +: 55] <= {item.vault, item.port, item.id, outcome[31:30], outcome[29:0]};
          end
        end
      end

      for (int port = 0; port < 8; port++) begin
        if (prs_credit[part*8 + port] && stop_rst_n[part] && reset_seen[part]) begin
          credits[part][port]++;
          if (credits[part][port] > limit[part][port]) begin
            $error("partition %0d got a surplus credit for port %0d", part, port);
            errors++;
          end
        end
      end
    end
  end

  // Result ports
  always @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (last_res_valid[port] && !last_res_ready[port] && stop_rst_n[port] &&
          (!lk_res_valid[port] || lk_res_data[port*48 +: 48] != last_res_data[port])) begin
        $error("port %0d result changed before its transfer", port);
        errors++;
      end
      if (lk_res_valid[port] && lk_res_ready[port]) begin
        logic [47:0] got;
        bit [18:0]   key;
        got = lk_res_data[port*48 +: 48];
        key = lookup_key(3'(port), got[47:32]);
        if (!expected_results.exists(key) || expected_results[key][31:0] != {got[31:30], got[29:0]}) begin
          $error("port %0d got an unexpected result %h", port, got);
          errors++;
        end else begin
          expected_results.delete(key);
          in_flight[port][lookups[key].vault]--;
          delivered_from[port][lookups[key].vault[3:1]]++;
          lookups.delete(key);
          delivered[port]++;
          last_delivery[port] = cycle;
        end
      end
      last_res_valid[port] <= lk_res_valid[port] && stop_rst_n[port];
      last_res_ready[port] <= lk_res_ready[port];
      last_res_data[port] <= lk_res_data[port*48 +: 48];
      lk_res_ready[port] <= ($urandom_range(0, 99) < result_ready_percent);
    end
  end

  // Wait until every accepted lookup has come back and every credit too
  task automatic drain(input int budget);
    int idle;
    $display("draining at cycle %0d", cycle);
    sending = 1'b0;
    for (int port = 0; port < 8; port++) begin
      port_target[port] = -1;
    end
    idle = 0;
    while (idle < 100 && budget > 0) begin
      bit quiet;
      @(posedge clk);
      budget--;
      quiet = (lookups.size() == 0) && (lk_req_valid == '0);
      for (int part = 0; part < 8; part++) begin
        for (int port = 0; port < 8; port++) begin
          quiet &= (credits[part][port] == limit[part][port]);
        end
      end
      idle = quiet ? idle + 1 : 0;
    end
    if (budget == 0) begin
      $error("drain timed out with %0d lookups open", lookups.size());
      errors++;
      foreach (lookups[key]) begin
        $display("  open: port %0d id %h arrived %0d", lookups[key].port, lookups[key].id, lookups[key].arrived);
        break;
      end
    end
  endtask

  task automatic set_limits(input int value);
    for (int part = 0; part < 8; part++) begin
      for (int port = 0; port < 8; port++) begin
        limit[part][port] = value;
      end
    end
  endtask

  // Send a descriptor set as the register block does after a commit
  task automatic commit(input logic [495:0] desc);
    logic [495:0] beats;
    beats = desc;
    versions.push_back('{start_cycle: cycle, desc: desc});
    for (int index = 0; index < 8; index++) begin
      desc_load_valid <= 1'b1;
      desc_load_index <= 3'(index);
      desc_load_last  <= (index == 7);
      desc_load_data  <= beats[index*62 +: 62];
      @(negedge clk);
    end
    desc_load_valid <= 1'b0;
    desc_load_last  <= 1'b0;
  endtask

  function automatic logic [495:0] reset_descriptors();
    return {8{1'b0, 24'd0, 5'd4, 32'hFFFF_FFFF}};
  endfunction

  // Return between clock edges, so the main thread never drives the design
  // in the same step as an edge
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  // Directed: the allowance stops a port at exactly its count
  task automatic test_allowance();
    int earlier;
    int first_delivery;
    allowance <= 9'd3;
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = (port != 2);
    end
    port_target[2] = 9;
    hold[4][1] = 1'b1;
    request_percent = 100;
    sending = 1'b1;
    run_cycles(300);
    earlier = accepted[2];
    if (accepted[2] - delivered[2] != 5 || lk_req_ready[2]) begin
      $error("allowance 3: port 2 took %0d lookups, ready %b, expected 5 and 0", accepted[2] - delivered[2],
             lk_req_ready[2]);
      errors++;
    end
    if (in_flight[2][9] != 3) begin
      $error("allowance 3: %0d lookups reached vault 9", in_flight[2][9]);
      errors++;
    end
    $display("allowance 3: port 2 holds %0d lookups, %0d at the vault", accepted[2] - delivered[2], in_flight[2][9]);
    hold[4][1] = 1'b0;
    while (delivered[2] == 0) begin
      @(posedge clk);
    end
    first_delivery = last_delivery[2];
    while (accepted[2] == earlier) begin
      @(posedge clk);
    end
    $display("allowance 3: first result delivered at cycle %0d, next lookup taken at cycle %0d", first_delivery,
             last_accept_cycle[2]);
    if (last_accept_cycle[2] - first_delivery != 2) begin
      $error("allowance: port 2 took its next lookup %0d cycles after a delivery, expected 2",
             last_accept_cycle[2] - first_delivery);
      errors++;
    end
    run_cycles(1);
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = 1'b0;
    end
    run_cycles(300);
    if (accepted[2] <= earlier) begin
      $error("allowance: port 2 did not resume");
      errors++;
    end
  endtask

  // Directed: a full vault does not hold up the other vault of its partition
  task automatic test_other_vault();
    int earlier;
    int window;
    for (int port = 0; port < 8; port++) begin
      port_target[port] = -1;
    end
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = !(port == 0 || port == 3 || port == 5);
    end
    port_target[0] = 6;
    port_target[3] = 7;
    port_target[5] = 6;
    limit[3][3] = 15;
    credits[3][3] = 15;
    hold[3][0] = 1'b1;
    drain_percent = 100;
    result_percent = 100;
    result_ready_percent = 100;
    request_percent = 100;
    sending = 1'b1;
    run_cycles(200);
    earlier = arrivals[3][1];
    window = 400;
    run_cycles(window);
    $display("vault 6 full: vault 7 took %0d lookups in %0d cycles", arrivals[3][1] - earlier, window);
    if (arrivals[3][1] - earlier < window * 45 / 100) begin
      $error("vault 7 starved behind the full vault 6");
      errors++;
    end
    hold[3][0] = 1'b0;
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = 1'b0;
    end
  endtask

  // Directed: port p to partition p + 1, alternating vaults, every lane busy
  task automatic test_virus();
    int part_before [8];
    int port_before [8];
    int window;
    for (int port = 0; port < 8; port++) begin
      port_target[port] = ((port + 1) % 8) * 2;
      limit[(port + 1) % 8][port] = 15;
      credits[(port + 1) % 8][port] = 15;
    end
    request_percent = 100;
    result_ready_percent = 100;
    drain_percent = 100;
    result_percent = 100;
    standin_depth = 8;
    sending = 1'b1;
    run_cycles(300);
    for (int index = 0; index < 8; index++) begin
      part_before[index] = arrivals[index][0] + arrivals[index][1];
      port_before[index] = delivered[index];
    end
    window = 2000;
    run_cycles(window);
    for (int index = 0; index < 8; index++) begin
      int part_rate;
      int port_rate;
      part_rate = (arrivals[index][0] + arrivals[index][1] - part_before[index]) * 1000 / window;
      port_rate = (delivered[index] - port_before[index]) * 1000 / window;
      $display("virus: partition %0d takes %0d, port %0d delivers %0d lookups per 1000 cycles", index, part_rate,
               index, port_rate);
      if (part_rate < 990 || port_rate < 990) begin
        $error("virus: a lane is not busy every cycle");
        errors++;
      end
    end
  endtask

  // Directed: round-robin shares at an onward lane and a partition input
  task automatic test_fair();
    int earlier [8][8];
    int share [8][8];
    int window;
    int total;
    int part_of_port [8] = '{2, 2, 3, 3, 3, 5, 5, 5};
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = (port == 5);
      port_target[port] = part_of_port[port] * 2;
    end
    for (int port = 0; port < 8; port++) begin
      limit[part_of_port[port]][port] = (part_of_port[port] == 3) ? 5 : 8;
      credits[part_of_port[port]][port] = limit[part_of_port[port]][port];
    end
    request_percent = 100;
    result_ready_percent = 100;
    drain_percent = 100;
    result_percent = 100;
    standin_depth = 8;
    sending = 1'b1;
    run_cycles(300);
    earlier = arrivals_by_port;
    window = 2000;
    run_cycles(window);
    foreach (part_of_port[port]) begin
      if (!port_idle[port]) begin
        total = 0;
        for (int source = 0; source < 8; source++) begin
          total += arrivals_by_port[part_of_port[port]][source] - earlier[part_of_port[port]][source];
        end
        share[part_of_port[port]][port] = (arrivals_by_port[part_of_port[port]][port] - earlier[part_of_port[port]][port]) *
                                          100 / total;
        $display("fair: port %0d has %0d%% of partition %0d's %0d lookups", port, share[part_of_port[port]][port],
                 part_of_port[port], total);
        if (share[part_of_port[port]][port] < ((part_of_port[port] == 3) ? 25 : 40)) begin
          $error("fair: port %0d is starved at partition %0d", port, part_of_port[port]);
          errors++;
        end
      end
    end
  endtask

  // Uniform destinations at full offered load, for the lane capacity
  task automatic test_uniform();
    int earlier;
    int window;
    request_percent = 100;
    result_ready_percent = 100;
    drain_percent = 100;
    result_percent = 100;
    standin_depth = 8;
    sending = 1'b1;
    run_cycles(500);
    earlier = 0;
    for (int part = 0; part < 8; part++) begin
      earlier += arrivals[part][0] + arrivals[part][1];
    end
    window = 4000;
    run_cycles(window);
    for (int part = 0; part < 8; part++) begin
      earlier -= arrivals[part][0] + arrivals[part][1];
    end
    $display("FIGURE band_lookups_per_kcycle %0d", -earlier * 1000 / window);
    if (-earlier * 1000 / window < 3000) begin
      $error("uniform: band carries fewer than 3 lookups per cycle");
      errors++;
    end
  endtask

  // Hot vaults: ports 0 to 2 send to vault 7 and ports 3 to 7 to vault 6
  // (starve_west: port 3 alone to vault 7), both always ready; every port
  // must reach partition 3
  task automatic test_starve();
    int earlier [8];
    int window;
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = 1'b0;
      port_target[port] = (test_name == "starve_west") ? ((port == 3) ? 7 : 6) : ((port < 3) ? 7 : 6);
      limit[3][port] = 2;
      credits[3][port] = 2;
    end
    request_percent = 100;
    result_ready_percent = 100;
    drain_percent = 100;
    void'($value$plusargs("drain=%d", drain_percent));
    result_percent = 100;
    standin_depth = 8;
    sending = 1'b1;
    run_cycles(300);
    earlier = arrivals_by_port[3];
    window = 4000;
    run_cycles(window);
    for (int port = 0; port < 8; port++) begin
      $display("starve: port %0d sent %0d lookups to partition 3 in %0d cycles (accepted %0d)", port,
               arrivals_by_port[3][port] - earlier[port], window, accepted[port]);
    end
    for (int port = 0; port < 8; port++) begin
      if (arrivals_by_port[3][port] - earlier[port] == 0) begin
        $error("starve: port %0d got no lookup into partition 3 in %0d cycles", port, window);
        errors++;
      end
    end
  endtask

  // Hold the counts of one saturated lane to the equal-share rule. A lane
  // arbiter of weight w that sees both sides asking passes w through
  // lookups and then one local. In any k consecutive lookups leaving it,
  // the local port then has k / (w + 1) within less than 1, and the through
  // ports share k w / (w + 1) within less than 1 consecutive lookups from
  // the stop behind, which adds less than 1 / w to their error. Summed from
  // the far end, with w = 1 to n - 1, each of the n ports has its k / n
  // within 1 + 1/2 + ... + 1/(n - 1), which is 2.45 lookups for seven ports
  // in a window of any length. The counts sum to k, so k / n is their mean.
  task automatic check_shares(input string name, input string source, input int count [8], input bit active [8],
                              input int least);
    int  ports;
    int  total;
    real mean;
    real bound;
    ports = 0;
    total = 0;
    foreach (count[port]) begin
      if (active[port]) begin
        ports++;
        total += count[port];
      end
    end
    mean = real'(total) / real'(ports);
    bound = 0.0;
    for (int weight = 1; weight < ports; weight++) begin
      bound += 1.0 / real'(weight);
    end
    $display("%s: %0d transfers from %0d sources, mean %.2f, bound %.2f", name, total, ports, mean, bound);
    foreach (count[port]) begin
      if (active[port]) begin
        $display("%s: %s %0d sent %0d, %.1f%% of the lane, %.2f from the mean", name, source, port, count[port],
                 100.0 * real'(count[port]) / real'((total > 0) ? total : 1), real'(count[port]) - mean);
        if (real'(count[port]) - mean > bound || mean - real'(count[port]) > bound) begin
          $error("%s: %s %0d sent %0d, mean %.2f, bound %.2f", name, source, port, count[port], mean, bound);
          errors++;
        end
      end
    end
    if (total < least) begin
      $error("%s: the lane carried %0d, fewer than %0d, so it was not saturated", name, total, least);
      errors++;
    end
  endtask

  // Saturated steering lane: every port behind it sends to the partition
  // at its end, which is always ready. The end port stays idle, because its
  // own lookups meet the lane at the partition input in a round robin.
  task automatic test_share_lane(input bit east);
    int    part;
    int    earlier [8];
    int    count [8];
    bit    active [8];
    int    window;
    string name;
    part = east ? 7 : 0;
    name = east ? "share_east" : "share_west";
    for (int port = 0; port < 8; port++) begin
      active[port] = (port != part);
      port_idle[port] = !active[port];
      port_target[port] = part * 2;
    end
    request_percent = 100;
    result_ready_percent = 100;
    drain_percent = 100;
    result_percent = 100;
    standin_depth = 8;
    sending = 1'b1;
    run_cycles(300);
    earlier = arrivals_by_port[part];
    window = 4000;
    $display("%s: counting lookups into partition %0d for %0d cycles from cycle %0d", name, part, window, cycle);
    run_cycles(window);
    foreach (count[port]) begin
      count[port] = arrivals_by_port[part][port] - earlier[port];
    end

    // One vault takes a lookup every other cycle
    check_shares(name, "port", count, active, window * 45 / 100);
  endtask

  // Saturated return lane: port 0 sends to both vaults of partitions 1 to 7
  // in turn while the stand-ins hold every result, until the allowance
  // stops it. The stand-ins then send, and port 0's deliveries are counted
  // by partition while every partition still has results waiting.
  task automatic test_share_return();
    int earlier [8];
    int count [8];
    bit active [8];
    int start;
    int skip;
    int window;
    for (int port = 0; port < 8; port++) begin
      port_idle[port] = (port != 0);
    end
    port_target[0] = 2;
    port_span[0] = 14;
    for (int part = 0; part < 8; part++) begin
      active[part] = (part != 0);
      limit[part][0] = 8;
      credits[part][0] = 8;
    end
    request_percent = 100;
    result_ready_percent = 100;
    drain_percent = 100;
    result_percent = 0;
    standin_depth = 8;
    sending = 1'b1;
    run_cycles(800);
    sending = 1'b0;
    run_cycles(100);
    foreach (count[part]) begin
      count[part] = result_pool[part].size();
    end
    for (int part = 1; part < 8; part++) begin
      $display("share_return: partition %0d holds %0d results for port 0", part, count[part]);
      if (count[part] < 64) begin
        $error("share_return: partition %0d holds %0d results, fewer than two vaults' allowance", part, count[part]);
        errors++;
      end
    end

    // Skip the results that pass before the far partitions reach the lane
    start = delivered[0];
    skip = 28;
    window = 280;
    result_percent = 100;
    while (delivered[0] < start + skip) begin
      @(negedge clk);
    end
    earlier = delivered_from[0];
    $display("share_return: counting %0d results into port 0 from cycle %0d", window, cycle);
    while (delivered[0] < start + skip + window) begin
      @(negedge clk);
    end
    foreach (count[part]) begin
      count[part] = delivered_from[0][part] - earlier[part];
    end
    check_shares("share_return", "partition", count, active, window);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("band unit test %s, seed %0d", test_name, seed);
    set_limits(2);
    for (int port = 0; port < 8; port++) begin
      port_target[port] = -1;
      port_span[port] = 1;
      port_idle[port] = 1'b0;
      sequence_number[port] = '0;
      for (int part = 0; part < 8; part++) begin
        credits[part][port] = limit[part][port];
      end
    end
    check_reference();
    apply_reset();
    commit(random_descriptors());

    case (test_name)
      "random": begin
        $display("random traffic, partitions ready as registered buffers");
        sending = 1'b1;
        run_cycles(3000);
        if (waits != 0) begin
          $error("a partition input register waited %0d cycles on its vault", waits);
          errors++;
        end
        $display("partition ready falling at random");
        rough_ready = 1'b1;
        check_waits = 1'b0;
        run_cycles(2000);
        rough_ready = 1'b0;
        $display("enable low for 300 cycles");
        enable <= 1'b0;
        run_cycles(300);
        enable <= 1'b1;
        run_cycles(500);
        drain(20000);
      end
      "commit": begin
        sending = 1'b1;
        for (int step = 0; step < 40; step++) begin
          run_cycles($urandom_range(20, 120));
          commit(random_descriptors());
        end
        drain(20000);
      end
      "allowance": begin
        test_allowance();
        drain(20000);
      end
      "other_vault": begin
        test_other_vault();
        drain(20000);
      end
      "virus": begin
        test_virus();
        drain(20000);
      end
      "fair": begin
        test_fair();
        drain(20000);
      end
      "starve", "starve_west": begin
        test_starve();
        drain(20000);
      end
      "uniform": begin
        test_uniform();
        drain(20000);
      end
      "share_west", "share_east": begin
        test_share_lane(test_name == "share_east");
        drain(20000);
      end
      "share_return": begin
        test_share_return();
        drain(20000);
      end
      "reset": begin
        sending = 1'b1;
        run_cycles(1500);
        $display("reset in mid-traffic at cycle %0d", cycle);
        sending = 1'b0;
        apply_reset();
        sending = 1'b1;
        run_cycles(200);
        commit(random_descriptors());
        run_cycles(1500);
        drain(20000);
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    // Each port switches descriptor sets at one point of its request order
    for (int port = 0; port < 8; port++) begin
      foreach (last_accept[port][older]) begin
        foreach (first_accept[port][newer]) begin
          if (newer > older && first_accept[port][newer] < last_accept[port][older]) begin
            $error("port %0d used descriptor set %0d after set %0d", port, older, newer);
            errors++;
          end
        end
      end
    end

    if (check_waits && waits != 0) begin
      $error("a partition input register waited %0d cycles on its vault", waits);
      errors++;
    end
    $display("accepted %0d lookups, delivered %0d", accepted.sum(), delivered.sum());
    if (errors == 0 && accepted.sum() > 0 && accepted.sum() == delivered.sum()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 80000) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
