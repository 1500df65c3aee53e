// Unit testbench of the register slave, bridge and register block

`timescale 1ns/1ps

module vsch_ctrl_unit_tb;

  localparam real CORE_HALF = 0.476;
  localparam real FAB_HALF = 1.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam real FAB_RESET_NS = 10.0;

  // A run may shorten the core reset of the sweep below the contract minimum
  real core_reset_ns = CORE_RESET_NS;

  localparam logic [31:0] ID_VALUE = 32'h5653_4348;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  logic         hsel = 1'b0;
  logic [31:0]  haddr = 32'd0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = 32'd0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         cg_test;
  logic [7:0]   stop_rst_n;
  logic         enable;
  logic [8:0]   allowance;
  logic         desc_load_valid;
  logic [2:0]   desc_load_index;
  logic         desc_load_last;
  logic [61:0]  desc_load_data;
  logic [7:0]   rb_valid;
  logic [7:0]   rb_write;
  logic [31:0]  rb_addr;
  logic [255:0] rb_wdata;
  logic [7:0]   rb_rvalid;
  logic [255:0] rb_rdata;

  int errors = 0;
  int seed = 1;
  bit started = 0;

  // Report a failure and go on
  function automatic void fail(string message);
    $display("FAIL at %0t: %s", $realtime, message);
    errors++;
  endfunction

  // Run both clocks, asynchronous to each other
  initial begin
    #0.313;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    forever #(FAB_HALF) fab_clk = !fab_clk;
  end

  vsch_ctrl dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr[11:0]),
    .ahb_active    (htrans[1]),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .cg_test       (cg_test),
    .stop_rst_n    (stop_rst_n),
    .enable        (enable),
    .allowance     (allowance),
    .desc_load_valid (desc_load_valid),
    .desc_load_index (desc_load_index),
    .desc_load_last  (desc_load_last),
    .desc_load_data  (desc_load_data),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_rvalid     (rb_rvalid),
    .rb_rdata      (rb_rdata)
  );

  // Model the partitions' register slices
  logic [31:0] part_reg [8][16];
  int          part_writes [8][16];
  realtime     part_write_time [8][16];
  realtime     part_reset_time [8];

  function automatic logic [31:0] part_reset_value(int q, int w);
    if (w == 9) begin
      return 32'd28;
    end
    if (w == 10) begin
      return 32'h2222_2222;
    end
    return 32'hA000_0000 | (q << 8) | w;
  endfunction

  for (genvar q = 0; q < 8; q++) begin : g_part
    logic        seen_valid;
    logic        seen_write;
    logic [3:0]  seen_addr;
    logic [31:0] seen_wdata;
    logic        answer_valid;
    logic [31:0] answer_data;

    always @(posedge core_clk) begin
      if (!stop_rst_n[q]) begin
        if (rb_valid[q] && started) begin
          fail($sformatf("partition %0d got a register request while in reset", q));
        end
        seen_valid <= 1'b0;
        answer_valid <= 1'b0;
        for (int w = 0; w < 16; w++) begin
          part_reg[q][w] <= part_reset_value(q, w);
        end
        part_reset_time[q] <= $realtime;
      end else begin
        seen_valid <= rb_valid[q];
        seen_write <= rb_write[q];
        seen_addr <= rb_addr[q*4 +: 4];
        seen_wdata <= rb_wdata[q*32 +: 32];
        answer_valid <= seen_valid;
        answer_data <= part_reg[q][seen_addr];
        if (seen_valid && seen_write) begin
          part_reg[q][seen_addr] <= seen_wdata;
          part_writes[q][seen_addr]++;
          part_write_time[q][seen_addr] = $realtime;
        end
      end
    end

    assign rb_rvalid[q] = answer_valid;
    assign rb_rdata[q*32 +: 32] = answer_data;
  end

  // Count every register write that lands in the core
  int      core_writes [1024];
  realtime core_write_time [1024];
  realtime core_regs_reset_time;

  always @(posedge core_clk) begin
    if (!dut.core_rst_sync_n) begin
      core_regs_reset_time = $realtime;
    end
    if (dut.u_regs.access_valid && dut.u_regs.access_write) begin
      core_writes[dut.u_regs.access_addr]++;
      core_write_time[dut.u_regs.access_addr] = $realtime;
    end
  end

  // Check the ERROR response and the bridge handshake on every edge
  logic previous_error_first = 1'b0;

  always @(posedge fab_clk) begin
    if (fab_rst_n && dut.fab_rst_sync_n) begin
      if (previous_error_first && !(hresp && hreadyout)) begin
        fail("ERROR response not held for its second cycle");
      end
    end
    previous_error_first <= hresp && !hreadyout;
  end

  // Check that either reset holds both halves of the bridge idle
  logic previous_fab_in_core = 1'b1;
  logic previous_core_in_core = 1'b1;
  logic previous_core_in_fab = 1'b1;
  logic previous_fab_in_fab = 1'b1;

  always @(posedge core_clk) begin
    if ((!previous_fab_in_core || !previous_core_in_core) && dut.bridge_ack) begin
      fail("acknowledge high while the core side sees a reset");
    end
    previous_fab_in_core <= dut.fab_rst_core_n;
    previous_core_in_core <= dut.core_rst_sync_n;
  end

  always @(posedge fab_clk) begin
    if ((!previous_core_in_fab || !previous_fab_in_fab) && dut.bridge_req) begin
      fail("request high while the fab side sees a reset");
    end
    previous_core_in_fab <= dut.core_rst_fab_n;
    previous_fab_in_fab <= dut.fab_rst_sync_n;
  end

  // Check that the register bus data moves only with a request or response
  logic [36:0] previous_forward [8];
  logic [7:0]  previous_upstream;
  logic        previous_cg_test;

  always @(posedge core_clk) begin
    for (int q = 0; q < 8; q++) begin
      logic [36:0] forward;
      forward = {rb_write[q], rb_addr[q*4 +: 4], rb_wdata[q*32 +: 32]};
      if (started && forward !== previous_forward[q] && !previous_upstream[q] && !previous_cg_test) begin
        fail($sformatf("register bus data at stop %0d changed without a request", q));
      end
      previous_forward[q] <= forward;
    end
    previous_upstream <= {dut.u_bus.forward_valid[6:0], dut.u_bus.bus_valid};
    previous_cg_test <= cg_test;
  end

  // Check that no partition response arrives unasked
  always @(posedge core_clk) begin
    if (started && dut.core_rst_sync_n && dut.u_regs.bus_rvalid && dut.u_regs.outstanding == 4'd0) begin
      fail("register bus response with no access outstanding");
    end
  end

  // Model an ingress copy of the active set, loaded beat by beat
  logic [61:0] load_copy [8];
  logic [61:0] desc_active [8];
  int          load_beats = 0;
  int          load_sets = 0;
  int          expected_index = 0;

  always @(posedge core_clk) begin
    if (!stop_rst_n[0]) begin
      foreach (desc_active[d]) desc_active[d] <= desc_reset_value();
      expected_index <= 0;
    end else if (desc_load_valid && started) begin
      if (desc_load_index != 3'(expected_index) || desc_load_last != (expected_index == 7)) begin
        fail($sformatf("descriptor beat index %0d last %0d, expected index %0d", desc_load_index, desc_load_last, expected_index));
      end
      load_copy[desc_load_index] = desc_load_data;
      load_beats++;
      expected_index <= desc_load_last ? 0 : expected_index + 1;
      if (desc_load_last) begin
        desc_active <= load_copy;
        load_sets++;
      end
    end else if (expected_index != 0) begin
      fail("descriptor beats not on consecutive cycles");
      expected_index <= 0;
    end
  end

  // Perform one AHB-Lite transfer; the master drops it when its reset asserts
  realtime response_time;
  realtime address_time;
  realtime fab_reset_start;

  task automatic transfer(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int result);
    bit lost = 0;
    @(posedge fab_clk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    address_time = $realtime;
    do begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        lost = 1;
      end
    end while (!hreadyout && !lost);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    if (!lost) begin
      do begin
        @(posedge fab_clk);
        if (!fab_rst_n) begin
          lost = 1;
        end
      end while (!hreadyout && !lost);
    end
    response_time = $realtime;
    rdata = hrdata;
    if (lost) begin
      result = LOST;
    end else begin
      result = hresp ? ERROR : OKAY;
    end
  endtask

  // Run transfers back to back, each address phase inside the previous data phase
  task automatic pipelined(input int count, input logic [31:0] addr [16], input logic write [16],
                           input logic [31:0] wdata [16], output logic [31:0] rdata [16], output int result [16]);
    @(posedge fab_clk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr[0];
    hwrite = write[0];
    hsize = 3'd2;
    do @(posedge fab_clk); while (!hreadyout);
    for (int n = 0; n < count; n++) begin
      #0.1;
      hwdata = wdata[n];
      if (n + 1 < count) begin
        haddr = addr[n+1];
        hwrite = write[n+1];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      do @(posedge fab_clk); while (!hreadyout);
      rdata[n] = hrdata;
      result[n] = hresp ? ERROR : OKAY;
    end
  endtask

  task automatic write_expect(input logic [31:0] addr, input logic [31:0] wdata, input int expected);
    logic [31:0] rdata;
    int result;
    transfer(1'b1, addr, wdata, 3'd2, rdata, result);
    if (result != expected) begin
      fail($sformatf("write 0x%03h: response %0d, expected %0d", addr, result, expected));
    end
  endtask

  task automatic read_expect(input logic [31:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    int result;
    transfer(1'b0, addr, 32'd0, 3'd2, rdata, result);
    if (result != OKAY || rdata !== value) begin
      fail($sformatf("read 0x%03h: response %0d data 0x%08h, expected OKAY 0x%08h", addr, result, rdata, value));
    end
  endtask

  task automatic error_expect(input logic write, input logic [31:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    int result;
    int core_before;
    int part_before;
    core_before = 0;
    part_before = 0;
    foreach (core_writes[i]) core_before += core_writes[i];
    foreach (part_writes[q, w]) part_before += part_writes[q][w];
    transfer(write, addr, 32'hDEAD_BEEF, size, rdata, result);
    repeat (30) @(posedge core_clk);
    foreach (core_writes[i]) core_before -= core_writes[i];
    foreach (part_writes[q, w]) part_before -= part_writes[q][w];
    if (result != ERROR || core_before != 0 || part_before != 0) begin
      fail($sformatf("%s 0x%08h size %0d: response %0d, %0d landings, expected ERROR and none",
             write ? "write" : "read", addr, size, result, -(core_before + part_before)));
    end
  endtask

  // Hold each reset for its contract minimum, from a random phase
  real fab_reset_ns = FAB_RESET_NS;

  task automatic pulse_reset(input bit core, input bit fab);
    #($urandom_range(0, 1999) / 1000.0);
    if (core) core_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    fab_reset_start = $realtime;
    if (core && fab) begin
      #(core_reset_ns);
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end else if (core) begin
      #(core_reset_ns);
      core_rst_n = 1'b1;
    end else begin
      #(fab_reset_ns);
      fab_rst_n = 1'b1;
    end
  endtask

  task automatic settle;
    repeat (40) @(posedge fab_clk);
  endtask

  function automatic logic [61:0] desc_reset_value;
    return {1'b0, 24'd0, 5'd4, 32'hFFFF_FFFF};
  endfunction

  task automatic check_reset_state;
    read_expect(32'h000, ID_VALUE);
    read_expect(32'h004, 32'd0);
    read_expect(32'h008, 32'd0);
    read_expect(32'h00C, 32'd28);
    read_expect(32'h010, 32'd30);
    read_expect(32'h014, 32'h2222_2222);
    for (int d = 0; d < 8; d++) begin
      read_expect(32'h100 + 16 * d, 32'd0);
      read_expect(32'h104 + 16 * d, 32'd4);
      read_expect(32'h108 + 16 * d, 32'hFFFF_FFFF);
    end
    if (enable !== 1'b0 || allowance !== 9'd30) begin
      fail("configuration outputs not at reset values");
    end
    for (int d = 0; d < 8; d++) begin
      if (desc_active[d] !== desc_reset_value()) begin
        fail($sformatf("active descriptor %0d not at reset value", d));
      end
    end
  endtask

  // Measure one transfer in fab_clk cycles
  int transfer_cycles;

  task automatic measure(input logic [31:0] addr);
    logic [31:0] rdata;
    int result;
    realtime start;
    start = $realtime;
    transfer(1'b0, addr, 32'd0, 3'd2, rdata, result);
    transfer_cycles = int'(($realtime - start) / (2 * FAB_HALF));
  endtask

  // Reset one domain at fab cycle k of a transfer and judge the outcome
  int outcome [3][2];

  task automatic reset_in_transfer(input bit core, input bit fab, input logic write,
                                   input logic [31:0] addr, input int k);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] expected;
    logic [9:0]  word;
    int          result;
    int          landed;
    realtime     land_time;
    bit          partition;
    int          q;
    int          w;

    word = addr[11:2];
    partition = addr[11:10] != 2'b00;
    q = {addr[11], addr[9:8]};
    w = addr[5:2];
    reset_value = partition ? part_reset_value(q, w) : 32'd30;
    new_value = 32'd100 + k;

    // Set a known old value first
    old_value = 32'd7;
    write_expect(addr, old_value, OKAY);
    core_writes[word] = 0;
    part_writes[q][w] = 0;

    fork
      transfer(write, addr, new_value, 3'd2, rdata, result);
      begin
        repeat (k) @(posedge fab_clk);
        pulse_reset(core, fab);
      end
    join
    wait (core_rst_n && fab_rst_n);
    settle();
    repeat (30) @(posedge core_clk);

    landed = partition ? part_writes[q][w] : core_writes[word];
    outcome[result][landed > 0]++;
    land_time = partition ? part_write_time[q][w] : core_write_time[word];
    if (!write && landed != 0) begin
      fail($sformatf("read at cycle %0d: a write landed", k));
    end
    if (landed > 1) begin
      fail($sformatf("%s reset at cycle %0d: write landed %0d times", core ? "core" : "fab", k, landed));
    end
    if (write && result == OKAY && landed != 1) begin
      fail($sformatf("%s reset at cycle %0d: OKAY write landed %0d times", core ? "core" : "fab", k, landed));
    end
    if (!write && result == OKAY && rdata !== old_value) begin
      fail($sformatf("%s reset at cycle %0d: OKAY read returned 0x%08h", core ? "core" : "fab", k, rdata));
    end
    // A transfer started after the master's own reset may see ERROR from the slave
    if (fab && !core && result == ERROR && address_time < fab_reset_start) begin
      fail($sformatf("fab reset at cycle %0d: master saw ERROR while in its own reset", k));
    end
    // A write after the ERROR must have been wiped by the reset that caused it
    if (core && result == ERROR && landed == 1) begin
      if (!partition && land_time > response_time) begin
        fail($sformatf("core reset at cycle %0d: write landed after the ERROR", k));
      end
      if (partition && land_time > part_reset_time[q]) begin
        fail($sformatf("core reset at cycle %0d: partition write landed after the partition reset", k));
      end
    end

    // Read back what must be there now; a short reset can end before the write lands
    if (core && write && landed == 1 && land_time > (partition ? part_reset_time[q] : core_regs_reset_time)) begin
      expected = new_value;
    end else if (core) begin
      expected = reset_value;
    end else if (write && landed == 1) begin
      expected = new_value;
    end else begin
      expected = old_value;
    end
    read_expect(addr, expected);
  endtask

  // Main sequence
  initial begin
    logic [31:0] rdata;
    int result;
    int changes;

    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
      $display("core reset of the sweep shortened to %0.1f ns", core_reset_ns);
    end
    void'($urandom(seed));
    $display("vsch_ctrl unit: seed %0d", seed);

    foreach (core_writes[i]) core_writes[i] = 0;
    foreach (part_writes[q, w]) part_writes[q][w] = 0;

    fork
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(FAB_RESET_NS + 3.1);
        fab_rst_n = 1'b1;
      end
    join
    settle();
    started = 1;
    load_beats = 0;
    load_sets = 0;

    $display("reset values");
    if ($isunknown({hreadyout, hresp, cg_test, stop_rst_n, enable, allowance, desc_load_valid, rb_valid})) begin
      fail("control output unknown after reset");
    end
    check_reset_state();

    $display("core registers");
    write_expect(32'h004, 32'hFFFF_FFFF, OKAY);
    read_expect(32'h004, 32'd1);
    if (enable !== 1'b1) begin
      fail("enable not set");
    end
    write_expect(32'h000, 32'h1234_5678, OKAY);
    read_expect(32'h000, ID_VALUE);
    write_expect(32'h010, 32'hFFFF_F0FF, OKAY);
    read_expect(32'h010, 32'h0FF);
    if (allowance !== 9'h0FF) begin
      fail($sformatf("allowance output 0x%03h", allowance));
    end
    write_expect(32'h004, 32'd0, OKAY);
    read_expect(32'h004, 32'd0);

    $display("broadcast writes");
    foreach (part_writes[q, w]) part_writes[q][w] = 0;
    write_expect(32'h00C, 32'h0000_02A5, OKAY);
    read_expect(32'h00C, 32'h25);
    write_expect(32'h014, 32'h1234_5678, OKAY);
    read_expect(32'h014, 32'h1234_5678);
    for (int q = 0; q < 8; q++) begin
      if (part_writes[q][9] != 1 || part_reg[q][9] !== 32'h25) begin
        fail($sformatf("partition %0d BANK_TIME copy: %0d writes, value 0x%08h", q, part_writes[q][9], part_reg[q][9]));
      end
      if (part_writes[q][10] != 1 || part_reg[q][10] !== 32'h1234_5678) begin
        fail($sformatf("partition %0d RESULT_LIMIT copy: %0d writes", q, part_writes[q][10]));
      end
      read_expect(32'h400 + 32'h100 * q + 4 * 9, 32'h25);
      read_expect(32'h400 + 32'h100 * q + 4 * 10, 32'h1234_5678);
    end

    $display("descriptors and commit");
    for (int d = 0; d < 8; d++) begin
      write_expect(32'h100 + 16 * d, {d[0], 7'h7F, 24'h10_0000 + 24'(d)}, OKAY);
      write_expect(32'h104 + 16 * d, 32'hFFFF_FFE0 | (5'd4 + 5'(d)), OKAY);
      write_expect(32'h108 + 16 * d, 32'hC0DE_0000 + d, OKAY);
    end
    for (int d = 0; d < 8; d++) begin
      read_expect(32'h100 + 16 * d, {d[0], 7'h00, 24'h10_0000 + 24'(d)});
      read_expect(32'h104 + 16 * d, 32'd4 + d);
      read_expect(32'h108 + 16 * d, 32'hC0DE_0000 + d);
      if (desc_active[d] !== desc_reset_value()) begin
        fail($sformatf("active descriptor %0d changed before COMMIT", d));
      end
    end
    write_expect(32'h008, 32'hFFFF_FFFE, OKAY);
    if (load_beats != 0) begin
      fail("COMMIT of 0 sent descriptors");
    end
    write_expect(32'h008, 32'd1, OKAY);
    read_expect(32'h008, 32'd0);
    if (load_beats != 8 || load_sets != 1) begin
      fail($sformatf("COMMIT sent %0d beats in %0d sets", load_beats, load_sets));
    end
    for (int d = 0; d < 8; d++) begin
      if (desc_active[d] !== {d[0], 24'h10_0000 + 24'(d), 5'd4 + 5'(d), 32'hC0DE_0000 + d}) begin
        fail($sformatf("active descriptor %0d wrong after COMMIT", d));
      end
    end

    // Write a shadow right behind a commit: the beats must carry the old value
    begin
      logic [31:0] addr [16];
      logic        write [16];
      logic [31:0] wdata [16];
      logic [31:0] values [16];
      int          results [16];
      addr[0] = 32'h008;
      write[0] = 1'b1;
      wdata[0] = 32'd1;
      addr[1] = 32'h178;
      write[1] = 1'b1;
      wdata[1] = 32'h1234_5678;
      pipelined(2, addr, write, wdata, values, results);
      if (load_sets != 2 || desc_active[7][31:0] !== 32'hC0DE_0007) begin
        fail("shadow write behind a COMMIT reached the active set");
      end
      read_expect(32'h178, 32'h1234_5678);
    end

    $display("partition windows");
    for (int q = 0; q < 8; q++) begin
      for (int w = 0; w < 11; w++) begin
        write_expect(32'h400 + 32'h100 * q + 4 * w, 32'h5A00_0000 | (q << 8) | w, OKAY);
      end
    end
    for (int q = 7; q >= 0; q--) begin
      for (int w = 0; w < 11; w++) begin
        read_expect(32'h400 + 32'h100 * q + 4 * w, 32'h5A00_0000 | (q << 8) | w);
      end
    end

    $display("back-to-back transfers");
    begin
      logic [31:0] addr [16];
      logic        write [16];
      logic [31:0] wdata [16];
      logic [31:0] values [16];
      int          results [16];
      for (int n = 0; n < 16; n++) begin
        write[n] = n % 2 == 0;
        addr[n] = n % 4 < 2 ? 32'h010 : 32'h704;
        wdata[n] = 32'd40 + n;
      end
      pipelined(16, addr, write, wdata, values, results);
      for (int n = 0; n < 16; n++) begin
        if (results[n] != OKAY || (!write[n] && values[n] !== 32'd40 + n - 1)) begin
          fail($sformatf("back-to-back transfer %0d: response %0d data 0x%08h", n, results[n], values[n]));
        end
      end
      addr[0] = 32'h00C;
      write[0] = 1'b1;
      wdata[0] = 32'd30;
      addr[1] = 32'hB24;
      write[1] = 1'b0;
      addr[2] = 32'h400;
      write[2] = 1'b0;
      pipelined(3, addr, write, wdata, values, results);
      if (values[1] !== 32'd30 || values[2] !== 32'h5A00_0000) begin
        fail($sformatf("reads after a broadcast: 0x%08h 0x%08h", values[1], values[2]));
      end
    end

    $display("errors");
    error_expect(1'b1, 32'h018, 3'd2);
    error_expect(1'b0, 32'h0FC, 3'd2);
    error_expect(1'b1, 32'h10C, 3'd2);
    error_expect(1'b0, 32'h17C, 3'd2);
    error_expect(1'b1, 32'h180, 3'd2);
    error_expect(1'b0, 32'h200, 3'd2);
    error_expect(1'b1, 32'h3FC, 3'd2);
    error_expect(1'b1, 32'h42C, 3'd2);
    error_expect(1'b0, 32'h4C0, 3'd2);
    error_expect(1'b1, 32'hB2C, 3'd2);
    error_expect(1'b0, 32'hC00, 3'd2);
    error_expect(1'b1, 32'hFFC, 3'd2);
    error_expect(1'b1, 32'h004, 3'd0);
    error_expect(1'b0, 32'h004, 3'd1);
    error_expect(1'b1, 32'h004, 3'd3);
    error_expect(1'b1, 32'h006, 3'd2);
    error_expect(1'b0, 32'h401, 3'd2);
    read_expect(32'h1000_0004, 32'd0);

    $display("core reset: ERROR while in reset, registers restored");
    write_expect(32'h004, 32'd1, OKAY);
    core_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    error_expect(1'b1, 32'h004, 3'd2);
    error_expect(1'b0, 32'h000, 3'd2);
    core_rst_n = 1'b1;
    transfer(1'b0, 32'h000, 32'd0, 3'd2, rdata, result);
    if (result != ERROR && !(result == OKAY && rdata == ID_VALUE)) begin
      fail($sformatf("access in the first cycle after the core reset: response %0d", result));
    end
    settle();
    check_reset_state();

    $display("fab reset: access in the first cycle after it");
    fab_rst_n = 1'b0;
    #(FAB_RESET_NS);
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b1;
    transfer(1'b0, 32'h000, 32'd0, 3'd2, rdata, result);
    if (result != ERROR && !(result == OKAY && rdata == ID_VALUE)) begin
      fail($sformatf("access in the first cycle after the fab reset: response %0d", result));
    end
    read_expect(32'h000, ID_VALUE);

    $display("test mode bypass");
    test_mode = 1'b1;
    #5;
    if (!cg_test || dut.core_rst_sync_n !== core_rst_n || dut.fab_rst_sync_n !== fab_rst_n) begin
      fail("test mode does not bypass the synchronizers");
    end
    test_mode = 1'b0;
    scan_en = 1'b1;
    #1;
    if (!cg_test) begin
      fail("scan_en does not open the clock gates");
    end
    scan_en = 1'b0;
    settle();

    measure(32'h010);
    $display("read of ALLOWANCE takes %0d fab cycles", transfer_cycles);
    measure(32'h424);
    $display("read of partition 0 takes %0d fab cycles", transfer_cycles);
    measure(32'hB24);
    $display("read of partition 7 takes %0d fab cycles", transfer_cycles);
    $display("reset sweep over %0d fab cycles of a partition 7 transfer", transfer_cycles + 3);
    // The last two passes use a fab reset of 2.5 ns and a core reset of
    // 4.1 ns, shorter than the contract asks
    for (int kind = 0; kind < 5; kind++) begin
      bit core;
      bit fab;
      core = kind == 0 || kind == 2 || kind == 4;
      fab = kind == 1 || kind == 2 || kind == 3;
      fab_reset_ns = kind == 3 ? 2.5 : FAB_RESET_NS;
      if (kind == 4) begin
        core_reset_ns = 4.1;
      end
      for (int k = 0; k <= transfer_cycles + 3; k++) begin
        reset_in_transfer(core, fab, 1'b1, 32'hB24, k);
        reset_in_transfer(core, fab, 1'b0, 32'hB24, k);
        reset_in_transfer(core, fab, 1'b1, 32'h010, k);
        reset_in_transfer(core, fab, 1'b0, 32'h010, k);
      end
      $display("  %s (core %0.1f ns, fab %0.1f ns) done: OKAY %0d+%0d, ERROR %0d+%0d, lost %0d+%0d (not landed+landed), %0d errors so far",
               kind == 0 ? "core reset" : kind == 1 ? "fab reset" : kind == 2 ? "both resets" : kind == 3 ? "short fab reset" : "short core reset",
               core ? core_reset_ns : 0.0, fab ? fab_reset_ns : 0.0,
               outcome[OKAY][0], outcome[OKAY][1], outcome[ERROR][0], outcome[ERROR][1],
               outcome[LOST][0], outcome[LOST][1], errors);
      foreach (outcome[r, l]) outcome[r][l] = 0;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
