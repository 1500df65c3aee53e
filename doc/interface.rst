Rize-VSCH interface
===================

Rize-VSCH takes forwarding-table lookups on eight request ports, walks
hash buckets or tree-bitmap tries in 16 stacked-DRAM vaults, and returns
one 48-bit result per lookup. This document gives what you see at the
ports and registers of the top (``vsch_top``) and of the hardened
partition (``vsch_part``), and the outcome wherever two requests meet on
one tag, bank, vault, port or register.

All data ports are sampled on the rising edge of ``core_clk``. The
AHB-Lite port is on ``fab_clk``. Bit 0 is the least significant bit of
every field, and a field list ``{a, b, c}`` gives the most significant
field first.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 952 ps (10 ns in scan shift)
   * - ``fab_clk``
     - in
     - 1
     - fabric clock for AHB-Lite, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, active low, asynchronous
   * - ``lk<p>_req_valid``, ``lk<p>_req_ready``
     - in, out
     - 1
     - lookup request handshake, port p = 0 to 7
   * - ``lk<p>_req_data``
     - in
     - 176
     - ``{key[127:0], root[23:0], type[7:0], id[15:0]}``
   * - ``lk<p>_res_valid``, ``lk<p>_res_ready``
     - out, in
     - 1
     - result handshake
   * - ``lk<p>_res_data``
     - out
     - 48
     - ``{id[15:0], status[1:0], value[29:0]}``
   * - ``vl<v>_req_valid``
     - out
     - 1
     - node read request, vault v = 0 to 15, at most one per cycle
   * - ``vl<v>_req_node``
     - out
     - 24
     - vault-local node index
   * - ``vl<v>_req_tag``
     - out
     - 8
     - tag of the lookup
   * - ``vl<v>_req_credit``
     - in
     - 1
     - one request credit returned in each cycle that it is high
   * - ``vl<v>_link_en``
     - out
     - 1
     - high while the vault engine is out of reset and counts credits
   * - ``vl<v>_rsp_valid``
     - in
     - 1
     - response flit valid, at most one flit per cycle
   * - ``vl<v>_rsp_last``
     - in
     - 1
     - 0 on the first flit of a node, 1 on the second
   * - ``vl<v>_rsp_tag``
     - in
     - 8
     - tag of the flit
   * - ``vl<v>_rsp_data``
     - in
     - 128
     - flit data
   * - ``vl<v>_rsp_err``
     - in
     - 1
     - the link could not read the node
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 79
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 228
     - scan chains: 68 of the top's own, then 20 for each partition

Vault v belongs to partition v / 2. The west vault of partition q is
vault 2q and the east vault is 2q + 1.

Lookup requests
---------------

A request transfers in a cycle in which ``lk<p>_req_valid`` and
``lk<p>_req_ready`` are both high. Ready is low while the core logic is in
reset (from the 13th ``core_clk`` edge after ``core_rst_n`` falls, when the
reset has passed the synchronizer and the reset tree, until software sets
``enable`` again; at power-up it is known from that edge on), while the global enable (``CTRL.enable``) is 0, and while the
destination vault of the request in the ingress register has reached the
port's allowance (see `Allowance`_), and for at most 16 cycles after a
``COMMIT`` while the port loads the new descriptors (see `Table
descriptors`_). Ready does not depend on
``lk<p>_req_valid`` in the same cycle.

The ``type`` field selects table descriptor ``type[2:0]``. Bits
``type[7:3]`` are ignored. The descriptor gives the table kind, a node
base, a bucket count and a CRC seed (see `Table descriptors`_).

Hash lookups
~~~~~~~~~~~~

The bucket is the CRC-32 of the key under the descriptor's seed, masked to
``2**log2_buckets`` buckets. The CRC uses the polynomial 0x04C11DB7,
shifts the key in from ``key[127]`` down to ``key[0]``, starts from the
seed, and has no reflection and no final XOR. The lookup goes to vault
``bucket[3:0]``, and its first node is ``base + (bucket >> 4)`` (24-bit
wrap). ``log2_buckets`` must be at least 4. The ``root`` field is not
used.

A hash bucket node is two flits:

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - 127:0
     - stored key
   * - 1
     - 29:0
     - value
   * - 1
     - 55:32
     - next bucket node (vault-local)
   * - 1
     - 56
     - next bucket valid
   * - 1
     - 57
     - entry valid

If the entry is valid and the stored key equals the whole 128-bit key,
the lookup ends with status HIT and the entry's value. Otherwise, if the
next bucket is valid, the lookup reads that node in the same vault.
Otherwise it ends with status MISS and value 0. A chain must end. A lookup
on a chain that returns to one of its own nodes never ends and holds its
tag until a core reset.

Trie lookups
~~~~~~~~~~~~

The first stride is ``key[127:112]``. The lookup goes to vault
``key[115:112]``, and its first node is ``root + key[127:116]`` (24-bit
wrap), from the request's ``root`` field. The descriptor's base and
bucket count are not used for a trie. Every node, the first included, is
a tree-bitmap node of stride 6 that consumes the next six key bits,
starting at key offset 16 (``key[111:106]``).

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - 62:0
     - internal bitmap: bit ``2**l - 1 + c`` is set for a prefix of
       length l (0 to 5) whose bits are c
   * - 0
     - 126:63
     - external bitmap: bit ``63 + c`` is set when chunk c has a child
   * - 1
     - 23:0
     - child base node
   * - 1
     - 47:24
     - result base index

At key offset ``o`` (bits consumed so far) the chunk ``c`` is the six bits
``key[127-o : 122-o]``. For the longest l from 5 down to 0 whose
internal bit ``i = 2**l - 1 + (c >> (6 - l))`` is set, the best match so
far becomes ``result_base`` plus the number of set internal bits below
bit i (24-bit wrap). If external bit c is set, the lookup reads node
``child_base + popcount(external[c-1:0])`` (24-bit wrap) with offset
``o + 6``. Otherwise it ends: with status HIT and value
``{6'b0, best}`` if any node set a best match, else with status MISS and
value 0.

At offset 124 only four key bits are left. The chunk is
``{key[3:0], 2'b00}``, only prefix lengths 0 to 4 are tried, and the
external bitmap is not read, so the lookup ends on that node. A trie
lookup therefore reads at most 19 nodes.

Results
-------

A result transfers in a cycle in which ``lk<p>_res_valid`` and
``lk<p>_res_ready`` are both high. Valid stays high and data stays
unchanged until the transfer.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - HIT, value holds the hash value or the trie result index
   * - 1
     - MISS, value is 0
   * - 2
     - ERROR: a flit of the lookup had ``rsp_err``, or the node broke the
       flit order; value is 0
   * - 3
     - not used

Results leave in any order. Each accepted request gives exactly one
result on the port that sent it, unless a reset intervenes. Two requests
with the same ``id`` are both served. The block does not look at ids.

A port that holds ``lk<p>_res_ready`` low stops only its own results. Its
partitions park those results inside the vault engines, and admission and
the other ports go on. Ports stop taking requests for a vault only when
the allowance is reached.

Allowance
~~~~~~~~~

Each ingress counts, for each of the 16 vaults, the lookups that it has
sent and whose results it has not yet delivered. While the count for the
destination vault of the request in its ingress register equals
``ALLOWANCE.count``, the port holds ``lk<p>_req_ready`` low. Because the
port register and the ingress register each hold one more lookup, a port
accepts at most ``ALLOWANCE.count + 2`` lookups for one vault before any
of their results is delivered. A vault has 256 tags, and the lookups
that find no tag wait in the vault's input buffer and hold up the
steering lane. When a port may stop taking results, software should keep
``8 * (ALLOWANCE.count + 2)`` at 256 or below (``ALLOWANCE.count`` of 30
or less), so that the stopped port cannot take every tag of a vault. The
reset value is 30.

Lane capacity
~~~~~~~~~~~~~

The steering network carries one lookup per cycle in each direction
across any boundary between two partitions, and the return network one
result. With destinations spread evenly, the middle boundary carries a
quarter of all lookups in each direction, so lookups that end in one
access saturate at about four per cycle, which is 50% of the node rate,
and lookups of exactly two accesses need 0.9 of the middle lanes for 90%.
The order in which lookups from one port reach different partitions, and
in which results from different partitions reach one port, is free.

Vault links
-----------

Requests
~~~~~~~~

A vault engine issues at most one request per cycle, with
``vl<v>_req_valid`` high for one cycle. It issues only with a credit. The
credit counter resets to 0 and adds one in every cycle in which
``vl<v>_req_credit`` is high, so the link controller returns its credits
after reset (32 for the vault model). A controller returns at most 255
credits, because the counter has eight bits. The controller must return no
credit while ``vl<v>_link_en`` is low, because the engine drops credits
while it is held in reset. ``vl<v>_link_en`` is registered in the
partition and is low during and for one cycle after the partition's
reset.

Each tag has at most one request outstanding. Bank is
``req_node[3:0]``. After an issue to bank b, the engine issues no other
request to bank b for ``BANK_TIME`` cycles (reset value 28): with
``BANK_TIME`` = 28, an issue to bank 5 in cycle t allows the next issue
to bank 5 in cycle t + 28 at the earliest.

Responses
~~~~~~~~~

A node returns as two flits in adjacent cycles: the first with
``rsp_last`` = 0 and the second with ``rsp_last`` = 1, with the same
tag. Nodes may return in any order. The link never holds a flit, so
every flit is taken.

.. list-table::
   :header-rows: 1

   * - flit seen
     - outcome
   * - first flit for a tag with a request outstanding, second flit in the next cycle
     - the node is processed
   * - any flit with ``rsp_err`` on a node that is processed
     - the lookup ends with status ERROR
   * - first flit for a tag with no request outstanding
     - dropped, ``STRAY`` counter and sticky bit set
   * - second flit with no matching first flit in the cycle before
     - dropped, ``STRAY`` counter and sticky bit set
   * - first flit not followed by its second flit in the next cycle (order break)
     - the lookup ends with status ERROR, the flit pair is counted as
       ``ORDER``; the tag stays retired until a second flit with that
       tag arrives or the core resets, and is then freed

A retired tag is not outstanding for the BIST idle test. A second flit
with a retired tag frees it and is not counted, even right after a stray
first flit with that tag.

From the cycle in which a node's first flit is at the partition port, the
follow-on request of that lookup is eligible for selection by the
scheduler six cycles later at most, when the queue has room.

Scheduling
----------

Each vault has a request queue of ``QUEUE_DEPTH`` entries (28 in this
build). In each cycle the scheduler issues the oldest queued request
whose bank is free, if a credit is available. Age is the order of entry
into the queue. A request that waits for a busy bank never holds back a
younger one on a free bank.

Free queue entries are filled by follow-on requests from the response
pipeline first, then from the vault's 16-entry pending list. The pending
list is not served in strict order: a free entry takes the oldest
pending request whose bank had no queue entry at the start of the cycle,
and the oldest pending request is taken anyway once 16 younger ones have
passed it. A vault admits a new lookup whenever it has a free tag. The
lookup enters the pending list while at least four list entries are
free, and is otherwise parked in the context SRAM and replayed into the
list later. A follow-on that finds the queue full goes to the pending
list, and if that is full too, it is parked and replayed in the same
way. Parked lookups and follow-ons never stop admission, so a vault takes
lookups from its input buffer as long as it has free tags. The two
vaults of a partition have separate input buffers, so one never holds up
the other.

A vault engine sends a result to its partition's result merge only with
a result credit for the result's port. A partition may have at most
``RESULT_LIMIT.port<p>`` results for port p in flight (sent and not yet
taken from the port's result buffer at the top). A result without a
credit waits in one of the vault engine's four wait entries, or is parked
in the context SRAM under its tag when all four are taken, and is sent
when a credit returns. Parked results do not stop admission.

While port p takes a result in every cycle, a credit is back in partition
q 5 + 2d cycles after the partition sent the result, where d (``|p - q|``) is
the distance in stops, and one cycle later for a result that waited behind
the other vault's. For one result per cycle to port p, partition q
therefore needs ``RESULT_LIMIT.port<p>`` of at least 6 + 2d (8 at one
stop, 10 at two). No field is large enough beyond four stops, so a port
fed at that rate must take its results from partitions within four stops.

Table descriptors
-----------------

Eight descriptors are written to shadow registers. A write of 1 to
``COMMIT`` sends all eight shadows, one per cycle, along the band to a
copy of the active set in each ingress. Each ingress holds its ready low
from the first to the last descriptor it loads, and switches to the new
set as a whole. A lookup uses the active descriptor that it finds when it
enters the ingress register, so every result of a lookup comes from one
descriptor even while software rewrites the shadows. Two ports can
switch a few cycles apart, because the load reaches the ports in turn.

Registers
---------

The block takes a 4 KB window of the fabric's address map. The slave
decodes ``ahb_haddr[11:0]`` and relies on the fabric's decoder to assert
``ahb_hsel`` only inside the window, so ``ahb_haddr[31:12]`` are not read.
It takes every transfer at any protection level and as a single transfer,
so ``ahb_hprot``, ``ahb_hburst`` and ``ahb_htrans[0]`` are not read either
(``ahb_htrans[1]`` marks an active transfer).

The AHB-Lite slave takes 32-bit single transfers (``hsize`` = 2). It
answers OKAY for a read or write of a defined address, and ERROR for an
undefined address, for a transfer of another size, and for any transfer
while the core domain is in reset. A read returns the register's value
and a write takes effect once. Reserved bits and write-only registers
read 0. Reads and writes wait for the core domain through the bridge, so
each transfer takes about ten ``fab_clk`` cycles.
Byte addresses:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56534348
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: lookup ports take requests
   * - 0x008
     - ``COMMIT``
     - WO
     - 0
     - write 1 to bit 0: shadow descriptors become active
   * - 0x00C
     - ``BANK_TIME``
     - RW
     - 28
     - bits 5:0, bank busy time in core cycles (1 to 63); a write reaches
       every vault engine
   * - 0x010
     - ``ALLOWANCE``
     - RW
     - 30
     - bits 8:0, lookups in flight per port and vault (1 to 256)
   * - 0x014
     - ``RESULT_LIMIT``
     - RW
     - 0x22222222
     - bits 4p+3:4p, results in flight per partition for port p (0 to
       15); a write reaches every partition. The eight partitions'
       limits for one port must add up to 16 or less, and so must one
       partition's limits over the eight ports, because a port's result
       buffer and a partition's return stop each hold 16 results. A
       partition with limit 0 for a port parks every result for that
       port.
   * - 0x100 + 16d
     - ``DESC<d>_BASE``
     - RW
     - 0
     - bits 23:0 node base; bit 31 kind (0 hash, 1 trie); shadow
   * - 0x104 + 16d
     - ``DESC<d>_BUCKETS``
     - RW
     - 4
     - bits 4:0, log2 of the bucket count (4 to 24); shadow
   * - 0x108 + 16d
     - ``DESC<d>_SEED``
     - RW
     - 0xFFFFFFFF
     - CRC seed; shadow
   * - 0x400 + 0x100q + 4w
     - partition q register w
     - see below
     -
     - partition registers, q = 0 to 7

Partition registers (word w):

.. list-table::
   :header-rows: 1

   * - w
     - name
     - access
     - reset
     - fields
   * - 0
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 stray flit on the west vault, bit 1 on the east vault, bit 2
       order break west, bit 3 order break east (sticky). An event in
       the cycle of a clear sets its bit.
   * - 1
     - ``BIST_CTRL``
     - WO
     - 0
     - write 1 to bit 0 to start memory BIST
   * - 2
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 waiting, bit 1 running, bit 2 done, then one fail bit per
       SRAM: bit 4 key west, bit 5 context west, bit 6 key east, bit 7
       context east
   * - 3
     - ``ISSUED_W``
     - RO
     - 0
     - requests issued by the west vault (wraps at 2**32)
   * - 4
     - ``ISSUED_E``
     - RO
     - 0
     - requests issued by the east vault
   * - 5
     - ``RESULTS``
     - RO
     - 0
     - results sent by the partition
   * - 6
     - ``STRAY``
     - RO
     - 0
     - stray flits dropped, both vaults
   * - 7
     - ``ORDER``
     - RO
     - 0
     - order breaks, both vaults
   * - 8
     - ``OCCUPANCY``
     - RO
     - 0
     - bits 5:0 west queue entries, bits 13:8 east queue entries
   * - 9
     - ``BANK_TIME``
     - RW
     - 28
     - the partition's copy, written by the top's ``BANK_TIME``
   * - 10
     - ``RESULT_LIMIT``
     - RW
     - 0x22222222
     - the partition's copy, written by the top's ``RESULT_LIMIT``

``BANK_TIME`` and ``RESULT_LIMIT`` may change only while the block is
idle (enable 0 and every result delivered). A change under traffic takes
effect at once and can break the limits above for the results already in
flight.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL`` of partition q closes admission in both of
its vaults and sets ``waiting``. Lookups already admitted finish and
deliver their results. When no tag is in use and no result is parked, the
partition clears ``waiting``, sets ``running`` and runs March C- over its
four SRAMs together, in about 2,560 cycles. It then sets ``done``, the
four fail bits, and reopens admission. The SRAM contents are lost, which
is harmless because no tag is in use. A start while ``waiting`` or
``running`` is ignored, and ``done`` clears when a start is taken.

Start BIST only while every port takes its results. A port that holds
``lk<p>_res_ready`` low keeps a parked result in the partition, so
``waiting`` never ends, and the steering lane through the partition's stop
stops the other ports' lookups too. Only a core reset ends the wait.

Resets
------

Both resets are asynchronous inputs. Each passes both its edges through a
two-flop synchronizer of plain scan flops in its own clock domain, so
every functional flop sees a synchronous reset. The core reset then runs
through a pipelined tree to the partitions (at most eight more core
cycles to ``u_part7``).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``core_rst_n`` alone
     - 20 ns (two synchronizer stages, eight tree stages and three
       partition stages at 952 ps, then three ``fab_clk`` cycles)
     - clears every lookup, queue, tag, credit and result; restores every
       core register, descriptors and ``CTRL.enable`` included; the
       lookup ports hold ready low until software sets ``enable`` again.
       The AHB-Lite slave answers ERROR from the time it sees the core
       reset through its synchronizer until it sees the core out of reset.
   * - ``fab_rst_n`` alone
     - 10 ns (one period for an assertion just after an edge, two
       synchronizer stages at 2.0 ns, then three ``core_clk`` cycles)
     - returns the AHB-Lite slave and both halves of the bridge to idle. A
       register access in progress is lost: a write either lands once or
       not at all, and the master sees no response. Lookups go on. A
       transfer that starts while the slave's reset synchronizer still
       holds it (up to two ``fab_clk`` cycles after ``fab_rst_n`` rises)
       is answered ERROR or carried out.
   * - both
     - the longer of the two
     - as both together

The memory-link controllers must be reset by the same ``core_rst_n``. In
``test_mode`` the synchronizers are bypassed and the clock gates are held
open. Hold ``test_mode`` low in functional operation. With it high, only
scan test is defined.

Partition ports
---------------

The partition ``vsch_part`` is hardened once and placed eight times. The
top drives its inputs from registers in the band above it and registers
its outputs there.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronous reset from the top's reset tree
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - the partition's scan chains
   * - ``prq_valid``
     - in
     - 1
     - lookup from the steering stop
   * - ``prq_data``
     - in
     - 173
     - ``{vault, kind, port[2:0], id[15:0], node[23:0], key[127:0]}``
   * - ``prq_ready``
     - out
     - 2
     - bit k: vault k's input buffer takes a lookup; a lookup transfers
       when ``prq_valid`` and ``prq_ready[vault]`` are high
   * - ``prs_valid``
     - out
     - 1
     - result to the return stop, one per cycle at most
   * - ``prs_data``
     - out
     - 55
     - ``{vault_global[3:0], port[2:0], id[15:0], status[1:0], value[29:0]}``
   * - ``prs_credit``
     - in
     - 8
     - bit p returns one result credit for port p
   * - ``rb_valid``, ``rb_write``
     - in
     - 1
     - register bus request for this partition
   * - ``rb_addr``
     - in
     - 4
     - word w
   * - ``rb_wdata``
     - in
     - 32
     - write data
   * - ``rb_rvalid``, ``rb_rdata``
     - out
     - 1, 32
     - response, exactly two cycles after ``rb_valid``, for reads and
       writes
   * - ``part_id``
     - in
     - 3
     - partition number q, tied at the top
   * - ``vl0_*``, ``vl1_*``
     - as the top's ``vl<v>_*``
     -
     - west (vault 2q) and east (vault 2q + 1) links

``kind`` is 0 for hash and 1 for trie. For a trie lookup ``prq_data``
carries the whole key, and the vault engine keeps ``{id, key[111:0]}``
in its key SRAM. The partition takes ``prq_data`` and ``rb_*`` straight
into registers, and drives ``prs_*``, ``rb_rdata`` and the link requests
from registers. The register bus has no ready, so drive ``rb_valid`` no
sooner than three ``core_clk`` cycles after ``core_rst_n`` rises. Lookups
wait for ``prq_ready``.
