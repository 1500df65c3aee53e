Top run 15: port budgets from the mean as a number, and the top's proof
=======================================================================

The layout is that of run top-14, the top after its timing ECO. Only the
constraints and the project's own checks changed, and the top was signed
off again.

Port budgets from the mean arrival
----------------------------------

The top's port budgets counted from one reference register, the register
nearest the mean clock arrival (``-reference_pin``). The timer then takes
that register's whole clock path for the outside edge, with the early
derate for hold and the late one for setup, while the capture side takes
the opposite one. The register that sign-off chose at FF sits behind a
clock gate of the result queue, and its worst hold path shows the cost::

    Startpoint: vl3_rsp_data[119] (input port clocked by core_clk)
    Endpoint: u_part1 (rising edge-triggered flip-flop clocked by core_clk)
    Corner: func_ff
      718.0   u_band.g_stop[4].u_result_queue.u_store.g_entry[7].entry[32]$_DFF_P_/CLK
      764.4   data arrival time
      771.9   data required time
       -7.5   slack (VIOLATED)

The register's 756 ps are read as 718 ps, about 47 ps earlier than the mean
of 765.2 ps, and the partition pin's clock is read 5% late. The sign-off
command's help (*timing*) offers the mean as a number instead, from
``mean_clock_arrival``. The top's constraints now take it wherever one
corner is loaded, as in each of sign-off's sessions: an input adds the mean
to its budget and an output subtracts it, so the outside register's edge
sits at the mean, without a derate, and only the block's own clock paths
are derated. A session with both corners, as in the flow, has no single
mean and still counts from the reference register. Before the clock tree
both forms give the clock edge, so synthesis, placement and every flow
stage read the same constraints as before, and ``make`` rebuilds the same
layout.

``signoff run --only slack`` on the top after its ECO (run s6_slack,
4 cores, 68 minutes):

=====================  ===========================  ==========================
item                   before (run vsch_top_s5)     after (run s6_slack)
=====================  ===========================  ==========================
setup/func/SS          -8.1 ps, 157 ends            +13.2 ps, ingress
                                                    ``req_ready`` of stop 5
hold/func/FF           -7.3 ps, 539 ends            +2.8 ps, ``lk4_res_data[28]``
hold/shift/FF          -7.3 ps, 539 ends            +2.8 ps, the same output
setup/func/FF          ..                           +221.3 ps
hold/func/SS           ..                           +34.2 ps
=====================  ===========================  ==========================

Its only failures were the three pending rows with nothing left under
them, which were removed. The flow's own timing of the same layout still
reads setup -6.7 ps and hold -7.5 ps on OpenRCX's extraction, and now stands
under ``vsch_top_flow_slack``, which the routed-flow check of CI reads for
the top's flow slack.

Flat timing, one mode and corner a session
------------------------------------------

``make flat-timing`` now opens a session for each mode and corner, so that
the flat design's budgets count from that corner's mean as well (2 threads
each, about 5 minutes each):

==========  =============  ============  ========================================
scene       setup (ps)     hold (ps)     worst hold across the partition pins
==========  =============  ============  ========================================
func_ss     +9.9           +34.2         +53.0 (out), +139.4 (vault response in)
func_ff     +227.1         -4.0          +8.7 (out), +46.4 (vault response in)
shift_ss    +4,781.5       +34.2         +53.0 (out), +139.4 (vault response in)
shift_ff    +4,965.5       -4.0          +8.7 (out), +46.4 (vault response in)
==========  =============  ============  ========================================

Every path across the partition boundary passes; the vault response inputs
went from -14.4 ps to +46.4 ps at FF. The two misses are the top's own
outputs ``lk4_res_data[28]`` and ``[26]`` (total -6.9 ps). The flat design's
mean over both levels' registers is 771.9 ps at FF, 6.7 ps later than the
top's own mean, which sign-off takes and where the same output passes by
2.8 ps. The row ``vsch_top_flat_timing`` keeps these figures.

Equivalence of the routed top
-----------------------------

The project's proof of the top's routed netlist had ended with no answer
after 25 minutes. The checker's diagnosis asked for the reset to be named.
With both resets named and held for 24 cycles, ``make equiv-top-eco``
proved the netlist after the timing ECO equal to the top's RTL in about
5 minutes on 4 threads (mode replace, free registers, ``scan_en`` held at 0,
the eight partitions compared at their pins). CI now runs it after the
top's ECO, and the row ``vsch_top_equiv`` was removed.

Whole sign-off run
------------------

Run vsch_top_s6 took the top with these constraints on 4 cores. The same
run on 8 cores was stopped after 34 minutes, when the machine ran out of
memory beside a second sign-off run and the command's own process was
killed. On 4 cores it reported, in 3 hours 22 minutes::

    PASS  lock, size, structure, design, bench (16 of 16), coverage, equiv,
          rtl, gatesim (24 of 24), crossings, placement, electrical (13 of 13),
          parasitics, corners, grid, macros
    PASS  mutants      2 of 2 items passed, 4896 s
    PASS  lvs          7 of 7 items passed, 5464 s
    PASS  slack        36 of 36 items passed, 6143 s
    PASS  drc          3 of 3 items passed, 12135 s

The work was landed while the run was still going. The SDC audit (checks
sdc, constrained and exceptions, and clocks, which waits on it) no longer
stalls: with no reference register behind a gated clock it traced the
top's 5,301 ports at about 30 a minute in shift mode (2,725 after
70 minutes), against about 1.5 a minute in run vsch_top_full, so a mode
takes about 3 hours. Power, IR, routing, levels, goals, faults and record
had not reported. The tool rows of the audit were removed, and the open
whole run stands under ``vsch_top_signoff``.

The mutants check left five survivors. Run record mutants-02 gives two of
them directed cases, merged after this run's bench, and argues the other
three. The top's bench with those cases passed in run s6_bench (design
and bench, 16 of 16).
