Runs
====

One row a run that decided something. Slack is in ps at the slow corner (setup) and the
fast corner (hold), in ``func``. Area is the core area.

===  ========  ===================  ======  =========  ======  ========  =====  ==========  ===================================
Run  Commit    Stage reached        WNS     TNS        Hold    Overflow  DRC    Area (um2)  Record
===  ========  ===================  ======  =========  ======  ========  =====  ==========  ===================================
1    d850df7   synthesis, L 3/4/5   -7.6    -84        n/a     n/a       n/a    n/a         `01_first_synthesis.rst`
2    baf2905   placement            -291.6  -32,916    -11.9   not run   n/a    40,033      `02_first_placement.rst`
3    17ef349   placement            +6.5    0          -11.9   not run   n/a    37,036      `03_placement.rst`
4    17ef349   own checks, placed   n/a     n/a        n/a     n/a       n/a    37,036      `04_own_checks_placed.rst`
5    17ef349   global route         -17.1   -35        -1.8    0         n/a    37,036      `05_clock_tree_global_route.rst`
6    1fa7fd6   GDS, signoff         +18.6   0          +6.4    0         0      37,036      `06_first_routed_pass.rst`
7    67512cf   GDS, signoff         +18.9   0          +7.2    0         0      37,036      `07_routed_frozen_rtl.rst`
8    a698ad3   GDS, signoff         +18.5   0          -4.1    0         0      37,036      `08_gated_tree_scan_order.rst`
9    613027c   GDS, signoff         +24.0   0          -1.3    0         0      37,036      `09_names_leaves_port_eco.rst`
10   ec2bc39   GDS, signoff PASS    +9.1    0          +6.5    0         0      37,036      `10_port_branches_slew_eco.rst`
11   008f436   tree stage, 7 trees  -55.3   -5,269     -34.9   not run   n/a    37,036      `11_tree_trials.rst`
12   01576ba   GDS, signoff FAIL    +12.6   0          +6.2    0         0      37,036      `12_two_clean_builds.rst`
13   9e5899a   ECO on run 12, GDS   +26.0   0          +7.5    0         0      37,036      `13_clock_slew_eco.rst`
14   8e5bf5e   release 1.1, PASS    +26.0   0          +7.5    0         0      37,036      `14_release_1_1.rst`
15   8e5bf5e*  ECO, hold margin 4   +16.5   0          +3.6    0         0      37,036      `15_route_hold_margin_trial.rst`
16   fdc78ea   metal ECO, signoff   +26.0   0          +8.9    0         0      37,036      `16_release_1_2_metal_eco.rst`
17   098e473   release 1.2, PASS    +26.0   0          +8.9    0         0      37,036      `17_release_1_2.rst`
18   2cc4046   rebuild, breakdown   +26.0   0          +8.9    0         0      37,036      `18_release_1_2_breakdown.rst`
19   e0b5e71   ECO round 1 of 3     +21.8   0          -2.7    0         0      37,036      `19_head_clock_slew.rst`
20   add2203   ECO round 1, final   +21.8   0          -2.7    0         0      37,036      `20_head_make_signoff.rst`
===  ========  ===================  ======  =========  ======  ========  =====  ==========  ===================================

Run 1 is timed with fanout buffered and no wires. Runs 2 and 3 use ideal clocks and
placement parasitics, with hold before any hold repair. Runs 6 and 7 give the flow's own
figures on extracted parasitics after detailed routing, and DRC is the router's marker
count. Run 7 also gives ``signoff``'s figures in its record. Run 9's figures are its routed
database's, which went to the finish stage unchanged because its ECO stage did not finish.
Run 10's figures are those of its final database after the two ECO rounds (the finish stage's
extraction); its whole ``signoff`` run read +5.3 ps of setup at SS and +6.5 ps of hold at FF, and
passed.

Run 11's figures are trial E's at the tree stage before repair, on run 10's placement. Run 12's
are its final database's (the finish stage's extraction), and its whole ``signoff`` run read
the same +12.6 ps of setup at SS and +6.2 ps of hold at FF; it failed on clock slew at TT.

Run 13 is the ECO stage of ``9e5899a`` on run 12's routed database, followed by ``make signoff``
at that commit; its figures are the whole ``signoff`` run's, which failed only on the pending
row for clock slew that it no longer needed and on the recorded cell area (2.4% smaller).

Run 14 is release 1.1: one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``8e5bf5e`` from
a clean checkout, whose whole ``signoff`` run ended in SIGNOFF PASS with the same figures as run
13; a second clean build of that commit was equal to it at every stage and in every view.

Run 15 is ``8e5bf5e`` with the route stage's hold margin at 4 ps in place of 12 (the star), on
run 12's tree database, through the ECO stage only; its figures are the ECO stage's own report.

Run 16 is release 1.2's metal ECO (``fdc78ea``) on a clean rebuild of release 1.1 (``635fc2e``)
on a new machine, whose ten views equal release 1.1's manifest. Its figures are its whole
``signoff`` run's: 30 checks passed and ``rtl`` failed, so SIGNOFF FAIL; DRC is the count beyond
the stock classes.

Run 17 is release 1.2: one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout (``33565e3``, fast-forwarded to ``098e473`` during the base's route stage), whose
base, ECO and views are equal to run 16's and whose whole ``signoff`` run ended in SIGNOFF
PASS; ``release/1.2`` is from ``749babf`` and is added by ``95995f3``, where ``--release``
passed.

Run 18 rebuilt release 1.2 from ``2cc4046`` (route, ECO, final and SPEF equal to run 17's) and
broke its final database down read-only; its figures are the metal ECO's own report. It also
records release 1.3's fold (``1c6e020``, ``62d1997``), which has no layout.

Run 19 rebuilt ``50896d3`` through the tree stage to find why its ``make signoff`` failed on
slew at the clock gates' inputs, and built the fix ``e0b5e71`` (tree stage at four threads,
then eight) through the ECO's first round; its figures are that round's own report on the route
stage's extraction. It reached no finish stage and no ``signoff`` run.

Run 20 is ``make signoff`` of ``add2203`` from an empty build folder at eight threads (and at
four, stopped in the ECO's first round; both builds' databases are equal through the route
stage). It reached the ECO's third round, with 22 router markers left by the second, and no
finish stage. Its figures are those of its ECO round 1 database (equal to run 19's) taken
through the finish stage by hand, on whose final database ``signoff --only electrical`` passed
13 of 13 items.
