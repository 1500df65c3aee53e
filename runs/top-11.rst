Top run 11: first routed top
=============================

With 8.1 um kept free at each end of the partition row (2.16 um before),
the top was taken from the floorplan through detailed routing, extraction
and GDS. It is the first routed top. The die is 1,701.1 x 152.3 um.

Results
-------

=====================================  ============  ============  ============  ============
figure                                 placement     after the     after global  routed,
                                                     tree, repair  route, repair extracted
=====================================  ============  ============  ============  ============
setup WNS, all scenes (ps)             +19.5 (SS)    0.0           -111.6        -16.4
setup TNS (ps)                         0             0             -20,807       -183
hold WNS (ps)                          +18.2 (ideal) -104.9        -5.3          +0.8
global route overflow (gcell edges)                                2,135 after   0 router
                                                                   the first     violations
                                                                   pass, 0 at
                                                                   the end
design area (um2)                      200,507       201,505       202,184       202,326
=====================================  ============  ============  ============  ============

Detailed routing took 376 s for its first pass (32,535 violations after
the first iteration) and reached 0, with 0 antenna violations and 0
unrouted nets; repair on extracted wires then ran in rounds of 17 to 19 s
of rerouting. The mean register clock arrival on extracted wires is
996.8 ps at SS and 708.6 ps at FF, against about 1,050 ps at SS in the
flow's estimates, which price the 0.16 um trunk by its layers.

The worst setup ends on extracted wires are link inputs into the
partitions, for example ``vl7_rsp_data[36]`` into ``u_part3``. As on the
lookup inputs, the hold delay that their budget needs at FF (about a tenth
of the latency) leaves little of the crossing's setup time at SS.

Flat timing
-----------

``make flat-timing`` read the top's netlist and parasitics over eight
copies of the partition after its ECO (about 300,000 cells each with fill,
in 27 minutes on 4 threads):

==========  ========  =========  ======================================
scene       check     worst ps   where
==========  ========  =========  ======================================
func_ss     setup     -14.7      77 ends out of the partitions, link
                                 outputs (``u_part1`` to ``vl2_req_node[10]``)
func_ss     hold      +11.4
func_ff     setup     +198.6
func_ff     hold      -8.4       1,619 link inputs into the partitions
shift_ss    setup     +4,551.9
shift_ss    hold      +17.1
shift_ff    setup     +4,953.9
shift_ff    hold      -18.8      ``lk6_res_data`` outputs of stop 6
==========  ========  =========  ======================================

Port budgets count from the mean clock arrival at the registers. In the
flat design that mean takes in the partitions' 100,000 registers, while
the top alone counts only its own, so port paths read differently in the
two. The block-level hold of the link inputs is +0.8 ps where the flat
design reads -8.4 ps, as the partition's own hold inside the flat design
reads 4 to 6 ps worse than alone. The script also flagged every scan
output in functional mode as unconstrained, because it looked only at
setup paths, which that mode cuts; it now counts hold paths as well.

What failed or went unchecked
-----------------------------

The sign-off command could not read the routed netlist: a scan_en tree
net had the name of an instance (``scan_en_buffer_0_0``), which the
partition's tree stage renames and the top's did not. The top's tree
stage now renames them, and run top-12 repeats the run from the tree.

The flow's final report took the first path group's slack for each scene,
which on the top is the crossing bounds' group (+288.8 ps in func_ss while
the clock's paths missed by 16.4 ps), so the routed-flow check would have
passed a miss. It now takes the worst slack over every group.
