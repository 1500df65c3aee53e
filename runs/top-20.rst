Top run 20: a wait register for results; a band of three-entry buffers that did not route
=========================================================================================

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
limit.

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
three buffers a side, three-entry through          91.0, 90.8
buffers (band of top-19's first trial, no wait:
89.7, 89.3)
=================================================  ==========================

The three-buffer band reaches the target too, but synthesized to 127,794
cells. The chosen band written as shifting three-entry buffers synthesized
to 128,820 cells; as rings written without a mux (each entry on its own
clock gate, the head read through a one-hot mux) to 111,941 (scratch
synthesis over the partition view of run top-19).

The three-entry band
--------------------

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

Bench figures on the RTL of commit 63ea7a4 (simulator): two-node 90.3,
90.2, 90.8 and 90.6 (seeds 1 to 4); one-access hash after it 43.7 to
44.3, ``+test=hash_rate`` 44.6; workload 98.4; every other run of the
sign-off bench list passes. With the counters on seed 1 the middle
steering lanes fire in 91.1% (stop 3 east) and 90.6% (stop 4 west) of the
cycles, 1,561 results park in 5,000 cycles, and the end ports wait for
their allowance in 15 and 24% of the cycles.

Spread over seeds, and the sign-off bench
-----------------------------------------

The sign-off command's bench (run s10_top_function, its own simulator,
seed 1) reads 89.2 on the RTL of commit 63ea7a4. Seeds 5 to 12 of the project's
simulator, two-node figure:

==========================================  =========================================
RTL                                         seeds 5 to 12
==========================================  =========================================
commit 63ea7a4                              90.1, 90.0, 91.1, 89.7, 90.5, 90.6, 91.1, 90.3
with the third arrival entry (a12ca8c)      91.6, 90.0, 90.0, 91.9, 89.5, 90.6, 90.6, 90.2
==========================================  =========================================

Over seeds 1 to 12 that RTL gives 89.7 to 91.1 (mean 90.4). Two more
vault-engine trials (scratch, seeds 1 to 8): two wait registers, 90.1 to
91.3 (mean 90.75); two wait registers and replays only of parked results
whose port has a credit, 89.4 to 91.8 (mean 90.8). Neither is kept: the
middle steering lanes, at about 91% busy, set the limit, and the target
is met on average but not at every seed. ``vsch_top:goals:bench_two_node_rate_pct``
stays open with these figures.

Layout of the three-entry band
------------------------------

Flow of the top with the RTL of commit 63ea7a4 (one run a row;
global-route figures after the flow's repair there):

=====================================  ==========  ===========  ==========================
band rows, placement density           overflow    setup (ps)   detailed route
=====================================  ==========  ===========  ==========================
168, 0.65 (with the third arrival      6,800       -140.8       not started
entry)
192, 0.65 (with the third arrival      88          -129.6       not started
entry)
176, 0.65                              282         -211.7       not started
184, 0.65                              118         -79.6        15,651 violations after
                                                                its first route, stopped
184, 0.45                              188         -97.6        19,410 after five
                                                                iterations, stopped
=====================================  ==========  ===========  ==========================

The first detailed route reported its worst places as 'more nets than
tracks' at the boundaries between stops in the middle of the band (for
example 94 violations at 1,064.3, 138.2 um), and its count fell from
13,830 to 13,035 over its last 16 passes. At global route every setup
miss at 184 rows was a port path: link inputs into the partitions' pins
(1,940 ends), lookup inputs into the ingress (680) and result-ready (69),
with up to five hold buffers each from the fast corner's repair. At
density 0.45 the placement slack rose from -155.5 to -47.1 ps.

Kept after all
--------------

The band returned to that of run top-19 first (commit fd6bfe3), with the
wait register kept in the vault engine. Bench (simulator): two-node 88.5,
87.4, 87.8, 87.1, 87.2 and 87.6 on seeds 1 to 6 (86.6, 85.4, 86.0, 87.1
on seeds 1 to 4 without it); ``+test=hash_rate`` 42.3, 42.2, 42.3, 42.8,
41.7 and 42.3 on seeds 1 to 6 (42.6, 41.7, 41.9, 42.6, 42.3, 42.2
without it); workload 98.4. In the sign-off bench (run
s10_top_function2, its own simulator) the two-node figure stayed at 86.9
and the hash figure read 42.1 (86.9 and 42.4 without it, run
s9_top_function2).

The partition with the wait register passed its whole sign-off run after
its ECO (run s10_part_eco: SIGNOFF PASS, 29 checks; setup +20.5 ps, hold
+13.9 ps, IR 0.26%, 40.6 mW, 58,093 synthesized cells), and its function
checks again with this band in the bench (run s10_part_function: bench,
coverage and mutants pass). The top over it routed clean (0 router
violations), but its timing ECO started at setup -75.7 ps over 3,406 ends
in its two-corner session, against -31.2 ps over 82 ends in run top-19:
the new partition view asks about 10 ps more hold at its link inputs
(vl1_rsp_data[105] 88.2 ps at FF against 74.9 ps), and the fast corner's
hold buffers on the link inputs then cost setup at the slow corner. It
was stopped there.

With no figure of the sign-off bench raised, the vault engine returned to
run top-19 as well, so the design is that of run top-19, whose builds and
sign-off runs stand. The three-entry band and the wait register stand in
this record for a later layout with more room at the stop boundaries.

Whole sign-off run of the top of run top-19
-------------------------------------------

Run s10_top_full: the routed top after its timing ECO (the build of run
top-19), 8 jobs, nothing else heavy beside it; the driver grew to 18.8 GB.
Stopped after 114 minutes, at the end of the session, during its SDC
audit of the shift mode (21 minutes into it)::

    PASS  lock  structure  design  bench  placement  coverage  equiv
          crossings  gatesim  rtl  mutants  lvs  power  drc (3841 s)
          grid  macros  ir  parasitics  electrical  corners
    OPEN  size   1.0822e+05 cells (at most 1.02e+05)        [listed]
    OPEN  slack  35 of 36; output_setup/func/SS -0.001263 ns,
                 10 of 978 endpoints                           [listed]

No verdict: sdc, constrained, exceptions, clocks, routing, levels, goals.
