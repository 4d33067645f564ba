Run 1: untimed refill register
==============================

Run 1 was the first placement of the complete RTL (commit 2f0688b). Placement
was clean, but the flow's report failed on unconstrained endpoints::

   check_setup found unconstrained or unclocked objects

There were 1,317 of them, among them ``wd_in`` of all eight macros. The refill
register in the fill unit was clocked through two clock gates whose enable was
the constant 1. OpenSTA passes no clock through an ICG with a constant enable,
so the refill register and everything that it drives went untimed.

The channel has no backpressure, so the register has to load in every cycle.
Its two valid flags now load on the clock directly, and its data bank is
gated by the region reset, which is registered state (commit bdca97c). A
trial of that change on a copy of the RTL gave, after repair at placement,
WNS +18.0 ps with all endpoints constrained.

==========================  =========  ==========
Figure                      Run 1      Run 2
==========================  =========  ==========
unconstrained endpoints     1,317      0
WNS after placement (ps)    not valid  +4.7
==========================  =========  ==========
