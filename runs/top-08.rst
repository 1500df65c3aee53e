Top run 08: trunk on M6, lookup pins spread, partitions on track
=================================================================

The top was taken again from the floorplan (synthesis of run top-05 kept)
through placement, the tree, global routing and into detailed routing,
with the changes that runs top-06 and top-07 called for:

- a ``BUFx24_ASAP7_75t_SL`` right inside the ``core_clk`` pin, then one
  every 150 um at default width on M6 and M7, with the nets' layer range
  given again at every stage, because the database does not keep it;
- each port's 228 lookup pins spread evenly over the middle half of its
  partition's width, 0.449 um apart;
- each partition's origin on the 0.048 um pitch of the M5 tracks. Before
  this, every partition pin lay between the top's M5 tracks, and the router
  stopped at once (``DRT-0073``, 4,942 pins without an access point).

Results
-------

=====================================  ============  ============  ============
figure                                 placement     after the     after global
                                                     tree, repair  route, repair
=====================================  ============  ============  ============
setup WNS, all scenes (ps)             +22.9 (SS)    0.0           -86.4
setup TNS (ps)                         0             0             -74,419
hold WNS (ps)                          +17.9 (ideal) -123.2        -30.6
hold TNS (ps)                                        -167,380      -292
hold buffers added                                   about 5,750   19,769
global route overflow (gcell edges)                                1,348 first
                                                                   (M2 365,
                                                                   M4 705,
                                                                   M6 271),
                                                                   633 after
                                                                   repair
design area (um2)                      200,494       201,563       203,722
=====================================  ============  ============  ============

The trunk now routes on M6 and M7 (for example ``clock_trunk_2_net``: 54
guides on M6, 51 on M7, two on each lower layer for the pin stacks). The
mean register arrival is about 1,030 ps at SS, of which about 650 ps lie
in the trunk and the halving tree and about 300 ps in the tree builder's
trees below the leaves and the leaf delay buffers. The port registers'
hold repair stops at the same limit as before: setup repair could not win
back what the hold cells took.

The worst setup ends after global routing are link inputs at the
partition pins, for example ``vl1_rsp_data[72]`` into ``u_part2``
(-81.6 ps at SS). Their hold cells, put in for the fast corner, use up the
150 ps that the partition's budget leaves the top for the link crossing,
of which the 5% derates on a tree of about 1 ns already take about 100 ps.

Detailed routing started from 633 overflowing gcell edges and -86 ps,
against the rule to start only from a clean global route, because the
session's time allowed one try. The router's violations after each
iteration fell slowly:

=========  ==========
iteration  violations
=========  ==========
first      273,168
1          187,129
2          116,438
3          89,777
4          75,589
5          40,801
6          32,687 (at 34% of the pass)
=========  ==========

The run was stopped 44 minutes into detailed routing, at iteration 6,
because it would not end in the time left. No routed database was saved.

Stage times
-----------

On 6 threads: floorplan, scan, grid and placement about 5 minutes,
stitching 11 s, the tree with repair 10 to 15 minutes, global routing with
repair 8 to 12 minutes (23 minutes from the floorplan to the global route
in all), the first detailed-routing pass 11 minutes and each later
iteration 2 to 18 minutes.

What failed or went unchecked
-----------------------------

The partition was rebuilt during this run with the virus changes (its
views were rewritten at 18:23 UTC): it is now 205.038 um wide and its pins
moved (``prq_ready[0]`` from x = 98.16 to 89.90 um). This layout was
floorplanned on the earlier views, so its routes cannot be merged with the
new partition's GDS. A floorplan of the same scripts on the new views ran
unchanged (die 1,689.1 x 145.8 um, partitions from x = 3.264 um on the
track pitch). No fill, final extraction, GDS, flat timing or sign-off run
was made.
