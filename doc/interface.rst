Plane setup unit: interface
===========================

The plane setup unit (``plane_setup``) takes post-clip triangles on a vertex stream and
answers plane requests from four interpolators. Every core port is synchronous to ``clk``
and meets the port budgets of the integration notes (Timing budgets); a ready input such as
``ip_tri_ready`` reaches its registers through a few gates in the cycle that it arrives. The register block is an AHB-Lite slave on ``hclk``.
This document gives everything that is visible at the ports and registers, so that a
testbench can be written from it together with the reference model in ``model/``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  =========================================================
Port           Dir   Width  Description
=============  ====  =====  =========================================================
``clk``        in    1      Core clock, 1,111 ps
``rst_n``      in    1      Core reset, active low, asynchronous assertion
``hclk``       in    1      Fabric clock, 2,500 ps, asynchronous to ``clk``
``hresetn``    in    1      Fabric reset, active low, synchronous to ``hclk``
``scan_en``    in    1      Scan shift enable, opens every clock gate
``test_mode``  in    1      Bypasses the core reset synchronizer
``scan_in``    in    8      Scan chain inputs (chain 7 is the ``hclk`` chain)
``scan_out``   out   8      Scan chain outputs
=============  ====  =====  =========================================================

Vertex stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  =========================================================
Port           Dir   Width  Description
=============  ====  =====  =========================================================
``vtx_valid``  in    1      Beat valid
``vtx_ready``  out   1      Beat accepted when both are high
``vtx_data``   in    64     Header or two vertex words
``vtx_last``   in    1      Last beat of the triangle
``vtx_first``  in    1      First beat (header) of the triangle
=============  ====  =====  =========================================================

Plane ports (east edge, n = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
``ipn_req_valid``      in    1      Plane request valid
``ipn_req_ready``      out   1      Request accepted when both are high
``ipn_req_tag``        in    5      Triangle tag
``ipn_req_attr``       in    5      Scalar index k
``ipn_plane_valid``    out   1      Plane valid
``ipn_plane_ready``    in    1      Plane taken when both are high
``ipn_plane_data``     out   96     {C, B, A}, A in bits 31:0
``ipn_plane_tag``      out   5      Tag of the request
=====================  ====  =====  ==================================================

Triangle record and tag release (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
``ip_tri_valid``       out   1      Record valid
``ip_tri_ready``       in    1      Record taken when both are high
``ip_tri_tag``         out   5      Tag of the triangle
``ip_tri_count``       out   6      Scalar count N, 0 for a degenerate triangle
``ip_tri_degenerate``  out   1      Zero area, or the reciprocal or an edge term overflows
``ip_tri_plane``       out   96     {C, B, A} of the 1/w plane, zero when degenerate
``ip_release_valid``   in    1      Release valid
``ip_release_ready``   out   1      Release accepted when both are high
``ip_release_tag``     in    5      Tag to release
=====================  ====  =====  ==================================================

AHB-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ==========================================================
Port               Dir   Width  Description
=================  ====  =====  ==========================================================
``ahb_sel``        in    1      HSEL
``ahb_addr``       in    12     HADDR, byte address, bits 1:0 ignored
``ahb_trans``      in    2      HTRANS, NONSEQ (2) and SEQ (3) are transfers
``ahb_write``      in    1      HWRITE
``ahb_size``       in    3      HSIZE, every access is taken as a word access
``ahb_wdata``      in    32     HWDATA, in the data phase
``ahb_ready``      in    1      HREADY of the bus
``ahb_rdata``      out   32     HRDATA
``ahb_readyout``   out   1      HREADYOUT, always high (no wait states), also in reset
``ahb_resp``       out   1      HRESP, always OKAY (0)
=================  ====  =====  ==========================================================

Every core-port ``valid`` and ``ready`` output is low from the assertion of ``rst_n`` until
every core register has left reset, so no core port accepts a transfer while the logic
behind it is in reset.

Vertex stream format
--------------------

A triangle is one header beat followed by its three vertices. The header carries the
scalar count N in ``vtx_data[5:0]``; the other bits are ignored. Each vertex holds the words
x, y, q (the vertex 1/w) and the scalars s0 to s(N-1), all FP32, packed two words a beat
with the lower word in bits 31:0. A vertex takes P = ceil((3 + N) / 2) beats, and when
3 + N is odd the upper half of its last beat is ignored. The triangle is 1 + 3P beats long
(55 beats at N = 32). ``vtx_first`` is high on its header and ``vtx_last`` on its last
beat.

For example, with N = 2 a vertex is x, y, q, s0, s1 in three beats:
{y, x}, {s0, q} and {unused, s1}.

Vertex positions are expected on a grid of 1/256 pixel, which means that x and y are
multiples of 2^-8 with a magnitude below 2^15 (32,768 pixels). Zeros and denormals, which
read as zero, are on the grid. There, coincident or exactly collinear vertices always give a
degenerate record. Off the grid the unit computes as usual, but exactly collinear vertices
may leave a tiny nonzero doubled area and are then not flagged degenerate.

A triangle is dropped and counted in FORMAT_ERRORS when

* N is 0 or above 32,
* ``vtx_first`` is low on the header or high on a later beat,
* ``vtx_last`` comes on the header or before the expected last beat, or
* ``vtx_last`` is low on the expected last beat. Beats are then discarded up to and
  including the next beat with ``vtx_last``.

The beat after a beat with ``vtx_last`` is always taken as a header, and so is the first
beat after a reset. A dropped triangle gives no record. Note that the count and
``vtx_first`` checks happen at the header, so a bad header is dropped together with the
beats that follow it up to ``vtx_last``. A later beat with ``vtx_first`` does not start a
new triangle, and its triangle is dropped at ``vtx_last``.

Arithmetic
----------

Every operation is an FP32 fused multiply-add with a single rounding to nearest even.
Denormal inputs are read as zero of the same sign. A result whose magnitude after
rounding is below 2^-126 is flushed to zero with the sign of the exact result. Overflow
gives infinity. A NaN input, infinity times zero and the difference of two infinities
give the quiet NaN 0x7FC00000. A multiply is fma(a, b, -0) and a subtraction x - y is
fma(x, 1.0, -y), so that an exact zero keeps the IEEE sign rules.

The plane of a scalar u with vertex values u0, u1 and u2 is formed in eleven operations:

====  ============================================
Step  Operation
====  ============================================
1-3   p_i = u_i * q_i
4     d1 = p1 - p0
5     d2 = p2 - p0
6     t = d1 * ea1
7     A = fma(d2, ea2, t)
8     t2 = d1 * eb1
9     B = fma(d2, eb2, t2)
10    t3 = fma(-A, x0, p0)
11    C = fma(-B, y0, t3)
====  ============================================

The plane P(x, y) = A x + B y + C gives u/w in the vertices' screen coordinates. The
record's plane is the same sequence with u = 1, which gives 1/w. The edge terms, the
doubled area and the reciprocal are given in the plan, with the degenerate rule. The
reference model reproduces every result bit for bit.

Tags, records and requests
--------------------------

The 1,024 planes are held in 32 slots of 32 planes, and a tag names a slot. The plane of
scalar k of tag t lives in bank k mod 4 at row 8t + k/4. Each tag is in one of four states.

=============  =======================================================================
State          Meaning
=============  =======================================================================
FREE           May be allocated
COMPUTING      Allocated to a triangle whose planes are being computed
ANNOUNCED      Record taken by the interpolators; requests and a release are legal
DRAINING       Released; waits until every request accepted before the release has
               read its bank
=============  =======================================================================

A tag is allocated when its triangle starts in the triangle-constant unit. The unit takes
the lowest-numbered FREE tag, and only while fewer tags than CONTROL.tag_limit are out of
the FREE state. Every accepted triangle gives exactly one record, in stream order. The
record is offered once every plane of its triangle is written, and a degenerate triangle's
record once every earlier record has been offered. The tag becomes ANNOUNCED at the end of
the cycle in which the record is taken.

A request is judged in the cycle after it is accepted, against the tag state in that
cycle. It is legal when the tag is ANNOUNCED and the scalar index is below the count.
A legal request returns the plane. An illegal one is counted in REQUEST_ERRORS and
returns an all-zero plane with the request's tag. Each port returns planes in its own
request order. Without contention the plane is valid at most five cycles after the
request was accepted: a request accepted in cycle t gives ``ipn_plane_valid`` in cycle
t + 5 or earlier, with the port's output FIFO empty. The design takes exactly five cycles. A
port holds up to four planes and three queued requests, so it sustains one plane a cycle.
An interpolator must take its planes without waiting for a later record. Otherwise
draining tags can wait on requests queued behind its full FIFO while it waits for a record
that needs one of those tags, and the unit stops for good.

A release is legal when the tag is ANNOUNCED in the cycle of the release. The tag then
drains and becomes FREE when every legal request accepted for it has read its bank. An
illegal release is counted in RELEASE_ERRORS and has no other effect.

Where requests meet
-------------------

============================================  ==============================================
Case                                          Outcome
============================================  ==============================================
Lane write and port read on one bank          The write goes first, the read waits
Two ports on one bank in one cycle            Round robin between the ports
Two lanes on one bank in one cycle            Round robin, the other lane waits (not visible
                                              at the ports)
Request and release of its tag, same cycle    The request is illegal
Request before the release of its tag         Legal, returns the released triangle's plane
Request in the cycle of the record transfer   Legal (judged one cycle later)
Release in the cycle of the record transfer   Illegal (the tag is not yet ANNOUNCED)
Release of a tag that is not ANNOUNCED        Illegal, counted, ignored
CONTROL write while a triangle is in flight   Applied once the triangle's last beat has been
                                              taken, so every triangle is processed under one
                                              configuration. tag_limit governs every
                                              allocation after the core applies it, also of
                                              triangles staged before
A transfer while its domain is in reset       Core ports: valid and ready are low, so none
                                              happens. AHB: ignored, HREADYOUT stays high
============================================  ==============================================

Registers
---------

Registers are 32 bits wide at word addresses. Unmapped addresses read as zero, and writes
to read-only or unmapped addresses are ignored.

=======  ===============  ======  ===========  =================================================
Offset   Name             Access  Reset        Fields
=======  ===============  ======  ===========  =================================================
0x000    ID               RO      0x50530003   [7:0] revision, [31:8] 0x505300
0x004    LANES            RO      LANES        [2:0] number of setup lanes
0x008    CONTROL          RW      0x00002001   [0] enable, [13:8] tag_limit
0x00C    STATUS           RO      0            [0] core_ready, [1] busy, [13:8] tags_in_use
0x010    TRIANGLES        RO      0            Records taken
0x014    DEGENERATE       RO      0            Degenerate records taken
0x018    FORMAT_ERRORS    RO      0            Triangles dropped at the stream
0x01C    REQUEST_ERRORS   RO      0            Illegal plane requests
0x020    RELEASE_ERRORS   RO      0            Illegal releases
=======  ===============  ======  ===========  =================================================

CONTROL.enable set to 0 keeps ``vtx_ready`` low at the next header, and the triangle in
progress completes. CONTROL.tag_limit bounds the tags out of the FREE state; 0 and values
above 32 act as 32. Other bits read as zero, and writes to them are ignored.
STATUS.core_ready is high once the core is out of reset and has applied a configuration.
STATUS.tags_in_use counts the tags that are not FREE. The counters wrap at 2^32 and are
cleared only by ``rst_n``. A dropped triangle is counted in FORMAT_ERRORS when the staging
writer takes the beat that decides the drop, which waits while no staging half is free.

Counters and status are kept in the core domain and copied to the fabric side over and
over, so a read shows the core as it was up to 11 ``hclk`` cycles before its address phase
began. CONTROL is sent to the core after every write, after ``hresetn`` ends and after the
core leaves reset. After ``rst_n`` ends, ``vtx_ready`` stays low until the core has
received this copy. A write reaches the core, and is applied if the vertex stream is
between triangles, within 13 ``hclk`` cycles after its address phase began. Otherwise it
is applied once the triangle's last beat has been taken.

STATUS.busy is high while a triangle is in staging, in the triangle-constant unit, in the
lanes or in the record queue, while the crossbar holds an accepted request or a plane that
its port has not taken (a queue entry, a credit in use or an output entry), and while any
tag is out of FREE. Busy is defined only while STATUS.core_ready reads 1. After a fabric
reset both read 0 until the first copy from the core, about 13 ``hclk`` cycles later, even
with work inside. A power manager may stop ``clk`` after a read that shows busy low with
core_ready high if no beat, request or release was accepted in the 11 ``hclk`` cycles
before that read's address phase began, and if ``vtx_valid``, every ``ipn_req_valid`` and
``ip_release_valid`` stay low from the start of that read until ``clk`` runs again. The
unit then holds no triangle, no accepted request, no undelivered plane and no tag out of
FREE. A read alone is not enough, because a transfer accepted shortly before it may not
show in it yet. The unit has no clock request, so ``clk`` must run again before any of
those inputs rises. A CONTROL write made while ``clk`` is stopped is applied after the
restart.

The ID register's low byte is the revision, which changes with every new set of masks.
A driver that reads revision 0x01 must not take busy low as a sign that the crossbar is
empty or that every tag is FREE.

========  ==========  ====================================  ===================================
Revision  ID          Releases                              STATUS.busy covers
========  ==========  ====================================  ===================================
0x01      0x50530001  1.0 and 1.1, first base layers        staging, constants, lanes, records
0x02      0x50530002  1.2, metal change of those layers     the above, the crossbar and the tags
0x03      0x50530003  1.3, second base layers               the above, the crossbar and the tags
========  ==========  ====================================  ===================================

Resets
------

A core reset alone empties the staging macros, the lanes, the record queue and the port
FIFOs, returns every tag to FREE and clears the counters. The register block keeps CONTROL
and sends it again when the core leaves reset.

A triangle that the source was sending when ``rst_n`` was asserted is lost. If the source
goes on with the rest of it after the reset, the first of those beats is taken as a header
without ``vtx_first``, so the rest is dropped up to its ``vtx_last`` and counted as one
format error. For example, the last 7 beats of a 32-scalar triangle, the first of them
reading as N = 1, would otherwise pass as a whole triangle.

A fabric reset alone returns CONTROL to its default and clears the shadows of the counters,
which are refreshed from the core afterwards. The default configuration is sent to the core
and applied between triangles, so triangles in flight are not disturbed. HREADYOUT stays
high during the reset, and an address phase in the first ``hclk`` cycle after ``hresetn``
rises is accepted.

East-edge pin order
-------------------

The pins on the east edge are placed from south to north in the order below, and the
interpolators follow it. Within a bus the bits run from bit 0 upwards.

#. ``ip0_*``: ``req_valid``, ``req_ready``, ``req_tag``, ``req_attr``, ``plane_valid``,
   ``plane_ready``, ``plane_tag``, ``plane_data``
#. ``ip1_*`` in the same order
#. ``ip_tri_*``: ``valid``, ``ready``, ``tag``, ``count``, ``degenerate``, ``plane``, then
   ``ip_release_*``: ``valid``, ``ready``, ``tag``
#. ``ip2_*`` in the same order
#. ``ip3_*`` in the same order

Port n sits beside bank n of the plane store.
