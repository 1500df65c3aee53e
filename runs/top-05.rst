Top run 05: placement with setup repair, revised partition
==========================================================

The top was synthesized again from the committed RTL and placed against
the routed views of the revised partition (20 chains, 204.93 x 109.08 um)
through ``make place-top``. The placement stage now repairs setup after
``repair_design`` at the top, as the level's settings ask
(``place_repair_setup``), because the band's lane and ready paths span a
stop pitch and the placer alone left them about 250 ps short in run
top-02. No clock tree, routing or sign-off run was made.

.. list-table::
   :header-rows: 1

   * - figure
     - top-02
     - top-05
   * - synthesized cells (top only)
     - 91,177
     - 91,493
   * - synthesis estimate of setup WNS (ps)
     -
     - -253.8
   * - die (um)
     - 1,345.2 x 145.8
     - 1,688.3 x 145.8
   * - setup WNS after placement, SS (ps)
     - -249.6
     - +40.8
   * - setup TNS (ps)
     - -169,834
     - 0
   * - hold WNS, ideal clocks (ps)
     - +13.5
     - +19.1
   * - design area (um2), with the partitions
     - 161,499
     - 200,471

The band regions stand 47% full after repair, so the band can take the
tree and hold repair that runs top-03 and top-04 needed. The worst endpoints
are now the reset and bridge bounds of the west end (``core_rst_n`` to
``u_ctrl.u_bridge.state``), which meet.

The die grew by the revised partition's width. At 1,688 um the outline's
aspect is 11.6:1, against the specification's "about 8:1"; the area must be
recovered in the partition's RTL before the outline is frozen.

Not checked: clock tree, hold repair, routing and the sign-off command.
