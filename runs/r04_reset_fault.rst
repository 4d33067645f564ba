Function runs F3 and F4: set and way tests, and a reset fault
=============================================================

Run F2 left five surviving mutants. The bench gained a test of every set of
every slice (four ways filled and probed, a fifth line evicting the pointer's
way, invalidate-all with stale tags probed, and a miss on a way that an open
fill is writing), resets of one and two cycles under a stream that keeps a hit
in every stage, and address and warp values spread over every bit.

Run F3 (RTL commit 4085f5c with the new bench) failed the reset run::

   l2 request ... matches no allocation

After a one-cycle reset, ``l2_req_valid`` rose in cycle a + 3 with a line
allocated before the reset. The fill unit's output register takes its reset
from the pin register, one stage ahead of the slice request queues, and in the
last reset cycle it loaded the head of a queue that was being cleared on the
same edge. The output register now loads only when neither reset is asserted.

Run F4 (``signoff run --only lock,design,bench,coverage,mutants`` with that
fix) passed every check::

   PASS  bench        15 of 15 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 194 s
           note: survivor 2 (all): rtl/fill_unit.sv:38: u_fill_unit.reset stuck at 0 in '!reset', in the logic of u_fill_unit.fill_valid

=====================  ==========  ==========
Figure                 F2          F4
=====================  ==========  ==========
mutants, all           25 of 30    29 of 30
mutants, control       18 of 20    20 of 20
line coverage          not run     100%
branch coverage        not run     100%
fetches per kcycle     4,000       4,000
latency, cycles        6           6
=====================  ==========  ==========

Draws with ``--seed 2`` and ``--seed 3`` on the same bench caught 30 of 30 and
20 of 20, with the mutants that a proof showed to change no output replaced.

The one survivor is a beat registered in the last reset cycle. It is matched
in cycle r + 2, when every miss register has been closed by the reset and no
lookup can have allocated yet, so it matches nothing with or without the
mutant. No test at the ports can reach it.
