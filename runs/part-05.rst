Partition run 05: revised vault engine, 20 chains, full sign-off
================================================================

The vault engine was revised for throughput (bank-aware fill from a
16-entry collapsing pending list, admission by free tag with parking of new
lookups, first-node context in per-tag flops), the scan ports were widened
to 20 chains, and the partition was taken by ``make flow-part`` from
synthesis to GDS and views. The full sign-off ran on its DEF and GDS
(``signoff run -j 6 signoff/vsch_part.toml --out build/signoff/vsch_part_full``).

.. list-table::
   :header-rows: 1

   * - figure
     - part-03 (16 chains)
     - part-05 (revised)
   * - bench workload node_rate_pct
     - 82.2 (first RTL)
     - 96.7
   * - synthesized cells
     - 36,288
     - 58,009
   * - flops
     - 9,801
     - 12,697
   * - placed cells
     - 45,167
     - 68,559
   * - die (um)
     - 161.9 x 109.1
     - 204.9 x 109.1
   * - utilization after routing
     - 66.7%
     - 66.4%
   * - setup WNS, func SS (ps)
     - +28.3
     - +20.4
   * - hold WNS, func FF (ps)
     - +12.5
     - +16.3
   * - clock latency at SS, skew (ps)
     - 224.7, 30.6
     - 237.7, 30.7
   * - clock-pin slew at TT (ps, limit 60)
     - 47.9
     - 53.2
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The verdict is SIGNOFF FAIL. Layout, timing, DRC, LVS, equivalence,
structure and crossings pass. The virus run fails (listed open), so
gatesim, power and IR fail with it, and the mutant check cannot draw
because one run fails with no mutant on::

  error run: with no mutant on, run test=virus of tb_vsch does not pass on the RTL

The record check fails because ``runs/signoff.csv`` still holds run
part-03; it is rewritten by a recorded run once the open checks close.

The revised engine costs 21,700 synthesized cells and 2,900 flops against
run part-03, which widens the partition by 43 um and the top by about
340 um. That is the cause of the outline's 11.6:1 aspect (run top-05).

Not run: IR at either level, flat timing across the hierarchy.
