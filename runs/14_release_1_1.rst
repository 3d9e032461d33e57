Run 14: release 1.1 from one clean build
========================================

Release 1.1 is built here as the review's finding D5 asks. A clean checkout of commit
``8e5bf5e`` with an empty build folder was built by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which ran synthesis, floorplan, scan, placement, the tree, routing,
the ECO stage, finish, the GDS and the views, then the whole recorded ``signoff`` run beside
``make checks`` and ``make clock-report`` (10,592 s in all). ``make check-views`` ran
afterwards on the same build. A second clean checkout of the same commit was built beside it
by ``make views THREADS=8`` (8,960 s), so that the two could be compared stage by stage and the
release manifest could say whether the views repeat. ``8e5bf5e`` differs from ``9e5899a``, the
commit of run 13's ECO, in comments and documents only.

Builds compared
---------------

Both builds ran on this machine at eight threads each, side by side. Each stage's output was
compared by MD5 checksum, and with run 13's folder (run 12's clean build of ``01576ba`` up to
routing, then the ECO, finish and views of ``9e5899a``):

=================================  =========  =========  ======================
Output                             Build A    Build B    Run 13
=================================  =========  =========  ======================
synthesis netlist                  97d8a31a   equal      equal
floorplan, scan, placement         equal      equal      equal
tree database, chain order,        3639d155   equal      equal
spare list
route database                     7a52b7bb   equal      equal
ECO round 1, round 2 (final)       f37d394d,  equal      equal
                                   2692f7fc
final SPEF                         919b1dc5   equal      equal
GDS, LEF, three Liberty models,    10 of 10   equal      equal
both netlists, SPEF, both mode
SDCs
=================================  =========  =========  ======================

Every file was equal to the byte: no date stamp or line order differs any more (commit
``de9cdad``), and the route stage's own SPEF, which carries a date, was equal once its
``*DATE`` line was left out. With runs 12 and 13 this makes six clean builds of the flow since
``optimize_mirroring`` was left out (two of ``01576ba``, one of ``172554a``, one of
``9e5899a`` and two of ``8e5bf5e``), and every stage that two of them share gave the same
database. The release manifest says that the second build gave the same SHA-256 for 10 of 10
views.

Sign-off
--------

``signoff run signoff/plane_setup.toml -j 8 --record`` in ``make signoff`` ended in **SIGNOFF
PASS**: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record were not
applicable (the record was written, 21 figures). Every figure and item text of its report
equals run 13's but for the bench's simulation time.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   setup/func/SS     0.026022 ns, gen_lane[1].u_setup_lane.fill_half_reg/QN to
                     gen_lane[1].u_setup_lane.u_operands.g_half[0].g_slot[0].g_word[2].value[23]_reg/D
   hold/func/FF      0.007464 ns, u_plane_crossbar.entry_valid[2]_reg/QN to u_plane_crossbar.request_error[2]_reg/D
   port_skew/func/SS/clk  0.037802 ns (at most 0.05555), u_plane_store.tag_state[17][0]_reg/CLK at 0.3892, mean 0.427
   slew/func/TT      43.549 ps (at most 60), gen_lane[1].u_setup_lane.operand_b_q[3]_reg/CLK; 0 of 20597 pins over
   drop/VDD          1.2257 % (at most 3), 8.58 mV at sram_clkbuf_9 (21.438, 163.89)
   drc               0 violations; 23740 markers lie in 16 rules that stock blocks break too
   opens             0 of 93104 nets open
   rtl registers     20670 of 20838 registers' next states proved equal to the RTL
   SIGNOFF PASS plane_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS ends in the earliest gated group of the final database (lane 1's
``g_half[0].g_slot[0].g_word[2]``, group mean 416.3 ps), where the tree's early arrival costs
the path its margin.

``make checks`` passed: four-state, SLVT 1,833 of 92,775 cells (1.98%), idle 10.6% (2.573 of
24.360 mW, clock group 3.660 mW sustained and 2.070 mW idle), the track table, the scan shift
on all eight chains (2,910, 2,909, 2,910, 2,910, 2,910, 2,909, 2,910 and 227 flops, 0 wrong
bits), and 492 of 492 spare cells. ``make check-views`` passed on the same build:
755 pins equal in name, direction, edge, layer and place; 751 ports
within 5 ps of flat timing at each corner (worst 2.51, 2.07 and 1.86 ps at SS, TT and FF); and
the abstract with each model loads and links at a top level (334 s).

The clock report
----------------

``make clock-report`` (``build/checks/clock_cts.txt`` and ``clock_final.txt``):

.. code-block:: text

   Database: build/cts/plane_setup.odb
   clock  registers      min     mean      max   spread   groups
   clk        20370    430.7    485.2    569.2    138.5      433
   hclk         227    183.6    194.2    200.1     16.5        2
   clk: 433 groups, group means from 432.9 to 567.4 ps
   Hold cells (HB* and hold repair buffers): 744 of 91429 standard cells (0.8%)

   Database: build/final/plane_setup.odb
   clock  registers      min     mean      max   spread   groups
   clk        20370    413.3    457.1    507.8     94.5      433
   hclk         227    169.7    175.1    181.1     11.4        2
   clk: 433 groups, group means from 416.3 to 504.2 ps
     gen_lane[1].u_setup_lane.u_operands.g_half[0].g_slot[0].g_word[2].u_gate.u_icg    32    414.7    416.3    417.8
     gen_lane[2].u_setup_lane.u_operands.g_half[0].g_slot[5].g_word[1].u_gate.u_icg    32    499.5    504.2    507.8
   Clock tree buffers and inverters: BUFx12 1271, BUFx8 257, BUFx2 114, BUFx16f 10, BUFx4 11
   Hold cells (HB* and hold repair buffers): 2049 of 92775 standard cells (2.2%)

The tree stage's own estimate, on M5 wires, read 94.3 ps of register spread and 77.6 ps of
group means after its balancing (``build/cts/cts.rpt``), where the clock report, on the
platform's wire values, reads 138.5 and 134.5 ps on the same database; on the final extraction
the report reads 94.5 and 87.9 ps. The tree stage balances to the estimate that it reads,
so the spread after the tree misses its 100 ps target by the clock report's measure.

The route and ECO stages
------------------------

.. code-block:: text

   route.rpt
   global route, slow: setup -47.5 ps (total -20564.5 ps), hold 2.6 ps (total 0.0 ps)
   after repair, fast: setup 297.0 ps (total 0.0 ps), hold 11.2 ps (total 0.0 ps)
   detailed route, slow: setup 12.6 ps (total 0.0 ps), hold 10.6 ps (total 0.0 ps)
   detailed route, fast: setup 314.0 ps (total 0.0 ps), hold -2.1 ps (total -2.1 ps)
   detailed route markers: 0
   eco.rpt, round 1: 92 clock pins over 55 ps at SS, 83 signal pins over 290 ps; 8 clock nets split,
     every signal net routed again (1,945 s), 0 markers; setup 26.0 ps, hold 2.9 ps at FF; misses after: 2
   eco.rpt, round 2: 1 clock net split, incremental route (786 s), 0 markers;
     setup 26.0 ps, hold 7.5 ps at FF, port registers worst -37.8 ps against 427.0 ps; misses after: 0

Stage times at eight threads: placement 1,017 s, tree 433 s, route 2,830 s (18.2 GB), ECO
round 1 2,301 s and round 2 1,115 s (19.8 GB), finish 245 s.

Against release 1.0
-------------------

==================================================  ======================  ======================  =========================
Item                                                Run 10 (release 1.0)    Run 14 (release 1.1)    Release 1.1 target
==================================================  ======================  ======================  =========================
``clk`` register spread at SS, after the tree       209.1 ps                138.5 ps                at most 100: missed
``clk`` register spread at SS, at the end           210.9 ps                94.5 ps                 at most 100: met
Gated-group means at SS, at the end                 127 ps                  87.9 ps                 at most 60: missed
Setup at SS, func                                   +5.3 ps                 +26.0 ps                at least +20: met
Port skew at SS, ``clk``                            55.39 ps                37.80 ps                at most 45: met
Hold at FF, both modes                              +6.5 ps                 +7.5 ps                 at least +5: met
Hold buffers and HB cells                           2,747 (2.9%)            2,049 (2.2%)            at most 1.0%: missed
Idle against sustained                              11.0%                   10.6%                   at most 12.0%: met
Clock group at the workload                         4.044 mW                3.660 mW                at most 4.12 mW: met
Clock slew at TT (limit 60 ps)                      51.8 ps                 43.5 ps                 passes
Total power at the workload                         70.39 mW                70.01 mW                within 2%: better
IR drop, VDD                                        1.26%                   1.23%                   within 2%: better
SLVT share                                          2.46%                   1.98%                   within 2%: better
Standard cells, area                                95,123, 15,428 um2      92,775, 15,059 um2      smaller
Wire length                                         754,317 um              753,035 um              -0.2%
DRC beyond stock, router markers, LVS               0, 0, pass              0, 0, pass              equal
Stock DRC markers (not judged)                      23,646 in 15 rules      23,740 in 16 rules      +0.4%
Throughput (lane cycles)                            351.45                  351.45                  equal
``signoff``                                         SIGNOFF PASS            SIGNOFF PASS            met
==================================================  ======================  ======================  =========================

Spare cells
-----------

The tree stage placed 82 groups of NAND2x1, NOR2x1, INVx1, BUFx2 and AO22x1 with their TIELOx1,
492 cells, 0.54% of the 90,669 standard cells at that point. ``make spare-cells`` found all 492
in the final database, tied and ``dont_touch``, and ``make release`` copied their places to
``release/1.1/spare_cells.txt``.

Release
-------

``make release RELEASE=1.1`` with ``SECOND_VIEWS`` naming build B's views ran in build A's
checkout at ``8e5bf5e``, with the record that ``--record`` had written set aside, so that the
tree was clean. It wrote ``release/1.1``: the LEF, the three Liberty models, the two mode SDCs,
the spare cells' places and the manifest, which names ``8e5bf5e`` and says: "A second build of
the same commit, from its own clean checkout and empty build folder, gave the same SHA-256 for
10 of 10 files." The LEF is equal to the byte to release 1.0's. Commit ``f0e4b53`` adds the
folder, six ``[[rebuilt]]`` entries (LEF, Liberty at three corners, two SDCs) and the recorded
``runs/signoff.csv``, and drops the pending row that asked for the clean build.

``signoff run signoff/plane_setup.toml -j 8 --release`` at ``f0e4b53`` on build A (its own
output folder) ended in **SIGNOFF PASS**: 30 checks passed, and frozen, antenna,
levels and faults were not applicable (1,728 s).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
     release/1.1/plane_setup.lef            equals build/views/plane_setup.lef
     release/1.1/plane_setup_slow.lib       0 entries differ from build/views/plane_setup_slow.lib
     release/1.1/plane_setup_typical.lib    0 entries differ from build/views/plane_setup_typical.lib
     release/1.1/plane_setup_fast.lib       0 entries differ from build/views/plane_setup_fast.lib
     release/1.1/plane_setup_func.sdc       equals build/views/plane_setup_func.sdc
     release/1.1/plane_setup_shift.sdc      equals build/views/plane_setup_shift.sdc
   PASS  record       23 of 23 items passed
   SIGNOFF PASS plane_setup: 30 passed; not applicable: frozen, antenna, levels, faults

A rehearsal of CI (``.ci/run`` with an empty HOME on a clean clone of ``f0e4b53``) passed in
1,115 s beside the release run.

Picture
-------

``runs/14_routed.png`` is the finish stage's picture of the final database. It is equal to the
byte to run 13's, as the databases are.

Not done
--------

- The three missed targets (spread after the tree, group means, hold cells) were not taken
  further in this run; README, Release 1.1, gives what limits each.
- The route-stage hold trial at 4 ps of margin (run 13) was carried through the ECO afterwards,
  as run 15, and not taken into the flow.
- The builds were compared on one machine only; a build on another machine was not made.
