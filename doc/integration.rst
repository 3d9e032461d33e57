Plane setup unit: integration notes
===================================

The plane setup unit (``plane_setup``) is one flat ASAP7 block with ten SRAM macros, built
on the seven metal layers M1 to M7 for a 1,111 ps core clock ``clk`` and a 2,500 ps AHB
clock ``hclk``. The GPU carries eight of them, one per graphics processing cluster, and
every copy is the same block. Its function, ports and registers are given in the
specification and the interface document.

The figures below are those of run 10, the signed-off design of release 1.0, unless a row
names another run. Run 10 built the flow from an empty build folder (commit ``4fdeb57`` up
to the ECO's first round, ``ec2bc39`` from its second round on) and had a whole ``signoff`` run
on it that ended in SIGNOFF PASS (run record "Run 10: port branches
balanced on the tree, signal-slew ECO, whole signoff run"), and the pin and strap places were
read from its abstract. The macros have a typical timing view
only, no power view, and no layout beyond their LEF pins. Timing through them, their
power, the IR drop and the DRC and LVS results over them rest on those models, and such
figures are marked *estimate*.

Outline and views
-----------------

====================  ==============================================================
Item (run 10)         Value
====================  ==============================================================
Die                   140.40 x 276.48 um (38,818 um2), origin at the south-west corner
Core                  136.08 x 272.16 um (37,036 um2), 2.16 um inside every die edge
Metal                 M1 to M7, nothing drawn above M7
Signal pins           M4 on the west and east edges, M5 on the south edge, none north
Supply pins           VDD and VSS, M7 straps over the full die height
Cells                 95,123 standard cells (15,428 um2) and ten macros (4,936 um2)
====================  ==============================================================

``make views`` writes the hand-off views from the final database: the GDS, an abstract
LEF, Liberty timing models at the slow, typical and fast corners, the netlist with and
without physical-only cells, the SPEF, and the SDC of each mode. The abstract blocks M1 to
M7 over the whole outline, so chip wires can cross the block only above M7.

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

=============================================  ===========================================
Clock tree (run 10, ``signoff``)               Value
=============================================  ===========================================
``clk`` mean arrival at its flops              423.7 ps at SS, 310.8 at TT, 248.5 at FF
``hclk`` mean arrival at its flops             165.9 ps at SS, 121.1 at TT, 96.4 at FF
``clk`` port skew, limit 55.55 ps              55.4 ps at SS, 41.3 at TT, 33.2 at FF
``hclk`` port skew, limit 125 ps               5.1 ps at SS, 4.4 at TT, 4.2 at FF
Clock slew at TT, limit 60 ps                  51.8 ps
Register arrivals at the tree stage, SS        351.6 to 560.7 ps (``make clock-report``)
=============================================  ===========================================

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

The chains are those of run 10, as the tree stage ordered them again by leaf net, and the
project's scan shift check passed on all eight through its final netlist. SDFHx1 has only an inverted output, so every stage inverts and
a chain of odd length returns its bits inverted.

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
10's whole ``signoff`` run.

=====  ======  ==========  =========  ============  ===========  ========
Mode   Corner  Setup       Hold       Output setup  Output hold  Basis
=====  ======  ==========  =========  ============  ===========  ========
func   SS      +5.3 ps     +17.5 ps   +103.1 ps     +81.5 ps     estimate
func   TT      +194.2 ps   +12.6 ps   +244.1 ps     +52.9 ps     estimate
func   FF      +294.1 ps   +6.5 ps    +324.9 ps     +36.4 ps     estimate
shift  SS      +805.8 ps   +17.5 ps   +7,603 ps     +81.5 ps     estimate
shift  TT      +867.7 ps   +12.6 ps   +7,710 ps     +52.9 ps     estimate
shift  FF      +901.1 ps   +6.5 ps    +7,775 ps     +36.4 ps     estimate
=====  ======  ==========  =========  ============  ===========  ========

Every path that touches a macro is timed on the macro's typical view, so these minimums
are estimates, although none of the worst paths that the run names touches a macro. The
worst setup path in ``func`` at every corner starts at ``ip_tri_ready``: with the 455 ps input
budget, six gates decode it into the plane store's tag counts, whose registers are clocked
90 ps before the register that the budget counts from. The output columns are the worst paths into output ports. In
``func`` the worst output setup is the reset synchronizer's output into ``ip0_plane_valid``,
and the worst output hold ``ip1_plane_data[45]`` from its output register.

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
Figure (run 10)                      Value                                    Basis
===================================  =======================================  ==========
Total power, workload                70.39 mW                                 estimate
Macros' share                        44.93 mW, from their Liberty (25.73 mW)  estimate
                                     and the estimates above (19.2 mW)
IR drop on VDD, limit 3%             1.26% (8.84 mV) at (21.44, 163.89) um,   estimate
                                     at the staging macros' clock buffer
IR drop on VSS, limit 3%             1.20% (8.39 mV) at (21.44, 164.16) um    estimate
===================================  =======================================  ==========

The idle figure is the standard cells' power in the workload test's idle window (5,437.2
to 6,103.8 ns), set against the sustained figure of its steady window, on the routed
netlist at the typical corner. The macros are taken off both, so their estimates play no
part. The specification allows idle at most 15% of sustained.

=================================  ==========  ===========
Standard cells (run 10)            One unit    Eight units
=================================  ==========  ===========
Sustained workload                 24.754 mW   198.0 mW
Sustained, clock group             4.044 mW    32.4 mW
Idle                               2.721 mW    21.8 mW
Idle, clock group                  2.219 mW    17.8 mW
Idle against sustained             11.0%
=================================  ==========  ===========

Physical verification
---------------------

The DRC deck ran 258 rules on 84 of the die's 420 windows and found no marker beyond the
fifteen rule classes that stock blocks break too. The router left no marker. The macros
are black boxes taken as their LEF pins, so the DRC and LVS results stop at the macro
boundary (estimate). The kit has no antenna rules, so no antenna check was made.

================  ========
Stock class       Markers
================  ========
M1.S.2            5,305
V4.M5.AUX.2       5,152
LIG.S.4-5         5,131
V6.M7.AUX.2       2,966
V2.M3.AUX.2       2,403
V5.M6.AUX.2       1,293
V1.S.4            1,036
M4.S.5            161
M1.S.6            98
V0.S.1            58
GATE.S.1          22
M4.S.3            12
M4.S.4            4
M5.S.5            4
GATE.ACTIVE.S.4   1
All (run 10)      23,646
================  ========

In run 7 every V6.M7.AUX.2 marker lay where an M6 strap crosses an M7 strap, at the grid's own
vias, and every V2.M3.AUX.2 and V4.M5.AUX.2 marker under an M5 strap; the places of run 10's
markers were not read again. Against run 7, LIG.LISD.S.7 has no marker and GATE.ACTIVE.S.4 one;
``signoff`` counts both among the classes that stock blocks break.

ASAP7 has no LVS deck, so the check traces the GDS's metal and vias to the cells' pins
and extracts no device.

==================================  =====================  ==========
LVS (run 10)                        Result                 Basis
==================================  =====================  ==========
Open nets                           0 of 94,840            estimate
Shorts                              0                      estimate
Ports without a label on their pin  0 of 755               estimate
N-wells without a tap               0                      estimate
Device-layer shapes over the cells  0                      estimate
==================================  =====================  ==========

Open items
----------

Run 10 is the block as handed off. What is left open is listed below, each with its reason;
the README's Open section names the same items.

=======================  ==============================================  ===============================================
Item                     Figure                                          Reason and state
=======================  ==============================================  ===============================================
Size                     88,253 cells synthesized at LANES = 3           Against the specification's estimate of 52,000
                         (run 10)                                        cells, at the smallest lane count.
Register clock spread    209 ps at SS at the tree stage (run 10)         The tree builder's delay buffers in front of
                                                                         small groups' gates and its two-level subtrees
                                                                         below them; hold repair pays for the spread
                                                                         with 1,866 hold buffers (2.0% of the standard
                                                                         cells). Release 1.1's tree, not yet released,
                                                                         ends at 94.5 ps (run 13).
Setup margin             +5.3 ps at SS (Timing budgets)                  ``ip_tri_ready`` into the plane store's tag
                                                                         counts: six gates after the 455 ps input
                                                                         budget, into registers clocked 90 ps before
                                                                         the budget's reference register.
Port skew margin         55.39 ps at SS against 55.55 (run 10)           ``u_csr_ahb.snapshot_degenerate[31]_reg``, the
                                                                         earliest port register. A change to the tree
                                                                         or its ECO can push it over.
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
CI time                  19 min 19 s to 27 min 12 s (rehearsals on a     Against the aim of 20, most of it in global
                         clean clone)                                    placement and the mutant runs.
=======================  ==============================================  ===============================================
