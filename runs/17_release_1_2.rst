Run 17: release 1.2 from one clean build
========================================

Release 1.2 is built here as the release asks: one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder, which rebuilt release
1.1's base with the unchanged flow, compared it with release 1.1's manifest, made the patched
copy and its synthesis, ran the metal ECO, the patched GDS and views, and then the whole
recorded ``signoff`` run of ``signoff/plane_setup_eco.toml`` beside ``make eco-checks``,
``make eco-clock-report`` and ``make eco-check-views``. It ran on the same machine as run 16,
at eight threads, from 21:01 to 00:26 (12,295 s, beside other runs).

Commits
-------

The checkout was a clean clone of ``33565e3``. During the base's route stage it was
fast-forwarded to ``098e473``, which changes only ``signoff/plane_setup_eco.toml`` (the
triangle-constant FMA off ``[[retimed]]``, see run 16's record), ``signoff/pending`` and
documents; make reads none of them before the ``signoff`` run, so the build is that of
``098e473``. Two faults of the release targets came out after the run and were fixed, neither
in a file that a stage reads:

- ``make signoff`` did not build the mask list, which ``make eco-release`` reads; ``make
  eco-gds`` made it afterwards in the same build folder (``7b3dd50`` adds it to ``make
  signoff``).
- ``make eco-release`` got empty view lists, because ``mk/views.mk`` is read after
  ``mk/eco.mk`` (``749babf``).

At ``749babf``, ``make eco-views`` in the same checkout found every stage up to date (no stage
ran again), and ``make eco-release`` wrote ``release/1.2``; its manifest therefore names
``749babf``. Commit ``95995f3`` adds ``release/1.2``, the six ``[[rebuilt]]`` entries and the
record.

Base and ECO
------------

========================================  ================================================
Output                                    Against
========================================  ================================================
route, ECO, final database, final SPEF    equal to run 14's (7a52b7bb, 2692f7fc,
                                          919b1dc5) and to run 16's base
base views before the patch               10 of 10 equal to release 1.1's manifest
                                          (``make base-manifest``)
patched synthesis                         equal to run 16's (87,828 cells)
metal ECO database, patched GDS           equal to run 16's
patched views (GDS, LEF, 3 Liberty, both  equal to run 16's, 13 of 13 files
netlists, SPEF, 5 SDCs)
========================================  ================================================

Stage times (eight threads, peak memory): synthesis 189 s, floorplan 71 s, placement 969 s
(3.2 GB), tree 407 s, route 2,848 s (18.2 GB), ECO rounds 2,176 s and 1,046 s (20.2 GB),
finish 266 s, patched synthesis 181 s, metal ECO 839 s (18.3 GB). The metal ECO's own report:

.. code-block:: text

   slow: setup 26.0 ps (total 0.0 ps), hold 18.0 ps (total 0.0 ps)
   fast: setup 313.9 ps (total 0.0 ps), hold 8.9 ps (total 0.0 ps)
   new paths, worst setup: 263.5 ps
   new paths, worst hold: 76.5 ps
   pins moved: 124, spare inputs freed from TIELO: 79, nets made: 42
   nets routed again by the patch: 96, detailed route markers: 0, detailed route: 686 s
   # 104 nets differ: 96 touched by the patch, 8 by the router beside it
   masks changed: 11 (19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4,
                      50/0 M5, 55/0 V5, 60/0 M6)

The layout is equal to run 16's to the byte, and so is its picture
(``runs/16_metal_eco.png``, MD5 fc2c3f19).

Sign-off
--------

``signoff run signoff/plane_setup_eco.toml -j 8 --record`` ended in **SIGNOFF PASS**: 30 checks
passed, and antenna, rebuilt, levels and record were not applicable (the run wrote the record,
21 figures). Excerpts:

.. code-block:: text

   PASS  frozen       6 of 6 items passed   cells added, removed, resized, moved 0; 104 nets rerouted
   PASS  equiv        6 of 6 items passed   20597 of 20597 registers' next states
   PASS  rtl          7 of 7 items passed   20669 of 20837 registers' next states; 168 of 63400
                                            compare points on 64 random runs of 20000 cycles,
                                            0 differences
   PASS  slack        39 of 39 items passed
   setup/func/SS      0.026022 ns
   hold/func/FF       0.008865 ns, u_plane_crossbar.g_port[1].g_entry[0].data[64]_reg/QN to
                      u_plane_crossbar.g_port[2].output_data[41]_reg/SI
   port_skew/func/SS/clk  0.037717 ns (at most 0.05555)
   slew/func/TT       43.549 ps (at most 60)
   drop/VDD           1.2257 % (at most 3)
   PASS  mutants      30 of 30 and 20 of 20 caught
   PASS  coverage     lines 98.81 %, branches 97.37 %
   PASS  drc          3 of 3 items passed   23746 stock markers in 16 rules, as run 16
   PASS  faults       3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS plane_setup: 30 passed; not applicable: antenna, rebuilt, levels, record

Against release 1.1's record (run 14), the record's changed figures are hold at FF 8.865 ps
(7.464), power 70.016 mW (70.014), logic cells after synthesis 87,828 (88,243) and wire length
754,530 um (753,035); the other 17 are equal. Run 16's ``record`` check, on the same database
with the same figures, found all 23 items within 2% of run 14's before this run wrote them.

Beside it, on the patched database: ``make eco-checks`` passed (four-state, SLVT share 1.98%,
idle power 10.6% of sustained with the clock group at 3.660 mW, track table, scan shift, and
the spare cells: 492 present, unused inputs tied, 42 used as the patch joins them,
``dont_touch`` set); ``make eco-check-views`` passed (755 pins; 751 ports within 5.0 ps of
flat timing, worst 2.51, 2.08 and 1.86 ps at slow, typical and fast; each Liberty loads at
the top); ``make eco-clock-report`` ran.

Release
-------

``release/1.2`` holds the LEF (equal to release 1.1's to the byte), the three Liberty models,
the two mode SDCs (equal to release 1.1's), the 121 spare pins used, the 450 spares left, the
mask list, the 104 nets rerouted and the manifest.

``signoff run signoff/plane_setup_eco.toml --release -j 8`` at ``95995f3``, in the same checkout
and build folder with its own output folder, ended in **SIGNOFF PASS**: 32 checks passed,
antenna and levels not applicable, ``rebuilt`` 6 of 6 (the committed LEF, Liberty models and
SDCs equal to the ones built), ``record`` 23 of 23 against the record that run 17 wrote, and
``rtl`` 7 of 7 again (1,948 s).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 1948 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plane_setup: 32 passed; not applicable: antenna, levels

