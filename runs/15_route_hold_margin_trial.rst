Run 15: route-stage hold margin of 4 ps, carried through the ECO
================================================================

Release 1.1 (run 14) misses its hold-cell target: 2,049 hold buffers and HB cells, 2.2% of the
standard cells against 1.0%, most of them from the route stage's hold repair at 12 ps of margin
on global-route parasitics. Run 13's record began a trial of that repair at 4 ps of margin and
stopped after routing; this run carries it through the ECO stage. It is a trial, not a change:
the flow on main keeps 12 ps.

How it was run
--------------

A scratch folder held ``flow/`` of commit ``8e5bf5e`` with one line changed in
``flow/route.tcl`` (``repair_timing -hold -hold_margin 4`` in place of 12), and the tree
database of run 12, which is equal by checksum to run 14's. The route stage ran there at eight
threads, and the ECO stage (``flow/eco.tcl`` equal to main's, the make rule's round loop run by
a script) ran on its routed database at eight threads. ``scripts/clock_report.tcl`` counted the
hold cells on the ECO's database. No finish stage, views or ``signoff`` run were made.

Result
------

=====================================  =======================  =======================
Figure                                 Margin 12 (run 14)       Margin 4 (this run)
=====================================  =======================  =======================
Hold buffers at the route stage        1,240                    341
Hold at FF after the route repair      +11.2 ps                 +4.1 ps
After detailed routing, SS setup       +12.6 ps                 +14.2 ps
After detailed routing, FF hold        -2.1 ps (total -2.1)     -9.9 ps (total -42.8)
ECO rounds                             2                        1
Hold buffers in the ECO                65                       617
After the ECO, SS setup                +26.0 ps                 +16.5 ps
After the ECO, FF hold                 +7.5 ps                  +3.6 ps
Hold cells in the ECO's database       2,049 of 92,775 (2.2%)   1,702 of 92,431 (1.8%)
=====================================  =======================  =======================

Figures after the ECO are the ECO stage's own (``build/eco/eco.rpt``, its extraction after
the reroute), not ``signoff``'s. Its first round found 716 hold endpoints, inserted 617 hold
buffers, split eight clock nets, routed every signal net again (1,808 s) with 0 markers, and
ended with no miss, so no second round ran:

.. code-block:: text

   before, slow: setup 14.2 ps (total 0.0 ps), hold -6.2 ps (total -6.2 ps)
   before, fast: setup 310.0 ps (total 0.0 ps), hold -9.9 ps (total -42.8 ps)
   after, slow: setup 16.5 ps (total 0.0 ps), hold 9.2 ps (total 0.0 ps)
   after, fast: setup 312.5 ps (total 0.0 ps), hold 3.6 ps (total 0.0 ps)
   hold delay cells added by hand: 0, rerouted nets: 1284, neighbour nets unrouted: 3780,
   every signal net routed again: yes, detailed route markers: 0
   misses after: 0

Reading
-------

The smaller margin moves most of the hold repair from the route stage to the ECO: 899 fewer
buffers at routing, 552 more in the ECO, 347 fewer in all. The block would stay at 1.8%, far
from 1.0%, and the ECO's database reads +16.5 ps of setup at SS and +3.6 ps of hold at FF,
both under release 1.1's targets (+20 and +5), where run 14 reads +26.0 and +7.5. The route
stage's margin is therefore not what keeps the hold cells high: 744 come from the tree stage's
repair before any routing, and the hold misses that detailed routing leaves are repaired either
way. The flow keeps 12 ps. Lowering the hold cells to 1.0% would need fewer hold paths to start
with (the register spread at the tree stage, README, Release 1.1), not a different margin.

Not done: the ECO's result was not taken through finish, views or ``signoff``, and a second
round at 9 ps of margin was not forced.
