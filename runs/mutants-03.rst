Mutant run 03: the replay fix with the bench's new cases
========================================================

The replay fix of design review finding R3-1 (parked follow-ons replay
through the parked-lookup map) failed the mutants check in run r3_func,
24 of 30 mutants over all modules against a bar of 85%. Six mutants of
that draw survived, and two of the draw in control logic. Six of the
eight (4, 6, 16, 18, 105 and 106) are the survivors of run vsch_part_eco,
whose new cases (*Mutant run 01*) were merged into the branch. Two are
new: survivor 5 in the write buffer and survivor 24 in the replay offer.
Both now have a directed case, and no RTL was changed. Each case was first seen to fail on a copy of the RTL with its
mutation applied to the west vault only, built with the RTL assertions
left out, and the directed run passes on the RTL itself.

==========  ===============================================  ====================================
survivor    mutation                                         outcome
==========  ===============================================  ====================================
5           write buffer, west vault: entry 3's tag bit 2    caught by
            stuck at 1                                       ``directed_context_pressure``
24          west vault: ``replay_port[1]`` stuck at 0        caught by ``directed_parked_ports``
            where it selects ``credit_avail`` for the
            replay offer
==========  ===============================================  ====================================

The cases of run 01 on the replay fix
--------------------------------------

Main's bench merged into the branch without a conflict. The fix changes
where an overflow follow-on parks and how it is replayed, and the new
cases of run 01 park results and one-node lookups only, which have no
follow-on. Before any case was added, the twelve runs passed
on the branch's RTL (run r3_bench, ``--only design,bench``) and printed
the same lines as on the frozen RTL::

    tag map: the parked result of tag 152 reached port 0 28 cycles after the write that gave its credits began
    deep fill: east banks 2 7, west banks 15 2 11 7
    cycle 2943: test mode: vault 3 requested node b001f9 first, vault 2 node b001f9

Survivor 24
-----------

A replay of the parked map starts while some port that has a parked
result also has a result credit. The mutant offers the replayed result
only if the port whose number has bit 1 cleared has a credit, so a
parked result for port 2, 3, 6 or 7 stays parked as long as port 0, 1,
4 or 5 has none. The bench's parked-order case stalls ports 0 and 1,
which differ in bit 0 only, so it could not tell.

``directed_parked_ports`` (directed run) stalls ports 0, 2, 4 and 6 and
sends each of them eight lookups for partition 0, four to each vault. At
the reset limit of two results a port, six results of every port park.
Ports 2, 4 and 6 are then released while port 0 stays stalled, and they
must receive all their results within 1,500 cycles (*Rize-VSCH
interface*, section Scheduling: a result without a credit is sent when a
credit returns). Port 4 differs from port 0 in bit 2 and port 6 in both,
so bit 1 or bit 2 of the select stuck at 0 shows in either vault.

Survivor 5
----------

The write buffer takes a trie walk's write-back, a parked result or an
admission's context word, and drains one word in every cycle in which
no node reads its context. An admission's write waits while three
entries are full. A walk's write-back leaves the node logic in the cycle
in which a later node of a steady stream reads its context, and the
drain in the next cycle removes it again. Entry 3 is taken only when a
parked result falls into a node-read cycle and the next node's
write-back follows it at once, which needs an idle link cycle in the
right place while results park. A probe bound into a scratch build of
the RTL (not in the repository) counted no write into entry 3 of any
vault in all twelve runs.

``directed_context_pressure`` (directed run) stalls every port and sends
3,000 lookups to all vaults from random ports: 30% deep trie walks and
70% one-access hash lookups. The bank time is 2, the link latency 4 with
a jitter of 8, and 20% of the link's cycles are idle. After 2,000 cycles
the ports are released and every result is checked. In the same scratch
build, entry 3 was written 31 times in the directed run, 10 of them in
west vaults with tag bit 2 clear. On the mutated copy such a word
drains to the tag with bit 2 set, and its own tag keeps the context of
the node before.

Lines from the runs on the mutated copy::

    mutant 24: BENCH ERROR cycle 12781: parked ports: ports 2, 4 and 6 got 5, 8 and 8 of 8 results in 1500 cycles
               beside stalled port 0, port 0 got 0
    mutant 5:  BENCH ERROR cycle 13549: port 5: wrong result (status 1 value 00000000) for port 5 id 00c6 type 4
               key 0d8089abdeb6f899f45790b1bdf86f7f root 900000 vault 0 expect (0, 0045a32a)
               BENCH ERROR cycle 13597: port 5: result for id c5b5 that no lookup in flight has (status 2 value 00000000)

and on the RTL::

    parked ports: ports 2, 4 and 6 got their 8 results 100 cycles after their ready rose, port 0 stalled
    cycle 13446: context pressure: 3000 lookups owed with every port stalled
    cycle 14916 (14200.5 ns) context pressure: 4725 lookups taken, 4725 results, 0 owed, 22621 node requests, 0 errors

The mutant-24 line on the copy comes from the bench before
``directed_context_pressure`` was added behind the case. The sign-off
run below drove the final bench on the mutated netlist and printed the
same line.

Sign-off run r3_func2
---------------------

The command checked the merged bench with both new cases
(``--only design,bench,coverage,mutants``, 3 cores, 17 minutes) and drew
the same mutants as run r3_func::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 475 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 1032 s
            note: survivor 4 (all): rtl/part/vsch_result_merge.sv:124: u_result_merge.below_limit[38] inverted ...
    SIGNOFF PARTIAL vsch_part (not signed off): 4 passed; not run: lock, gatesim, ...

The mutated netlists of survivors 5 and 24 failed the directed run with
the same first lines as the mutated copies above. Mutants 6, 18, 105 and
106 were caught by the directed run and mutant 16 by the BIST run, as
*Mutant run 01* found on the frozen RTL.

=================================  =================  ==================
figure                             r3_func            r3_func2
=================================  =================  ==================
mutants caught, all modules        24 of 30           29 of 30
mutants caught, control logic      18 of 20           20 of 20
RTL lines covered                  789 of 789         789 of 789
RTL branches covered               265 of 267         266 of 267
twelve runs (s, sign-off's sum)    41.0               49.2
directed run (cycles)              10,373             16,348
``node_rate_pct`` (workload)       95.7               95.7
``follow_on_wait_max`` (cycles)    1,270              1,270
``first_request_wait_max``         1,246              1,246
``follow_on_waits_over_5000``      0                  0
=================================  =================  ==================

The run times were taken under different loads and are not comparable.
Run r3_bench, with the merged bench but without the two new cases, took
58.4 s. The branch newly covered is the reset synchronizer's test-mode bypass,
which the test-mode edge of run 01 passes through. The branch left out
is ``rtl/part/vsch_sched.sv`` line 105, as before. The workload figures
come from the bench's 4,472-cycle workload run, not from the
100,000-cycle run that the design review quotes for R3-1.

What was not run
----------------

The gate-level runs (gatesim) and the top's sign-off bench check were not
made with the new bench. Survivor 4 keeps the argument of *Mutant run
01*, whose result merge the replay fix leaves unchanged; it was not
derived again on the branch's vault. The pressure case depends on the
timing of the band, the link model and the node pipeline. The probe
counts above hold for this bench and RTL only, and a change to any of
them can stop the case from reaching entry 3 without any check failing.
