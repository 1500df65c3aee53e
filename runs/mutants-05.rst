Mutant run 05: lane shares in the band
======================================

The top's mutants check left a survivor in the lane arbiter
(``rtl/top/vsch_lane_arbiter.sv`` line 20): the term
``~through_request | (turns >= weight)`` stuck at 1 in
``u_band.g_stop[4].u_steer.u_west_arbiter``, so port 4 wins the west lane
whenever it has a lookup. Every lookup and result stays correct, and only
the ports' shares of the lane change. No case counted those shares, so no
test saw it. No RTL was changed.

The band unit bench has three new cases, each of which saturates one lane
and holds the count of every source to the mean of all of them:

- ``share_west``: ports 1 to 7 send to vault 0 (partition 0), counted for
  4,000 cycles at the partition input.
- ``share_east``: ports 0 to 6 send to vault 14 (partition 7), counted the
  same way.
- ``share_return``: port 0 sends to both vaults of partitions 1 to 7 while
  the stand-ins hold every result, until the allowance of 32 stops it
  (64 results per partition). The stand-ins then send with a result limit
  of 8, and the 280 results that port 0 takes after its first 28 are
  counted by partition.

The port at the lane's end stays idle, because its lookups meet the lane
at the partition input (or the result buffer) in a round robin, not in the
lane arbiter. Every port behind the lane sends, because the weights come
from position (``stop_index`` east, ``7 - stop_index`` west), not from the
ports that are busy. With ports 0 to 4 alone, stop 4 would see no through
traffic on the west lane and the survivor could not show.

The bound is 1 + 1/2 + ... + 1/6 = 2.45 transfers for seven sources, in a
window of any length. A stop of weight w that sees both sides asking
passes w through transfers and then one local, so the local count in k
transfers is within 1 of k / (w + 1), and the through ports' error grows by
less than 1 / w at each stop. The bench's comment above ``check_shares``
gives the steps. A case also fails when the lane carried less than 45% of
the window (the partition input takes one lookup every other cycle on one
vault), so that an idle lane cannot pass.

Results
-------

Counts per source. The RTL rows come from
``make check-band-unit``, run with ``BUILD`` in a scratch folder and the
simulator held to two threads through ``SIM_FLAGS``, which passed all
twelve cases in 9.1 s. The mutant rows come from scratch
copies of the RTL (not in the repository) given as ``TOP_RTL`` to
``make check-band-unit BAND_UNIT_TESTS="share_west share_east share_return"``,
which stops at the first failing case, so the "every arbiter" copy was
given one case a call.

==================  ============  ================================  =======
RTL                 case          counts, sources in order          verdict
==================  ============  ================================  =======
as committed        share_west    286 286 285 286 286 286 285       pass
as committed        share_east    286 286 285 285 286 286 286       pass
as committed        share_return  40 40 40 40 40 40 40              pass
steer stop 4 west   share_west    286 286 285 578 188 188 189       fail
steer stop 3 east   share_east    187 186 186 583 286 286 286       fail
return stop 4 west  share_return  40 40 40 50 37 36 37              fail
every arbiter       share_west    953 777 270 0 0 0 0               fail
every arbiter       share_east    0 0 0 0 270 777 953               fail
every arbiter       share_return  38 65 64 64 40 8 1                fail
==================  ============  ================================  =======

The sources are ports 1 to 7 for ``share_west``, ports 0 to 6 for
``share_east`` and partitions 1 to 7 for ``share_return``. The mean is
285.71 in the lane cases and 40 in the return case.

The first mutant row is the survivor itself: a scratch arbiter with an
extra ``stuck`` input ORed into the term, driven by
``stop_index == 3'd4`` for the west arbiter of a scratch steering stop
only. The bench ends it with::

    share_west: port 4 sent 578, 28.9% of the lane, 292.29 from the mean
    share_west: port 5 sent 188, 9.4% of the lane, -97.71 from the mean
    BENCH FAIL: 4 errors
    check-band-unit: share_west failed

The "every arbiter" copy sets ``local_turn = local_request`` in every
steering and return stop. Under the other mutants the cases of the
untouched lanes pass, as in the RTL rows. The three cases each take 0.7
to 1.3 s with their build (``/usr/bin/time`` around one case's make
call). With the bench's ``+seed=2`` to ``+seed=6`` added to ``SIM_FLAGS`` the three
cases pass, and the largest distance from the mean is 0.71 for every seed.

What was not run
----------------

The sign-off command's mutants check was not run again. Its bench is the
top testbench, which does not run the band unit cases, so the command
will still list this survivor until a run of the top testbench saturates
a lane and counts the shares. The mutants here were applied to scratch
copies of the RTL, not to the command's netlist. The cases were run with
the simulator held to two threads and not in Verilator. The round robin
at a partition input or result buffer between the lane and the end port,
and the shares when only some of the ports behind a lane send, which the
static weights do not make equal, are not checked by these cases.
