Top run 14: flow faults found, the clock trunk's width, and sign-off of the top after its ECO
=============================================================================================

Three faults of the flow's own scripts came to light, and the top was
signed off again after its timing ECO, rebuilt from the committed scripts
(run vsch_top_s5).

Shift scenes without parasitics
-------------------------------

The flow reads a given SPEF before the constraints, so that the port
budgets' reference register is chosen on routed wires, and makes the shift
scenes with the constraints. ``read_spef`` annotates only the scenes that
exist, so the shift scenes timed every wire as unloaded. A probe on the
routed partition showed it directly (the same path in ``shift_ss`` arrived
at 943.3 ps, in ``func_ss`` at 1,100.4 ps; with the SPEF read again, both
at 1,100.4 ps). The flow now reads the parasitics once more after the
constraints. On the top's ECO the shift scenes then time as sign-off does:

=======================================  ===============  ===============
figure (ECO round 2, OpenRCX)            before the fix   after it
=======================================  ===============  ===============
shift_ss hold, worst (ps)                -61.4            +15.8
shift_ff hold, worst (ps)                -46.8            -8.1 (the func
                                                          FF link inputs)
=======================================  ===============  ===============

CI's routed-flow check of the ECO'd top now judges both modes.

ECO swaps against slew and capacitance limits
---------------------------------------------

The ECO of run top-13 broke the slew limit on 57 pins and the capacitance
limit on one, where a buffer on a long net became a delay cell. The ECO now
keeps a combination of swaps only if the design's count of slew and
capacitance violations does not rise::

    eco: start, 0 pins over their slew limit, 0 over their capacitance limit
    eco: swaps before hold repair, 1306 of 2906 ends settled, 35243 trials in 371 s,
         1962 cells refitted, 31 refused for a slew or capacitance limit
    eco: after the swaps, 0 pins over their slew limit, 0 over their capacitance limit

Its slack stays where it was: -6.7 ps setup at SS and -7.5 ps hold at FF
after both rounds, on OpenRCX's extraction.

The clock trunk's width
-----------------------

The trunk and the halving tree were meant to be routed at five times the
minimum width of M6 and M7. ``create_ndr`` read the values written as
``M6:0.16`` as malformed, warned (ODB-1009, ODB-1003), and kept each
layer's minimum, so runs top-01 to top-13 were routed at 0.032 um. With
the values written as the command takes them, the top was built again from
the tree (run top-14, 8 threads):

=========================================  =============  =============
figure                                     top-13         top-14
=========================================  =============  =============
trunk width on M6 and M7 (um)              0.032          0.16
trunk stage, buffer and wire, SS (ps)      62 to 68       50 to 70
``clock_trunk_2_net``, OpenRCX R (ohm)     1,858          2,072
mean register clock arrival, SS (ps)       996.8          944.2
  (router's extraction)
setup at SS after routing, OpenRCX (ps)    -18.6 (343)    -79.4 (2,856)
hold at FF after routing, OpenRCX (ps)     -7.5 (1,232)   -9.7 (6)
=========================================  =============  =============

The router narrowed part of each stage to the minimum where the route
dropped to lower layers, and OpenRCX gave the wide segments no lower
resistance, so a stage took as long as before. The setup misses of top-14
are on ``vl5_rsp_data`` and ``vl7_rsp_data`` into ``u_part2`` and
``u_part3`` and on the result-queue counters behind ``lk<p>_res_ready``,
each behind four or five hold buffers that the tree and global-route
stages inserted. Its ECO (``vsch_top_eco5``) took setup to -74.1 ps (228 ends) and
left hold at -9.7 ps (2 ends); the mean register clock arrival on
OpenRCX's extraction was 1,051.2 ps at SS and 760.4 ps at FF, against
1,057.1 and 765.2 ps with the trunk at the minimum width. The trunk therefore stays at the minimum width, now
written out, and the tree stage stops if the rule does not hold the widths
and spacings given (seen to fail on the old form). The trunk takes about
800 ps at SS from the west entry to a leaf, which no width changes; the
port budgets' derates on it are what narrows the link inputs' window
(*Design review*, S-2).

Flat timing
-----------

``make flat-timing`` on the top after this ECO and the partition after its
hot-spot ECO, both on OpenRCX's extraction (2 threads, 6 minutes):

==========  ========  =========  ==========================================
scene       check     worst ps   where
==========  ========  =========  ==========================================
func_ss     setup     -6.5       17 link outputs out of the partitions
func_ss     hold      +7.4
func_ff     setup     +194.5
func_ff     hold      -14.4      1,785 vault response inputs
shift_ss    setup     +4,759.1
shift_ss    hold      +22.3
shift_ff    hold      -16.3      76 vault response inputs, 21 link outputs
==========  ========  =========  ==========================================

Sign-off of the top after its ECO
---------------------------------

Run vsch_top_s5 (8 cores) took every check but the SDC audit and the
mutants on the top after its ECO. It was stopped after 2 hours 50 minutes,
when the clocks check waited on the audit, which the command runs for it
too (the audit script also collects the port registers). Routing and
levels then ran in run vsch_top_s5b, and the IR check in run
vsch_top_ir::

    PASS  size, structure, design, bench, equiv, coverage, placement,
          gatesim (24 of 24), crossings, rtl, grid, macros
    PASS  lvs          7 of 7 items passed, 5692 s
    PASS  drc          3 of 3 items passed, 7034 s
    PASS  power        4 of 4 items passed, 9189 s
    FAIL  electrical   13 of 15 items passed
          fail pending/slew/*: nothing fails under the pending row ...: remove the row
          fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.008063 ns, lk1_res_ready to
               u_band.g_stop[1].u_result_buffer.u_queue.count[3]/D; 157 of 74744 endpoints miss
          fail hold/func/FF: -0.007251 ns, vl3_rsp_data[119] to u_part1/vl1_rsp_data[119];
               539 of 74873 endpoints miss
          fail hold/shift/FF: -0.007251 ns, the same
    PASS  corners      11 of 11 items passed

Run vsch_top_ir (2 cores, 61 minutes)::

    PASS  ir           2 of 2 items passed, 3660 s
          note: static, with ideal supplies: VDD at the 408 points of power.sources;
                VSS at the 408 points of power.sources
    VDD  total power 0.370 W, worst drop 12.4 mV, 1.78 %
    VSS  worst drop 11.6 mV, 1.66 %

Run vsch_top_s5b (6 cores, 48 minutes)::

    PASS  routing      6 of 6 items passed, 2866 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    figures: wire_length_um=2.5071e+06

The ECO's guard worked: no slew or capacitance limit is broken (worst slew
slack +51 ps at SS), and the two pending rows were removed. Against the
first ECO, setup is 2.7 ps worse (157 ends against 61) and hold 1.2 ps
better (539 ends against 682). Of the setup misses 151 are vault response
inputs and 6 result-queue counters; of the hold misses 532 are vault
response inputs and 7 such counters.

The bench gained the directed cases of run record mutants-01 after this
run's bench and gatesim checks. Run vsch_top_tb took the top's bench,
coverage and gatesim again with them: all pass (gatesim 24 of 24).


The command's SDC audit (checks sdc, constrained and exceptions) was left
out. In run vsch_top_full it had not ended after more than three hours on
the routed top: after replaying the exceptions it traced 226 of the top's
5,301 ports in about 2.5 hours, where its first pass took under half a
second a port. The same checks pass on the placed top with the same
constraints and views (run lead_top_early3, 41 minutes). They are listed as
tool rows. The mutants check of the top was not run again; it passed in run
vsch_top_full, before the assertion change.

The partition's whole sign-off run on the current RTL (run vsch_part_eco)
passed all 29 checks, which the top's levels check reads.
