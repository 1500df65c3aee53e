Top run 23 and partition run 11: the sustained two-node rate
============================================================

Uniform lookups of exactly two node reads, at 28 entries and the reset
``BANK_TIME``, ``ALLOWANCE`` and ``RESULT_LIMIT``, met the specification's
90% only in the first few thousand cycles after enable. The testbench's
two-node runs measured 5,000 cycles after 2,500 (1,500 + 3,000 for the
hash chains inside ``+test=two_node``). Measured over 20,000 cycles after
10,000, the block sustained 88.4 to 89.1% with trie walks and 88.2 to
89.5% with hash chains of two nodes. The testbench now measures those
windows by default (commit a8fd6f3), and its runs fail on the RTL of run
top-22:

=========================================  ===================  ===================
run (simulator)                            seed 1               seed 2
=========================================  ===================  ===================
``+test=two_node``, trie / hash chains      89.1 / 88.2, FAIL    88.4 / 88.7, FAIL
``+test=hash_two_node``                     89.5, FAIL           88.4, FAIL
=========================================  ===================  ===================

Cause
-----

A scratch monitor bound to the top counted, over cycles 15,000 to 30,000
of the two-node run (trie walks, seed 1), why each port's ingress register
did not send, the occupancy of each stop's result queue, the busy share of
each lane, and for each partition and port the cycles without a result
credit. Three findings:

- The lanes across the middle cut carried 0.90 (steering east out of stop
  3) and 0.90 (return west out of stop 4) lookups a cycle. With uniform
  destinations that cut carries a quarter of all lookups, so 90% of the
  node rate needs it busy 90% of the time, with no slack.
- The ports at the band ends (0, 1, 6 and 7) stood at their ``ALLOWANCE``
  in 27 to 34% of the cycles, against 4 to 6% at ports 3 and 4. The
  lookups that held their allowance were results parked in the vault
  engines of partitions 3 and 4, 30 to 116 of them per engine on average.
  So the end ports offered less traffic to the middle cut than it could
  take.
- The middle partitions parked because their results left their stop
  slowly: the stop's result queue held 3.1 results on average. Its side
  buffer shows two results to the return stop, but its registered ready
  let a new entry in only a cycle after a pop, so under load the stop
  often saw one result, and the stop's own port could take only the head.
  A result for a busy lane then held up results for the other lane and
  the port. Their credits returned late, and a result without a credit
  waited in the vault engine's single wait register or parked. A parked
  result is replayed only between node reads, and a replay whose port has
  no credit is wasted, so in partitions 3 and 4 a credit stood unused while
  a parked result for its port waited in 60 to 83% of the cycles.

Trials on scratch copies, two-node run, seed 1 (trie / hash chains):

=====================================================================  ===========
change                                                                 rate (%)
=====================================================================  ===========
none                                                                   89.1 / 88.2
``RESULT_LIMIT`` 3 with result queues and buffers of 24                88.6 / 88.6
every lane buffer four entries deep                                    89.2 / 89.3
every lane buffer eight entries deep                                   88.8 / 88.7
four wait entries in the vault engine                                  90.1 / 89.6
eight wait entries, replay only tags whose port has a credit           90.2 / 90.4
three result queues at each stop, one per side                         91.6 / 92.7
spare entry in the side buffer, port takes either entry (kept)         91.8 / 92.2
the same and four wait entries (kept)                                  93.9 / 94.1
=====================================================================  ===========

More credits and deeper lanes put more results and lookups in flight
without taking them out of the stops faster. A behavioural result queue
that keeps two results visible and refills them at once gave 92.6 / 92.5,
and 91.2 / 92.1 when the port took only the head, so both halves of the
return-stop change count.

Fix
---

The side buffer in front of each stop's result queue has a spare entry
that refills the visible pair in the cycle of a pop, and its store is one
entry shorter, so the queue still holds 16 results. The return stop's
port takes the older entry for it from either visible slot, as the lanes
did (commit 58898a2, ``vsch_side_buffer.sv``, ``vsch_result_queue.sv``,
``vsch_return_stop.sv``). The vault engine keeps results without a credit
in four wait entries, offered in turn when their port has a credit, and
parks a result only when all four are taken (commit 8056c44,
``vsch_vault.sv``, with an assertion that a waiting result never parks).

Monitor figures, cycles 15,000 to 30,000 of ``+test=two_node``, seed 1:

=========================================  ===============  ===============  ===============
figure                                     before           return stop      both changes
=========================================  ===============  ===============  ===============
ports at their allowance, ports 0/1/6/7    33 / 27 / 32 /   33 / 27 / 16 /   1.9 / 0 / 2.5 /
(% of cycles)                              34               25               2.9
results parked per cycle, partitions 3, 4  0.027 to 0.030   0.019 to 0.023   0.0055 to 0.0068
parked results per engine, partitions 3,   30 to 116        31 to 82         3.0 to 13.4
4 (average)
stop 3 and 4 result queue (average)        3.1 to 3.2       1.3              2.4 to 2.6
middle cut, steering east / return west    0.90 / 0.90      0.91 / 0.92      0.94 / 0.93
=========================================  ===============  ===============  ===============

Sustained rates (simulator, 20,000 cycles after 10,000):

===========================  ===============  ===============
run                          before           after
===========================  ===============  ===============
two-node trie walks          88.4 to 89.1     93.7, 93.7,
(seeds 1 to 4; 1 to 2        (seeds 1, 2)     94.2, 94.3
before)
two-node hash chains         88.2 to 88.7     93.3 to 94.1
(same runs)
``+test=hash_two_node``      88.4, 89.5       94.2 (seed 1)
``+test=workload``           100.1            100.4
workload, ``QUEUE_DEPTH``    87.6 to 89.8     89.3 (seed 1)
12 (scratch build)
one-access hash lookups      46.2, 47.0       46.7 to 48.1
===========================  ===============  ===============

The rest of the bench passes on the new RTL (directed, random, faults,
virus, the three resets, BIST, stall and switch, seed 1), as do ``make
check-band-assertions`` and ``make check-band-unit``. The vault engine's
unit bench (``tb/unit/vsch_vault_unit_tb.sv``) fails its watchdog with
assertion failures in the pending list both before and after the change;
no check runs it, and it was not repaired here.

Parked results still wait long when they park. In a scratch copy with the
same wait entries and return stop, the longest wait of a result parked in
cycles 15,000 to 30,000 was 419 to 5,323 cycles over the 16 vault engines
(14,260 at most with the return-stop change alone), because fresh and
waiting results take a returning credit first. This stays listed with
design review R3-1.

Layout
------

Both levels were laid out again from their RTL (build folder of this
session, 6 to 8 threads).

The partition (run part-11) synthesizes to 59,026 cells and 13,283 flops
(58,188 and 12,841 in run part-10) and sizes its core at 63% to a die of
208.4 x 109.1 um (205.4 um wide before). It routes with 0 router,
antenna and unrouted-net faults, and its flow reads setup +25.2 ps at SS
and hold +16.4 ps at FF. Its 20 scan chains hold 664 or 665 flops. The
hot-spot ECO found 12 squares over 2.8 mV, moved 65 clock buffers apart
and added 31 M5 straps; the IR estimate went from 0.525% on both rails to
0.352% (VDD) and 0.385% (VSS), within the partition's share of 0.5%, and
the ECO's own timing reads +25.2 ps and +11.2 ps.

Three partition layouts came before that one on this RTL change, and each
failed a sign-off check:

- The first, at the ECO's old spread of twice the distance from a hot
  square's centre, left a cluster of 29 root buffers of gated clocks (those
  of one scheduler's queue entries among them) at 3.52 mV on VSS (0.502%);
  the ECO's estimate stopped the build. At 2.5 times it read 0.447%, but the
  sign-off clocks check failed (run s14_part_eco)::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 61.29 ps (at most 60), u_vault_e.u_sched.g_entry[25].entry_node_q[1]$_DFF_P_/CLK; 4 of 13283 pins over

  At 2.25 times the estimate read 0.451% and the clocks check passed (run
  s14_part_clocks), so the ECO now moves clock buffers 2.25 times as far
  (commits fe7d5b1 and 465170c).
- Both of those runs, and a whole run at 2.25 times (s14_part_rec), ended
  their rtl check in an error, because the wait entries were unpacked
  arrays read at a variable index, which the check's reader made a memory::

    ERROR rtl          0 of 1 items passed
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  The entries are packed arrays now (commit 884eb4e); the simulator's
  figures did not move, and the layout above is of that RTL.

The top (run top-23) synthesizes to 108,767 cells and 44,606 flops
(107,192 and 44,598 in run top-22; the spare entries take the place of one
store entry at each stop), 1.0858e+05 cells with buffers and ties aside in
the sign-off command's size check, against its ceiling of 1.095e+05. With
the wider partition the die is 1,728.2 x 165.2 um on the floorplan of run
top-22; the bump map was generated again for it (``make bumps-top``). Its
68 own scan chains hold 655 or 656 flops. Global route left an overflow
of 1,715 tracks before its rerouting passes, and the detailed route ended
with 0 router, antenna and unrouted-net faults. One mode and corner a
session, the routed top reads:

===========  ===============  ===============
scene        setup (ps)       hold (ps)
===========  ===============  ===============
func SS      +11.6            +23.4
func FF      +219.4           +11.8
shift SS     +4,562.9         +23.4
shift FF     +4,958.9         +11.8
===========  ===============  ===============

The timing ECO's two rounds (both corners in a session, port budgets from
a reference register) started at -30.3 ps of setup over 507 ends and
-17.3 ps of hold over 2,127 ends, added or resized 951 and 97 cells and
swapped 12,244 and 1,069 of the same width, and ended at -31.0 ps and
-15.8 ps in that session. Its last step swapped faster cells onto 8
vault-link outputs within 2 ps of setup at SS (``vl9_req_node[12]`` -1.46
to +8.02 ps), found no output under 12 ps of hold at FF, and buffered the 5
nets that OpenSTA found over their slew limit at SS (worst 497.6 ps
against 320 ps); it rerouted 26 nets with 0 faults. One mode and corner a
session the top after its ECO reads setup +2.1 ps at SS and hold +11.9 ps
at FF (func; shift +4,688.0 and +11.9 ps), 212,013 um2 of cells.

The first form of that last step put each slew buffer at the middle of
the net's pins. The sign-off electrical check then failed on one pin (run
s14_top_timing)::

    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer362449/A 0.3755 ns (at most 0.32)

All five nets run from buffers of ``test_mode`` and four ``scan_in`` ports at the
bottom-left corner to loads 20 to 45 um east in the 7.6 um strip below
partition 0, and the router had detoured each of them round the
partition's top edge (277 to 303 um of wire). The load's half of the worst
kept its detour, 304 um and 47.5 fF behind a BUFx4; in OpenSTA on the same
wire a BUFx12 read 304 ps and a BUFx24 290 ps. The step now puts the
buffer half way along the routed wire from driver to load (all five at
y 116.8 um, commit a31f8ab). On that result OpenSTA finds no net over its
limit in either mode (``make check-slew-top-eco``), 0 router, antenna and
unrouted faults, and the scenes read as before: setup +2.1 ps at SS and
hold +11.9 ps at FF (func), shift +4,687.6 and +11.9 ps; EQUIVALENT.

A first top layout, on the partition with the wait entries as unpacked
arrays, routed with 0 faults and read -6.1 ps and -3.9 ps before its ECO
(``lk2_res_ready`` into stop 2's result buffer, padded by hold repair);
its ECO reached its last step and was dropped with that partition. The
detailed route of the top above was killed once by the machine's
out-of-memory guard, while two sign-off runs shared the machine (the
partition's RTL check held two proof sessions of about 10 GB each), and
was run again beside one sign-off run.

Sign-off
--------

The partition after its hot-spot ECO (run part-11) passes its whole run
(run s14_part_final, with ``--record``, which wrote its figures to
``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.03136 hold_slack_ns=0.01105 ... power_mw=40.667 ...
    SIGNOFF PASS vsch_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top after its ECO, with the slew buffers half way along the wire, was
given the command's whole run (run s15_top_full, 8 jobs, ``--record``).
In 1 hour 35 minutes 21 checks passed and antenna, frozen and rebuilt had
nothing to judge::

    PASS  rtl          7 of 7 items passed, 809 s
    PASS  gatesim      24 of 24 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  lvs          7 of 7 items passed, 4085 s
    PASS  electrical   13 of 13 items passed, 5144 s
    PASS  slack        36 of 36 items passed, 5151 s
    PASS  drc          3 of 3 items passed, 5725 s

Its timing reports read setup +2.3 ps (func, SS) and hold +11.9 ps (func,
FF); the mutants check kept the survivors of run record mutants-06 (2, 13,
14, 19, 104). The run was then in its SDC audit of func at SS, which had
timed about 1,000 of 5,183 ports in 29 minutes, and was stopped two hours
in, since the audits of both modes would have run past the session; it
recorded nothing. A first start of the same run was ended by the
machine's out-of-memory guard beside a build of the whole flow (its own
driver held 12.7 GB). Sdc, constrained and exceptions pass on the placed
top (run s14_top_early). Clocks, routing, ir, levels and goals,
run apart (run s15_top_rest, 4 jobs), went into the same audit and were
stopped after 1 hour 45 minutes with no verdict. On this top before the
slew buffers moved, routing and ir passed (run s14_top_layout, drop
1.52% on VDD and 1.55% on VSS against 2%), and levels and goals (run
s14_top_logic); clocks has no verdict on this top.

The project's own checks on this top: flat timing across the hierarchy
(``make flat-timing``) passes in every mode and corner, setup +16.2 ps at
SS and hold +11.1 ps at FF; the clock report (``make clock-report-top``)
finds the top's registers facing partitions 0, 5 and 7 31.3, 35.5 and
44.5 ps early at SS against its tolerance of 30 ps (partition 7 32.1 ps at
FF), as listed in the pending list; ``make check-slew-top-eco``, the route
check of the ECO and ``make equiv-top-eco`` (EQUIVALENT) pass.
