Run 8: gated idle groups, the smaller tree and scan chains in clock-branch order
================================================================================

The RTL and flow of commit ``a698ad3`` from an empty build folder in a work tree of its own
(``make place``, ``make cts``, ``make route``), at eight threads, and the ECO, finish and GDS
stages of commit ``cc48d8a``, whose ECO script is the only flow file that changed in between.
``signoff run signoff/plane_setup.toml -j 11 --record`` then ran on the final database and
GDS beside ``make checks`` (not through ``make signoff``, whose views step was left out for
time), and took 36 minutes.

What changed from run 7, and why:

- The clock gate wrapper is a latch and an AND in the RTL, mapped to ``ICGx2_ASAP7_75t_L``
  by synthesis, because the ``rtl`` check read the kit cell in the RTL as a black box.
- Gates on the groups that ran free at idle (the tag table, the crossbar's request, queue
  and return registers, the lanes' load registers and the staging counts), because 1,079
  flops were clocked at idle in run 7 and drew 1.2 mW of its 4.6 mW.
- Synthesis names a flop after its register's own variable, not after an alias.
- The outline is fixed at the freeze (core 136.08 x 272.16 um).
- The tree uses BUFx12 for its levels and leaves of up to 30 sinks within 80 um, in place of
  BUFx16f levels and five sinks a leaf in the free part.
- The scan chains are ordered again by leaf net once the tree is built.
- Hold is repaired with 6 ps over the SDC's 8 ps, in place of 15.

Synthesis and placement
-----------------------

Synthesis gave 87,859 cells (20,650 flops, 433 clock gates) against run 7's 87,665.

.. code-block:: text

   utilization 52.9% of the core
   setup slow: worst slack -21.4 ps, total negative slack -142.9 ps
   hold fast: worst slack -11.9 ps, total negative slack -703.1 ps
   run time: global placement 1227 s, scan 42 s, repair 99 s, legalization 9 s

Clock tree
----------

.. code-block:: text

   scan hops between leaf nets: 16697 before the new order, 2749 after; 453 buffers left without loads removed
   before repair, slow: setup -109.5 ps (total -18196.2 ps), hold -122.7 ps (total -6153.6 ps)
   before repair, fast: setup 267.5 ps (total 0.0 ps), hold -94.9 ps (total -9879.7 ps)
   after repair, slow: setup 2.3 ps (total 0.0 ps), hold 10.6 ps (total 0.0 ps)
   after repair, fast: setup 266.9 ps (total 0.0 ps), hold 4.8 ps (total 0.0 ps)
   clock buffers: 2722
   run time: tree 47 s, setup repair 79 s, hold repair 58 s

The hold misses before repair add up to -6.2 ns at the slow corner and -9.9 ns at the fast
one, against -22.7 and -33.8 ns in run 7, and the repair inserted 1,345 hold buffers in 58 s
where run 7's took about nine minutes for about 16,000 cells. The worst miss before repair
is an input port (a request's tag into a register behind the new request gate), which the
repair closes with a few delay cells.

From ``make clock-report`` on the tree stage (slow corner, placement parasitics):

.. code-block:: text

   clock  registers      min     mean      max   spread   groups
   clk        20425    385.7    440.8    531.2    145.5      433
   hclk         227    233.5    247.4    254.1     20.6        2
   clk: 433 groups, group means from 406.5 to 480.9 ps
   Clock tree buffers and inverters: BUFx8 509, BUFx12 2212, BUFx6f 1
   Hold cells (HB* and hold repair buffers): 1373 of 93425 standard cells (1.5%)

The gated groups' means lie within 75 ps. The operand words, whose gates sit behind the
lane gate, come last, and the latest single registers are free ones at the far end of the
free part of the tree. The own idle power check on this database (placement parasitics)
read 10.0% (2.399 of 23.951 mW), with the clock group at 1.899 mW of the idle figure.

Routing
-------

.. code-block:: text

   M2              638736        283537           44.39%             0 /  0 /  0
   M3             1099351        527143           47.95%             0 /  0 /  0
   M4              911230        196057           21.52%             0 /  0 /  0
   M5              947446        185897           19.62%             0 /  0 /  0
   M6              721999         21112            2.92%             0 /  0 /  0
   M7              777304         29702            3.82%             0 /  0 /  0

   global route, slow: setup -54.1 ps (total -3712.4 ps), hold -1.5 ps (total -1.8 ps)
   global route, fast: setup 279.3 ps (total 0.0 ps), hold -4.5 ps (total -11.4 ps)
   after repair, slow: setup -10.0 ps (total -121.2 ps), hold 3.9 ps (total 0.0 ps)
   after repair, fast: setup 282.1 ps (total 0.0 ps), hold -0.2 ps (total -0.2 ps)
   detailed route, slow: setup 18.5 ps (total 0.0 ps), hold -1.7 ps (total -1.7 ps)
   detailed route, fast: setup 319.2 ps (total 0.0 ps), hold -4.1 ps (total -14.9 ps)
   detailed route markers: 0
   run time: global route 49 s, repair 272 s, detailed route 4161 s

Detailed routing took 69 minutes at eight threads (32,339 markers after the first pass, 4,944
after the second, none after the sixth), against 102 minutes for run 7. Setup came out 28 ps
better with extracted parasitics than at global route, as before. Hold missed by 4.1 ps at
the fast corner on five endpoints (the port FIFO counters of port 0, a scan input of the
triangle-constant unit, a bank write-data pin), where the repair's 6 ps margin at global
route did not hold after extraction.

ECO
---

The ECO stage found the misses and was to fix them on the routed database. Three forms were
run, and none is in the flow yet:

- Delay cells from ``repair_timing -hold`` (92 cells) with the ECO recipe's incremental
  reroute. The session's placer kept the view of the cells that it took before the repair,
  moved none of the new cells ("Total cells: 0") and stopped on 121 overlaps (DPL-0033). The
  new cells also came out LOCKED.
- The same, with the new cells placed by script into the nearest free gap (127 cells, and
  ``check_placement`` passed). The detailed router then worked the whole design again and
  counted 1,289,384 and then 2,061,938 markers in its first pass, and was stopped.
- Cells on the hold paths swapped to a slower threshold voltage, which needs no routing since
  the kit's flavours share one layout. After four swaps the fast corner's hold was -3.0 ps
  and the slow corner's setup -531 ps, so a swap had reached a path that the selection did not
  see, and the form was dropped for lack of time to find it.

The stage now reports the misses and passes the routed database through unchanged.

.. code-block:: text

   before, slow: setup 18.5 ps (total 0.0 ps), hold -1.7 ps (total -1.7 ps)
   before, fast: setup 319.2 ps (total 0.0 ps), hold -4.1 ps (total -14.9 ps)
   misses at 2 corners left unrepaired, database unchanged

The rtl check
-------------

``signoff run --only rtl`` on run 8's placed database (the same netlist as the final one):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 734 s
           fail registers: 9226 of 20713 registers' next states differ from the RTL
           note: 193 registers of the RTL have no partner
           note: 142 registers of the final netlist have no partner: _150011_, _150012_, ...

Run 7 failed 12,971 of 20,572. The registers behind a single RTL clock gate (the
triangle-constant unit's words among them) now prove, since the RTL gate is a latch and an
AND. What is left comes from register arrays: read_slang infers them as memories, synth widens
some (``outstanding``'s 32 words of 4 bits became 16 of 8) and the purge drops their element
names, so 142 flops have generated names and their readers cannot be matched (the operand
words through ``stage_slot`` and ``stage_last``). Two forms failed on the synthesized netlist
(naming before the purge alone: the same 9,226; ``--no-implicit-memories``: 10,563 and 64 macro
inputs, since the arrays become packed vectors). Mapping the arrays word by word right after
elaboration, with naming before the purge, passed: 20,826 of 20,838 registers proved and 12 on
random runs, 88,253 cells. That synthesis has not been through the flow. Its change to ``flow/synth.tcl``:

.. code-block:: diff

   diff --git a/flow/synth.tcl b/flow/synth.tcl
   index 4900ea4..09fd6e3 100644
   --- a/flow/synth.tcl
   +++ b/flow/synth.tcl
   @@ -23,6 +23,15 @@ if {[lsearch $rtl_files flow/clock_gate_icg.v] < 0} {
    read_slang --top $top -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$rtl_files
    hierarchy -check -top $top
    
   +# Register arrays
   +# The front end infers every unpacked register array as a memory. Mapped here, word by word, the
   +# flops take the RTL's element names (outstanding[31][2]) that the comparison with the RTL looks for.
   +# Left to synth, the memory passes would widen some arrays (outstanding's 32 words of 4 bits became
   +# 16 of 8) and pull neighbouring flops into read ports (the reciprocal seed ROM's address register).
   +yosys proc -norom
   +memory_collect
   +memory_map
   +
    # Register names
    # A flop is named after the wire on its output, and among aliases the cleanup would pick the first
    # name in alphabetical order (count_input for the FMA's stage3_magnitude). The cleanup prefers a wire
   @@ -54,8 +63,10 @@ set abc_script "+strash;&get,-n;&st;&dch;&nf,-D,$clock_period_ps;&st;&syn2;&if,-
    proc map_cells {} {
        global top flop_lib synth_dont_use abc_libs abc_script clock_period_ps constraints tie_high tie_low
        synth -top $top -noabc -extra-map +/choices/kogge-stone.v
   -    opt_clean -purge
   +    # Named before the purge, which would pick a port or a one-bit alias as the flop's wire
   +    # (ahb_rdata for u_csr_ahb.ahb_rdata, round_bit for stage4_mantissa[0])
        yosys rename -wire -suffix _reg {t:$_*DFF*}
   +    opt_clean -purge
        dfflibmap -liberty $flop_lib {*}$synth_dont_use
        opt -fast
        abc -script $abc_script -D $clock_period_ps -constr $constraints {*}$abc_libs {*}$synth_dont_use

Whole signoff run
-----------------

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 911 s
           fail hold/func/FF: -0.002989 ns (at least 0), u_vertex_stage.vtx_ready_reg/QN to
             u_triangle_constants.destination_stage[0][20]_reg/SI; 3 of 42334 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1777 s
           fail slew/func/TT: 180.86 ps (at most 60), u_plane_store.record_fill[1]_reg/CLK;
             62 of 20652 pins over
   OPEN  rtl          5 of 6 items passed, 1980 s
   SIGNOFF FAIL plane_setup (not signed off): 25 passed; failed: clocks; open: rtl, slack

===========================  ==========  ==========
Figure                       Run 7       Run 8
===========================  ==========  ==========
Setup, func, SS              +18.9 ps    +18.5 ps
Hold, func, FF               +7.2 ps     -3.0 ps
Clock skew                   76 ps       121 ps
Port skew                    26 ps       41 ps
Clock slew                   46 ps       181 ps
Cells after routing          109,833     93,542
Hold cells                   16,280      1,445
Idle power (own check)       16.5%       10.0%
Total power                  73.8 mW     69.5 mW
IR drop                      1.56%       1.08%
DRC beyond stock classes     0           0
===========================  ==========  ==========

The tree of run 8 fixed idle power and the hold cells but brought a clock slew miss, which run
7's tree did not have, and a wider skew. Its leaves may be BUFx4 with up to 30 sinks within
80 um, which is the likely cause of the slew; the leaves involved were not read before the
landing. Own checks on the final database: four-state pass, SLVT 2.49% (2,327 of 93,542),
idle power 10.0% (2.402 of 23.986 mW, clock group 1.899 mW), track table (power 4.7, 12.9 and
5.5%, signals 13.1, 2.2 and 3.0% of M5, M6 and M7), and the scan shift through every chain in
its new order from ``build/cts/chains.txt`` passes.

Picture
-------

.. image:: 08_routed.png
   :width: 300

The routed design: lanes west, the bank column east with its macros facing each other, the
staging macros on the west edge by the vertex pins.
