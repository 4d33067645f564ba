Run 19: where global placement puts each slice
==============================================

The tags of each slice sit in both bands next to its channel (Specification,
Floorplan). Run 17's trunk found only 9 of the clock port's
sinks in slice 3's column, which led to counting where each slice's
registers stand. A slice's column runs from its west macro's west edge to its
east macro's east edge (x = 17.28, 60.75, 104.22 and 147.69 to 191.14 um);
the west column lies west of slice 0 and the east column east of slice 3.
Only registers and clock gates keep their RTL names in the flat netlist, so
only they can be counted by slice; the combinational cells carry synthesis
names.

Registers and clock gates of each slice by column, on run 12's scan database
(timing- and routability-driven global placement at a density of 0.60, then
detailed placement):

=======  ======  =======  =======  =======  =======  ======  ===========
Slice    West    Slice 0  Slice 1  Slice 2  Slice 3  East    Own column
=======  ======  =======  =======  =======  =======  ======  ===========
0        514     1,554    365      114      103      45      58%
1        0       350      1,601    589      117      38      59%
2        0       4        35       1,438    1,218    0       53%
3        308     922      214      658      549      44      20%
=======  ======  =======  =======  =======  =======  ======  ===========

Slice 3's registers stand mostly in slices 0 and 2's columns, up to 150 um
from its macros, and slice 0 spills into the west column, where the fetch
queues and the request crossbar stand.

Run 19 then tried three ways of holding each slice to its column, each on
run 12's power-grid database in a scratch folder on 3 threads, with global
placement at the density of 0.60 alone (neither timing- nor
routability-driven, to be quick) and no detailed placement:

1. A placement region (``odb::dbRegion``) for each slice over its column,
   with the slice's registers and clock gates in it. Global placement
   ignored the regions (it set up the top level alone) and ended at
   421,175 um of half-perimeter wire length with the slices spread as
   before: their own column held 57%, 47%, 53% and 17% of their named
   cells.
2. Each slice's named cells moved to random points of its column's bands
   and channel after the initial placement, and the Nesterov placement
   started from there (``-skip_initial_place``). The slices spread again,
   to 47%, 39%, 53% and 22% in their own columns (slice 0 has 1,190 in the
   west column), at 430,432 um (2.2% more).
3. A fence for each slice through a power domain over its column, which
   global placement does honour. It stops at once: the fences leave the
   rest of the design (26,065 cells, most of them the slices' own
   combinational cells, which carry no slice name) only the west and east
   columns, 110% full.

None of the three is in the flow. A fence per slice needs every cell
assigned to its slice, which a netlist synthesised with its hierarchy kept
would give, and a fence that lets the shared units' cells into the north
band. Whether slices held to their columns would route with fewer
violations was not measured.
