Trial synthesis and lines per slice
===================================

The first synthesis of the whole block at ``LINES_PER_SLICE`` = 64 ran in
ORFS with ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty adder map
and ``SYNTH_ARGS = -noabc`` (run 1, RTL commit 2f0688b). Yosys reported::

   36591 1.75E+04 cells
   Chip area for module '\cluster_icache': 17525.312880

The chip area contains the eight macros at their Liberty area (8 x 1,375.9
um2), so the standard cells take about 6,518 um2. Of the cells, 13,416 are
``DFFHQNx1`` flip-flops and 383 are ICG clock gates. The tag arrays alone hold
4 x 64 x 31 = 7,936 flip-flops.

With 32 lines per slice the tags, their read multiplexers and their clock
gates halve, which removes about 4,000 flip-flops and roughly 10,000 cells, so
the block would come to about 27,000 cells before scan and repair. At 64 lines
the block has 36,600 cells after synthesis, and the placed run 2 has 38,613
before the clock tree and hold repair, which add several thousand more. 64 is
therefore the value nearest 50,000 cells, and ``LINES_PER_SLICE`` stays at 64.
The 32-line variant was estimated from the tag share and was not synthesised.

After run 2's RTL fixes the count was 36,863 cells (6,537 um2 of standard
cells).
