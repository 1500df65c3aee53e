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
