Top run 13: whole sign-off run of the routed top, and the timing ECO
===================================================================

The sign-off command took the routed top of run top-12 in one whole run
(vsch_top_full, 8 cores). Its timing disagreed with the flow's last report
by about 10 ps on both sides, and the cause lay in the flow, not in the
layout.

Why the flow and sign-off disagreed
-----------------------------------

=====================================  ==========  ==========
figure (routed top of run top-12)      flow        sign-off
=====================================  ==========  ==========
func SS setup, worst (ps)              -16.4       -17.8 (242 ends)
func FF hold, worst (ps)               +0.8        -8.0 (1,345 ends)
mean register clock arrival, SS (ps)   996.8       1,057.1
mean register clock arrival, FF (ps)   708.6       765.2
=====================================  ==========  ==========

Three probes on the same database separated the causes:

* The same timer with sign-off's SPEF in place of the flow's gave
  sign-off's figures exactly (mean 765.2 ps at FF, the worst hold path at
  -8.1 ps). The router's own extractor gives about the same total
  resistance and capacitance per net (clock_trunk_3_net: 1,856 against
  1,864 ohm, 26.0 fF both), but spreads them over more nodes, and its
  clock stages came out up to 15% faster than on OpenRCX's extraction.
  Its 50 ohm merge limit changed nothing. OpenRCX is therefore the
  extraction of every stage after routing.
* With both corners in one session, the port budgets count from one
  reference register for both, which sign-off picks per corner. On
  OpenRCX's extraction the register chosen stands within 1.4 ps of either
  corner's mean, so one session serves.
* The kit's clock gates carry a condition on ENA and SE on their clock arc.
  Removing it, as sign-off does, changed nothing in functional mode. The
  shift-mode hold misses that the flow's session shows on scan inputs
  (-61.4 ps at SS) are not in sign-off's shift FF report (worst -8.0 ps,
  the same link inputs as in functional mode); their cause is not found
  yet.

The worst ends are the link inputs into the partitions. Their budget counts
from the reference register, whose early arrival shares no credited path
with the capturing partition pin's late one, so each input needs about
66 ps of delay at FF for hold and may take at most about 160 ps at SS for
setup. A chain of RVT buffers gives about 2.4 ps at SS for each picosecond
at FF; SLVT gives about 1.8.

The timing ECO
--------------

``make eco-top`` works on the routed database in two rounds, each timed on
OpenRCX's extraction of the round before, on 4 threads. For every end that
misses the setup or hold margin (3 ps), it times each cell on the end's
worst late and early paths in each variant of the same width (another
threshold voltage, or a buffer against the kit's delay cell), adds the
gains up, and keeps the best combination if the end gains and no path
through a changed cell falls below 1 ps or below where it stood. Hold
repair then adds SLVT delay cells where setup allows, the swaps run again,
and the changed nets are routed again.

=====================================  ============  ============  ============
figure (flow, OpenRCX extraction)      routed top    after round 1 after round 2
=====================================  ============  ============  ============
func SS setup, worst (ps)              -18.6         -7.7          -7.9
func SS setup, ends under 0            343           171           149 (est.)
func FF hold, worst (ps)               -7.5          -8.5          -8.5
func FF hold, ends under 0             1,232         676           665 (est.)
cells added / refitted / swapped                     2,399 / 2,250 1,222 / 371
router, antenna, unrouted                            0, 0, 0       0, 0, 0
design area (um2)                      202,326       202,507       202,607
=====================================  ============  ============  ============

Against the routed top, the ECO added 3,621 cells, gave 2,381 cells
another base cell of the same width and swapped 2,701 to another threshold
voltage; SLVT cells are 6.5% of the top's standard cells. The rounds took
17 and 14 minutes. Counting from the DEFs, as here, leaves out the fill,
which the flow's own count of run top-13 took in.

The setup left is on link inputs into the partitions whose hold leaves no
room, and on the result-queue counters behind ``lk<p>_res_ready``. The
hold left is on link inputs into ``u_part1``, ``u_part6`` and others,
where the setup slack at SS is smaller than 1.1 times the hold that is
missing at FF, so that no delay in the path can serve both (design review
S-2), and on some ``lk<p>_res_data`` outputs.

Flat timing
-----------

``make flat-timing`` now reads the top after its ECO and the partition
after its hot-spot ECO, each on OpenRCX's extraction (5 minutes to read,
2 threads):

==========  ========  =========  ======================================
scene       check     worst ps   where
==========  ========  =========  ======================================
func_ss     setup     -5.1       12 link outputs out of the partitions
func_ss     hold      +7.3
func_ff     setup     +192.9
func_ff     hold      -14.0      1,631 link inputs into the partitions
shift_ss    setup     +4,797.2
shift_ss    hold      +25.9
shift_ff    setup     +4,965.7
shift_ff    hold      -1.7       50 port inputs into the partitions
==========  ========  =========  ======================================

Sign-off of the top after the ECO
---------------------------------

Run vsch_top_eco2 took the timing, gate-level and RTL checks of the top
after its ECO, and run vsch_top_eco the equivalence check (stopped after
it, since two sign-off runs at once left under 3 GB free)::

    PASS  equiv        6 of 6 items passed        (vsch_top_eco)
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   3 of 13 items passed
          slew/func/SS: 57 pins over; worst load_slew268337/A 0.5527 ns (at most 0.32)
          capacitance/func/SS: 1 pins over; worst load_slew268336/Y 23.37 fF (at most 23.04)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        33 of 36 items passed
          hold/func/FF: -0.008549 ns, vl13_rsp_data[78] to u_part6/vl1_rsp_data[78]; 682 of 74873 endpoints miss
          hold/shift/FF: -0.008549 ns, the same
          setup/func/SS: -0.005443 ns, lk1_res_ready to u_band.g_stop[1].u_result_buffer.u_queue.count[3]/D; 61 endpoints miss
    PASS  corners      11 of 11 items passed

The flow's report on OpenRCX's extraction read -7.9 ps and -8.5 ps, so
it stands within 2.5 ps of sign-off. The swaps were chosen on slack
alone: a buffer that became a weak delay cell, or a cell in another
flavor, now drives its load too slowly. The next ECO round checks each
variant against the slew and capacitance limits, or ends with a
repair_design step, and builds the link-input chains afresh from SLVT
delay cells where one swap at a time cannot reach them.

Assertions after freeze
-----------------------

Gate-level simulation of the top stopped at time 0 in every run of
vsch_top_full: partition assertions fired on the random start state, before
the synchronous reset tree had brought a reset to the partitions (design
review S-1). Commit 845d914 makes them check from the first reset that
their module sees; the partition synthesized from the changed RTL is byte
for byte the netlist of run part-06 (``make BUILD=... 1_synth.v`` compared
with ``cmp``), so no layout changes. The top's gate-level check then
passed 24 of 24 (runs asrt_top_1 and vsch_top_eco2).
