Mutant run 02: tests for the top's surviving mutants
====================================================

The mutants check of the top's last sign-off run passed its bars but left
five mutants that the bench did not catch. Each sits in one instance. Two
of them now fail the bench: a read in the BIST run catches survivor 14,
and a new directed case catches survivor 15. The other three change no
result that the interface defines, for the reasons given below, and stay
survivors. No RTL was changed. Each new check was first seen to fail on a
copy of the RTL with the mutation applied in its one instance (built with
the RTL assertions left out, as the command's mutated netlist has none),
and all twelve runs pass on the RTL itself.

========  ===============================================  =======================================
survivor  mutation                                         outcome
========  ===============================================  =======================================
1         partition 5, west vault: enable of the result    not caught, no output can show it
          registers' clock gate stuck at 1                 (below)
12        stop 0, east steering arbiter: bit 0 of          not caught, proved equivalent (below)
          ``(grant << 1) - 1'b1`` stuck at 1
14        partition 7, register slice: bit 3 of            caught by the BIST run's reads of
          ``request_addr`` stuck at 0 in the               ``RESULT_LIMIT`` once BIST is done
          ``BIST_STATUS`` comparison
15        partition 6, west vault, write buffer: bit 1 of  caught by ``directed_write_buffer_full``
          the free-entry index inverted in one entry's
          comparison
104       stop 5, result queue: ``in_ready`` of the store  not caught, shows only when the result
          stuck at 1                                       limits are broken (below)
========  ===============================================  =======================================

Why the bench missed them
-------------------------

Mutant 14 makes word 10 (``RESULT_LIMIT``) select ``BIST_STATUS`` as well.
The select of the mutated netlist must then OR both words, since one that
returned ``BIST_STATUS`` alone would have failed the reads that were
already there (a copy with that form reads ``00000002`` at cycle 4,382 of
the BIST run).
The only read of word 10 with a status other than zero came while the
BIST of partition 7 was running, and the running bit is bit 1, which the
limits' reset value ``0x22222222`` has set already.

Mutant 15 sits in the comparison of entry 2 or entry 3. Synthesis reads
entry 0's as a test for zero, and the form in entry 1 fails the bench as
it was, so both forms were tested. The mutated entry also takes every word
written to entry 0 (form in entry 2) or entry 1 (form in entry 3), and the
buffer loses a word only when the design would hold four words, or when
such a copy, updated alone, is written over. The buffer reaches four
words only when a parked follow-on is read back in a gap between
write-backs, while a fourth word arrives. With the mutation in all
sixteen vaults the bench failed in two or three runs, but with it in
vault 12 alone all twelve runs passed. In the trials for the new case
many lost words did not show in any result either, as long as the walks
set their best match on the first node alone, and a lost write of a
replayed follow-on only leaves its follow-on mark set.

New checks
----------

``directed_write_buffer_full`` (directed run) crowds vault 12, the west
vault of partition 6, with 272 trie walks of five nodes and 80 one-access
hash lookups. Every node of a walk sets a new best match, so a walk that
reads the context of its node before gives a wrong result. The vault's
credits are held for 60 cycles in every 110, twelve times, which fills the
queue and the pending list so that follow-ons park, and 20 more walks are
sent at each hold. The link has a latency of 8 cycles without jitter and
idles in 20% of its cycles, and from the seventh hold on in 10% and after
every four nodes, at latencies of 8 and 16 cycles. The vault model's idle
after a burst of nodes is new and off elsewhere. The case keeps the
register values of reset.

The BIST run reads ``RESULT_LIMIT`` of every partition once all eight
report done. The done bit is bit 2, which the limits leave clear.

Lines from the runs on the mutated copies::

    mutant 14:          BENCH ERROR cycle 7335: partition 7 RESULT_LIMIT beside BIST done at 00000b28 reads 22222226,
                        expected 22222222 (mask ffffffff)
    mutant 15, entry 2: BENCH ERROR cycle 10854: port 2: result for id 00b1 that no lookup in flight has
                        (status 0 value 001969e5)
    mutant 15, entry 3: BENCH ERROR cycle 9849: port 6: wrong result (status 0 value 00e14076) for port 6 id 009c
                        type 4 key 03ac85810836545ebcc6fb3c2dce4554 root 6c0000 vault 12 expect (0, 00a500d4)

Each failed only the run named, with 1, 4 and 3 errors. On the RTL::

    cycle 12338 (11746.3 ns) write buffer full, 272 walks and 80 hash lookups in vault 12: 1909 lookups taken,
    1909 results, 0 owed, 5159 node requests, 0 errors

The case depends on where its lost words fall, and that depends on the
random draws before it. Run with the bench seeds 1 to 10 and 12 to 16,
the directed run caught the form in entry 2 with 14 seeds and the form in
entry 3 with 13 (seed 8 caught neither, seed 16 missed entry 3). The
directed run uses seed 1. Seed 11 was left out, because the directed run
fails with it in the fault cases' key search ("only 12 keys found"), with
the bench before this change too.

Survivor 1
----------

The gate clocks the result registers of the vault (``result_word_q``,
``result_tag_q``, ``result_replayed_q`` and ``result_retired_q``) on
``result_load``, and ``result_valid_q`` takes ``result_load`` in the same
edge. Every reader of these registers is qualified by ``result_valid_q``:
the offer to the result merge, the merge's grants and its held and sent
entries (``entry_west`` passes only under ``res_grant_west``, and
``credit_for_both`` acts only inside ``conflict``, which needs both
offers), the park, unpark and release of the tag, the per-port park
count, the write buffer's result word and the admission gate. In a cycle
in which ``result_valid_q`` is high, both designs loaded the registers at
the edge before from the same inputs. With the enable stuck at 1 the
registers also load in the other cycles, in which nothing reads them, and
in test mode the gate is open in both designs. No output differs in any
cycle. The mutated copy passes all twelve runs, and every line that they
print is the same as on the RTL.

Survivor 12
-----------

``(grant << 1)`` has bit 0 clear for every ``grant``, and subtracting 1
from an even number gives an odd one, so bit 0 of the difference is 1
whatever the arbiter grants. The stuck bit changes nothing. An
equivalence proof in Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``) of the two-bit arbiter against a copy with the bit
forced to 1 proved all 8 points. The same proof with bit 1 forced instead
failed on ``eligible[1]``.

Survivor 104
------------

The result queue of a stop holds 14 results in its store behind a head of
two. The mutant differs only in a cycle in which the partition sends a
result while the store's ``in_ready`` is low. That register is low only
when the store holds 14 results and the head, full in the cycle before,
took none from it. The head then holds two results, or passed one to a
lane in the cycle before, and that result stays in flight until its
credit returns. Either way the partition would have 17 results in
flight. It sends a result only against a credit, and the interface
requires one partition's limits over the eight ports to add up to 16 or
less, and lets them change only while the block is idle (*Rize-VSCH
interface*, section Registers). Within these rules the
case cannot arise. Beyond them the RTL drops the seventeenth result and
the mutant writes over a stored one, and the interface gives no outcome
for either, so no check taken from it can tell them apart. A copy of the
RTL that counted refused pushes found none in the twelve runs, and the
store of stop 5 held three results at most. The mutated copy passes all
twelve runs with the same printed lines as the RTL. The mutant stays a
survivor.

Runs and run time
-----------------

The twelve runs pass on the RTL with its assertions. The directed run grew
from 12,443 to 15,674 cycles and the BIST run from 8,193 to 8,579, and
the others keep their lengths. The command's bench check of the partition
(``--only design,bench``, 2 jobs) passed 15 of 15 items with the new bench
(run mut6_bench) and with the bench before it (run before_bench, taken
from commit 9f4fdbe).

Wall times varied by up to 25% between repeats of unchanged runs, under a
load average of 6 to 7 from other runs on the machine, so the figures
below are rough. The rows of the command's check come from runs
before_bench and mut6_bench, the others from the twelve runs started one
at a time from the project's root. The instruction count was not taken, because the
simulator's binaries refuse to run under valgrind.

=======================================  ==============  ==============
figure                                   before          after
=======================================  ==============  ==============
twelve runs, one at a time (s, sum of    52.1            56.0
the lower of two repeats)
directed run, one at a time (s)          5.3             6.9
directed run, user time (s)              6.74            7.80
twelve runs in the command's check (s)   43.1            35.6
directed run in the command's check (s)  7.3             7.8
directed run (cycles)                    12,443          15,674
BIST run (cycles)                        8,193           8,579
=======================================  ==============  ==============

The new case costs about 1.1 s of the directed run on this machine. The
command's sums show the load more than the change.

What was not run
----------------

The top's mutants check was not run with the new bench, so its figures
stay those of the last sign-off run, and that the two mutants are now
caught rests on the copies described here. Coverage, the gate-level runs and the
partition's mutants check were not run with the new bench. The mutations
were applied to copies of the RTL, in the one instance each, by name, and
not to the command's netlist. Survivor 14 was applied in the OR form
that its survival implies, and survivor 15 in both entries that it can
sit in, since the command's report gives the comparison but not the
entry. Survivor 1 rests on the argument above, and survivor 104 on the
interface's rule, with the runs as support only.
