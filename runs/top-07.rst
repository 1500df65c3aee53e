Top run 07: entry buffer and wide trunk
=======================================

Run top-06 was repeated with a buffer right inside the ``core_clk`` pin,
the tree builder's nets without a non-default rule, the global route's
clock layers at M6 and M7, and the kit's hold cells (``HB*xp67``) free for
repair. The run was stopped after global routing, and three short trials
on its tree database decided the next run.

Results
-------

=====================================  ==============  ==============
figure                                 after the tree  after global
                                       and repair      route and repair
=====================================  ==============  ==============
setup WNS, all scenes (ps)             +1.5            -392.9
setup TNS (ps)                         0               -693,178
hold WNS (ps)                          +2.4            -137.2
hold buffers                           13,097          35,434
global route overflow (gcell edges)                    2,638 first
                                                       (M2 921, M4 1,120,
                                                       M6 586), 2,590
                                                       after repair
design area (um2)                      202,089         203,436
=====================================  ==============  ==============

After the tree every end met. Of the 13,097 hold cells, 2,851 stand on
lookup inputs, 2,417 on link inputs at the partition pins and about 7,500
on the scan inputs of band registers, whose chain neighbours hang on
different gated trees. Repair also took the hold cells as plain buffers,
for example ``input11`` on ``ahb_haddr[8]`` became an ``HB1xp67``.

The global route still took the trunk on M2 to M5, and its estimate put
each 281 um segment at 160 to 330 ps::

  clock_entry_1/Y (BUFx24_ASAP7_75t_SL)     35.1 ps
  clock_trunk_1/Y (BUFx24_ASAP7_75t_SL)    181.2 ps  (85.7 fF)
  clock_trunk_2/Y (BUFx24_ASAP7_75t_SL)    315.3 ps  (83.4 fF)

Trials
------

On the tree database, with a global route of five rounds each:

- With the 0.16 um rule and a per-net range of M6 to M7, the trunk was
  still routed on M2 to M5. Without the rule the same range held, and the
  trunk ran on M6 and M7.
- With the rule widened to every layer, the estimate put a 281 um segment
  at 450 to 546 ps (142 to 208 fF): the flow's estimate counts a wide
  wire's capacitance but not its lower resistance, so every repair step
  would see a trunk three times slower than drawn.

Congestion
----------

781 of the 1,014 crowded gcells again lie above partition 1. At
x = 340 um, 149 of the nets that cross the band are lookup inputs of
port 1 (none at the same place in stop 3): place_pins had put port 1's
pins at the east end of its span (mean x 382 um), and the ingress
registers lay 89 um to the west (mean 293 um).

Next
----

Run the trunk at default width on M6 and M7, with a ``BUFx24`` every
150 um (0.41 ps/um at SS, timed alone), and give its nets their layers at
every stage, because the database keeps no layer range. Take the kit's
hold cells out again. Spread each port's lookup pins evenly over the
middle half of its partition's width.

Not checked
-----------

No detailed route, fill, GDS or sign-off run was made on this layout. The
wide rule's timing in extraction was not measured.
