Top run 19: steering and return networks for uniform two-node walks
===================================================================

Uniform trie walks of exactly two node reads reached only 63% of the node
rate, against the specification's 90% (the bench's new ``+test=two_node``:
63.7, 62.9, 63.6 and 62.8 on seeds 1 to 4 with the simulator). Counters on
a scratch copy of the band showed busy but slow lanes. A lane head that
left at its stop waited in the lane buffer for the partition register, and
the through traffic behind it waited too; the round robin of each onward
lane halved the far ports' share at every stop; and the ingress and each
partition's result queue held a port or a partition behind one entry for
a congested side.

Band
----

Each mend was measured on the bench with the simulator (two-node run,
seeds 1 and 2, the one-access hash figure of the same run) and
synthesized (cells and flops of the top, the partition as a black box):

=========================================================  ===========  ======  ========  =======
band                                                       two-node     hash    cells     flops
=========================================================  ===========  ======  ========  =======
before: round robin, one local buffer, mixed lanes         63.7, 62.9   31.1    91,326    35,226
lanes shared by the ports behind them, both entries of     73.7, 74.0   35.6    96,885    35,232
each buffer visible (no arrival buffers)
arrival buffers, lanes sorted at the sender, a buffer per  89.7, 89.3   44.3    127,794   50,828
side at each stop, three-entry through buffers
the same with one local buffer, both entries visible       88.0, 86.9   44.4    115,604   43,470
and two-entry through buffers (kept)                       86.8, 86.0   41.4    109,642   40,650
kept, without the return network's arrival buffers         83.0, 83.9   41.6    106,992   39,378
=========================================================  ===========  ======  ========  =======

The third line is the fastest, but the top then needs 73 scan chains of
700 flops and is 1.9 times the 68,000 cells that its size limit counts
from; sign-off fitted about 110,000 cells on this machine before. The
fifth line is kept. With the per-vault partition arbiter of the fourth
design review (R4-1) the top synthesizes to 108,457 cells (108,220
without buffers and ties in sign-off, against the ceiling of 102,000,
listed as ``vsch_top:size:cells``) and 40,680 flops in 60 chains of 677
to 678. The
top's own scan chains grow from 56 to 60 (``scan_in`` and ``scan_out``
220 bits).

With that arbiter the kept band gives, on seeds 1 to 4, 86.6, 85.4, 86.0 and 87.1 (hash 43.0, 43.4, 42.3
and 42.6); ``+test=hash_rate`` gives 42.6 and the workload 98.2. The
top's sign-off bench figure is ``bench_two_node_rate_pct`` 86.9 (run
s9_top_function2), held to 90 by a goal of the top's configuration.

What is left
------------

Counters on the kept band show the middle lanes moving 0.85 to 0.9
lookups a cycle, and the ports at the ends held by their allowance
(ports 0 and 7 in 30 to 46% of the cycles in the fastest band). At the
reset ``RESULT_LIMIT`` of 2 a result to a port seven stops away finds its
two credits in use about one time in four, because a credit is back
5 + 2d cycles after its result left (19 at d = 7, measured at the
partition pins). Such a result parks, and a parked result waits for a
free context SRAM cycle: 188 parks and 117 replays in 5,000 cycles at
vault 14, about 1,000 cycles a result. With ``RESULT_LIMIT`` at 4 a
scratch run of the fastest band reached 92.4. Two trials in the vault
engine, replay only of results whose port has a credit and holding one
result for its credit, gave 90.2 and 90.4 but cut the hash figure; neither
was kept, because the vault engine is outside this change.

Layout
------

The first layout of the kept band, on the 128-row band of run top-17,
came to 80% of the core at placement, and global route ended with 3,680
tracks of overflow on M2, M4 and M6 (19% of the die over what detailed
routing can fill, 146% at the worst spot above stop 2) and setup -322 ps
after its repair. It was stopped there. The band then got 160 rows
(commit dfff2cd):

=====================================  ==========  ==========
figure                                 128 rows    160 rows
=====================================  ==========  ==========
die (um)                               1,693.2 x   1,693.2 x
                                       152.3       160.9
placement, share of the core           80%         76%
after the tree, setup / hold (ps)      -126.2 /    -40.4 /
                                       -98.4       -89.9
global route overflow (tracks)         3,680       0
after global route, setup / hold (ps)  -322.7 /    -34.2 /
                                       +0.8        -18.4
routed: router, antenna, unrouted      (stopped)   0, 0, 0
routed, one scene a session (ps)                   -10.8 / +5.4
after the timing ECO, the same                     -1.3 / +6.0
=====================================  ==========  ==========

The setup and hold figures before routing are the flow's two-corner
reports. The timing ECO added or resized 1,827 and 148 cells in its two
rounds and swapped 12,466 and 921 cells of the same width; its two-corner
session started at setup -31.2 ps (82 ends) and hold -28.4 ps (2,683
ends) and ended at -21.2 ps and -9.6 ps there. On one mode and corner a
session the top after its ECO misses setup by 1.3 ps at SS, on five
vault-link outputs::

    Startpoint: u_part5 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: vl11_req_node[5] (output port clocked by core_clk)
      -1.30   slack (VIOLATED)

and holds by +6.0 ps at FF. This stands as ``vsch_top_flow_slack``. The
bump map was generated again for the taller die, and the top's netlist
after its ECO is proved equal to its RTL (``make equiv-top-eco``:
EQUIVALENT).

Checks on the top after its ECO
-------------------------------

``make flat-timing`` (both netlists after their ECOs, OpenRCX's
extraction of each level, one mode and corner a session, 2 threads):

=============  ==========
scene          worst (ps)
=============  ==========
func_ss setup  +8.8
func_ss hold   +24.4
func_ff hold   +6.0
shift_ss hold  +24.4
shift_ff hold  +6.0
=============  ==========

Every scene passes. The outputs that the top's own timing reads at
-1.3 ps, with the partition's timing view, read +15.5 ps across the
hierarchy (``u_part5/u_vault_e.u_sched.req_node[16]`` to
``vl11_req_node[16]``).

``make clock-report-top`` measures the core clock's arrival at each
partition's pin, over its own tree, at its boundary registers and at the
top's registers that face them, and fails where the last two differ by
more than 30 ps. It has no clock slew to check, because the constraints
set no slew limit on clock paths, and it says so in each mode. It fails at
two partitions::

    clock: FAIL func_ss u_part4: top registers at 1091.0 ps against the partition's boundary registers at 1126.3 ps, -35.3 ps apart
    clock: FAIL func_ss u_part7: top registers at 1049.1 ps against the partition's boundary registers at 1102.9 ps, -53.7 ps apart
    clock: FAIL func_ff u_part7: top registers at 771.3 ps against the partition's boundary registers at 803.0 ps, -31.7 ps apart

The other partitions are within 15.5 to 26.2 ps at SS. Partition 7's pin
is early by 179.3 ps against its insertion delay of 233.0 ps. Flat timing
passes across every partition boundary, so this stands as a miss of the
floorplan's clock plan (``vsch_top_clock_balance``), not of timing. No
earlier top was measured this way.

``make scan-shift-top`` shifts through all 220 chains (220 passed), and
``make x-reset-top`` finds no control output unknown after reset (50
passed). ``make check-resets-top`` passes in both modes on the
synthesized top (each reset port bounded by the period of each clock that
receives it), ``make check-bumps-top`` on the placed top.

Sign-off
--------

The partition after its hot-spot ECO, with the reworked band in its
bench, passes its whole sign-off run (s9_part_eco3, 4 jobs, 65 minutes,
``--record``): SIGNOFF PASS, 29 checks, setup +25.3 ps, hold +13.4 ps,
IR 0.24%, 41.0 mW, node rate 98.2%, one-access hash 42.9%. An earlier run
(s9_part_eco) had failed its gate-level check from random start states on
the band's result-queue assertion, which then trusted any low level of the
stop's reset (mended in commit 7468e90, run s9_part_gatesim: 24 of 24).

The top's whole run on 8 jobs (s9_top_full) was ended by the machine's
out-of-memory killer 16 minutes in, while the partition's whole run and
the flat timing sessions ran beside it; it had passed lock, structure,
design, bench, coverage and equiv. Its checks were then run in groups:

==================  ===============================================  ==========================================
run                 checks                                           outcome
==================  ===============================================  ==========================================
s9_top_function2    lock, design, bench, coverage, mutants, goals    all pass but goals: two-node 86.9 against
                                                                     90
s9_top_size         size                                             108,220 cells against at most 102,000
s9_top_timing       slack, electrical, parasitics, corners, power,   slack 35 of 36 (output setup -1.26 ps at
                    grid, ir                                         SS, 10 of 978 output ends); hold +5.9 ps
                                                                     at FF; IR 1.62% VDD and 1.48% VSS at the
                                                                     virus power of 376.6 mW, from the bump
                                                                     map of the delivered die; the others pass
s9_top_layout       drc, lvs, routing, macros, placement,            crossings 7 of 8: the entry for the raw
                    crossings, rtl, levels, gatesim                  resets named the core reset, which no
                                                                     longer crosses; gatesim 24 of 24, rtl,
                                                                     placement, macros and LVS pass
s9_top_crossings    crossings                                        8 of 8, with the entry narrowed to the
                                                                     fabric reset (commit 7e52bd0)
==================  ===============================================  ==========================================

The mutant check passes (2 of 2) and lists a survivor in the new lane
arbiter (stop 4's west lane always to its own port), which the band unit
cases of ``make check-band-unit`` catch (run record mutants-05).

The early run of CI on the placed top (``make ci-early-top``, run
ci_top_early) passed sdc (21 of 21), constrained and exceptions in 22
minutes; its SDC audit had taken over 3 hours a mode on the earlier
machine. The audit was not run on the routed top in this session.

Run s9_top_layout then passed routing (6 of 6). It had not reported its
drc and levels checks when the work was committed; they have no verdict
on this top. No whole run of the top has recorded.
