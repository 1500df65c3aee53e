Top run 01: first placement at full size
========================================

The top RTL was synthesized with the partition as a black box, timed by
the placed partition's slow view from run part-01, and placed through
``make place-top`` at the slow corner (SS) with ideal clocks. The eight
partitions are hard blocks from their abstract LEF. No clock tree, routing
or sign-off run was made.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run
   * - synthesized cells (top only)
     - 34,000
     - 90,529
   * - flops (top only)
     - about 8,600
     - 35,360 (33,932 in the band, 1,428 in the register block)
   * - die (um)
     - 1,209 x 146
     - 1,345.2 x 145.8
   * - top cell area after placement (um2)
     -
     - 21,503 (+16% in placement)
   * - setup WNS after placement (ps)
     -
     - -748.8
   * - setup TNS (ps)
     -
     - -389,325
   * - hold WNS, ideal clocks (ps)
     -
     - -5.5
   * - SLVT share of cells
     - 28% at most
     - 11.8%

Each band stop holds about 4,240 flops: ingress 1,027 (464 of them the
port's copy of the active descriptors), result queue 896, result buffer
851, local and steering buffers 355 each. The band of 28 um cannot hold
this at the placer's density, and 16,520 top cells were placed in the
6.5 um south strip, which the floorplan leaves for link buffers and scan
lines.

The worst paths end in stop 0's result queue, which the placer put near
x = 823 um, 660 um east of partition 0, whose ``prs_data`` feeds it::

  u_part0/prs_data[21] -> u_band.g_stop[0].u_result_queue.u_head.out_data[21]   slack -748.8 ps

The path is 1.3 ns of buffered wire. The other failing endpoints are the
rest of that queue, stop 1's result queue and ingress ready, and the
result credit into ``u_part7/prs_credit``.

The floorplan check passes pins, layers, halos, channels (6.05 um) and
partition orientation, and fails chain length: 35,360 flops over the 14
planned chains give 2,526 flops a chain, where 700 is the limit.

Not checked
-----------

Clock tree, hold repair, routing and the sign-off command were not run
on this layout. The partition view comes from a placed partition with
ideal clocks, so the boundary timing is an estimate.
