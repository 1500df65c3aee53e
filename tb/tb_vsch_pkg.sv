// Lookup bench package

`timescale 1ns / 1ps

package tb_vsch_pkg;

  // result status codes
  localparam bit [1:0] STATUS_HIT   = 2'd0;
  localparam bit [1:0] STATUS_MISS  = 2'd1;
  localparam bit [1:0] STATUS_ERROR = 2'd2;

  localparam int PORTS  = 8;
  localparam int VAULTS = 16;

  // flit faults that a vault model can put on a node
  typedef enum int {
    INJECT_NONE,
    INJECT_DUP_FIRST,
    INJECT_DUP_SECOND,
    INJECT_FLIP_TAG,
    INJECT_DROP_FIRST,
    INJECT_DROP_SECOND,
    INJECT_ERR_FIRST,
    INJECT_ERR_SECOND,
    INJECT_INTERLEAVE,
    INJECT_DUP_NODE
  } inject_t;

  // lookup generators
  typedef enum int {
    GEN_NONE,
    GEN_WORKLOAD,
    GEN_HASH_ONE,
    GEN_VIRUS,
    GEN_RANDOM,
    GEN_DEFAULT,
    GEN_SWITCH,
    GEN_TWO_NODE,
    GEN_HASH_TWO_NODE
  } gen_t;

  // vault credit behaviour
  typedef enum int {CREDIT_ON_START, CREDIT_HOLD, CREDIT_PACED} credit_mode_t;

  typedef struct packed {
    bit         trie;
    bit [23:0]  base;
    bit [4:0]   log2_buckets;
    bit [31:0]  seed;
  } descriptor_t;

  // trie shape for the nodes that hang under one root
  typedef struct {
    int external_pct;
    int internal_pct;
  } trie_shape_t;

  typedef class routines;

  //--------------------------------------------------------------------------
  // Random numbers, one stream per user so that runs repeat
  //--------------------------------------------------------------------------
  bit [63:0] rng_state [64];

  function automatic void rng_seed(int seed);
    routines::rng_seed(seed);
  endfunction

  function automatic bit [31:0] rnd(int stream);
    return routines::rnd(stream);
  endfunction

  function automatic int rnd_range(int stream, int low, int high);
    return routines::rnd_range(stream, low, high);
  endfunction

  function automatic bit chance(int stream, int pct);
    return routines::chance(stream, pct);
  endfunction

  function automatic bit [127:0] rnd128(int stream);
    return routines::rnd128(stream);
  endfunction

  //--------------------------------------------------------------------------
  // Bench state shared by the models
  //--------------------------------------------------------------------------
  int unsigned errors;
  int unsigned error_limit = 30;
  longint      core_cycle;
  gen_t        gen_mode = GEN_NONE;
  int          port_rate_pct [PORTS];
  int          bank_time = 28;
  int          latency = 80;
  int          jitter = 16;
  int          link_idle_pct;
  bit          random_pick;
  bit          newest_first;
  credit_mode_t credit_mode = CREDIT_ON_START;
  bit          vault_credit_hold [VAULTS];
  int          vault_credit_grant [VAULTS];
  int          link_burst [VAULTS];
  int          fault_pct;
  bit [23:0]   last_path [$];
  bit          core_reset_seen;

  // injections and their expected counts
  inject_t     inject_map [VAULTS][bit [23:0]];
  int          expect_stray [VAULTS];
  int          expect_order [VAULTS];

  // vault memory: {flit1, flit0} per vault-local node
  bit [255:0]  node_memory [VAULTS][bit [23:0]];

  // descriptors as the bench believes them to be active
  descriptor_t active [8];
  descriptor_t previous [8];
  int          switch_phase;

  function automatic void fail(string text);
    routines::fail(text);
  endfunction

  function automatic descriptor_t reset_descriptor();
    return routines::reset_descriptor();
  endfunction

  function automatic void reset_descriptors();
    routines::reset_descriptors();
  endfunction

  //--------------------------------------------------------------------------
  // CRC-32, polynomial 0x04C11DB7, key shifted in from bit 127, no reflection
  //--------------------------------------------------------------------------
  bit [31:0] crc_table [256];
  bit        crc_ready;

  function automatic void crc_init();
    routines::crc_init();
  endfunction

  function automatic bit [31:0] crc32(bit [127:0] key, bit [31:0] seed);
    return routines::crc32(key, seed);
  endfunction

  // bit-serial form, used once to check the table form
  function automatic bit [31:0] crc32_serial(bit [127:0] key, bit [31:0] seed);
    return routines::crc32_serial(key, seed);
  endfunction

  function automatic bit [31:0] bucket_of(descriptor_t d, bit [127:0] key);
    return routines::bucket_of(d, key);
  endfunction

  //--------------------------------------------------------------------------
  // Node memory
  //--------------------------------------------------------------------------
  function automatic bit [255:0] node_read(int vault, bit [23:0] node);
    return routines::node_read(vault, node);
  endfunction

  function automatic bit node_exists(int vault, bit [23:0] node);
    return routines::node_exists(vault, node);
  endfunction

  function automatic void node_write(int vault, bit [23:0] node, bit [127:0] flit0, bit [127:0] flit1);
    routines::node_write(vault, node, flit0, flit1);
  endfunction

  function automatic inject_t inject_of(int vault, bit [23:0] node);
    return routines::inject_of(vault, node);
  endfunction

  function automatic bit inject_ends(inject_t kind);
    return routines::inject_ends(kind);
  endfunction

  //--------------------------------------------------------------------------
  // Hash tables
  //--------------------------------------------------------------------------
  bit [23:0] chain_cursor [VAULTS];

  function automatic bit [127:0] hash_entry(bit [29:0] value, bit [23:0] next, bit next_valid, bit entry_valid, int stream);
    return routines::hash_entry(value, next, next_valid, entry_valid, stream);
  endfunction

  // Insert a key at the end of its bucket chain; a new chain node comes from the vault's cursor
  function automatic void hash_insert(descriptor_t d, bit [127:0] key, bit [29:0] value, bit allow_chain, int stream);
    routines::hash_insert(d, key, value, allow_chain, stream);
  endfunction

  // Put an emptied entry in front of a bucket: entry invalid, chain to the old head
  function automatic void hash_tombstone(descriptor_t d, bit [127:0] key, int stream);
    routines::hash_tombstone(d, key, stream);
  endfunction

  // Give a new bucket a chain of exactly two nodes, the second at a random index of the vault
  function automatic void hash_two_node_chain(descriptor_t d, bit [127:0] key, int stream);
    routines::hash_two_node_chain(d, key, stream);
  endfunction

  //--------------------------------------------------------------------------
  // Tree-bitmap tries, built as lookups first reach their nodes
  //--------------------------------------------------------------------------
  bit [23:0]   trie_cursor [VAULTS];
  trie_shape_t trie_shape [bit [23:0]];
  trie_shape_t trie_child_shape [bit [23:0]];

  function automatic bit [127:0] random_bits(int pct, int stream);
    return routines::random_bits(pct, stream);
  endfunction

  // Faults that leave the flit order of other nodes alone, for random runs
  function automatic inject_t random_fault(int stream);
    return routines::random_fault(stream);
  endfunction

  function automatic void trie_create(int vault, bit [23:0] node, trie_shape_t shape, int stream);
    routines::trie_create(vault, node, shape, stream);
  endfunction

  //--------------------------------------------------------------------------
  // Reference lookup
  //--------------------------------------------------------------------------
  function automatic void first_node(descriptor_t d, bit [127:0] key, bit [23:0] root, output int vault, output bit [23:0] node);
    routines::first_node(d, key, root, vault, node);
  endfunction

  // Walk a lookup through the node memory; with build set, absent trie nodes are made first
  function automatic void reference(descriptor_t d, bit [127:0] key, bit [23:0] root, bit build, int stream,
                                    output bit [1:0] status, output bit [29:0] value,
                                    output int vault, output int accesses);
    routines::reference(d, key, root, build, stream, status, value, vault, accesses);
  endfunction

  //--------------------------------------------------------------------------
  // Lookups and their expected results
  //--------------------------------------------------------------------------
  class Lookup;
    bit [127:0] key;
    bit [23:0]  root;
    bit [7:0]   kind;
    bit [15:0]  id;
    int         port;
    int         vault;
    int         accesses;
    bit [1:0]   status [2];
    bit [29:0]  value [2];
    int         vault_of [2];
    int         choices;
    int         allowed;
    longint     accepted_at;
    int         epoch;
    bit         shared_id;
    Lookup      next;

    function bit [175:0] data();
      return {key, root, kind, id};
    endfunction

    function bit fits(bit [1:0] s, bit [29:0] v);
      for (int c = 0; c < choices; c++)
        if (allowed[c] && status[c] == s && value[c] == v)
          return 1;
      return 0;
    endfunction

    function string text();
      string s;
      s = $sformatf("port %0d id %04h type %0d key %032h root %06h vault %0d expect", port, id, kind, key, root, vault);
      for (int c = 0; c < choices; c++)
        if (allowed[c])
          s = {s, $sformatf(" (%0d, %08h)", status[c], value[c])};
      return s;
    endfunction
  endclass

  bit [15:0] next_id [PORTS];

  // port state
  Lookup     port_queue [PORTS][$];
  Lookup     expected [PORTS][int];
  bit        port_generating [PORTS];
  bit        port_presenting [PORTS];
  int        port_ready_pct [PORTS] = '{default: 100};
  bit        port_stall [PORTS];
  int        port_release [PORTS];
  longint    port_accepted [PORTS];
  longint    port_results [PORTS];
  longint    port_last_result [PORTS];
  int        port_in_flight [PORTS];
  int        port_in_flight_vault [PORTS][VAULTS];
  longint    partition_results [8];
  longint    ambiguous_results;
  int        reset_count;
  bit        accept_allowed;
  bit        outputs_known;

  Lookup     recent [PORTS][$];

  // result limits as written, and result takes per port and partition
  bit [31:0] result_limits [8] = '{default: 32'h2222_2222};
  bit [31:0] limits_before [8];
  longint    credit_takes [PORTS][8][$];
  longint    credit_checks;
  int        credit_fullest;

  // vault state
  longint    vault_issued [VAULTS];
  longint    vault_flits [VAULTS];
  longint    vault_toggles [VAULTS];
  bit        vault_logging;
  longint    request_log_time [VAULTS][$];
  bit [23:0] request_log_node [VAULTS][$];
  bit [7:0]  request_log_tag [VAULTS][$];
  longint    first_log_time [VAULTS][$];
  bit [7:0]  first_log_tag [VAULTS][$];
  bit [23:0] first_log_node [VAULTS][$];

  // Waits for a node request: from a lookup's acceptance to its first request, and from a node's
  // second flit to the lookup's next request. A request is taken as a first one while a lookup
  // accepted for that node is still waiting, and is matched to the earliest such lookup.
  bit        wait_tracking;
  longint    first_waiting [VAULTS][bit [23:0]][$];
  longint    second_flit_at [VAULTS][256];
  longint    first_wait_max;
  longint    follow_wait_max;
  longint    follow_waits_over_5000;

  function automatic int total_in_flight();
    return routines::total_in_flight();
  endfunction

  function automatic int drop_lookups();
    return routines::drop_lookups();
  endfunction

  function automatic void list_missing();
    routines::list_missing();
  endfunction

  // Make a lookup and build the trie nodes on its path; the result is expected when it transfers
  function automatic Lookup make_lookup(int port, bit [127:0] key, bit [23:0] root, bit [7:0] kind, int stream);
    return routines::make_lookup(port, key, root, kind, stream);
  endfunction

  //--------------------------------------------------------------------------
  // Generators
  //--------------------------------------------------------------------------
  bit [23:0]  workload_root = 24'h80_0000;
  bit [23:0]  deep_root = 24'h90_0000;
  bit [23:0]  shallow_root = 24'hA0_0000;
  bit [23:0]  two_node_root = 24'h88_0000;
  bit [127:0] hash_keys [8][$];
  bit [127:0] virus_keys [2][256];
  bit [127:0] virus_pattern = {32{4'h5}};
  int         virus_partition [PORTS];
  bit         virus_split;
  int         virus_split_type = 3;
  bit [127:0] hash_one_keys [$];
  int         hash_one_type = 1;
  int         workload_type = 4;
  int         virus_type = 2;
  int         virus_step [PORTS];
  int         random_types [$];

  // hash tables of two-node chains, one per type, with the second nodes in a region of their own
  descriptor_t two_node_desc [8];
  bit [23:0]   two_node_table_base = 24'h20_0000;
  bit [23:0]   two_node_chain_base = 24'h28_0000;
  int          two_node_chain_span = 1 << 20;
  int          two_node_chains;
  int          two_node_chain_hits;
  int          two_node_buckets_again;

  function automatic Lookup generate_lookup(int port);
    return routines::generate_lookup(port);
  endfunction

  //--------------------------------------------------------------------------
  // Register map and bench helpers
  //--------------------------------------------------------------------------
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;

  // register map
  localparam bit [31:0] REG_ID = 32'h000;
  localparam bit [31:0] REG_CTRL = 32'h004;
  localparam bit [31:0] REG_COMMIT = 32'h008;
  localparam bit [31:0] REG_BANK_TIME = 32'h00C;
  localparam bit [31:0] REG_ALLOWANCE = 32'h010;
  localparam bit [31:0] REG_RESULT_LIMIT = 32'h014;
  localparam bit [31:0] ID_VALUE = 32'h5653_4348;

  localparam int W_STATUS = 0;
  localparam int W_BIST_CTRL = 1;
  localparam int W_BIST_STATUS = 2;
  localparam int W_ISSUED_W = 3;
  localparam int W_ISSUED_E = 4;
  localparam int W_RESULTS = 5;
  localparam int W_STRAY = 6;
  localparam int W_ORDER = 7;
  localparam int W_OCCUPANCY = 8;
  localparam int W_BANK_TIME = 9;
  localparam int W_RESULT_LIMIT = 10;

  localparam bit [23:0] LEAF_ROOT = 24'hB0_0000;
  localparam bit [23:0] WRAP_ROOT = 24'hFF_FF80;

  descriptor_t table_desc [8];
  descriptor_t switch_desc;

  function automatic bit [31:0] desc_reg(int d, int word);
    return routines::desc_reg(d, word);
  endfunction

  function automatic bit [31:0] part_reg(int q, int w);
    return routines::part_reg(q, w);
  endfunction

  function automatic void progress(string where);
    routines::progress(where);
  endfunction

  function automatic void finish_run();
    routines::finish_run();
  endfunction

  function automatic void send(input int port, input bit [127:0] key, input bit [23:0] root, input int kind);
    routines::send(port, key, root, kind);
  endfunction

  function automatic longint total_issued();
    return routines::total_issued();
  endfunction

  function automatic descriptor_t hash_desc(bit [23:0] base, int log2_buckets, bit [31:0] crc_seed);
    return routines::hash_desc(base, log2_buckets, crc_seed);
  endfunction

  function automatic descriptor_t trie_desc();
    return routines::trie_desc();
  endfunction

  function automatic void fill_hash(int d, int keys, bit allow_chain, int tombstones);
    routines::fill_hash(d, keys, allow_chain, tombstones);
  endfunction

  // Build the tables that every run shares
  function automatic void build_tables();
    routines::build_tables();
  endfunction

  // Hash tables of the power virus, one plain and one split by node parity
  function automatic void build_virus_table();
    routines::build_virus_table();
  endfunction

  function automatic void build_two_node_tables();
    routines::build_two_node_tables();
  endfunction

  // A trie key whose first node is a leaf in the given vault and bank
  function automatic bit [127:0] leaf_key(int vault, int bank, int index);
    return routines::leaf_key(vault, bank, index);
  endfunction

  function automatic void expect_reference(descriptor_t d, bit [127:0] key, bit [23:0] root,
                                           bit [1:0] status, bit [29:0] value, string name);
    routines::expect_reference(d, key, root, status, value, name);
  endfunction

  function automatic void clear_logs();
    routines::clear_logs();
  endfunction

  // Register operations, queued here and carried out in order by the bench
  typedef struct {
    bit        write;
    bit        error;
    bit [31:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit [2:0]  size;
    bit        check;
    string     name;
  } register_op_t;

  register_op_t register_ops [$];

  function automatic void reg_write(bit [31:0] address, bit [31:0] data);
    routines::reg_write(address, data);
  endfunction

  function automatic void reg_expect(bit [31:0] address, bit [31:0] value, bit [31:0] mask, string name);
    routines::reg_expect(address, value, mask, name);
  endfunction

  function automatic void reg_error(bit write, bit [31:0] address, bit [2:0] size, string name);
    routines::reg_error(write, address, size, name);
  endfunction

  // Judge the answer to one queued operation
  function automatic void register_done(register_op_t op, bit [31:0] data, int response);
    routines::register_done(op, data, response);
  endfunction

  function automatic void limits_begin(bit [31:0] address, bit [31:0] data);
    routines::limits_begin(address, data);
  endfunction

  function automatic void limits_end(bit [31:0] address, bit [31:0] data, bit landed);
    routines::limits_end(address, data, landed);
  endfunction

  function automatic void limits_reset();
    routines::limits_reset();
  endfunction

  function automatic void check_result_credit(int port, int q, longint now);
    routines::check_result_credit(port, q, now);
  endfunction

  function automatic void program_descriptor(int d, descriptor_t desc);
    routines::program_descriptor(d, desc);
  endfunction

  function automatic void commit();
    routines::commit();
  endfunction

  function automatic void set_bank_time(int cycles);
    routines::set_bank_time(cycles);
  endfunction

  // The last lookups a port took may still wait for the ingress register when a commit lands
  function automatic void widen_recent();
    routines::widen_recent();
  endfunction

  // Function bodies live in a class so that each exists once in the compiled bench
  class routines;

    static function void widen_recent();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < recent[p].size(); i++) begin
          Lookup lk;
          int    accesses;
          lk = recent[p][i];
          if (lk.choices == 1) begin
            reference(active[lk.kind[2:0]], lk.key, lk.root, 1, 0, lk.status[1], lk.value[1], lk.vault_of[1], accesses);
            lk.choices = 2;
            lk.allowed = 3;
          end
        end
    endfunction

    static function void rng_seed(int seed);
      for (int s = 0; s < 64; s++) begin
        rng_state[s] = 64'h9E37_79B9_7F4A_7C15 * (64'(s) + 1) ^ (64'(seed) << 17) ^ 64'h2545_F491_4F6C_DD1D;
        if (rng_state[s] == 0)
          rng_state[s] = 1;
      end
    endfunction

    static function bit [31:0] rnd(int stream);
      bit [63:0] x;
      x = rng_state[stream];
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      rng_state[stream] = x;
      return x[63:32] ^ x[31:0];
    endfunction

    static function int rnd_range(int stream, int low, int high);
      return low + int'(rnd(stream) % 32'(high - low + 1));
    endfunction

    static function bit chance(int stream, int pct);
      return int'(rnd(stream) % 100) < pct;
    endfunction

    static function bit [127:0] rnd128(int stream);
      return {rnd(stream), rnd(stream), rnd(stream), rnd(stream)};
    endfunction

    static function void fail(string text);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", core_cycle, text);
    endfunction

    static function descriptor_t reset_descriptor();
      descriptor_t d;
      d.trie = 0;
      d.base = 0;
      d.log2_buckets = 4;
      d.seed = 32'hFFFF_FFFF;
      return d;
    endfunction

    static function void reset_descriptors();
      for (int d = 0; d < 8; d++) begin
        active[d] = reset_descriptor();
        previous[d] = active[d];
      end
    endfunction

    static function void crc_init();
      for (int b = 0; b < 256; b++) begin
        bit [31:0] c;
        c = 32'(b) << 24;
        for (int i = 0; i < 8; i++)
          c = c[31] ? ((c << 1) ^ 32'h04C1_1DB7) : (c << 1);
        crc_table[b] = c;
      end
      crc_ready = 1;
    endfunction

    static function bit [31:0] crc32(bit [127:0] key, bit [31:0] seed);
      bit [31:0] c;
      if (!crc_ready)
        crc_init();
      c = seed;
      for (int i = 15; i >= 0; i--)
        c = (c << 8) ^ crc_table[c[31:24] ^ key[i*8 +: 8]];
      return c;
    endfunction

    static function bit [31:0] crc32_serial(bit [127:0] key, bit [31:0] seed);
      bit [31:0] c;
      c = seed;
      for (int i = 127; i >= 0; i--) begin
        bit feedback;
        feedback = c[31] ^ key[i];
        c = c << 1;
        if (feedback)
          c ^= 32'h04C1_1DB7;
      end
      return c;
    endfunction

    static function bit [31:0] bucket_of(descriptor_t d, bit [127:0] key);
      bit [31:0] mask;
      mask = (32'd1 << d.log2_buckets) - 1;
      return crc32(key, d.seed) & mask;
    endfunction

    static function bit [255:0] node_read(int vault, bit [23:0] node);
      if (node_memory[vault].exists(node))
        return node_memory[vault][node];
      return '0;
    endfunction

    static function bit node_exists(int vault, bit [23:0] node);
      return node_memory[vault].exists(node);
    endfunction

    static function void node_write(int vault, bit [23:0] node, bit [127:0] flit0, bit [127:0] flit1);
      node_memory[vault][node] = {flit1, flit0};
    endfunction

    static function inject_t inject_of(int vault, bit [23:0] node);
      if (inject_map[vault].exists(node))
        return inject_map[vault][node];
      return INJECT_NONE;
    endfunction

    static function bit inject_ends(inject_t kind);
      return kind == INJECT_ERR_FIRST || kind == INJECT_ERR_SECOND ||
             kind == INJECT_DROP_SECOND || kind == INJECT_INTERLEAVE;
    endfunction

    static function bit [127:0] hash_entry(bit [29:0] value, bit [23:0] next, bit next_valid, bit entry_valid, int stream);
      bit [127:0] flit1;
      // fill the unused bits so that a block that reads them is caught
      flit1 = rnd128(stream);
      flit1[29:0] = value;
      flit1[55:32] = next;
      flit1[56] = next_valid;
      flit1[57] = entry_valid;
      return flit1;
    endfunction

    static function void hash_insert(descriptor_t d, bit [127:0] key, bit [29:0] value, bit allow_chain, int stream);
      bit [31:0]  bucket;
      int         vault;
      bit [23:0]  node;
      bit [255:0] data;
      bucket = bucket_of(d, key);
      vault = int'(bucket[3:0]);
      node = d.base + 24'(bucket >> 4);
      for (int hop = 0; hop < 64; hop++) begin
        data = node_read(vault, node);
        if (!data[128 + 57] && !data[128 + 56]) begin
          node_write(vault, node, key, hash_entry(value, rnd(stream), 0, 1, stream));
          return;
        end
        if (!data[128 + 56]) begin
          bit [23:0] fresh;
          if (!allow_chain)
            return;
          fresh = chain_cursor[vault] + 24'(rnd_range(stream, 0, 3));
          chain_cursor[vault] = fresh + 1;
          node_write(vault, fresh, key, hash_entry(value, rnd(stream), 0, 1, stream));
          data[128 + 55 -: 24] = fresh;
          data[128 + 56] = 1;
          node_memory[vault][node] = data;
          return;
        end
        node = data[128 + 55 -: 24];
      end
    endfunction

    static function void hash_tombstone(descriptor_t d, bit [127:0] key, int stream);
      bit [31:0]  bucket;
      int         vault;
      bit [23:0]  node;
      bit [23:0]  fresh;
      bit [255:0] data;
      bucket = bucket_of(d, key);
      vault = int'(bucket[3:0]);
      node = d.base + 24'(bucket >> 4);
      data = node_read(vault, node);
      fresh = chain_cursor[vault];
      chain_cursor[vault] = fresh + 1;
      node_memory[vault][fresh] = data;
      node_write(vault, node, key, hash_entry(rnd(stream), fresh, 1, 0, stream));
    endfunction

    static function bit [127:0] other_key(bit [127:0] key, int stream);
      bit [127:0] other;
      other = rnd128(stream);
      if (other == key)
        other[0] = ~other[0];
      return other;
    endfunction

    static function void hash_two_node_chain(descriptor_t d, bit [127:0] key, int stream);
      int        vault;
      bit [23:0] first;
      bit [23:0] second;
      bit        hit;

      // keep a chain once built, so that lookups in flight on it still match; a later key misses there
      first_node(d, key, 0, vault, first);
      if (node_exists(vault, first)) begin
        two_node_buckets_again++;
        return;
      end

      // pick a free index in the chain region
      do
        second = two_node_chain_base + 24'(rnd(stream) % 32'(two_node_chain_span));
      while (node_exists(vault, second));

      // second node: this key for half of the chains, another key for the rest, no next bucket
      hit = chance(stream, 50);
      node_write(vault, second, hit ? key : other_key(key, stream), hash_entry(30'(rnd(stream)), 24'(rnd(stream)), 0, 1, stream));

      // first node: another key or no entry, then the second node
      node_write(vault, first, other_key(key, stream), hash_entry(30'(rnd(stream)), second, 1, chance(stream, 50), stream));
      two_node_chains++;
      if (hit)
        two_node_chain_hits++;
    endfunction

    static function bit [127:0] random_bits(int pct, int stream);
      bit [127:0] bits;
      for (int i = 0; i < 128; i++)
        bits[i] = chance(stream, pct);
      return bits;
    endfunction

    static function inject_t random_fault(int stream);
      case (rnd_range(stream, 0, 4))
        0: return INJECT_ERR_FIRST;
        1: return INJECT_ERR_SECOND;
        2: return INJECT_DUP_SECOND;
        3: return INJECT_DROP_FIRST;
        default: return INJECT_DROP_SECOND;
      endcase
    endfunction

    static function void trie_create(int vault, bit [23:0] node, trie_shape_t shape, int stream);
      bit [127:0] flit0;
      bit [127:0] flit1;
      bit [63:0]  external;
      int         children;
      flit0 = random_bits(shape.internal_pct, stream);
      external = 64'(random_bits(shape.external_pct, stream));
      flit0[126:63] = external;
      flit0[127] = rnd(stream) & 1;
      children = $countones(external);
      flit1 = rnd128(stream);
      flit1[23:0] = trie_cursor[vault];
      flit1[47:24] = 24'(rnd_range(stream, 0, 24'hFF_FF00));
      trie_cursor[vault] += 24'(children + rnd_range(stream, 0, 2));
      node_write(vault, node, flit0, flit1);
      if (fault_pct > 0 && chance(stream, fault_pct))
        inject_map[vault][node] = random_fault(stream);
    endfunction

    static function void first_node(descriptor_t d, bit [127:0] key, bit [23:0] root, output int vault, output bit [23:0] node);
      if (d.trie) begin
        vault = int'(key[115:112]);
        node = root + 24'(key[127:116]);
      end else begin
        bit [31:0] bucket;
        bucket = bucket_of(d, key);
        vault = int'(bucket[3:0]);
        node = d.base + 24'(bucket >> 4);
      end
    endfunction

    static function void reference(descriptor_t d, bit [127:0] key, bit [23:0] root, bit build, int stream, output bit [1:0] status, output bit [29:0] value, output int vault, output int accesses);
      bit [23:0]   node;
      bit [255:0]  data;
      bit [127:0]  flit0;
      bit [127:0]  flit1;
      trie_shape_t shape;
      int          offset;
      bit          best_valid;
      bit [23:0]   best;
      first_node(d, key, root, vault, node);
      last_path.delete();
      accesses = 0;
      offset = 16;
      best_valid = 0;
      best = 0;
      if (d.trie && trie_shape.exists(root))
        shape = trie_shape[root];
      else begin
        shape.external_pct = 0;
        shape.internal_pct = 10;
      end
      forever begin
        if (d.trie && build && !node_exists(vault, node))
          trie_create(vault, node, accesses > 0 && trie_child_shape.exists(root) ? trie_child_shape[root] : shape, stream);
        accesses++;
        last_path.push_back(node);
        if (inject_ends(inject_of(vault, node))) begin
          status = STATUS_ERROR;
          value = 0;
          return;
        end
        data = node_read(vault, node);
        flit0 = data[127:0];
        flit1 = data[255:128];
        if (!d.trie) begin
          if (flit1[57] && flit0 == key) begin
            status = STATUS_HIT;
            value = flit1[29:0];
            return;
          end
          if (!flit1[56] || accesses >= 64) begin
            status = STATUS_MISS;
            value = 0;
            return;
          end
          node = flit1[55:32];
        end else begin
          bit [62:0] internal;
          bit [63:0] external;
          bit [5:0]  chunk;
          int        longest;
          internal = flit0[62:0];
          external = flit0[126:63];
          if (offset == 124) begin
            chunk = {key[3:0], 2'b00};
            longest = 4;
          end else begin
            chunk = key[127 - offset -: 6];
            longest = 5;
          end
          for (int l = longest; l >= 0; l--) begin
            int index;
            index = (1 << l) - 1 + int'(chunk >> (6 - l));
            if (internal[index]) begin
              bit [62:0] below;
              below = internal & ((63'd1 << index) - 1);
              best = flit1[47:24] + 24'($countones(below));
              best_valid = 1;
              break;
            end
          end
          if (offset != 124 && external[chunk]) begin
            bit [63:0] lower;
            lower = external & ((64'd1 << chunk) - 1);
            node = flit1[23:0] + 24'($countones(lower));
            offset += 6;
          end else begin
            status = best_valid ? STATUS_HIT : STATUS_MISS;
            value = best_valid ? {6'b0, best} : 30'd0;
            return;
          end
        end
      end
    endfunction

    static function int total_in_flight();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++)
        n += port_in_flight[p] + port_queue[p].size() + (port_presenting[p] ? 1 : 0);
      return n;
    endfunction

    static function int drop_lookups();
      int n;
      n = 0;
      for (int v = 0; v < VAULTS; v++) begin
        first_waiting[v].delete();
        for (int t = 0; t < 256; t++)
          second_flit_at[v][t] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        n += port_in_flight[p];
        expected[p].delete();
        port_in_flight[p] = 0;
        for (int v = 0; v < VAULTS; v++)
          port_in_flight_vault[p][v] = 0;
      end
      return n;
    endfunction

    static function void list_missing();
      int shown;
      shown = 0;
      for (int p = 0; p < PORTS; p++) begin
        int id;
        if (expected[p].first(id))
          do begin
            Lookup lk;
            lk = expected[p][id];
            while (lk != null) begin
              if (shown < 20)
                $display("  no result yet: %s, accepted at cycle %0d", lk.text(), lk.accepted_at);
              shown++;
              lk = lk.next;
            end
          end while (expected[p].next(id));
      end
      if (shown > 20)
        $display("  and %0d more", shown - 20);
    endfunction

    static function Lookup make_lookup(int port, bit [127:0] key, bit [23:0] root, bit [7:0] kind, int stream);
      Lookup     lk;
      bit [1:0]  status;
      bit [29:0] value;
      lk = new();
      lk.key = key;
      lk.root = root;
      lk.kind = kind;
      lk.port = port;
      lk.id = next_id[port];
      next_id[port]++;
      reference(active[kind[2:0]], key, root, 1, stream, status, value, lk.vault, lk.accesses);
      return lk;
    endfunction

    static function Lookup generate_lookup(int port);
      int         stream;
      bit [127:0] key;
      int         kind;
      stream = 1 + port;
      case (gen_mode)
        GEN_WORKLOAD: begin
          return make_lookup(port, rnd128(stream), workload_root, 8'(workload_type), stream);
        end
        GEN_TWO_NODE: begin
          Lookup lk;
          lk = make_lookup(port, rnd128(stream), two_node_root, 8'(workload_type), stream);
          if (lk.accesses != 2)
            fail($sformatf("bench: two-node walk of %0d reads for %s", lk.accesses, lk.text()));
          return lk;
        end
        GEN_HASH_TWO_NODE: begin
          Lookup lk;
          kind = rnd_range(stream, 0, 7);
          key = rnd128(stream);
          hash_two_node_chain(active[kind], key, stream);
          lk = make_lookup(port, key, 24'(rnd(stream)), 8'(kind), stream);
          if (lk.accesses != 2)
            fail($sformatf("bench: hash chain of %0d reads for %s", lk.accesses, lk.text()));
          return lk;
        end
        GEN_HASH_ONE: begin
          if (chance(stream, 50) && hash_one_keys.size() > 0)
            key = hash_one_keys[rnd(stream) % hash_one_keys.size()];
          else
            key = rnd128(stream);
          return make_lookup(port, key, rnd(stream), 8'(hash_one_type), stream);
        end
        GEN_VIRUS: begin
          // feed the port's partition, alternating its vaults and stepping the bank
          int partition;
          int step;
          bit [7:0] bucket;
          partition = virus_partition[port];
          step = virus_step[port];
          virus_step[port]++;
          bucket = {4'(step >> 1), 3'(partition), 1'(step)};
          if (virus_split)
            return make_lookup(port, virus_keys[bucket[4]][bucket], 0, 8'(virus_split_type), stream);
          return make_lookup(port, virus_keys[0][bucket], 0, 8'(virus_type), stream);
        end
        GEN_DEFAULT: begin
          kind = rnd_range(stream, 0, 7);
          if (chance(stream, 60) && hash_keys[0].size() > 0)
            key = hash_keys[0][rnd(stream) % hash_keys[0].size()];
          else
            key = rnd128(stream);
          if (active[kind].trie)
            return make_lookup(port, key, shallow_root, 8'(kind), stream);
          return make_lookup(port, key, rnd(stream), {rnd(stream) & 5'h1F, 3'(kind)}, stream);
        end
        GEN_RANDOM, GEN_SWITCH: begin
          bit [23:0] root;
          kind = random_types[rnd(stream) % random_types.size()];
          if (active[kind].trie) begin
            int pick;
            pick = rnd_range(stream, 0, 9);
            root = pick < 6 ? workload_root : pick < 8 ? shallow_root : deep_root;
            key = rnd128(stream);
            // reuse the top of earlier keys so that lookups share nodes
            if (chance(stream, 40))
              key[127:100] = 28'(rnd_range(stream, 0, 63)) * 28'h0F3_9D1;
          end else begin
            root = rnd(stream);
            if (chance(stream, 65) && hash_keys[kind].size() > 0)
              key = hash_keys[kind][rnd(stream) % hash_keys[kind].size()];
            else
              key = rnd128(stream);
          end
          // now and then reuse the last id, which the block must serve all the same
          if (chance(stream, 3))
            next_id[port]--;
          return make_lookup(port, key, root, {5'(rnd(stream)), 3'(kind)}, stream);
        end
        default: return null;
      endcase
    endfunction

    static function bit [31:0] desc_reg(int d, int word);
      return 32'h100 + 32'(16 * d) + 32'(4 * word);
    endfunction

    static function bit [31:0] part_reg(int q, int w);
      return 32'h400 + 32'(256 * q) + 32'(4 * w);
    endfunction

    static function void progress(string where);
      longint accepted;
      longint results;
      longint issued;
      accepted = 0;
      results = 0;
      issued = 0;
      for (int p = 0; p < PORTS; p++) begin
        accepted += port_accepted[p];
        results += port_results[p];
      end
      for (int v = 0; v < VAULTS; v++)
        issued += vault_issued[v];
      $display("cycle %0d (%0.1f ns) %s: %0d lookups taken, %0d results, %0d owed, %0d node requests, %0d errors",
               core_cycle, $realtime, where, accepted, results, total_in_flight(), issued, errors);
    endfunction

    static function void finish_run();
      progress("end");
      $display("result credits: %0d results checked against their partition's limit, fullest window %0d", credit_checks,
               credit_fullest);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    static function void send(input int port, input bit [127:0] key, input bit [23:0] root, input int kind);
      port_queue[port].push_back(make_lookup(port, key, root, 8'(kind), 0));
    endfunction

    static function longint total_issued();
      longint n;
      n = 0;
      for (int v = 0; v < VAULTS; v++)
        n += vault_issued[v];
      return n;
    endfunction

    static function descriptor_t hash_desc(bit [23:0] base, int log2_buckets, bit [31:0] crc_seed);
      descriptor_t d;
      d.trie = 0;
      d.base = base;
      d.log2_buckets = 5'(log2_buckets);
      d.seed = crc_seed;
      return d;
    endfunction

    static function descriptor_t trie_desc();
      descriptor_t d;
      d = reset_descriptor();
      d.trie = 1;
      d.base = rnd(0);
      d.log2_buckets = 5'(rnd_range(0, 4, 24));
      d.seed = rnd(0);
      return d;
    endfunction

    static function void fill_hash(int d, int keys, bit allow_chain, int tombstones);
      descriptor_t desc;
      desc = table_desc[d];
      for (int i = 0; i < keys; i++) begin
        bit [127:0] key;
        key = rnd128(0);
        hash_insert(desc, key, 30'(rnd(0)), allow_chain, 0);
        hash_keys[d].push_back(key);
      end
      for (int i = 0; i < tombstones; i++)
        hash_tombstone(desc, rnd128(0), 0);
    endfunction

    static function void build_tables();
      trie_shape_t shape;
      for (int v = 0; v < VAULTS; v++) begin
        chain_cursor[v] = 24'h40_0000 + 24'(v * 16);
        trie_cursor[v] = 24'hC0_0000 + 24'(v * 7);
      end
      table_desc[0] = reset_descriptor();
      table_desc[1] = hash_desc(24'h01_0000, 12, rnd(0));
      table_desc[2] = hash_desc(24'h02_0000, 8, rnd(0));
      table_desc[3] = hash_desc(24'h03_0000, 10, rnd(0));
      table_desc[4] = reset_descriptor();
    table_desc[4].trie = 1;
      table_desc[5] = trie_desc();
      table_desc[6] = hash_desc(24'hFF_FFF8, 8, rnd(0));
      table_desc[7] = hash_desc(24'h10_0000, 24, rnd(0));
      switch_desc = hash_desc(24'h05_0000, 9, rnd(0));

      fill_hash(0, 64, 1, 4);
      fill_hash(3, 1400, 1, 40);
      fill_hash(6, 200, 1, 10);
      fill_hash(7, 300, 1, 0);

      // one-access table: no chains, so a taken bucket turns the later key away
      for (int i = 0; i < 2500; i++) begin
        bit [127:0] key;
        bit [1:0]   status;
        bit [29:0]  value;
        int         vault;
        int         accesses;
        key = rnd128(0);
        hash_insert(table_desc[1], key, 30'(rnd(0)), 0, 0);
        reference(table_desc[1], key, 0, 0, 0, status, value, vault, accesses);
        if (status == STATUS_HIT)
          hash_one_keys.push_back(key);
      end
      hash_keys[1] = hash_one_keys;

      // the switch target holds the keys of table 3 under other values
      for (int i = 0; i < hash_keys[3].size(); i++) begin
        bit [1:0]  status;
        bit [29:0] value;
        int        vault;
        int        accesses;
        reference(table_desc[3], hash_keys[3][i], 0, 0, 0, status, value, vault, accesses);
        hash_insert(switch_desc, hash_keys[3][i], value ^ 30'h2AAA_AAAA, 1, 0);
      end

      shape.external_pct = 80;
      shape.internal_pct = 10;
      trie_shape[workload_root] = shape;
      shape.external_pct = 100;
      shape.internal_pct = 4;
      trie_shape[deep_root] = shape;
      shape.external_pct = 30;
      shape.internal_pct = 12;
      trie_shape[shallow_root] = shape;

      // every first node continues on every chunk, and every child is a leaf
      shape.external_pct = 100;
      shape.internal_pct = 10;
      trie_shape[two_node_root] = shape;
      shape.external_pct = 0;
      trie_child_shape[two_node_root] = shape;

      random_types = '{0, 1, 2, 3, 4, 5, 6, 7};
      workload_type = 4;
      hash_one_type = 1;
      virus_type = 2;
    endfunction

    static function void build_virus_table();
      descriptor_t split;
      split = table_desc[2];
      split.base = table_desc[2].base + 24'h10;
      table_desc[virus_split_type] = split;

      // find a key of P and one of ~P for every bucket, varying the low 16 bits
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit [255:0] taken;
        int         found;
        taken = 0;
        found = 0;
        for (int low = 0; low < 65536 && found < 256; low++) begin
          bit [127:0] key;
          bit [7:0]   bucket;
          key = polarity == 0 ? virus_pattern : ~virus_pattern;
          key[15:0] = 16'(low);
          bucket = 8'(bucket_of(table_desc[2], key));
          if (!taken[bucket]) begin
            taken[bucket] = 1;
            virus_keys[polarity][bucket] = key;
            found++;
          end
        end
        if (found < 256)
          fail($sformatf("bench: only %0d virus keys of polarity %0d", found, polarity));
      end

      // The plain table holds P then ~P in every node; the split table puts ~P first in odd nodes.
      // Flit 1 keeps its entry valid bit set and its next-bucket bit clear.
      for (int bucket = 0; bucket < 256; bucket++) begin
        int         vault;
        bit [23:0]  node;
        bit         odd;
        bit [127:0] flit1;
        vault = bucket % 16;
        node = table_desc[2].base + 24'(bucket / 16);
        flit1 = ~virus_pattern;
        flit1[57] = 1;
        flit1[56] = 0;
        node_write(vault, node, virus_keys[0][bucket], flit1);
        node = split.base + 24'(bucket / 16);
        odd = node[0];
        flit1 = odd ? virus_pattern : ~virus_pattern;
        flit1[57] = 1;
        flit1[56] = 0;
        node_write(vault, node, virus_keys[odd][bucket], flit1);
      end
    endfunction

    // Bases 64K nodes apart, because 2**20 buckets give each vault 2**16 first nodes
    static function void build_two_node_tables();
      for (int d = 0; d < 8; d++)
        two_node_desc[d] = hash_desc(two_node_table_base + 24'(d << 16), 20, rnd(0));
      two_node_chains = 0;
      two_node_chain_hits = 0;
      two_node_buckets_again = 0;
    endfunction

    static function bit [127:0] leaf_key(int vault, int bank, int index);
      bit [127:0] key;
      key = rnd128(0);
      key[127:120] = 8'(index);
      key[119:116] = 4'(bank);
      key[115:112] = 4'(vault);
      return key;
    endfunction

    static function void expect_reference(descriptor_t d, bit [127:0] key, bit [23:0] root, bit [1:0] status, bit [29:0] value, string name);
      bit [1:0]  s;
      bit [29:0] v;
      int        vault;
      int        accesses;
      reference(d, key, root, 1, 0, s, v, vault, accesses);
      if (s != status || v != value)
        fail($sformatf("bench: %s gives (%0d, %08h) in the reference, meant (%0d, %08h)", name, s, v, status, value));
    endfunction

    static function void clear_logs();
      for (int v = 0; v < VAULTS; v++) begin
        request_log_time[v].delete();
        request_log_node[v].delete();
        request_log_tag[v].delete();
        first_log_time[v].delete();
        first_log_tag[v].delete();
        first_log_node[v].delete();
      end
    endfunction

    static function void reg_write(bit [31:0] address, bit [31:0] data);
      register_op_t op;
      op.write = 1;
      op.error = 0;
      op.address = address;
      op.data = data;
      op.mask = 0;
      op.size = 3'd2;
      op.check = 0;
      op.name = $sformatf("write %08h", address);
      register_ops.push_back(op);
    endfunction

    static function void reg_expect(bit [31:0] address, bit [31:0] value, bit [31:0] mask, string name);
      register_op_t op;
      op.write = 0;
      op.error = 0;
      op.address = address;
      op.data = value;
      op.mask = mask;
      op.size = 3'd2;
      op.check = 1;
      op.name = name;
      register_ops.push_back(op);
    endfunction

    static function void reg_error(bit write, bit [31:0] address, bit [2:0] size, string name);
      register_op_t op;
      op.write = write;
      op.error = 1;
      op.address = address;
      op.data = 32'hA5A5_0001;
      op.mask = 0;
      op.size = size;
      op.check = 1;
      op.name = name;
      register_ops.push_back(op);
    endfunction

    static function void register_done(register_op_t op, bit [31:0] data, int response);
      if (op.error) begin
        if (response != ERROR)
          fail($sformatf("%s at %08h size %0d answered %0d, expected ERROR", op.name, op.address, op.size, response));
      end else if (response != OKAY)
        fail($sformatf("%s at %08h answered %0d", op.name, op.address, response));
      else if (op.check && !op.write && (data & op.mask) != (op.data & op.mask))
        fail($sformatf("%s at %08h reads %08h, expected %08h (mask %08h)", op.name, op.address, data, op.data, op.mask));
    endfunction

    // Partitions that a write reaches with its result limits
    static function bit [7:0] limit_targets(bit [31:0] address);
      if (address == REG_RESULT_LIMIT)
        return 8'hFF;
      for (int q = 0; q < 8; q++)
        if (address == part_reg(q, W_RESULT_LIMIT))
          return 8'(1 << q);
      return 8'h00;
    endfunction

    // Count each field at the larger of its two values while a write is on its way, because the
    // partition takes a raised limit before the bench sees the response
    static function void limits_begin(bit [31:0] address, bit [31:0] data);
      bit [7:0] targets;
      targets = limit_targets(address);
      for (int q = 0; q < 8; q++)
        if (targets[q]) begin
          limits_before[q] = result_limits[q];
          for (int p = 0; p < PORTS; p++)
            if (data[4 * p +: 4] > result_limits[q][4 * p +: 4])
              result_limits[q][4 * p +: 4] = data[4 * p +: 4];
        end
    endfunction

    static function void limits_end(bit [31:0] address, bit [31:0] data, bit landed);
      bit [7:0] targets;
      targets = limit_targets(address);
      for (int q = 0; q < 8; q++)
        if (targets[q])
          result_limits[q] = landed ? data : limits_before[q];
    endfunction

    static function void limits_reset();
      for (int q = 0; q < 8; q++) begin
        result_limits[q] = 32'h2222_2222;
        for (int p = 0; p < PORTS; p++)
          credit_takes[p][q].delete();
      end
    endfunction

    // A partition has at most its result limit of results for a port in flight, and a credit is back
    // in the partition 5 + 2d cycles after it sent the result, d stops away, at the earliest. Even if a
    // credit is used again in the cycle it is back, it brings the port at most one result of that
    // partition in any 5 + 2d cycles.
    static function void check_result_credit(int port, int q, longint now);
      int window;
      int limit;
      window = 5 + 2 * (port > q ? port - q : q - port);
      limit = int'(result_limits[q][4 * port +: 4]);
      while (credit_takes[port][q].size() > 0 && now - credit_takes[port][q][0] >= window)
        void'(credit_takes[port][q].pop_front());
      credit_takes[port][q].push_back(now);
      credit_checks++;
      if (credit_takes[port][q].size() > credit_fullest)
        credit_fullest = credit_takes[port][q].size();
      if (credit_takes[port][q].size() > limit)
        fail($sformatf("port %0d: %0d results of partition %0d in %0d cycles, over its result limit of %0d",
                       port, credit_takes[port][q].size(), q, window, limit));
    endfunction

    static function void program_descriptor(int d, descriptor_t desc);
      reg_write(desc_reg(d, 0), {desc.trie, 7'b0, desc.base});
      reg_write(desc_reg(d, 1), {27'b0, desc.log2_buckets});
      reg_write(desc_reg(d, 2), desc.seed);
    endfunction

    static function void commit();
      reg_write(REG_COMMIT, 1);
    endfunction

    static function void set_bank_time(int cycles);
      reg_write(REG_BANK_TIME, cycles);
      bank_time = cycles;
    endfunction
  endclass

endpackage
