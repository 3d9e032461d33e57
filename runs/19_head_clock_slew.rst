Run 19: the head's layout and slew at the clock gates' and tree buffers' inputs
==============================================================================

``make signoff`` at ``50896d3`` was reported to fail ``electrical`` on slew in ``func`` at SS,
TT and FF (31 pins over at SS, worst 0.3769 ns at the CLK pin of lane 0's operand word gates,
against the cells' 0.32 ns) and on three more items. This run rebuilt ``50896d3`` to find the
cause, and then built the fix (``e0b5e71``) as far as the session allowed. It is not a
sign-off: no final database, views or ``signoff`` run exist for either commit here, and the
three further items were not seen.

Builds
------

Both builds ran on one machine from an empty build folder.

- ``50896d3``, ``make signoff`` at four threads (the default): synthesis, floorplan, scan,
  placement and the tree stage, then part of the route stage's detailed routing. It was stopped
  there, since its tree database already showed the cause.
- ``e0b5e71`` (the fix, in a clone whose synthesis, floorplan, scan and placement were copied
  from the first build, since those stages' inputs are equal): the tree stage at four threads,
  then ``make signoff THREADS=8`` from the route stage on. The route stage and the ECO's first
  round finished; the session stopped the run in the ECO's second round, before the finish
  stage. A build at one thread count from start to end was therefore not made.

Cause, on the tree database of ``50896d3``
------------------------------------------

Read with a script that loads the database with the tree-built SDC and the stage's estimate
(clock wires on M5) at the slow corner, and with the tree stage cut short and instrumented to
list the loads of three nets after each balancing round:

- The balancing moved a late head up past the buffer that drives it with no bound on the net
  it joined, and judged all heads of a round on the estimate made before the round. In round 4,
  39 of lane 0's operand word gates moved onto the net of the tree builder's delay buffer
  ``delaybuf_14_clk`` at once, 56 by round 6. That BUFx12 then drove 56 ICG clock pins and one
  buffer: 287.7 ps at their pins. ``delaynet_23_clk`` took 34 gates (135.5 ps). These are the
  gates that sign-off named.
- The tree builder times its nets with ideal clocks. Some of its upper nets, with the tree
  built, read far more than a leaf: ``clknet_1_0_0_clk_regs`` (a BUFx8 to leaf buffers about
  100 um apart) read up to 202 ps at its far buffers. A first fix that bounded only the joins
  left no BUFx2 in front of those buffers and read 383 ps there.
- Neither the tree stage nor the ECO read the slew at a gate's or tree buffer's clock input;
  both read register clock pins only.

The fix (doc/plan.rst, Clock structure): before the balancing, every clock net below the port
whose sinks see more than 100 ps at the slow corner is split, keeping each sink's number of
levels; in the balancing a head joins a net only while that net's sinks see at most 60 ps, two
heads a net a round at most; the ECO splits a clock net on which a gate's or buffer's input
reads more than 150 ps at the slow corner on its extraction.

Tree stage, same placement, four threads
----------------------------------------

From ``build/cts/cts.rpt`` (the stage's estimate):

.. code-block:: text

   50896d3:
   round 4, 62 heads up a buffer, 13 to a nearby net, 2 delay buffers: ... 451 groups with means from 337.0 to 522.9 (185.9)
   registers 20370 from 356.4 to 493.8 ps (spread 137.4, mean 441.5), 451 groups with means from 357.3 to 491.8 (134.5)
   HB cells: 0 before the hold repair, 827 after it

   e0b5e71:
   tree nets over 100 ps of sink slew split: 5 splits, worst 224.8 ps before and 82.6 ps after, 0 nets still over
   round 7, 0 heads up a buffer, 0 to a nearby net, 0 delay buffers: ... 451 groups with means from 415.9 to 471.2 (55.3)
   registers 20370 from 401.6 to 475.2 ps (spread 73.6, mean 438.8), 451 groups with means from 416.0 to 470.3 (54.3)
   after repair, slow: setup -3.1 ps (total -3.1 ps), hold 1.0 ps (total 0.0 ps)
   after repair, fast: setup 282.1 ps (total 0.0 ps), hold -3.5 ps (total -5.0 ps)
   HB cells: 0 before the hold repair, 510 after it
   clock slew at registers: worst 49.3 ps at u_plane_store.bank_addr[1][2]_reg/CLK, 0 pins over 50 ps
   clock slew at gate and buffer inputs: worst 84.1 ps at clkbuf_leaf_3_clk_regs/A, 0 pins over 100 ps

A variant with a join bound of 35 ps (tree stage only, not kept) ended with group means 70.0 ps
apart and 86.1 ps of register spread.

Route stage and ECO of ``e0b5e71`` (eight threads)
--------------------------------------------------

From ``build/route/route.rpt`` and ``build/eco/round*/eco.rpt``, on the route stage's extraction
at the slow and fast corners (the typical corner and sign-off's own extraction were not read):

.. code-block:: text

   detailed route, slow: setup 2.3 ps (total 0.0 ps), hold -8.9 ps (total -8.9 ps)
   detailed route, fast: setup 311.7 ps (total 0.0 ps), hold -6.9 ps (total -6.9 ps)
   detailed route markers: 0
   run time: global route 37 s, repair 704 s, detailed route 3284 s
   round 1, before: signal pins over 290 ps of slew: 43
   round 1, before: clock pins over 55.0 ps of slew: 221
   round 1, before: gate and buffer clock inputs over 150.0 ps of slew: 0
   round 1, after, slow: setup 21.8 ps (total 0.0 ps), hold 10.1 ps (total 0.0 ps)
   round 1, after, fast: setup 315.0 ps (total 0.0 ps), hold -2.7 ps (total -2.7 ps)
   round 1: clock nets split: 18, every signal net routed again: yes, detailed route markers: 0
   round 2, before: signal pins over 290 ps of slew: 0
   round 2, before: clock pins over 55.0 ps of slew: 10
   round 2, before: gate and buffer clock inputs over 150.0 ps of slew: 0

The "signal pins over 290 ps" count is OpenSTA's slew check on every pin, clock pins included,
so after the first round no pin of the routed database reads over 290 ps at the slow or fast
corner on this extraction. The picture (``19_routed.png``) is of the route stage's database.

Open
----

- The sign-off items of issue 32 are not shown passed: the build did not reach the finish
  stage, so neither ``signoff`` nor ``make checks``, ``make clock-report`` or ``make
  check-views`` ran on it, and the three further failing items of the report were not seen.
- The ECO's second round was stopped with hold at FF at -2.7 ps and ten register clock pins
  over 55 ps on the first round's extraction.
