Top run 17: the top over the replay fix's partition
===================================================

The top was built again over the partition of run part-08 (the replay
fix, design review R3-1), on 8 threads to the routed layout and 4 for the
timing ECO, the counts of runs top-12 and top-13. The partition is 0.9 um
narrower, and the die is 1,693.2 x 152.3 um (1,701.1 x 152.3 before).

Hold repair at the tree
-----------------------

With the stock flow the top routed clean but missed hold badly in the
flow's own two-corner report (-122.6 ps at SS, -95.0 ps at FF, 135 ns in
all), on the ingress registers of the lookup request data::

    Startpoint: lk6_req_data[69] (input port clocked by core_clk)
    Endpoint: u_band.g_stop[6].u_ingress.request_key[21]$_DFF_P_
       945.51  clock network delay (propagated)          reference register
      1090.08  clock network delay (propagated)          capture, behind u_request_gate
      -122.60  slack (VIOLATED)

These registers sit behind their request gates, about 100 ps after the
mean arrival, and their setup slack is +301.5 ps. The hold repair after
the tree and after global route inserted buffers and then took them back
(its log: setup repair did not win the slack back, and the rows around
the ingress are packed). Before this partition the same repair had
gone through at global route, where setup was already 111 ps short.

Two changes to the top's tree stage (``flow/cts_vsch_top.tcl``) were
tried, each judged at global route:

=================================  ============  ============  ============
figure (two-corner report, ps)     stock         leave to      leave, ready
                                                 cost setup    cones held
=================================  ============  ============  ============
after the tree: setup / hold       0.0 / -123.5  -296.2 / +4.7 -60.2 / -93.1
after global route: setup / hold   -3.4 / -124.7 -210.1 / -5.9 -40.8 / -21.4
routed: setup / hold               +1.3 / -122.6 (stopped)     -17.3 / -18.3
=================================  ============  ============  ============

Leave to cost setup (``-allow_setup_violations``) mended hold but padded
the result ready inputs' long paths into the result queue counters (the
open row ``vsch_top_res_ready``), and setup fell to -296 ps. Holding the
489 nets behind ``lk*_res_ready`` untouched during that repair keeps those
paths out of it; the repairs at global and detailed route then mend most
of the rest. The last column is kept.

Routed and after the timing ECO
-------------------------------

=====================================  ============  ============
figure (ps)                            routed        after the ECO
=====================================  ============  ============
func_ss setup, one scene a session     +1.2          +3.5
func_ff hold, one scene a session      +4.6          +9.1
shift_ss setup / shift_ff hold         +4209.7 / +4.6  +4301.6 / +9.1
two-corner report, setup / hold        -17.3 / -18.3 -31.7 / -13.5
router, antenna, unrouted              0, 0, 0       0, 0, 0
design area (um2)                      202,020       202,168
=====================================  ============  ============

The ECO's two rounds added or resized 1,774 and 92 cells and routed
10,178 and 738 nets again. It works in the two-corner session, which
counts the port budgets from a reference register, and started there at
setup -37.3 ps (2,117 ends) and hold -24.8 ps (813 ends).

``signoff run signoff/vsch_top.toml --only slack -j 4`` on the top after
its ECO (run r3_top_slack, 72 minutes)::

    PASS  slack        36 of 36 items passed, 4312 s
    figures: period_ns=0.952 setup_slack_ns=0.003477 hold_slack_ns=0.009115

Sign-off reads the same setup and hold as the flow's one-scene reports
(+3.5 ps, +9.1 ps). The top over this partition has no whole sign-off run
yet; such a run takes about 9 hours here (run record top-16).
