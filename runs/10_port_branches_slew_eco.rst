Run 10: port branches balanced on the tree, signal-slew ECO, whole signoff run
==============================================================================

The flow of commit ``4fdeb57`` from an empty build folder, at eight threads (``make place``,
``cts``, ``route``, ``eco``, ``gds``, ``views``), then the whole ``signoff run
signoff/plane_setup.toml --record`` beside ``make checks``, ``make clock-report`` and ``make
check-views``. Synthesis, floorplan, scan and placement have the same inputs as in run 9 and
gave the same netlist (88,253 cells) and placement.

What changed from run 9, and why:

- Sign-off measures port skew against the mean clock arrival of all ``clk`` flops. In run 9
  the plane store's count and state gates, the skid buffer's gate and the crossbar's request
  and port gates came 52 to 72 ps early (286 of 1,025 port registers over 55.5 ps), so the
  tree stage now puts delay buffers in front of those gates, round by round, until each gate's
  port registers are within 25 ps of the flops' mean, and moves free port registers that are
  more than 40 ps off to a register-only leaf of the same root within 60 um
  (``flow/clock_branches.tcl``, ``flow/cts.tcl``).
- Leaf buffers are moved to the centre of their sinks, and a flop whose leaf stays more than
  40 um away gets a new leaf fed from the register part of the tree. Run 9's outlier step fed
  ``vtx_ready_reg``'s new leaf from the gates' part, 132 ps before the mean. A clock gate that
  is an outlier keeps its old leaf's level: fed from the register part, lane 2's gate came
  130 ps late in a first try of this tree, with setup at -221 ps.
- A leaf whose flops see over 50 ps of clock slew at the slow corner gets a BUFx16f driver,
  because run 9's clock slew was 60.9 ps at TT against 60 where the tree stage had estimated
  58.9 ps.
- The ``rtl`` check's ``[[retimed]]`` list names the ``stage2_product_sum`` registers of all
  four FMAs. Synthesis keeps 51 of each FMA's 75 carry-save sum bits (the sign-extension bits
  have no flop of their own), and the check paired the remaining bits with another FMA copy
  from run to run, so naming lane 1 alone moved the failure to lane 0.
- The ECO stage measures port skew against the mean of all flops, acts on port registers more
  than 50 ps off, and repairs signal slew from 290 ps (``set_max_transition`` and
  ``repair_design`` before the timing repair), because a pass-through ECO on this run's routed
  database failed sign-off's electrical check on one crossbar net (below).

Synthesis and placement
-----------------------

Synthesis gave 88,253 cells, as in run 9.

.. code-block:: text

   utilization 52.9% of the core
   setup slow: worst slack -55.6 ps, total negative slack -120.1 ps
   hold fast: worst slack -12.1 ps, total negative slack -1516.4 ps
   run time: global placement 923 s, scan 28 s, repair 76 s, legalization 8 s

Clock tree
----------

From ``build/cts/cts.rpt`` (slow corner, placement parasitics, clock wires on M5):

.. code-block:: text

   leaf outliers over 40 um: 54, 42 moved to a nearer leaf, 12 on new leaf buffers
   leaf buffers moved to their sinks' centre: 473 (worst offset before 36.8 um), after legalization 1 over 10 um, worst 11.1 um
   scan hops between leaf nets: 16675 before the new order, 2770 after; 415 buffers left without loads removed
   port registers: 1012, mean arrival of clk flops 462.7 ps, worst port register -128.9 ps at u_vertex_stage.vtx_ready_reg
   2 delay buffers in front of u_plane_store.u_gate_count.u_icg
   1 delay buffers in front of u_plane_store.u_gate_state.u_icg
   1 delay buffers in front of u_plane_crossbar.u_gate_request.u_icg
   3 delay buffers in front of u_vertex_stage.u_gate_skid.u_icg
   1 delay buffers in front of u_plane_crossbar.g_port\[1\].u_gate_output.u_icg
   1 delay buffers in front of u_plane_crossbar.g_port\[0\].u_gate_output.u_icg
   2 free port registers moved to a leaf nearer the mean
   after balancing: mean arrival of clk flops 463.6 ps, worst port register +35.6 ps at u_plane_store.degenerate_issued_reg
   before repair, slow: setup -110.4 ps (total -7246.6 ps), hold -97.0 ps (total -8106.7 ps)
   before repair, fast: setup 301.6 ps (total 0.0 ps), hold -70.1 ps (total -10850.3 ps)
   after repair, slow: setup -1.1 ps (total -1.1 ps), hold 9.4 ps (total 0.0 ps)
   after repair, fast: setup 293.9 ps (total 0.0 ps), hold -0.3 ps (total -0.3 ps)
   leaf buffers over 50 ps of clock slew made BUFx16f: 4
   clock slew at registers: worst 55.1 ps at gen_lane[0].u_setup_lane.g_copy[0].value[151]_reg/CLK, 11 pins over 50 ps
   clock buffers: 2748
   run time: tree 36 s, setup repair 49 s, hold repair 43 s

The repair after the tree added 533 hold buffers (run 9: 995). ``scripts/clock_report.tcl`` on
the tree stage's database:

.. code-block:: text

   clock  registers      min     mean      max   spread   groups
   clk        20370    351.6    479.0    560.7    209.1      433
   hclk         227    184.9    196.3    204.3     19.4        2
   clk: 433 groups, group means from 430.8 to 558.3 ps
   Clock tree buffers and inverters: BUFx12 2463, BUFx8 260, BUFx16f 4, BUFx2 9, BUFx4 12
   Hold cells (HB* and hold repair buffers): 1414 of 93726 standard cells (1.5%)

The register arrivals still spread over 209 ps (run 9: 202 ps). The latest registers are the
operand words of lane 2, and the earliest groups are the triangle-constant FMA and the
crossbar entries. (This record first said that the word gates sit behind the lane gate. They
do not: every clock gate takes ``clk`` directly, and the words come late because the tree
builder put up to five delay buffers in front of their gates, as run 11 shows.)
The port-branch step moved only the port registers' branches; the spread inside the lanes,
which the hold repair pays for, is left as it is.

Routing
-------

From ``build/route/route.rpt``:

.. code-block:: text

   global route, slow: setup -51.0 ps (total -21822.1 ps), hold 4.1 ps (total 0.0 ps)
   global route, fast: setup 272.5 ps (total 0.0 ps), hold -19.1 ps (total -114.8 ps)
   after repair, slow: setup -11.1 ps (total -335.1 ps), hold 26.6 ps (total 0.0 ps)
   after repair, fast: setup 295.0 ps (total 0.0 ps), hold 5.5 ps (total 0.0 ps)
   detailed route, slow: setup 14.4 ps (total 0.0 ps), hold 12.8 ps (total 0.0 ps)
   detailed route, fast: setup 300.5 ps (total 0.0 ps), hold -1.8 ps (total -5.8 ps)
   detailed route markers: 0
   run time: global route 32 s, repair 698 s, detailed route 2441 s

Global routing had no overflow (M2 44.0%, M3 48.0%, M4 21.1%, M5 24.0%, M6 5.1%, M7 2.7%).
The repair at global route added 1,297 hold buffers and 5 buffers on three nets over the slew
limit. Extraction after detailed routing took 7.3 ps from the fast corner's hold, which the
ECO stage repairs.

ECO
---

The ECO stage ran on the routed database in two rounds (``build/eco/eco.rpt``). Round 1 ran under
commit ``4fdeb57``, before the stage had rounds; its script body is the first round of commit
``ec2bc39``, which then ran round 2 on round 1's database and after-reroute extraction, by the
command of ``mk/backend.mk``.

.. code-block:: text

   round 1
   before, slow: setup 14.4 ps (total 0.0 ps), hold 12.8 ps (total 0.0 ps)
   before, fast: setup 300.5 ps (total 0.0 ps), hold -1.8 ps (total -5.8 ps)
   before, port registers: 1012, mean arrival of clk flops 452.1 ps, worst -45.4 ps at u_plane_store.tag_state[18][1]_reg
   before, signal pins over 290 ps of slew: 139
   after, slow: setup 18.2 ps (total 0.0 ps), hold 5.6 ps (total 0.0 ps)
   after, fast: setup 303.9 ps (total 0.0 ps), hold -1.0 ps (total -1.0 ps)
   after, port registers: mean arrival of clk flops 452.6 ps, worst -38.6 ps at u_plane_store.tag_count[0][1]_reg
   after, signal pins over 290 ps of slew: 0
   port registers moved: 0, buffers in front of early ones: 33
   hold delay cells added by hand: 0, rerouted nets: 150, neighbour nets unrouted: 535, routes again after DRT-1231: 0, detailed route markers: 0
   run time: repair 89 s, detailed route 1095 s
   round 2
   before, slow: setup 9.1 ps (total 0.0 ps), hold 17.5 ps (total 0.0 ps)
   before, fast: setup 297.1 ps (total 0.0 ps), hold -1.0 ps (total -1.0 ps)
   before, port registers: 1012, mean arrival of clk flops 452.6 ps, worst -38.6 ps at u_plane_store.tag_count[0][1]_reg
   before, signal pins over 290 ps of slew: 0
   after, slow: setup 9.1 ps (total 0.0 ps), hold 17.5 ps (total 0.0 ps)
   after, fast: setup 297.1 ps (total 0.0 ps), hold 6.5 ps (total 0.0 ps)
   after, port registers: mean arrival of clk flops 452.6 ps, worst -38.6 ps at u_plane_store.tag_count[0][1]_reg
   after, signal pins over 290 ps of slew: 0
   port registers moved: 0, buffers in front of early ones: 0
   hold delay cells added by hand: 0, rerouted nets: 2, neighbour nets unrouted: 5, routes again after DRT-1231: 0, detailed route markers: 0
   run time: repair 86 s, detailed route 1163 s
   misses after: 0

Round 1 found hold at -1.8 ps at the fast corner, port registers within the 50 ps at which
the stage acts, and 139 signal pins over 290 ps of slew. Since it acted, it put 33 BUFx4 in
front of port registers more than 35 ps early. ``repair_design`` found six nets over the
slew limit and split them with eight buffers, and the hold repair added 35 hold buffers. The
reroute of 150 changed nets and the 535 nets of their row neighbours left no marker and needed
no second route. Round 1's own extraction after the reroute read -1.0 ps at the fast corner on
one endpoint, ``u_triangle_constants.g_word[4].value[1]_reg/D``: the hold repair had worked on
the route stage's extraction, and the new neighbours' wires took 7 ps from that path. A whole
``signoff`` run on round 1's finished database gave the same figure (hold -0.956 ps at FF in
both modes, 1 of 42,224 endpoints) and passed the electrical check, which a pass-through ECO on
the previous routing of this tree had failed (331.2 ps on the 110 loads of one crossbar
net).

Round 2 repaired that endpoint with one hold buffer, legalized one cell and rerouted two nets
and five neighbours, and ended with no miss (hold +6.5 ps at the fast corner).

The ECO stage added 33 port clock buffers, 8 slew buffers and 36 hold buffers in all, so the
hold buffers of the run are 533 after the tree, 1,297 at global route and 36 in the ECO:
1,866.

Whole signoff run
-----------------

``signoff run signoff/plane_setup.toml -j 10 --record`` on the final database and GDS of the
flow of ``ec2bc39``, from the work tree at that commit with the draft of this record
uncommitted, beside ``make views``, ``check-views``, ``checks`` and ``clock-report`` (29 minutes;
``rtl`` was the longest check at 1,741 s):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk: 0.055393 ns (at most 0.05555), u_csr_ahb.snapshot_degenerate[31]_reg/CLK at 0.3683, mean 0.4237
           slew/func/TT: 51.849 ps (at most 60), gen_lane[1].u_setup_lane.u_fma.stage2_product_sum[42]_reg/CLK
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst _115528_/A1 0.2867 ns (at most 0.32)
   PASS  rtl          7 of 7 items passed
           registers: 20747 of 20840 registers' next states proved equal to the RTL
           random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  ir           drop/VDD 1.2626 % (8.84 mV), drop/VSS 1.1993 % (8.39 mV)
   PASS  drc          0 beyond the stock classes; 23646 markers in 15 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed; 0 of 94840 nets open, 0 shorts
   PASS  power        70.39 mW on the run test=workload, mode func, corner TT
   PASS  goals        lane_cycles 351.45 (at most 368), die_area_um2 38818 (at most 38820)
   SIGNOFF PASS plane_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack from the run's reports, with the path that sets it:

=====  ======  ==========  =========  ==================================================================
Mode   Corner  Setup       Hold       Worst setup path; worst hold path
=====  ======  ==========  =========  ==================================================================
func   SS      +5.3 ps     +17.5 ps   ``ip_tri_ready`` to ``u_plane_store.tag_count[19][2]_reg/D``;
                                      lane 0's ``operand_c_q[26]`` into a scan input of lane 2
func   TT      +194.2 ps   +12.6 ps   ``ip_tri_ready`` to ``tag_count[22][2]``; a staging plane bit into
                                      a crossbar entry's scan input
func   FF      +294.1 ps   +6.5 ps    ``ip_tri_ready`` to ``tag_count[22][2]``; a crossbar entry's tag
                                      into port 0's ``output_tag[1]``
shift  SS      +805.8 ps   +17.5 ps   ``copy_tag_limit[2]`` to ``cfg_tag_limit[2]`` (AHB copy)
shift  TT      +867.7 ps   +12.6 ps   as at SS
shift  FF      +901.1 ps   +6.5 ps    as at SS
=====  ======  ==========  =========  ==================================================================

What limits the worst paths:

- Setup in ``func``: the input budget counts 455 ps from the clock at the SDC's reference
  register (a lane operand word, clocked at 453 ps at SS), and ``ip_tri_ready`` then passes an
  input buffer and six gates (512 ps at SS) into the plane store's tag counts. Those count
  registers are clocked at 363 ps, 90 ps before the reference, although their gate already has
  two BUFx2 in front of it from the port-branch step. The budget, the decode depth and the
  count group's early branch together set this path.
- Hold at FF: a crossbar entry's tag into the port's output tag register, a short path
  between registers of one branch, left at the ECO's 6 ps margin less extraction.
- Port skew: the CSR snapshot registers are the earliest port registers (55.4 ps before the
  mean at SS), on the ``hclk``-to-``clk`` copy path's gated branch.

===========================  ==========  ==========
Figure                       Run 9       Run 10
===========================  ==========  ==========
Verdict                      FAIL        PASS
``rtl`` registers failing    150         0
Clock slew at TT             60.9 ps     51.8 ps
Port skew at SS              132.3 ps    55.4 ps
Setup at SS                  +10.1 ps    +5.3 ps
Hold at FF                   -1.3 ps     +6.5 ps
Worst signal slew at FF      n/a         273.0 ps
Hold buffers                 2,263       1,866
Idle against sustained       10.9%       11.0%
IR drop, VDD                 1.10%       1.26%
===========================  ==========  ==========

Project checks on the same database (``make checks``, ``make check-views``, ``make check-kit``):

.. code-block:: text

   PASS four-state: no control output X or Z after reset (run time 4 s)
   PASS slvt_share: 2338 SLVT of 95123 standard cells, 2.46% (limit 28%)
   sustained workload: 24.754 mW standard cells (clock group 4.044 mW)
   idle: 2.721 mW standard cells (clock group 2.219 mW)
   PASS idle_power: idle is 11.0% of sustained (limit 15%)
   layer dir  pitch_um  tracks   track_mm   power_mm  power%  signal_mm signal%   free%
   M5    V       0.048    2925     808.70      37.86    4.68     129.38   16.00   79.32
   M6    H       0.064    4320     606.53      78.22   12.90      22.17    3.66   83.45
   M7    V       0.064    2194     606.60      33.18    5.47      13.11    2.16   92.37
   PASS check_views_pins: 755 pins match in name, direction, edge, layer and place
   PASS check_views_timing slow: 751 ports within 5.0 ps of flat timing, worst 2.73 ps
   PASS check_views_timing typical: 751 ports within 5.0 ps of flat timing, worst 2.25 ps
   PASS check_views_timing fast: 751 ports within 5.0 ps of flat timing, worst 2.01 ps
   PASS check_views_load: plane_setup.lef with each of the three models, no error, no warning about the block
   PASS check_kit: build/kit is /opt/orfs/flow/platforms/asap7 without the layers above M7

``scripts/clock_report.tcl`` on the final database, with its extraction:

.. code-block:: text

   clock  registers      min     mean      max   spread   groups
   clk        20370    304.8    452.6    515.6    210.9      433
   hclk         227    171.6    178.2    183.9     12.3        2
   clk: 433 groups, group means from 387.1 to 514.1 ps
   Clock tree buffers and inverters: BUFx12 2463, BUFx8 260, BUFx16f 4, BUFx2 9, BUFx4 45
   Hold cells (HB* and hold repair buffers): 2747 of 95123 standard cells (2.9%)

The hold repairs inserted 1,866 buffers; the other 881 HB cells of that count were in the
design before the tree's hold repair (1,414 at the tree stage less the 533 that it added).
The scan shift check passed on all eight chains (2,910, 2,909, 2,910, 2,910, 2,910, 2,909,
2,910 and 227 flops) through the final netlist.

Each view check's damaged run failed as it must (a pin moved one track, the VSS pin removed,
the fast model read as the slow one, the VDD pin on M8, ``vtx_valid`` renamed), and so did the
kit check's.

Release run
-----------

``make release`` in a clean work tree at ``ec2bc39`` wrote ``release/1.0`` from ``build/views``,
committed in ``1d22596`` with six ``[[rebuilt]]`` entries and the empty pending list. Then
``signoff run signoff/plane_setup.toml -j 10 --release`` at ``1d22596`` on the same build:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS plane_setup: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the recorded run's (setup 0.005293 ns, hold 0.006476 ns, 70.389 mW).

Not run: the whole flow was not rebuilt a second time, so whether a rebuild gives the GDS,
netlists and SPEF of the manifest to the byte was not checked.
