Top run 02: band regions
========================

Run top-01 left the placer free to spread each stop's logic along the whole
band, and 16,520 cells landed in the south strip. This run fences every top
cell to the unit that it serves, and places the top again through
``make place-top`` at the slow corner with ideal clocks.

Floorplan
---------

Registers and clock gates carry their RTL names (``u_band.g_stop[q].*``,
``u_ctrl.u_bus.g_stop[q].*``, the credit stages ``g_port[p].g_stop[q]``,
the reset tree stage ``tree_q[q]``). The synthesized logic between them has
made-up names, so the floorplan walks back from each register, partition
pin and port to the logic that feeds it and gives that logic the unit of
the nearest one. Each unit then gets a fenced region:

=========  ==========================================================
region     box
=========  ==========================================================
stop q     the band above partition q, out to the middle of each
           channel
control    the west part of column 0, in the share of the column's
           cell area that the register block, bridge, slave and reset
           control hold (about 29 um of 167 um)
link       the south strip, for the link and scan port buffers
=========  ==========================================================

The channels hold no rows, since rows under 14 um are dropped, so they stay
free of cells. Each link pin is put straight below the partition pin that
it feeds, and every port gets a buffer. The band fences are released after
placement so that the tree and repair legalize their cells beside the old
ones; the strip's fence is kept until the tree stage.

Area per region, from the synthesized netlist of this run (91,177 cells,
35,226 flops), as cell area over the area of the region's rows:

=========  ==============  =====================  ==================
region     rows (um2)      synthesis, plain flops  placed, scan flops
=========  ==============  =====================  ==================
control    752             48.7%                   57.2%
stop 0     3,760           48.8%                   57.6%
stop 1     4,536           44.2%                   54.3%
stops 2-6  4,536           44.3 to 45.4%           54.7 to 55.6%
stop 7     4,513           39.8%                   46.8%
link       7,248           3.1%                    5.2%
=========  ==============  =====================  ==================

Every stop fits the band above its partition with room to spare, so the
band height need not grow. The floorplan stops when a region's rows are
more than 65% full at synthesis.

Results
-------

===================================  ==========  ============  ============
figure                               top-01      top-02 first  top-02 final
===================================  ==========  ============  ============
setup WNS after placement (ps)       -748.8      -247.4        -249.6
setup TNS after placement (ps)       -389,325    -280,621      -169,834
hold WNS, ideal clocks (ps)          -5.5        -7.3          13.5
cells in the south strip             16,520      1,457         4,853
setup WNS after a trial setup        not run     +28.7         not run
repair (ps)
===================================  ==========  ============  ============

The first column of top-02 is the netlist of top-01 with the regions alone.
The trial repair (``repair_timing -setup`` on the placed layout, outside the
flow) was run on the second layout of the old netlist, after the link pins
had been aligned and the ports buffered; it closed every path. The final
column is the new netlist (descriptor load bus, 56 top chains), with the
scan ports timed in shift mode alone (see below).

After regions and before repair, every failing path lay inside one stop,
under 110 um long, with 12 to 22 logic levels::

  u_band.g_stop[1].u_local_buffer.out_data -> u_steer.prq_data           -247.4 ps, 14 levels
  u_band.g_stop[6].u_result_buffer.release_vault -> u_ingress.over_limit  -188.4 ps, 19 levels
  u_band.g_stop[5].g_return_west.u_buffer.out_valid -> u_result_buffer.u_queue.g_entry[*].entry
                                                                        -152.5 ps, 13 levels

Setup repair at placement closes them all, so none needs the RTL. The last
paths before the ports were buffered ran from the partitions' link outputs
to the top's link ports (-89.9 ps), over a wire of up to 200 um, because
the link pins were not below the partition pins. Aligning the pins cured
them.

With the new netlist, the partitions' timing views from the routed
partition time their scan pins, and the far chains run 1.3 mm along the
strip to the west edge (-1,241.8 ps in functional mode). The constraints
now time the scan ports in shift mode alone, with the reason written beside
the exception.

Not checked
-----------

No sign-off command was run on this layout. The repair trial is an
estimate on placement parasitics with ideal clocks.
