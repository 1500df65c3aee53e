Top run 10: taller band, first detailed route that converges
=============================================================

Run top-09 overflowed on the horizontal layers across the whole height of
the band. This run made the band 128 rows (34.6 um) in place of 104
(28.1 um), which raises the die from 145.8 to 152.3 um (1,689.1 x 152.3 um,
aspect 11.1 : 1). Everything else was as in run top-09, from the floorplan
on.

Results
-------

=====================================  ============  ============  ============
figure                                 placement     after the     after global
                                                     tree, repair  route, repair
=====================================  ============  ============  ============
setup WNS, all scenes (ps)             +24.9 (SS)    -24.8         -70.6
setup TNS (ps)                         0             -3,350        -18,710
hold WNS (ps)                          +18.7 (ideal) 0.0           +1.6
hold cells                                           8,095         18,257
global route overflow (gcell edges)                                2,091 after
                                                                   the first
                                                                   pass, 33 at
                                                                   the end
design area (um2)                      200,534       201,858       202,677
=====================================  ============  ============  ============

The stop regions fell from about 47% to 38% full after placement, and the
credit-return miss of run top-09's placement went with the room. Hold was
met after the tree (2,936 ends repaired, none left), so the lookup inputs no
longer carry a miss into global routing. The overflow left at the end of
global routing stood at the west end of the strip, near (1.1, 6.8) um, up
to 135%.

The setup misses after global routing are the result queue counters of
the stops, for example ``lk0_res_ready`` into
``g_stop[0].u_result_buffer.u_queue.count[2]`` (-77.6 ps at SS). The port
feeds an OR, an AND and a chain of full adders before the counter, so this
port path is not registered at the first flop inside the pin, as the plan
asks, and its hold cells for the FF corner take its setup slack at SS.
That is an RTL matter, and the RTL is frozen; it is listed.

Detailed routing
----------------

The router went from 33,780 violations after its first pass to 29 after
eight iterations (about 15 minutes), then held at 24 to 26 for another
40 minutes and 60 iterations. Every one left was a short between scan
nets at the west edge, for example::

    violation type: Same Net
        srcs: net:scan_in[109] net:scan_out[190]
        bbox = (0.3600, 7.1590) - (0.3780, 7.3730) on Layer M3

The pin placer put about 320 of the scan ports on the west edge between
y = 0 and 20 um, but the strip ends at 7.6 um, so about 180 of them stand
beside partition 0, and their wires must drop to the strip through the
2.16 um between the die edge and the partition. The run was stopped, and
the next run keeps 8.1 um free at each end of the partition row.

What failed or went unchecked
-----------------------------

No routed database was saved, so no extraction, GDS or sign-off run was
made on this run.
