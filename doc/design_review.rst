Plane setup unit: design review
===============================

The plan was read against the specification before design work in three independent passes,
one for each kind of failure, each working concrete cases through it. The table keeps each finding with its failing case, severity,
the fix that the design carries and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench (``tb/plane_setup_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 32-scalar triangles land in halves A0, B0, A1, B1, A0. T2 is read out of
       A1 while T4 is written into A0, so macro A sees a read and a write in one cycle.
     - high
     - Read-out has priority. The stream writes only into a free half of a macro that is
       not being read, and ``vtx_ready`` is low while there is none.
     - ``test=workload`` (40 triangles, ``vtx_valid`` held high, planes checked),
       ``test=mixed`` (32, 32, 1, 1), the one-access assertion in every ``sram_*`` wrapper
   * - R2
     - The 256x64 macro has no write mask, so writing A and B at different times overwrites
       the other half of the word.
     - high
     - Plane assembly buffer of S entries in each lane. {C, B, A} is written in one access.
     - ``test=workload`` and ``test=mixed`` (32 and 7 scalars, every A and B checked), the
       write-once assertion in ``plane_store``
   * - R3
     - With one copy of the constants, T+1's read-out overwrites x0 and y0 that T's steps 10
       and 11 still need.
     - high
     - Two copies of the constants in each lane, switched at the triangle boundary.
     - ``test=workload`` (different vertices per triangle, C checked),
       ``FIGURE triangle_cycles``
   * - R4
     - At LANES = 3 the operand file overflows, and at LANES = 5 throughput is not linear.
     - high
     - Depth and interleave from S = ceil(32 / LANES), rotating first lane, throughput goal
       on ``triangle_cycles`` times ``lanes``.
     - The testbench at the built LANES, and ``make bench-lanes`` at the other two values
   * - R5
     - A synchronizer on ``hresetn`` drops the first address phase, and registered readies
       stay high into ``rst_n``.
     - high
     - ``hresetn`` used directly as a synchronous reset with HREADYOUT high, core port valid
       and ready forced low by the core reset.
     - ``test=core_reset``, ``test=fabric_reset`` (access in the first cycle after each
       reset, no transfer during reset)
   * - R6
     - A released tag is reallocated while requests for it are still queued, so they return
       the new triangle's planes.
     - high
     - Outstanding-request count per tag. A released tag becomes FREE only at zero.
     - ``test=tag_reuse`` (all tags held, release, 100 cycles of back-pressure)
   * - R7
     - A burst of CONTROL writes changes the word under the handshake, and a core reset loses
       the configuration.
     - high
     - Transfer copy loaded only while the handshake is idle, pending flag that resends it
       after every write and after each reset, applied between triangles.
     - ``test=config``, ``test=core_reset``
   * - R8
     - A duplicate release of a reallocated tag is accepted and the tag is handed out twice.
       Requests past the count read rows never written.
     - medium
     - Tag states and counts. Only legal releases and requests act; the rest are counted
       and answered with a zero plane.
     - ``test=errors``
   * - R9
     - Coincident and exactly collinear triangles give a nonzero doubled area and are not
       flagged degenerate.
     - medium
     - Compensated doubled area, overflow of the reciprocal or the edge terms counted as
       degenerate.
     - ``test=degenerate`` with both triangles of the finding in ``tests/cases``
   * - R10
     - A 64-entry reciprocal seed leaves about 2^-14 on every gradient.
     - medium
     - 128 segments with linear interpolation before the Newton step, bound of one ulp.
     - ``make recip-check`` over every mantissa, ``test=special`` with a 4,096-texel span
   * - R11
     - Bank macros' pins face the back of the other macro of the bank.
     - medium
     - The two macros of a bank face each other across a strip of at least 10 um, in five
       bands.
     - The floorplan check in CI (orientation, pin sides, keep-outs), band density at
       placement
   * - R12
     - Cell and area budget underestimated.
     - medium
     - Outline and LANES set from the first synthesis.
     - Cell counts per module in ``runs/``, utilization at the first placement

Second review
-------------

A second reading of the plan against the requirements gave six more cases. Each was run
as a directed test on the design. Five held for the plan as written, and one (S5) does not
apply to the read-out order that the design uses.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Gates that close with no triangle in flight block the synchronous resets of the
       lanes, FIFOs and counters, and an illegal request right after reset is neither
       counted nor answered.
     - high
     - Already in the design. The lane gate is open during the core reset, the counter
       gate opens on reset and on every error event, and the FIFO control registers run on
       the free clock. Only data registers sit behind activity gates.
     - ``test=errors`` (a request to a free tag in the first ready cycle after power-up
       and after a core reset), the four-state check
   * - S2
     - A released tag that still has queued reads counts as announced, so a later request
       to it can return the next triangle's plane.
     - high
     - Already in the design. A release moves the tag to DRAINING, where requests and
       releases are errors. A request and a release of its tag in one cycle make the
       request illegal.
     - ``test=tag_reuse`` (request and second release while draining, same-cycle request
       and release)
   * - S3
     - After a core reset alone, the tail of a triangle that the source keeps sending is
       parsed as a new triangle when its first beat happens to read as a matching count.
     - high
     - ``vtx_first`` marks the header. A header without it, or a body beat with it, drops
       the triangle as a format error, so the tail is always discarded.
     - ``test=core_reset`` (tails of 7 and 10 beats that match a count, flag errors)
   * - S4
     - A core reset shorter than an hclk period is missed by the register block, and the
       core runs on defaults while CONTROL reads the programmed value.
     - high
     - Already in the design. The core reset sets a level flag that only an applied copy
       clears, the hclk side resends while it is set, and ``vtx_ready`` stays low until a
       copy is applied.
     - ``test=config`` (1 ns and 50-cycle resets with enable low)
   * - S5
     - With the vertex positions last in stream order, the constants of T+1 reach the lanes
       about 30 cycles after they finish T.
     - none
     - None needed. The read-out is pair-major, so the three positions come in its first
       three beats, and it starts when the lanes start T.
     - ``test=workload``: 88.00 cycles a triangle at LANES = 4, 117.15 at 3
   * - S6
     - Exactly collinear vertices whose FP32 deltas round give a small nonzero doubled area
       and are not flagged degenerate.
     - medium
     - Vertex positions are specified on a 1/256 pixel grid below 2^15, where every delta
       is exact and the compensated area of collinear vertices is exactly zero.
     - The model's self-test (5,000 collinear triangles on the grid), ``test=degenerate``,
       the grid check on every stream beat, the off-grid example in ``test=special``

Closure
-------

The closure of the routed design after the first whole sign-off run (run 7) took these cases
from its misses. Each row names the run or test that shows where it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ``rtl`` check found 12,971 of 20,572 registers' next states different from the
       RTL. The RTL's kit ICG instance read as a black box, and register arrays lost their
       element names in synthesis.
     - high
     - The RTL clock gate is a latch and an AND, which synthesis maps to the kit cell, each
       flop takes its register's own name, and the register arrays are mapped word by word
       right after elaboration, so their flops keep the element names.
     - Run 10's whole ``signoff`` run, ``rtl``: passes, 7 of 7 items; 20,747 of 20,840
       registers proved, and 93 compare points behind the FMAs' merged ``stage2_product_sum``
       bits (listed under ``[[retimed]]``) rest on 20,000 random cycles with no difference
       (run 9: 150 registers failed; run 8: 9,226)
   * - C2
     - Idle power was 16.5% of the workload figure: 1,079 flops ran on the free clock and
       the free part of the tree was 505 buffers, 105 of them BUFx16f.
     - high
     - Gates on the groups that ran free, BUFx12 tree levels and leaves of up to 30 sinks.
     - Run 10, ``make idle-power``: 11.0% on the routed database (2.721 of 24.754 mW; run 9:
       10.9%)
   * - C3
     - Hold repair added about 16,300 delay cells, because the scan chains hopped between
       leaf nets across a clock spread of 100 ps.
     - medium
     - Chains ordered by leaf net once the tree is built, and a hold margin of 6 ps after the
       tree and 12 ps at global route. Port branches balanced on the tree with delay buffers in
       front of shallow gates.
     - Run 10: 2,770 hops between leaf nets in place of 16,675; 1,866 hold buffers (533 after
       the tree, 1,297 at global route, 36 in the ECO), 2.0% of the standard cells, and 2,747 HB
       cells and hold buffers in all (2.9%); register
       arrivals 351.6 to 560.7 ps at SS after the tree (``make clock-report``); hold +6.5 ps at
       FF in ``signoff``
   * - C4
     - The ECO stage had only passed a routed database through.
     - medium
     - The stage reads the route stage's extraction, since extraction in its own session
       dropped the router's patches and the reroute then worked every net. It balances the
       port registers on the tree, repairs hold, legalizes the new cells by script and
       reroutes the changed nets and their row neighbours.
     - Run 8's routed database: hold -4.1 to +4.3 ps at FF, 254 nets rerouted, 0 markers,
       ``signoff`` DRC and LVS pass. Run 9: the reroute did not finish. Run 10: two rounds on
       the routed database (round 1: 139 pins over 290 ps of slew to none, 33 port clock
       buffers, 35 hold buffers, hold -1.8 to -1.0 ps at FF; round 2: one hold buffer, +6.5 ps),
       0 markers, and the whole ``signoff`` run passes with DRC and LVS (run 10 record, ECO)
   * - C5
     - Setup margin was +18.9 ps at SS, and a new tree moves every path.
     - medium
     - None needed beyond the flow's repairs.
     - Run 10: +5.3 ps at SS in the whole ``signoff`` run, on ``ip_tri_ready`` into the plane
       store's tag counts, whose gated branch carries two delay buffers for port skew (run 9:
       +10.1 ps)
   * - C6
     - A clock-gate mutant survived, assertions fired from a random start before reset, and
       the FMA's far-addend sticky logic was reached by two directed triangles only.
     - medium
     - A checker bound into every clock gate in the project's bench builds, a reset edge
       before the first clock and the SRAM wrappers' assertion off in reset, and random
       far-addend FMA vectors. Two mutants that enable a RAM with nothing to read survived
       until the bench checked that no macro is accessed while the block is idle.
     - ``make -f mk/bench.mk bench-clock-gate-damaged``, ``bench-random-start``,
       ``bench-macro-idle-damaged``, ``make unit-fp-fma-far-addend`` and
       ``unit-fp-fma-sticky-fault``; ``signoff`` mutants 30 of 30

Hand-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The trimmed-stack set-up could change more than M8, M9 and their vias.
     - high
     - ``make check-kit`` compares every written file with the kit's.
     - ``make check-kit`` and ``check-kit-damaged`` (M3 spacing changed, M7 removed)
   * - H2
     - The abstract's pins could differ from the routed database.
     - high
     - ``make check-views-pins`` compares name, edge, layer and place.
     - ``check-views-pins`` (755 pins match) and its damaged runs (a pin moved one track, the VSS
       pin removed), on run 10's views
   * - H3
     - The timing models could disagree with flat timing at the ports.
     - high
     - The models carry the block's derates and its pins' slews, and each input net gives the
       flat driver-plus-wire delay less what the top's driver takes into the pin.
     - ``check-views-timing`` at SS, TT and FF on run 10's views: 751 ports within 5 ps, worst
       2.73, 2.25 and 2.01 ps; its damaged run (the fast model read as the slow one) fails
   * - H4
     - The abstract and model could fail to load at the top.
     - medium
     - ``make check-views-load`` loads both into a wrapper.
     - ``check-views-load`` at the three corners and its damaged runs (the VDD pin on M8,
       ``vtx_valid`` renamed), on run 10's views
   * - H5
     - The committed release views could differ from the views of the signed-off build.
     - medium
     - ``make release`` writes them from ``build/views`` with a manifest of checksums, in a
       clean checkout only, and ``[[rebuilt]]`` compares each committed view with the built one.
     - Release run at ``1d22596`` (run 10 record, Release run): ``rebuilt`` 6 of 6, SIGNOFF
       PASS

Release 1.1
-----------

The review of release 1.0 (rows D) and the reading of the release 1.1 plan against the
specification, the run 10 record and the flow (rows E) gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The ``clk`` registers' arrivals spread over 210 ps, and the record blamed two gated
       levels that the RTL does not have.
     - high
     - The cause was read from the clock paths: the tree builder's delay buffers in front of
       small groups' gates and its two-level subtrees. Small groups are driven on one level,
       dummy loads are off, and the groups are balanced to the mean at the tree stage. The
       plan's and run 10's text on two gated levels is corrected.
     - Run 11 (trials A to E with their report lines); run 12: ``make clock-report`` at the end 95.3 ps of register spread and 88.1 ps of group means (run 10: 210.9 and 127); run 13: 94.5 and 87.9 ps; run 14 (release 1.1): 138.5 ps after the tree, 94.5 ps at the end, group means 87.9 ps, which stays over the 60 ps target (README, Release 1.1)
   * - D2
     - The flow's port registers were the ``vtx_*`` and ``ip*`` ones against the late mean of
       the flops, not sign-off's set and mean.
     - high
     - ``port_registers`` takes every ``clk`` register on a path from or to a port, with
       sign-off's midway latency and mean (``flow/clock_branches.tcl``).
     - On run 10's routed database the flow read -55.0 ps at
       ``u_csr_ahb.snapshot_degenerate[31]_reg`` against a mean of 423.3 ps (sign-off: -55.39,
       423.7); run 12: the ECO read -34.3 ps at ``u_plane_crossbar.g_port[0].output_data[1]_reg`` against 427.7 ps, and sign-off 34.28 ps at the same register against 427.7 ps; run 13: the ECO read -37.8 ps at ``u_plane_store.tag_state[17][0]_reg`` against 427.0 ps, and sign-off 37.80 ps at the same register against 427.0 ps; run 14 (release 1.1): the same figures from a clean build of ``8e5bf5e``, the ECO -37.8 ps and sign-off 37.80 ps at ``u_plane_store.tag_state[17][0]_reg`` against 427.0 ps
   * - D3
     - 881 HB cells were said to stand in the design before the tree's hold repair.
     - medium
     - None does: run 10's tree database has no HB cell, and its hold repair placed all 1,414
       while its summary line said 533. The figure came from that line. The tree stage now
       counts HB cells before and after its repair and repairs hold to zero only.
     - Run 11 trial E (0 before, 458 after); run 12: 0 before, 744 after; 2,000 hold cells at the end (2.2%); run 13: 2,049 (2.2%); run 14 (release 1.1): 744 after the tree, 2,049 at the end (2.2%), still over the 1.0% target; run 15: a route-stage hold margin of 4 ps gave 1,702 (1.8%) after the ECO, with setup +16.5 ps and hold +3.6 ps, so the flow keeps 12 ps
   * - D4
     - There were no spare cells for a metal-only change.
     - medium
     - 82 groups of NAND2, NOR2, INV, BUF and AO22 on a grid, 492 cells, inputs tied,
       ``dont_touch`` on the gates (``flow/spare_cells.tcl``).
     - ``make spare-cells`` on the final databases of runs 12, 13 and 14 (492 of 492 present, tied and ``dont_touch``); the places are in ``release/1.1/spare_cells.txt``; ``spare-cells-damaged``
       fails on a copy with one spare removed
   * - D5
     - The notes named a tag that the repository does not keep, and release 1.0 was built from
       two commits.
     - medium
     - Each release is named by its commit. Release 1.1 is built by one ``make signoff`` from a
       clean checkout at one commit, and the manifest says whether a second build gave the
       same checksums (``scripts/release_manifest.py`` with ``SECOND_VIEWS``).
     - Run 14: one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``8e5bf5e`` from a clean checkout (SIGNOFF PASS); the next commit ``f0e4b53`` adds ``release/1.1``, its ``[[rebuilt]]`` entries and the record, and ``signoff run --release`` on it ended in SIGNOFF PASS; the manifest says that a second clean build of ``8e5bf5e`` gave the same SHA-256 for 10 of 10 files
   * - D6
     - The review table said the plan was reviewed by reviewers with no part in it.
     - low
     - The opening of this document says what was done: three independent passes over the plan,
       one for each kind of failure.
     - This document
   * - D7
     - A clean rebuild of release 1.0 at its commit gave a different design (setup +1.0 against
       +5.3 ps at SS).
     - high
     - Stage databases of two builds were compared: synthesis, floorplan and scan equal to the
       byte, global routing equal from one input, placement and the tree stage different only
       in a few cells' orientation. ``optimize_mirroring`` gave different results from one
       input (``tests/repro/mirroring_threads.sh`` at eight threads, and at one within a full
       stage), so the flow leaves it out.
     - Run 12: two clean builds of ``01576ba`` gave equal databases at every stage and six of ten views equal to the byte; the GDS and SPEF differed in date stamps and the SDCs in derate-line order, removed by ``de9cdad`` (checked on parts of the flow only); run 13: a third clean build (``172554a``) equal to run 12 up to routing, and a fourth (``9e5899a``) equal to run 13 after both ECO rounds; run 14: two clean builds of ``8e5bf5e``, equal at every stage, in the final SPEF and GDS and in all ten views, and equal to run 13 (six clean builds since ``optimize_mirroring`` was left out, none differing in a stage it shares with another)
   * - E1
     - The plan blamed two gated levels that the RTL does not have.
     - high
     - The remedy was struck and the cause read from the clock paths (D1).
     - Run 11
   * - E2
     - The idle and clock-power caps left no room for the cells that the plan adds.
     - high
     - Caps of 12.0% idle and 4.12 mW for the clock group, with delay and spare cells counted.
     - Run 12: idle 10.5%, clock group 3.642 mW; run 13: idle 10.6%, clock group 3.660 mW; run 14 (release 1.1): idle 10.6%, clock group 3.660 mW; all with the 114 BUFx2 delay cells and the spares in
   * - E3
     - Spare cells as first written would not survive the tree stage or the checks.
     - high
     - They go in after the chain order and the removal of unloaded buffers, with
       ``dont_touch`` on the logic gates only, and no spare flop.
     - Run 12: ``make spare-cells`` after routing (492 of 492), scan shift on all chains,
       ``signoff`` with no item failing on a spare (it failed on clock slew only); run 13: the same checks, 492 of 492; run 14: the same, with SIGNOFF PASS
   * - E4
     - Release 1.0's ``[[rebuilt]]`` entries would fail the 1.1 build.
     - high
     - The build commit drops them; the next commit adds ``release/1.1``, its entries and the
       record.
     - Run 14: the build commit ``8e5bf5e`` has no ``[[rebuilt]]`` entry (dropped in ``f860d5b``); the release commit ``f0e4b53`` adds six for ``release/1.1``, and the release run at it ended in SIGNOFF PASS with ``rebuilt`` 6 of 6 and ``record`` 23 of 23
   * - E5
     - The flow's port registers were not the set that sign-off holds to the skew limit.
     - high
     - As D2.
     - As D2

Release 1.2
-----------

The release 1.2 plan (a metal-only change of STATUS.busy and the revision) was read in one pass
against the specification, the RTL, the testbench, the flow's spare-cell and ECO scripts and
the sign-off help, working through the cases where following the plan would fail. The
patches, make targets, ECO script and configuration that the table names are at commit
``2cc4046``, since release 1.3 took the change into rtl/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The crossbar's ``busy`` term that the plan taps does not exist in the netlist: it had
       no load in release 1.1, so flat synthesis removed it. The plan also called it the
       enable of the crossbar's FIFO clock gate, which is ``load_output``.
     - high
     - The term is built from the crossbar's 24 registers (per port ``entry_valid``,
       ``queue_fill`` and ``credit_used``), one OR per port in the two spare groups beside
       that port's registers. The registers stand between y = 41 and 75 um, not along the
       whole bank column, so the longest new run is about 110 um and not 300.
       The RTL comment about the FIFO clock is corrected in the patched copy.
     - ``eco/release_1_2.eco``; runs 16 and 17: 34 spares for busy, new paths +263.5 ps of
       setup at SS and +76.5 ps of hold at FF
   * - F2
     - The locked testbench cannot take the new checks, and two of its checks (the ID and
       ``test_latency``'s busy) fail on the new RTL.
     - high
     - rtl/, tb/ and tests/ stay as release 1.1 has them. The RTL and test changes are
       patches in ``eco/`` that ``make patched`` applies to a copy, and only the
       expectations that the change moves are altered (the three ID reads in ``config``,
       ``latency``'s busy, the four-state bench's ID).
     - ``make eco-bench`` (twelve runs pass on the patched copy), ``make eco-bench-on-base``
       (nine checks fail on release 1.1's RTL, each by its own message), ``signoff``'s bench
       and gate-level runs on the patched copy (runs 16 and 17: bench 16 of 16, gatesim 24 of 24).
       Two new checks pass on release 1.1 too (first read after ``hresetn``, staging head)
   * - F3
     - Spare gates are ``dont_touch``, odb refuses to connect their pins, and ``make
       spare-cells`` holds all 492 to their ties, so it fails once they are used.
     - high
     - ``flow/metal_eco.tcl`` clears ``dont_touch``, connects and sets it again. The check
       takes the patch and holds used spares to its nets and unused inputs to their ties.
     - Runs 16 and 17: ``make spare-cells`` on the patched database with the patch (492 present, 42
       used as the patch joins them); ``make eco-checks-damaged`` fails with WRONG on one
       moved input
   * - F4
     - Changing the RTL in place rebuilds a different base, to which a patch naming release
       1.1's instances does not apply, and neither the manifest nor ``frozen`` holds.
     - high
     - The flow stays as release 1.1 has it. The ECO is a script on the rebuilt final
       database, and ``signoff/plane_setup_eco.toml`` has ``[frozen]``, the copy's design
       and synthesis, goals of 0 on cells added, removed, moved and resized, and the name
       ``plane_setup`` under the same locked limits.
     - Runs 16 and 17: the rebuilt base 10 of 10 equal to release 1.1's manifest; ``frozen``
       passes with 0 cells added, removed, moved or resized
   * - F5
     - STATUS.busy reads 0 for about 13 ``hclk`` cycles after a fabric reset in
       mid-traffic, so a power manager could stop the clock with work inside.
     - high
     - The interface document defines busy only while STATUS.core_ready reads 1, which
       needs no gates.
     - ``test=fabric_reset`` of the patched bench: STATUS in the first cycle after the third
       reset reads 0, and after the first copy core_ready, busy and two tags
   * - F6
     - A mutant that drops the crossbar term survives unless a check sees the crossbar hold
       work with every tag FREE.
     - medium
     - ``test=busy`` holds the plane of a released tag at port 0 and the zero plane of an
       illegal request at port 1 with every tag FREE, and reads busy.
     - ``make eco-bench-or-terms``: each of the three dropped terms is caught; runs 16 and
       17: ``faults`` 3 of 3 in ``signoff``
   * - F7
     - Release 1.1's ``[[rebuilt]]`` Liberty entries would fail on release 1.2's views,
       since the read logic change can move the ``ahb_addr`` setup arcs by more than 0.5 ps.
     - low
     - They stay in the base configuration only. The ECO configuration gets its own
       entries for ``release/1.2``.
     - ``signoff run signoff/plane_setup_eco.toml --release`` at ``95995f3`` (run 17):
       ``rebuilt`` 6 of 6 against ``release/1.2``

Release 1.3
-----------

The release 1.3 plan (power and area recovery on new base layers) was read in one pass against
the specification, the flow's tree, route, ECO, spare-cell and scan scripts, the clock report
and the power scripts, the sign-off configurations, the lock and runs 14, 15 and 17, working
through the cases where following the plan would fail. Rows that step 2 must show stay open
until then.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The folded testbench cannot land while the locked one differs from it, because the
       locked ``config`` run expects 0x50530001 and the folded one 0x50530003.
     - high
     - The testbench lock is lifted for step 1 (the test cases stay locked). The folded tb/
       is locked when step 2 starts, so its README describes the bench at the head, without
       the patch targets.
     - Step 1: ``signoff run --only lock,design,bench,mutants,coverage`` on the folded RTL
       passes (lock 2 of 2, bench 16 of 16), and so does CI on this landing. Open until step
       2: ``signoff lock`` with the folded tb/ locked
   * - H2
     - The ECO stage starts a round only below 20 ps of setup or 0 ps of hold and counts a
       miss only below 0 ps, so run 15 ended at +3.6 ps of hold with no miss, under the
       release's +5 ps.
     - high
     - The round test and the miss count take the release's figures (setup +20 ps at SS,
       hold +5 ps at FF plus about 6 ps for a full reroute), and a hold trial is judged after
       finish and ``signoff``.
     - Open until step 2: the ECO report's before and after lines beside ``signoff``'s hold
       on the same database
   * - H3
     - A spare flop with its clock on a tie stops ``make clock-report``, fails sign-off's
       constrained check, and one outside the chains fails the scan check.
     - high
     - Each spare flop has its data tied, its clock from the nearest leaf and a place in its
       nearest chain.
     - Open until step 2: a trial database with the spare flops through the clock report,
       the scan-shift and spare checks and ``signoff run --only`` on structure, timing,
       ``equiv`` and ``rtl``
   * - H4
     - ``scripts/idle_power.tcl`` estimated the final database's parasitics from placement,
       so the power figures that the targets start from were estimates.
     - high
     - The script reads the final database's own SPEF and fails without it. Release 1.2 is
       measured again that way, and the power targets are set from those figures.
     - Run 18: both figures on release 1.2's final database, and ``make
       idle-power-no-extraction-damaged`` fails on a database without its SPEF
   * - H5
     - The three busy faults ran ``sed`` on the patched copy, which no clean build makes once
       the fold removes it, and a crashed fault build is no catch.
     - high
     - The faults are in ``signoff/plane_setup.toml`` and edit ``rtl/plane_setup.sv``.
     - ``signoff run --only faults`` on the folded RTL: 3 of 3, the crossbar and older terms
       caught by ``test=busy``, the tag term by ``test=latency``
   * - H6
     - Lesser points: the test patches' hard-coded 0x50530002; per-layer values for the
       route stage's estimate (``set_layer_rc``, not ``set_wire_rc -clock``); about 1 pF more
       clock pin on the free-running tree with the strongest gates, which are on the
       dont_use list while the ECO splits only buffer-driven nets; ``make release`` writing
       release/1.1 by default; a threshold swap needing no new routing.
     - low
     - The fold sets 0x50530003 in the bench, the unit test and the four-state bench.
       ``make release`` defaults to 1.3. The others belong to step 2's flow changes.
     - Step 1: ``test=config``, ``make unit-csr`` and ``make four-state`` read 0x50530003.
       Run 18 measures the per-layer values and the gates' levels. Open until step 2: the
       wire model, the gate cells and the threshold swap
