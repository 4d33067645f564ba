Run 32: fill data branch buffers in a grid
==========================================

Run 32 is ``make signoff FLOW_CORES=7 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record`` of commit ``e6734f1`` from a clean clone, stopped
in its route stage. It tried one change against run 27: each slice's 256
fill data branch buffers placed in a grid over the width of its channel's
north mouth at half density, from the second row above the macros up,
instead of at one point. In run 27 legalisation had turned that point into
a block of about 4 x 5 um under a supply via stack, and 18 of the route
stage's 20 violations lay at those mouths.

==========================================  ===================  ===================
Figure                                      Run 27               Run 32
==========================================  ===================  ===================
Skew, SS / FF, after the tree               34.5 / 40.0 ps       48.7 / 42.0 ps
Skew, SS / FF, end of the global-route      67.1 / 47.8 ps       53.5 / 44.5 ps
stage
Setup / hold, end of the global-route       -1.8 / +8.1 ps       +2.7 / +4.9 ps
stage
Global route usage, wire length, overflow   32.31%, 759,855 um,  32.32%, 761,061 um,
                                            0                    0
Router violations after pass 1, 11, 16,     29,897, 445, 45, 20  28,491, 489, 249,
18                                                               487
==========================================  ===================  ===================

The placement and the global route came out as run 27's, but the router did
not converge: it stood at 249 violations after its sixteenth pass and rose
to 487 in its eighteenth, against run 27's 45 and 20. The run was stopped
there, so its violation report was never written, and where the extra
violations stood was not seen. The grid was taken back.

The route stage's violations were then traced to the supply via stacks
rather than to the buffers' block: 16 of run 27's 20 name VDD or VSS on
M3, against the pads of the stacks that bring the M5 straps down to the M2
rails (runs/r33_signoff_supply_stacks.rst).
