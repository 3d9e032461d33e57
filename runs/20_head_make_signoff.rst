Run 20: make signoff of the head from an empty build folder
===========================================================

Issue 32 reported that ``make signoff`` at ``50896d3`` failed ``electrical`` on slew at lane 0's
operand word gates' clock pins. Run 19 found the cause and built the fix (``e0b5e71``) through the
ECO's first round. This run is ``make signoff`` of ``add2203`` (the fix, with one shared pin
lookup) from an empty build folder. It did not reach the finish stage within the session, so it
is not a sign-off either; its ECO round 1 database was taken through the finish stage by hand to
read sign-off's ``electrical`` check on it.

Builds
------

Both started at the same time on one machine from an empty build folder.

- ``make signoff`` at four threads (the make file's default, as in the report): synthesis
  through the route stage, then part of the ECO's first round. It was stopped there at about
  4 h 20 min, since at four threads (6,428 s of detailed routing in the route stage alone) it
  could not reach the end within the session.
- ``make signoff THREADS=8``: through the ECO's second round and into its third, which the end
  of the session stopped (below).

The two builds' netlists and their placement, tree and route databases are byte for byte
equal (md5 of ``build/synth/plane_setup.v`` and of the ``place``, ``cts`` and ``route``
databases), and the ECO's first round read the same figures before its repair in both. The
route stage's and the ECO's first round's databases are also equal to run 19's, which built the
tree at four threads and the later stages at eight. Only the run times differ.

Tree and route stages
---------------------

``build/cts/cts.rpt`` is equal to run 19's but for its run times (5 tree nets split, worst 224.8
to 82.6 ps; register spread 73.6 ps; group means 54.3 ps apart; 510 HB cells; worst gate or
buffer clock input 84.1 ps). ``build/route/route.rpt``:

.. code-block:: text

   detailed route, slow: setup 2.3 ps (total 0.0 ps), hold -8.9 ps (total -8.9 ps)
   detailed route, fast: setup 311.7 ps (total 0.0 ps), hold -6.9 ps (total -6.9 ps)
   detailed route markers: 0
   run time: global route 44 s, repair 724 s, detailed route 3454 s      (eight threads)
   run time: global route 42 s, repair 728 s, detailed route 6428 s      (four threads)

ECO stage (eight threads)
-------------------------

From ``build/eco/round*/eco.rpt``, on the route stage's or the round before's extraction, slow
and fast corners:

.. code-block:: text

   round 1, before: signal pins over 290 ps of slew: 43
   round 1, before: clock pins over 55.0 ps of slew: 221
   round 1, before: gate and buffer clock inputs over 150.0 ps of slew: 0
   round 1, after, slow: setup 21.8 ps (total 0.0 ps), hold 10.1 ps (total 0.0 ps)
   round 1, after, fast: setup 315.0 ps (total 0.0 ps), hold -2.7 ps (total -2.7 ps)
   round 1, after: signal pins over 290 ps 0, clock pins over 55.0 ps 10, gate and buffer inputs over 150.0 ps 0
   round 1: clock nets split: 18, every signal net routed again: yes, detailed route markers: 0
   round 1: run time: repair 135 s, detailed route 3332 s
   round 2: clock nets split: 2, hold buffers 12
   round 2, after, slow: setup 17.1 ps (total 0.0 ps), hold 9.7 ps (total 0.0 ps)
   round 2, after, fast: setup 316.8 ps (total 0.0 ps), hold 8.9 ps (total 0.0 ps)
   round 2, after: signal pins over 290 ps 16, clock pins over 55.0 ps 8, gate and buffer inputs over 150.0 ps 0
   round 2: routes again after DRT-1231: 1, after router markers: 1, every signal net routed again: yes, detailed route markers: 22
   round 2: run time: repair 116 s, detailed route 7817 s

Round 2's incremental route stopped after its 64 iterations with 22 markers on M2 and M3 (4
shorts, 3 spacing, 2 corner spacing, 1 end of line, 12 end-of-line keep-out): 18 between
x = 49 and 67 um and y = 166 and 198 um, one of them on a net that the round's clock split made
(``clock_split_net_23``), and 4 at one spot at x = 12.9 um, y = 77.4 um. One access retry (DRT-1231 at a scan flop's SI pin),
a retry with the 18 marker nets' wires removed, and a route of every signal net from its guides
each ended with the same 22 markers, so they follow from the round's placement, not from old
wires. The cause was not traced further. Round 3 started on that database (1 clock net split)
and was stopped when the session had to land.

Sign-off's electrical check on the first round's database
---------------------------------------------------------

The finish stage (``flow/finish.tcl``, four threads, 438 s) was run by hand on a copy of
``build/eco/round1/plane_setup.odb`` in a separate build folder, and then ``signoff run
signoff/plane_setup.toml --only electrical`` on its final database. The finish stage's own
report on its extraction: setup +21.8 ps at SS, hold -2.7 ps at FF. The picture
(``20_eco_round1.png``) is of that final database.

``signoff`` ended in ``PASS  electrical   13 of 13 items passed, 610 s`` (SIGNOFF PARTIAL,
since only that check ran), with the note that neither Liberty nor the SDC limits fanout:

.. code-block:: text

   slew/func/SS         0 pins over; worst place8871/A 0.2847 ns (at most 0.32)
   slew/func/TT         0 pins over; worst place10714/A 0.2602 ns (at most 0.32)
   slew/func/FF         0 pins over; worst place10714/A 0.2685 ns (at most 0.32)
   slew/shift/SS        0 pins over; worst place8871/A 0.2847 ns (at most 0.32)
   slew/shift/TT        0 pins over; worst place10714/A 0.2602 ns (at most 0.32)
   slew/shift/FF        0 pins over; worst place10714/A 0.2685 ns (at most 0.32)
   capacitance/*/SS     0 pins over; worst _114839_/Y 11.65 fF (at most 23.04)
   capacitance/*/TT     0 pins over; worst _114839_/Y 12.18 fF (at most 23.04)
   capacitance/*/FF     0 pins over; worst _114839_/Y 13.06 fF (at most 23.04)
   port_buffers         0 ports meet logic with no buffer or pad between

The three ``slew/func`` items of the report pass at every corner on this database, and so do the
three ``slew/shift`` items (the report's three further items were not named; these are the
check's other slew items). This is one check on a database that the flow's own ECO would have
changed further (hold at FF is -2.7 ps on it), not the flow's final database.

Open
----

- ``make signoff`` at the head has not reached its end: no ``signoff`` run of the whole flow's
  final database, no ``make checks``, ``make clock-report`` or ``make check-views``.
- The ECO's second round leaves 22 router markers in one area that a full reroute does not
  clear, and 16 signal pins over 290 ps on its extraction; neither is traced.
- The first round's database misses hold at FF by 2.7 ps on its extraction (finish stage's
  report); the ECO's later rounds are there to repair it.
