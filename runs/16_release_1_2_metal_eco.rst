Run 16: release 1.2's metal ECO on a rebuilt release 1.1
=========================================================

This run takes the metal-only change of release 1.2 (STATUS.busy and the revision) from the
RTL patch to a whole ``signoff`` run of the ECO configuration. It was made on a machine new to
the project (Debian 13.6), so release 1.1's base had to be built again first.

Base
----

A clean checkout of ``635fc2e`` (release 1.1's flow; later commits change documents only) with
an empty build folder was built by ``make views THREADS=8`` in 8,921 s. Its ten views against
release 1.1's manifest (``scripts/compare_manifest.py``, since ``make base-manifest``):

.. code-block:: text

   EQUAL plane_setup.gds 6dd4efbb684eb73b54e1204b0b1c502282eea4ee6d5b5790d0e440a0b700511b
   EQUAL plane_setup.spef 8bc28ee2efedc7b0ed46be4490d0ec6a7f6912479ee91957a35ac105ea3f7f8d
   PASS compare_manifest: 10 of 10 files of release/1.1/MANIFEST.rst equal in build/views

So the base repeats on a second machine at eight threads, as a build on another machine had
also found for ``635fc2e``. The same comparison against release 1.0's manifest fails (1 of 10
equal, the LEF), which ``make base-manifest-damaged`` checks. Stage times: synthesis 183 s,
placement 1,029 s, tree 434 s, route 2,902 s (18.3 GB), ECO rounds 2,363 s and 1,099 s
(19.9 GB), finish 230 s.

The change
----------

The RTL patch (``eco/rtl.patch``) adds ``crossbar_busy | (tags_in_use != 6'd0)`` to
``core_busy`` in the top and sets the ID to 0x50530002. The patched copy synthesizes to 87,828
cells against 88,243. ``make eco-cones`` (``eco/netlist_cones.txt``) reads the two netlists at
the changed register inputs: the snapshot register reads the 24 crossbar registers and the six
``tags_in_use`` registers besides its 68 old inputs, and the two read-data bits read the same
25 and 22 inputs as before, since only the constant of word 0 moved.

``eco/release_1_2.eco`` joins 42 spares, 34 from 12 groups for busy and 8 from 3 groups for the
ID (doc/plan.rst, Release 1.2). It names existing logic by cell pins, so that a net renamed by
a repair cannot make it miss.

First pass: new nets without wires
----------------------------------

The first ECO pass on the final database reported 0 router markers, and its own timing
looked fine, but ``signoff`` failed ``lvs``, ``routing`` and ``parasitics`` on exactly the 42
new nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail opens: 42 of 93146 nets open: eco_port0_busy_n (spare_g14_nor2_0/Y on M1 at
         131.420 45.018 um does not reach spare_g14_inv_0/A), ...
   FAIL  parasitics   0 of 3 items passed
         fail SS: 42 of 93076 loaded nets have no or partial parasitics (unrouted or open?)

The DEF had no ``ROUTED`` part for any of them. The script made the nets before ``global_route
-start_incremental``, so the global router never saw them and gave them no guides, and the
detailed router routed only the old nets whose wires had been removed after that point. The
fix (``fdc78ea``) starts the incremental global route before the first edit, and the stage now
fails when any loaded net has no wires, as the finish stage already did. The first pass's
new-path slack (+405.5 ps) had been read on unrouted nets and is not used. The other checks of
that run passed, ``equiv``, ``gatesim``, ``mutants`` and ``frozen`` among them.

Second pass
-----------

``make metal-eco THREADS=8`` at ``fdc78ea`` on the rebuilt final database: 880 s (839 s in the
first pass), 18.0 GB, of which the detailed route took 718 s.

.. code-block:: text

   slow: setup 26.0 ps (total 0.0 ps), hold 18.0 ps (total 0.0 ps)
   fast: setup 313.9 ps (total 0.0 ps), hold 8.9 ps (total 0.0 ps)
   new paths, worst setup: 263.5 ps
   new paths, worst hold: 76.5 ps
   pins moved: 124, spare inputs freed from TIELO: 79, nets made: 42
   nets routed again by the patch: 96, detailed route markers: 0, detailed route: 718 s
   # 104 nets differ: 96 touched by the patch, 8 by the router beside it

The worst new setup path runs from ``u_plane_crossbar.entry_valid[3]_reg`` through eight spare
gates to ``u_csr_ahb.snapshot_busy_reg/D`` in 1,163 ps of arrival against a required 1,427 ps;
its worst slew is 169 ps at ``spare_g24_nand2_0/Y``, so no spare buffer was needed. The ID path
has +608.8 ps on ``hclk``. The 24 crossbar and 6 tag registers each drive one more pin, and no
old path moved: worst setup at SS is 26.0 ps before and after, and the flow's hold at FF went
from 7.5 to 8.9 ps. The router changed the wires of 8 nets beside the 96 that the patch touched
(``build/metal_eco/nets_rerouted.txt``).

The GDS against release 1.1's (``make eco-gds``, 145 s): every cell instance and layout equal,
11 layers changed, V6 and M7 equal.

.. code-block:: text

   masks changed: 11 (19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4,
   50/0 M5, 55/0 V5, 60/0 M6)

``make eco-views``: the abstract is equal to release 1.1's to the byte.

Sign-off
--------

``signoff run signoff/plane_setup_eco.toml -j 8`` (1,770 s, without ``--record``), so that
``record`` compares every figure with run 14's record:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed   (20597 of 20597 registers' next states)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed   (23746 markers in 16 stock rules)
   PASS  faults       3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       23 of 23 items passed
   ERROR rtl          0 of 1 items passed, 1684 s
         error run: nothing behind [[retimed]] changed in the random cycles
         (u_triangle_constants.u_fma.stage3_magnitude[0], ... and 72 more)
   SIGNOFF FAIL plane_setup (not signed off): 30 passed; failed: rtl; not applicable:
   antenna, rebuilt, levels

``frozen`` gives 0 cells added, removed, resized and moved and 104 nets rerouted, the same
count as the DEF comparison. Setup at SS is +26.0 ps, hold at FF +8.9 ps, port skew 37.7 ps,
clock slew 43.5 ps at TT, IR drop 1.23%, power 70.02 mW, wire 754,530 um, all within 2% of run
14's record. The three faults that drop a term of the new OR from the patched copy are each
caught by the bench (the crossbar term and the older terms by ``test=busy``, the tag term by
``test=latency``). Mutants are 30 of 30 and 20 of 20, coverage 98.8% of lines and 97.4% of
branches of the patched RTL.

``rtl`` is the one failure. Its proof closed every compare point of the patched netlist but 75,
the ``stage3_magnitude`` bits of the triangle-constant unit's FMA behind the merged
``stage2_product_sum`` listed under ``[[retimed]]``, and its 64 random runs of 20,000 cycles
never moved any of them, which the check takes as an error. A second ``--only rtl`` run gave the
same result, so it repeats. The same check on the rebuilt base with release 1.1's configuration
passed on this machine: there 168 points were left, the lanes' FMA bits among them, and 104 of
them moved. The triangle-constant unit runs only on a complete, legal triangle from the vertex
stream, which random inputs hardly ever give, and why the proof on the patched netlist closes
the lanes' points and the base's does not was not traced. ``equiv`` proves all 20,597
registers of the patched netlist against the synthesis of the patched RTL, and the gate-level
runs pass, but the RTL comparison of release 1.2 is not signed off. It stood in
``signoff/pending``.

After run 16, three ``--only rtl`` runs on this run's database (same machine, three threads
each, about 830 s each) tried the ``[[retimed]]`` list of the ECO configuration:

.. list-table::
   :header-rows: 1

   * - ``[[retimed]]`` registers
     - ``rtl``
   * - all four FMAs' ``stage2_product_sum`` (run 16)
     - error: 75 points of the triangle-constant FMA left, none moved
   * - the lanes' three, and only the triangle-constant FMA's bits 50 to 72 and 74
     - 7 of 7 items pass; 168 of 63,400 points rest on the random runs
   * - the lanes' three alone
     - 7 of 7 items pass; 168 of 63,400 points rest on the random runs, 59 of them never
       changed (the lanes' low ``stage3_magnitude`` bits), the rest moved

Without the listing, the check pairs the triangle-constant FMA's merged bits in this netlist
by itself and proves its points, and the lanes' points go to the random runs again, as on the
base. That FMA's clock runs only while an operation is in its write stages, which random
inputs did not reach, so its points cannot rest on random runs. The ECO configuration now
lists the lanes' three FMAs alone (the third row, run again with the committed configuration:
PASS), and the pending row is gone. Release 1.1's configuration keeps its four entries.

A whole ``signoff run signoff/plane_setup_eco.toml -j 6`` of ``098e473`` on this run's database
(2,263 s, without ``--record``) then ended in **SIGNOFF PASS**: 31 checks passed, antenna,
rebuilt and levels not applicable, ``record`` 23 of 23 within 2% of run 14's, and every figure
as in the first run (setup at SS +26.0 ps, hold at FF +8.9 ps, power 70.016 mW, wire 754,530
um). This is run 16's database, not yet the one-step clean build that the release needs.

DRC and the LIG.LISD.S.7 markers
--------------------------------

Against run 14 every stock rule has the same count but V5.M6.AUX.2, which has 1,234 markers
against 1,228: the patch added four V5 vias, and the deck sampled the same 84 windows. All 88
LIG.LISD.S.7 markers lie inside TIELOx1_ASAP7_75t_L cells, four to a cell at the same places
(0.0485 and 0.0905 um from the cell's left edge, at two heights for each of the two
orientations), in the TIELO cells of 22 spare groups (g6, g8, g10, g24 and 18 more) that fall
in the sampled windows. The kit's TIELOx1 layout thus breaks the rule by itself, and release
1.1 brought 82 of them in with the spare groups, which is why run 10 had none.

Project checks
--------------

``make eco-checks``, ``make eco-clock-report``, ``make eco-check-views`` and ``make
eco-checks-damaged`` on the patched database all passed: four-state on the patched RTL and
bench, SLVT 1.98%, idle 10.6% (2.573 of 24.361 mW, clock group 3.660 mW sustained), the track
table unchanged, scan shift through all eight chains, the spare cells (492 present, 42 used as
the patch joins them, the rest on their ties), and the spare check failing on a copy with one
patched input moved (``WRONG spare_g14_ao22_0/A1 is on eco_port0_credit_low_n, the patch puts it
on _000449_``). The clock report reads the same tree as release 1.1 (94.5 ps of register spread
at the end, group means 416.3 to 504.2 ps, 2,049 hold cells). The views' timing is within 2.51,
2.08 and 1.86 ps of flat timing at SS, TT and FF.

Testbench
---------

``make eco-bench``: all twelve runs pass on the patched copy. ``make eco-bench-on-base``: on
release 1.1's RTL the three ID reads of ``config``, ``latency``'s busy with four tags announced,
the first copy after the third fabric reset and the four checks of ``test=busy`` each fail by
their own message. Two new checks cannot fail on release 1.1 and do not: STATUS in the first
cycle after ``hresetn`` (both releases clear the shadows) and busy with a triangle head in
staging (needed to catch the loss of the older terms). ``make eco-bench-or-terms`` catches all
three dropped terms. The gate-level runs of ``signoff`` (24 of 24) pass on the patched
netlists, and the first pass's netlist also passed ``busy``, ``config``, ``latency`` and
``fabric_reset`` in a Verilator run of the patched bench.

Not done in this run
--------------------

The base and the ECO were built in two steps (``make views`` at ``635fc2e``, then the ECO
targets at ``fdc78ea`` on that build), not by one ``make signoff`` from a clean checkout, so
this is not the release build. ``release/1.2`` was not written, and no run was recorded.
