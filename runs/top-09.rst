Top run 09: frozen RTL, scan order by clock group, delay cells for hold
========================================================================

The top was synthesized again from the frozen RTL (its netlist still came
from before the virus fix) and taken to global routing on the rebuilt
partition views, with four changes from run top-08:

- each scan chain is ordered by clock group inside its strip (the gate's
  net, or for ungated flops the partition column below them), so that a
  shift hop stays on one subtree of the tree;
- hold repair alone may use the kit's delay cells ``HB*xp67_ASAP7_75t_R``;
- the trunk and the halving tree carry a 0.16 um rule on M6 and M7;
- the hold margin is 5 ps (10 ps before).

Scan output budget
------------------

The first pass stopped after the tree with setup at -3,178 ps before repair
and -1,438 ps after. Every failing end was a scan output in shift mode, for
example ``scan_out[200]``, the end of a partition 7 chain::

    Endpoint: scan_out[200] (output port clocked by fab_clk)
    Path Group: path delay
      2000.0 2000.0   max_delay
     -2000.0    0.0   output external delay
                      -1437.8   slack (VIOLATED)

Each scan output carries the tester's 2.0 ns against both clocks, and the
core-to-fabric crossing bound of 2.0 ns (the fabric's functional period)
then left a chain end 1.6 mm from its pin no time at all. Setup repair
resized 48,636 cells and put 38 SLVT inverters on that one wire. The
crossing bounds now take the receiving clock's period in the mode (10 ns
in shift), and the same run from the tree met setup (+0.1 ps).

Results
-------

=====================================  ============  ============  ============
figure                                 placement     after the     after global
                                                     tree, repair  route, repair
=====================================  ============  ============  ============
setup WNS, all scenes (ps)             -280.6 (SS)   +0.1          -71.0
setup TNS (ps)                         -1,490        0             -62,571
hold WNS (ps)                          +19.6 (ideal) -113.8        -42.6
hold TNS (ps)                                        -147,297      -8,051
hold cells                                           2,422         16,368
global route overflow (gcell edges)                                1,262 first,
                                                                   544 after
                                                                   repair (M4
                                                                   661, M2 319,
                                                                   M6 273)
design area (um2)                      200,581       201,491       202,781
=====================================  ============  ============  ============

Scan inputs took about 100 of the hold cells at global route, against about
7,500 in run top-07. Of the 16,368, 12,800 are delay cells (5,161
``HB1xp67``, 3,725 ``HB2xp67``, 2,033 ``HB3xp67``, 920 ``HB4xp67``). Most
stand on port inputs: 4,456 end at the lookup registers of the ingress,
3,483 before input buffers, and 3,564 at the link pins of the partitions.

The placement miss is a credit return stage. ``g_port[5].g_stop[3]`` of
``u_credit_return`` stands at the east end of its stop's region and its
successor at the west end of the next, 288 um apart, and the load buffers
of repair zigzag between them. The tree's repair closed it.

Port inputs need hold delay of about a tenth of the clock latency. Their
budget counts from a reference register, whose early arrival has no common
path with the capturing register's late one (on ``lk5_req_data[50]`` after
the tree: launch at 942.9 ps early, capture at 1,058.4 ps late, 100.4 ps
short at SS). With a tree of about 1,050 ps, that is 100 to 115 ps at SS
and 80 to 86 ps at FF. The delay cells take about twice as long at SS as at
FF (``HB4xp67`` 107 ps against 53 ps), so hold cells sized for FF cost the
lookup inputs their setup slack at SS. After global route,
``lk1_req_data[161]`` into ``request_key[113]`` of stop 1 misses setup by
91.7 ps at SS while its hold at FF passes by 44.1 ps; repair made its input
buffer an ``HB2xp67`` (123 ps at SS).

Global routing overflowed on the horizontal layers in the band above
partitions 1, 2 and 4, at 1 to 3 tracks a gcell edge, up to 147% near
(277.0, 142.5) um, across the band's whole height. The band of 104 rows
(28.1 um) carries the lanes and each stop's ingress, buffers and queues;
the next run makes it 128 rows (34.6 um), which raises the die from
145.8 to 152.3 um.

What failed or went unchecked
-----------------------------

The run was stopped after global routing. The wide trunk's effect on the
latency shows only once the top is extracted, because the flow's estimates
price the trunk by its layers. No detailed route, extraction or sign-off
run was made.
