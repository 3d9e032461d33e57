Run 13: clock slew repaired in the ECO stage
============================================

Run 12 failed sign-off on clock slew alone: 73.1 ps at the typical corner against 60 on 29
register clock pins in lane 0. This run finds the cause, adds a repair to the ECO stage, and
tries it on run 12's routed database until the whole ``signoff`` run passes on the result. It
is not a clean build: the database is run 12's up to routing, with the ECO rounds of commit
``9e5899a`` run on it, and ``make signoff`` (finish, views, ``signoff``, checks, clock report)
at that commit on the result. Two more clean builds showed that this is what a clean build of
``9e5899a`` gives up to the ECO's last round (Repeatability).

Cause
-----

The worst net is the leaf of lane 0's ``g_half[1].g_slot[7].g_word[3]``: 32 flops within 13 x
17 um on one BUFx12 at their centre. On run 12's final extraction at the typical corner the
buffer's own edge is 25.3 ps and its input 11.6 ps, while the flops read 28 to 73 ps:

.. code-block:: text

   Net clknet_0_gen_lane[0].u_setup_lane.u_operands.g_half[1].g_slot[7].g_word[3].u_gate.gclk
    Pin capacitance: 12.101-15.729
    Wire capacitance: 13.008-13.008
   PIN clkbuf_0_gen_lane[0]...g_word[3].u_gate.gclk/Y output slew 25.289810 lib BUFx12_ASAP7_75t_L
   PIN ...g_word[3].value[16]_reg/CLK input slew 73.1 (the worst of the block)

The slew is the wire's, not the driver's: the two words of this slot overlap in one place, and
their leaf nets took long routes through it. A larger driver would not help. On the pins over
40 ps the slow corner read 7 to 21% above the typical one.

Fix
---

The ECO stage now cuts in two every clock net on which a register's clock pin reads over
55 ps at the slow corner, along the longer side of the sinks' box: the driver keeps one half
and moves to its centre, and a new buffer of the same size, fed from the driver's input, takes
the other. Setup is repaired up to 20 ps of margin and hold up to 9 ps. A round that splits
clock nets routes every signal net again from the global route's guides.

Trials on run 12's routed database
----------------------------------

Each trial ran the ECO stage at eight threads in a scratch folder on run 12's routed database
and its extraction.

=====  ==========================================  ==================================================
Trial  Change                                      Result
=====  ==========================================  ==================================================
1      split, setup margin 20, hold margin 6       stopped in legalization (DPL-0033): a buffer that
                                                   the setup repair had widened stayed on its
                                                   neighbour, because the masters were read after the
                                                   repair. This fault was in the stage before; no
                                                   earlier round had widened a cell.
2      masters read before the repair              92 pins over 55 ps at SS to none, setup +26.2 ps,
                                                   hold +2.6 ps at FF, **57 router markers**
3      hold margin 9, Vt swaps left in place,      54 hold buffers, three stops on DRT-1231, then
       marker nets routed again                    **178 markers** through 64 iterations, and the
                                                   same 178 after the 82 nets in them were routed
                                                   again; the process was then killed for memory
4      first round routes every signal net again   0 markers, setup +26.0 ps, hold +2.9 ps at FF,
                                                   6 clock pins just over 55 ps at SS (43.5 ps
                                                   at most at TT) and 12 signal pins just over
                                                   290 ps, so a second round follows
5      second round, incremental route             stopped at its first split: ``clock_split_0``
                                                   stood already from the first round
6      split names taken after earlier rounds'     one net split, 11 hold buffers, 0 markers,
                                                   setup +26.0 ps, hold +7.5 ps at FF, no miss
=====  ==========================================  ==================================================

The markers of trials 2 and 3 lay all over the block, and the router could not clear them with
the old wires in place. The full route of trial 4 took 1,645 s and cleared them. Against the
hold repair's estimate at the fast corner it cost 6.2 ps (9.1 to 2.9), where the incremental
routes cost 3.6 ps in trial 2 and 1.6 ps in trial 6, so only the first round routes everything
again and later rounds keep the wires.

The ECO report of the final two rounds (``build/eco/eco.rpt``):

.. code-block:: text

   round 1
   before, slow: setup 12.6 ps (total 0.0 ps), hold 10.6 ps (total 0.0 ps)
   before, fast: setup 314.0 ps (total 0.0 ps), hold -2.1 ps (total -2.1 ps)
   before, clock pins over 55.0 ps of slew: 92
   after, slow: setup 26.0 ps (total 0.0 ps), hold 7.8 ps (total 0.0 ps)
   after, fast: setup 316.8 ps (total 0.0 ps), hold 2.9 ps (total 0.0 ps)
   after, clock pins over 55.0 ps of slew: 6
   ... clock nets split: 8
   ... every signal net routed again: yes, detailed route markers: 0
   round 2
   after, slow: setup 26.0 ps (total 0.0 ps), hold 18.0 ps (total 0.0 ps)
   after, fast: setup 314.5 ps (total 0.0 ps), hold 7.5 ps (total 0.0 ps)
   after, port registers: mean latency of clk registers 427.0 ps, worst -37.8 ps at u_plane_store.tag_state[17][0]_reg
   after, signal pins over 290 ps of slew: 0
   after, clock pins over 55.0 ps of slew: 0
   ... clock nets split: 1
   ... every signal net routed again: no, detailed route markers: 0
   misses after: 0

Repeatability
-------------

A third clean checkout, of commit ``172554a`` (the first form of the repair), was built at
eight threads. Its synthesis netlist and its floorplan, scan, placement, tree and route
databases were equal by checksum to run 12's, and its ECO first round gave a database equal
by checksum to trial 4's. Its second round stopped on the name fault of trial 5, which
``9e5899a`` fixes. A fourth clean checkout, of ``9e5899a`` itself, built at eight threads
by ``make views``, gave ECO databases equal by checksum to this run's in both rounds, so this
run's final database is what a clean build of ``9e5899a`` makes. Its finish stage and views
were still running at the end of the session and were not compared.

Sign-off
--------

``make signoff THREADS=8`` at ``9e5899a`` on the ECO's database (2,291 s) ended in SIGNOFF FAIL
with 27 checks passed and two failed, neither on the design. ``clocks`` passed all 16 of its
measured items and failed on the pending row for clock slew alone, which it asks to remove,
since nothing fails under it any more. ``record`` failed on the standard-cell area, 15,059 um2
against run 10's recorded 15,428 (2.4% less, the record allows 2% either way), which the
release build's ``--record`` writes anew.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 489 s
   FAIL  clocks       16 of 17 items passed, 983 s
           fail pending/slew*: nothing fails under the pending row plane_setup:clocks:slew*: remove the row
   PASS  drc          3 of 3 items passed, 1036 s
   FAIL  record       22 of 23 items passed, 0 s
           fail cell_area_um2: 15059, recorded as 15428 (within 309)
   SIGNOFF FAIL plane_setup (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  ===================  ====================  ====================  ======================
Item                                    Run 10               Run 12                Run 13                Release 1.1 target
======================================  ===================  ====================  ====================  ======================
Register spread at SS, tree / end       209.1 / 210.9 ps     138.5 / 95.3 ps       138.5 / 94.5 ps       at most 100 (aim 80)
Group means, highest less lowest, end   127 ps               88.1 ps               87.9 ps               at most 60
Setup at SS, func (signoff)             +5.3 ps              +12.6 ps              +26.0 ps              at least +20
Port skew at SS, ``clk`` (signoff)      55.39 ps             34.28 ps              37.80 ps              at most 45
Hold at FF, both modes (signoff)        +6.5 ps              +6.2 ps               +7.5 ps               at least +5
Hold buffers and HB cells               2,747 (2.9%)         2,000 (2.2%)          2,049 (2.2%)          at most 1.0%
Idle against sustained                  11.0%                10.5%                 10.6%                 at most 12.0%
Clock group at the workload             4.044 mW             3.642 mW              3.660 mW              at most 4.12 mW
Clock slew at TT (signoff)              51.8 ps              73.1 ps, **fails**    43.5 ps               at most 60
Total power (signoff)                   70.39 mW             69.99 mW              70.01 mW              no more than 2% worse
IR drop (signoff)                       1.26%                1.22%                 1.23%                 no more than 2% worse
SLVT share                              2.46%                1.97%                 1.98%                 no more than 2% worse
Standard cells after routing            95,123               92,715                92,775                --
Wire length (signoff)                   754,317 um           753,075 um            753,035 um            --
DRC beyond stock classes, LVS           0, pass              0, pass               0, pass               --
======================================  ===================  ====================  ====================  ======================

The worst setup path at SS is now ``gen_lane[1].u_setup_lane.fill_half_reg`` into an operand
word (+26.0 ps), and at TT and FF it is ``ip_tri_ready`` into the plane store's tag counts
again. Hold at FF is +7.5 ps on ``u_plane_crossbar.entry_valid[2]_reg`` into
``request_error[2]_reg``. The worst port register is ``u_plane_store.tag_state[17][0]_reg``,
37.8 ps before the mean of 427.0 ps, which the ECO's own figure (-37.8 ps against 427.0)
matches. The worst clock pin at TT is ``gen_lane[1].u_setup_lane.operand_b_q[3]_reg`` at
43.5 ps. ``make checks`` passed: four-state, SLVT 1.98%, idle 10.6% (2.573 of 24.360 mW,
clock group 3.660 mW at the workload), track table, scan shift on all eight chains, and
492 of 492 spare cells. ``make clock-report`` read 138.5 ps of register spread after the tree
and 94.5 ps at the end, group means from 416.3 to 504.2 ps, and 2,049 hold cells. ``make
check-views`` passed on the same database: 755 pins equal, 751 ports within 5 ps of flat
timing (worst 2.51, 2.07 and 1.86 ps at SS, TT and FF), and the abstract and models load at a
top level at all three corners.

Hold cells: a trial at the route stage
--------------------------------------

Of run 12's 2,000 hold cells, 1,240 come from the route stage's repair at 12 ps of margin on
global-route parasitics. The route stage was run again from run 12's tree database at eight
threads with 4 ps of margin, all else equal:

==========================================  ======================  ======================
Route stage                                 12 ps (run 12)          4 ps (trial)
==========================================  ======================  ======================
Hold buffers inserted                       1,240                   341
After the repair, setup SS / hold FF        -2.2 / +11.2 ps         -0.3 / +4.1 ps
After detailed routing, setup SS            +12.6 ps                +14.2 ps
After detailed routing, hold SS             +10.6 ps                -6.2 ps (total -6.2)
After detailed routing, hold FF             -2.1 ps (total -2.1)    -9.9 ps (total -42.8)
==========================================  ======================  ======================

The route report lists its five worst hold endpoints at FF after detailed routing (-9.9 to
-3.4 ps, 30.7 ps of the -42.8 ps total, so a few more miss), and the ECO would repair them on
the extraction. Whether the whole flow then stays within the 1.0% target, and what its ECO adds,
is not known from this run: the trial's ECO round was started but not read before the run's
end, and the change is not in the flow.

Still missed against release 1.1's targets: the spread after the tree (138.5 ps), the group
means (87.9 ps) and the hold cells (2.2%). None of them is touched by this run, which changes
only the ECO stage. Not done: release 1.1 needs one clean ``make signoff`` of the final commit
and its release run, which were not made in this run.
