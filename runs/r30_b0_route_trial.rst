Run 30: B0 routed from run 27's A0
==================================

Run 30 is ``make b0-route FLOW_CORES=6`` of commit ``6bd59f8`` in a clone
of its own, with ``B0_FROM`` a folder holding copies of run 27's final A0
netlist, database and scan chain file (``eco.v``, ``eco.odb``,
``scan_chains.txt``; run 27's ECO kept its routed database). It is the first
B0 build past the tree stage. A0's later Vt round (runs 28 and 29) changes
only cell flavours, so its netlist is logically the same, but B0 was not
built from that final netlist.

==========================================  ======================  ======================
Figure                                      A0 (run 27)             B0 (run 30)
==========================================  ======================  ======================
Skew, registers, SS / FF, after the tree    34.5 / 40.0 ps          55.5 / 53.1 ps
Skew, registers, SS / FF, end of the        67.1 / 47.8 ps          131.5 / 112.4 ps
global-route stage
Macros from the mean, SS, end of the stage  -6.7 to +27.7 ps        -6.9 to +88.2 ps (slice
                                                                    2's east macro)
Setup / hold at the end of the stage        -1.8 / +8.1 ps          -26.7 / -9.8 ps
Global route wire length, usage of M2-M7    759,855 um, 32.31%      874,614 um, 39.67%
Global route overflow                       0                       0
Router violations after its passes          29,897 (1st), 20        55,872 (1st), 28,613,
                                            (20th)                  28,401, 17,478, 14,556,
                                                                    12,711, 11,844, 11,447,
                                                                    10,506, 9,680, 7,632,
                                                                    7,065, 6,324 (13th)
==========================================  ======================  ======================

B0's core is 27 rows lower, and the north band holds the fill unit and the
north tag arrays in that less height. The global route found room for every
net, but the detailed router started from almost twice A0's violations and
came down by about a tenth a pass, each pass taking 7 to 9 minutes on 6
threads; it was stopped after its thirteenth pass at 6,324, and at this
rate it would not reach A0's count in twenty passes. The tree over the lower band was 20 ps wider at
the end of the tree stage and more than 60 ps wider at the end of the
global-route stage, with slice 2's east macro clocked 88 ps late. B0's
ECO and sign-off were not run; what limits the north band (its cell density, the fill branch
buffers at the channel mouths, or the tree's branch buffers there) was not
traced.
