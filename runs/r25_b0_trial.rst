Run 25: B0 trial on run 22's database
=====================================

Run 25 ran ``b0-floorplan``, ``b0-pdn``, ``b0-global``, ``b0-pins``,
``b0-report`` and ``b0-congestion`` on run 22's final netlist and database
with ``NUM_CORES`` = 3, and then ``b0-place`` and ``b0-cts`` with
``NUM_CORES`` = 1 to try those scripts. Run 22 was placed without the fences
of run 23, so the figures show the method, not the final B0.

=========================================  ===========================  ===========================
Figure                                     A0 (run 22)                  Run 25
=========================================  ===========================  ===========================
Cells (no fill or taps)                    46,095, 8,620.7 um2          46,095, 8,620.7 um2
Taps                                       4,960                        4,798
Row segments                               2,104                        2,077
Utilisation (cells and taps, free area)    53.0%                        58.2%
Cells in the scaled north band             --                           17,974
Legalisation displacement                  --                           0.2 um mean, 7.7 um max
Half-perimeter wire length                 --                           473,483 um scaled,
                                                                        481,737 um legalised
West, east and south pins moved            --                           0 of 1,283
North pin order errors                     --                           0 of 328
Pins missing                               --                           0
=========================================  ===========================  ===========================

The flow report on ``global.odb`` found the constraints, the placement and
both supply grids clean. Sign-off's lock, placement, frozen and goals checks
were run on ``global.odb`` in place of ``eco.odb``. Placement is legal with
every cell within 12.42 um of a tap, ports, logic and pin order are unchanged
from run 22's final database, and the die area of 27,738.26 um2 meets the B0
goal. The floorplan stage stopped as it should on three damaged inputs: run
22's netlist with run 21's database, a copy of run 22's database with one
west pin moved 1 um into the die, and a copy with one macro moved 2.16 um
east. A missing A0 file stopped the first stamp.

Congestion was measured by a global route of each database with the
platform's 25% derating on M2 to M7 (``band_congestion.tcl``), for A0 on run
22's ``eco.odb`` with its wires removed. Usage is the routed demand over the
capacity of the gcells whose centre lies in the band, and a gcell is counted
as full when one of its layers is used to capacity.

================================  ====================  ====================
Figure                            A0 (run 22)           Run 25
================================  ====================  ====================
Usage, whole die                  37.0%                 40.5%
Usage, north band                 59.6%                 65.6%
Usage, macro row                  76.4%                 76.8%
Usage, south band                 65.5%                 66.9%
North band M2, M3                 78.4%, 58.9%          83.7%, 65.9%
North band M4, M5                 63.7%, 42.7%          74.7%, 47.2%
North band M6, M7                 62.5%, 44.4%          68.4%, 45.3%
Full gcells, north band           7,544 of 19,710       8,571 of 14,965
                                  (38.3%)               (57.3%)
Gcells over capacity              0                     0
Rip-up iterations                 12                    20
Wire length                       782,937 um            795,563 um
================================  ====================  ====================

The north band holds the same cells in 76% of the height, so its usage rises
from 59.6% to 65.6%, most on M4, and the router needed 20 rounds of rip-up
against 12 to clear its overflow. No gcell is left over capacity.

The place and tree stages on the trial's placement, with the clock
propagated through A0's tree at placement parasitics, gave the following.

=========================================  ===========================
Figure                                     Run 25
=========================================  ===========================
Setup WNS at SS, before and after repair   -23.0 ps, +0.1 ps
Place stage repair                         1 buffer, 12 cells resized
Scan link hold buffers                     55
Resizer hold buffers                       47
Hold WNS after the tree stage              -1.7 ps (2 scan inputs)
Skew, slow / fast (registers)              57.9 / 67.4 ps
Scan chains against A0's chain file        same flops, same order
Frozen check on ``cts.odb``                0 changes of ports, logic or
                                           pin order (103 cells added,
                                           9 resized, none removed)
=========================================  ===========================

Routing, the hold ECO and the GDS were not run, so the timing, IR drop,
routing and decks of B0 are not known. A whole sign-off run of
``cluster_icache_b0`` is left for the first full B0 run, which will also give
its record figures for ``runs/signoff.csv``.
