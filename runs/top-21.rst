Top run 21: arrival buffers with every entry visible, and a band of 176 rows
============================================================================

Uniform trie walks of exactly two node reads reached 86.6, 85.4, 86.0 and
87.1% of the node rate (seeds 1 to 4, the simulator) and 86.9% in the
sign-off command's bench, against the specification's 90% (run records
top-19 and top-20).

Where the cycles went
---------------------

A scratch copy of the band took its buffer depths from macros, and a
scratch copy of the bench could raise ``ALLOWANCE`` and ``RESULT_LIMIT``
after the reset checks. Two-node figure by seed (simulator), on the band
of run top-19 unless noted:

=======================================================  ==========================  =====
band                                                     two-node, seeds 1 to 4      mean
=======================================================  ==========================  =====
top-19 band                                              86.6, 85.4, 86.0, 87.1      86.3
four-entry through buffers at the middle stops           87.7, 86.7, 87.0, 86.0      86.9
every steering and return buffer eight entries           84.8, 88.1, 87.7, 88.9      87.4
``ALLOWANCE`` 100                                        88.0, 87.7, 88.0, 88.0      87.9
``ALLOWANCE`` 100, eight-entry through buffers           89.7, 89.3, 87.8, 91.5      89.6
eight-entry arrival buffers                              87.7 (seed 1)
``ALLOWANCE`` 100, eight-entry arrival buffers           91.5 (seed 1)
=======================================================  ==========================  =====

Deeper buffers alone gained little, so the lanes were not short of room.
Counters on the bench (seed 1) showed two limits:

- The partition register. The vaults' ready fell in about 1% of the
  cycles, yet the arrival buffers waited in 12 to 20% of the cycles and
  were full in 4 to 12%. Each arrival buffer offered only its head, and a
  vault takes at most one lookup every two cycles, so a head for the vault
  that had just taken one held up the entry for the other vault behind it.
  A full arrival buffer then stopped the lane head that went to it: with
  eight-entry through buffers and ``ALLOWANCE`` 100 the middle lane's head
  still waited in 6.3% of the cycles, with eight-entry arrival buffers
  instead in 1.8%.
- Latency at the ends. Counters on the vault engines found 57 to 117
  lookups in flight a vault, 2 to 45 of them parked results, and the
  ports at the ends of the band at their ``ALLOWANCE`` of 30 for a vault
  in 14 to 16% of the cycles (ports 2 to 5 never). A parked result counts
  against the allowance until its replay.

Trials
------

Each on the bench (simulator), two-node figure by seed:

============================================================  ==========================  =====
band                                                          two-node, seeds 1 to 4      mean
============================================================  ==========================  =====
result credits back two stops a cycle (bench's credit         87.5, 86.8, 86.9, 87.3      87.1
window changed to match)
vault engine's wait register (run record top-20)              88.5, 87.4, 87.8, 87.1      87.7
wait register, four-entry arrival buffers                     91.0, 88.9, 89.3, 89.5      89.7
wait register, four-entry arrival buffers, credits two        89.9, 90.0, 89.5, 89.2      89.7
stops a cycle
wait register, three visible local lookups, three-entry       90.3, 90.2, 90.8, 90.6      90.5
through buffers (the band of run top-20)
wait register, three visible local lookups, four-entry        91.6, 91.2, 91.8, 90.8      91.4
arrival buffers
the same without the wait register                            88.2, 88.6, 88.4, 89.3      88.6
wait register, three visible local lookups, arrival           89.8, 90.7, 90.2, 90.3      90.3
buffers of two visible entries
wait register, three visible local lookups, arrival           91.4, 90.7, 92.9, 91.5      91.6
buffers of three visible entries (kept)
the same with three-entry return buffers                      92.7, 91.5, 91.6, 92.9      92.2
the same with two visible local lookups                       90.8, 90.4, 89.0, 90.2      90.1
============================================================  ==========================  =====

The kept band reads 91.4, 90.7, 92.9, 91.5, 92.6, 93.1, 90.7, 92.0, 92.7,
91.4, 92.5 and 92.4 over seeds 1 to 12 (mean 92.0, least 90.7). The
three-entry return buffers add 0.3 on average over 12 seeds for about
1,500 more flops and were not kept. Faster result credits change the
interface's credit loop of 5 + 2d cycles and gain nothing once the wait
register is in; they were not kept.

The kept design (commit 5449f97):

- ``vsch_local_buffer``: three entries, every one visible; each stays in
  its slot from push to pop, with three age bits beside the slots, so a
  pop moves no data and a push takes the lowest free slot, chosen from
  registers. A first form that moved the survivors toward slot 0 on every
  pop put the partition register's arbitration on the data muxes'
  selects: synthesis read -259 ps on it (and -350 ps while the lane grant
  waited for the muxed destination bits, now decided on the entries).
- Each stop keeps its port's last three lookups in it, and the steering
  arrival buffers are the same buffer, 173 bits wide. The partition
  register takes, for each vault, the oldest entry for that vault of each
  source (east arrivals, west arrivals, local lookups).
- The vault engine's wait register of run record top-20 (partition of run
  part-09).
- 68 own scan chains at the top.

Bench figures on that RTL (simulator): two-node as above, hash after it
44.7 to 46.6 (seeds 1 to 12), ``+test=hash_rate`` 45.6, 44.9 and 45.9
(seeds 1 to 3; 42.6 before), workload 98.9 (98.2 before); every run of the
sign-off bench list passes; ``make check-band-unit`` and ``make
check-band-assertions`` pass. The sign-off command's bench (its own
simulator, run s11_top_bench): two-node 90.9, hash 46.1, workload 97.3
(98.2 before, run s9_top_function2).

Layout
------

The partition is that of run part-09 (the wait register; SIGNOFF PASS
of its ECO configuration in run s10_part_eco). Synthesis of the top:
107,180 cells with buffers and ties aside (sign-off's size check, run
s11_top_size; 108,220 before), 44,532 flops.

=====================================  ==========  ============  ============================
band rows (flow threads)               global      setup after   detailed route
                                       route       repair (ps)
=====================================  ==========  ============  ============================
160 (8)                                9,153       -78.1         623 violations after 14
                                                   (TNS -114,958) passes, stopped
176 (6)                                539         -44.3         0 violations, 0 antenna
                                                   (TNS -4,061)  faults, 0 unrouted nets
=====================================  ==========  ============  ============================

The overflow column gives the tracks left over by the repair's incremental
route, before the reroute around the congestion. At 160 rows global route
warned that 17% of the die asked for more than detailed routing can fill,
up to 145% near (515.3, 153.9) um, at the ports of stop 2, and its worst
edges lay on the boundary of stops 1 and 2; at 176 rows it gave no such
warning. The die is 1,703.2 x 165.2 um (the partition of run part-09 is
205.3 um wide), an aspect of 10.3 : 1.

Routed top, 176 rows, before its timing ECO: setup -24.2 ps and hold
-11.7 ps with all scenes in one session; one scene a session, setup
-14.6 ps at SS (func) and hold +9.8 ps at FF.

Timing ECO
----------

The ECO's two rounds (4 threads) time both corners in one session, where
they read setup -20.7 ps over 132 ends and hold -21.3 ps over 2,133 ends
at the start and -19.2 ps and -21.4 ps after the second round. One mode
and corner a session then read setup -4.0 ps at SS on 12 vault-link
outputs of partitions 6 and 7 (``vl12``, ``vl14``, ``vl15``), and hold
+9.6 ps at FF. The hold repair of the rounds had padded those outputs
with delay cells; the fast corner alone gave them 88.9 to 96.3 ps of hold
slack.

A last step of the ECO (commit 1268df8) reads each output's hold slack
from sessions of func_ff and shift_ff alone, and in a session of func_ss
alone swaps delay cells on each output under 2 ps of setup for faster
cells of the same width, within the output's hold slack less 10 ps. It
swapped 21 cells on 21 outputs (one each, 7.3 to 7.9 ps gained), routed
42 nets again with 0 router, antenna and unrouted-net faults, and the
final report then read, one mode and corner a session:

==========  ===============  ===============
scene       setup (ps)       hold (ps)
==========  ===============  ===============
func_ss     +2.2             +25.5
func_ff     +214.9           +9.6
shift_ss    +4,608.6         +25.5
shift_ff    +4,973.7         +9.6
==========  ===============  ===============

``make ci-route-top-eco`` passes every item on these logs. The netlist
after the ECO is proved equal to the RTL (``make equiv-top-eco``,
EQUIVALENT). Flat timing across the hierarchy (``make flat-timing``, the
top after its ECO over the partition after its hot-spot ECO) passes every
scene: setup +16.1 ps at SS, hold +7.3 ps at FF.

The project's clock report (``make clock-report-top``) finds the top's
registers facing partition 7 37.6 ps earlier than the partition's
boundary registers at SS (20.6 ps at FF), against its tolerance of 30 ps;
the other partitions lie within 29.1 ps at SS (partition 2) and 18.2 ps at
FF. The row ``vsch_top_clock_balance`` stays open with these figures.

Sign-off
--------

The partition (run part-09) passes its whole sign-off run after its ECO
with this band in its bench (run s11_part_eco2: SIGNOFF PASS, 30 checks;
setup +20.5 ps, hold +13.9 ps, IR 0.26%, 40.6 mW, 58,093 synthesized
cells; mutants 96.7%). A first run (s11_part_eco) failed only its record
check, whose bench figures the band had moved (cycles 4,995 to 4,831,
follow-on wait 2,056 to 1,979, hash 42.9 to 45.3); ``runs/signoff.csv``
holds the new figures.

The routed top after its ECO and output trim, in runs of a few checks
each (the command's whole run does not fit a session or the memory; see
``vsch_top_signoff`` in ``signoff/pending``):

==================  ===================================================
run                 checks
==================  ===================================================
s11_top_layout      pass: structure, equiv, crossings, rtl, placement,
                    power, electrical, parasitics, corners, grid,
                    macros, lvs, ir (VDD 1.60%, VSS 1.60% at 378 mW);
                    open: size (listed); slack failed only on the
                    output-setup row that no longer fails (row removed);
                    clocks ended without a verdict when its SDC audit was
                    stopped after 33 minutes for memory; stopped after
                    139 minutes during routing and drc, 90 of 582 DRC
                    windows done
s11_top_slack       slack: 36 of 36 items (setup +2.4 ps at SS, hold
                    +9.6 ps at FF)
s11_top_function    pass: lock, design, bench, coverage (100% of lines,
                    99.4% of branches), gatesim, mutants (26 of 30, 19 of
                    20 in control logic; run record mutants-06); goals
                    failed only on the two-node row that no longer fails
                    (row removed); record has no figures of the top
s11_top_goals       pass: bench, goals (two-node 90.9%)
ci_top_early        pass on the placed top: lock, placement, sdc,
                    constrained, exceptions
s11_top_routing     pass: routing (6 of 6 items)
s11_top_drc         pass: drc (3 of 3 items; 582 of the die's 2,907
                    windows, 12 jobs alone, 37 minutes); a first DRC run
                    beside other runs was ended by the out-of-memory
                    killer with its driver at 19 GB, and a second stopped
                    when the disk filled with the outputs of earlier runs
==================  ===================================================
