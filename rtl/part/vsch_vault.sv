// Vault engine

module vsch_vault
  import vsch_vault_pkg::*;
#(
  parameter int QUEUE_DEPTH = 28
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,

  // Lookups
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [171:0] in_data,

  // Vault link
  output logic         req_valid,
  output logic [23:0]  req_node,
  output logic [7:0]   req_tag,
  input  logic         req_credit,
  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic [7:0]   rsp_tag,
  input  logic [127:0] rsp_data,
  input  logic         rsp_err,

  // Results
  output logic         res_valid,
  output logic [2:0]   res_port,
  output logic [47:0]  res_data,
  input  logic         res_grant,
  input  logic [7:0]   credit_avail,
  input  logic [7:0]   res_assured,

  // Control and status
  input  logic [5:0]   bank_time,
  input  logic         adm_close,
  output logic         idle,
  output logic         ev_issue,
  output logic         ev_stray,
  output logic         ev_order,
  output logic [5:0]   queue_count,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_key_ce,
  input  logic         bist_ctx_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  output logic [127:0] key_rdata,
  output logic [63:0]  ctx_rdata
);

  localparam int WAIT_ENTRIES = 4;

  // Register the link inputs
  logic         rsp_valid_q;
  logic         rsp_last_q;
  logic [7:0]   rsp_tag_q;
  logic         rsp_err_q;
  logic [127:0] rsp_data_q;
  logic         credit_q;
  logic         rsp_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
      credit_q <= req_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_last_q <= rsp_last;
    rsp_tag_q <= rsp_tag;
    rsp_err_q <= rsp_err;
  end

  vsch_clock_gate u_rsp_gate (
    .clk        (core_clk),
    .enable     (rsp_valid),
    .test_enable(cg_test),
    .gclk       (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= rsp_data;
  end

  // Tag maps
  logic       alloc;
  logic       alloc_valid;
  logic [7:0] alloc_tag;
  logic       rsp_outstanding;
  logic       rsp_retired;
  logic       rsp_parked;
  logic       rsp_release;
  logic       late_release_q;
  logic [7:0] late_tag_q;
  logic       late;
  logic       order_break;
  logic [7:0] f0_tag_q;
  logic [7:0] result_tag_q;
  logic       result_release;
  logic       result_park;
  logic       result_unpark;
  logic       readback_retired;
  logic [7:0] replay_tag_q;
  logic       follow_park;
  logic       replay_now;
  logic       replay_valid;
  logic [7:0] replay_tag;
  logic       tags_busy;
  logic       take_first;
  logic       alloc_park;
  logic       alloc_first;
  logic       rsp_first_node;
  logic [2:0] rsp_port;
  logic       readback_first_node;
  logic [2:0] readback_port;
  logic       renew_now;
  logic       renew_valid;
  logic [7:0] renew_tag;
  logic       c_valid;
  logic [7:0] c_tag;
  logic [171:0] in_head;
  logic [63:0]  replay_read;

  vsch_tag_table u_tags (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .alloc          (alloc),
    .alloc_park     (alloc_park),
    .alloc_first    (alloc_first),
    .alloc_port     (in_head[IN_PORT +: 3]),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .issue          (req_valid),
    .issue_tag      (req_tag),
    .rsp_tag        (rsp_tag_q),
    .rsp_first      (take_first),
    .rsp_late       (late),
    .rsp_outstanding(rsp_outstanding),
    .rsp_retired    (rsp_retired),
    .rsp_parked     (rsp_parked),
    .rsp_first_node (rsp_first_node),
    .rsp_port       (rsp_port),
    .node_done      (c_valid),
    .node_done_tag  (c_tag),
    .late_release   (late_release_q),
    .late_tag       (late_tag_q),
    .order_break    (order_break),
    .break_tag      (f0_tag_q),
    .result_tag     (result_tag_q),
    .result_release (result_release),
    .result_park    (result_park),
    .result_unpark  (result_unpark),
    .readback_tag    (replay_tag_q),
    .readback_retired(readback_retired),
    .readback_first_node(readback_first_node),
    .readback_port  (readback_port),
    .follow_tag     (c_tag),
    .follow_park    (follow_park),
    .replay_take    (replay_now),
    .replay_valid   (replay_valid),
    .replay_tag     (replay_tag),
    .renew_take     (renew_now),
    .renew_valid    (renew_valid),
    .renew_tag      (renew_tag),
    .busy           (tags_busy)
  );

  // Check the flit order
  logic         first;
  logic         second;
  logic         pair_ok;
  logic         stray;
  logic         f0_valid_q;
  logic         f0_err_q;
  logic [127:0] f0_data_q;
  logic         f0_first_q;
  logic [2:0]   f0_port_q;
  logic         f0_clk;

  assign first = rsp_valid_q & ~rsp_last_q;
  assign second = rsp_valid_q & rsp_last_q;
  assign take_first = first & rsp_outstanding;
  assign pair_ok = f0_valid_q & second & (rsp_tag_q == f0_tag_q);
  assign order_break = f0_valid_q & ~pair_ok;
  assign late = second & ~pair_ok & rsp_retired;
  assign stray = (first & ~rsp_outstanding) | (second & ~pair_ok & ~rsp_retired);

  // Hold the first flit. A processed pair loads no first flit in its second cycle,
  // so the held flit also serves node stage 1 in the cycle after.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      f0_valid_q <= 1'b0;
    end else begin
      f0_valid_q <= take_first;
    end
  end

  vsch_clock_gate u_f0_gate (
    .clk        (core_clk),
    .enable     (take_first),
    .test_enable(cg_test),
    .gclk       (f0_clk)
  );

  always_ff @(posedge f0_clk) begin
    f0_tag_q <= rsp_tag_q;
    f0_err_q <= rsp_err_q;
    f0_data_q <= rsp_data_q;
    f0_first_q <= rsp_first_node;
    f0_port_q <= rsp_port;
  end

  // SRAMs
  logic         key_ce;
  logic         key_we;
  logic [7:0]   key_addr;
  logic [127:0] key_wdata;
  logic         ctx_ce;
  logic         ctx_we;
  logic [7:0]   ctx_addr;
  logic [63:0]  ctx_wdata;

  vsch_sram_256x128 u_key_sram (
    .clk  (core_clk),
    .ce   (key_ce),
    .we   (key_we),
    .addr (key_addr),
    .wdata(key_wdata),
    .rdata(key_rdata)
  );

  vsch_sram_256x64 u_ctx_sram (
    .clk  (core_clk),
    .ce   (ctx_ce),
    .we   (ctx_we),
    .addr (ctx_addr),
    .wdata(ctx_wdata),
    .rdata(ctx_rdata)
  );

  // Context write buffer
  logic        wb_enq;
  logic [7:0]  wb_enq_tag;
  logic [63:0] wb_enq_data;
  logic        wb_drain;
  logic        wb_head_valid;
  logic [7:0]  wb_head_tag;
  logic [63:0] wb_head_data;
  logic        wb_hit;
  logic [63:0] wb_hit_data;
  logic        wb_empty;
  logic        wb_several;
  logic        wb_admit_room;
  logic        wb_replay_hit;
  logic [63:0] wb_replay_data;

  vsch_wbuf u_wbuf (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .enq       (wb_enq),
    .enq_tag   (wb_enq_tag),
    .enq_data  (wb_enq_data),
    .drain     (wb_drain),
    .head_valid(wb_head_valid),
    .head_tag  (wb_head_tag),
    .head_data (wb_head_data),
    .look_tag  (f0_tag_q),
    .look_hit  (wb_hit),
    .look_data (wb_hit_data),
    .replay_look_tag (replay_tag_q),
    .replay_look_hit (wb_replay_hit),
    .replay_look_data(wb_replay_data),
    .empty     (wb_empty),
    .several   (wb_several),
    .admit_room(wb_admit_room)
  );

  // Build a first node's context from the tag's flops, else take buffered
  // context ahead of the SRAM
  logic [63:0] first_context;
  logic [63:0] node_context;

  always_comb begin
    first_context = '0;
    first_context[CTX_PORT +: 3] = f0_port_q;
    first_context[ST_TRIE] = 1'b1;
    first_context[CTX_OFFSET +: 7] = OFFSET_FIRST;
  end

  assign node_context = f0_first_q ? first_context : (wb_hit ? wb_hit_data : ctx_rdata);

  // Node logic
  logic        c_result;
  logic        c_trie;
  logic [63:0] c_word;
  logic        b_valid;
  logic        node_busy;

  vsch_node u_node (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .load        (pair_ok),
    .load_tag    (f0_tag_q),
    .load_err    (f0_err_q | rsp_err_q),
    .flit0       (f0_data_q),
    .flit1       (rsp_data_q[57:0]),
    .key         (key_rdata),
    .node_context(node_context),
    .out_valid   (c_valid),
    .out_result  (c_result),
    .out_trie    (c_trie),
    .out_tag     (c_tag),
    .out_word    (c_word),
    .stage2_valid(b_valid),
    .busy        (node_busy)
  );

  // Request queue and scheduler
  logic        queue_room;
  logic        queue_empty;
  logic [15:0] queued_banks;
  logic        queue_insert;
  logic [7:0]  queue_tag;
  logic [23:0] queue_node;

  vsch_sched #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_sched (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .cg_test    (cg_test),
    .bank_time  (bank_time),
    .credit_in  (credit_q),
    .ins_valid  (queue_insert),
    .ins_node   (queue_node),
    .ins_tag    (queue_tag),
    .room       (queue_room),
    .empty      (queue_empty),
    .queued_banks(queued_banks),
    .req_valid  (req_valid),
    .req_node   (req_node),
    .req_tag    (req_tag),
    .queue_count(queue_count)
  );

  // Pending list
  logic        list_push;
  logic [7:0]  list_push_tag;
  logic [23:0] list_push_node;
  logic        list_replay_push;
  logic        list_pop;
  logic        list_head_valid;
  logic [7:0]  list_pick_tag;
  logic [23:0] list_pick_node;
  logic        list_full;
  logic        list_three_free;
  logic        list_four_free;

  vsch_pending u_pending (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .queued_banks(queued_banks),
    .push        (list_push),
    .push_tag    (list_push_tag),
    .push_node   (list_push_node),
    .replay_push (list_replay_push),
    .replay_tag  (replay_tag_q),
    .replay_node (replay_read[CTX_NODE +: 24]),
    .pop         (list_pop),
    .head_valid  (list_head_valid),
    .pick_tag    (list_pick_tag),
    .pick_node   (list_pick_node),
    .full        (list_full),
    .three_free  (list_three_free),
    .four_free   (list_four_free)
  );

  // Place the follow-on: queue, else list, else park
  logic follow;
  logic follow_to_queue;
  logic follow_to_list;
  logic follow_write;

  assign follow = c_valid & ~c_result;
  assign follow_to_queue = follow & queue_room;
  assign follow_to_list = follow & ~queue_room & ~list_full;
  assign follow_park = follow & ~queue_room & list_full;
  assign follow_write = follow & (c_trie | follow_park);

  // Fill the queue from the list when the pipeline leaves the slot
  assign list_pop = queue_room & ~follow_to_queue & list_head_valid;
  assign queue_insert = follow_to_queue | list_pop;
  assign queue_tag = follow_to_queue ? c_tag : list_pick_tag;
  assign queue_node = follow_to_queue ? c_word[CTX_NODE +: 24] : list_pick_node;

  // Admission fields
  logic         in_head_valid;
  logic         in_trie;
  logic [127:0] admit_key;
  logic [63:0]  admit_context;

  vsch_inbuf u_inbuf (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .head_valid(in_head_valid),
    .head_data (in_head),
    .pop       (alloc)
  );

  assign in_trie = in_head[IN_KIND];
  assign admit_key = in_trie ? {in_head[IN_ID +: 16], in_head[111:0]} : in_head[127:0];

  always_comb begin
    admit_context = '0;
    admit_context[CTX_PORT +: 3] = in_head[IN_PORT +: 3];
    admit_context[ST_TRIE] = in_trie;
    admit_context[CTX_OFFSET +: 7] = OFFSET_FIRST;
    admit_context[CTX_NODE +: 24] = in_head[IN_NODE +: 24];
    if (!in_trie) admit_context[CTX_BEST +: 16] = in_head[IN_ID +: 16];
  end

  // Count parked results per port
  logic [8:0] port_parked_q [8];
  logic [7:0] port_parked;
  logic       break_q;
  logic [2:0] break_port_q;
  logic [2:0] result_port;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      break_q <= 1'b0;
    end else begin
      break_q <= order_break;
    end
  end

  always_ff @(posedge core_clk) begin
    break_port_q <= node_context[CTX_PORT +: 3];
  end

  // Count one cycle late, away from the grant; only replay attempts read the counts
  logic       park_event_q;
  logic       unpark_event_q;
  logic [2:0] event_port_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      park_event_q <= 1'b0;
      unpark_event_q <= 1'b0;
    end else begin
      park_event_q <= result_park;
      unpark_event_q <= result_unpark;
    end
  end

  always_ff @(posedge core_clk) begin
    event_port_q <= result_port;
  end

  for (genvar p = 0; p < 8; p++) begin : g_port
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        port_parked_q[p] <= '0;
      end else begin
        port_parked_q[p] <= port_parked_q[p]
                            + 9'(park_event_q && event_port_q == 3'(p))
                            + 9'(break_q && break_port_q == 3'(p))
                            - 9'(unpark_event_q && event_port_q == 3'(p));
      end
    end

    assign port_parked[p] = port_parked_q[p] != 9'd0;
  end

  // Share the SRAM cycles. A node read takes both SRAMs, except that a first node
  // leaves the context SRAM free. Then the write buffer drains when it holds two
  // words, else replays read, else a lone word drains. Admission writes its key
  // in a free key SRAM cycle, and a context word through the write buffer.
  logic       replay_phase_q;
  logic       node_context_read;
  logic       key_free;
  logic       context_free;
  logic       replay_slot;
  logic       list_replay_room;
  logic       replay_want;
  logic       renew_want;
  logic       admit_ready;
  logic       admit_to_list;
  logic       admit_context_write;
  logic       admit_write_free;
  logic [WAIT_ENTRIES-1:0] wait_valid_q;
  logic       wait_full;
  logic       replay_parked_phase;
  logic       result_valid_q;
  logic       result_replayed_q;
  logic [2:0] replay_wait_q;
  logic [1:0] renew_wait_q;

  assign node_context_read = take_first & ~rsp_first_node;
  assign key_free = ~bist_mode & ~take_first;
  assign context_free = ~bist_mode & ~node_context_read;
  assign replay_slot = context_free & ~wb_several;

  // Reserve the list entry of a replay when its read starts. A follow-on and a
  // replay can enter the list in one cycle, so a replay needs room for both.
  assign list_replay_room = replay_phase_q ? list_four_free : list_three_free;

  // Replay parked results five cycles apart, because the candidate is two cycles
  // old and a granted replay clears its parked bit two cycles after the read.
  // Parked lookups and follow-ons clear their bit at the read and replay three
  // apart. A follow-on parks with the lookups, because their replay never fails
  // and needs neither the key SRAM nor a cycle without a node in stage 2.
  assign replay_want = replay_valid & (replay_wait_q == 3'd0) & ~b_valid & ~(c_valid & c_result)
                     & (|(credit_avail & port_parked));
  assign renew_want = renew_valid & (renew_wait_q == 2'd0) & list_replay_room;

  assign replay_now = replay_slot & key_free & replay_want;
  assign renew_now = replay_slot & renew_want & ~replay_now;
  assign wb_drain = context_free & wb_head_valid & (wb_several | ~(replay_now | renew_now));

  // Admit into the list while four entries are free, else park the lookup. A
  // context word waits for a cycle in which nothing else can enter the write
  // buffer. An offered result can enter it only when it misses its grant and
  // finds every wait entry taken, so it counts only then, and only unless
  // the merge has assured its grant, which keeps the grant itself off this
  // path.
  assign admit_ready = in_head_valid & ~adm_close & alloc_valid;
  assign admit_to_list = list_four_free;
  assign admit_context_write = ~in_trie | ~admit_to_list;
  assign admit_write_free = wb_admit_room & ~follow_write
                          & ~(result_valid_q & ~result_replayed_q & wait_full & ~res_assured[result_port]);
  assign alloc = admit_ready & key_free & ~replay_now & ~(admit_to_list & follow_to_list)
               & (~admit_context_write | admit_write_free);
  assign alloc_park = ~admit_to_list;
  assign alloc_first = in_trie;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      replay_wait_q <= 3'd0;
      renew_wait_q <= 2'd0;
    end else begin
      if (replay_now) replay_wait_q <= 3'd4;
      else if (replay_wait_q != 3'd0) replay_wait_q <= replay_wait_q - 3'd1;
      if (renew_now) renew_wait_q <= 2'd2;
      else if (renew_wait_q != 2'd0) renew_wait_q <= renew_wait_q - 2'd1;
    end
  end

  // Drive the SRAM ports
  always_comb begin
    if (bist_mode) begin
      key_ce = bist_key_ce;
      key_we = bist_we;
      key_addr = bist_addr;
      key_wdata = {128{bist_wbit}};
      ctx_ce = bist_ctx_ce;
      ctx_we = bist_we;
      ctx_addr = bist_addr;
      ctx_wdata = {64{bist_wbit}};
    end else begin
      key_ce = take_first | replay_now | alloc;
      key_we = alloc;
      key_addr = take_first ? rsp_tag_q : (replay_now ? replay_tag : alloc_tag);
      key_wdata = admit_key;
      ctx_ce = node_context_read | wb_drain | replay_now | renew_now;
      ctx_we = wb_drain;
      if (node_context_read) ctx_addr = rsp_tag_q;
      else if (wb_drain) ctx_addr = wb_head_tag;
      else if (replay_now) ctx_addr = replay_tag;
      else ctx_addr = renew_tag;
      ctx_wdata = wb_head_data;
    end
  end

  // Read back a replayed tag, from the write buffer if it holds the tag
  logic        replay_renew_q;
  logic        replay_first;
  logic        replay_trie;
  logic        replay_result;
  logic        replay_offer;
  logic        renew_push;
  logic [2:0]  replay_port;
  logic [15:0] replay_id;
  logic [63:0] replay_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      replay_phase_q <= 1'b0;
    end else begin
      replay_phase_q <= replay_now | renew_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (replay_now) begin
      replay_tag_q <= replay_tag;
      replay_renew_q <= 1'b0;
    end else if (renew_now) begin
      replay_tag_q <= renew_tag;
      replay_renew_q <= 1'b1;
    end
  end

  assign replay_read = wb_replay_hit ? wb_replay_data : ctx_rdata;

  // A tag that broke the order on its first node has no context word yet
  assign replay_parked_phase = replay_phase_q & ~replay_renew_q;
  assign replay_first = readback_first_node;
  assign replay_trie = replay_first | replay_read[ST_TRIE];
  assign replay_result = ~replay_first & replay_read[ST_RESULT];
  assign replay_port = replay_first ? readback_port : replay_read[CTX_PORT +: 3];
  assign replay_offer = replay_parked_phase & credit_avail[replay_port];
  assign renew_push = replay_phase_q & replay_renew_q;

  // A tag parked without a result word broke the flit order
  always_comb begin
    if (replay_trie) replay_id = key_rdata[127:112];
    else replay_id = replay_read[CTX_BEST +: 16];
    replay_word = '0;
    replay_word[CTX_PORT +: 3] = replay_port;
    replay_word[ST_RESULT] = 1'b1;
    replay_word[RES_STATUS +: 2] = STATUS_ERROR;
    replay_word[RES_ID +: 16] = replay_id;
    if (replay_result) replay_word = replay_read;
  end

  // Feed the pending list: a follow-on or an admission, then a replay
  assign list_push = follow_to_list | (alloc & admit_to_list);
  assign list_push_tag = follow_to_list ? c_tag : alloc_tag;
  assign list_push_node = follow_to_list ? c_word[CTX_NODE +: 24] : in_head[IN_NODE +: 24];
  assign list_replay_push = renew_push;

  // Offer results for one cycle
  logic        result_retired_q;
  logic [63:0] result_word_q;
  logic        result_load;
  logic        result_clk;
  logic        deliver;

  // A result that found no credit waits beside the result register for its
  // credit in one of four wait entries. A waiting result whose port has a
  // credit is offered again, the entries taken in turn, in a cycle that
  // brings no other result. While every entry is taken, none is offered
  // when the result register holds a result that could need one, so a
  // waiting result never parks. Only a result that finds every entry taken
  // parks in the context SRAM, because a parked result is replayed only
  // between node reads.
  logic [WAIT_ENTRIES-1:0][63:0] wait_word_q;
  logic [WAIT_ENTRIES-1:0][7:0]  wait_tag_q;
  logic [WAIT_ENTRIES-1:0] wait_ready;
  logic [1:0]  wait_turn_q;
  logic [1:0]  wait_pick;
  logic        wait_any;
  logic [1:0]  wait_free;
  logic        wait_offer;
  logic        result_missed;
  logic        to_wait;

  assign wait_full = &wait_valid_q;

  for (genvar entry = 0; entry < WAIT_ENTRIES; entry++) begin : g_wait_ready
    assign wait_ready[entry] = wait_valid_q[entry] & credit_avail[wait_word_q[entry][CTX_PORT +: 3]];
  end

  // Pick the first ready entry from the turn on, and fill the lowest free one
  always_comb begin
    wait_any = 1'b0;
    wait_pick = wait_turn_q;
    for (int step = WAIT_ENTRIES - 1; step >= 0; step--) begin
      if (wait_ready[2'(wait_turn_q + 2'(step))]) begin
        wait_any = 1'b1;
        wait_pick = 2'(wait_turn_q + 2'(step));
      end
    end
    wait_free = 2'd0;
    for (int entry = WAIT_ENTRIES - 1; entry >= 0; entry--) begin
      if (!wait_valid_q[entry]) wait_free = 2'(entry);
    end
  end

  assign wait_offer = wait_any & ~(c_valid & c_result) & ~replay_offer
                    & ~(result_valid_q & ~result_replayed_q & wait_full);
  assign result_load = (c_valid & c_result) | replay_offer | wait_offer;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_load;
    end
  end

  vsch_clock_gate u_result_gate (
    .clk        (core_clk),
    .enable     (result_load),
    .test_enable(cg_test),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_replayed_q <= ~(c_valid & c_result) & replay_offer;
    result_retired_q <= ~(c_valid & c_result) & replay_offer & readback_retired & ~(late & rsp_tag_q == replay_tag_q);
    result_tag_q <= (c_valid & c_result) ? c_tag : (replay_offer ? replay_tag_q : wait_tag_q[wait_pick]);
    result_word_q <= (c_valid & c_result) ? c_word : (replay_offer ? replay_word : wait_word_q[wait_pick]);
  end

  assign res_valid = result_valid_q;
  assign result_port = result_word_q[CTX_PORT +: 3];
  assign res_port = result_port;
  assign res_data = {result_word_q[RES_ID +: 16], result_word_q[RES_STATUS +: 2], result_word_q[RES_VALUE +: 30]};

  // Park an unsent result, free the tag of a sent one. Only a replayed order break
  // can be retired, and its retired bit is read a cycle ahead, with the cycle's
  // late flit taken into account.
  assign deliver = result_valid_q & res_grant;
  assign result_missed = result_valid_q & ~res_grant & ~result_replayed_q;
  assign to_wait = result_missed & ~wait_full;
  assign result_park = result_missed & ~to_wait;
  assign result_unpark = deliver & result_replayed_q;
  assign result_release = deliver & (~result_retired_q | (late & rsp_tag_q == result_tag_q));
  assign rsp_release = late & (~rsp_parked | (result_unpark & rsp_tag_q == result_tag_q));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wait_valid_q <= '0;
      wait_turn_q <= 2'd0;
    end else begin
      for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
        if (to_wait && wait_free == 2'(entry)) wait_valid_q[entry] <= 1'b1;
        else if (wait_offer && wait_pick == 2'(entry)) wait_valid_q[entry] <= 1'b0;
      end
      if (wait_offer) wait_turn_q <= wait_pick + 2'd1;
    end
  end

  for (genvar entry = 0; entry < WAIT_ENTRIES; entry++) begin : g_wait
    logic wait_clk;

    vsch_clock_gate u_wait_gate (
      .clk        (core_clk),
      .enable     (to_wait && wait_free == 2'(entry)),
      .test_enable(cg_test),
      .gclk       (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      wait_word_q[entry] <= result_word_q;
      wait_tag_q[entry] <= result_tag_q;
    end
  end

  // Free a tag on its late flit a cycle later. The tag cannot be taken again in
  // between, because a tag freed in cycle t is offered for allocation in t + 2.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      late_release_q <= 1'b0;
    end else begin
      late_release_q <= rsp_release;
    end
  end

  always_ff @(posedge core_clk) begin
    late_tag_q <= rsp_tag_q;
  end

  // Feed the write buffer
  assign wb_enq = follow_write | result_park | (alloc & admit_context_write);

  always_comb begin
    if (follow_write) begin
      wb_enq_tag = c_tag;
      wb_enq_data = c_word;
    end else if (result_park) begin
      wb_enq_tag = result_tag_q;
      wb_enq_data = result_word_q;
    end else begin
      wb_enq_tag = alloc_tag;
      wb_enq_data = admit_context;
    end
  end

  // Report status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_stray <= 1'b0;
      ev_order <= 1'b0;
      idle <= 1'b0;
    end else begin
      ev_stray <= stray;
      ev_order <= order_break;
      idle <= ~tags_busy & ~f0_valid_q & ~node_busy & ~result_valid_q & ~(|wait_valid_q) & ~replay_phase_q
            & wb_empty & queue_empty & ~list_head_valid & ~req_valid;
    end
  end

  assign ev_issue = req_valid;

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // A follow-on leaves stage 2 five cycles after its first flit reached the port
  a_follow_latency : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    follow |-> $past(rsp_valid, 5) && !$past(rsp_last, 5) && $past(rsp_tag, 5) == c_tag);

  // With queue room the follow-on is inserted at once, and selectable in cycle 6
  a_follow_inserted : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    follow && queue_room |-> queue_insert && queue_tag == c_tag);

  a_one_write : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0({follow_write, result_park, alloc && admit_context_write}));

  a_one_push : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0({follow_to_list, alloc && admit_to_list}));

  // The SRAMs serve one access a cycle
  a_one_key_access : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !bist_mode |-> $onehot0({take_first, replay_now, alloc}));

  a_one_context_access : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !bist_mode |-> $onehot0({node_context_read, wb_drain, replay_now, renew_now}));

  // A waiting result that misses its grant returns to a wait entry
  bit result_waited = 1'b0;

  always @(posedge core_clk) begin
    if (result_load)
      result_waited <= wait_offer;
  end

  a_waiting_never_parks : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    result_park |-> !result_waited);

  a_one_result : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(c_valid && c_result && replay_offer));

  a_flit0_held : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pair_ok |=> !$changed(f0_data_q));

`endif

endmodule
