Run 6: first pass through detailed routing, ECO and GDS on the trial RTL
=========================================================================

This run took the RTL of commit ``1fa7fd6`` (before ``vtx_first``) through placement, the
clock tree, routing, the ECO stage, finish and GDS, with the backend scripts of commit
``e63ee63``, at eight threads. It was made to find the faults of the backend scripts
while the RTL for the second review was being finished, and run 7 repeats it on the final
RTL. It was built in a separate checkout, so that the RTL edits of that time could not
reach it.

Placement
---------

Timing-driven placement ended at -4.7 ps of setup (run 3 had +6.5 ps with the same RTL);
the difference is the placer's, since the inputs were the same.

.. code-block:: text

   setup slow: worst slack -4.7 ps, total negative slack -17.8 ps
   hold fast: worst slack -12.1 ps, total negative slack -1695.7 ps
   run time: global placement 1609 s, scan 65 s, repair 125 s, legalization 10 s

Clock tree
----------

The registers' arrivals at the slow corner lie between 350 and 450 ps around a mean of
416 ps. Every ``clk`` register on a port path is within 30 ps of the mean, and only the
``ahb_rdata`` registers of ``hclk`` are 33 ps early. The skew of 269 ps that
report_clock_skew gives is between the reset synchronizer and a lane's clock gate, whose
clock pin is reached 200 ps ahead of its registers.

.. code-block:: text

   before repair, slow: setup -49.2 ps (total -1711.3 ps), hold -65.0 ps (total -22134.8 ps)
   before repair, fast: setup 223.8 ps (total 0.0 ps), hold -49.8 ps (total -37302.0 ps)
   after repair, slow: setup 3.1 ps (total 0.0 ps), hold 14.6 ps (total 0.0 ps)
   after repair, fast: setup 229.1 ps (total 0.0 ps), hold -5.2 ps (total -16.0 ps)
   clock buffers: 3230
   run time: tree 75 s, setup repair 75 s, hold repair 392 s

With ``scan_en`` free in the repairs, the worst hold endpoints after the repair are scan
inputs (``u_plane_store.lane_last[0][0]_reg/SI`` at -5.2 ps), which shift mode times on
the same tree.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              638369        271850           42.59%             0 /  0 /  0
   M3             1099351        510485           46.44%             0 /  0 /  0
   M4              911230        182380           20.01%             0 /  0 /  0
   M5              947446        191224           20.18%             0 /  0 /  0
   M6              721999         34009            4.71%             0 /  0 /  0
   M7              777304         20588            2.65%             0 /  0 /  0

   global route, slow: setup -46.6 ps (total -4103.7 ps), hold -0.2 ps (total -0.2 ps)
   global route, fast: setup 247.0 ps (total 0.0 ps), hold -6.4 ps (total -23.6 ps)
   after repair, slow: setup -10.4 ps (total -22.6 ps), hold 32.7 ps (total 0.0 ps)
   after repair, fast: setup 244.9 ps (total 0.0 ps), hold 11.2 ps (total 0.0 ps)

Detailed route, ECO, finish and GDS
-----------------------------------

.. code-block:: text

   detailed route, slow: setup 18.6 ps (total 0.0 ps), hold 15.9 ps (total 0.0 ps)
   detailed route, fast: setup 250.6 ps (total 0.0 ps), hold 6.4 ps (total 0.0 ps)
   detailed route markers: 0
   run time: global route 32 s, repair 331 s, detailed route 4639 s

Detailed routing ended with no marker after 64 minutes (31,277 markers after the first pass,
3,664 after the third). With extracted parasitics setup came out 29 ps better than at
global route. The ECO stage found no miss and passed the database through, but its copy
kept the routed database's time in whole seconds, so make ran the ECO again before
finish. The copy now gets the current time (commit ``2cbd288``). GDS streaming took 32 s.

Whole signoff run
-----------------

``signoff run signoff/plane_setup.toml`` on this database and GDS, with the pending list
as it was before routing, took 66 minutes at six cores. Most checks passed and failed only
on pending rows that no longer had anything under them. The real misses were these.

.. code-block:: text

   fail output_setup/shift/SS: -1.6878 ns (at least 0), rst_n to vtx_ready; 11 of 563 endpoints miss
   fail setup/shift/SS: -0.013251 ns (at least 0), rst_n to u_plane_store.tag_state[20][0]_reg/D
   fail slew/func/TT: 82.721 ps (at most 60), gen_lane[2].u_setup_lane.g_copy[1].value[0]_reg/CLK; 9 of 20652 pins over
   fail registers: 13065 of 20569 registers' next states differ from the RTL

The shift-mode misses came from the shift SDC, which bounded rst_n by 1 ns to every
endpoint, so that an output port with its 2 ns of external delay had -1 ns left. rst_n is
held still while shifting, so the bound is now 5 ns (``2cbd288``). The clock slew miss sat on
two lanes' constant-copy leaves and bank 0's write-data leaf. Run 7's tree has no clock
pin over 50 ps at the typical corner, read with the same SPEF and libraries. The ``rtl``
miss is listed with run 7, which shows it too. IR drop was 1.02% on VDD and 1.06% on VSS,
and LVS, routing, the grid, crossings, equivalence with the synthesized netlist and the
netlist simulations (gatesim) passed.
