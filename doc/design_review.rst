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
``runs/``. A test or run marked "planned" does not exist yet, and you
should read its row as the test that will cover the finding.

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
     - ``+test=directed`` (planned); a colliding pair in ``model/``
       (planned)
   * - DR-02
     - Parked follow-ons replayed through the context SRAM and one
       partition input shared by both vaults starved a vault for hundreds
       of cycles, giving 88 to 90% at 28 entries and 72 to 73% at 12.
     - serious
     - A 16-entry pending FIFO per vault ahead of SRAM parking, and a
       separate input buffer per vault.
     - ``model/node_rate.py`` at 12 and 28 entries; ``+test=workload``
       (planned)
   * - DR-03
     - Bank-disjoint work at a bank time of 28 issues 0.57 reads a cycle
       per vault against 0.5 supplied, so the virus's queues drain within
       400 cycles.
     - serious
     - The vault model holds its credits, then returns one every two
       cycles; a lookup that ends on its node writes no context.
     - ``+test=virus`` reports queue occupancy and flit duty (planned)
   * - DR-04
     - Identical flits on every node leave the node-stage registers
       constant, and ports that send to their own partition leave every
       lane idle.
     - moderate
     - Even and odd nodes carry inverse patterns, and each port feeds
       another partition.
     - ``+test=virus`` toggle counts per hierarchy (planned)
   * - DR-05
     - With ``lk0_res_ready`` low, port 0's results block the shared
       return lanes and result FIFOs, and every port goes not ready within
       about 100 cycles.
     - moderate
     - A partition sends a result only against a credit for its port; a
       result without one parks by tag.
     - ``+test=stall`` (planned)
   * - DR-06
     - After a core reset alone the credit counter refills to 32 while the
       link still holds unstarted requests, and a pre-reset flit for a
       reused tag lands on a new lookup.
     - serious
     - The link controllers share ``core_rst_n``; the counter starts at 0
       and counts returned credits; stray flits are dropped.
     - ``+test=core_reset`` (planned); link model in ``model/murphi/``
       (planned)
   * - DR-07
     - A fabric reset alone left the bridge's toggles out of step, so the
       core repeated a held write; a core reset during a write landed it
       after the master saw ERROR.
     - serious
     - A four-phase handshake; either reset clears both halves; ERROR and
       no transfer while either domain is in reset.
     - ``+test=fab_reset``, ``+test=core_reset``, ``+test=both_resets``
       (planned)
   * - DR-08
     - BIST under traffic (2,560 cycles a macro) either fails good macros
       or lets live lookups read test patterns and return false results.
     - serious
     - A start closes admission, waits until the partition is idle, runs,
       then reopens it.
     - ``+test=bist`` (planned)
   * - DR-09
     - A duplicate or tag-corrupted flit for a free tag walks stale
       context and issues a follow-on, leaving two accesses outstanding on
       one tag.
     - serious
     - An outstanding map and a flit order check at capture; stray flits
       are dropped, counted and flagged; ``rsp_err`` ends the lookup with
       ERROR.
     - ``+test=directed`` (planned); link model (planned)
   * - DR-10
     - A descriptor rewritten word by word is mixed for about 27 cycles,
       so a lookup uses a new base with an old bucket count; after a core
       reset the ports accept lookups at once.
     - moderate
     - Shadow descriptors committed together, taken at ingress, and a
       global enable that resets to off.
     - ``+test=descriptor``, ``+test=core_reset`` (planned)
   * - DR-11
     - About 8,000 scan flops, 26,000 other cells and 4,213 um2 of SRAM
       fill a 13,700 um2 partition to 67% before the tree and repair.
     - serious
     - The partition is sized from the trial synthesis with scan (about
       15,300 um2 first), and area is recovered in the RTL first.
     - trial synthesis record in ``runs/`` (planned);
       ``scripts/check_floorplan.tcl`` on the placed partition
   * - DR-12
     - With each rail's bumps 100 um apart, a sheet model gives about 4%
       of top-level drop for a stock grid against a 1.7% share.
     - serious
     - The split is 2.0% top and 0.5% partition; dense M8 and M9 meshes
       fed at the bump pads.
     - early top and partition IR runs in ``runs/`` (planned)
   * - DR-13
     - A leaf that clocks the stop flops and the partition pin alike makes
       the partition's registers about 115 ps late at FF, and stop to
       partition hold misses on about 520 endpoints per partition.
     - serious
     - The top reaches each partition pin earlier by the partition's
       insertion delay from its timing view.
     - top hold at FF with the partition views, flat timing at FF, in
       ``runs/`` (planned)
   * - DR-14
     - The top's lane, ingress and result registers need more than 700
       flops a chain with 8 chains, and a partition more than 11 chains.
     - serious
     - Chain counts follow the trial synthesis (12 per partition and 14 at
       the top planned), and the strip is sized for their lines.
     - ``scripts/check_floorplan.tcl``; chain report and shift simulation
       of the stitched layout (planned)
   * - DR-15
     - One lane per direction and uniform destinations put a quarter of
       all lookups on the middle cut, so one-access hash lookups saturate
       at about four a cycle.
     - limitation
     - None: a second lane needs about 470 more band wires (see below).
       The specification and the integration notes state the limit.
     - ``+test=hash_uniform`` (planned)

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
     - ``+test=core_reset`` with a vault model that returns credits from
       the first cycle of ``link_en`` and checks the full count (planned)
   * - R2-2
     - A port that keeps sending but never takes results parks one result
       per lookup, and after about 256 lookups per vault every tag is held
       and all eight ports stop.
     - Fixed: each ingress counts its lookups in flight per vault and holds
       ready low at ``ALLOWANCE`` (eight ports times the allowance at most
       256).
     - ``+test=stall`` (planned)
   * - R2-3
     - Uniform one-access hash lookups need 1.8 lookups a cycle across the
       middle cut for 90%, but a lane carries one, so they reach about 50%
       of the node rate.
     - Open, with the arithmetic below.
     - ``+test=hash_uniform``, a listed miss while open (planned)
   * - R2-4
     - A link that interleaves the flits of two nodes (A0, B0, A1, B1), or
       loses one flit, leaves a lookup without a result, its tag held
       until reset and BIST waiting forever.
     - Fixed: the link contract puts a node's flits in adjacent cycles; an
       order break ends the lookup with ERROR and retires its tag until its
       second flit or a reset, outside BIST's idle test.
     - ``+test=directed`` with interleaved and lost flits, then BIST
       (planned); link model (planned)
   * - R2-5
     - A reset asserted asynchronously reaches synchronous-reset flops as
       data, so part of a unit clears a cycle before the rest (a result
       buffer shows a stale entry for one cycle), which RTL simulation
       cannot show; the cleared flops could not be scanned.
     - Fixed: both edges of each reset pass a two-flop synchronizer of
       plain scan flops, and only its registered output is distributed.
     - sign-off's crossing and timing checks on the reset tree;
       ``+test=core_reset``, ``+test=both_resets`` (planned)
   * - R2-6
     - With even nodes P then ~P and odd nodes ~P then P the link data
       runs P, ~P, ~P, P, so link inputs and capture registers switch in
       half the cycles and their IR maps read low; plain alternation
       leaves the node stages constant.
     - Fixed: the virus has two windows, one with each stream, and each
       window's activity is held to the IR limit before and after the ECO.
     - ``+test=virus`` toggle rate per window; both windows' IR runs in
       ``runs/`` (planned)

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
reads load the middle cut to 0.9 or less and reach the full rate.
