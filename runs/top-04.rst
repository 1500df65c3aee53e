Top run 04: gated trees built first
===================================

Run top-03 built every clock tree of the top in one call of the tree
builder. The registers on a leaf's own tree then came up to 260 ps ahead of
those behind clock gates in the same column. The worst path of top-03
shows it::

  u_band.g_stop[3].u_ingress.request_key[94] (behind u_request_gate, clock 1,269 ps)
    -> CRC, vault and allowance logic, 20 levels
    -> u_band.g_stop[3].u_ingress.req_ready (on the leaf's tree, clock 1,006 ps)   -278.2 ps

This run builds the 462 trees behind the clock gates first, and then the
leaves' trees and the fabric clock, so that each leaf is balanced against
the gated trees as they stand. Everything else is as in top-03.

Results
-------

Register clock arrival at SS (late), by column, after the tree and repair:

===================================  ==============  ==============
figure                               top-03          top-04
===================================  ==============  ==============
column spread, lowest to highest     141 to 204 ps   28 to 37 ps
column spread, 10th to 90th          38 to 64 ps     8 to 22 ps
percentile
column median                        1,258 to 1,296  1,107 to 1,148
                                     ps              ps
===================================  ==============  ==============

After the tree and repair in both modes at both corners:

===================================  ==============  ==============
figure                               top-03          top-04
===================================  ==============  ==============
functional setup WNS, SS (ps)        -277.4          met
setup TNS, all scenes (ps)           -6,837          -1,164.5 (one
                                                     endpoint,
                                                     ``scan_out[8]``)
hold WNS (ps)                        -65.4           -139.2
hold TNS (ps)                        -53,046         -138,369
design area (um2)                    164,657         163,396
===================================  ==============  ==============

Every functional path of the top now meets setup. The hold misses are at
the lookup and link inputs, for example::

  lk0_req_data -> u_band.g_stop[0].u_ingress.request_key[121]   hold -139.2 ps (SS), -86.1 ps (FF)

A port's delay counts from the mean clock arrival, so its path gets no
credit for a common clock path, and the early and late derates of 5% act on
the whole tree of about 1.1 ns at SS. Hold repair gave back part of its
buffers where they broke setup, so these ends stay open.

Global route
------------

=====================================  ==============  ==============
figure                                 top-03          top-04
=====================================  ==============  ==============
overflow, gcell edges                  2,644           1,188 (M2 418,
                                                       M4 656, M6 114)
functional setup WNS, SS (ps)          -457.2          -191.8
setup TNS, all scenes (ps)             -533,387        -47,955
hold WNS (ps)                          -63.4           -115.9
hold TNS (ps)                          -1,354          -59,562
design area (um2)                      166,488         165,040
=====================================  ==============  ==============

The worst setup ends after global routing lie inside the band
(``u_result_buffer.release_valid``, a steering lane's head gate enable,
lane data), lengthened by detours around the crowded gcells. The busiest
gcells sit at the foot of the band above the partitions' north pins (up to
144% near x = 260 um), where each partition's 318 band pins come up on M5
and turn onto the band's horizontal layers, which are M2, M4 and M6 alone.

Not checked
-----------

No detailed route, fill, GDS or sign-off run was made on this layout,
because global routing still overflows and hold is open at the ports.
