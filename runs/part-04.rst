Partition run 04: delay cells for hold repair (trial, not taken)
================================================================

Hold repair in run part-03 inserted 5,196 buffers (4,145 ``BUFx2`` and
1,051 ``BUFx4``), most of them on scan shift paths at FF. The flow's
dont-use list bars every ``*xp*`` cell, which includes the kit's delay
cells ``HB1xp67`` to ``HB4xp67``. This trial ran the clock tree, global
route, detailed route and final timing of part-03 again from the same
stitched placement, with only the delay cells freed, in the flow's own
extraction. No sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - figure
     - part-03
     - trial
   * - hold cells
     - 5,196
     - 4,592 (3,871 HB1, 397 HB2, 195 HB3, 128 HB4)
   * - setup WNS at SS (ps)
     - +18.3
     - +27.4
   * - hold WNS at FF (ps)
     - +15.2
     - +16.4
   * - design area incl. SRAMs (um2)
     - 11,400
     - 11,259
   * - utilization (flow)
     - 67%
     - 66%

The gain is 12% of the hold cells and under one point of utilization,
which does not bring the partition to its 62%. The change would also touch
the stage scripts that the top shares, and it needs another full sign-off
run, so part-03 stands as the hand-off and the trial is recorded here.
