Rize-VSCH models
================

Two kinds of model stand ahead of the RTL. The reference model in
``model/`` is Python (standard library only): it holds the lookup
semantics of *Rize-VSCH interface*, a small table builder, and a cycle
model of the block that measures the node rate. Two Murphi models in
``model/murphi/`` check the vault link protocol and the response pipeline
of one vault engine by exhaustive search.

You run them with::

    python3 model/node_rate.py
    sh model/murphi/check.sh

``node_rate.py`` takes about three minutes on two threads. ``check.sh``
runs past its limit on the response pipeline (see `Results`_).

Both print their progress and end with a pass or FAIL line, and both exit
non-zero on a failure. ``check.sh`` needs the Debian package ``rumur`` and
a C compiler, and builds in ``build/model`` (``MODEL_BUILD`` overrides it).
Neither runs in CI.

Lookup semantics
----------------

``model/lookup.py`` follows the interface exactly: CRC-32 (polynomial
0x04C11DB7, most significant key bit first, seed as the start value, no
reflection and no final XOR) into buckets and vaults, hash bucket chains
compared on the whole 128-bit key, and tree-bitmap tries with the 16-bit
first stride, stride 6 after it, and the four-bit last chunk at key offset
124. ``HashBuilder`` and ``TrieBuilder`` write node images into a
``VaultMemory``. The trie builder expands prefixes shorter than 16 bits
into the first-stride nodes, keeps the longest prefix where two meet, and
places each child block at a random bank offset so that node addresses
are uniform over the banks.

``python3 model/lookup.py`` runs the self-test: the CRC against
CRC-32/MPEG-2 (``0x0376E6E7`` for "123456789") and a bitwise version,
600 trie keys against a linear longest-prefix match, and hash hits and
misses with chains.

Cycle model
-----------

``model/cycle.py`` models the eight ingresses, the steering and return
networks, the 16 vault engines and a vault model per link, cycle by
cycle. Every lookup walks real table nodes, and every result is compared
with the reference lookup (no run so far has had a mismatch). The
defaults are the plan's rules. Where the plan is silent, the model takes
the settings below.

====================================  ==========================================================
item                                  setting in the model
====================================  ==========================================================
vault model                           starts a request in the cycle after issue, returns its
                                      credit one cycle later, data after 80 cycles plus a jitter
                                      of 0 to 16; nodes leave in order of ready time, two
                                      adjacent flits each
vault input buffer                    2 entries per vault, ready when not full
steering and return lanes             2-entry buffer per hop; a stop picks round robin among
                                      east lane, west lane and its own port
queue write                           one a cycle, a follow-on before the FIFO head; room is
                                      counted at the start of the cycle
context SRAM cycle                    first-flit read; else a drain when the write buffer holds
                                      2 or more; else a parked result replay (its result credit
                                      taken at once); else a parked follow-on replay; else a drain
write buffer                          4 entries, never full in any run
admission                             a free tag, FIFO room, no parked follow-on and fewer than
                                      2 writes waiting
result credits                        ``RESULT_LIMIT`` reset value (2 per port and partition);
                                      a credit returns 2 + \|p - q\| cycles after the port takes
                                      the result
trie workload                         6,000 prefixes of 24 to 64 bits, 3 keys each, ports always
                                      valid; 5.2 node reads per lookup on average
hash workload                         65,536 buckets, one key per bucket, so every lookup ends
                                      on its first node
====================================  ==========================================================

Node rate results
~~~~~~~~~~~~~~~~~

``python3 model/node_rate.py`` (3 seeds, 20,000 cycles after 4,000 of
warm-up) gives:

==========================================================  ========  ========
case                                                        depth 28  depth 12
==========================================================  ========  ========
trie, plan's rules                                          81.2      67.7
trie, vault engines fed directly (no ports or networks)     90.9      76.9
trie, vault input buffers without limit                     87.7      75.3
trie, admission by tag with parking, 8 FIFO entries kept    87.5      75.5
hash one access, plan's rules                               36.2
hash one access, vault engines fed directly                 82.3
==========================================================  ========  ========

With the plan's rules the block misses both targets (90 at 28 entries, 75
at 12), and ``node_rate.py`` ends with FAIL. The vault engines alone meet
them by about one point, which agrees with *Design review* (DR-02), so the
loss is in the supply of lookups:

- A vault whose pending FIFO is full, or that has a parked follow-on,
  stops admission. Its two-entry input buffer fills, and the lookup at the
  head of the in-order steering lane waits for it, so every lookup behind
  it waits too, whatever its partition. This costs about nine points.
- Without lane blocking (unlimited input buffers) the in-order ports still
  stop on vaults that reach ``ALLOWANCE``. Backlogs drift apart under
  uniform destinations, and vaults that drain to empty starve while the
  ports wait on full ones. This costs another two to three points. An
  ingress of 4 or 8 lookups that may pass a blocked one
  (``cycle.Config(ingress_depth=...)``, seed 1) gains under one point.
- Parking every lookup that finds the FIFO full keeps the lanes moving,
  but each parked lookup costs one more context SRAM read. The SRAM is
  already busy in about R of its cycles at node rate R (one read and one
  write per node), so at 90% only one cycle in ten is left for replays.

The hash figure is below the 50% that the lanes allow because of the
same port blocking and because the per-hop round robin gives a stop far
from the middle cut only an eighth of that cut.

Protocol models
---------------

Each model is cut to the smallest size at which requests collide, undefines
every idle field, and is meant to run in under five minutes on two
threads. ``check.sh`` runs both, and then runs variants with a known fault, which must fail, so that you see each check catch a fault.

Vault link
~~~~~~~~~~

``link.m`` models one vault engine and its link controller as message
steps: admission, request issue under credits, the request wire, credit
return as an access starts, initial credits after ``vl<v>_link_en``, and
responses as two flits on a wire that carries one flit each step. A flit
that the engine's state does not expect is dropped as the interface
specifies, and a message that the model's state does not allow (a request
beyond the credits, a second request for one tag, a credit above the
link's credits) is an error. The faults are a lost or late second flit, a
stray flit, and a stray whole node. A core reset puts both ends into
reset in either order and lets them out only after both are in, which the
minimum reset length ensures.

It checks that the credits at the engine, on the wire, owed by the
controller and held by waiting accesses add up to the link's credits;
that a tag has one access at a time and is freed once; that a processed
node belongs to the access that the engine waits for; that each lookup
has one result; and that from every state all lookups can end (tags free
or retired).

Size: 3 tags, 2 credits, walks of 1 or 2 nodes, 2 faults and 1 reset.
Three tags against two credits make lookups wait for credits while two
accesses are outstanding and their nodes return in either order.

It leaves out banks, queue order, the pipeline timing (that is the second
model) and a fault that gives a flit the tag of an outstanding access,
which no check at the port can find.

Response pipeline
~~~~~~~~~~~~~~~~~

``pipeline.m`` models one vault engine of the revised design (see
`Revised vault engine`_) cycle by cycle: one rule is one core clock, with
the flit at the port, the queue entry issued, the pending entry taken and a
lost second flit as its inputs. It holds the outstanding map, the context
SRAM and its single access a cycle, the write buffer with its bypass, the
stages from capture to queue write, the queue, the pending list with its
pass limit, the first-node bit per tag, the parked maps for follow-ons, new
lookups and results with their replays, result credits, admission from the
input buffer, and a vault model that starts accesses and returns credits in
any order. The scheduler may issue any queue entry and the fill may take
any pending entry, unless the head has reached its pass limit, which covers
every pattern of busy and queued banks.

A new lookup enters the pending list while ``LIST_RESERVE`` entries are
free, counting a replay on its way to the list, and is otherwise parked,
and admission no longer waits for parked follow-ons. A parked lookup writes
its context, so admission waits for a write buffer entry only then. The
first node of a lookup takes its context from flops, and every later node
reads the word written back by the node before.

It checks that each context read from the SRAM (node read and replay read)
returns the value last written for that lookup; that the flop context is
taken only by a first node; that a node's read sees the context of the step
before; that a lookup is in exactly one place (queue, list, a parked map, a
replay, the vault or a stage) until its result; that a tag has one access
at a time and is freed once, with nothing left queued, pending or parked;
that a result is sent once and only with a credit; that no queue, list or
write buffer overflows; and that all lookups can end. Covers confirm that
parked follow-ons, new lookups and results, the replay bypass, the first
node of a replayed lookup, a passed list head, a full queue and list, a
full write buffer and an order break are all reached.

It runs at two sizes, both with 3 tags, queue depth 1, write buffer 2, 2
link credits, 1 result credit, walks of 1 or 2 nodes, 1 fault and a pass
limit of 1:

- ``pipeline``: a pending list of 1 entry and a reserve of 1, where a
  follow-on finds the queue and list full and is parked.
- ``pipeline_list``: a list of 2 entries and a reserve of 2, where the
  fill passes the head and a new lookup is parked while one entry is free.

It leaves out hash lookups, stray flits beyond one dropped first flit (the
link model has them), reset, banks and bank time, the key SRAM, and more
than one result port. With hash lookups (which write their context at
admission and read it on the first node) the first size was cut at 295 s
after 15.9 million states without an error. A parked follow-on beside a
parked new lookup, and admission while a follow-on is parked, need a
fourth tag, so neither is reached. Rumur checks that all lookups can end
from every state, not that a fair schedule ends them, so a parked lookup
that a replay order passes again and again is not caught.

Results
~~~~~~~

The table gives the runs of the verifiers that ``check.sh`` builds, on two
threads (one for the failing pipeline variants). The state counts of the
failing runs vary a little from run to run.

==================================  ========  ==========  ===================================
model                               expected  states      outcome
==================================  ========  ==========  ===================================
``link``                            pass      796,881     no error, every cover hit (22 s)
``pipeline``                        pass      7,726,932   no safety error, every cover hit
                                                          (129 s); liveness cut at 600 s with
                                                          7.5 million states left: FAIL
``pipeline_list``                   pass      7,590,240   no safety error (158 s, an earlier
                                                          cover set); liveness not run: FAIL
pipeline without bypass             fail      240,630     read of an undefined context word
pipeline, credit taken at replay    fail      527,217     result sent without a credit
arrival
pipeline, parked bit kept at        fail      366         a lookup in two places
replay
pipeline, first-node bit kept       fail      84,036      a later node took the first-node
                                                          context
==================================  ========  ==========  ===================================

Both pipeline sizes therefore fail the five-minute limit. Every safety
property holds over their whole state space, but "every lookup ends" is
proved only after the search, at about 10,000 states a second, so
deadlock freedom of the revised engine is not shown. The link model is
unchanged, and its three failing variants were not run again for this
table. Trial runs in which a cover was not hit stopped before the
liveness phase, so their times (143 s and 158 s) leave it out.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Each finding is a directed case in ``tests/cases/``.

==================================  ==============================================================
case                                finding
==================================  ==============================================================
``pipeline_replay_credit``          A parked result must take its result credit when its context
                                    read starts. Taken two cycles later, a lookup that ends in
                                    stage 5 meanwhile takes the same credit, and one result goes
                                    out without one.
``link_request_at_reset``           A request issued just before the partition enters reset must
                                    reach the controller while the controller is still in reset.
                                    If it arrives after the controller's reset ends, the
                                    controller starts a stale access and returns a credit the
                                    engine never spent. The request path from the partition to the
                                    controller must therefore be shorter than the minimum reset
                                    length less the reset tree (about 8 cycles).
``link_reset_with_accesses``        A reset of the controller alone loses its accesses and
                                    credits, and the engine waits for ever. The contract's core
                                    reset of both ends recovers.
``link_duplicate_on_follow_on``     A duplicated node is dropped only while its tag has no access
                                    outstanding. One that arrives after the follow-on has issued
                                    is taken as the follow-on's node, because the link carries no
                                    sequence number. The testbench's duplicate fault must be timed
                                    for a free tag, or expect this outcome.
``pipeline_order_break_burst``      After an order break two nodes can end one cycle apart, so two
                                    context writes fall in consecutive cycles. A two-entry write
                                    buffer holds them only when a drain in the same cycle frees an
                                    entry for the new write. The first version of the pipeline
                                    model wrote before the drain and overflowed at 4 tags.
``pipeline_parked_lookup_replay``   A parked new lookup must leave its parked map when its replay
                                    read starts. Left set, the next free SRAM cycle replays it
                                    again, and the lookup has two pending entries and later two
                                    accesses. Three lookups against a full queue and list show it.
``pipeline_first_node_bit``         The first-node bit must be cleared when the first node is
                                    decided in stage 5. Left set, the follow-on takes the flop
                                    context (key offset 16, no best match) instead of the word
                                    written back, and the walk restarts.
==================================  ==============================================================

At this size the node read never found its context in the write buffer:
the write-back enters it in stage 5, and at least one free SRAM cycle
passes before the follow-on's first flit can arrive. The replay read did
need the bypass. The bypass stays on both read paths, because nothing in
the contract bounds the vault latency.

Decisions
~~~~~~~~~

The models take these decisions where the plan and the interface are
silent:

- A flit that breaks the order of a node is judged on its own: a first
  flit of another outstanding tag starts that node, and a second flit of
  another tag is stray.
- The second flit after a dropped stray first flit is dropped and counted
  too, unless it frees a retired tag, so a stray node adds 2 to ``STRAY``.
- A retired tag is freed by any second flit that carries its tag.
- The SRAM cycle is chosen from the state at the start of the cycle, with
  the priority of the cycle model above, and one replay is in flight at a
  time. A replay into the list reserves its entry when its read starts.
- Admission takes the lowest free tag in any cycle. A lookup that enters
  the list writes no context. A parked one writes its context and waits
  for a write buffer entry beyond the one that stage 5 may need, because
  stage 5 cannot wait.
- The list room for admission, a follow-on and a replay counts the replay
  on its way to the list and the entries pushed earlier in the cycle.
- Parked results replay first. In the RTL a follow-on that finds the queue
  and the list full parks in the map of parked new lookups and replays with
  them, because that replay needs neither the key SRAM nor room in the list
  (*Rize-VSCH design review*, section Third review). The cycle model keeps a map of
  its own for follow-ons and replays them ahead of new lookups. Within a map the tags go round from the one after the last
  tag taken, so that no parked tag waits behind freed and parked-again
  lower tags. A parked result whose port has no credit is passed over.
- The first-node bit is written at every admission, parked or not (1 for
  a trie lookup, 0 for a hash lookup), cleared in stage 5 of the node that
  it serves, whatever its outcome, and cleared by the core reset.

Two rules of *Rize-VSCH interface* (Scheduling) are incomplete as written,
though neither is shown unsafe at these sizes. A vault admits "whenever it
has a free tag" only if a parked lookup also finds a write buffer entry.
A variant without that wait ran 150 s without an overflow, so the wait is
kept as a decision and not as a finding. The interface enters a lookup in
the list while four entries are free, and the cycle model while five are,
which changes the node rate and not the protocol.

Directed case format
--------------------

A case file is plain text. ``#`` starts a comment line, and the first
comment is the title. ``level`` names the ports the case drives
(``vsch_top`` or ``vsch_part``), ``setup`` lines give register values and
vault model behaviour, ``lookup`` lines define the lookups by name,
``sweep`` gives a variable that the bench runs over, and event lines give
a cycle (relative to the anchor named in the comment above them), the
port and the event. ``expect`` lines give what the bench must check.

Revised vault engine
--------------------

The plan's rules miss both node rate targets. A variant of the cycle
model, ``revised``, holds three changes to the vault engine that meet
them with more than a point to spare, and leaves the vault link timing
(80-cycle latency, bank time 28, 32 credits) and the lanes as they are.
You run it, and any other variant of ``node_rate.py``, with::

    python3 model/node_rate.py --variant revised --causes

A variant runs the trie workload at 12, 28 and 40 entries over 3 seeds
(20,000 cycles after 4,000 of warm-up). ``--causes`` prints how the
vault engines spent their cycles: an issue, a full queue whose entries
all wait for busy banks, or a short queue, with where the missing
lookups were held. It also prints how often a vault's input buffer was
full, and why.

Causes
~~~~~~

The table gives seed 1 at 28 entries, from ``--variant plan --causes``
(82.5%) and ``--variant revised --causes`` (93.3%), as a share of all
vault cycles.

==============================================================  ======  =======
vault cycle                                                     plan    revised
==============================================================  ======  =======
issue                                                           41.3    46.7
queue full, every entry on a busy bank                          8.0     31.1
queue short, pending FIFO not empty (refilled a cycle later)    9.6     19.4
queue short, its lookup waits in a steering lane                20.1    0.7
queue short, the port heads for other vaults wait for a lane    11.5    0.0
queue short, its lookup waits at the port                       4.0     0.1
queue short, its lookup waits in the input buffer               5.3     0.2
queue short, ports held by the allowance                        0.0     1.7
==============================================================  ======  =======

With the plan's rules most lost cycles come from lanes that stop behind
a vault whose two-entry input buffer is full. That buffer is full in
11.5% of the vault cycles: in 7.5% because two writes wait in the write
buffer, so admission waits for a context SRAM cycle; in 3.3% because a
follow-on is parked; and in 0.7% because the pending FIFO is full. The
allowance holds no port. The context SRAM is the root of it. A node
takes one read and one write (write-back or initial write), so at a node
rate R a vault uses 2R of its SRAM cycles, and when nodes stream at the
link's rate there is no free cycle for admission.

The vault engine fed directly gives 90.9% at 28 entries, so even a
perfect supply leaves no margin. Its full queue often holds several
entries on one busy bank while other banks have none.

The table builder spreads the workload unevenly. With 6,000 prefixes the
busiest vault gets 1.10, 1.13 and 1.08 times its share of node reads
(seeds 1 to 3). Ports that are always valid send in order, so over a long
run the block runs at the pace of that vault. With ``destinations =
"uniform"`` every lookup draws its vault first and then a key of that
vault, which is what uniform destinations mean. The testbench's workload
run must draw its lookups the same way.

Changes
~~~~~~~

=============================  =================================================  =====
change                         rule                                               flops
=============================  =================================================  =====
bank-aware fill                a free queue entry takes the oldest pending        5
(``fill = "bank"``)            entry whose bank had no queue entry at the start
                               of the cycle, else the head; the head is taken
                               once it has been passed 16 times
admission by tag with parking  admission takes a lookup whenever a tag is free;   256
(``admission = "park"``)       when fewer than 4 pending FIFO entries are free
                               it waits in the input buffer, and once that is
                               full its context is written and its tag parked;
                               admission no longer waits for parked follow-ons
first-node context in flops    admission writes no context; a bit per tag marks   1,024
(``initial = "flops"``)        a lookup on its first node, whose context is
                               then the port kept per tag, key offset 16 and no
                               best match; a parked lookup writes its context
=============================  =================================================  =====

The flops are per vault. The fill keeps the pending FIFO as a collapsing
list of 16 entries and needs only a skip counter, because the queued-bank
vector is an OR of the bank decodes that the scheduler already has, and
the fill is not in the scheduler loop. Parked follow-ons replay before
parked lookups, which takes a second parked map. The first-node context
takes 256 x 3 port bits and 256 map bits. A hash lookup keeps its lookup
ID in the context, so it writes its initial context as before, and the
model applies the change to the trie workload only.

``cycle.Config`` also has options for candidates that, added alone to
the plan's rules, stayed within about a point of its rate in short runs
(10,000 cycles, 2 seeds): a second entry that passes a refused lane head
(``lane_pass``), a separate list for new lookups (``new_depth``), a queue
refill in the cycle of the issue (``refill``), deeper input and write
buffers (``input_depth``, ``write_buffer``, ``admit_writes``) and an
allowance of 16 or 64.

Reference model results
~~~~~~~~~~~~~~~~~~~~~~~

Each row is one ``--variant`` run of ``node_rate.py``, over 3 seeds.

===================  ==================  ==================  ==================
variant              12 entries          28 entries          40 entries
                     min, mean, max      min, mean, max      min, mean, max
===================  ==================  ==================  ==================
``plan``             67.3, 67.7, 68.3    80.4, 81.2, 82.5    83.9, 84.7, 85.8
``uniform``          68.0, 69.0, 69.9    81.5, 82.2, 82.9    85.1, 85.8, 86.9
``bank_fill``        76.1, 76.9, 77.4    84.2, 84.8, 85.6    86.2, 86.9, 87.5
``park_admission``   76.5, 76.8, 77.0    88.3, 88.5, 88.8    88.0, 88.9, 89.4
``initial_flops``    68.0, 68.9, 70.1    81.6, 82.5, 83.7    85.7, 86.3, 87.6
``revised``          86.5, 86.6, 86.7    92.9, 93.2, 93.4    94.7, 94.9, 95.3
``revised_table``    84.1, 84.9, 86.0    90.3, 91.0, 92.0    91.8, 92.7, 94.2
===================  ==================  ==================  ==================

``uniform`` keeps the plan's rules. ``bank_fill``, ``park_admission`` and
``initial_flops`` each add one change to it. ``revised`` has all three,
and ``revised_table`` has all three with the table's own spread of
destinations, which meets the targets with less than a point at 28
entries. No single change reaches 90 at 28 entries, and neither does
any pair. The best pair, parking with the first-node context, gave 89.4
to 90.1 (mean 89.7) in a run of the cycle model with the
``park_admission`` settings and ``initial = "flops"``, over the same
seeds and lengths. Results matched the reference lookups in every run.

Longer runs leave less margin at 28 entries. With ``--variant revised
--cycles 60000`` the figures are 85.1, 85.7, 86.2 at 12 entries, 90.5,
91.8, 92.6 at 28 and 91.6, 93.3, 94.4 at 40. At saturation a few vaults
build up backlogs of 100 or more parked lookups, their replays keep
their SRAMs nearly always busy so they slow down, and the in-order ports
then wait at the allowance for those vaults while other vaults run short.
A lower allowance, a limit on parked lookups (``park_limit``) and a
deeper ingress did not cure this in single-seed runs.

Note that the revised engine keeps the context SRAM 94% to 98% busy in
the 20,000-cycle runs, because about two lookups in three are parked and
replayed, so the margin rests on the SRAM cycle priority above. The
response pipeline model covers these changes (see `Response pipeline`_).
