Partition run 07: scan_en slew repair and the hot-spot ECO, signed off
======================================================================

Run part-06 failed sign-off only on electrical: 21 pins of the scan_en
tree were over the 0.32 ns slew limit (0.375 ns), because both modes hold
scan_en constant and repair passed the net by. Global routing now lifts
the case analysis on scan_en and test_mode for one ``repair_design``,
which found 2 slew violations and put 4 buffers on 2 nets. The partition
was taken again from global routing (the earlier stages were unchanged and
rebuilt identically), and the hot-spot ECO (``make eco-part``) was run on
the new routed database.

=====================================  ============  ============
figure                                 part-06       part-07 with
                                                     the ECO
=====================================  ============  ============
setup WNS at SS (sign-off, ps)         +31.5         +31.9
hold WNS at FF (sign-off, ps)          +15.7         +14.0
scan_en pins over the slew limit       21            0
power at the virus (mW)                40.6          40.6
IR drop at the virus (sign-off)        0.15 / 0.20%  0.20%
cells moved by the ECO                               36
sign-off verdict                       FAIL          PASS
=====================================  ============  ============

The ECO found 9 hot squares in the IR estimate, moved 39 clock buffers
apart (36 counted as moved by the command), added 16 M5 straps with 2,363
shapes and vias, and routed 625 nets again with 0 router and 0 antenna
violations. Its IR estimate reads 0.46% before and after at activity 0.5;
the maps are ``doc/images/vsch_part_ir_before_eco.png`` and
``doc/images/vsch_part_ir_after_eco.png``.

The ECO's own sign-off configuration, with its frozen database and goals,
was run in full (run vsch_part_eco, 3 hours on 3 cores, figures recorded
in ``runs/signoff.csv``)::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS vsch_part_eco: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record

The DRC check ran the deck on 47 of the die's 231 windows, as the command
draws them, and did not judge 37,591 markers in 12 rules that stock
blocks break too. The partition's own configuration without the ECO was
not run in full again; its electrical check passes on the new database
(run lead_part_elec).
