Partition run 01: first placement at full size
==============================================

The partition RTL as it stood on the first day was synthesized and placed
through ``make place-part`` (synthesis, floorplan, scan swap, power grid,
timing-driven global placement and legalization) at the slow corner (SS,
0.63 V, 100 C) with ideal clocks. No clock tree, routing or sign-off run
was made, so the slacks are estimates from placement parasitics, and the
SRAM figures rest on their typical-only views.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run
   * - synthesized cells
     - 34,000
     - 36,843
   * - flops (all swapped to ``SDFHx1``/``SDFHx2``)
     - 8,000
     - 10,055
   * - cell area with scan (um2)
     - 5,256
     - 6,484
   * - core (um)
     - 143 x 107
     - 161.4 x 106.9
   * - die (um)
     - 145 x 109
     - 163.6 x 109.1
   * - utilization after placement
     - 62%
     - 63.4%
   * - setup WNS after placement (ps)
     -
     - +10.8
   * - setup TNS (ps)
     -
     - 0
   * - hold WNS, ideal clocks (ps)
     -
     - -5.5
   * - SLVT share of cells
     - 28% at most
     - 5.4%

Synthesis estimated a WNS of -44.7 ps (TNS -11,911 ps); timing-driven
placement and its sizing closed that to +10.8 ps. The worst path runs in
the scheduler loop, from a bank timer through the ready vector and the
credit check into the credit counter::

  u_vault_e.u_sched.timer_q[8][1] -> u_vault_e.u_sched.credit_q[7]   slack 10.84 ps

The next endpoints are the other credit counter bits, the pending FIFO
counts and the node stage registers, all between 45 and 65 ps.

Findings
--------

The core was sized from the scan netlist at 62% and came out 161.4 um
wide, 18 um wider than the plan, because the RTL has 26% more flops than
the hand sums. At that width the top's length grows from 1,209 um to
about 1,350 um. Placement sizing and tie buffers raised utilization to
63.4%.

With 10,055 flops the partition's 12 scan chains hold 838 flops each,
above the 700 limit, and the floorplan check fails on chain length. The
partition needs at least 15 chains (671 flops each).

The sign-off command's early run on the placed DEF
(``signoff run signoff/vsch_part.toml --early build/flow/vsch_part/5_place.def``)
gave SIGNOFF PARTIAL with lock, placement (taps), sdc (20 of 20),
constrained (19 of 19) and exceptions (3 of 3) passing, over 41,598 timed
endpoints in both modes.

Not checked
-----------

Clock tree, hold repair, routing, parasitic extraction and the full
sign-off run were not made on this layout. The scan chains are not stitched
yet: each scan flop's SI takes its own QN.
