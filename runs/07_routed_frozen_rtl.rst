Run 7: the frozen RTL through routing, GDS and a whole signoff run
===================================================================

The RTL of commit ``67512cf`` (with ``vtx_first``) through every stage, with the backend
of commit ``e63ee63`` for placement to routing and ``2cbd288`` for the ECO and finish
stages, at six threads to routing and eight after it, then ``signoff run
signoff/plane_setup.toml --record`` (both modes, every corner) on the final database and
GDS, and ``make checks``.

Placement and clock tree
------------------------

.. code-block:: text

   setup slow: worst slack -22.1 ps, total negative slack -499.3 ps
   hold fast: worst slack -12.0 ps, total negative slack -1472.5 ps
   before repair, slow: setup -82.4 ps (total -2970.5 ps), hold -63.5 ps (total -22700.5 ps)
   before repair, fast: setup 322.9 ps (total 0.0 ps), hold -45.9 ps (total -33762.4 ps)
   after repair, slow: setup 2.1 ps (total 0.0 ps), hold 16.0 ps (total 0.0 ps)
   after repair, fast: setup 311.0 ps (total 0.0 ps), hold -2.8 ps (total -2.8 ps)
   clock buffers: 3238

Placement missed by 22.1 ps on the lane FMA's third stage (``stage2_subtract`` fans out to
53 loads through two buffers ahead of the adder), where run 6 had -4.7 ps with nearly the
same netlist. The repair after the tree closed it. The clock gates' own pins reach about
190 ps, the registers 325 to 425 ps at the slow corner (mean 374 ps), and every register
on a port path lies within 26 ps of the mean on the final database.

Routing
-------

.. code-block:: text

   M2              638620        272682           42.70%             0 /  0 /  0
   M3             1099351        505806           46.01%             0 /  0 /  0
   M4              911230        194109           21.30%             0 /  0 /  0
   M5              947446        181793           19.19%             0 /  0 /  0
   M6              721999         27173            3.76%             0 /  0 /  0
   M7              777304         23554            3.03%             0 /  0 /  0

   global route, slow: setup -43.9 ps (total -4987.8 ps), hold -2.9 ps (total -2.9 ps)
   after repair, slow: setup -5.2 ps (total -7.4 ps), hold 31.2 ps (total 0.0 ps)
   after repair, fast: setup 319.2 ps (total 0.0 ps), hold 12.5 ps (total 0.0 ps)
   detailed route, slow: setup 18.9 ps (total 0.0 ps), hold 11.3 ps (total 0.0 ps)
   detailed route, fast: setup 327.0 ps (total 0.0 ps), hold 7.2 ps (total 0.0 ps)
   detailed route markers: 0
   run time: global route 36 s, repair 443 s, detailed route 6130 s

Detailed routing took 102 minutes at six threads beside run 6's, with 31,569 markers after
the first pass, 5,183 after the second and none after the seventh. As in run 6, setup came
out about 20 ps better with extracted parasitics than at global route. The ECO stage found
no setup or hold miss on the extracted database and passed it through unchanged.

Whole signoff run
-----------------

``signoff run signoff/plane_setup.toml -j 8 --record`` on the final database and GDS took
52 minutes. Its figures went into ``runs/signoff.csv``. Every check but two had nothing to
fail beyond pending rows written before routing, which the run asked to remove.

.. code-block:: text

   setup_slack_func_SS_ns 0.018856   setup_slack_func_TT_ns 0.252304   setup_slack_func_FF_ns 0.331923
   hold_slack_func_FF_ns 0.007247    hold_slack_func_SS_ns 0.013893    hold_slack_func_TT_ns 0.015363
   clock_skew_ns 0.07576   port_skew_ns 0.02593   clock_slew_ps 46.139
   ir drop/VDD pass 1.3587 % (at most 3), 9.51 mV at sram_clkbuf_8 (21.438, 135.81)
   ir drop/VSS pass 1.5571 % (at most 3), 10.9 mV at wire11855 (80.946, 38.88)
   drc deck pass ran 258 rules (drc_violations 0, drc_stock_markers 22507)
   lvs opens pass 0 of 108644 nets open; shorts 0; ports 0 of 755 lack their label
   power total pass 73.76 mW on the run test=workload, mode func, corner TT (macros 44.91 mW)
   placed_cells 109833, cell_area_um2 17254, utilisation_pct 60.4
   fail limits/shift: set_max_delay: 5 (at most 1)
   fail registers: 12971 of 20572 registers' next states differ from the RTL

The worst setup paths at SS run from a lane's write queue into bank 0's write data
(+18.9 ps), from the tag states into the allocation flag (+19.3 ps) and through the lane
FMA's third stage (+21.0 ps). The worst hold endpoint is the triangle-constant unit's
operand register at FF (+7.2 ps).

The shift SDC of ``2cbd288`` had given rst_n a 5 ns bound, which the specification's limit
of 1 ns on any set_max_delay forbids. rst_n is now held inactive by case analysis in shift
mode, as the tester holds it while shifting, and the timing checks were run again on the
same database with that SDC (``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
commit ``8717ac8``). The ``rtl`` miss stays open in ``signoff/pending``:
11,472 of the 12,971 registers are the lanes' operand words, plane assembly entries and A
and B buffers, all clocked through RTL clock-gate instances, while the outputs (557 of 557),
clocks, resets and macro inputs are proved equal, ``equiv`` passes and the bench passes on
the final netlist. The cause has not been found.

The project's own checks
------------------------

``make checks`` on the final database.

==============  =================================================  ==========  ========
Check           Figure                                             Limit       Verdict
==============  =================================================  ==========  ========
four-state      0 unknown control outputs in 401 cycles after      none        PASS
                reset
SLVT share      2,328 of 109,833 cells, 2.12%                      28%         PASS
Idle power      idle 4.627 mW against sustained 28.109 mW, 16.5%   15%         FAIL
Track table     power on M5 4.68%, M6 12.90%, M7 5.47%; signals    none        shown
                12.74%, 2.72% and 2.50%
Scan shift      all 8 chains shift through the final netlist       none        PASS
==============  =================================================  ==========  ========

Idle power missed. Of the 4.627 mW idle figure the clock group is 3.289 mW and the
registers' own clock pins 1.23 mW, against 6.8% estimated at placement without a tree (run
4). The tree has 3,238 buffers, 2,194 of them BUFx16f. The next tree is to be built from
smaller buffers and the free-running register groups gated, before anything else changes.

Timing checks again, with rst_n held in shift mode
--------------------------------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed

   mode   corner  setup (ns)  hold (ns)
   func   SS      0.0189      0.0139
   func   TT      0.2523      0.0154
   func   FF      0.3319      0.0072
   shift  SS      0.7956      0.0139
   shift  TT      0.8630      0.0154
   shift  FF      0.8994      0.0072

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: setup_slack_ns=0.018856 hold_slack_ns=0.007247 timed_endpoints=85784 exceptions=15
            excepted_endpoints=726 max_delays_ns=1

Every timing check passes in both modes. The timing figures in ``runs/signoff.csv``
(exceptions 16, excepted endpoints 2,234, max_delays_ns 6) are the whole run's, from before
this SDC change, so the next whole run writes them again.

Not run here: the ECO stage had nothing to repair, so the ECO's repair and reroute path
has not yet run on a routed database of this design.
