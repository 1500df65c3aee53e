Top run 12: routed top for sign-off
===================================

Run top-11 routed, but the sign-off command could not read its netlist:
the scan_en tree had a net with the name of an instance
(``scan_en_buffer_0_0``). The top's tree stage now renames such nets, as
the partition's does, and this run repeated run top-11 from the tree on 8
threads. Every figure came out as in run top-11, so the rename changed
nothing else.

=====================================  ============  ============  ============
figure                                 after the     after global  routed,
                                       tree, repair  route, repair extracted
=====================================  ============  ============  ============
setup WNS, all scenes (ps)             0.0           -111.6        -16.4
setup TNS (ps)                         0             -20,807       -183
hold WNS (ps)                          -104.9        -5.3          +0.8
router, antenna, unrouted                                          0, 0, 0
design area (um2)                      201,505       202,184       202,326
=====================================  ============  ============  ============

The final report now takes the worst slack over all path groups::

    final: func_ss max slack -16.4 ps
    final: func_ff min slack 0.8 ps
    final: shift_ss max slack 4422.9 ps
    final: shift_ff min slack 0.8 ps
    final: func_ss mean register clock arrival 996.8 ps
    final: func_ff mean register clock arrival 708.6 ps

The routed top holds 14,742 hold cells. Its stages took 14 minutes for the
tree, 9 for global routing, 14 for detailed routing with repair, 4 for
extraction and 9 for the GDS, on 8 threads. The GDS merges the partition's
layout after its hot-spot ECO.

The routed-flow check (``scripts/check_route.py``) passes with the setup
miss listed. The partial sign-off run of this top is recorded in
``runs/signoff.csv`` and summarized below.

Sign-off runs
-------------

The sign-off command took the routed top in parts, each with its own
folder: the layout, timing and constraint checks (run vsch_top_t2), then
structure and crossings again once the configuration listed the lockup
latch, the unread inputs and the bridge's and resets' crossings (runs
vsch_top_t3 to vsch_top_t5)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed      (vsch_top_t3)
    PASS  crossings    8 of 8 items passed      (vsch_top_t5)

Run vsch_top_t2 first failed structure (the lockup latch and 68 unread
inputs, unlisted) and crossings (849 crossings unlisted). The raw resets
reach the register block and the reset tree only through each reset
synchronizer's test bypass, so that entry is of the scheme that the
command takes on its reason alone, and is not verified by it.

The timing checks of run vsch_top_t2 (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions), routing, macros and levels had
not ended when the session stopped, after about 95 minutes on 8 cores, so
they have no result here.

Bench and mutants of the top passed in run bench3_top_1 (26 of 30
mutants). Gate-level simulation, power, IR drop with the virus activity,
DRC and the equivalence check of the top were not run by the command in
this pass.
