Partition run 02: first routed partition and a sign-off trial
============================================================

The partition was taken from its placed database through the clock tree,
global route, detailed route, extraction and GDS for the first time. The
stages were first run by hand on the placement of the 12-chain RTL, whose
chains could not be stitched (12 ports for 9,801 flops, 15 needed), and
then through ``make flow-part`` once the RTL had 16 chains. A sign-off
trial ran on the unstitched layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - unstitched, by hand
     - stitched, make
   * - setup WNS at SS, flow extraction (ps)
     - +40.0
     - +15.9
   * - hold WNS at FF, flow extraction (ps)
     - +10.4
     - +12.1
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - design area incl. SRAMs (um2), utilization
     - 11,157, 65%
     - 11,319, 66%
   * - setup and hold slack at sign-off (ps)
     - +51.1, +4.0
     - not run

The stitched run had port buffers (see below), which cost about 25 ps of
setup on the port paths. Global routing at no layer adjustment first
overflowed by 2,861 tracks on 1,495 gcell edges and ended with none::

  Overflow of the first routes: 2861 tracks on 1495 gcell edges, 1495 edges short of tracks.
  Overflow: 10 tracks on 10 gcell edges, 10 edges short of tracks.

The congestion picture (``doc/images/vsch_part_congestion.png``) is drawn
from the stitched run's clock-tree database, routed globally again by
OpenROAD with the same layers, because the router's own gcell usage can't
be read into the picture tool (its route segments fail OpenROAD's pin
check, GRT-0263). It shows the busiest gcells in a band under the context
SRAMs, where the centre's wires to the north pins pass between the
macros, and along the inner edges of the key SRAMs, where their pins are.
No layer averages over 26% of its capacity, detailed routing reached no
violation by its seventh pass, and so no layer adjustment was set.

Findings and fixes
------------------

SRAM clocks. With the SRAM clock pins hung straight on the nearest leaf
net, whose driver stood 27 to 54 um away, the macros were clocked at
328 ps against 117 to 250 ps for the registers at SS. Each SRAM now has a
buffer of its own beside its pin, fed from the net that feeds the nearest
leaf buffer, and sits inside the registers' spread.

Sign-off trial (``build/signoff/vsch_part_trial1``, unstitched layout)::

  FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: part_id[0], ...
  FAIL  drc          fail rule/M4.W.2: 2 of 'Max. vertical width of M4 : 480nm' at (22.98, 54.54) ...
  FAIL  equiv        fail registers: 9801 of 9801 registers' next states differ from the synthesised netlist
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed

- Port buffers: the clock-tree stage now puts a buffer on every port
  (678 in all) before the tree is built.
- M4 width: the grid connected its M3 straps to the M5 straps, and where
  two of the same direction overlapped, the via stack drew an M4 shape the
  whole height of the core. The rails are now fed from M5 by M2 to M5
  stacks, as the kit's stock grid does. The SRAM grid loses the vias of
  its outermost M5 strap on each macro (PDN-0195, 330 vias), and every
  SRAM supply pin is still reached by the other six straps.
- Equivalence: the scan flops and chains were not declared, so the
  configuration now lists them under ``[[inserted]]`` with ``scan_en``
  held at 0.
- Hold: sign-off read 4.0 ps where the flow's extraction read 10.4 ps, so
  the hold margin was raised from 10 to 15 ps (see *Rize-VSCH
  specification*, Hold margin).

The other failures of the trial (bench, coverage, mutants, gate
simulation, power and IR) come from the workload run of the testbench,
which failed on the RTL of that time, and the RTL check found 316
registers of the RTL with no partner in the netlist. Neither was judged
here, and both are carried to the full run.

Not checked
-----------

The stitched run of this record had no sign-off run. The congestion
picture rests on OpenROAD's global route, not the router's.
