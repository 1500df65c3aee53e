Mutant run 04: survivor 4 and the result limit at the ports
============================================================

The mutants check of the partition after the replay fix (run r3_part_eco)
passed its bars with one survivor, survivor 4 in the result merge. It
stays a survivor: it changes only the cycle in which a vault admits a
lookup, which the interface does not give. While working it through, a
wider hole showed. The bench never checked ``RESULT_LIMIT`` at all, and a
merge that overran the limit by one result passed all twelve runs. The
port model now checks every result against its partition's limit. No RTL
was changed.

========  ===============================================  =======================================
mutant    mutation                                         outcome
========  ===============================================  =======================================
4         result merge: ``below_limit`` of port 0, step    not caught, changes only the cycle of an
          3, inverted where ``two_returned`` takes it      admission (below)
scratch   result merge, every partition: ``two_kept``      caught by the new limit check in the 9
          reads the entry for one more result, so both     runs where it overran
          vaults can share a port's last credit
========  ===============================================  =======================================

Survivor 4
----------

The survivor sits in port 0. In the mutated netlist, the
inverted ``$bmux`` input compares ``in_flight[0] + 3`` with
``result_limit[3:0] + 1``, and the mux drives bit 0 of the
``two_returned`` register. The flattened ``below_limit`` array puts port 0
in bits 35 to 39.

The argument of *Mutant run 01* holds, and it is narrower than that record
says. The mutated flag is read only in the cycle after both vaults were
granted a result for port 0 (cycle t), and only if a credit for port 0
reached the pin in cycle t. The hold register is then full, so the flag
reaches the vaults only through ``assured_west`` or ``assured_east``, for
the vault that would win a conflict. That vault gates only an admission's
context write on it, and only while it offers a result that was not
replayed. A vault's node results are at least two cycles apart, so its
offer in cycle t must have been a replayed parked result. With F results
in flight in cycle t after its returns and a limit L, the mutant admits
one cycle early at F + 2 = L, where the winning offer is granted anyway,
and one cycle late at F + 3 <= L. Both break the rule of the
specification (Power virus) for holding back admission, but that rule
acts inside the partition, and no pin shows it. An RTL assertion would
not count either, as the mutated netlist has none.

A probe bound into a scratch build (not in the repository) counted these
events for port 0 in every partition in the twelve runs. Both grants
followed by a credit return came 1,230 times, all in partition 2 in the
virus run, but the vault that would win a conflict never offered a fresh
result for port 0 in the next cycle. The full condition never arose. A
scratch case reached it four times in 2,000 cycles: port 0 took results
in 60% of the cycles and sent one-access hash lookups to partition 0,
whose limit for port 0 was 4. On the mutated copy the link requests of
partition 0 differ from 15 cycles after the first event on, in their
cycles and tags. All 1,044 results were right, against 1,034 in the same
time on the RTL, and the run passed. The interface gives no admission
cycle, no tag choice and no link request cycle, so no check taken from it
can tell the two apart.

The result limit
----------------

The port model matched every result to its lookup, but nothing bounded
how many results of one partition a port got. A scratch copy of the merge
whose ``two_kept`` reads one entry too far lets both vaults take a port's
last credit. A probe of ``in_flight`` saw 1,166 port-cycles over the
limit in 9 of the 12 runs, and all twelve runs passed.

The interface (Scheduling) allows a partition at most
``RESULT_LIMIT.port<p>`` results for port p in flight, and a credit is
back in the partition 5 + 2d cycles after it sent the result, d stops
away. Later takes only delay a credit. Even if a credit is used again in
the cycle it is back, it brings the port at most one result of that
partition in any 5 + 2d cycles, so a port takes at most the limit's
count. ``check_result_credit`` in the bench package checks this at every
result. The bench counts the limits as it writes them, at the larger of
the old and new values while a write is on its way. A core reset returns
them to the reset value. A result is not counted when two lookups of its
id are in flight, because the bench cannot tell which one came back. The
random and fault runs reuse ids, and a form that counted those results
failed both on the RTL. A first form with a window of 6 + 2d, the number
of credits that the interface asks for one result a cycle, failed 8 of
the 12 runs on the RTL, with three results of one partition in 6 + 2d
cycles at a limit of two. That figure also covers the cycle in which a
result waits behind the other vault's.

Lines on the scratch copy::

    directed: BENCH ERROR cycle 6797: port 6: 3 results of partition 0 in 17 cycles, over its result limit of 2
    stall:    BENCH ERROR cycle 731: port 2: 3 results of partition 1 in 7 cycles, over its result limit of 2
    random:   BENCH ERROR cycle 754: port 4: 2 results of partition 1 in 11 cycles, over its result limit of 1

The reset_core, reset_both and virus runs still passed on it. On the RTL
all twelve pass, and each run prints how much it checked::

    directed: result credits: 5086 results checked against their partition's limit, fullest window 3
    virus:    result credits: 20236 results checked against their partition's limit, fullest window 9

Sign-off run mut4_part
----------------------

The command checked the new bench (``--only bench,coverage,mutants``,
4 jobs, 15 minutes) and drew the same 30 and 20 mutants, with the same
verdicts, as run r3_part_eco::

    PASS  bench        15 of 15 items passed, 390 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 903 s
            note: survivor 4 (all): rtl/part/vsch_result_merge.sv:124: u_result_merge.below_limit[38] inverted ...
    SIGNOFF PARTIAL vsch_part_eco (not signed off): 3 passed; not run: lock, design, gatesim, ...

=================================  =================  ==================
figure                             r3_part_eco        mut4_part
=================================  =================  ==================
mutants caught, all modules        29 of 30           29 of 30
mutants caught, control logic      20 of 20           20 of 20
RTL lines covered                  789 of 789         789 of 789
RTL branches covered               266 of 267         266 of 267
twelve runs (s, sign-off's sum)    44                 47
``node_rate_pct`` (workload)       95.7               95.7
=================================  =================  ==================

The run times were taken under different loads. In the run of mutant 13
(a key SRAM data bit stuck at 1), the limit check fired once, at cycle
964, after the run had already failed on wrong results from cycle 695.

What was not run
----------------

The gate-level runs (gatesim) and the top's sign-off bench check were not
made with the new bench. The scratch overrun was applied to every
partition of a copy of the RTL, not through the command's netlist, and no
mutant of the current draw overruns a limit. The check sees an overrun
only when the port takes the extra result within 5 + 2d cycles of the
others. A port that takes slowly, or a partition seven stops away, can
hide one. Survivor 4 rests on the argument above, with the scratch runs
as support only.
