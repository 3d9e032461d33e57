Run 18: release 1.3 step 1, the fold, and a breakdown of release 1.2's final database
=====================================================================================

Release 1.3 starts by taking release 1.2's function into the base RTL. Before the recovery
work of step 2 changes the flow, we broke down where release 1.2's standard-cell power, clock
tree and hold cells go, on its own final database and extraction, so that the recovery's
targets rest on measured figures. No layout was built from the folded RTL.

The fold
--------

rtl/, tb/, tests/unit/, tests/four_state/ and design.json took the four patches of release
1.2 (commit ``1c6e020``), with ID 0x50530003. Against the patches applied to ``2cc4046`` the
tree differs in the ID value (``rtl/csr_ahb.sv``, ``tb/plane_setup_tb.sv``, the unit test and
the four-state bench), in the revision comment of ``rtl/csr_ahb.sv``, which now names 0x03,
and in tb/README.rst, which describes the bench at the head without the patch targets.
``mk/bench.mk`` runs the busy test too. Commit ``62d1997`` moved the three busy faults into
``signoff/plane_setup.toml``, now editing ``rtl/plane_setup.sv``, removed release 1.1's
``[[rebuilt]]`` entries and the patches, ECO script, ECO configuration and targets, which
``2cc4046`` keeps.

=========================================================  ==========================================
Run on the folded RTL (working tree of ``62d1997``)        Result
=========================================================  ==========================================
``signoff --only lock,design,bench,mutants,coverage``      all five pass: lock 2 of 2, design 14 of
                                                           14, bench 16 of 16, mutants 30 of 30 and
                                                           20 of 20, lines 98.81%, branches 97.37%
``signoff --only faults``                                  3 of 3 caught (210 s)
``signoff --only size``                                    88,129 cells (release 1.2's patched
                                                           copy 87,828, release 1.1 88,243)
``bench`` (LANES 3), ``bench-lanes`` (4, 5)                12, 12 and 12 of 12 pass
``bench-random-start``                                     12 of 12 pass
``bench-clock-gate-damaged``, ``bench-macro-idle-damaged``  3 of 3 and 3 of 3 caught
``four-state``, unit tests, model tests                    pass
=========================================================  ==========================================

.. code-block:: text

   busy_without_crossbar    caught by bench:run/test=busy: BENCH FAIL (2 errors)
   busy_without_core_terms  caught by bench:run/test=busy: BENCH FAIL (1 errors)
   busy_without_tags        caught by bench:run/test=latency: BENCH FAIL (1 errors)

The tag term is caught by ``latency``'s busy read with four tags announced and the lanes
idle, before the busy run's own checks. The 301 cells between the folded synthesis and the
patched one come from a netlist that differs only in one constant bit of ID, which moves the
mapping of the read mux; nothing else in the RTL differs.

The database
------------

Release 1.2's final database was rebuilt from ``2cc4046`` in a clean clone with an empty
build folder by ``make eco-gds THREADS=8`` (synthesis to the metal ECO, 05:43 to 10:25, beside the other runs of this record). The route database (7a52b7bb), the ECO and
final databases (2692f7fc) and the final SPEF (919b1dc5) have run 17's MD5 sums, and the metal ECO's report
and layout picture equal run 17's (picture MD5 fc2c3f19). Every figure below is read from that build, read-only.

Hold cells
----------

All 2,049 hold cells are HB cells (``make hold-stages``; matched across the stages' databases
by instance name). None was placed before the tree's repair and no stage removed any, and the
metal ECO's database holds the same 2,049 as the final one.

=================  =====  =====
Stage              Added  Total
=================  =====  =====
tree (cts)         744    744
route              1,240  1,984
ECO round 1        54     2,038
ECO round 2        11     2,049
=================  =====  =====

By the class of each cell's worst hold path at FF in func (``make hold-breakdown``; a cell on
paths of several classes counts once, in the class of its worst path; launch is the early
clock arrival at the launching register, capture the late one at the capturing register, in ps):

==========  =====  ===========  ============  ===========================  ================
Class       Cells  Launch mean  Capture mean  Difference mean (range)      Slack min / mean
==========  =====  ===========  ============  ===========================  ================
scan Q-SI   1,423  233.8        269.5         35.7 (8.0 to 68.3)           10.9 / 46.6
within      16     216.9        255.8         38.9 (23.3 to 55.1)          39.4 / 45.5
across      179    223.2        276.3         53.1 (28.7 to 96.8)          15.8 / 43.7
port        109    228.6        256.6         28.0 (9.2 to 53.1)           12.0 / 27.2
SRAM input  322    228.8        261.7         33.0 (-5.0 to 85.5)          12.2 / 33.6
==========  =====  ===========  ============  ===========================  ================

Scan shift hops take 69% of the hold cells, and the route stage's 1,240 split into 1,014 scan,
125 across and 78 SRAM. Since the kit's SI and D hold checks carry no condition, func mode
times the SI pins as well.

Shift mode with ``constraints/plane_setup_shift.sdc`` as written times almost nothing: with
``scan_en`` held at 1 the clock gates' CLK to GCLK arc is disabled in OpenSTA ("CLK GCLK
constant SE=1"), 20,238 of 20,607 register clock pins get no clock, and 1,972 of the hold
cells lie on no constrained hold path. With the registers' SE pins held in place of the port
(``make hold-paths-shift_open``), every register is clocked and the classes equal func's but
for the port class (slack min 7.8 ps). Sign-off's own shift-mode timing was not examined for
the same effect. It is listed as open.

Group arrivals
--------------

Mean clock arrival of each of the 433 ``clk`` gated groups at SS (``make group-arrivals``):

==================================  ======  =======  ======  =========  ==============
Model                               Lowest  Highest  Spread  Deviation  Register mean
==================================  ======  =======  ======  =========  ==============
tree stage, its own wire model      436.6   514.2    77.6    20.6       464.3
tree stage, clock report's model    432.9   567.4    134.5   34.1       485.2
final database, its extraction      416.3   504.2    87.9    20.9       457.1
==================================  ======  =======  ======  =========  ==============

Per group, the tree stage's own model less the extraction is +6.0 ps on average (-25.6 to
+23.3, spread 48.9, deviation 9.4), and the clock report's model less the extraction +26.4
(-20.4 to +75.7, spread 96.1, deviation 23.2). The tree's model is the nearer one, and the
clock report's tree-stage figure overstates the spread by about 47 ps.

Wire values
-----------

Resistance and capacitance per micron fitted from the final SPEF against each net's wire
length per layer (``make layer-rc``; resistance R^2 1.000, capacitance R^2 0.977 with a median
residual of 12% per net, so the capacitances are good to about 10%):

=====  ===========  ==========  ==========  ==========  ==========  ============  ===========
Layer  R extracted  R estimate  C signal    C clock     C estimate  Signal share  Clock share
=====  ===========  ==========  ==========  ==========  ==========  ============  ===========
M2     29.8         46.2        0.174       0.145       0.185       19.3%         15.5%
M3     31.3         36.3        0.145       0.162       0.154       41.6%         38.9%
M4     18.0         20.3        0.172       0.181       0.189       17.2%         28.5%
M5     19.0         19.3        0.170       0.142       0.172       17.3%         14.6%
M6     11.9         11.9        0.150       0.138       0.176       3.0%          2.5%
M7     12.5         12.5        0.161       n/a         0.147       1.6%          0.1%
=====  ===========  ==========  ==========  ==========  ==========  ============  ===========

Resistance is in ohm/um and capacitance in fF/um. The estimate column is the kit's
``set_layer_rc``, which the route stage's estimate uses. The tree stage's ``set_wire_rc -clock
-layer M5`` takes M5's 19.3 ohm/um and 0.172 fF/um, and the clock report's platform value is
51.4 ohm/um and 0.145 fF/um. Over the clock's own layer mix the extraction reads 25.0 ohm/um
and 0.161 fF/um. The leaf nets hold 79% of the clock wire and run mostly on M2 to M4 (20%,
49%, 28%), while the tree nets run 60% on M5 and 32% on M4.

Level under each gate
---------------------

All 433 gates are ICGx2 (432 on ``clk``, one on ``hclk``), with 14 to 577 registers each (mean
46.7). 364 gates drive two leaf buffers, 18 one, and 51 drive 8 to 20; 383 have one buffer
level below them. The worst clock slew at a gate's registers is 17.4 to 51.7 ps at SS and the
gate's output net 0.2 to 60.8 um (``make gate-levels``, one row per gate in
``build/breakdown/clock/gate_levels.txt``).

Power on the extraction
-----------------------

``scripts/idle_power.tcl`` now reads the SPEF written beside the database and fails without
it. It also propagates the clocks, since every database with an extraction has its tree. We
made the workload's two activity dumps on release 1.2's final netlist with the clone's own
``make idle-power`` (877 s), whose older script estimates from placement, and then ran the new
script on the same dumps with the metal ECO's SPEF (typical corner, 357,825 of 357,825 pins
annotated, 399 drivers without parasitics, all spare outputs and unused ports):

======================================  ===================  ================
Figure (standard cells, typical)        Placement estimate   Extraction
======================================  ===================  ================
workload                                24.361 mW            25.022 mW
clock group at the workload             3.660 mW             4.597 mW
idle                                    2.573 mW             3.029 mW
clock group at idle                     2.070 mW             2.531 mW
idle share                              10.6%                12.1%
======================================  ===================  ================

The two columns differ both in parasitics and in the clocks, which the estimate left ideal, so
the clock group takes most of the difference. On the extraction the idle share is 12.1%, above
the 12% that the plan sets for release 1.3, and the clock group at the workload is 4.597 mW.
The power targets of step 2 are to be set from this column. ``make
idle-power-no-extraction-damaged`` fed the script a link to the database with no SPEF beside
it, and the script failed as it must:

.. code-block:: text

   FAIL idle_power: no extraction build/checks/damaged/no_extraction/plane_setup.spef beside build/checks/damaged/no_extraction/plane_setup.odb

Power by class
--------------

``make power-breakdown`` on the same database, SPEF and dumps (typical corner, 750 s). Each
cell goes to the first class that fits (ICG master, then HB master or a ``hold`` name, then a
clock net on its output, then the rest). Classes a to e are dynamic power and f is all the
leakage. The registers' clock-pin power is their internal power measured again with every pin
off the clock network at zero activity, and is taken out of e. The classes sum to the
standard-cell totals above within 0.003% in both windows.

==========================================  =================  ================
Class                                       Workload (mW)      Idle (mW)
==========================================  =================  ================
a, tree buffers and inverters (1,663)       4.352 (17.4%)      2.337 (77.1%)
b, clock gates (433)                        0.235 (0.9%)       0.184 (6.1%)
c, registers' clock pins (20,597)           3.599 (14.4%)      0.391 (12.9%)
d, hold cells (2,049)                       0.049 (0.2%)       0.000
e, the other cells                          16.689 (66.7%)     0.002 (0.1%)
f, leakage of every standard cell           0.100 (0.4%)       0.115 (3.8%)
==========================================  =================  ================

OpenSTA's clock group is exactly a and b with their leakage (4.597 mW at the workload, 2.531 at
idle), so the registers' clock pins lie outside it. The ungated trunk from the port to the 433
gates (320 buffers) takes 2.324 mW in both windows, 92% of the idle clock group, because its
pins take the clock's activity from the SDC. Each gate's level (the gate, its buffers and its
registers' clock pins) is a row of ``build/breakdown/power/gate_levels.tsv``. Level power at the
workload runs from 0.0004 to 0.963 mW, with a median of 0.0012 mW. The three lane gates take
0.94 to 0.96 mW each, about 7.5% of the clock group apiece.

The hold cells cost little power (0.049 mW), so their recovery is an area item. At idle the
trunk, not the word gates' levels, is what the clock group spends.

Not done
--------

The shift-mode finding under Hold cells was not taken further. The folded RTL has no layout, and the CI rehearsal at ``62d1997``
(36 min 12 s on the loaded machine) was not repeated after the later commits.
