Partition run 06: virus fix, denser M5 grid, full sign-off
==========================================================

The partition was rebuilt by ``make flow-part`` from synthesis with the
RTL of the power virus fix (result-credit loop of 5 + 2d cycles, offers
that are sure of a grant no longer hold back admission), M5 strap pairs
every 2.7 um, and the unrouted-net count after detailed routing. The
whole flow took 10 minutes on 6 threads. The full sign-off ran on its DEF
and GDS (``signoff run -j 4 --record signoff/vsch_part.toml --out
build/signoff/vsch_part_full2``) and took about 2 hours, most of it in the
activity simulation of the virus on the final netlists and in mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - part-05
     - part-06
   * - synthesized cells, flops
     - 58,009, 12,697
     - 58,169, 12,713
   * - die (um)
     - 204.9 x 109.1
     - 205.0 x 109.1
   * - flow setup / hold after routing, SS / FF (ps)
     - +20.4 / +16.3
     - +22.5 / +16.3
   * - bench workload ``node_rate_pct``
     - 96.7
     - 96.0
   * - virus run
     - fails (flit duty 64 to 72%)
     - passes (a flit every cycle, 1.00 results a cycle a port)
   * - coverage, mutants, gatesim
     - could not run
     - pass
   * - power, IR (VDD / VSS at the virus power)
     - could not run
     - pass, 0.15% / 0.20% against the 0.5% share
   * - sign-off setup / hold (ns)
     - +0.0204 / +0.0163
     - +0.0315 / +0.0157
   * - power at the virus, sign-off (mW)
     - could not run
     - 40.6
   * - electrical
     - pass
     - fails: 21 pins over the slew limit

New fault
---------

The electrical check fails on slew at SS in both modes::

  fail slew/func/SS: 21 pins over; worst scan_en_buffer_2_1005/A 0.3748 ns (at most 0.32)

An ``INVx1`` (``rebuffer5749``) that setup repair put into the scan_en
tree drives nine inputs and 25 fF. ``scan_en`` is held constant by case
analysis in both modes, so the flow's timing sees no transition on the
tree and its repairs never judge this net (it reads 25 ps there), while
sign-off judges the slew of every driver. The fix is to repair the scan_en
tree's slew with its case analysis lifted, in the stage after the last
repair, and it was not made in this session. The miss is listed.

Not checked
-----------

With the pending rows of checks that now pass removed, the only failing
check is electrical, which is listed. The run's figures are recorded in
``runs/signoff.csv``. Two mutants survive of 30 (26 caught, the bars are
met): an inverted credit comparison in the result merge when two credits
return, and a stuck node of a tag find-first.

The partition's hot-spot ECO (``make eco-part``) ran on this database
(16 M5 straps, 39 clock buffers moved, 0 router violations, flow setup
+22.4 ps) but has no sign-off run of its own. The IR figures above are the
sign-off command's, with ideal supplies on the 20 M6 pin shapes of each
rail. The top has not taken this partition through routing.
