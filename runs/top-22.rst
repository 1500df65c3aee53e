Top run 22: hash admission in the vault engine, and outputs padded for flat hold
==============================================================================

Uniform hash lookups on chains of exactly two nodes, at 28 entries and the
reset ``BANK_TIME``, ``ALLOWANCE`` and ``RESULT_LIMIT``, reached 86.7,
87.3, 87.9, 86.8, 86.9 and 86.1% of the node rate (seeds 1 to 6, the
simulator), against the specification's 90% for any mix of lookups of two
or more node reads. Trie walks of two reads reached 90.7 to 93.1% on the
same RTL (run record top-21). The testbench had no run of such hash
lookups; ``+test=hash_two_node`` now measures them, and the two-node run
of the sign-off bench measures them too, with a goal of 90 on
``bench_hash_two_node_rate_pct``.

Cause
-----

Counters in a scratch monitor on the vault engines (seed 1, 5,000 cycles
after 2,500 of warm-up) counted, for each vault, the cycles in which a
lookup was admitted, the reason of each cycle in which the input buffer
held a lookup that was not admitted, and the cycles with the input buffer
full (ranges over the 16 vaults, shares of all cycles):

======================================  ===============  ===============
cycles of a vault, share                before           after
======================================  ===============  ===============
lookup admitted                         20.2 to 22.7%    21.4 to 23.8%
no tag offered (the cycle after an      6.9 to 12.5%     5.3 to 9.6%
allocation)
key SRAM read by a first flit           8.9 to 14.3%     7.5 to 10.0%
held for an offered result              4.6 to 9.7%      1.3 to 4.7%
input buffer full                       4.8 to 14.1%     1.8 to 7.4%
======================================  ===============  ===============

A hash lookup's admission writes its context word, and the write buffer
takes one word a cycle. Admission waited in every cycle in which a result
was offered without a grant that the result merge had assured, because
such a result could park through the write buffer. It parks only when it
misses its grant and finds the wait register taken; otherwise it goes to
the wait register. A trie lookup that joins the pending list writes no
context word, which is why two-read trie walks were not held back. With
the input buffer full, the partition register of the stop could not load
a lookup for that vault, the arrival buffers filled, and a lane head for
that stop held the through traffic behind it.

Fix
---

Admission now waits for an offered result only while the wait register is
taken (commit b583eec, one term in ``vsch_vault.sv``). The write buffer
still takes at most one word a cycle; the vault's assertion on it held in
every bench run.

A trial that also offered a second free tag after each allocation (the
lowest and the highest free tag, alternately) changed the figures by -0.7
to +0.7 points on four seeds and was not kept.

Figures (simulator):

============================================  ==========================================  ==========================================
run                                           before                                      after
============================================  ==========================================  ==========================================
``+test=hash_two_node``, seeds 1 to 12        86.7 87.3 87.9 86.8 86.9 86.1 (1 to 6)      91.2 92.2 92.1 91.5 91.3 92.1 91.5 92.2
                                                                                          91.4 90.3 92.9 91.7
the same, fixed 24-cycle link latency,        86.9 87.8 87.1 87.4                         92.2 92.3 92.5 92.4
seeds 1 to 4
two-node trie walks, seeds 1 to 12            91.4 90.7 92.9 91.5 92.6 93.1 90.7 92.0     91.9 90.5 92.0 92.5 92.2 92.3 93.1 90.4
                                              92.7 91.4 92.5 92.4 (mean 92.0)             92.5 91.1 92.5 92.7 (mean 92.0)
one-access hash after the two-node run,       44.7 to 46.6                                45.9 to 47.2
seeds 1 to 12
workload, seeds 1 to 3                        98.9 98.6 98.2                              100.1 98.8 99.3
workload at 12 entries (scratch build with    90.3 89.3 89.0 89.3 88.5 89.2 (mean 89.3)   89.3 88.1 89.8 89.0 87.6 89.2 (mean 88.8)
``QUEUE_DEPTH`` 12), seeds 1 to 6
============================================  ==========================================  ==========================================

Every run of the sign-off bench list passes on the simulator (seed 1).
The sign-off command's bench (its own simulator, run s12_top_goals) reads
two-node trie walks 92.1, hash chains of two nodes 91.7 (1,500 + 3,000
cycles inside the two-node run), one-access hash 45.6 and workload 98.9,
and its goals pass; its twelve runs take 27.2 s together.

Layout
------

Partition (run part-10): 58,188 cells from synthesis (57,906 with buffers
and ties aside in the size check), 12,841 flops, 63.3% of the core placed
and 66% routed; routed +20.3 ps setup and +16.4 ps hold (the flow, one
scene a session); after the hot-spot ECO IR 0.16% (VDD) and 0.18% (VSS),
40.7 mW. Its whole sign-off run passes (run s12_part_eco, SIGNOFF PASS,
29 checks, recorded into ``runs/signoff.csv``): setup +27.1 ps, hold
+13.5 ps, mutants 29 of 30 (the survivor of run record mutants-04) and 20
of 20.

Top: 107,192 cells from synthesis, 44,598 flops, the floorplan of run
top-21 (176 band rows), on a die of 1,704.0 x 165.2 um with this
partition (1,703.2 um in run top-21). Global route left 776 tracks
of overflow to its reroute, and read setup -63.9 ps with both corners in
one session. Detailed route: 0 router violations, 0 antenna faults, 0
unrouted nets. One mode and corner a session, the routed top meets timing
before its ECO: setup +1.5 ps at SS, hold +5.4 ps at FF.

Timing ECO
----------

The ECO's two rounds (4 threads) read setup -41.8 ps and hold -5.8 ps with
both corners in one session; they swapped 14,442 and 547 cells of the same
width and added or resized 756 and 63. One mode and corner a session then
read setup +13.0 ps at SS and hold +3.1 ps at FF; no output missed setup,
so the output trim swapped nothing.

Flat timing across the hierarchy (``make flat-timing``) then missed hold
by 5.1 ps at FF on outputs ``lk0_res_data[*]`` (total -43.9 ps). A flat
session counts the port budgets from the mean clock arrival of every
register of the block (809.6 ps at FF), the partitions' included; the
top's sessions and sign-off count them from the top's own registers
(801.4 ps). The output trim now also pads the outputs under 12 ps of hold
at FF (commit 295b351): the fast sessions try every slower cell of the
same width on each such output's chain and write the hold that it gives,
and the SS session takes the one of least hold that reaches 12 ps while
the output keeps 10 ps of setup. It padded 25 outputs (22 of
``lk0_res_data``, ``lk1_req_ready``, two of ``lk1_res_data``), each with
HB2xp67 in place of the port's BUFx2 (+10.3 to +17.6 ps of hold at FF,
setup 215 ps and more at SS), and routed 50 nets again with 0 router,
antenna and unrouted-net faults.

==========  ===============  ===============
scene       setup (ps)       hold (ps)
==========  ===============  ===============
func_ss     +13.0            +31.4
func_ff     +225.6           +11.7
shift_ss    +4,691.1         +31.4
shift_ff    +4,978.3         +11.7
==========  ===============  ===============

``make ci-route-top-eco`` passes every item, and the netlist after the ECO
is proved equal to the RTL (``make equiv-top-eco``, EQUIVALENT). Flat
timing passes every scene: setup +8.6 ps at SS, hold +4.3 ps at FF.

The project's clock report (``make clock-report-top``) finds the top's
registers facing partition 7 54.5 ps earlier than the partition's
boundary registers at SS (31.1 ps at FF), against its tolerance of 30 ps;
the other partitions lie within 24.6 ps at SS and 8.8 ps at FF. Partition
7's pin is early by 167.1 ps against an insertion delay of 221.6 ps at SS.
The row ``vsch_top_clock_balance`` stays open with these figures.

Sign-off
--------

The partition of run part-10 after its ECO passes its whole sign-off run
(run s12_part_eco, 3 jobs: SIGNOFF PASS, 29 checks; it recorded its
figures, so record had nothing to judge, and a second run to judge them
was stopped when memory ran short beside the top's run). A third run,
alone on 6 jobs, passes all 30 checks, record included (run
s12_part_eco3, SIGNOFF PASS). Its mutants check
caught 29 of 30 (the survivor of run record mutants-04) and 20 of 20.

The sign-off command's whole run of the routed top after its ECO was
tried again (run s12_top_full, 4 jobs, with ``--record``), since its pending
row is a fault of the command's run time. It judged 21 checks in 2 hours 6
minutes and was stopped with 301 of 582 DRC windows done and the SDC audit
of func at SS 20 minutes in; its driver had grown to 27 GB.

==================  ===================================================
run                 checks
==================  ===================================================
s12_top_full        pass: lock, size, structure, design, bench,
                    placement, coverage, equiv, rtl, crossings, gatesim,
                    grid, mutants (26 of 30 and 19 of 20, the survivors of
                    run record mutants-06), macros, power, ir (VDD 1.56%,
                    VSS 1.70%), parasitics, slack (36 of 36: setup
                    +13.0 ps at SS, hold +11.7 ps at FF), corners, lvs;
                    fail: electrical (below); not applicable: rebuilt,
                    frozen, antenna; stopped in drc and the SDC audit
s12_top_drc         pass: drc (582 of the die's sampled windows, 258
                    rules, 12 jobs alone, 42 minutes), routing (0 of
                    191,903 signal nets open, 0 shorts)
s12_top_levels      pass: levels
s12_top_goals       pass: bench, goals (two-node trie walks 92.1, hash
                    chains of two nodes 91.7)
s12_top_size2       pass: size (1.0704e+05 cells, buffers and ties
                    aside, against 109,500)
ci_top_early        pass on the placed top: lock, placement, sdc,
                    constrained, exceptions
==================  ===================================================

Electrical fails on slew, on one net in every mode and corner::

    fail slew/func/SS: 2 pins over; worst rebuffer284263/A 0.5896 ns (at most 0.32),
      rebuffer284262/Y 0.4645 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst rebuffer284263/A 0.4624 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst rebuffer284263/A 0.4078 ns (at most 0.32)

The net (``net284262``) carries ``test_mode`` from the west edge towards
``u_part0``. The flow's repair put a BUFx2 (``rebuffer284262``) at
(3.1, 3.2) um to drive a BUFx2 at (80.6, 3.8) um, 77 um away along the
die's south edge, and the router took it 307 um, up over partition 0 on
M7 to y = 116.8 um and back: 5.5 kOhm and 55 fF in both OpenRCX's
extraction and sign-off's. A session of the flow on the same parasitics
reads 309 ps of slew at the load, under the limit, so neither the flow
nor the ECO repaired it. The net is constant under case analysis in both
modes, so no timed path crosses it.

Slew buffer
-----------

The ECO's last step now also buffers the nets that OpenSTA finds over
their slew limit (commit 35b8793). A session of OpenSTA on the database
that the step starts from (``11_pre_eco``, on its OpenRCX extraction),
one mode at SS a session, lists each net with a pin over its limit; it
listed ``net284262`` alone in both modes (589.6 ps at
``rebuffer284263/A`` against 320 ps), as sign-off had. The step put a
BUFx4 (``slew_buf447827``) at the middle of the net's driver and load,
(42.0, 3.6) um, legalized it, and routed both halves afresh with the 50
nets of the output padding: 52 nets, 0 router violations, antenna faults
and unrouted nets. Both halves now run along the south edge on M4 to M7.
The same OpenSTA session on the result lists no pin over its limit. The
ECO is otherwise unchanged (same 25 outputs padded), and so is its
timing:

==========  ===============  ===============
scene       setup (ps)       hold (ps)
==========  ===============  ===============
func_ss     +13.0            +31.4
func_ff     +225.6           +11.7
shift_ss    +4,691.3         +31.4
shift_ff    +4,978.3         +11.7
==========  ===============  ===============

The netlist after the ECO is proved equal to the RTL again (``make
equiv-top-eco``, EQUIVALENT); flat timing passes every scene (setup
+8.6 ps at SS, hold +4.3 ps at FF), and the clock report reads the same
figures as above (partition 7 -54.5 ps at SS).

Sign-off after the slew buffer
------------------------------

The whole run was tried again on this top (run s13_top_full, 6 jobs,
alone on the machine). It judged 25 checks in 1 hour 47 minutes and was
stopped in its SDC audit of shift at SS, which had timed 312 of 5,133
ports in 16 minutes (one mode after the other; on the placed top without
parasitics each audit takes about 10 minutes, run ci_top_early).

==================  ===================================================
run                 checks
==================  ===================================================
s13_top_full        pass: lock, size, structure, design, bench, equiv,
                    coverage, placement, gatesim, crossings, grid, rtl,
                    mutants (26 of 30 and 19 of 20, the same survivors),
                    macros, lvs, power, drc (582 windows), parasitics,
                    slack (36 of 36: setup +13.0 ps at SS, hold +11.7 ps
                    at FF), corners, ir (VDD 1.56%, VSS 1.70%);
                    electrical: every pin within its limits (worst
                    0.280 ns at SS against 0.32), failed only because
                    the row ``vsch_top:electrical:slew/*`` had nothing
                    left under it; not applicable: rebuilt, frozen,
                    antenna; stopped in the SDC audit
s13_top_rest        pass: electrical (13 of 13, with the row removed);
                    routing, levels, goals and clocks were stopped
                    unfinished when the session's time ran short
==================  ===================================================

Clocks and record have no verdict on this top. The row
``vsch_top_flow_slack`` was removed, since the routed top meets timing in
every scene before its ECO.
