Mutant run 01: tests for the partition's surviving mutants
==========================================================

The mutants check of the partition after its ECO (run vsch_part_eco)
passed its bars, 26 of 30 mutants over all modules and 18 of 20 in control
logic, but six mutants survived the bench. The bench now has three new
directed sequences and a test-mode edge, and no RTL was changed. Each new
check was first seen to fail on a copy of the RTL with one mutation applied
(built with the RTL assertions left out, as the command's mutated netlist
has none), and all twelve runs pass on the RTL itself.

========  ==============================================  =======================================
survivor  mutation                                        outcome
========  ==============================================  =======================================
4         result merge: ``below_limit`` entry of port 0   not caught, since it moves an admission
          inverted where ``two_returned`` takes it        by one cycle at most (below)
6         parked-map finder of tags 144 to 159, east      caught by ``directed_tag_map``
          vault: index bit 1 stuck at 1
16        east input buffer: clock gate test pin stuck    caught by ``test_mode_edge`` in the
          at 0                                            BIST run
18        scheduler, west vault: queue entry 12's term    caught by ``directed_fill_deep``
          for bank 15 in ``kept_banks`` inverted
105       free-tag finder, east vault: the node that      caught by ``directed_tag_map``
          covers tags 154 and 155 stuck at 0
106       pending list, east vault: entry 11 eligible     caught by ``directed_fill_deep``
          whatever its bank
========  ==============================================  =======================================

Why the bench missed them
-------------------------

Mutants 6 and 105 need high tags in one state. Mutant 105 shows only while
tags 0 to 153 of a vault are all in use. Mutant 6 shows only when the
replay comes to tags 144 to 159 from another group while the lowest
parked tag there is 152, 153, 156 or 157. No run made either happen, as
their survival shows. Mutants 18 and 106 change the pending list's pick
only when at least 12 requests wait in the list, or when a bank's one
queued request sits in queue entry 12, and the pick shows at the link
only if the refilled entry is the one the vault can issue next. The
fill-order case reached list entry 7 and freed seven queue entries in
seven cycles. Mutant 16 acts only while ``scan_en`` or ``test_mode`` is
high, and the bench held both at 0.

New checks
----------

``directed_tag_map`` (directed run) holds tags 0 to 151 of the east vault
of partition 3 with 152 lookups on a link latency of 480 cycles. The next
three lookups must take tags 152, 153 and 154, as admission takes the
lowest free tag (*Rize-VSCH models*, section Decisions). Tag 152 belongs
to a port whose ``RESULT_LIMIT`` field is 0 there, so its result parks;
once 153 and 154 are free again, raising the field must bring that result
to the port within 150 cycles. Mutant 105 skips tags 154 and 155, and
mutant 6 replays tag 154 in place of 152, whose context word then comes
out as a result for an id that no lookup has.

``directed_fill_deep`` (directed run) fills both vaults of partition 2 on
held credits and a bank time of 63, then lets credits out one at a time
through the vault model, so that every issue frees one queue entry while
the other queued banks stay busy. The east vault has 28 queue entries and
12 pending requests on bank 2 and one on bank 7 in list entry 12, and must
issue bank 7 second. The west vault has bank 15 in queue entries 0 and 12,
bank 11 in entry 2 and bank 2 elsewhere; after issues to banks 15 and 2 it
gets pending requests on bank 15 and then bank 7, and must issue banks 11
and 7 next. Bank 15 still has entry 12, so its pending request may not
take the entry that bank 11 frees (*Rize-VSCH interface*, section
Scheduling).

``test_mode_edge`` (BIST run) sends a lookup for the east vault of
partition 1 and one for its west vault while BIST keeps admission closed,
and raises ``test_mode`` for one clock edge. Every clock gate is then
open, so the east input buffer takes the west lookup's fields from the
partition's port, and the east link must request the west lookup's node
when BIST ends (*Rize-VSCH interface*, section Resets: in ``test_mode``
the clock gates are held open). The two lookups share id, key bits and
node contents, so both results are right either way. The descriptor
shadows load the register write data in that edge too, so the case writes
every descriptor word again. Raising ``test_mode`` for longer with
lookups in flight did not work: the ingress copies of the descriptors
reload the idle load bus, and the lookups went to the wrong vaults.

Lines from the runs on the mutated copy::

    mutant 105: BENCH ERROR cycle 3150: tag map: the lookup of port 6 took tag 156, the lowest free tag was 154
    mutant 6:   BENCH ERROR cycle 3239: port 7: result for id ffff that no lookup in flight has (status 3 value 3fffffff)
    mutant 18:  BENCH ERROR cycle 7781: deep fill: west vault issued 3 requests on four credits
    mutant 106: BENCH ERROR cycle 7781: deep fill: east vault issued 1 requests on two credits, the second to bank -1,
                meant bank 7 from list entry 12
    mutant 16:  BENCH ERROR cycle 2943: test mode: east vault 3 requested node b001e4 first, meant the west lookup's
                node b001f9 (its own is b001e4)

and on the RTL::

    tag map: the last three lookups took tags 152, 153 and 154
    tag map: the parked result of tag 152 reached port 0 28 cycles after the write that gave its credits began
    deep fill: east banks 2 7, west banks 15 2 11 7
    cycle 2943: test mode: vault 3 requested node b001f9 first, vault 2 node b001f9

Survivor 4
----------

``two_returned[0]`` is read only through ``credit_two[0]``, in the cycle
after it is registered and only if a credit for port 0 returns then. The
mutated entry feeds it only after a cycle in which both vaults were
granted a result for port 0. Both grants need ``credit_for_both`` with the
hold register empty, so the hold register is full in the next cycle, and
a conflict then arises whenever both vaults want port 0, whatever
``credit_for_both`` reads. ``credit_two`` therefore reaches the grants
only through ``assured_west`` and ``assured_east``, which tell the vault
that would win a conflict that its offer is sure to be granted.

With F results in flight before the two grants and a limit L, the grants
needed F + 2 <= L. The true flag is F + 3 <= L and the mutated one
F + 2 >= L, so they differ in two cases. At F + 2 = L the mutant says
"assured" where one credit is left; the winning vault wants port 0 only
with that credit, so its offer is granted anyway, and the vault may write
an admission's context in that cycle, which the unmutated design also
does whenever two credits are left. At F + 3 <= L the mutant says "not
assured", and the vault holds that write back one cycle. No result,
result order or limit changes. A credit that returns right after the two
grants belongs to a result sent earlier, so F >= 1, and with L of 2 (the
reset value) neither case can occur. A wrong result would need
``RESULT_LIMIT`` lowered between the two cycles, which the interface
allows only while the block is idle. The interface gives no admission
cycle, so no check taken from it can see the one-cycle shift. On the
mutated copy all twelve runs print the same lines with and without the
mutant, the virus run with limits of 15 included. The mutant stays a
survivor.


Bench run time and a race in the BIST polls
-------------------------------------------

The directed run grew from 10,459 to 12,459 cycles, and the other runs
keep their lengths. ``test_mode`` is now a bench variable rather than a
constant, which costs every run a little. Instruction counts of the
unchanged reset_both run under valgrind (callgrind) read 4.076 G before,
4.308 G after (+5.7%) and 4.120 G with ``test_mode`` tied to 0 again, so
about 4.6 points of that come from the variable. Wall times on this
machine varied by up to 30% between repeats under a load average of 10 to
12, so the sign-off figure below is not comparable with that of run
vsch_part_eco. The unchanged runs took 1.65 times their times of that
run, which puts the twelve runs near 34 s on an idle machine, against
31.4 s before (an estimate, not measured).

The BIST run starts its traffic about 950 cycles later, and that showed a
race in its status polls. A partition's BIST ended while its status was
being read, requests left in the next cycles, and the read still returned
"running" (partition 6, done at cycle 6,777, requests at 6,779 and 6,781,
the read back at 6,783). The same failure came with the test-mode edge
left out, so it is not the edge's doing. Both polls now compare the
request counts from before each read with those after the last one.

Sign-off run mut_1
------------------

The command checked the new bench (``--only design,bench,coverage,mutants``,
3 cores, 21 minutes) and drew the same mutants as run vsch_part_eco::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 509 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 539 s
    PASS  mutants      2 of 2 items passed, 1230 s
            note: survivor 4 (all): rtl/part/vsch_result_merge.sv:124: u_result_merge.below_limit[38] inverted ...
    SIGNOFF PARTIAL vsch_part_eco (not signed off): 4 passed; not run: lock, gatesim, ...

The mutated netlist failed with the same lines as the mutated copy above.

=================================  =================  ==================
figure                             vsch_part_eco      mut_1
=================================  =================  ==================
mutants caught, all modules        26 of 30           29 of 30
mutants caught, control logic      18 of 20           20 of 20
RTL lines covered                  802 of 802         802 of 802
RTL branches covered               270 of 272         271 of 272
twelve runs (s, sign-off's sum)    31.4               51.3, under load
directed run (cycles)              10,459             12,459
=================================  =================  ==================

The branch newly covered is the reset synchronizer's test-mode bypass,
which the test-mode edge passes through.

What was not run
----------------

The gate-level runs (gatesim) were not made with the new bench, nor the
top's sign-off bench check, which runs the same twelve runs. The
test-mode edge relies on the netlist keeping every instantiated clock
gate with ``cg_test`` on its test pin, as the RTL has them. The case for
mutant 6 relies on the parked map's pointer lying outside tags 144 to 152
when it starts, which holds because it runs early in the directed run,
and the west check of ``directed_fill_deep`` has the bank 7 request issue
about 12 cycles before banks 2 and 15 come free. If earlier cases or the
band's latency changed, the first could stop catching its mutant and the
second could fail on the RTL.
