Run 23: slices held to their columns
====================================

Run 22's worst setup path was launched at 632 ps through ``clock_branch_3``
and captured at 432 ps at a slice 3 tag gate on ``clock_branch_1``, since
global placement had spread slice 3 over three other columns (run 19). A
fence needs every cell assigned to a unit, and in the flat netlist only the
registers and clock gates carried their unit's name.

Fix. Synthesis now keeps the hierarchy of every module through technology
mapping and flattens the mapped netlist (``flow/flatten.tcl``), so every
cell's name starts with its unit's path. Global placement runs in a session
of its own with a fence per unit (doc/physical.rst, Placement). Run 23 took
the flow of commit ``5e0be8e`` in a scratch folder, 8 threads, through the
global-route stage, except that the north pins still had their old order,
the macros' balance chains still ended in a ``BUFx2`` and the global
placement still gave ``scan_enable`` its 380 ps budget. The global-route
stage ran twice on the same tree: A with no repair margins, B with the
margins of 40 ps (setup) and 11 ps (hold) measured in run 22.

Three problems came up on the way and were fixed in the same commit:

1. The placer treats a fence's boxes as one bounding box and sees only the
   fence's own cells. With one fence per slice over its whole column the
   macros' area counted as free, and the channels came out 60% to 76% full
   across their full 10 um, against about 40% in run 22. Legalisation after
   the place stage's repair then failed on 8 cells in slice 2's channel
   (``DPL-0036``), since the rows stop 1.08 um from each macro. Each slice
   therefore has three disjoint fences (channel, north tags, south tags),
   clear of the halos.
2. A power domain can't be destroyed in this OpenROAD (``dbPowerDomain``'s
   destroy leaves it, and removing its group left it pointing at nothing),
   so placement runs on a copy and only the locations come back.
3. The resizer's buffers from timing-driven placement belong to no fence
   and were drawn into the north strip, so they are no longer kept. The
   place stage then found ``scan_enable``'s port buffer driving 13,798 pins
   (slack -69.9 ns on the placement estimate). With a fanout limit of 32 the
   resizer built a tree, but at the flow's 380 ps input budget 12,095 scan
   enable endpoints missed by up to 13.5 ns. No sign-off mode times a path
   from ``scan_enable`` (0 in func, 1 in shift), so the flow SDC now gives
   it no budget; the place stage then ended at -0.79 ps.

Cells by column after global placement are in doc/physical.rst
(Placement): every slice has all its cells in its own column, against 58%,
59%, 53% and 21% of its registers and gates in run 22.

============================================  ===================  ===================  ===================
Figure                                        Run 22               Run 23 A             Run 23 B
============================================  ===================  ===================  ===================
Cells after synthesis                         36,853               45,918               45,918
Cell area, scan flops counted (floorplan)     7,509.7 um2          7,858.2 um2          7,858.2 um2
Wire length after global placement            396,234 um           433,263 um           433,263 um
Skew after the tree, SS / FF                  46.1 / 41.2 ps       43.6 / 45.0 ps       43.6 / 45.0 ps
Setup / hold after the tree                   -32.5 / -3.7 ps      -43.7 / -1.6 ps      -43.7 / -1.6 ps
Global route wire length                      685,639 um           796,918 um           796,918 um
Global route resources used                   28.86%               33.65%               33.65%
Overflow after the global route               0 (7 extra passes)   0 (11 extra passes)  0 (11 extra passes)
Setup at the end of the stage                 -14.3 ps             -61.1 ps             -54.0 ps
Setup TNS at the end of the stage             -88.9 ps             -1,455 ps            -1,256 ps
Hold at the end of the stage                  -3.2 ps              +0.0 ps              +3.2 ps
Hold buffers of the resizer in the stage      74                   71                   1,081
Skew at the end of the stage, SS / FF         95.3 / 54.3 ps       53.1 / 50.9 ps       --
Port registers from the mean, SS              -18.0 to +16.5 ps    -19.4 to +15.6 ps    --
Cell area at the end of the stage             8,762 um2            9,729 um2            9,808 um2
Stage time                                    15 min, 12 threads   32 min, 6 threads    48 min, 6 threads
============================================  ===================  ===================  ===================

The skew at the end of the global-route stage fell from 95.3 to 53.1 ps at
the slow corner, but the macros' clock pins came 3.5 to 70.1 ps after the
registers' mean there (run 22's were 40 ps ahead, by design until then).
The worst setup path in both A and B runs from ``l2_req_ready`` through the
request queue's pop to slice 3's ``waiting`` registers::

   515.00 1120.91 ^ input external delay
   18.36 1153.45 ^ input468/Y (BUFx12f_ASAP7_75t_SL)
   ...
   31.33 1387.88 ^ u_fill_unit._2587_/Y (BUFx12f_ASAP7_75t_SL)
   ...
   0.08 1480.26 ^ u_slice3.waiting[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
         -61.10   slack (VIOLATED)

``l2_req_ready``'s pin was the second from the west end of the north edge
(x = 3.1 um), and the path crossed the die to slice 3's channel (x = 168 um).
The north pins now put the request and refill controls at the centre of the
edge. The same flow with that order (a tree stage on 2 threads, not carried
further) ended the tree at -15.4 ps on the same path, against -43.7 ps.

The cell area at the end of the stage rose by 11% to 12% over run 22's:
synthesis with the hierarchy kept gave 348.5 um2 more (counted with scan
flops), with 12,279 ``INVx1`` against 2,998, and the longer wires took more
repair buffers. Why technology mapping per module adds so many inverters was
not looked into.

The hold margin of 11 ps did not stick as in run 12: the resizer took 1,081
buffers and stopped at +3.2 ps, with a scan input of slice 0 left at 7.6 ps
of the margin. Run 23 was not routed. The changes of ``5e0be8e`` went into
run 24 together.
