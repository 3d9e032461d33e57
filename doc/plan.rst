Plane setup unit: specification
===============================

The plane setup unit (``plane_setup``) turns post-clip triangles into perspective-correct
plane equations. For every scalar attribute u of a triangle it computes a plane
P(x, y) = A x + B y + C of u/w, and for the triangle itself the plane of 1/w, so that an
interpolator recovers u at a pixel as P_u / P_q. The GPU carries eight of these units, one
per graphics processing cluster. The block is one flat level with ten SRAM macros on the
ASAP7 kit, closed at 1,111 ps on a seven-layer metal stack (M1 to M7).

The ports, the stream and record formats, the registers and the ordering rules are given in
the interface document. This document covers the function, the arithmetic, the
micro-architecture and the physical plan.

Function
--------

A triangle arrives on the 64-bit vertex stream as a header with its scalar count N (1 to 32)
and three vertices of x, y, 1/w (q) and N scalars. It is written into one half of a staging
macro. The triangle-constant unit reads it back, forms the edge deltas, the doubled area,
its reciprocal and four scaled edge terms that every lane shares, and the plane of 1/w.
The scalars are dealt to the setup lanes, and each lane runs a fixed sequence of eleven
FMA operations per scalar. The planes are written into four banks and read out through a
crossbar by four interpolator ports. A tag names the 32-plane slot of a triangle and is
returned by the interpolators with a release.

A triangle with 32 scalars takes 88 issue cycles at four lanes. The lane count sets the
throughput and most of the size, and the unit works at any LANES from 3 to 5.

Setup sequence
~~~~~~~~~~~~~~

With vertex positions (x_i, y_i), the triangle constants are

* dx1 = x1 - x0, dy1 = y1 - y0, dx2 = x2 - x0, dy2 = y2 - y0,
* the doubled area in compensated form: w = dx2 dy1, e = fma(-dx2, dy1, w),
  f = fma(dx1, dy2, -w), 2a = f + e,
* r = 1 / 2a, from the seed table and one Newton step below,
* ea1 = dy2 r, ea2 = -dy1 r, eb1 = -dx2 r and eb2 = dx1 r.

The compensated form is exactly zero for coincident or exactly collinear vertices on the
position grid of the interface document (multiples of 2^-8 below 2^15). A plain product
difference leaves a rounding residue there. For example, v0 = (100.5, 37.25) with
v1 = v2 = (2149.5390625, 1085.75) gives 2a = -0.04296875 from fma(dx1, dy2, -dx2 dy1), and
exactly zero in the compensated form.

In units of 2^-8 a grid position is an integer below 2^23, so every delta is an integer
below 2^24 and exact in FP32. The rounding error of w is then a representable multiple of
2^-16, so e is exact, f is exactly -e when dx1 dy2 = dx2 dy1, and 2a = f + e = 0. Every other
grid triangle gives a magnitude of 2a between 2^-16 and 2^33, which keeps the reciprocal and
the edge terms (below 2^33) finite. On the grid, a triangle is therefore degenerate exactly
when its vertices are collinear. Off the grid the deltas themselves round. The vertices
(2^-24, 3 x 2^-24), (1, 3) and (2, 6) lie on y = 3x, but dx1 = 1 - 2^-24 and dy1 = 3 - 2^-22
leave 2a = 2^-23 and edge terms near 5e7, and the triangle is not flagged degenerate.

Per scalar a lane then runs the eleven operations of the interface document: three
products by q_i, two deltas, two operations each for A and B, and two for C. With d1 and d2
the deltas of u/w, A = d1 ea1 + d2 ea2 and B = d1 eb1 + d2 eb2 are the gradients of u/w, and
C = p0 - A x0 - B y0 places the plane at vertex 0.

A triangle is degenerate when 2a is zero after denormal flushing, infinite or NaN, when
the magnitude of 2a is 2^126 or more (its reciprocal would be denormal), or when an edge term is infinite
or NaN. A degenerate triangle keeps its tag and its record, with the degenerate flag set, a
count of zero, a zero 1/w plane and no planes computed.

Reciprocal
~~~~~~~~~~

Write 2a = (-1)^s m 2^E with m = 1.f. The top seven bits of f select one of 128 segments
with m_i = 1 + i/128, and the low sixteen bits give t = m - m_i exactly. The seed is

    y = fma(c1[i], t, c0[i]), c0[i] = RN(1/m_i), c1[i] = RN(-1 / (m_i (m_i + 1/128))),

which is the secant of 1/m over the segment, with a worst relative error near 2^-16. The
sign s and the exponent -E are put on y exactly. One Newton step in two FMAs,
en = fma(-2a, y, 1) and r = fma(y, en, y), squares that error. The result is within one
ulp of the correctly rounded reciprocal for every mantissa, which the model checks over all
2^23 of them (``make recip-check``). A plain 64-entry table would leave about 2^-14 on
every gradient, a quarter texel at the far end of a 4,096-texel span.

Tags and errors
~~~~~~~~~~~~~~~

Tags, records, requests and releases follow the rules of the interface document. The
errors and their answers are:

======================================  ===============================  ==================
Error                                   Answer                           Counter
======================================  ===============================  ==================
Count 0 or above 32, ``vtx_last`` off   Triangle dropped, no record      FORMAT_ERRORS
the expected beat, or ``vtx_first``
off the header
Request to a tag that is not            All-zero plane with the          REQUEST_ERRORS
ANNOUNCED, or index at or above count   request's tag
Release of a tag that is not ANNOUNCED  Ignored                          RELEASE_ERRORS
======================================  ===============================  ==================

A released tag returns to the FREE list only once every request accepted before the
release has read its bank, so that a queued request never returns a later triangle's plane.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - FP32 fused multiply-add
     - ``fp_fma``
     - Four stages, single rounding, denormals flushed
   * - Setup lane (x LANES)
     - ``setup_lane``
     - Operand file, sequencer, FMA, two copies of the constants, plane assembly buffer, write queue
   * - Operand file
     - ``operand_file``
     - 8 x S words of 32 bits, S = ceil(32 / LANES), a clock gate per word
   * - Triangle-constant unit
     - ``triangle_constants``
     - Edge terms, doubled area, reciprocal, 1/w plane, read-out control, one ``fp_fma``
   * - Vertex staging
     - ``vertex_stage``
     - Stream parser, two ``sram_128x64``, read-out bus
   * - Plane store
     - ``plane_store``
     - Four banks of ``sram_256x64`` and ``sram_256x32``, write arbiters, tag states, record queue
   * - Crossbar
     - ``plane_crossbar``
     - Request queues, bank read arbiters, port FIFOs
   * - Registers
     - ``csr_ahb``
     - AHB-Lite slave, CONTROL, counters, crossings
   * - Wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync``, ``sram_*``
     - ASAP7 ICG, two-flop synchronizer, reset synchronizer, macro wrappers

Staging
~~~~~~~

Each triangle is written into one 64-entry half of a ``sram_128x64``, and the halves are
used in the order A0, B0, A1, B1, so consecutive triangles alternate between the two
macros. Beat j of vertex v goes to address half * 64 + v P + j. The read-out to the lanes
has priority over the stream. The stream writes only into a free half of a macro that is
not being read in that cycle. While no such half exists the writer holds the next header
and up to two beats, and ``vtx_ready`` is then low.

The read-out walks a staged triangle in pair-major order (beat j of vertices 0, 1 and 2,
then j + 1), so the vertex positions come in the first three beats and the q values in the
next three. The bus is registered at the source and again in each lane, with no logic
between, because it runs north and south from the middle band to every lane.

Triangle-constant unit
~~~~~~~~~~~~~~~~~~~~~~

The triangle-constant unit starts the read-out of the next staged triangle when a tag can
be allocated and every lane has a free operand half and a free copy of the constants. It
then runs about 26 operations on its own FMA with a static schedule, hands the constants to
the lanes as soon as the edge terms are known, and passes the 1/w plane to the record queue.
It therefore works one triangle ahead of the lanes, which keep two copies of the constants
and switch at the triangle boundary.

Setup lanes
~~~~~~~~~~~

Scalar k of a triangle goes to lane (k + rot) mod LANES, where rot advances by N mod LANES
from triangle to triangle, so that lanes with one scalar more than the others rotate and
throughput stays linear in the lane count. Each lane holds up to S scalars of one triangle
in one half of its operand file while the next triangle is loaded into the other half.

A lane issues one operation a cycle. It runs each of the eleven steps over all its n
scalars before the next step, and a step takes max(n, 6) cycles. An operation therefore
issues at least six cycles after its producer, which is the FMA loop of the specification:
operand read, four FMA stages and the write into the operand file. Assertions in the lane
check that spacing. With n = 8 (32 scalars at four lanes) a triangle takes 88 issue
cycles.

A comes out of the FMA about 2n cycles before B and C. The 256x64 macro has no write mask,
so the lane keeps A and B in a plane assembly buffer of S entries and writes {C, B, A} to
both macros of the bank in one access when C is done.

Plane store and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is one ``sram_256x64`` for A and B and one ``sram_256x32`` for C. A bank takes one
access a cycle: lane writes first, arbitrated round robin between lanes, then port reads,
arbitrated round robin between ports. A plane request takes five cycles without
contention: the request register, the tag check into the port's request queue, bank
arbitration and the SRAM address register, the SRAM read, then the crossbar multiplexer
into the port's output register. The check result is registered before arbitration,
because the 32-way tag lookup and the bank grant together did not fit in one cycle at
placement (run 2 in ``runs/``). Each port has a FIFO of four planes, and a read is issued
only when the FIFO has room for it.

Clocks, resets and modes
------------------------

========  ===========  ======================================================
Clock     Period       Registers
========  ===========  ======================================================
``clk``   1,111 ps     Everything except the register block's fabric side
``hclk``  2,500 ps     AHB slave, CONTROL, transfer copy, counter shadows
========  ===========  ======================================================

The two clocks are asynchronous. CONTROL reaches the core through a request and
acknowledge handshake from a transfer copy on the ``hclk`` side, which loads only while the
handshake is idle, so a burst of writes can never change the word under the handshake. A
pending flag sends the copy again after every write, after ``hresetn`` ends and after the
core leaves reset. Counters and status come back as shadows through a second handshake that
the core refreshes continuously. Every crossing goes through ``sync_bit`` or is data held
stable under a handshake, and its path is bounded by a maximum delay of 1,000 ps.

``rst_n`` is asserted asynchronously and released through ``reset_sync``. Its output is the
synchronous reset of every core register and also forces the core ports' valid and ready
outputs low. ``hresetn`` is released synchronously by the system, as the AMBA convention
requires, and is used directly as the AHB slave's synchronous reset, because a two-flop
synchronizer would drop an address phase in the first cycle after reset. Only the reset
synchronizer has asynchronous flops, because no ASAP7 scan flop has an asynchronous reset.

========  ==============================  ============================================
Mode      Clocks                          Test inputs
========  ==============================  ============================================
func      ``clk`` 1,111 ps, ``hclk``      ``scan_en`` = 0, ``test_mode`` = 0
          2,500 ps
shift     both at 10,000 ps               ``scan_en`` = 1, ``test_mode`` = 1
========  ==============================  ============================================

Full scan has eight chains, and chain 7 holds only the ``hclk`` registers, so no chain
crosses a clock. In shift mode ``scan_en`` opens every clock gate and ``test_mode`` bypasses
the reset synchronizer. Clock gates are instantiated in the RTL for each lane, the operand
file halves, the triangle-constant unit, the staging writer, the crossbar FIFOs and the
counters. With no triangle in flight every one of them is closed, which keeps idle
standard-cell power within 15% of the sustained-workload figure.

Size and lane count
-------------------

The cell count was measured at the first synthesis for every lane count (run 1 in
``runs/``).

=====  ============  ================  ============================
LANES  Cells (flat)  Std-cell area     triangle_cycles x lanes
=====  ============  ================  ============================
3      88,051        12,735 um2        117.15 x 3 = 351
4      99,206        13,994 um2        88.00 x 4 = 352
5      109,880       15,690 um2        71.00 x 5 = 355
=====  ============  ================  ============================

LANES = 3 comes nearest the specification's estimate of 52,000 cells and is the built
value. It is still well above the estimate. An FMA maps to about 6,600 cells, because its
second stage needs a prefix adder to close 1,111 ps, and the flip-flop operand file with
its clock gate per word is about 7,900 cells a lane. Every lane-dependent size follows from
S = ceil(32 / LANES), which is 11 at three lanes.

Floorplan
---------

The outline is a 2:1 rectangle, taller than wide, so that data flows west to east across
the short side and the lanes stack north to south. The core is sized at 52% starting
utilization from the netlist:

* standard cells 12,735 um2, plus 1,505 um2 for the scan flops (20,650 flops, each SDFHx1 is
  0.073 um2 larger than the DFFHQNx1 that synthesis maps),
* macros 4,936 um2 (two 128x64, four 256x64 and four 256x32),
* core area (12,735 + 1,505 + 4,936) / 0.52 = 36,877 um2, so a width of 135.8 um,

which rounds up to the placement grid as a core of 136.08 x 272.16 um (37,036 um2) in a die
of 140.40 x 276.48 um. Utilization is 51.8% at the floorplan and 52.9% after placement,
taps and repair buffers included (run 3).

The core is cut into five bands from south to north. Each bank band is 55.08 um tall and
holds one bank of the plane store, 42 um tall, with 6.5 um of rows above and below. The
middle band of 51.84 um holds the two staging macros, flush with the west edge next to the
vertex pins with their pins facing east, and the triangle-constant unit and
``vertex_stage``. The three lanes and the register block fill the rows west of the bank
column.

============================  ====================  ============================================
Item                          Place (um)            Reason
============================  ====================  ============================================
Bank band n                   y = 2.16 + 55.08 n    Bank n beside port n, n = 0, 1 (south), 2, 3
Middle band                   y = 112.32 to 164.16  Staging and triangle-constant unit
256x64 (A, B), mirrored       x = 83.38 to 100.10   Pins face east into the strip
256x32 (C)                    x = 114.48 to 122.84  Pins face west into the strip
Strip between the two         14.38 wide            Bank registers and hold buffers, at least 10
Crossbar channel              x = 122.84 to 138.24  Port FIFOs beside the east pins
Staging macros, mirrored      x = 2.16 to 18.88     Pins face east, next to the vertex pins
============================  ====================  ============================================

Macros are placed by query on a grid of 0.432 x 2.16 um, so that their M4 pins land on
tracks, with a 2 um halo. A macro's pins never face the back of another macro, because the
macros block M1 to M4 over their whole area.

Pins are placed by interface and edge on M4 (east and west) and M5 (south): the vertex
stream, ``clk`` and ``rst_n`` on the west edge in the middle band, the four plane ports,
the record and the release on the east edge in the order of the interface document, and the
AHB slave, ``hclk``, ``hresetn`` and the test pins on the south edge. The 577 east pins use
about 13% of the edge's M4 slots.

Power grid
----------

VDD and VSS run as M1 and M2 followpin rails, M5 vertical straps every 10.8 um (0.12 um
wide), M6 horizontal straps every 5.4 um (0.288 um wide) and M7 vertical straps every
21.6 um (0.544 um wide). The M7 straps run to the die edge and are the block's supply pins,
where the chip grid meets the block. Nothing is drawn above M7. Over each macro, M5 straps
every 2.7 um cross the macro's M4 supply rails. The M6 to M7 vias use a cut pitch of
0.078 um, because the default via array puts cuts 34 nm apart where the kit's rule wants 45.

The pitches come from the tracks, not from the drop. With the M7 straps fed from above, the
static drop is what the grid below M7 adds. At about 5 uA/um2 (100 mW at 0.7 V over the
core), M6 straps 5.4 um apart spanning 21.6 um between M7 straps drop about 2 mV, M5 straps
10.8 um apart spanning 5.4 um about 1 mV, and rails and vias about 3 mV. That is about 6 mV,
or 0.9% of the supply, against the specification's 3% (plan 2%). On the routed design
``signoff`` measured 1.36% on VDD and 1.56% on VSS at the workload's power (run 7), and
1.26% and 1.20% in run 10, with the SRAMs at the specification's estimates, so the estimate
was low by about a third to a half.

Power takes 4.7% of the M5 tracks, 12.9% of the M6 tracks and 5.5% of the M7 tracks, which
leaves M5 and M7 to the staging read-out bus, the constant broadcast and the crossbar paths
that run north and south. After final route signals take 16.0%, 3.7% and 2.2% of them (run
10, the track table of ``make checks``, which counts a track as power within spacing of a strap
and signals as routed wire length over track length):

=====  ==========  ======  ==========  ======  =======  ======
Layer  Direction   Tracks  Track (mm)  Power   Signals  Free
=====  ==========  ======  ==========  ======  =======  ======
M5     vertical    2,925   808.70      4.68%   16.00%   79.32%
M6     horizontal  4,320   606.53      12.90%  3.66%    83.45%
M7     vertical    2,194   606.60      5.47%   2.16%    92.37%
=====  ==========  ======  ==========  ======  =======  ======

Clock structure
---------------

``clk`` reaches 20,425 registers, 433 clock gates and the ten macros. ``hclk`` reaches the
227 registers of the register block's fabric side. The clock gates are written in the RTL
as a latch and an AND (``clock_gate``), which synthesis maps to ``ICGx2_ASAP7_75t_L``. There
is one for each operand word of a lane, because a gated word needs no write multiplexer,
and one for each group of registers that loads together elsewhere. With no triangle in
flight every gate is closed, and 300 registers (the port handshakes, the request valids,
the tag allocation and the synchronizers) run on the free clock.

The tree is built after placement, estimated on M5 wires. The macros' clock pins are taken
off the net first and hung on the register tree next to a nearby clock gate afterwards, so
that they are clocked with the registers that talk to them.

The tree builder (``clock_tree_synthesis``) makes the ungated part: a BUFx12 root, BUFx12 and
BUFx8 levels, and BUFx12 leaves of up to 30 sinks within 50 um, whose sinks are the gates'
clock pins and the 300 free registers. Below every gate it builds a small tree of its own, and
it balances the gates' clock pins by its own estimate of those subtrees, with delay buffers in
front of the gates whose subtrees it takes for shallow. That estimate is far off here. In run
10 the triangle unit's FMA group (357 registers, three levels below its gate) landed at 426 ps
at the slow corner, and lane 2's operand words (32 registers, two levels below the gate, five
delay buffers in front of it) at 558 ps, so the register arrivals spread over 209 ps and the
group means over 127 ps. Three things are done about it.

* Small groups on one level. A gate of up to 40 registers whose leaves clock registers only is
  made to drive one BUFx12 at its registers' centre, or two where they spread over more than
  40 um (width and height added), one over each half. The tree builder gives such a gate a
  buffer with four leaves of eight below it. One buffer over a wider group reached 78 ps of
  clock slew at the slow corner (run 11, trial B). This takes about 1,160 buffers out of the
  gated branches.
* No dummy loads. The builder's dummy loads (1,022 inverters in run 10, some of them SLVT
  CKINVDCx16) only even out leaf delays, and they toggle with the clock, so none are used.
* Group balancing. Each group (the registers below a gate, or the free registers on one leaf)
  is brought towards the mean of all ``clk`` registers, one step a round, with the arrivals
  estimated after each round. A head (the gate or leaf buffer) more than 20 ps early gets a
  BUFx2 in front of it, about 37 ps at the slow corner. A head more than 20 ps late moves up
  past the buffer that drives it, where that buffer is no slower than the head is late plus
  20 ps and stands within 30 um, or else to a nearby net of the ungated tree that reaches it
  earlier. A head joins a net only while that net's sinks see at most 60 ps of slew at the
  slow corner in the last estimate, and a net takes at most two heads a round, since each head
  adds its clock pin to a net that feeds other branches and a round judges every head on the
  estimate made before it. A register left on a leaf buffer of its own gets BUFx2s in front of
  it, because one BUFx4 with one load comes up to 70 ps before a leaf of thirty. Buffers left
  without loads are removed.
* Slow tree nets. The tree builder times its nets with ideal clocks, and with the tree built
  some of its upper nets reach buffers far apart from one driver, so that their far sinks see
  several times a leaf's slew. Before the balancing, every clock net below the port whose sinks
  see more than 100 ps at the slow corner is cut in two along the longer side of its sinks, the
  driver keeping one half and a buffer of the same size, fed from the driver's input, taking
  the other, so that every sink keeps its number of levels. This repeats until no such net is
  left. The stage's report gives the worst slew at the gates' and tree buffers' inputs.

The tree builder's own options for this (``-balance_levels``, ``-delay_buffer_derate``,
``-no_insertion_delay``) were tried first at the tree stage and changed nothing or made the
spread worse (run 11). A first balancing that moved each head in one step to the tree net
whose arrival matched diverged, because many heads moved at once onto the same upper nets and
slowed them. The stepwise rounds converge in six or seven.

Every clock gate takes ``clk`` or ``hclk`` directly, so no gated group sits behind another,
and the operand words' gates are one gate deep like the lane gate. After the tree, every flop
or gate more than 40 um from its leaf buffer moves to the nearest leaf of the same branch
within 25 um, or to a new BUFx4 beside it, and every leaf buffer goes to the centre of its
sinks (run 9: a lane leaf 30 um from its 21 flops reached 60.9 ps of clock slew). After the
repairs, a leaf whose flops estimate over 50 ps of slew at the slow corner gets a BUFx16f.

Sign-off holds each register on a path from or to a port within 55.5 ps (5% of the period)
of the mean latency of all ``clk`` registers, a latency being midway between the early and the
late arrival. The flow takes the same set of registers (every ``clk`` register on a port path,
the AHB side's snapshot and the scan ends included) and the same latency and mean, from the
SDC's clock-arrival helpers, and prints its figure at the tree stage and in each ECO round.
With the groups balanced no port branch needs buffers of its own.

After the tree the SDC is read again with the tree built, so that the port budgets count from
the mean arrival at the registers, and the scan chains are ordered again (see Scan). Setup is
then repaired, and hold only to zero slack, since the route stage repairs hold again with
12 ps of margin on global-route parasitics. Both hold repairs may use the HB delay cells. No
HB cell stands in the design before the tree stage's hold repair: the 881 that release 1.0's
notes counted before it came from reading that repair's own summary line ("Inserted 533 hold
buffers"), which counts fewer cells than it places (run 10: 1,414 HB cells after it, none in
the tree database before it). What is still missed after routing is repaired by the ECO stage
on the routed database: signal slew from 290 ps (the cells allow 320), port registers more
than 35 ps off the mean, setup up to 20 ps of margin and hold up to 9 ps, on the route stage's
extraction. A clock net on which a register's clock pin sees more than 55 ps of slew at the
slow corner is cut in two along the longer side of its sinks, with a second buffer of the
same size for one half. Sign-off's limit is 60 ps at the typical corner, and the slow corner
reads 7 to 21% higher on such pins. The slew on these nets comes from the wire's resistance
(run 12: a 25 ps edge at the BUFx12 and 73 ps at its far flops), so a larger driver would not
help. A clock net on which a clock gate's or tree buffer's input sees more than 150 ps at the
slow corner is cut the same way; sign-off holds those pins to the cells' 320 ps at every
corner. The split buffers land among dense flops, where the router could not clear its markers
with the old wires in place, so a first round that splits routes every signal net again from
the global route's guides. The stage runs again on its own routed database and extraction
while a round ends with a miss, and later rounds route only the nets they touch (run 13).

Spare cells
-----------

For later metal-only changes, 82 groups of spare gates stand on a grid of 16 rows (17.01 um
apart) by 6 columns (24.3 um apart, counted from the bank strip's centre), so that the lanes,
the gaps between the bank macros, the bank strip and the crossbar channel each hold some.
Points on a macro or its halo are left out. Each group is a NAND2x1, a NOR2x1, an INVx1, a
BUFx2 and an AO22x1 in RVT, with every input on the group's own TIELO cell and the outputs
open. The kit has no two-input mux, so the AO22 with the group's inverter on the select
serves as one. That is 492 cells, about 0.5% of the standard cells. The logic gates carry
``dont_touch``, which keeps the repairs and the removal of unloaded buffers off them; no spare
flop is placed, because a ``dont_touch`` flop stops the tree builder. The groups go in at the
tree stage after the chain order and the removal of unloaded buffers, and ``make
spare-cells`` checks after routing that every listed one is still there, tied and
``dont_touch``. Their places are listed in the release folder.

Scan
----

Every flip-flop but the two of the reset synchronizer is swapped for SDFHx1 in the
database, and eight chains are stitched by location after global placement. Chain 7 holds
only the 227 ``hclk`` registers, so no chain crosses a clock. Chains 0 to 6 hold 2,909 or
2,910 ``clk`` registers each (run 10), in height bands. SDFHx1 has only an inverted output, so every
stage inverts. No chain ends on the first stage of a synchronizer.

A chain needs no lockup latch, because none crosses a clock. Shift mode runs on the same
tree, so a hop between two leaf nets is a hold path across the tree's spread. Once the tree
is built, each chain is ordered again by leaf net: the flops of one leaf follow each other,
and the leaves follow in nearest-neighbour order from ``scan_in``. A hop into a leaf clocked
more than 5 ps after the one it leaves misses hold at the fast corner by about that much, so
such a hop counts 4 um for each ps over in that order, and the chain runs from late leaves to
early ones where they lie close. This is done after the group balancing, whose arrivals it
reads. The chain keeps its flops and its last flop, and the new order is written to
``build/cts/chains.txt``, which the scan shift check reads. In run 7, where the chains kept their placement order, 16,806 hops
crossed leaf nets, scan inputs were 1,439 of the 1,611 hold misses before repair, and the
repair added about 16,300 delay cells. In run 8, 2,749 hops cross leaf nets and the repair
after the tree added 1,345 hold buffers.

RTL freeze
----------

The RTL is frozen at commit ``67512cf``, the last RTL change (``vtx_first`` on the vertex
stream, from the second review). The routed design of run 7 is built from it and met
timing in ``func`` at both corners without an RTL change, so none was called for. A later
RTL change needs a reason from a report, a review or a failing test, and is listed here
with it.

At the freeze the die is 140.40 x 276.48 um (38,818 um2) and the core 136.08 x 272.16 um
(37,036 um2). The floorplan keeps that outline for every later netlist.

Changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Reason
   * - ``c0cee32``
     - ``clock_gate`` written as a latch and an AND in place of the kit cell, which
       synthesis now maps
     - The ``rtl`` check read the kit cell as a black box (run 7)
   * - ``c0cee32``
     - Gates on the tag table, the crossbar's request, queue and return registers, the
       lanes' load registers and the staging counts
     - Idle power 16.5% against 15% (run 7). These groups were 800 of the 1,079 flops
       clocked at idle.
   * - ``a698ad3``
     - The SRAM wrappers take the core reset for their one-access assertion alone (the
       netlist is unchanged)
     - The assertion fired from a random start before the core reset acted
   * - ``b85299d``
     - The crossbar's request gate output is named ``request_clk``, since a queue entry's
       gate output of the same name hid it
     - Lint warning on the hidden name (the logic is unchanged)

Release 1.2
-----------

Release 1.2 changes two things through metal and via layers alone, on release 1.1's base
layers. STATUS.busy also covers the crossbar and the tags, and the ID register reads
0x50530002, whose low byte is the revision (interface document, Registers). A power manager
that stops ``clk`` must not leave accepted requests, undelivered planes or announced tags
inside it. In release 1.1 busy read 0 in those cases, and an interpolator could then wait
for a plane that only a running clock would deliver. The interface document (Registers)
gives the conditions under which a read of busy allows the clock to stop.

Every cell, its place and orientation, the fillers, decaps and taps, the tree, the chains,
the ports, the pin order, the outline and the timing budgets stay as release 1.1 has them.
So rtl/, tb/ and the flow stay as they are, and ``make`` rebuilds release 1.1's final
database exactly. The RTL and test changes are patches in ``eco/`` that ``make patched``
applies to a copy in ``build/patched``, which is synthesized on its own (``make
eco-synth``). The ECO itself is ``eco/release_1_2.eco``, a list of nets and the pins that
each joins, which ``flow/metal_eco.tcl`` applies to the rebuilt database with the spare cells
of release 1.1. It has its own sign-off configuration, ``signoff/plane_setup_eco.toml``, with
the same limits and a frozen table that holds the base layers.

The RTL change is one line in the top. The snapshot register ``u_csr_ahb.snapshot_busy``
takes ``core_busy | crossbar_busy | (tags_in_use != 0)`` on the core side, so all three terms
come through one snapshot and the crossing is unchanged. The crossbar's ``busy`` had no load
in release 1.1, and synthesis removed it, so the netlist has no such net. The ECO builds the
term from the crossbar's own registers: per port ``entry_valid``, the two bits of
``queue_fill`` and the three of ``credit_used``. These 24 flops stand east of the bank column
between y = 41 and 75 um, and ``tags_in_use``, ``core_busy``'s inverter and the snapshot
register stand together near (70, 20) um, so the longest new run is about 110 um.
``scripts/netlist_cone.py`` prints the snapshot register's input cone in both synthesized
netlists, and the only difference is the two new terms.

The flops give their inverted outputs, so each port's six leaves go through two AO22 cells used
as AND gates, two NAND2 and a NOR2 to the port's idle term, in two groups beside the port's
flops, and an inverter turns it into the port's busy. Two NOR2 and a NAND2 join the four ports,
the six tag bits take the same five-gate form near the register block, and a NOR2 and a NAND2
there add ``core_busy`` and drive the snapshot register. That is 34 spare gates from 12 groups.
The ID change uses 8 more from 3 groups on the south edge: word 0 is decoded from the address
buffers and the read decode's own OR gates, and ANDed with the read transfer, which clears bit 0
and sets bit 1 at the inputs of the AND cells that take ``hresetn``. No register is added,
removed or renamed, so ``equiv`` and ``rtl`` can prove the patched netlist against the patched
RTL.

The new OR ends at one core-domain register with a full cycle, and the ID bits start at the
AHB address, which has 1.0 ns of input budget. A timing miss would be repaired with spare
buffers or routing only. A gate of release 1.1 whose output is no longer read stays where it
is with its inputs.

After a fabric reset, busy and core_ready both read 0 until the first copy from the core,
about 13 ``hclk`` cycles later, so busy is defined only while core_ready reads 1. This needs
no gates.

The next base-layer release synthesizes the patched RTL from scratch. Release 1.1 placed no
spare flop, so a later change that needs state cannot be made in metal (Release 1.3 below
places them).

The patches, the ECO script and its configuration were removed from the head when release 1.3
took the change into rtl/ (Release 1.3 below). Commit ``2cc4046`` holds them, and a checkout
of it builds release 1.2 with ``make signoff``.

Release 1.3
-----------

Release 1.3 is a base-layer release. It takes release 1.2's function into the RTL and then
recovers power and area from the clock tree and the hold repair, which do no computing. The
function, the outline, the pin order, the port budgets and the macros' places stay as they are.

It comes in two steps. In the first, rtl/ and the testbench take release 1.2's patches, with
one difference: ID reads 0x50530003, since the second base layers are the third revision
(interface document, Registers). The three faults that drop a term of STATUS.busy move into
``signoff/plane_setup.toml`` and edit ``rtl/plane_setup.sv``. ``make signoff`` at the head
now builds release 1.3 from synthesis, and releases 1.1 and 1.2 are built from their own
commits (README, Releases). Release 1.1's ``[[rebuilt]]`` entries leave the configuration,
because the new read mux and busy terms move the timing models. No layout is built in this
step. Beside the fold, release 1.2's final database is broken down, read-only: standard-cell
power by class at the workload and at idle, the hold cells by the stage that placed them and
by path class, the groups' arrival under the tree stage's wire model, the clock report's and
the extraction, the extracted resistance and capacitance per layer, and the level under each
gate. The idle power script now reads the final database's own extraction, so that the power
targets rest on extracted figures and not on placement estimates.

In the second step the testbench is locked in its folded form, and the flow changes that
recover power and area are judged from that record and the clock report:

* one wire model, with per-layer values measured from the extraction, for the route stage's
  estimate, the tree stage and the clock report
* a stronger gate cell at the centre of each word group, which removes a level of the tree if
  the clock slew stays within its limit, judged on idle power as well
* hold repaired where the parasitics are right, with the ECO stage's round test and miss count
  at the release's own setup and hold figures
* smaller drives and higher thresholds on paths with slack well above the margin
* about one spare flop in each spare group, with its data tied, its clock from the nearest
  leaf and a place in its nearest chain, so that the clock report, the scan check and
  sign-off's constrained check see it as any other flop

========================================================  ===============  ==================
Item                                                      Release 1.2      Release 1.3
========================================================  ===============  ==================
Standard-cell power at the workload, typical corner       24.360 mW        at most 23.1 mW
Clock group at the workload                               3.660 mW         at most 3.1 mW
Idle standard-cell power                                  2.573 mW         at most 2.3 mW and
                                                                           12% of workload
Hold buffers and HB cells, share of standard cells        2.2%             at most 1.0%
Gated-group means at SS, after the tree and at the end    134.5 / 87.9 ps  at most 60 ps
``clk`` register spread at SS, after the tree and end     138.5 / 94.5 ps  at most 100 ps
Mean ``clk`` insertion delay at SS                        457 ps           at most 400 ps
Standard-cell area, spare gates and flops counted         15,059 um2       at most 14,750 um2
Setup at SS, hold at FF in both modes                     +26.0 / +8.9 ps  at least +20 / +5
Port skew at SS                                           37.7 ps          at most 45 ps
========================================================  ===============  ==================

The release 1.2 power figures in this table are the placement estimates of run 17. On the
extraction with propagated clocks (run 18) the same database reads 25.022 mW at the workload,
4.597 mW in the clock group and 3.029 mW at idle (12.1%), and the power targets are set from
those before step 2 changes the flow. The tree-stage register spread must also lie within 15 ps of
the final one. Everything else stays at SIGNOFF PASS.
