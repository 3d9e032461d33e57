# plane_setup

The plane setup unit turns post-clip triangles into perspective-correct plane equations for a
desktop GPU's interpolators. For every scalar attribute of a triangle it computes the plane
A·x + B·y + C of u/w, and for the triangle itself the plane of 1/w. It is one flat block of
about 88,000 cells and ten SRAM macros on ASAP7, built for a 1,111 ps core clock on a
seven-layer stack (M1 to M7), with three FP32 FMA setup lanes, a triangle-constant unit, four
plane banks and four interpolator ports.

<img src="runs/07_routed.png" width="200" alt="routed plane_setup, lanes west, bank column east, staging macros on the west edge">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is routed at full size on M1 to M7 and has had a whole
`signoff` run in both modes at every corner (run 7, from commit `67512cf`, the RTL freeze).
Timing, routing, LVS, the power grid and the IR drop pass there; the misses are listed under
Open below and in [signoff/pending](signoff/pending) with their figures. Figures below come
from the runs in [runs/](runs/runs.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1,111 ps at SS, 5% OCV, 25 ps uncertainty | signoff, func: setup +18.9 ps at SS (+252.3 at TT, +331.9 at FF), TNS 0 | run 7 |
| Hold at FF, 8 ps uncertainty | signoff, func: hold +7.2 ps at FF (+13.9 at SS, +15.4 at TT) | run 7 |
| Scan shift at 100 MHz | signoff, shift: setup +795.6 ps at SS (+863.0 at TT, +899.4 at FF), hold +7.2 ps at FF (+13.9 at SS, +15.4 at TT) | run 7 (timing rerun) |
| Throughput, `triangle_cycles` x `lanes` at most 368 | 117.15 x 3 = 351 | bench, workload |
| FMA loop at most 6 cycles | 6, asserted in `setup_lane` | bench |
| Request-to-plane latency at most 5 cycles | 5 | bench, latency |
| Reciprocal within one ulp | 1 ulp worst over all 2^23 mantissas | `make recip-check` |
| About 52,000 cells, LANES 3 to 5 | 87,665 cells synthesized at LANES = 3 (the smallest); 109,833 after routing (17,254 um2), with the clock tree and the repairs | run 7 |
| 2:1 outline at 52% starting utilization | die 140.40 x 276.48 um (38,818 um2), core 136.08 x 272.16 um (37,036 um2), 51.8% at the floorplan | run 7 |
| SLVT at most 28% of cells | 2.12% (2,328 of 109,833) routed | run 7, `make checks` |
| Static IR drop within 3% | 1.36% on VDD (9.5 mV), 1.56% on VSS (10.9 mV), fed over the M7 straps | run 7 |
| Idle power at most 15% of the workload figure | **16.5%** (4.627 of 28.109 mW, typical corner, routed): missed | run 7, `make checks` |
| Signals and power on M1 to M7 | nothing above M7; power takes 4.7%, 12.9% and 5.5% of the M5, M6 and M7 tracks, signals 12.7%, 2.7% and 2.5% | run 7, `make checks` |
| DRC and LVS, no class of error beyond a stock block's | DRC 0 markers beyond the stock classes (22,507 stock markers); router 0; LVS 0 opens, 0 shorts, every port labelled, every n-well tapped | run 7 |

## Build and test

The flow is the project's own Tcl on Yosys and OpenROAD, driven by make, with a database saved
after each stage under `build/`, which should be a link to a scratch folder.

| Target | Result |
|---|---|
| `make kit` | the seven-layer technology LEF, tracks, RC and global-route settings in build/kit |
| `make synth` | the flat netlist and the cell counts per module |
| `make floorplan`, `make scan`, `make place` | floorplan with macros, pins and power grid; scan swap; placement with stitched chains |
| `make check-placed`, `make check-floorplan`, `make early` | constraint, macro and supply checks; floorplan and scan targets; `signoff run --early` |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree and repair; global route, repair, decap, detailed route and fill; the timing ECO on the routed database; the final database, DEF, netlist, SPEF, SDC and picture |
| `make gds`, `make views` | the GDS on the seven-layer stack; the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) in build/views |
| `make signoff` | everything above from a clean checkout, then the whole `signoff` run and `make checks` (hours; outside CI) |
| `make -f mk/bench.mk bench`, `make -f mk/bench.mk bench-lanes` | the eleven testbench runs at LANES = 3, and at 4 and 5 |
| `make -f mk/model.mk model-test`, `make recip-check` | the model's self-tests and the exhaustive reciprocal check |
| `make checks`, `make checks-damaged` | the project's own checks, and each of them on a damaged input, which must fail |
| `make ci` | the checks of every landing |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/plane_setup.toml --only lock,design,bench,mutants,coverage`, the flow through
placement, the placed-design checks (unconstrained endpoints, constraints that match nothing,
macros, supplies), `signoff run --early` on the placed database and the floorplan and scan
check, also on two damaged copies that it must reject. CI places without the timing-driven
passes (`PLACE_TIMING_DRIVEN=0`), which take 17 of the placement's 22 minutes and change
nothing that its checks read. Even so CI takes about 26 minutes against the aim of 20 (a
rehearsal on a clean clone with an empty HOME took 25 min 49 s, and 40 min 41 s at commit
`e63ee63` on a machine busy with two routing runs).

`LANES` (3 to 5) overrides the lane count and `THREADS` the thread count of every tool, for
example `make synth LANES=4 THREADS=4`.

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7` and nothing of it is copied here.

## Open

The open items with their figures are in [signoff/pending](signoff/pending).

Run 7 missed these, with the cause where it is known:

- **Idle power**: 16.5% of the sustained-workload figure against 15%. The clock tree is
  3.3 mW of the 4.6 mW idle figure. The tree builder used BUFx16f for 2,194 of its 3,238
  buffers, and the registers that have no clock gate add 1.2 mW of clock-pin power. The next
  tree is to be built from smaller buffers, and the free-running register groups gated.
- **`rtl` check**: 12,971 of 20,572 registers' next states differ from the RTL, 11,472 of them
  registers behind the lanes' RTL clock-gate instances. Outputs, clocks, resets and macro
  inputs are proved equal, the final netlist is proved equal to the synthesized one, and the
  bench passes on the final netlist, so no functional fault has been seen. The cause is not
  found yet.
- About 16,300 hold delay cells (HB4xp67) were added after the tree, with a hold margin of
  15 ps and the scan hops included: a sixth of the standard cells. Their area and leakage are
  counted in every figure above.

Other known weaknesses:

- CI takes about 26 minutes against the aim of 20, most of it in global placement and the
  mutant runs.
- One mutant of the 30 drawn survives: the clock of one operand word's clock gate inverted.
  In a zero-delay simulation that word is then written half a cycle early, and no operation
  reads a word in the cycle it is written, so no port shows it. No test can catch it short of
  a timed simulation.
- The FMA's sticky logic for an addend far below the product is reached by only two directed
  triangles (the end of the rounding set), which catch the three faults made by hand there; the
  random case sets alone do not reach it.
- With a random start (`+verilator+rand+reset`), the SRAM wrappers' one-access assertion and a
  lane assertion fire on the first clock edge, before the synchronized reset has acted. The
  signoff bench starts from zeros and is not affected.
- The top-level bench starts every flop at zero, so a gate that would miss the power-up reset
  cannot show there. The four-state check and the netlist runs from random starts in
  `signoff` cover that case.
- Setup margin is small: +18.9 ps at SS after routing, on the lanes' FMA and the bank write
  data. Placement alone missed by 22.1 ps and the repair after the tree closed it.
- The block is 87,665 cells after synthesis against the specification's estimate of 52,000, at
  the smallest lane count.
