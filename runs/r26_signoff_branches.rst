Run 26: make signoff with the fill data branches
================================================

Run 26 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``c1fb15e`` (RTL
``c97ea3d``), alone on the machine. It adds two changes to run 24's flow:
every bit of the fill unit's write data gets one buffer per slice at the
north mouth of the slice's channel, and each macro's clock pin goes on the
latest ungated tree net within 40 um that arrives 20 ps or more ahead of the
registers' 98th percentile. The clone was brought to ``c594c3e`` (the ECO
in rounds) while the router ran, before the ECO stage. The run was stopped
after the router's ninth pass.

Stage times: synthesis to the end of the floorplan 2 minutes, global
placement 9, placement, scan and the tree 9, the global-route stage 28, and
the router's passes 6 to 7.5 minutes each.

========================================  ====================  ====================
Figure                                    Run 24                Run 26
========================================  ====================  ====================
Place stage repair                        3,271 buffers         2,715 buffers on
                                                                1,208 nets
Setup / hold at the end of the tree       -15.4 / -1.4 ps       -10.4 / -0.2 ps
Skew, registers, SS / FF, after the tree  43.7 / 37.3 ps        41.1 / 40.0 ps
Macros from the mean, SS, after the tree  -2.2 to +66.0 ps      +0.7 to +33.3 ps
Setup / hold after global routing,        -128.9 / -25.1 ps     -60.7 / -26.3 ps
no repair
Setup / hold at the end of the stage      -32.8 / +7.2 ps       -9.1 / +7.0 ps
Setup TNS at the end of the stage         -180.1 ps             -13.6 ps
Skew, registers, SS / FF, end of stage    55.0 / 43.2 ps        56.9 / 44.3 ps
Macros from the mean, SS, end of stage    -1.7 to +75.5 ps      -0.6 to +38.0 ps
Global route wire length, resources used  797,513 um, 33.64%    786,348 um, 33.30%
Cell area at the end of the stage         9,867 um2             9,687 um2
Channel cell area, slices 0 to 3,         65, 66, 73, 61%       60, 59, 66, 57%
end of the stage
========================================  ====================  ====================

The channel figure is the standard-cell area over the channel between a
slice's two macros (10.01 x 84.0 um). Only the 7.85 um between the macros'
halos carry rows, so run 26's channel rows were 76, 76, 84 and 73% full.

Routing
-------

The router's passes left 35,972, 15,035, 15,316, 8,639, 7,152, 6,431,
6,269, 6,039 and 5,633 violations, more than run 24's after each pass
(33,090, 10,999, 10,088, 4,083, 3,447, 3,251, 3,117, 3,012, 2,797). From the
fifth pass on each pass used about three of its twelve threads, so the
violations stood in few places. After the ninth pass they were mostly on M2
to M4 and the vias up to M5, where the macros' pins are::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0    280      0    200      0
   Short              413     58    478     14    374      4    147
   eolKeepOut         438      0    594      0    950      0    363

Cause
-----

The channels hold the only rows in the macro row, since each slice's macros
abut the next slice's, so every buffer that the resizer puts on a net
through the row lands in a channel. At the end of the global-route stage
slice 2's channel held 555 repair buffers (124 um2), 402 of them on the
read data of slices 0 and 1, which crosses the macro row to the return
crossbar in the east column. Each bit leaves its slice through an
``INVx1`` after its register's ``QN``, and the resizer buffered each such
net half-way, where slice 2's channel lies. The tag write data and enables
got their fanout trees at their drivers in the channel, with ``BUFx16f``
roots. Cell area in 5 um bins at the end of the stage reached 95 to 102% in
the upper halves of the channels of slices 0 and 1 and at the north mouth
of slice 2's channel, 26 bins over 90%.

Run 27 removes both kinds of buffer from the channels
(runs/r27_signoff_channels.rst).

Not checked: run 26's routed timing and every sign-off check; where the
router's violations lay, since the router writes its report only at its
end.
