Run 13: placement density of 0.50
=================================

The router's violations lie where the north and south bands are fullest
(run 11). Global placement fills the bands to its target density of 0.60 and
leaves the channels between the macros and the east column nearly empty, and
the tree, the hold buffers and repair then add 15 to 25 points there.

Run 13 is the flow of commit ``8306fb1`` from global placement through global
routing with ``PLACE_DENSITY`` = 0.50 on the command line, from run 12's
power-grid database, in a scratch folder on 2 threads. It was not routed in
detail. Run 12 is the same commit with the committed density of 0.60
(``FLOW_CORES`` = 8 through the tree, 14 for global routing).

=====================================================  ==============  ==============
Figure (flow estimate, 10 um tiles)                    Run 12 (0.60)   Run 13 (0.50)
=====================================================  ==============  ==============
Setup after placement (WNS)                            0.0 ps          0.0 ps
Fullest band tile after placement                      62%             57%
Skew at the end of the tree stage, SS / FF             46.4 / 31.6 ps  72.5 / 39.0 ps
Scan-link hold buffers after the tree                  722             988
Tiles over 70% / 80% after global routing              16 / 3          6 / 1
Fullest tile after global routing                      84%             84%
Skew at the end of the global-route stage, SS / FF     63.1 / 40.7 ps  120.9 / 109.0 ps
Setup at the end of the global-route stage             -0.1 ps         -18.4 ps
Hold at the end of the global-route stage              -1.4 ps         +0.0 ps
Design area after global routing, macros included      19,893 um2      19,982 um2
=====================================================  ==============  ==============

The lower density spread the logic into the east column and the channels
and took most band tiles from 65 to 80% down to 50 to 70%. The tree builder
then reached the spread registers with longer leaves: the skew at the end of
the global-route stage rose from 63 to 121 ps at the slow corner, and setup
from -0.1 to -18.4 ps. The density therefore stays at 0.60 until the tree
can serve a spread placement. Whether the lower density helps the detailed
router was not measured.
