Top run 20: a wait register for results, three visible lookups a stop, three-entry steering buffers
====================================================================================================

Uniform trie walks of exactly two node reads reached 86.6, 85.4, 86.0 and
87.1% of the node rate (seeds 1 to 4, run record top-19), against the
specification's 90%.

Where the cycles went
---------------------

Counters bound to a scratch copy of the bench (simulator, two-node run,
seed 1, 5,000-cycle window) on the band of run top-19:

==========================================  ==========  ==========
counter                                     stop 3,     stop 4,
                                            east lane   west lane
==========================================  ==========  ==========
lane fires                                  0.859       0.875
head waits for the next stop's full         0.063       0.060
through buffer
head waits for the next stop's full         0.012       0.012
arrival buffer (approx.)
nothing to send (through buffer empty, no   0.061       0.062
local lookup for the side)
==========================================  ==========  ==========

The ports waited for the band in 36 to 63% of the cycles, and for their
allowance only at the ends (ports 0 and 7, 14 to 16%). 2,848 results
parked in 5,000 cycles. A scratch run with ``RESULT_LIMIT`` at
0x44444444 cut the parks to 601 but gave 84.9%: the band was the first
limit, and more results in flight only loaded the return lanes.

On the wider band of run top-19 (three buffers a side, three-entry
through buffers, 89.7%) the ports at the ends waited for their allowance
in 33 to 46% of the cycles: parked results waited for a context SRAM
cycle without a node in stage 2, and the replays (2,455 offered results
in 5,000 cycles) fell behind the parks (2,732).

Trials
------

Each on the bench (simulator), with the vault engine's wait register
(below) unless noted; two-node figure by seed:

=================================================  ==========================
band                                               two-node, seeds
=================================================  ==========================
top-19 band, no wait register                      86.6, 85.4
top-19 band                                        88.5, 87.4
three-entry steering through buffers               88.7, 88.0
three-entry steering arrival buffers               89.3, 88.1
three-entry through and arrival buffers            89.7, 89.4
three visible local lookups                        89.4, 88.7
three visible local lookups, three-entry through   90.3, 90.2, 90.8, 90.6
and the same with three-entry arrival buffers      90.6, 91.6, 91.1, 90.5
(kept)
three buffers a side, three-entry through          91.0, 90.8
buffers (band of top-19's first trial, no wait:
89.7, 89.3)
=================================================  ==========================

The three-buffer band reaches the target too, but synthesized to 127,794
cells. The kept band written as shifting three-entry buffers synthesized
to 128,820 cells; as rings written without a mux (each entry on its own
clock gate, the head read through a one-hot mux) to 111,941 (scratch
synthesis over the partition view of run top-19).

Kept
----

- Vault engine: a result that finds no credit moves to a wait register
  and is offered again when its port has a credit, in a cycle without
  another result and with no result in the result register that could
  need the wait register; a waiting result never parks. A result that
  finds the wait register taken parks in the context SRAM.
- Each stop keeps the port's last three lookups visible
  (``vsch_local_buffer``); each side takes its oldest entry, the
  partition the oldest entry.
- The steering through buffers hold three entries (rings); the arrival
  buffers and the return network keep two.
- 68 own scan chains at the top; ``scan_in`` and ``scan_out`` are 228
  bits.

The third arrival entry (commit a12ca8c) was taken out again (commit
63ea7a4): with it the first layout at 168 band rows overflowed global
route by about 6,800 tracks, at the foot of the band over the partitions'
lookup pins and in the channels between partitions (routing demand up by
about a fifth on M2, M4 and M6 against run top-19), and the bench does
not need it. A second wait register (scratch) gave 90.2 to 91.3 and was
not kept.

Bench figures on the kept RTL (simulator, commit 63ea7a4): two-node 90.3,
90.2, 90.8 and 90.6 (seeds 1 to 4); one-access hash after it 43.7 to
44.3, ``+test=hash_rate`` 44.6; workload 98.4; every other run of the
sign-off bench list passes. With the counters on seed 1 the middle
steering lanes fire in 91.1% (stop 3 east) and 90.6% (stop 4 west) of the
cycles, 1,561 results park in 5,000 cycles, and the end ports wait for
their allowance in 15 and 24% of the cycles.

Spread over seeds, and the sign-off bench
-----------------------------------------

The sign-off command's bench (run s10_top_function, its own simulator,
seed 1) reads 89.2 on the kept RTL. Seeds 5 to 12 of the project's
simulator, two-node figure:

==========================================  =========================================
RTL                                         seeds 5 to 12
==========================================  =========================================
kept (commit 63ea7a4)                       90.1, 90.0, 91.1, 89.7, 90.5, 90.6, 91.1, 90.3
with the third arrival entry (a12ca8c)      91.6, 90.0, 90.0, 91.9, 89.5, 90.6, 90.6, 90.2
==========================================  =========================================

Over seeds 1 to 12 the kept RTL gives 89.7 to 91.1 (mean 90.4). Two more
vault-engine trials (scratch, seeds 1 to 8): two wait registers, 90.1 to
91.3 (mean 90.75); two wait registers and replays only of parked results
whose port has a credit, 89.4 to 91.8 (mean 90.8). Neither is kept: the
middle steering lanes, at about 91% busy, set the limit, and the target
is met on average but not at every seed. ``vsch_top:goals:bench_two_node_rate_pct``
stays open with these figures.
