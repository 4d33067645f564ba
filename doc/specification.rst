cluster_icache specification
============================

``cluster_icache`` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices, and every cache line lives in exactly one
slice, chosen by the two lowest bits of its line address. This is the static
mapping (S-NUCA) of "Energy behaviour of NUCA caches in CMPs" (Bardine et al.),
section II. The migration scheme and the energy model of that paper are not
used. The block is one flat ASAP7 level with one clock at 943 ps (1.06 GHz).

The ports, the architectural registers and the outcome of every collision are
given in the interface specification (doc/interface.rst). This document gives
the organisation, the pipeline and the physical plan.

The RTL is frozen at commit ``c97ea3d``. The files under ``rtl/`` have not
changed since, and a later change needs a reason from a report, a review or a
failing test. The A0 outline was fixed at the same point (Floorplan, below).

Address map
-----------

Fetch addresses are 40-bit byte addresses. A fetch returns one 32-byte chunk,
which holds two 128-bit instructions, so address bits 4 to 0 are ignored. A
line is 128 bytes.

======  ======  ==========================================
Field   Bits    Use
======  ======  ==========================================
tag     39:13   27-bit tag
set     12:9    one of 16 sets of four ways in a slice
home    8:7     home slice of the line
chunk   6:5     32-byte chunk within the line
======  ======  ==========================================

With ``LINES_PER_SLICE`` = 32 the set is bits 11:9 and the tag is bits 39:12
(28 bits).

The line address is bits 39:7 (33 bits), as carried by ``l2_req_line`` and
``l2_fill_line``. Its two low bits are the home field.

Organisation
------------

Each slice holds ``LINES_PER_SLICE`` = 64 lines of 128 bytes (8 KB) in 16 sets
of four ways. The data is kept in two ``fakeram_256x128`` macros side by side.
A macro row is addressed by {set, way, chunk}, which is exactly 8 bits for 256
rows. The west macro holds bits 127:0 of each chunk and the east macro bits
255:128. Both macros of a slice are always accessed together.

Each tag entry holds the 27 tag bits, the 2 home bits, one even parity bit over
those 29 bits, and a valid bit. The home bits are stored because a slice can
serve the lines of a disabled slice, so every lookup compares 29 bits. Each set
has a 2-bit round-robin victim pointer. Tags, valid bits and pointers are
flip-flops. Ways 0 and 1 of a slice are kept in one ``tag_array`` instance and
ways 2 and 3 in another, so that the two halves can be placed on either side of
the macro row.

``LINES_PER_SLICE`` may only be 64 or 32. The value 32 would use two
``fakeram7_64x256`` macros per slice, 8 sets and a redrawn floorplan. The RTL
and floorplan implement 64, which the first synthesis confirmed (see the run
records).

Units
-----

======================  =======================================  =======  =======================
Unit                    Module                                   Count    Placement
======================  =======================================  =======  =======================
Ingress queue           ``ingress_queue``                        4        west column
Request crossbar        ``request_crossbar``, ``slice_arbiter``  1, 4     west column
Cache slice             ``cache_slice``, ``tag_array``,          4, 8, 8  macro row, both bands
                        ``data_ram``
Return crossbar         ``return_crossbar``                      1        east column
Fill unit               ``fill_unit``                            1        north band
Clock gate              ``clock_gate``                           383      beside each bank
======================  =======================================  =======  =======================

Pipeline
--------

A request that meets no contention is answered six cycles after it is
presented: a fetch on the pins in cycle 0 is answered on the response pins in
cycle 6, hit or miss. No contention means that its port's queue is empty and no
other queue head targets the same slice in cycle 1. The requirement allows
seven cycles, and the seventh is held in reserve.

=====  =====================  ================================================  ==============================
Cycle  Place                  Work                                              Register at the end
=====  =====================  ================================================  ==============================
0      west column            input pins, slice map, queue write                queue entry
1      west column            arbitration, pop, pointer update, crossbar        slice request register
2      band                   trip to the slice                                 lookup register
3      slice channel          tag read (16:1), four 29-bit compares, parity,    macro address register,
                              fill conflict, SRAM row address                   result register
4      slice channel          SRAM read, miss-register checks, allocation,      slice output register
                              miss flag merge
5      south band, east       trip east, return crossbar                        response register
6      east column            response on the pins
=====  =====================  ================================================  ==============================

A request granted in cycle g is looked up in cycle g + 2, reads the SRAM in
cycle g + 3 and appears on the response pins in cycle g + 5. Grant, pop and
the arbiter's pointer update complete in one cycle, so a port whose
consecutive requests target free slices is granted in consecutive cycles.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner a register-to-register path has about 820 ps after 28 ps of
uncertainty, 5% OCV on data and clock, and the flip-flop's setup time. The
port budgets leave 943 - 380 - 28 = 535 ps from a fetch input to its first
register, 943 - 425 - 28 = 490 ps from a register to a response output, and
943 - 515 - 28 = 400 ps on the north side. Every input reaches its first
register through at most a few gates, and every output comes straight from a
register, with one exception: ``l2_req_ready`` drives the pop of the L2 request
queue directly, because a registered ready would make the hub take every
request twice. The queue therefore sits at the north pins.

The arbiter loop (queue head, slice compare, age order, grant, pop, head
update) is the one loop that cannot be split without losing back-to-back
fetch. The queues and arbiters sit together in the west column for that
reason, and the trip to the slice has a stage of its own.

Arbitration
-----------

Each slice has one ``slice_arbiter``. A queue head requests the slice stored in
its entry. The arbiter grants the head that has been a queue head for the
longest time. Heads that became heads in the same cycle are ordered round robin,
starting with the port after the last port that won that slice. After reset the
last winner of every slice is port 3. A head is therefore granted before at most
three grants to other ports. Since a port pops at most one request a cycle and
each slice serves one, every response port receives at most one response a
cycle, and the return crossbar needs neither arbitration nor backpressure.

Slice map
---------

A line's home slice is its address bits 8:7. When a slice is disabled, its
lines are served by the next enabled slice upward, modulo four. The serving
slice is computed when a request is written into its queue, from the west copy
of the slice enables, so the arbiter loop does not grow. A configuration
packet that would disable every slice leaves the enables unchanged.

Misses and fills
----------------

Each slice has four miss registers, one for each fetch port. A register holds
the line address, the victim way, a 4-bit beat mask and a dropped flag.

A lookup that misses allocates its port's register in cycle g + 3 when all of
these hold:

- the slice is enabled, no parity error was found and no fill write took
  the SRAM port in the lookup cycle,
- its port's register in that slice is free,
- fewer than four of the slice's L2 requests are waiting in the fill unit,
- no open register of the slice holds the same line,
- no open register of the slice that is not dropped holds the same set and the
  way that the set's victim pointer names.

Allocation writes the victim way's tag, home bits and parity, clears its valid
bit, advances the set's pointer by one and queues one L2 request in the fill
unit. Any other miss is answered with the miss flag alone, and the core
replays. Because each port owns one register in each slice, the fills of one
port cannot be blocked by the others. A refused miss leaves the pointer
unchanged.

The fill unit keeps one request queue of four entries for each slice. Its
output register drives ``l2_req_valid`` and ``l2_req_line``, and is loaded
from the slices' queues in round-robin order whenever it is empty or
``l2_req_ready`` is high. Each slice counts its requests that have not yet
left its queue for the output register, and opens no fill while four are
waiting. An open register does not bound that count, because beats of another
request for the same line (a request from before a reset, or another slice's
request after an enable change) can close a register while its own request is
still queued.

A lookup that meets a fill write opens no fill, even for a line that is not
present. The write may be the last beat of that same line, which closes its
register on that edge, so an allocation one cycle later would open a second
fill for a line that has just become valid.

A replaying request is bounded in its replays while the lines that the ports
miss on in one set of a slice are no more than its four ways. With more, a
line can be evicted between its fill closing and its port's replay, as in any
set-associative cache.

Every refill beat carries its line address and beat number, may arrive in any
order and may interleave with beats of other lines. The refill channel has no
backpressure. A beat on the pins in cycle f is held in the refill register in
cycle f + 1. In that cycle every slice compares the beat's line with its own
open miss registers. A slice with a matching register that is not dropped, and
whose mask bit for that beat is clear, writes the beat into the macros at the
end of cycle f + 1, straight from the refill register. A matching dropped
register takes the beat into its mask without a write. Every other beat, such
as a repeated beat or a beat for a line with no open register, is discarded. The register
closes on the edge on which its mask becomes complete. If it is not dropped,
the way's valid bit is set on that same edge.

A slice's macros have one port. A lookup whose cycle g + 2 meets a fill write
into its slice cannot read the SRAM and is answered with the miss flag.

Configuration
-------------

A configuration packet shares the refill channel (``l2_fill_config`` high)
and passes the same stages as a beat, so it acts at the end of cycle p + 1 and
therefore after every beat that arrived before it. The packet's fields are
listed in doc/interface.rst. Invalidate-all, and any change of the slice
enables, clears every valid bit of every slice and sets the dropped flag of
every open miss register, including one allocated on that same edge. A beat
and a packet never occupy the refill register together, so a fill's valid set
and the clear never meet on one edge. A dropped register still
collects its beats, so that the line is not requested again while its old
fill is outstanding, and then closes without setting a valid bit.

A disabled slice keeps its request pipeline clocked and answers every request
that reaches its lookup stage with the miss flag. Its tag array and macros stay
idle, since its open registers were dropped by the enable change.

With parity checking disabled, parity is still written but not checked. With
it enabled, a lookup that finds a parity error in any valid way of its set
invalidates every such way in cycle g + 3 and is answered with the miss flag.
The parity-inject field arms each slice so that its next tag write stores
inverted parity, which lets a test reach the checker from the ports.

The miss flag therefore has six causes: tag miss, fill conflict, miss register
busy (including a busy victim way and a full request queue), line already
being filled, request reaching a disabled slice, and parity error.

The miss, refill, configuration and replay rules were model-checked before the
slice and fill unit were written. The models, their sizes and their findings
are described in doc/protocol_model.rst.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered once next
to its pin (the pin register) and then once more in each region (the region
registers), and the region registers reset all other logic. The handshake
outputs ``fetchN_ready`` and ``l2_req_valid`` are cleared by the pin register,
one stage ahead of the logic behind them, so that no transfer completes into
logic that is being reset. The reset latency of every port is given in
doc/interface.rst. After reset all slices are enabled, parity checking is
enabled, all lines are invalid, no miss register is open and all queues are
empty. The data macros are not reset.

A reset clears the miss registers but not the hub's requests. Beats carry only
a line address, so a beat of a request from before the reset would fill a new
miss for the same line with data that the hub read before the reset. The hub
must therefore hold ``rst_n`` low until it has returned or cancelled every
request of this block that it has taken. Beats and packets that arrive while
``rst_n`` is low have no effect.

There is one clock domain and no crossing.

Modes and clocking
------------------

======  ===================  ============  ======  ===========================
Mode    Clock (SDC name)     Source        Period  Case analysis at sign-off
======  ===================  ============  ======  ===========================
func    ``core_clk``         port ``clk``  943 ps  ``scan_enable`` = 0
shift   ``scan_clk``         port ``clk``  10 ns   none
======  ===================  ============  ======  ===========================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Port
budgets count from the mean clock arrival at the registers. The flow's own SDC
leaves ``scan_enable`` free and uses the 943 ps clock, so that the shift paths
are timed and get hold repair. It gives ``scan_enable`` an input delay of 0.
OpenSTA passes no clock through an ICG whose test enable is held at 1, so
``scan_enable`` is held by case analysis only in the functional sign-off SDC.
The shift SDC times it like every other input, with the 3 ns shift budget, to
every scan enable and clock gate test enable.

Every register bank has its own clock gate, the ``clock_gate`` wrapper around
the kit's ICG cell, with ``scan_enable`` as its test enable. No clock gate's
enable comes from a port through logic. An input bank is gated by registered
state and takes the port's valid as a data enable, because a gate's clock pin
is reached well ahead of the registers and would break the port budget.

Scan uses eight chains of mux-D scan flip-flops, balanced to within one
flip-flop and stitched by placement, with ``scan_in[7:0]`` and
``scan_out[7:0]`` declared in the RTL. The data macros are not scanned.

Floorplan
---------

Utilisation is the standard-cell area over the core area that the macros
leave free. The eight macros take 8 x 16.72 x 84.0 = 11,236 um2. The frozen
netlist has 7,509.7 um2 of cells with every flop counted as a scan flop. With
10% allowed for the port, repair, clock tree and hold buffers this is
8,260.7 um2, so at 50% the free area is 16,521 um2 and the core 27,757 um2.
At 1.5:1, rounded up to whole sites and rows, the A0 outline is:

=============================  ========================  ==============
Quantity                       Size                      Area
=============================  ========================  ==============
Core                           204.066 x 136.080 um      27,769.3 um2
Die (2.16 um margin)           208.386 x 140.400 um      29,257.4 um2
Macro-free core                                          16,533.5 um2
B0 strip off the north edge    7.29 um                   one eleventh
=============================  ========================  ==============

The outline is fixed from RTL freeze on and no longer follows the netlist.

::

   y 133 +-----------------------------------------------------------+
         | fill unit, L2 queue, refill register, tags of ways 0-1    |  north band
   y 104 +------+--------------------------------------------+-------+
         | west | M ch M | M ch M | M ch M | M ch M          | east  |  macro row
         |      | slice 0| slice 1| slice 2| slice 3         |       |
   y  20 +------+--------------------------------------------+-------+
         | tags of ways 2-3, response buses running east             |  south band
   y   0 +-----------------------------------------------------------+
           west column: queues and arbiters, east column: return crossbar

Each slice is a west macro mirrored about the y axis (MY), so that its pins
face east, and an east macro unmirrored with its pins facing west, across a
channel of about 10 um. The channel holds the lookup register, the macro-side
logic, the slice output register and the macros' hold buffers. A slice is
therefore 2 x 16.72 + 10 = 43.44 um wide, rounded up to the placement grid.
Channel rows are shorter than the stock tap script serves, so the floorplan
script places their taps. The tags of each slice sit in both bands next to its
channel.

Response buses leave the channels southward and run east in the south band on
M2, M4 and M6, and over the macros on M6, since the macros block M1 to M4 only.
The refill bus runs along the north band and drops into each channel.

Fetch pins are on the west edge, response pins on the east edge, L2 pins on
the north edge, and clock, reset and scan pins on the south edge. Response pins
are ordered by bit, with bit i of the four ports side by side, so that the
return crossbar is sliced by bit. West and east pins use M4 and M6, north and
south pins M5 and M7. Signals route on M2 to M7.

B0 outline
~~~~~~~~~~

B0 gives up a full-width strip of (core area - macro area) / 11 off the north
edge, about 7 um, which takes utilisation from 50% to 55%. The macros, the
west, east and south pins and the netlist stay, apart from sizing and
buffering. North pins move down with the edge in the same order. A0's west and
east pins therefore lie below B0's north edge.

Power grid
----------

The grid has M1 and M2 rails, M5 straps over and between the macros, which
also join the macros' M4 supply pins, M6 straps, and M7 straps that are the
block's supply pins. M6 to M7 vias use a cut pitch that meets the V6 spacing
rule. The static drop is held to 3% per rail with the cluster's feed points on
the M7 straps every 20 um, and 4 mW counted for each data macro at full load.

Clock tree
----------

The clock enters at the south centre, runs along the south band and up each
channel and column. The macros' clock pins hang on the register tree. The
targets are 40 ps of skew and port registers within 30 ps of the mean arrival
at both corners.

SRAM figures
------------

The fakeram views are typical-only, so every timing and power figure that
depends on the macros is an estimate.
