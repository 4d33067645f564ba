Runs 14 and 15: the router's first pass on two variants
=======================================================

Run 12's router left 5,135 violations after three passes, and its first
pass 28,905. Two variants of run 12's flow were taken through the router's
first pass alone (``detailed_route -droute_end_iter 0``) in scratch folders,
to see whether they change the count that the later passes start from:

- Run 14 is run 13's global-route database (``PLACE_DENSITY`` = 0.50), on 6
  threads.
- Run 15 is run 12's tree database through the global-route stage with the
  global router's capacity reduction raised from 30% to 50% on M2 and from
  25% to 40% on M3 (M4 to M7 unchanged at 10%), on 2 threads, and the
  router's first pass on 8 threads.

Both ran side by side. Neither was taken further.

=====================================================  ==========  ==========  ==========
Figure                                                 Run 12      Run 14      Run 15
=====================================================  ==========  ==========  ==========
Router violations at 50% of the first pass             7,607       8,021       6,879
Router violations at 80% of the first pass             17,795      19,444      15,585
Router violations after the first pass                 28,905      31,052      26,159
Setup at the end of the global-route stage             -0.1 ps     -18.4 ps    -36.4 ps
Hold at the end of the global-route stage              -1.4 ps     +0.0 ps     +0.0 ps
Skew at the end of the global-route stage, SS          63.1 ps     120.9 ps    53.0 ps
=====================================================  ==========  ==========  ==========

The lower placement density, which took the fullest band tiles from 75 to
84% down to 50 to 70%, did not lower the router's count (31,052 against
28,905 after the first pass, in 66 minutes): the violations do not follow
the cell density alone. The higher reductions on M2 and M3 lowered the count
after the first pass by a tenth (26,159, in 46 minutes on 8 threads), but
cost 36 ps of setup on the global routes.

Run 12's 3,665 routing markers by sign-off's checker were then laid on its
routed database, and each marker was given the nearest standard cell within
about 2 um (fill, taps and macros left out):

==============  =====================  ==================  ==============
Cell            Markers nearest to it  Instances in block  Share
==============  =====================  ==================  ==============
``SDFHx1``      1,237                  13,368              9%
``OA22x2``      574                    3,581               16%
``BUFx12``      390                    1,948               20%
``AO221x1``     196                    385                 51%
``XNOR2x2``     174                    1,877               9%
``ICGx1``       170                    382                 45%
``BUFx2``       170                    7,072               2%
``OAI22x1``     157                    2,613               6%
``OA211x2``     138                    856                 16%
==============  =====================  ==================  ==============

The markers crowd at ``AO221x1``, the clock gates and the tree's ``BUFx12``
buffers, which stand in groups in the tag arrays (one gate for each set and
way), and 949 of the 7,133 net names in the markers are clock nets (730 are
the supply nets). The next trials are therefore about those cells' pin
access and the clock nets' non-default rule of double spacing, rather than
the density.
