Top run 16: the flow's final timing one scene a session, and the whole sign-off run
====================================================================================

The layout is that of runs top-14 and top-15, the top after its timing
ECO. The flow's final report changed, and the top's whole sign-off run was
made again.

The flow's final timing, one mode and corner a session
------------------------------------------------------

The flow's stages load both corners and both modes in one session. Such
a session has no single mean clock arrival, so the top's constraints
count the port budgets from the register nearest the mean, and take that
register's derated clock path (run record top-15). The flow's own slack of
the top after its ECO was -6.7 ps setup and -7.5 ps hold, while sign-off
passed the same layout.

A stage may now name one scene (``FLOW_SCENE``, such as ``func_ff``): it
then reads only that corner's libraries, the parasitics, and only that
mode's constraints, so that the port budgets count from that corner's mean
as a number, as in sign-off's sessions. The Makefile times the four scenes
after the top's final report and after its timing ECO (``9_scene_*.log``,
``11_scene_*.log``), and the routed-flow check (``scripts/check_route.py``)
judges those logs. The ECO'd top is judged with no pending row; the
spoiled-log case must now fail its hold as well. The repair stages keep
both corners in one session.

Figures (worst slack over every path group, ps):

=============  ======================  ======================  =============
scene          before ECO, router's    after ECO, OpenRCX      sign-off
               extraction (9_scene)    (11_scene)              (s6_slack)
=============  ======================  ======================  =============
func_ss max    +6.0                    +9.9                    +13.2
func_ss min    +27.9                   +34.2
func_ff max    +220.1                  +221.2
func_ff min    -0.5                    +2.7                    +2.8
shift_ss max   +4530.9                 +4746.5
shift_ss min   +27.9                   +34.2
shift_ff max   +4953.9                 +4965.5
shift_ff min   -0.5                    +2.7
=============  ======================  ======================  =============

The means match sign-off's: 1057.1 ps at SS and 765.2 ps at FF after the
ECO. Setup at SS reads 3.3 ps less than sign-off's. The top before its ECO
misses hold by 0.5 ps at FF in both modes (the two-corner session had read
+0.8 ps there and -16.4 ps of setup at SS); it stays under the pending row
``vsch_top_flow_slack``, which now says so. Each scene session takes
about half a minute on the top.

A slip while making these logs: with the changed ``read_scenes.tcl`` the
stage digests of the top's tree, global route and detailed route changed,
and ``make`` rebuilt the tree and global route of the local build in spite
of ``-o`` for the routed database, and had started detailed routing when
it was stopped. The routed database, its extraction and every file of the
ECO were not touched; the two rebuilt databases were removed from the
local build, which ``make`` now rebuilds from the tree. CI starts empty.

The whole sign-off run of the top, vsch_top_s7
----------------------------------------------

``signoff run signoff/vsch_top.toml -j 4 --record`` on the top after its
timing ECO, alone on the machine (run vsch_top_s7). Its log, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  placement    4 of 4 items passed, 394 s
    PASS  bench        16 of 16 items passed, 488 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  crossings    8 of 8 items passed, 584 s
    PASS  coverage     3 of 3 items passed, 746 s
    PASS  rtl          7 of 7 items passed, 2069 s
    PASS  gatesim      24 of 24 items passed, 2300 s
    PASS  lvs          7 of 7 items passed, 3843 s
    PASS  grid         7 of 7 items passed, 4510 s
    PASS  mutants      2 of 2 items passed, 4676 s
    PASS  macros       7 of 7 items passed, 6651 s
    PASS  power        4 of 4 items passed, 7323 s
    PASS  ir           2 of 2 items passed, 9589 s
    PASS  electrical   13 of 13 items passed, 10505 s
    PASS  parasitics   3 of 3 items passed, 10518 s
    PASS  slack        36 of 36 items passed, 10532 s
    PASS  corners      11 of 11 items passed, 10532 s
    PASS  drc          3 of 3 items passed, 13120 s

(frozen, rebuilt and antenna: N/A.) The command's SDC audit began only
when the slack sessions had ended (2 hours 58 minutes in). It traced the
func mode's ports at 24 to 33 a minute and had reached 1,075 of the top's
5,301 ports 45 minutes later. The shift mode's audit and the routing
check's last tile stood queued behind it, with every other job done and
slots free: the command runs these heavy sessions one at a time. At that
pace the whole run would end about 9 hours after its start, later than a
working session on this machine allows, so the run was stopped 3 hours 43
minutes in to give the machine to other work. Run vsch_top_s6 had ended
the same way. sdc, constrained, exceptions, clocks, routing, levels,
goals, faults and record have no verdict on the routed top. The pending
row ``vsch_top_signoff`` now gives this as a limit of the command (a
'tool:' row); what stands in is named there and in the README. A run on
8 jobs beside a second sign-off run had lost its driver to the memory
limit (run record top-15); 8 jobs alone were not tried. More jobs could
start the audit earlier, but would not change its pace or its one mode
after the other.
