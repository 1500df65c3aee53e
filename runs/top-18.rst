Top run 18: the replay fix on the main line, flat timing, the top's proof and a whole run on 8 jobs
====================================================================================================

The replay fix (design review R3-1) was merged into the main line (merge
commit e88c61c), with both levels as built in runs part-08 and top-17. The
build of those runs was taken over as it stood: every stage's recorded
inputs (``build/flow/*/*.inputs``, checked with ``sha256sum -c``) equal
the merged line's files, so nothing was built again. The figures below
are on that build.

Flat timing
-----------

``make flat-timing`` (both netlists after their ECOs, OpenRCX's
extraction of each level, one mode and corner a session, 2 threads):

=============  ===============  ===============
scene          top-15 (ps)      top-18 (ps)
=============  ===============  ===============
func_ss setup  +9.9             +3.5
func_ss hold   +34.2            +23.3
func_ff hold   -4.0             +9.1
shift_ss hold  +34.2            +23.3
shift_ff hold  -4.0             +9.1
=============  ===============  ===============

Every scene passes, so the pending row ``vsch_top_flat_timing`` was
removed. The worst paths across the partition pins keep margin: hold
+23.6 ps out of the partitions and +54.0 ps into them at FF, setup
+24.9 ps on the vault response inputs at SS. The flat setup at SS equals
sign-off's (+3.5 ps, run r3_top_slack).

The top's proof
---------------

``make equiv-top-eco`` ended twice without an answer on this top::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2614 s
    diagnosis: registers without partner (none found): golden _17189_[0], golden _17190_[0], golden _17190_[1], golden _17214_[0] and 9 more

The unpartnered registers are bits of the band arbiters' ``eligible``
masks, which synthesis drops where a state is redundant. The netlist of
run top-16 has the same registers, and its proof passed in about 4
minutes without the stages too. The checker read none of the
synthesis stages that guide it, because each stage instantiates
``vsch_part`` and defines no module for it. The top's proofs now use a
recipe (``tools/proof.mk``) that appends the black box's module to each
stage. With it the proof passes in under a minute::

    Verdict: EQUIVALENT

Scan and reset checks
---------------------

On the merged build, ``make scan-shift-part x-reset-part scan-shift-top
x-reset-top``: the partition's 20 chains of 634 to 635 flops and all 216
chains through the top (628 to 635 flops) shift clean, and no control
output is unknown after reset (8 partition and 50 top outputs).

The whole sign-off run on 8 jobs, vsch_top_m1
---------------------------------------------

``signoff run signoff/vsch_top.toml -j 8 --record`` was started alone, at
the start of the session, to see whether 8 jobs bring the whole run within
a session. Beside it ran the flat timing, the proof and, from 2 hours in,
a second run with ``--only sdc,constrained,exceptions,clocks`` on 2 jobs,
from 50 minutes in (run m1_audit), to see whether the audit of a mode
can run beside the whole run's.

Checks as they reported (seconds from each run's start)::

    vsch_top_m1 (8 jobs)                          vsch_top_s7 (4 jobs, run top-16)
    PASS  size         2 of 2 items passed, 126 s        87 s
    PASS  design       14 of 14 items passed, 134 s     138 s
    PASS  bench        16 of 16 items passed, 355 s     488 s
    PASS  equiv        6 of 6 items passed, 569 s       494 s
    PASS  crossings    8 of 8 items passed, 880 s       584 s
    PASS  gatesim      24 of 24 items passed, 2119 s   2300 s
    PASS  rtl          7 of 7 items passed, 2188 s     2069 s
    PASS  mutants      2 of 2 items passed, 2485 s     4676 s
    PASS  slack        36 of 36 items passed, 6877 s  10532 s
    PASS  drc          3 of 3 items passed, 11521 s   13120 s

With 8 jobs the slack sessions ended 1.9 hours in, against 2.9 with 4,
and 17 checks (lock, size, design, structure, bench, coverage, equiv,
crossings, placement, gatesim, rtl, mutants, parasitics, electrical,
slack, corners and drc) passed in 3.2 hours. The command still ran its
heavy sessions one at a time: after the slack sessions it started the
SDC audit of shift mode (2 hours 2 minutes in), and lvs, the second grid
net, macros, power, ir and the routing tiles waited behind it and the DRC
windows. The shift audit traced its ports at about 42 a minute (4,187 of
5,301 after 1 hour 47 minutes). The run was stopped 3 hours 50 minutes in,
since the func audit and the waiting checks could not end within the
session.

Run m1_audit (``--only sdc,constrained,exceptions,clocks``, 2 jobs) ran
its own six timing sessions first and started the func audit 1 hour 28
minutes after its start. That audit ran beside the whole run's shift
audit, so the command does run two audits at once when they belong to two
runs. It traced the ports at 36 to 55 a minute (5,290 of 5,301 after 2
hours 10 minutes), then went on tracing, and had not ended when it was
stopped, 3 hours 10 minutes into the audit. The check reports only once
both modes are audited, so it gave no verdict.

Run m1_rest (``--only lvs,grid,macros,power,ir,routing,levels,goals,faults``,
6 jobs) took the checks that the whole run had left waiting, on the same
layout::

    PASS  grid         7 of 7 items passed, 1262 s
    PASS  lvs          7 of 7 items passed, 2084 s
    PASS  power        4 of 4 items passed, 2789 s
    PASS  macros       7 of 7 items passed, 3723 s
    PASS  ir           2 of 2 items passed, 4302 s
    PASS  routing      6 of 6 items passed, 6150 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 1 items passed, 0 s
            error bench_node_rate_pct: this run measured no figure bench_node_rate_pct; ...

The drop under the power virus is 1.72% on VDD and 1.45% on VSS from the
408 bump points (against the top's 2.0%; 1.78% and 1.66% on the top of
run top-14), at 376.9 mW for the top with its eight partitions. The goal
``bench_node_rate_pct`` has no figure in an ``--only`` run without the
bench; the bench check measured 95.7 (at least 90) in run vsch_top_m1 and
again with the new result-limit check of mutant run 04 (run s8_top_bench,
16 of 16).

What was not run
----------------

The checks sdc, constrained, exceptions and clocks have no verdict on the
routed top with the replay fix, and record was not run, since only a whole
run records. The whole run's checks therefore passed in three runs on one
layout, which is no sign-off (run vsch_top_m1 was stopped, m1_rest and
m1_audit are ``--only`` runs). Flat timing and the proof ran beside run
vsch_top_m1 during its first hour, and the bench runs of mutant run 04 took 4
cores beside it too, so its times are not those of a run alone.
