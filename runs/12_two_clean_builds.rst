Run 12: release 1.1 candidate, two clean builds of one commit
==============================================================

Two clean checkouts of commit ``01576ba`` were built side by side from empty build folders at
eight threads: one by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (11,728 s with the whole
``signoff`` run, ``make checks`` and ``make clock-report``), the other by ``make views
THREADS=8``. The tree is trial E of run 11, with ``optimize_mirroring`` left out.
``signoff`` ended in **SIGNOFF FAIL** on ``clocks`` alone (26 checks passed): the clock slew
at the typical corner reached 73.1 ps against 60 on 29 of 20,597 register clock pins. The
build is therefore no release, and release 1.0 stays the signed-off design.

Two builds
----------

The two builds gave the same databases at every stage, compared by checksum: floorplan, scan,
placement, the tree and its repair, global route, detailed route, the ECO and the final
database, DEF and netlist. Of the ten hand-off views, six are equal to the byte (LEF, the three
Liberty models, both netlists). The GDS and the SPEF differ only in their date stamps: with the
GDS's BGNLIB and BGNSTR times and the SPEF's ``*DATE`` line blanked, both are equal. The two
mode SDCs hold the same lines, but ``write_sdc`` wrote the twelve per-cell derate lines of the
macros in another order (three different orders were seen in six sessions; four sessions in a
row at one thread and four at eight gave one order, so ``tests/repro/write_sdc_order.sh`` did
not show it). Commit ``de9cdad`` streams the GDS without date stamps, writes the SPEF with an
empty date and sorts those derate lines. It was checked on parts of the flow only (two GDS
streams of one DEF gave equal files, and the SPEF reads back), not by two more builds.

Where release 1.0's rebuild parted
-----------------------------------

A clean checkout of ``6634abe`` built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
ended in SIGNOFF FAIL on ``rebuilt`` alone, with setup at SS +1.0 ps against run 10's +5.3.
To find where two builds of one commit part, each stage was run again on this machine at
eight threads from run 10's own database of the stage before it, and the result compared with
run 10's, first by checksum and then as DEF:

=============  ===========================================================================
Stage          Result
=============  ===========================================================================
synthesis      netlist equal to the byte
floorplan      database equal to the byte
scan           database equal to the byte
placement      3 cells of 95,000 in another orientation, all else equal
tree           database before repair equal to the byte; after repair 2 cells in another
               orientation
global route   run twice from run 10's tree database: guides equal, slack equal to run 10's
               (-50.975 ps at SS before repair)
=============  ===========================================================================

The cells that differed were the same few in every case (``_112147_`` and lane 0's
``stage3_magnitude[8]_reg`` among them), and only their mirroring differed. The tree stage's
repair, legalization and mirroring were then run twice at one thread and twice at eight from
run 10's tree database, with every cell written after each step: at one thread all four
results were equal, and at eight threads the two runs were equal after repair and after
legalization and differed after ``optimize_mirroring`` (28,415 and 28,413 cells mirrored).
``tests/repro/mirroring_threads.sh`` repeats this at eight threads and did so again (2 distinct
results of 2 after mirroring, 1 of 2 after repair and after legalization). Run alone in a fresh session
on a saved legal database, six runs at eight threads all agreed, so the difference depends on
the session's earlier multithreaded steps; it was not traced inside the tool. A flipped cell
moves its pins by a fraction of a micron, which is enough for global routing to take other
routes, and every later stage then differs. The first fix pinned ``optimize_mirroring`` to one thread. Two clean builds of that commit
(``9482ff0``) still placed 4 cells in another orientation, with every cell in the same place,
so the fix did not hold within a full stage and both builds were stopped at the tree stage.
``optimize_mirroring`` is now left out of placement and the tree stage (``b0bda76``); it saved
about 1% of wire length.

Tree and timing
---------------

From ``build/cts/cts.rpt`` (the flow's estimate on M5 wires):

.. code-block:: text

   small gated groups on one level: 23 on one buffer, 360 on two, 1160 leaf buffers removed
   before balancing: registers 20370 from 291.1 to 537.8 ps (spread 246.8, mean 456.6), 450 groups with means from 291.1 to 533.1 (242.0)
   round 8, 1 heads up a buffer, 0 to a nearby net, 0 delay buffers: registers 20370 from 387.5 to 520.9 ps (spread 133.4, mean 465.7), 450 groups with means from 436.7 to 517.9 (81.2)
   registers 20370 from 423.0 to 517.2 ps (spread 94.3, mean 464.3), 450 groups with means from 436.7 to 514.2 (77.6)
   port registers: 1026, mean latency of clk registers 433.9 ps, worst port register +34.1 ps at gen_lane[1].u_setup_lane.u_operands.g_half[1].g_slot[3].g_word[3].value[21]_reg
   before repair, slow: setup -67.7 ps (total -4887.4 ps), hold -100.8 ps (total -5383.6 ps)
   HB cells: 0 before the hold repair, 744 after it
   clock buffers: 1654

Without mirroring the placement differs a little from run 10's, and the balancing did not
settle as it had in trial E: its sixth round moved a few heads late, and lane 1's operand
words stayed about 50 ps late, where the driver above them was too slow to pass and no nearby
net was earlier. ``make clock-report``, which estimates clock wires with the platform's values,
read 138.5 ps of register spread and 134.5 ps of group means on the same database; on the final
extraction it read 95.3 and 88.1 ps.

======================================  ===================  ====================  ======================
Item                                    Run 10               Run 12                Release 1.1 target
======================================  ===================  ====================  ======================
Register spread at SS, tree / end       209.1 / 210.9 ps     138.5 / 95.3 ps       at most 100 (aim 80)
Group means, highest less lowest, end   127 ps               88.1 ps               at most 60
Setup at SS, func (signoff)             +5.3 ps              +12.6 ps              at least +20
Port skew at SS, ``clk`` (signoff)      55.39 ps             34.28 ps              at most 45
Hold at FF, both modes (signoff)        +6.5 ps              +6.2 ps               at least +5
Hold buffers and HB cells               2,747 (2.9%)         2,000 (2.2%)          at most 1.0%
Idle against sustained                  11.0%                10.5%                 at most 12.0%
Clock group at the workload             4.044 mW             3.642 mW              at most 4.12 mW
Clock slew at TT (signoff)              51.8 ps              73.1 ps, **fails**    at most 60
Total power (signoff)                   70.39 mW             69.99 mW              no more than 2% worse
IR drop (signoff)                       1.26%                1.22%                 no more than 2% worse
SLVT share                              2.46%                1.97%                 no more than 2% worse
Standard cells after routing            95,123               92,715                --
Wire length (signoff)                   754,317 um           753,075 um            --
DRC beyond stock classes, LVS           0, pass              0, pass               --
======================================  ===================  ====================  ======================

The setup path at SS is now inside the plane store (``tag_state[10][1]`` into ``tag_avail``,
+12.6 ps), and ``ip_tri_ready`` no longer limits it. Sign-off's worst port register is
``u_plane_crossbar.g_port[0].output_data[1]_reg`` at 34.28 ps before the mean of 427.7 ps; the
ECO stage read -34.3 ps for the same register against 427.7 ps on its own extraction, so the
flow's port-register measure now agrees with sign-off's. The ECO needed one round (83 signal
pins over 290 ps of slew to none, hold at FF from -2.1 to +6.2 ps). The spare cells were all
found after routing (``make spare-cells``: 492 of 492, tied, ``dont_touch``), and the scan
shift check passed on all eight chains.

Clock slew
----------

The pins over 60 ps sit on four leaf nets in lane 0 (``make``'s own typical-corner timing on
the finish stage's extraction read up to 73.1 ps there too): two operand words of lane 0 that
the tree stage drives from one BUFx12 each (32 registers within 14 x 17 um, the buffer at their
centre), a ``g_copy[0]`` leaf of 30 registers over 48 um and a lane-gate leaf that the outlier
step had grown to 50 sinks, both BUFx16f. The tree stage's estimate read at most 54.5 ps at
the slow corner on them. The two words overlap in one place, so their nets share routing
room. Not yet done: a clock-slew repair on the extracted database in the ECO stage, and a cap
on the sinks that the outlier step may add to a leaf.

``make check-views`` passed on the same build: 755 pins equal, 751 ports within 5 ps of flat
timing (worst 2.47, 2.04 and 1.82 ps at SS, TT and FF), and the abstract and models load at a
top level at all three corners.

Not done in this run: no release folder was made and no release run was made, since the build
failed sign-off.
