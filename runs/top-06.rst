Top run 06: a faster trunk, first try
=====================================

Run top-05's placement was stitched again and taken through ``make
cts-top`` and ``make grt-top`` against the routed partition views. The run
measured where the earlier tree spent its 1.1 ns and tried a faster trunk.
It was stopped after global routing.

Where the tree's time went
--------------------------

The trunk and the halving tree of runs top-03 and top-04 had a ``BUFx12``
every 84 um on default-width wires. A chain of the same stage timed alone
at SS (OpenSTA, M6 at 11.9 ohm/um and 0.176 fF/um) takes 46.9 ps a stage,
0.56 ps/um, so the 1,582 um from the west pin to any leaf cost about
830 ps. Most of a stage is the wire's own RC, so stronger buffers alone
gain little, while a wider wire does:

=====================================  ============  ==========
stage (SS)                             spacing (um)  ps per um
=====================================  ============  ==========
BUFx12, default M6                     84            0.56
BUFx16f, default M6                    150           0.42
BUFx24 SLVT, default M6                150           0.41
BUFx24 SLVT, M6 0.16 um wide           250 to 350    0.25
=====================================  ============  ==========

Every leaf lies 1,582 um of wire from the pin, which is also the distance
to the east end, so no other balanced shape is shorter. The partition's
own 230 ps lie below its pin, so the top's tree cannot come in under
about 400 + 230 ps at SS.

This run built the trunk and the halving tree from 19 ``BUFx24_ASAP7_75t_SL``
about 250 um apart, with a 0.16 um non-default rule on M6 and M7, and kept
those buffers from repair.

Results
-------

The first trunk buffer stood 281 um from the pin, so the port's driver
took that segment alone::

  core_clk (in)                 105.9 ps  (slew well over 100 ps)
  clock_trunk_1/Y (BUFx24)      271.8 ps

The tree builder's trees below the leaves took 266 to 282 ps, and evening
out the columns added 25 to 100 ps of leaf delay buffers, so the mean
register arrival came to 1,042 to 1,068 ps at SS by the placement
estimate. The router then took the trunk on M4 at default width, because
the per-net layer range was not kept in the database, and the global-route
estimate put the trunk at about 1.2 ps/um (2.6 ns to a leaf).

=====================================  ==============  ==============
figure                                 after the tree  after global
                                       and repair      route and repair
=====================================  ==============  ==============
setup WNS, all scenes (ps)             0.0             -300.9
setup TNS (ps)                         0               -20,210
hold WNS (ps)                          -116.7          -217.1
hold TNS (ps)                          -166,154        -490,916
hold buffers                           2,095           11,391
global route overflow (gcell edges)                    1,594 first,
                                                       1,716 after repair
                                                       (M2 557, M4 803,
                                                       M6 223 first)
design area (um2)                      201,351         202,457
=====================================  ==============  ==============

The worst hold end after the tree is a lookup input,
``lk0_req_data[8]`` to ``u_band.g_stop[0].u_ingress.request_id[8]``. Its
capture clock arrives at 1,365 ps (late) against 1,173 ps (early) at the
reference register, and repair put eight ``BUFx4`` on the bit before it
ran out of room.

Congestion
----------

781 of the 1,014 crowded gcells of the global route lie between x = 263
and 369 um, over the whole height of the band above partition 1. Capacity
there is the same as elsewhere, but 1,459 nets cross the band at
x = 350 um on M2, M4 and M6 against 1,214 at x = 750 um (guides of the
global route). At either cut about three quarters of the crossing nets
are buffered long wires (``rebuffer`` and ``load_slew`` chains), and the
band's M4 and M6 are 90 to 115% used there.

Next
----

Buffer the clock right inside its pin, keep every clock net above the
registers on M6 and M7 through the global route's clock layers, leave the
tree builder's nets without a non-default rule in the band, and free the
kit's hold cells (``HB*xp67``) for the port inputs.

Not checked
-----------

No detailed route, fill, GDS or sign-off run was made on this layout.
