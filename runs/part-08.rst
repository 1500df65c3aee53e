Partition run 08: the replay fix (design review R3-1), built and signed off
==========================================================================

The partition RTL of the replay fix (follow-ons park with the parked
lookups, mutant run record mutants-03) was taken through the whole flow
on 6 threads, its hot-spot ECO on 4 and its views on 2, the thread counts
of run part-07. Nothing in the flow changed.

=====================================  ============  ============
figure                                 part-07       part-08
=====================================  ============  ============
synthesis cells                        58,165        57,757
synthesis WNS at SS (ps)               -100.4        -165.7
flow setup WNS after placement (ps)    +5.8          -3.1
flow final setup / hold (ps)           +23.4 / +16.1 +18.1 / +15.1
after the ECO, flow (ps)               +23.3 / +14.4 +18.0 / +13.7
router, antenna, unrouted              0, 0, 0      0, 0, 0
ECO: clock buffers moved, M5 straps    39, 16        39, 16
ECO: nets routed again                 625           950
IR estimate after the ECO, VDD / VSS   0.46%         0.40% / 0.40%
sign-off setup / hold WNS (ps)         +31.9 / +14.0 +25.3 / +13.4
sign-off IR drop at the virus          0.20%         0.24%
power at the virus (mW)                40.6          41.0
core area (um2)                        21,691.7      21,587.8
bench: longest follow-on wait          2,484         1,270
sign-off verdict                       PASS          PASS
=====================================  ============  ============

The partition figures of part-07 come from runs/signoff.csv before this
run; the flow figures from its logs. The replay fix takes 408 cells out
of synthesis, but its worst path at synthesis is 65 ps longer; placement
repair brought it to -3.1 ps and routing to +18.1 ps.

``signoff run signoff/vsch_part_eco.toml -j 6 --record`` (run
r3_part_eco, 61 minutes)::

    SIGNOFF PASS vsch_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutants check left one survivor (survivor 4, an inverted bit of
``u_result_merge.below_limit`` in ``two_returned``); it is not argued
here yet. The bench's workload has no follow-on waiting over 5,000 cycles
(``bench_follow_on_waits_over_5000`` = 0).
