Run 11: scan chains stitched again by clock leaf
================================================

In run 8, 11,542 of the 13,408 scan links joined flops on different clock
leaves, since the chains are stitched by placement before there is a tree.
Such a link sees the skew between two leaves and the 5% derate on both
uncommon clock paths. After the tree, 5,741 scan inputs got bulk hold
buffers, and on the global routes 7,243 more, about 13,000 in all, most of
them in the north and south bands, which were up to 93% full in 10 um tiles.

Commit ``07c72db`` stitches the chains again in the tree stage, after the
branch balance (flow/scan_restitch.tcl). The flops are grouped by the net on
their clock pin, the leaves are walked in a snake over their centres, and
the flops of each leaf are taken nearest first. The walk is cut into eight
chains of 1,677.

Run 11 is the tree and global-route stages of ``07c72db`` on run 8's scan
database, and the first pass of the detailed router on the result, in a
scratch folder on 8 threads. The router ran without a pass limit and was
stopped after its first pass. A session of its own on run 11's global-route
database then tried the resizer's hold repair without margin.

::

   cts: scan inputs of 12651 flops moved, 1192 unloaded buffers removed, chains of 1677 1677 1677 1677 1677 1677 1677 1677
   scan_hold: pass 0, 722 buffers
   [INFO RSZ-0032] Inserted 1014 hold buffers.
   scan_hold_groute: pass 0, 916 buffers
   hold misses: 0 scan inputs, 136 others
   [INFO RSZ-0032] Inserted 60 hold buffers.
   repair took 14 s
   [INFO DRT-0199]   Number of violations = 29182.

The 1,192 buffers removed were the repair buffers of old scan links.

=====================================================  ==============  ==============
Figure (flow estimate)                                 Run 8           Run 11
=====================================================  ==============  ==============
Scan-link hold buffers after the tree                  5,741           722
Resizer hold buffers after the tree                    1,038           1,014
Design area after the tree, macros included            20,310 um2      19,814 um2
Scan-link hold buffers on the global routes            7,243           916
Design area after global routing, macros included      20,845 um2      19,890 um2
10 um tiles over 80% full after global routing         16              3
Fullest 10 um tile after global routing                93%             84%
Setup at the end of the global-route stage             -44.5 ps        -5.9 ps
Hold at the end of the global-route stage              -32.2 ps        -9.3 ps
Hold TNS at the end of the global-route stage          -2,440 ps       -282 ps
Skew at the end of the global-route stage, SS / FF     89.7 / 79.1 ps  72.8 / 45.1 ps
Global-route overflow                                  0               0
Router violations after the first pass                 30,116          29,182
First router pass, 8 threads                           47 min          50 min
=====================================================  ==============  ==============

The 136 hold misses left after the bulk pass were on the refill data and
line registers of the fill unit behind ``l2_fill_data``, and on the fill
queue. The resizer's repair took the worst hold slack from -9.3 to -1.6 ps
with 60 buffers, so commit ``07c72db`` runs it in the global-route stage.

The restitch cut the hold buffers, the area and the global-route timing
misses, but not the router's violations: its first pass left nearly as many
as in run 8. The violations of run 8 lie mostly in the south band between x =
70 and 100 um (slice 1's south tag array) and in the north band between x =
130 and 160 um (slice 2's north tag array), where run 11 still fills 10 um
tiles to 75 to 84%. Those tiles hold the tag registers, their compare logic
and one clock gate for each set and way with the tree builder's ``BUFx12``
buffers below it (198 in one 30 by 30 um window). Placement fills the bands
to the placer's density of 0.60 and leaves the channels between the macros
at 10 to 50%, and the tree, the hold buffers and repair then add 15 to 25
points in the bands.
