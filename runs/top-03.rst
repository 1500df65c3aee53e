Top run 03: clock tree and global route
=======================================

The netlist of run top-02 (91,177 cells, 35,226 flops, 56 top chains) was
taken through ``make grt-top``: scan stitching, the top's clock tree with
repair in both modes at both corners, and global routing with repair. The
partitions are timed by their routed views (insertion delay 220 ps at SS
and 127 ps at FF, mean of the shortest and longest way). The run did not
converge, so it was stopped before detailed routing.

Clock tree
----------

``core_clk`` enters on the west edge at the band. The trunk runs unloaded
to the channel between partitions 3 and 4 with one ``BUFx12`` every half
column pitch (84 um), and the halving tree gives every leaf the same seven
buffers and the same wire. The tree builder completes each leaf, the fabric
clock and every net behind a clock gate (471 nets, 4,150 buffers).

=============================================  =================================
figure                                         run
=============================================  =================================
trunk and tree to a leaf, SS                   about 830 ps (15 stages of 50 ps)
column mean register arrival, SS, as built     1,146 to 1,253 ps
the same after leaf delay buffers              1,244 to 1,270 ps
partition pin plus its latency against the     -14 to +2 ps
column's registers, SS
the same offset at FF (top 97 to 106 ps        about 25 ps late on the
against the partition's 127 ps)                partition side
=============================================  =================================

Results
-------

=====================================  ==============  ==============
figure                                 after the tree  after global
                                       and repair      route and repair
=====================================  ==============  ==============
setup WNS, functional SS (ps)          -277.4          -457.2
setup WNS, all scenes (ps)             -1,168.0        -1,168.3
setup TNS (ps)                         -6,837          -533,387
hold WNS (ps)                          -65.4           -63.4
hold TNS (ps)                          -53,046         -1,354
hold buffers                           23,425 (limit)  
design area (um2)                      164,657         166,488
global route overflow (gcell edges)                    2,644 (M2 801,
                                                       M4 1,215, M6 628)
=====================================  ==============  ==============

The worst setup endpoint of all scenes is ``scan_out[8]`` in shift mode
(path group ``path delay``, required -1,048 ps). Chain 8 passes the lockup
latch and ends on a flop of the fabric clock, so the crossing bound
``set_max_delay 952 -from fab_clk -to core_clk`` meets the output's 2.0 ns
budget on ``core_clk``. This is a fault of the chain order or the
constraints, not of the layout.

The worst functional paths end at the ingress ready registers::

  u_band.g_stop[q].g_steer_west.u_buffer.in_ready -> u_band.g_stop[q+1] steer
    select -> local buffer -> u_ingress.out_ready -> u_ingress.req_ready

This path crosses one stop pitch with 12 to 14 logic levels. It closed at
placement with ideal clocks, and lost its slack to the tree's skew and
derate between columns, to the hold buffers around it and to routing
detours in the congested band.

Hold repair reached its buffer limit. Its 23,425 buffers stand at:

==========================================  =======
endpoint                                    buffers
==========================================  =======
partition link inputs (in the strip)        7,340
data inputs of band registers               9,789
scan inputs of band registers (shift mode)  5,584
other                                       712
==========================================  =======

The link inputs count from the top's mean arrival, and their capture clock
at the partition pin carries the 5% late derate on about 640 ps of tree at
FF without credit for a common path, so each needs about 65 ps. The band's
data and scan inputs pay for the spread of arrival inside a column (about
60 ps from the 10th to the 90th percentile) and between columns, with the
derate on up to 600 ps of tree that adjacent columns do not share. These
buffers crowd the band, whose horizontal layers M2, M4 and M6 then
overflow.

Next
----

Shorten the tree: the trunk and halving tree on wide M6 wires or with
stronger buffers, and tighter skew below each leaf, cut the derate that
every port path and column boundary pays, and with it most hold buffers.
The hold margin of 10 ps, taken over from the partition, adds buffers at
every end within 10 ps. Only then is detailed routing worth starting.

Not checked
-----------

No detailed route, fill, GDS or sign-off run was made on this layout. The
figures are from placement and global-route parasitics.
