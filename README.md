# plane_setup

The plane setup unit turns post-clip triangles into perspective-correct plane equations for a
desktop GPU's interpolators. For every scalar attribute of a triangle it computes the plane
A·x + B·y + C of u/w, and for the triangle itself the plane of 1/w. It is one flat block of
about 88,000 cells and ten SRAM macros on ASAP7, built for a 1,111 ps core clock on a
seven-layer stack (M1 to M7), with three FP32 FMA setup lanes, a triangle-constant unit, four
plane banks and four interpolator ports.

<img src="runs/14_routed.png" width="200" alt="routed plane_setup, lanes west, bank column east, staging macros on the west edge">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.2 is the signed-off release (run 17). The head carries release 1.3's function:
release 1.2's STATUS.busy in rtl/ and the testbench, with ID 0x50530003 (doc/plan.rst,
Release 1.3). At the head, `signoff run signoff/plane_setup.toml --only
lock,design,bench,mutants,coverage` and `--only faults` pass, and so do the project's benches
(Release 1.3 below).

`make signoff` at the head is **not shown to pass**. At `50896d3` it failed `electrical` on slew
at lane 0's operand word gates' clock pins (0.3769 ns at SS against the cells' 0.32 ns) and on
three more items. The tree stage's balancing had moved 56 of those gates onto one delay
buffer's net, and no stage read the slew at a gate's or tree buffer's clock input. Since
`e0b5e71` the tree stage splits slow tree nets and bounds the nets that the balancing joins,
and the ECO splits a clock net whose gate or buffer inputs read over 150 ps (doc/plan.rst,
Clock structure). Run 20 ([runs/20_head_make_signoff.rst](runs/20_head_make_signoff.rst)) ran
`make signoff` of `add2203` from an empty build folder at eight threads (and at four, whose
databases were equal through the route stage). Its ECO's first round gave setup +21.8 ps at SS
and hold -2.7 ps at FF, with no gate or buffer clock input over 150 ps; that database, taken
through the finish stage by hand, passed `signoff --only electrical` 13 of 13 (slew in `func`
and `shift` at SS, TT and FF, worst 0.2847 ns at SS). The ECO's second round then left 22
router markers, 18 of them in one area, that a full reroute did not clear, and the build was stopped in its
third round, so no final database of the flow exists: the whole `signoff` run, `make checks`,
`make clock-report` and `make check-views` have not run on the head's layout, and every
sign-off figure in this file is still release 1.2's or release 1.1's, from the commits that
build them (Earlier releases below).

Release 1.2 is **signed off** (run 17, [runs/17_release_1_2.rst](runs/17_release_1_2.rst)).
One `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout (`33565e3`,
fast-forwarded to `098e473` during the base's route stage, a change that no stage reads)
rebuilt release 1.1's base (10 of 10 views equal to its manifest), ran the metal ECO, and
ended its whole `signoff` run of the ECO configuration in **SIGNOFF PASS** (30 checks passed;
antenna, rebuilt, levels and record not applicable, the last because the run wrote the
record), with `make eco-checks` and `make eco-check-views` passing and `make eco-clock-report`
run on the same database. `make eco-release` at `749babf` wrote [release/1.2](release/1.2), which
commit `95995f3` adds with its six `[[rebuilt]]` entries and the record, and `signoff run
signoff/plane_setup_eco.toml --release` on it ended in **SIGNOFF PASS** (32 checks passed,
`rebuilt` 6 of 6, `record` 23 of 23). The table below gives
release 1.1's figures (run 14); release 1.2's are the same but hold at FF (+8.9 ps), the
synthesized cell count (87,828 for the patched RTL), the wire length (754,530 um) and the
power (70.016 mW), as Release 1.2 below lists.

Release 1.1 is **signed off**. Run 14 built commit `8e5bf5e` from a clean checkout and an
empty build folder by one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (10,592 s). Its
whole `signoff` run in both modes at every corner ended in **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable, the last because
the run wrote the record), recorded in [runs/signoff.csv](runs/signoff.csv) as of `f0e4b53`
(release 1.2's run has recorded over it since; record
[runs/14_release_1_1.rst](runs/14_release_1_1.rst)), and `make checks`, `make check-views` and
`make clock-report` passed on the same database. The next commit, `f0e4b53`, adds
[release/1.1](release/1.1), its six `[[rebuilt]]` entries and the record, and `signoff run
signoff/plane_setup.toml --release` on it ended in **SIGNOFF PASS**. Of the nine rows of
release 1.1's targets table, six are met, the register spread is met at the end but not after
the tree, and the gated groups' means and the hold cells are missed; their figures are in
Release 1.1 below and in [signoff/pending](signoff/pending) as the project's own rows.
Release 1.0 (run 10) is described under Release 1.0.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1,111 ps at SS, 5% OCV, 25 ps uncertainty | signoff, func: setup +26.0 ps at SS (+212.2 at TT, +310.2 at FF), TNS 0 | run 14 |
| Hold at FF, 8 ps uncertainty | signoff, func and shift: +7.5 ps at FF, +22.4 at SS, +16.1 at TT | run 14 |
| Scan shift at 100 MHz | signoff, shift: setup +802.6 ps at SS (+865.5 at TT, +900.0 at FF); hold as in func | run 14 |
| Throughput, `triangle_cycles` x `lanes` at most 368 | 117.15 x 3 = 351 | bench, workload |
| FMA loop at most 6 cycles | 6, asserted in `setup_lane` | bench |
| Request-to-plane latency at most 5 cycles | 5 | bench, latency |
| Reciprocal within one ulp | 1 ulp worst over all 2^23 mantissas | `make recip-check` |
| About 52,000 cells, LANES 3 to 5 | 88,243 cells synthesized at LANES = 3 (the smallest; signoff's count) | run 14 |
| 2:1 outline at 52% starting utilization | die 140.40 x 276.48 um (38,818 um2, goal at most 38,820), core 136.08 x 272.16 um; 52.9% placed, 54.5% routed (cells 15,059 um2 and macros 4,936 um2) | run 14 |
| SLVT at most 28% of cells | 1.98% (1,833 of 92,775) routed | run 14, `make checks` |
| Static IR drop within 3% | 1.23% on VDD (8.58 mV), 1.14% on VSS (7.99 mV), fed over the M7 straps | run 14 |
| Idle power at most 15% of the workload figure | 10.6% (2.573 of 24.360 mW, typical corner, routed; clock group 2.070 mW of the idle figure) | run 14, `make checks` |
| Signals and power on M1 to M7 | nothing above M7; power takes 4.7%, 12.9% and 5.5% of the M5, M6 and M7 tracks, signals 15.8%, 3.7% and 1.8% | run 14, `make checks` |
| DRC and LVS, no class of error beyond a stock block's | DRC 0 violations beyond the stock classes (23,740 markers in 16 stock rules); router 0 markers; LVS passes (7 of 7) | run 14 |
| Clock slew and port skew (sign-off's limits: 60 ps at TT, 55.55 ps for `clk`, 125 ps for `hclk`) | 43.5 ps at TT; port skew 37.80 ps at SS against 55.55 (`clk`), 5.0 ps (`hclk`) | run 14 |

The clock tree of release 1.1 drives every gated group from `clk` or `hclk` on one level, with
BUFx12 leaves, no dummy loads, and the groups balanced to the mean at the tree stage
([doc/plan.rst](doc/plan.rst), Clock structure). At the tree stage the `clk` registers'
arrivals spread from 430.7 to 569.2 ps at the slow corner (138.5 ps); on the final database
with its extraction from 413.3 to 507.8 ps (94.5 ps), with the gated groups' means 87.9 ps
apart (`make clock-report`). The ECO stage split nine leaf nets for clock slew and repaired
setup to 20 ps and hold to 9 ps in two rounds. 2,049 hold buffers and HB cells stand in the
final database (2.2% of 92,775 standard cells): 744 from the tree stage's repair and 1,305
after it. The block is 92,775 standard cells after routing (15,059 um2), 492 of them spare
cells, with a total power of 70.01 mW at the workload (44.9 mW of it the SRAMs' Liberty power
and the specification's estimates).

## Build and test

The flow is the project's own Tcl on Yosys and OpenROAD, driven by make, with a database saved
after each stage under `build/`, which should be a link to a scratch folder.

| Target | Result |
|---|---|
| `make kit` | the seven-layer technology LEF, tracks, RC and global-route settings in build/kit |
| `make synth` | the flat netlist and the cell counts per module |
| `make floorplan`, `make scan`, `make place` | floorplan with macros, pins and power grid; scan swap; placement with stitched chains |
| `make check-placed`, `make check-floorplan`, `make early` | constraint, macro and supply checks; floorplan and scan targets; `signoff run --early` |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree and repair; global route, repair, decap, detailed route and fill; the ECO on the routed database (slew, port skew and hold, in rounds until none is left, three at most); the final database, DEF, netlist, SPEF, SDC and picture |
| `make gds`, `make views` | the GDS on the seven-layer stack; the hand-off views (GDS, LEF, Liberty at three corners, netlist with and without physical-only cells, SPEF, SDC of each mode) in build/views |
| `make check-kit`, `make check-views` | the set-up's files against the kit's (only M8, M9 and their vias may go); the abstract's pins, the timing models against flat timing and a top-level load of both; each has a `-damaged` target |
| `make clock-report` | clock arrivals per clock and gated group, the tree's buffers and the hold cells, after the tree and at the end |
| `make signoff` | everything above from a clean checkout, then the whole `signoff` run beside `make checks`, `make check-views` and the clock report (`SIGNOFF_FLAGS=--record` records it; hours, outside CI) |
| `make -f mk/bench.mk bench`, `make -f mk/bench.mk bench-lanes` | the twelve testbench runs at LANES = 3, and at 4 and 5, with the clock-gate checker bound in |
| `make -f mk/bench.mk bench-random-start`, `bench-clock-gate-damaged`, `bench-macro-idle-damaged` | three runs from random starts for four seeds; the clock-gate checker on three inverted-clock gates, and the idle macro check on three RAMs held enabled, each of which must be caught |
| `make -f mk/model.mk model-test`, `make recip-check` | the model's self-tests and the exhaustive reciprocal check |
| `make checks`, `make checks-damaged` | the project's own checks (four-state, SLVT share, idle power, track table, scan shift, spare cells), and each of them on a damaged input, which must fail |
| `make release` | release/1.3 (`RELEASE=` names another): the abstract, timing models, mode SDCs and spare-cell places from build, with a manifest of every view's checksum (needs a clean checkout; `SECOND_VIEWS=DIR` compares a second build's views) |
| `make spare-cells`, `make spare-cells-damaged` | every spare cell that the tree stage listed is still in the final database, tied and `dont_touch` (also in `make checks`); a copy with one removed must fail |
| `tests/repro/mirroring_threads.sh` | the tree stage's repair, legalization and `optimize_mirroring` twice from one tree database at eight threads, with the number of distinct results after each step |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/plane_setup.toml --only lock,design,bench,mutants,coverage`, the flow
through placement, the placed-design checks (unconstrained endpoints, constraints that match
nothing, macros, supplies), `signoff run --early` on the placed database and the floorplan and
scan check, also on two damaged copies that it must reject. CI places without the timing-driven
passes (`PLACE_TIMING_DRIVEN=0`), which take 17 of the placement's 22 minutes and change nothing
that its checks read. Even so CI takes about 20 minutes, the aim (rehearsals on a clean clone
with an empty HOME: 21 min 52 s at commit `225bffa` on an idle machine, 27 min 12 s at `de9cdad`
while the machine was finishing run 12's sign-off, 19 min 19 s at `b32a7aa` beside one
eight-thread build, 18 min 35 s at the release commit `f0e4b53` beside the release run, and
18 min 2 s at `2042c94`, after release 1.2's release commit, with release 1.2's lock, design and
bench beside the base's). At release 1.3's fold the rehearsals took 36 min 12 s at `62d1997` and
31 min 2 s at `5404f14`, both on a machine busy with other runs, so the 20 minutes were not
shown again.

`LANES` (3 to 5) overrides the lane count and `THREADS` the thread count of every tool, for
example `make synth LANES=4 THREADS=4`.

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7` and nothing of it is copied here.

## Earlier releases

Each release is built from its own commit, in a clean checkout with an empty build folder, and
its release folder stays in `release/` as committed:

| Release | Build | Release run | Folder |
|---|---|---|---|
| 1.1 | `git checkout 8e5bf5e`, then `make signoff THREADS=8` (run 14) | `signoff run signoff/plane_setup.toml --release` at `f0e4b53`, which adds the folder and its `[[rebuilt]]` entries, on that build | [release/1.1](release/1.1) |
| 1.2 | `git checkout 2cc4046`, then `make signoff THREADS=8`, which builds release 1.1's base, compares it with release 1.1's manifest and runs the metal ECO (run 17) | `signoff run signoff/plane_setup_eco.toml --release` at `95995f3` on run 17's build (`2cc4046` changes only a comment of that configuration) | [release/1.2](release/1.2) |

Release 1.2's RTL and test patches (`eco/`), the ECO script (`flow/metal_eco.tcl`), its
configuration (`signoff/plane_setup_eco.toml`) and make targets (`mk/eco.mk`,
`mk/eco_bench.mk`) are in `2cc4046` and not at the head, since rtl/ now holds the change and
the head's base is no longer release 1.1's. Release 1.0 is built as described below.

## Release 1.0

Release 1.0 is the signed-off design of run 10: the flow of commit `ec2bc39`, built from an
empty build folder (`make place`, `cts`, `route`, `eco` and `gds` at eight threads, `make views`
at four; the ECO's first round ran under `4fdeb57`, whose round body is the same), with the
whole recorded `signoff` run from the work tree at `ec2bc39`. [release/1.0](release/1.0) holds the abstract (LEF), the timing
models at SS, TT and FF (Liberty) and the SDC of each mode, and its manifest gives those and,
by checksum and the command that remakes them, the GDS, the netlists with and without
physical-only cells and the SPEF, which are not committed. The configuration's `[[rebuilt]]`
entries compared the committed views with the ones just built; commit `f860d5b`, on the way
to release 1.1, dropped them, because a rebuilt tree moves the port timing that the 1.0 models hold. The release run, `signoff run
signoff/plane_setup.toml -j 10 --release` at commit `1d22596` on the same build, ended in
**SIGNOFF PASS** (30 checks passed, 4 not applicable): `rebuilt` 6 of 6, and `record` 23 of
23 figures within 2% of [runs/signoff.csv](runs/signoff.csv), with the same figures as the
recorded run: setup +5.3 ps at SS, hold +6.5 ps at FF, 70.39 mW, 88,243 synthesized cells,
38,818 um2 of die, 351.45 lane cycles. Release 1.0 is named by these commits; the
repository keeps no tag.

| View | Size | Check |
|---|---|---|
| `plane_setup.gds` (seven-layer stack) | 162,226,088 bytes, by checksum | signoff drc, lvs, routing (run 10) |
| `plane_setup.v`, `plane_setup_physical.v` | 14,565,275 and 33,208,723 bytes, by checksum | signoff equiv and gatesim on the final netlist (run 10) |
| `plane_setup.lef` | 123,400 bytes | `make check-views-pins` (755 pins equal in name, direction, edge, layer and place), `make check-views-load` |
| `plane_setup_slow.lib`, `_typical.lib`, `_fast.lib` | 712,798, 711,217 and 710,565 bytes | `make check-views-timing`: 751 ports within 5 ps of flat timing, worst 2.73, 2.25 and 2.01 ps; `make check-views-load` |
| `plane_setup.spef` | 178,907,831 bytes, by checksum | signoff parasitics (run 10) |
| `plane_setup_func.sdc`, `plane_setup_shift.sdc` | 306,775 and 308,487 bytes | signoff sdc, constrained and exceptions (run 10, on the flow's SDCs of which these are the written copies) |

Track table of run 10 (`make track-table`; a track counts as power within spacing of a strap,
signals as routed wire length over track length):

| Layer | Power | Signals | Free |
|---|---|---|---|
| M5 | 4.68% | 16.00% | 79.32% |
| M6 | 12.90% | 3.66% | 83.45% |
| M7 | 5.47% | 2.16% | 92.37% |

A clean checkout of `6634abe` built by `make signoff THREADS=8 SIGNOFF_FLAGS=--release` did not
reproduce release 1.0: it ended in SIGNOFF FAIL on `rebuilt` alone (29 checks passed, `record`
23 of 23 within 2%). Only the LEF was equal; the three timing models differed in 586 to 635
entries and both SDCs in their port delays' reference register, and the GDS, netlists and SPEF
differed from the manifest's checksums, with setup at SS +1.0 ps instead of +5.3. The cause is
`optimize_mirroring`, which flipped a different few cells from one input in different sessions
(run 12); it is left out of the flow since commit `b0bda76`.

## Release 1.1

Release 1.1 rebuilds the clock tree for skew, adds spare cells and makes the flow repeat
exactly, with the function, outline, pin order and testbench unchanged. It is the design of run
14 ([runs/14_release_1_1.rst](runs/14_release_1_1.rst)): commit `8e5bf5e`, built from a clean
checkout and an empty build folder by one `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, which
ran the whole flow, `make views`, the whole recorded `signoff` run, `make checks` and `make
clock-report`; `make check-views` ran afterwards on the same build. [release/1.1](release/1.1)
holds the abstract (LEF), the timing models at SS, TT and FF (Liberty), the SDC of each mode and
the spare cells' places (`spare_cells.txt`), and its manifest gives those and, by checksum, the
GDS, the netlists with and without physical-only cells and the SPEF. A second clean checkout of
`8e5bf5e` built by `make views THREADS=8` (8,960 s) gave the same database at every stage and
the same SHA-256 for all ten views, as the manifest states. The release commit `f0e4b53` adds
the folder, its six `[[rebuilt]]` entries and the record, and `signoff run
signoff/plane_setup.toml --release` at that commit on run 14's build ended in **SIGNOFF PASS**
(30 checks passed; frozen, antenna, levels and faults not applicable; `rebuilt` 6 of 6, `record`
23 of 23 within 2% of the record; 1,728 s).

What changed against release 1.0 (doc/plan.rst, Clock structure and Spare cells): the tree
stage drives small gated groups on one level, builds no dummy loads and balances the groups to
the mean; seven trees were tried at the tree stage first (run 11,
[runs/11_tree_trials.rst](runs/11_tree_trials.rst)). The flow's port registers are sign-off's
set against sign-off's mean. The ECO stage splits clock nets whose register clock pins read
over 55 ps of slew at SS, repairs setup to 20 ps and hold to 9 ps, and a first round that splits
routes every signal net again (run 13, [runs/13_clock_slew_eco.rst](runs/13_clock_slew_eco.rst)).
82 groups of spare gates (492 cells) stand on a grid, and `make spare-cells` checks them after
routing. `optimize_mirroring`, which did not repeat from one input, is left out, and the GDS,
SPEF and mode SDCs carry no date stamps or session-dependent order.

| Item | Release 1.0 (run 10) | Release 1.1 (run 14) | Target | State |
|---|---|---|---|---|
| `clk` register spread at SS, after the tree / at the end (`make clock-report`) | 209.1 / 210.9 ps | 138.5 / 94.5 ps | at most 100 (aim 80) | met at the end, missed after the tree |
| Gated-group means at SS, highest less lowest, at the end (`make clock-report`) | 127 ps | 87.9 ps | at most 60 | missed |
| Setup at SS, func (`signoff`) | +5.3 ps | +26.0 ps | at least +20 | met |
| Port skew at SS, `clk` (`signoff`) | 55.39 ps | 37.80 ps | at most 45 | met |
| Hold at FF, both modes (`signoff`) | +6.5 ps | +7.5 ps | at least +5 | met |
| Hold buffers and HB cells, share of standard cells (`make clock-report`) | 2.9% | 2.2% (2,049 of 92,775) | at most 1.0% | missed |
| Idle against sustained (`make checks`) | 11.0% | 10.6% (2.573 of 24.360 mW) | at most 12.0% | met |
| Clock group at the workload (`make checks`) | 4.044 mW | 3.660 mW | at most 4.12 mW | met |
| The rest (`signoff`, outline, SLVT, IR, DRC, LVS, track table, throughput) | SIGNOFF PASS | SIGNOFF PASS; outline equal, SLVT 1.98%, IR 1.23%, DRC 0 beyond stock, LVS pass, power 70.01 mW, wire 753,035 um, throughput 351; no recorded figure worse by more than 2% against run 10 | SIGNOFF PASS, no figure worse by more than 2% | met |

Every figure in the table's release 1.1 column comes from run 14, the build of commit
`8e5bf5e`; the release 1.0 column from run 10 (commits `4fdeb57` and `ec2bc39`).

What limits each miss, after the attempts that runs 11 to 15 record (seven trees judged at the
tree stage in run 11, the chosen one routed and balanced in run 12, the ECO's repairs in run 13,
and a route-stage hold margin of 4 ps carried through the ECO in run 15):

- Spread after the tree (138.5 ps against 100) and group means (87.9 ps against 60): the tree
  stage balances to its own estimate of the clock wires (on M5), by which its database reads
  94.3 ps of register spread and 77.6 ps of group means; the clock report, on the platform's
  wire values, reads 138.5 and 134.5 ps on the same database, with lane 1's operand words the
  latest, and the extraction after routing 94.5 and 87.9 ps. The balancing also did not settle
  below 81 ps of group means in its own rounds, with no faster net near the late words. The ECO
  stage does not move groups.
- Hold cells (2.2% against 1.0%): 744 come from the tree stage's repair, which repairs hold to
  zero, and 1,305 after it, most from the route stage's repair at 12 ps of margin on
  global-route parasitics, which read hold at FF about 13 ps better than the extraction after
  detailed routing (run 12: +11.2 ps after the repair, -2.1 ps after detailed routing). A
  route-stage margin of 4 ps in place of 12 (run 15,
  [runs/15_route_hold_margin_trial.rst](runs/15_route_hold_margin_trial.rst)) placed 341 hold
  buffers in place of 1,240, but the ECO then added 617 in place of 65: 1,702 hold cells (1.8%),
  with +16.5 ps of setup at SS and +3.6 ps of hold at FF by the ECO's own report, under the
  release's setup and hold targets. The margin is not what keeps the count high, and the flow
  keeps 12 ps.

Repeatability (D7 of the review): run 14 compared two clean builds of `8e5bf5e` at eight threads
on this machine: every stage's database, the final SPEF, the GDS and all ten views were equal to
the byte, and equal to run 13's. With runs 12 and 13 that makes six clean builds since
`optimize_mirroring` was left out (two of `01576ba`, one of `172554a`, one of `9e5899a`, two of
`8e5bf5e`), and no stage that two of them share differed. The spread between independent builds
on this machine is therefore zero, and release 1.1's margins (+26.0 ps of setup at SS, +7.5 ps
of hold at FF, 17.75 ps of port skew inside the limit) stand above it; a build on another
machine or at another thread count was not made.

## Release 1.2

Release 1.2 is a metal-only change on release 1.1's base layers (doc/plan.rst, Release 1.2).
STATUS.busy also covers work held in the crossbar and every tag out of FREE, so that a power
manager can stop `clk` with no work inside under the rule in doc/interface.rst (Registers), and
ID reads 0x50530002, whose low byte is the revision. rtl/, tb/ and the flow stay as
release 1.1 has them. The RTL and test changes are patches in `eco/` that `make patched`
applies to a copy, `eco/release_1_2.eco` joins 42 spare gates into the rebuilt final database
(`flow/metal_eco.tcl`), and `signoff/plane_setup_eco.toml` judges the result under the same
locked limits. At `2cc4046`, `make signoff` builds release 1.2 and `make signoff-base` runs
release 1.1's own configuration. The figures below are run 17's, the release build
([runs/17_release_1_2.rst](runs/17_release_1_2.rst), build of `098e473`, release folder from
`749babf`, release commit `95995f3`), whose base, ECO and views are equal to run 16's to the
byte ([runs/16_release_1_2_metal_eco.rst](runs/16_release_1_2_metal_eco.rst), the first ECO
run, on a rebuild of `635fc2e` with the ECO of `fdc78ea`).

| Item | Release 1.2 | Target | State |
|---|---|---|---|
| New and changed checks | 9 fail on release 1.1's RTL by their own messages and pass on the patched copy (`make eco-bench-on-base`, `make eco-bench`, run 16 at `fdc78ea`); 2 new checks cannot fail on release 1.1 (STATUS in the first cycle after `hresetn`, busy with a triangle head in staging); `signoff`'s bench 16 of 16 and gate-level runs 24 of 24 on the patched netlists (run 17) | fail on 1.1, pass on 1.2 in RTL and gate-level runs | met but for the two checks that release 1.1 passes too |
| Base before the patch | 10 of 10 checksums equal to release 1.1's manifest (`make base-manifest`, run 17) | 10 of 10 | met |
| `frozen` | passes; keeps base_layers, clock_tree, ports, pins, pin_order and outline; cells added, removed, moved, resized 0; 104 nets rerouted (run 17). No layer is listed under `layers`, which holds a layer's wires unchanged (tried in run 16: fails on M1 to M6, where the change is made) | applicable, 0 cells; keep list and layers M1 to M7 as the plan gives them | met, but for the `layers` list |
| `equiv` / `rtl` against the patched RTL | `equiv` passes, 20,597 of 20,597 registers; `rtl` passes, 20,669 of 20,837 registers' next states proved and 168 of 63,400 compare points on 64 random runs with no difference (run 17, `098e473`). Run 16's `rtl` had failed at `fdc78ea`, with the triangle-constant FMA under `[[retimed]]` | pass | met |
| `signoff`, ECO configuration | SIGNOFF PASS, 30 checks (run 17, with `--record`); `record` 23 of 23 within 2% of run 14's on the same database before (run 16's second whole run, at `098e473`); `--release` at `95995f3`: SIGNOFF PASS, 32 checks, `rebuilt` 6 of 6 | SIGNOFF PASS, figures within 2% | met |
| LEF | equal to release 1.1's to the byte (`make eco-views`, `make eco-release`) | equal | met |
| Spares used, nets rerouted, masks | 42 spares (34 for busy from 12 groups, 8 for the ID from 3), 450 left; 104 nets (96 of the patch, 8 beside it); 11 masks: M1 to M6 and V1 to V5, with V6 and M7 unchanged ([release/1.2](release/1.2)) | counted and listed | met |

The new busy paths have +263.5 ps of setup at SS (from `u_plane_crossbar.entry_valid[3]` through
eight spare gates) and +76.5 ps of hold at FF, and the ID path +608.8 ps on `hclk`; sign-off
reads +26.0 ps of setup at SS and +8.9 ps of hold at FF for the whole block. The longest new run
is about 110 um, since the crossbar's registers stand between y = 41 and 75 um and not along the
whole bank column. The three faults that drop a term of the new OR are each caught by the
patched bench inside `signoff`. Stock DRC markers per rule equal run 14's but for V5.M6.AUX.2
(1,234 against 1,228, four new V5 vias in the sampled windows); the 88 LIG.LISD.S.7 markers lie
inside the spare groups' TIELOx1 cells (run 16's record).

## Release 1.3

Release 1.3 is a base-layer release that takes release 1.2's function into the RTL and then
recovers power and area from the clock tree and the hold repair (doc/plan.rst, Release 1.3).
Step 1, the fold and the breakdown of release 1.2's final database, is at the head; step 2,
the recovery, is not started. The figures below are from commit `62d1997` unless the row
names run 18 ([runs/18_release_1_2_breakdown.rst](runs/18_release_1_2_breakdown.rst)).

| Item | Measured | Target | State |
|---|---|---|---|
| rtl/, tb/, tests/unit/, tests/four_state/ against release 1.2's patched copy | equal but for the ID value in four files, the revision comment in `rtl/csr_ahb.sv` and tb/README.rst (`diff -r` against the four patches applied to `2cc4046`) | equal but for the revision and tb/README.rst | met, with the comment line listed |
| ID | 0x50530003 (`test=config`, `make unit-csr`, `make four-state`) | 0x50530003 | met |
| `signoff --only lock,design,bench,mutants,coverage` | SIGNOFF PARTIAL with all five passed: lock 2 of 2, bench 16 of 16, mutants 30 of 30 and 20 of 20, lines 98.81%, branches 97.37% | pass | met |
| `signoff --only faults` | 3 of 3 caught: `busy_without_crossbar` and `busy_without_core_terms` by `test=busy`, `busy_without_tags` by `test=latency` | the three busy faults caught | met |
| Benches | `bench` 12 of 12 at LANES = 3, `bench-lanes` 24 of 24 at 4 and 5, `bench-random-start` 12 of 12, both damaged bench targets 3 of 3 caught, `make four-state`, `make unit-arith`, `unit-csr`, `unit-csr-fault`, `unit-memory`, `unit-memory-bad` and `make -f mk/model.mk model-test` pass | pass | met |
| Synthesis of the folded RTL | 88,129 cells (`signoff --only size`; release 1.2's patched synthesis 87,828, release 1.1's 88,243) | counted | given |
| Power on the extraction (run 18) | release 1.2's final database with its SPEF: 25.022 mW at the workload (clock group 4.597), 3.029 mW at idle (clock group 2.531), 12.1%, against the placement estimates 24.361, 3.660, 2.573 mW and 10.6%; the script fails on a database without its SPEF (`make idle-power-no-extraction-damaged`) | both figures, failure on a missing extraction | met |
| Breakdown of release 1.2's final database (run 18) | hold cells by stage and by path class with their arrivals, group means under three wire models, extracted wire values per layer, the level under each gate; standard-cell power by class (tree buffers 4.352 mW at the workload and 2.337 at idle, gates 0.235 and 0.184, register clock pins 3.599 and 0.391, hold cells 0.049 and 0.000, the rest 16.689 and 0.002, leakage 0.100 and 0.115) and each gate level's power | every class with its figure | met |
| CI | rehearsals on a clean clone with an empty HOME passed: 36 min 12 s at `62d1997`, while the machine ran this record's eight-thread rebuild and its analyses (synthesis alone took 448 s against 189 s idle), and 31 min 2 s at `5404f14` beside the power breakdown; `b9e134e` adds only a make file and a script that CI parses but does not run; 29 min 25 s at `e0b5e71` beside an eight-thread route stage | passes, about 20 minutes | passes; time over the aim on a loaded machine |

## Open

[signoff/pending](signoff/pending) holds release 1.1's three missed targets as the project's own
rows, each with its figure. Known weaknesses:

- Shift mode as constrained: with `scan_en` held at 1, OpenSTA disables the clock gates'
  CLK to GCLK arc, so 20,238 of 20,607 register clock pins get no clock in the project's
  shift-mode analysis and 1,972 of 2,049 hold cells lie on no constrained path there (run 18).
  Func mode times the SI pins too, so the scan hops' hold is covered there, but sign-off's own
  shift-mode figures were not examined for the same effect.
- `make idle-power` now fails on a placed database, which has no SPEF, so `make checks` before
  routing fails at idle power. The clocks are now propagated in the idle check, which the
  placement estimates of earlier runs left ideal.
- `make signoff` at the head has not been run to the end (Status above): run 20 stopped in the
  ECO's third round. Its second round split 2 clock nets and added 12 hold buffers, and its
  route ended with 22 markers on M2 and M3, 18 of them between x = 49 and 67 um and y = 166
  and 198 um, after an incremental route, a retry without the marker nets' wires and a route of every
  signal net alike, with 16 signal pins over 290 ps on its extraction; the cause is not traced.
  Sign-off's `electrical` passed on the first round's database only, and none of the sign-off
  figures here are release 1.3's. At eight threads the flow took about 5 h 20 min to the third
  round (route stage 3,454 s and the ECO's two rounds 3,332 s and 7,817 s of detailed routing),
  which leaves no room for the finish stage and `signoff` in one session. Step 2 (the recovery of
  doc/plan.rst, Release 1.3) is not started: review rows H2 and H3 and the second half of H1
  (the folded tb/ locked) are open.
- The testbench has two busy checks that release 1.1's RTL passes as well (the first STATUS
  read after `hresetn`, which both releases clear, and busy with a triangle head in staging,
  which catches the loss of the older terms).
- Release 1.1 misses three of its own targets (Release 1.1 above): the `clk` register spread
  after the tree, 138.5 ps against 100 (94.5 ps at the end meets it); the gated groups' means,
  87.9 ps apart against 60; and the hold buffers and HB cells, 2.2% of the standard cells
  against 1.0%.
- Hold cells: run 15's route-stage hold margin of 4 ps gave 1,702 hold cells (1.8%) after the
  ECO, with setup and hold under release 1.1's targets, so it is not in the flow; it was not
  taken through finish or `signoff`. Fewer hold cells would need fewer hold paths at the tree
  stage, which was not tried further.
- The ECO's first round routes every signal net again when it splits clock nets (1,645 s in run
  13, 1,945 s in run 14), because an incremental route left 57 and 178 router markers in two
  trials of run 13; the incremental route's failure around the split buffers was not traced
  further. Before that full route the stage still removes the changed nets' wires one by one,
  which is wasted work.
- Repeatability was shown at eight threads only: six clean builds in runs 12 to 14 on one
  machine, every shared stage equal, and runs 16 and 17 on a second machine, whose base views
  equal release 1.1's manifest and whose ECO outputs equal each other; another thread count was
  not compared.
- Release 1.1 placed no spare flop, so a later change that needs state cannot be made in metal
  (doc/plan.rst, Release 1.2); after release 1.2, 450 spare gates are left.
- Which merged FMA sum bits the `rtl` check pairs by itself changes with the netlist: release
  1.1's configuration lists all four FMAs under `[[retimed]]`, and release 1.2's only the
  lanes' three, since with the triangle-constant FMA listed its points were left to random runs
  that cannot reach it (run 16). `signoff/plane_setup.toml` still lists release 1.1's four, and
  `rtl` runs only on a final netlist, so the list is to be set on release 1.3's first one.
- [runs/signoff.csv](runs/signoff.csv) holds release 1.2's record (run 17), so the first
  recorded run at the head compares release 1.3 against release 1.2's figures.
- `optimize_mirroring` flipped a different few cells from one input in different sessions, at
  eight threads (`tests/repro/mirroring_threads.sh`: 2 distinct results of 2) and, within a full
  placement stage, at one. The cause inside the tool was not traced; the flow leaves the step
  out. `write_sdc`'s order of the per-cell derates varied between sessions too, which
  `tests/repro/write_sdc_order.sh` did not reproduce in eight runs; the flow sorts those lines.
- DRC: LIG.LISD.S.7, one of the stock classes, has 88 markers in run 14 where run 10 had none.
  Run 16 located all of them inside TIELOx1 cells of the spare groups, four to a cell at fixed
  places, so the kit's TIELOx1 layout breaks the rule by itself.
- CI takes about the 20 minutes that it aims at, and more on a busy machine (rehearsals on a
  clean clone with an empty HOME: 21 min 52 s at `225bffa` on an idle machine, 27 min 12 s at
  `de9cdad` on a busy one, 19 min 19 s at `b32a7aa` beside one build, and 18 min 35 s at the
  release commit `f0e4b53` beside the release run), most of it in global placement and the
  mutant runs.
- The clock-gate checker reaches inside the design, which sign-off's bench may not, so it is in
  the project's own bench builds only and cannot catch a clock-gate mutant in sign-off's runs.
- The timing models' clock-to-output arcs come from the late paths only, so a top level must
  time hold on the block's outputs from its netlist and SPEF (doc/integration.rst, Outline and
  views).
- The `rtl` check proves 20,670 of 20,838 registers' next states and leaves 168 of 63,401
  compare points (the FMAs' `stage3_magnitude` bits behind the merged `stage2_product_sum` bits
  listed under `[[retimed]]`) to 64 random runs of 20,000 cycles, which found no difference (run
  14); it notes bits behind `[[retimed]]` that never changed in those cycles.
- The top-level bench starts every flop at zero, so a gate that would miss the power-up reset
  cannot show there. The four-state check, the random-start runs and the netlist runs from
  random starts in `signoff` cover that case.
- The block is 88,243 cells after synthesis against the specification's estimate of 52,000, at
  the smallest lane count.
- The SRAMs have a typical timing view only, no power view and no layout, so timing through
  them, their power, the IR drop and DRC and LVS over them are estimates.
