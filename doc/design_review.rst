Rize-VSCH design review
=======================

The architecture was reviewed before design work. Each finding was shown
with a concrete failing case, worked step by step or recomputed from the
architecture's own budgets, and the design carries its fix. A finding is
serious where its case gives a wrong result, a hang or a missed
requirement, moderate where it weakens a target or a measurement, and a
limitation where the design keeps it. The bench is ``tb/tb_vsch.sv`` with
its runs named by ``+test``, the protocol models are in ``model/murphi/``,
the reference model is in ``model/``, and the records of flow runs are in
``runs/``. Each row gives the run that covers the finding and its outcome.
Bench outcomes are from the sign-off command's bench check of the top (run
lead_top_fb), in which every run passes except ``+test=virus``. A miss is
listed in ``signoff/pending`` with its figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - With only 112 key bits stored beside the lookup ID, two keys that
       differ in ``key[127:112]`` and share a bucket match the same entry,
       and the second returns the first one's value.
     - serious
     - The whole key stays in the key store, the lookup ID in the context,
       and a bucket node is compared on all 128 bits.
     - ``+test=directed`` passes (run lead_top_fb); the self-test of
       ``model/lookup.py`` holds a key that differs in ``key[127:112]``
   * - DR-02
     - Parked follow-ons replayed through the context SRAM and one
       partition input shared by both vaults starved a vault for hundreds
       of cycles, giving 88 to 90% at 28 entries and 72 to 73% at 12.
     - serious
     - A 16-entry pending FIFO per vault ahead of SRAM parking, and a
       separate input buffer per vault.
     - Fixed by the revised vault engine (see below). ``+test=workload``
       prints ``node_rate_pct`` 96.7 (run lead_top_fb)
   * - DR-03
     - Bank-disjoint work at a bank time of 28 issues 0.57 reads a cycle
       per vault against 0.5 supplied, so the virus's queues drain within
       400 cycles.
     - serious
     - The vault model holds its credits, then returns one every two
       cycles; a lookup that ends on its node writes no context.
     - ``+test=virus`` passes: 27 or 28 queue entries and a flit in every
       cycle on every vault (run part-06), after the fixes of V-1 and V-2
   * - DR-04
     - Identical flits on every node leave the node-stage registers
       constant, and ports that send to their own partition leave every
       lane idle.
     - moderate
     - Even and odd nodes carry inverse patterns, and each port feeds
       another partition.
     - ``+test=virus`` passes and prints the link data bits toggled per
       cycle (120 in the first window, 64 in the second) and the result
       bits toggled per result (run part-06); no per-hierarchy toggle
       count of the lane buffers is taken
   * - DR-05
     - With ``lk0_res_ready`` low, port 0's results block the shared
       return lanes and result FIFOs, and every port goes not ready within
       about 100 cycles.
     - moderate
     - A partition sends a result only against a credit for its port; a
       result without one parks by tag.
     - ``+test=stall`` passes (run lead_top_fb)
   * - DR-06
     - After a core reset alone the credit counter refills to 32 while the
       link still holds unstarted requests, and a pre-reset flit for a
       reused tag lands on a new lookup.
     - serious
     - The link controllers share ``core_rst_n``; the counter starts at 0
       and counts returned credits; stray flits are dropped.
     - ``+test=reset_core`` passes (run lead_top_fb); ``link.m`` passes
       (796,881 states)
   * - DR-07
     - A fabric reset alone left the bridge's toggles out of step, so the
       core repeated a held write; a core reset during a write landed it
       after the master saw ERROR.
     - serious
     - A four-phase handshake; either reset clears both halves; ERROR and
       no transfer while either domain is in reset.
     - ``+test=reset_fab``, ``+test=reset_core`` and ``+test=reset_both``
       pass (run lead_top_fb)
   * - DR-08
     - BIST under traffic (2,560 cycles a macro) either fails good macros
       or lets live lookups read test patterns and return false results.
     - serious
     - A start closes admission, waits until the partition is idle, runs,
       then reopens it.
     - ``+test=bist`` (with ``+sram_fault``) passes (run part-06)
   * - DR-09
     - A duplicate or tag-corrupted flit for a free tag walks stale
       context and issues a follow-on, leaving two accesses outstanding on
       one tag.
     - serious
     - An outstanding map and a flit order check at capture; stray flits
       are dropped, counted and flagged; ``rsp_err`` ends the lookup with
       ERROR.
     - ``+test=directed`` and ``+test=faults`` pass (run lead_top_fb);
       ``link.m`` passes
   * - DR-10
     - A descriptor rewritten word by word is mixed for about 27 cycles,
       so a lookup uses a new base with an old bucket count; after a core
       reset the ports accept lookups at once.
     - moderate
     - Shadow descriptors committed together, taken at ingress, and a
       global enable that resets to off.
     - ``+test=switch`` and ``+test=reset_core`` pass (run lead_top_fb)
   * - DR-11
     - About 8,000 scan flops, 26,000 other cells and 4,213 um2 of SRAM
       fill a 13,700 um2 partition to 67% before the tree and repair.
     - serious
     - The partition is sized from the trial synthesis with scan, and area
       is recovered in the RTL before the outline grows.
     - Open. The partition is sized from synthesis (runs part-01 and
       part-03), but routing ended at 66.7% (run part-03), listed in
       ``signoff/pending``. ``scripts/check_floorplan.tcl`` runs in CI
   * - DR-12
     - With each rail's bumps 100 um apart, a sheet model gives about 4%
       of top-level drop for a stock grid against a 1.7% share.
     - serious
     - The split is 2.0% top and 0.5% partition; dense M8 and M9 meshes
       fed at the bump pads.
     - Not run at either level. The top grid is built and its bump feed
       points are generated (``signoff/vsch_top.bumps.toml``), but there
       is no IR figure
   * - DR-13
     - A leaf that clocks the stop flops and the partition pin alike makes
       the partition's registers about 115 ps late at FF, and stop to
       partition hold misses on about 520 endpoints per partition.
     - serious
     - The top reaches each partition pin earlier by the partition's
       insertion delay from its timing view.
     - The top's tree follows the fix, each partition pin within about
       14 ps at SS (run top-03). The tree is about 1.1 ns deep, and hold at
       the lookup and link inputs and band overflow stop the top before
       detailed routing (runs top-03, top-04). Flat timing was not run.
       Open
   * - DR-14
     - The top's lane, ingress and result registers need more than 700
       flops a chain with 8 chains, and a partition more than 11 chains.
     - serious
     - Chain counts follow the synthesized flop counts, and the strip is
       sized for their lines.
     - Fixed: 20 chains per partition (634 to 635 flops) and 56 at the top
       (629 to 632), 216 scan ports. Stitching, the scan shift simulation
       (20 of 20 partition chains pass) and the four-state check of control
       outputs after reset (8 of 8) run in CI
   * - DR-15
     - One lane per direction and uniform destinations put a quarter of
       all lookups on the middle cut, so one-access hash lookups saturate
       at about four a cycle.
     - limitation
     - None: a second lane needs about 470 more band wires (see below).
       The specification and the integration notes state the limit.
     - ``+test=hash_rate`` prints ``hash_node_rate_pct`` 30.6 (run
       lead_top_fb), see R2-3

Second review
-------------

A second review of the architecture worked six further cases. Their
dispositions as the design stands now:

.. list-table::
   :header-rows: 1
   :widths: 7 36 30 27

   * - case
     - failing case
     - disposition
     - covered by
   * - R2-1
     - The link controllers leave reset after their own synchronizer and
       start returning credits while the far partitions are still held by
       the reset tree, so those credits are lost and a vault runs short of
       credits, or with none, until the next reset.
     - Fixed: ``vl<v>_link_en``, registered in the partition, is low during
       its reset and one cycle after, and the controller returns no credit
       while it is low.
     - ``+test=reset_core`` passes, with a vault model that returns credits
       from the first cycle of ``link_en`` and counts them after reset
       (run lead_top_fb)
   * - R2-2
     - A port that keeps sending but never takes results parks one result
       per lookup, and after about 256 lookups per vault every tag is held
       and all eight ports stop.
     - Fixed: each ingress counts its lookups in flight per vault and holds
       ready low at ``ALLOWANCE`` (eight ports times the allowance at most
       256).
     - ``+test=stall`` passes (run lead_top_fb)
   * - R2-3
     - Uniform one-access hash lookups need 1.8 lookups a cycle across the
       middle cut for 90%, but a lane carries one, so they reach about 50%
       of the node rate.
     - Still open, with the arithmetic below.
     - ``+test=hash_rate`` prints 30.6% (run lead_top_fb)
   * - R2-4
     - A link that interleaves the flits of two nodes (A0, B0, A1, B1), or
       loses one flit, leaves a lookup without a result, its tag held
       until reset and BIST waiting forever.
     - Fixed: the link contract puts a node's flits in adjacent cycles; an
       order break ends the lookup with ERROR and retires its tag until its
       second flit or a reset, outside BIST's idle test.
     - ``+test=directed`` and ``+test=faults`` pass (run lead_top_fb);
       ``link.m`` passes
   * - R2-5
     - A reset asserted asynchronously reaches synchronous-reset flops as
       data, so part of a unit clears a cycle before the rest (a result
       buffer shows a stale entry for one cycle), which RTL simulation
       cannot show; the cleared flops could not be scanned.
     - Fixed: both edges of each reset pass a two-flop synchronizer of
       plain scan flops, and only its registered output is distributed.
     - the four-state check of control outputs after reset
       (``scripts/x_after_reset``, 8 of 8) passes in CI;
       ``+test=reset_core`` and ``+test=reset_both`` pass (run lead_top_fb)
   * - R2-6
     - With even nodes P then ~P and odd nodes ~P then P the link data
       runs P, ~P, ~P, P, so link inputs and capture registers switch in
       half the cycles and their IR maps read low; plain alternation
       leaves the node stages constant.
     - Fixed: the virus has two windows, one with each stream.
     - ``+test=virus`` passes (run part-06); the sign-off command's IR
       check of the partition takes its activity from it

Power virus findings
--------------------

The virus run on the testbench showed two further faults. The round trips
were measured with a probe of the result-credit loop on a scratch build.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V-1
     - The plan's mapping (port p to partition (p + 1) mod 8) sends
       partition 0's results seven stops to port 7. A credit came back
       8 + 2d cycles after its result left the partition (10.5 cycles on
       average at one stop, 22.2 at seven), against the 15 credits of one
       ``RESULT_LIMIT`` field, so partition 0 parked results.
     - serious
     - The loop is cut to 5 + 2d cycles: the port's output register loads
       straight from the lane while the port's buffer is empty, each credit
       stage on the band decodes whether the credit ends at its stop and
       drives that partition's pin, and the merge keeps its credit flags
       for a return and for none, so a credit counts in the cycle after it
       reaches the pin. The virus takes the folded ring of the
       specification, at most two stops (10 credits of 15).
     - ``+test=virus`` (folded ring) passes on a scratch build: a flit in
       every cycle of both windows, 27 or 28 queue entries, 1.00 results a
       cycle on every port. With the plan's mapping port 7 still takes
       0.74 a cycle and partition 0's vaults stream in 65 to 78% of the
       cycles (``+virus_map=next``, scratch build). No sign-off run
       has taken the fix yet
   * - V-2
     - Every result that a vault offered to the merge held back admission
       in its cycle, in case the result was refused and parked. In the
       virus that is the only write cycle of the SRAMs, so admission
       starved: every vault streamed in 64 to 66% of the cycles and each
       port took 0.65 results a cycle, at one stop as at two.
     - serious
     - The merge tells each vault which ports are sure to grant its offer
       (two credits left, and no conflict that the vault would lose), and
       only an offer without that assurance holds back admission.
     - ``+test=virus`` as for V-1; the other eleven bench runs pass on the
       same build, ``node_rate_pct`` 96.0 against 96.7 before the change

Third review
------------

The revised vault engine (below) changed the architecture, so it was
reviewed again from the requirements, the plan and this project's
specification, interface and models, without the RTL or the testbench.
The review worked cases by hand and on copies of the cycle model. The
dispositions below compare each case with the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R3-1
     - *Rize-VSCH models* says that a parked map replays its lowest tag
       first. With lookups parked at 28 entries, a low tag that is freed
       and parked again always goes ahead, so tag 200 waited 20,357 cycles
       in the cycle model. Lookups parked during the virus's credit hold
       never replay while every SRAM cycle is busy.
     - serious
     - The RTL replays each parked map from a round-robin pointer that
       moves past the last tag taken, which bounded the wait at 4,557
       cycles in the review's copy of the cycle model at an unchanged rate. The models
       document now states that rule. The virus holds ``ALLOWANCE`` at 41
       during the credit hold, so it parks nothing.
     - ``+test=virus`` parks no lookup and no result (checked every 250
       cycles on a scratch build). The workload run over 100,000 cycles
       (seed 1) measures a follow-on that waited 54,412 cycles in mid
       traffic, against the 4,557 of the review's model, so the bound
       does not hold in the RTL; open. A replay of the parked map could
       start on a parked result's credit while the pending list was
       full; a parked follow-on read then stayed parked, and the pointer
       passed it for a whole round (tag 149 of vault 6 was read three
       times with the list full before it was served). Branch
       ``parked-wait`` parks an overflow follow-on in the parked-lookup
       map, whose replay needs neither the list nor the key SRAM, and
       fails the workload where ``follow_on_wait_max`` passes 4,557: the
       100,000-cycle run then reads 3,015 cycles at most, none over
       5,000, at 96.2% node rate. The fix was merged after RTL freeze,
       and both levels were built again with it (run records part-08 and
       top-17). The bench's workload run reads 1,270 cycles at most
       (``follow_on_wait_max``), and the partition passes its whole
       sign-off run with it (run r3_part_eco). The cycle model still
       replays follow-ons from a map of their own
   * - R3-2
     - A parked result for a port that has no credit, ahead of one for a
       port that has, holds the second back for as long as the first
       port stalls. Over 120,000 cycles of a stalled port 0 the cycle
       model fell from 93 to 29%.
     - serious
     - The RTL's replay candidate moves round the parked map whether or
       not its port has a credit, and replays only while some parked
       result's port holds one, so no result waits behind another port's.
     - ``+test=directed`` case with parked results of two ports;
       ``+test=stall`` (2,000 cycles). A stall of 50,000 cycles or more is
       not run, open
   * - R3-3
     - The cycle model's 90% at 28 entries is an average that includes the
       first 20,000 cycles. Later 20,000-cycle windows read 87.0 to 90.2
       for seed 1 and 88.4 to 92.0 for seed 2, as parked lookups build up.
     - moderate
     - None needed at 28 entries. The bench's workload run over 100,000
       cycles (seed 1) gives 96.5, 93.6, 91.8, 94.5 and 94.0 in its
       20,000-cycle windows, 94.1 overall.
     - ``+test=workload +workload_cycles=100000``, run outside CI
   * - R3-4
     - At 146 um tall and about 8 : 1, a partition is about 140 um wide and
       holds about 4,900 um2 of cells at 62%. The revised partition has
       about 9,230 um2, of which its flops take 4,628 um2, so trimming the
       RTL cannot reach the aspect while the revised engine's storage
       stays.
     - serious
     - None in this design: the outline stays open in the pending list with
       this figure. Reaching about 8 : 1 needs an area budget by unit
       (per-tag flop arrays in macros, fewer pipeline registers or a
       smaller ``QUEUE_DEPTH``) and another review.
     - the floorplan log of each partition run; ``vsch_top_outline`` in the
       pending list
   * - R3-5
     - If the first-node bit had no reset, a core reset between a trie
       admission and its first flit would leave it set, and a later hash
       lookup on that tag would be walked as a trie node.
     - moderate
     - The RTL clears every first-node bit in reset and writes the bit at
       every admission (1 for a trie lookup, 0 for a hash lookup).
     - ``+test=reset_core``, with a directed case that resets between a
       trie admission and its first flit and then reuses the tag for a
       hash lookup (seen to fail on a copy without the reset)
   * - R3-6
     - BIST waits until no result is parked, so a port that never takes
       its results keeps a partition closed, and the steering lane through
       its stop stops other ports too. Nothing cancels the wait but a core
       reset.
     - limitation
     - None: BIST is started only while every port takes its results, as
       the interface now states.
     - not tested

The review found no fault in the scheduler loop (about 620 ps against
952 ps, 680 ps at 40 entries), the six-cycle follow-on bound with the
first-node context in flops, the SRAM cycles per node (0.96 of the context
SRAM at 93%), ``QUEUE_DEPTH`` 12 and 40, and the stray, error, descriptor
and fabric reset cases.

Revised vault engine
--------------------

The plan's rules missed the node rate in the cycle model (81.2 at 28
entries and 67.7 at 12, ``model/node_rate.py``, 3 seeds of 20,000 cycles)
and on the first RTL (82.2, ``+test=workload``). The vault engine was
therefore changed: a queue entry is filled bank-aware from a 16-entry
collapsing pending list, a vault admits a lookup whenever a tag is free and
parks new lookups while the list is short, and the first-node context of a
trie lookup is kept in per-tag flops. The third review above worked cases
through this change.

.. list-table::
   :header-rows: 1

   * - figure
     - plan's rules
     - revised engine
     - run
   * - node rate in the cycle model, 28 / 12 entries
     - 81.2 / 67.7
     - 93.2 / 86.6 (90.5 to 92.6 at 28 entries over 60,000 cycles)
     - ``node_rate.py --variant revised``
   * - node rate on the bench, 28 entries
     - 82.2
     - 96.7 to 98.0
     - lead_top_fb and scratch runs at seeds 1 and 2
   * - node rate on the bench, 12 entries
     -
     - 87.8
     - scratch build, seed 1
   * - partition cells (synthesized), flops
     - 36,288, 9,801
     - 58,013, 12,697
     - part-03, revised partition flow
   * - partition width, block length, aspect
     - 161.9 um, about 1,345 um
     - 204.9 um, about 1,690 um, about 11.6 : 1
     - part-03, top-01, top floorplan

The outline now misses the specification's aspect of about 8 : 1, which
stays open. Area recovery in the RTL is the next work. The revised
pipeline model holds every safety property at two sizes (7.7 and 7.6
million states), but its deadlock check runs past the five-minute limit,
so freedom from deadlock is not shown and stays open.

Findings of the top's sign-off run
----------------------------------

The first whole sign-off run of the routed top (run top-13) showed two
faults that the flow's own checks had passed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S-1
     - Gate-level runs of the top, with the partitions as RTL, stop at
       time 0 on partition assertions, from random and all-ones start
       states. The core reset passes two synchronizer flops and eight
       tree stages without reset, so at power-up a partition sees an
       unknown reset level for up to about 13 cycles, as the interface
       states.
     - moderate
     - The partition assertions check from the first reset that their
       module sees. A random 0 at power-up also counts as that reset, so
       a one-cycle false reset could start the checks before the top is
       reset; no run showed it, and requiring 14 cycles low would close
       it. Open.
     - sign-off gatesim of the top, 24 of 24 (run asrt_top_1); the RTL
       bench from zeros, three seeds and all-ones, 60 of 60
   * - S-2
     - The vault response inputs (``vl*_rsp_*``) reach the partition
       pins through link buffers only, and their budget counts from the
       mean-arrival register. That register's clock path and the
       partition pin's share no credited part, so the 5% derates act on
       both whole paths. At FF the reference register's 757 ps is taken
       as 719 ps and the pin's 650 ps as 682 ps, which leaves the pin
       37 ps ahead instead of 107; the view asks 84 ps of hold there
       (run vsch_top_eco2, ``vl13_rsp_data[78]`` into ``u_part6``). A
       register-to-register path on the same tree gets 110 ps of
       reconvergence credit at SS. The tree's depth so costs each such
       input about 70 ps at FF and 100 ps at SS, and for some inputs the
       window left between setup at SS and hold at FF is narrower than
       any delay path of the kit meets.
     - serious
     - The top's budgets count from the mean arrival as a number in every
       session with one corner, as in sign-off's: an input adds the mean
       and an output subtracts it, so the outside edge takes no derate and
       only the block's own clock paths do. Sign-off slack of the top after
       its ECO then passes (setup +13.2 ps, hold +2.8 ps), and the vault
       response inputs hold by +46.4 ps at FF in flat timing. The flow,
       which times both corners in one session, still counts from the
       reference register and stays pessimistic by the derate. Closed.
     - sign-off slack of the top (runs vsch_top_full, vsch_top_eco2,
       vsch_top_s5 and s6_slack); flat timing of run top-15

Fourth review
-------------

The steering and return networks were reworked after freeze (run record
top-19), so the change was reviewed from the RTL, the interface and the
commit messages, apart from its design, with cases worked by hand and on
copies of the band unit bench (``tb/unit/vsch_band_unit_tb.sv``) with
stand-ins for the partitions.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R4-1
     - The partition register's round robin saw only the requests whose
       vault was open. While both vaults stay ready the register loads
       them in turn, and that two-cycle pattern kept in step with the
       three-way rotation: with ports 0 to 2 sending to vault 7 and ports
       3 to 7 to vault 6, port 3 got no lookup into partition 3 in 4,000
       cycles. The arbiter was older than the rework.
     - moderate
     - Each vault has a round robin of its own over the requests for it,
       advanced when that vault is loaded, and the register alternates
       between the open vaults (commit 89fb591).
     - ``make check-band-unit`` (cases ``starve`` and ``starve_west``,
       which fail on the stop before the fix)
   * - R4-2
     - The README still gave 56 chains of the top's own and 216 scan
       ports, where the RTL has 60 and 220.
     - minor
     - The README and documents give the new counts.
     - not tested
   * - R4-3
     - The band unit bench's ``virus`` case sends from port p to partition
       p + 1 with port 7 to partition 0, seven stops away, and delivers 0.79
       results a cycle there: 15 credits over a credit return of 5 + 2 x 7
       cycles.
     - minor
     - None: this is the credit loop of the interface, not a band fault.
       The top's virus run sends port 7's lookups to a near partition. The
       case stays out of ``make check-band-unit`` and is listed as a miss.
     - not run in CI

The review found no deadlock, and no entry lost, duplicated or taken by
two sides: both entries of a side buffer leave in one cycle only for
different ways out, a push meets no pop of the second entry, and the
registered readies cannot overflow a buffer. A stalled result port stops
only its own results, because each port's result buffer holds the 16
results that its credits allow. The lane arbiter's turn counter keeps
both sides moving. The review did not check the timing of the new paths,
the cell count or the mutants.

Lane arithmetic for DR-15 and R2-3
----------------------------------

With uniform destinations the cut between partitions k - 1 and k carries
k (8 - k) / 64 of all lookups in each direction. At 90% of the node rate
with one read per lookup (7.2 lookups a cycle) the seven cuts carry 0.79,
1.35, 1.69, 1.80, 1.69, 1.35 and 0.79 lookups a cycle against a lane of
one. The five middle cuts are over, and the middle one caps the block at
4 / 8 = 50%. The return lanes carry the same loads.

A second lane in each direction on the five middle cuts carries two
lookups a cycle there (the middle cut at 90% load) and needs 2 x 178
steering and 2 x 57 return wires, 470 in all. The band would then carry
655 + 470 = 1,125 long wires against 1,023 tracks of M4 and M6 in its
28 um (110%). At 60% of its tracks it would need about 51 um, which makes
the outline about 169 um tall instead of 146 um in a die column of
roughly 130 um. The limit therefore stays open. Lookups of two or more
reads load the middle cut to 0.9 or less; with exactly two reads the band
reaches 86.6% of the node rate (run record top-19).
