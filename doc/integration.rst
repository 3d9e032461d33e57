Plane setup unit: integration notes
===================================

The plane setup unit (``plane_setup``) is one flat ASAP7 block with ten SRAM macros, built
on the seven metal layers M1 to M7 for a 1,111 ps core clock ``clk`` and a 2,500 ps AHB
clock ``hclk``. The GPU carries eight of them, one per graphics processing cluster, and
every copy is the same block. Its function, ports and registers are given in the
specification and the interface document.

The figures below are those of run 14, the build of release 1.1, unless a row names another
run. Run 14 built commit ``8e5bf5e`` from a clean checkout and an empty build folder by one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, whose whole ``signoff`` run ended in SIGNOFF
PASS, and ``signoff run --release`` at commit ``f0e4b53`` on the same build ended in SIGNOFF PASS
(run record "Run 14: release 1.1 from one clean build"). The pin and strap places were read
from its abstract, which is equal to the byte to release 1.0's (run 10), so the outline, pins
and power grid below hold for both releases. The macros have a typical timing view
only, no power view, and no layout beyond their LEF pins. Timing through them, their
power, the IR drop and the DRC and LVS results over them rest on those models, and such
figures are marked *estimate*.

Outline and views
-----------------

====================  ==============================================================
Item (run 14)         Value
====================  ==============================================================
Die                   140.40 x 276.48 um (38,818 um2), origin at the south-west corner
Core                  136.08 x 272.16 um (37,036 um2), 2.16 um inside every die edge
Metal                 M1 to M7, nothing drawn above M7
Signal pins           M4 on the west and east edges, M5 on the south edge, none north
Supply pins           VDD and VSS, M7 straps over the full die height
Cells                 92,775 standard cells (15,059 um2), 492 of them spare, and ten macros
                      (4,936 um2)
====================  ==============================================================

``make views`` writes the hand-off views from the final database: the GDS, an abstract
LEF, Liberty timing models at the slow, typical and fast corners, the netlist with and
without physical-only cells, the SPEF, and the SDC of each mode. Release 1.1's folder holds
the abstract, the three timing models, the two mode SDCs and the spare cells' places, with a
manifest that gives every view's size and SHA-256, the commit that made them, and whether a
second build of that commit gave the same checksums (for release 1.1 it did, 10 of 10 files).
The GDS, both netlists and the SPEF are given by checksum only and made again by ``make
views`` in a clean checkout of that commit. The abstract blocks M1 to M7 over the whole
outline, so chip wires can cross the block only above M7.

The Liberty models carry the block's own derates (5% OCV, 10% on the SRAMs), because
``write_timing_model`` leaves the SDC's derates out, so the top must not derate the block's
cells again. They are written one corner a session, without the SDC's driving cells, which
``write_timing_model`` would put into every arc, and with each input's slew from those drivers
in their place. A top's driver sees a model pin as the port net's whole capacitance in one
lump, so each input net's delay inside the model is the flat driver-plus-wire delay less what
that driver takes into the lump, and a BUFx4 at the top then gives the flat arrival at every
load (``make check-views-timing``, input setup and clock-to-output within 5 ps of flat timing
at every port and corner).

The models' clock-to-output arcs come from the late paths only, so their minimum
clock-to-output is the longest path's. Hold at the top on a block output must therefore be
timed on the block's netlist and SPEF, not on the model (on run 8's database the model read
``ip2_plane_valid`` 579 ps after the clock where flat timing reads 201 ps at the slow corner).

Pins
----

Every signal pin is a rectangle 0.024 um wide that reaches 0.3 um into the die from its
edge. The tables give the centre of each pin along its edge, in um from the die's
south-west corner, which is y on the west and east edges and x on the south edge. Within
a bus the bits run from bit 0 upwards, so First is bit 0 and Last the top bit. The east edge
follows the order of the interface document (East-edge pin order), with port n beside bank n.

======  =====  ====  ==========================================  =========================================
Edge    Layer  Pins  Pitch (um)                                  Span (um)
======  =====  ====  ==========================================  =========================================
West    M4     70    0.672                                       y 115.068 to 161.436
East    M4     577   0.432 in a plane port, 0.384 in the record  y 5.100 to 271.404
                     and release group
South   M5     106   0.720 for AHB (88), 1.488 for test (18)     x 6.876 to 69.516 and 77.964 to 103.260
======  =====  ====  ==========================================  =========================================

West edge, M4:

===================  ===  ====  ==========  =========
Port                 Dir  Pins  First (um)  Last (um)
===================  ===  ====  ==========  =========
``vtx_valid``        in   1     115.068
``vtx_ready``        out  1     115.740
``vtx_last``         in   1     116.412
``vtx_first``        in   1     117.084
``vtx_data[31:0]``   in   32    117.756     138.588
``rst_n``            in   1     139.260
``clk``              in   1     139.932
``vtx_data[63:32]``  in   32    140.604     161.436
===================  ===  ====  ==========  =========

East edge, M4, from south to north:

========================  ===  ====  ==========  =========
Port                      Dir  Pins  First (um)  Last (um)
========================  ===  ====  ==========  =========
``ip0_req_valid``         in   1     5.100
``ip0_req_ready``         out  1     5.532
``ip0_req_tag[4:0]``      in   5     5.964       7.692
``ip0_req_attr[4:0]``     in   5     8.124       9.852
``ip0_plane_valid``       out  1     10.284
``ip0_plane_ready``       in   1     10.716
``ip0_plane_tag[4:0]``    out  5     11.148      12.876
``ip0_plane_data[95:0]``  out  96    13.308      54.348
``ip1_req_valid``         in   1     60.156
``ip1_req_ready``         out  1     60.588
``ip1_req_tag[4:0]``      in   5     61.020      62.748
``ip1_req_attr[4:0]``     in   5     63.180      64.908
``ip1_plane_valid``       out  1     65.340
``ip1_plane_ready``       in   1     65.772
``ip1_plane_tag[4:0]``    out  5     66.204      67.932
``ip1_plane_data[95:0]``  out  96    68.364      109.404
``ip_tri_valid``          out  1     115.980
``ip_tri_ready``          in   1     116.364
``ip_tri_tag[4:0]``       out  5     116.748     118.284
``ip_tri_count[5:0]``     out  6     118.668     120.588
``ip_tri_degenerate``     out  1     120.972
``ip_tri_plane[95:0]``    out  96    121.356     157.836
``ip_release_valid``      in   1     158.220
``ip_release_ready``      out  1     158.604
``ip_release_tag[4:0]``   in   5     158.988     160.524
``ip2_req_valid``         in   1     167.100
``ip2_req_ready``         out  1     167.532
``ip2_req_tag[4:0]``      in   5     167.964     169.692
``ip2_req_attr[4:0]``     in   5     170.124     171.852
``ip2_plane_valid``       out  1     172.284
``ip2_plane_ready``       in   1     172.716
``ip2_plane_tag[4:0]``    out  5     173.148     174.876
``ip2_plane_data[95:0]``  out  96    175.308     216.348
``ip3_req_valid``         in   1     222.156
``ip3_req_ready``         out  1     222.588
``ip3_req_tag[4:0]``      in   5     223.020     224.748
``ip3_req_attr[4:0]``     in   5     225.180     226.908
``ip3_plane_valid``       out  1     227.340
``ip3_plane_ready``       in   1     227.772
``ip3_plane_tag[4:0]``    out  5     228.204     229.932
``ip3_plane_data[95:0]``  out  96    230.364     271.404
========================  ===  ====  ==========  =========

South edge, M5, from west to east:

===================  ===  ====  ==========  =========
Port                 Dir  Pins  First (um)  Last (um)
===================  ===  ====  ==========  =========
``hclk``             in   1     6.876
``hresetn``          in   1     7.596
``ahb_sel``          in   1     8.316
``ahb_trans[1:0]``   in   2     9.036       9.756
``ahb_write``        in   1     10.476
``ahb_size[2:0]``    in   3     11.196      12.636
``ahb_ready``        in   1     13.356
``ahb_addr[11:0]``   in   12    14.076      21.996
``ahb_wdata[31:0]``  in   32    22.716      45.036
``ahb_rdata[31:0]``  out  32    45.756      68.076
``ahb_readyout``     out  1     68.796
``ahb_resp``         out  1     69.516
``scan_en``          in   1     77.964
``test_mode``        in   1     79.452
``scan_in[7:0]``     in   8     80.940      91.356
``scan_out[7:0]``    out  8     92.844      103.260
===================  ===  ====  ==========  =========

Power grid
----------

The block's supply pins are its M7 straps, which run north and south over the full die
height from y = 0 to 276.48 um. The chip grid connects to them from above, anywhere along
their length. Below M7 the block has its own M6, M5 and rail grid, described in the
specification (Power grid).

=====  =====  ==========  ==========  ======  ===================================================
Net    Layer  Width (um)  Pitch (um)  Straps  Strap centres, x (um)
=====  =====  ==========  ==========  ======  ===================================================
VSS    M7     0.544       21.6        6       12.960, 34.560, 56.160, 77.760, 99.360, 120.960
VDD    M7     0.544       21.6        6       13.856, 35.456, 57.056, 78.656, 100.256, 121.856
=====  =====  ==========  ==========  ======  ===================================================

The first pair is offset 10.8 um, half a pitch, from the core's west edge at x = 2.16 um.
In every pair VSS lies to the west, with 0.352 um between the two straps. The east
18.27 um of the die, over the crossbar channel and the east pins, has no M7 strap. The
supply is 0.7 V.

Clocks and resets
-----------------

========  ==========  ==========  ==========  ================================================
Clock     Pin         func        shift       Registers
========  ==========  ==========  ==========  ================================================
``clk``   west, M4    1,111 ps    10,000 ps   Everything but the register block's fabric side
``hclk``  south, M5   2,500 ps    10,000 ps   AHB slave, CONTROL, transfer copy, counter
                                              shadows
========  ==========  ==========  ==========  ================================================

The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or
carries data held stable under a handshake, so it has a maximum delay (Timing budgets)
instead of a hold check. Both clock trees are inside the block, and their arrivals at the
registers are given below.

============================================  ========================  ========================
Clock tree (``signoff`` unless named)         Release 1.1 (run 14)      Release 1.0 (run 10)
============================================  ========================  ========================
``clk`` mean arrival at its flops, SS/TT/FF   427.0 / 312.4 / 249.5 ps  423.7 / 310.8 / 248.5 ps
``hclk`` mean arrival at its flops            163.2 / 118.9 / 94.5 ps   165.9 / 121.1 / 96.4 ps
``clk`` port skew, limit 55.55 ps             37.8 / 27.6 / 28.2 ps     55.4 / 41.3 / 33.2 ps
``hclk`` port skew, limit 125 ps              5.0 / 4.1 / 3.6 ps        5.1 / 4.4 / 4.2 ps
Clock slew at TT, limit 60 ps                 43.5 ps                   51.8 ps
``clk`` register arrivals at SS, final        413.3 to 507.8 ps         304.8 to 515.6 ps
(``make clock-report``)                       (94.5 ps)                 (210.9 ps)
``clk`` register arrivals at SS, tree stage   430.7 to 569.2 ps         351.6 to 560.7 ps
(``make clock-report``)                       (138.5 ps)                (209.1 ps)
Gated-group means at SS, final                416.3 to 504.2 ps         127 ps apart
(``make clock-report``)                       (87.9 ps)
============================================  ========================  ========================

The tree of release 1.1 drives every gated group from ``clk`` or ``hclk`` on one level, with
BUFx12 leaves and no dummy loads, and balances the groups to the mean (specification,
Clock structure). The ECO stage split nine leaf nets for slew after routing.

Port skew is the largest distance of a port register's clock arrival from the mean.

===========  ======  ==========================================  ===============================
Reset        Active  Behaviour                                   Timing
===========  ======  ==========================================  ===============================
``rst_n``    low     Asserted asynchronously, released through   1,000 ps maximum delay from the
                     the two flops of ``reset_sync``. Holds the  pin, no hold check
                     core ports' valid and ready outputs low.
``hresetn``  low     Synchronous to ``hclk``, used directly as   AHB input budget
                     the AHB slave's synchronous reset.
===========  ======  ==========================================  ===============================

Test
----

The block is signed off in two modes, ``func`` and ``shift``. Every flip-flop but the two
of the reset synchronizer is a scan flop (SDFHx1) on one of eight chains. Chain 7 holds
only the ``hclk`` registers, so no chain crosses a clock and none needs a lockup latch.

=================  ===================  ====================================================
Input              func                 shift, as the tester holds it
=================  ===================  ====================================================
``scan_en``        0                    1, which opens every clock gate
``test_mode``      0                    1, which bypasses the reset synchronizer, so
                                        ``rst_n`` reaches the core directly
``rst_n``          system reset         1 (inactive) while shifting
Functional ports   functional           held or ignored
=================  ===================  ====================================================

=====  ========  =====  ===============  ================  =======================
Chain  Clock     Flops  In               Out               ``scan_out`` polarity
=====  ========  =====  ===============  ================  =======================
0      ``clk``   2,910  ``scan_in[0]``   ``scan_out[0]``   as shifted in
1      ``clk``   2,909  ``scan_in[1]``   ``scan_out[1]``   inverted
2      ``clk``   2,910  ``scan_in[2]``   ``scan_out[2]``   as shifted in
3      ``clk``   2,910  ``scan_in[3]``   ``scan_out[3]``   as shifted in
4      ``clk``   2,910  ``scan_in[4]``   ``scan_out[4]``   as shifted in
5      ``clk``   2,909  ``scan_in[5]``   ``scan_out[5]``   inverted
6      ``clk``   2,910  ``scan_in[6]``   ``scan_out[6]``   as shifted in
7      ``hclk``  227    ``scan_in[7]``   ``scan_out[7]``   inverted
=====  ========  =====  ===============  ================  =======================

The chains are those of run 14, as the tree stage ordered them again by leaf net, and the
project's scan shift check passed on all eight through its final netlist. SDFHx1 has only an inverted output, so every stage inverts and
a chain of odd length returns its bits inverted.

Spare cells
-----------

For a later metal-only change the block carries 82 groups of spare gates, 492 cells in all,
on a grid of 16 rows by 6 columns over the lanes, the gaps between the bank macros, the bank
strip and the crossbar channel (specification, Spare cells). Each group holds one of each
gate in the table below (RVT), with every input on the group's own TIELOx1 and the outputs
open; the logic gates carry ``dont_touch``, and no spare flop is placed. A group's cells are
named ``spare_g<n>_<kind>_0``, for example ``spare_g17_nand2_0``.

``release/1.1/spare_cells.txt`` lists every spare instance with its master, the x and y of
its origin in um from the die's south-west corner, and its orientation, as read from run 14's
final database. ``make spare-cells`` found all 492 there after routing, with their inputs tied
and ``dont_touch`` set (run 14).

===========  ======  ========================================================
Master       Count   Use
===========  ======  ========================================================
NAND2x1      82      two-input NAND
NOR2x1       82      two-input NOR
INVx1        82      inverter, or the select's complement for the AO22
BUFx2        82      buffer
AO22x1       82      AND-OR, a two-input mux with the group's inverter
TIELOx1      82      the group's tie-off; an input freed for a change is cut
                     from it
===========  ======  ========================================================

Release 1.2 (a metal-only change)
---------------------------------

Release 1.2 changes two registers' contents through metal and via layers alone, with every
cell, the tree, the pins and the outline of release 1.1 (interface document, Registers):

=============  ==========================  ====================================================
Register       Release 1.0 and 1.1         Release 1.2
=============  ==========================  ====================================================
ID             0x50530001                  0x50530002; bits 7 to 0 are the revision, 0x01 for
                                           the base layers of 1.0 and 1.1, 0x02 for this metal
                                           revision
STATUS.busy    staging, triangle-constant  also the crossbar's queue entries, credits in use
               unit, lanes, record queue   and output entries, and any tag out of FREE; defined
                                           while STATUS.core_ready reads 1
=============  ==========================  ====================================================

A power manager that stops ``clk`` follows the rule in the interface document (Registers).
Software can tell the metal revision from the base layers by ID[7:0].

The change uses 42 spare gates from 15 groups (groups 0 to 2, 6 to 9, 12 to 14, 19, 20, 24, 25
and 30), and 450 spares stay on their ties. Release 1.2 changes 11 of the GDS layers against
release 1.1's: M1 to M6 and V1 to V5, with V6 and M7 unchanged, and 104 nets, 96 of them joined
or cut by the patch and 8 moved by the router beside them. The release folder ``release/1.2``
lists them (``mask_list.txt``, ``nets_rerouted.txt``), with the spares used
(``spare_cells_used.txt``, by pin) and the spares left (``spare_cells_left.txt``, with their
places), for a later metal change. The abstract and both mode SDCs are equal to release 1.1's
to the byte, so a top level's floorplan, pin planning and constraints carry over; the three
Liberty models differ from release 1.1's and replace them. Timing: the new busy paths have
+263.5 ps of setup at SS and +76.5 ps of hold at FF, and the block's worst slacks are +26.0 ps
of setup at SS, as in release 1.1, and +8.9 ps of hold at FF (run 17, release 1.2's clean
build).

Release 1.3 (new base layers)
-----------------------------

Release 1.3 keeps release 1.2's function and reads ID 0x50530003, so software tells it from
release 1.2 by ID[7:0] alone. Its layout is not built yet, so its abstract, timing models and
SDCs are still to come. The outline, the pin order and the port budgets stay as they are.

Timing budgets
--------------

Each budget is the external delay at the port, counted from the clock edge as it arrives
at the block's registers (at a register near the mean arrival above) rather than at the
clock pin. The functional and shift constraints are ``constraints/plane_setup_func.sdc``
and ``constraints/plane_setup_shift.sdc``.

===========================================  ===========================  ========  ==============  ==============
Interface (mode)                             Ports                        Clock     Input max/min   Output max/min
===========================================  ===========================  ========  ==============  ==============
Vertex stream, west (func)                   ``vtx_*``                    ``clk``   410 / 0 ps      410 / 0 ps
Interpolators, east (func)                   ``ip*``                      ``clk``   455 / 0 ps      455 / 0 ps
AHB-Lite and its reset, south (func)         ``ahb_*``, ``hresetn``       ``hclk``  1,000 / 0 ps    1,000 / 0 ps
Scan chains 0 to 6 (func)                    ``scan_in``, ``scan_out``    ``clk``   555 / 0 ps      555 / 0 ps
                                             bits 0 to 6
Scan chain 7 (func)                          ``scan_in[7]``,              ``hclk``  1,250 / 0 ps    1,250 / 0 ps
                                             ``scan_out[7]``
Every port (shift)                           all                          both      2,000 / 0 ps    2,000 / 0 ps
===========================================  ===========================  ========  ==============  ==============

==================================  ===============================================================
Setting                             Value
==================================  ===============================================================
Clock uncertainty                   25 ps setup, 8 ps hold, both clocks, both modes
On-chip variation                   late 1.05, early 0.95 on every delay
SRAM cell delays                    late 1.10, early 0.90, for their typical-only view
``clk`` to ``hclk`` and back        1,000 ps maximum delay, clock latency ignored, no hold check
Inputs                              driven by BUFx4_ASAP7_75t_R
Outputs                             10 fF load
Corners                             SS, TT and FF, with one set of RC rules for SS and FF
==================================  ===============================================================

The block meets every budget at every corner in both modes. The figures are those of run
14's whole ``signoff`` run.

=====  ======  ==========  =========  ============  ===========  ========
Mode   Corner  Setup       Hold       Output setup  Output hold  Basis
=====  ======  ==========  =========  ============  ===========  ========
func   SS      +26.0 ps    +22.4 ps   +127.0 ps     +66.4 ps     estimate
func   TT      +212.2 ps   +16.1 ps   +258.4 ps     +46.4 ps     estimate
func   FF      +310.2 ps   +7.5 ps    +335.2 ps     +32.1 ps     estimate
shift  SS      +802.6 ps   +22.4 ps   +7,594 ps     +66.4 ps     estimate
shift  TT      +865.5 ps   +16.1 ps   +7,712 ps     +46.4 ps     estimate
shift  FF      +900.0 ps   +7.5 ps    +7,780 ps     +32.1 ps     estimate
=====  ======  ==========  =========  ============  ===========  ========

Every path that touches a macro is timed on the macro's typical view, so these minimums
are estimates, although none of the worst paths that the run names touches a macro. The
worst setup path in ``func`` at SS runs inside lane 1, from its ``fill_half`` register into an
operand word; at TT and FF it starts at ``ip_tri_ready`` and runs into the plane store's tag
counts (in release 1.0 that path was the worst at SS too, at +5.3 ps). The worst hold path at
FF runs inside the crossbar, from ``entry_valid[2]`` to ``request_error[2]``. The output columns
are the worst paths into output ports. In ``func`` the worst output setup is the reset
synchronizer's output into ``ip3_plane_valid``, and the worst output hold
``ip0_plane_data[72]`` from its output register.

Power
-----

The SRAMs have no power view, so ``signoff`` gives each macro the specification's
estimate at one access a cycle.

================  ======  ===============================
Macro             Count   Estimate per macro
================  ======  ===============================
fakeram_256x64    4       2.4 mW
fakeram7_256x32   4       1.5 mW
fakeram7_128x64   2       1.8 mW
================  ======  ===============================

The total power and the static IR drop were computed at the typical corner over the
steady stream of the workload test (1,615.4 to 4,218.5 ns), with the M7 straps held at
the ideal supply. The chip grid's own drop down to the M7 straps comes on top of these
figures.

===================================  =======================================  ==========
Figure (run 14)                      Value                                    Basis
===================================  =======================================  ==========
Total power, workload                70.01 mW                                 estimate
Macros' share                        44.93 mW, from their Liberty (25.73 mW)  estimate
                                     and the estimates above (19.2 mW)
IR drop on VDD, limit 3%             1.23% (8.58 mV) at (21.44, 163.89) um,   estimate
                                     at the staging macros' clock buffer
IR drop on VSS, limit 3%             1.14% (7.99 mV) at (21.44, 164.16) um    estimate
===================================  =======================================  ==========

The idle figure is the standard cells' power in the workload test's idle window (5,437.2
to 6,103.8 ns), set against the sustained figure of its steady window, on the routed
netlist at the typical corner. The macros are taken off both, so their estimates play no
part. The specification allows idle at most 15% of sustained.

=================================  ==========  ===========
Standard cells (run 14)            One unit    Eight units
=================================  ==========  ===========
Sustained workload                 24.360 mW   194.9 mW
Sustained, clock group             3.660 mW    29.3 mW
Idle                               2.573 mW    20.6 mW
Idle, clock group                  2.070 mW    16.6 mW
Idle against sustained             10.6%
=================================  ==========  ===========

Physical verification
---------------------

The DRC deck ran 258 rules on 84 of the die's 420 windows and found no marker beyond the
sixteen rule classes that stock blocks break too. The router left no marker. The macros
are black boxes taken as their LEF pins, so the DRC and LVS results stop at the macro
boundary (estimate). The kit has no antenna rules, so no antenna check was made.

================  ========
Stock class       Markers
================  ========
M1.S.2            5,342
LIG.S.4-5         5,178
V4.M5.AUX.2       5,136
V6.M7.AUX.2       2,966
V2.M3.AUX.2       2,395
V5.M6.AUX.2       1,228
V1.S.4            1,073
M4.S.5            142
LIG.LISD.S.7      88
V0.S.1            80
M1.S.6            80
M4.S.3            14
GATE.S.1          11
M5.S.5            4
M4.S.4            2
GATE.ACTIVE.S.4   1
All (run 14)      23,740
================  ========

In run 7 every V6.M7.AUX.2 marker lay where an M6 strap crosses an M7 strap, at the grid's own
vias, and every V2.M3.AUX.2 and V4.M5.AUX.2 marker under an M5 strap; the places of run 14's
markers were not read again. Against run 10, LIG.LISD.S.7 has 88 markers where it had none;
``signoff`` counts it among the classes that stock blocks break, and the places of its markers
were not read.

ASAP7 has no LVS deck, so the check traces the GDS's metal and vias to the cells' pins
and extracts no device.

==================================  =====================  ==========
LVS (run 14)                        Result                 Basis
==================================  =====================  ==========
Open nets                           0 of 93,104            estimate
Shorts                              0                      estimate
Ports without a label on their pin  0 of 755               estimate
N-wells without a tap               0                      estimate
Device-layer shapes over the cells  0                      estimate
==================================  =====================  ==========

Open items
----------

Run 14, release 1.1, is the block as handed off. What is left open is listed below, each with
its reason; the README's Open section names the same items.

=======================  ==============================================  ===============================================
Item                     Figure                                          Reason and state
=======================  ==============================================  ===============================================
Size                     88,243 cells synthesized at LANES = 3           Against the specification's estimate of 52,000
                         (run 14)                                        cells, at the smallest lane count.
Register clock spread    138.5 ps at SS at the tree stage (run 14),      Release 1.1's target is 100 ps at both points;
after the tree           94.5 ps at the end                              it is met at the end and missed after the tree,
                                                                         where lane 1's operand words stay about 50 ps
                                                                         late and the tree stage's wire estimate is not
                                                                         the extraction's.
Gated-group means        87.9 ps apart at SS at the end (run 14)         Release 1.1's target is 60 ps; the same lane 1
                                                                         groups are the latest.
Hold cells               2,049 hold buffers and HB cells, 2.2% of the    Release 1.1's target is 1.0%; 744 come from the
                         standard cells (run 14)                         tree stage's repair and most of the rest from
                                                                         the route stage's repair at 12 ps of margin on
                                                                         global-route parasitics.
Timing models, hold      minimum clock-to-output (Outline and views)     The models' clock-to-output arcs come from the
                                                                         late paths only, so a top times hold on the
                                                                         block's outputs from its netlist and SPEF.
Macros                   typical timing view, no power view, no layout   Timing, power, IR drop, DRC and LVS over the
                                                                         macros rest on their models (*estimate*).
Bench from zeros         every flop at zero                              A gate that would miss the power-up reset
                                                                         cannot show in the top-level bench. The
                                                                         four-state check, the random-start runs and
                                                                         the netlist runs from random starts in
                                                                         ``signoff`` cover that case.
CI time                  18 min 35 s to 27 min 12 s (rehearsals on a     Against the aim of 20, most of it in global
                         clean clone)                                    placement and the mutant runs.
=======================  ==============================================  ===============================================
