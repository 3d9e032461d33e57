Run 11: clock tree trials at the tree stage
===========================================

Release 1.1 rebuilds the clock tree for skew. Each tree below was built by ``flow/cts.tcl``
(or, for the first ones, by a scratch script around the tree builder) from run 10's placed
database at eight threads, and judged at the tree stage on its arrival spread, its group means,
its port skew and its setup and hold before repair. None of them was routed; release 1.1's
build (run 12) routes the last one, trial E.

Where run 10's spread came from
-------------------------------

The clock path of one register per group at the slow corner showed the cause. Every clock gate
takes ``clk`` directly. The tree builder builds a small tree below each gate and balances the
gates' clock pins by its own estimate of those subtrees, with delay buffers in front of the
gates whose subtrees it takes for shallow. The estimate is far off. Lane 2's operand words (32
registers, two levels below the gate) had five BUFx12 delay buffers in front of their gate and
landed at 540 ps, while the triangle unit's FMA group (357 registers, three levels below its
gate, no delay buffer) landed at 411 ps. The free registers sit behind a chain of nine delay
buffers, and two outlier registers of run 10's outlier step were fed from a leaf of the gates'
part and came at 334 ps. Run 10's notes said that the words sit behind the lane gate; they do
not.

Trials
------

Figures are the tree stage's own (late arrival at the slow corner, clock wires estimated on
M5 as the stage does), before repair. "Registers" is the spread of all ``clk`` registers,
"groups" that of the group means, "port" sign-off's port-skew measure on sign-off's set of
port registers (midway latency against the mean latency).

=====  ====================================================  ==========  ======  =======  ==========================
Trial  Tree                                                  Registers   Groups  Port     Notes
=====  ====================================================  ==========  ======  =======  ==========================
10     run 10's tree (port branches balanced)                 213.0       128.8  -55.0    final database in sign-off
--     tree builder alone, run 10's options                   139.1       134.4  n/a      before the flow's own steps
--     the same with ``-balance_levels``                      139.1       134.4  n/a      no change
--     the same with ``-delay_buffer_derate`` 0 to 0.7        139.1       134.4  n/a      no change
--     the same with ``-no_insertion_delay``                  278.2       246.5  n/a      free registers 230 ps early
A      each late or early head moved in one step to the       270.5       265.0  n/a      diverged, stopped
       tree net whose arrival matched
A2     the same, within 45 um, two moves a net                200.7       198.1  n/a      stalled
S      rounds of single steps (up past the driver, or a       131.3        78.6  n/a      lane words stuck late
       BUFx2 in front), six rounds
B      S with dummy loads off and every small group on        100.6        59.0  -22.7    clock slew 78.5 ps
       one BUFx12
C      B with only groups within 40 um on one BUFx12          143.8        91.5  n/a      word groups wider
D      B with wide groups on two BUFx12                       108.8        58.7  -27.9    two outlier registers
E      D with delay buffers in front of outlier leaves,        73.6        58.7  -21.4    chosen
       hold repaired to zero at this stage
=====  ====================================================  ==========  ======  =======  ==========================

Trial 10's registers and groups are from the same measure on run 10's tree database (327.5 to
540.5 ps, groups 410.8 to 539.6 ps with the free registers taken as one group), and its port figure is the flow's new measure on run 10's
routed database (``u_csr_ahb.snapshot_degenerate[31]_reg`` at -55.0 ps against a mean of
423.3 ps; sign-off read -55.39 against 423.7 on the final one).

Trial B put 32 registers on one BUFx12 wherever a gate clocked up to 40 of them, and where a
word spread over 60 um its clock slew reached 78.5 ps at the slow corner after 289 leaves had
been made BUFx16f (2,112 register pins over 50 ps). Trial C kept only the groups within 40 um
on one buffer (23 of 383), and the balancing could no longer bring the lanes' words in: the
two-level subtrees are what put them late. Trial D drives a wide group from two BUFx12, one
over each half along its longer side, which keeps one level and slew within 49.8 ps. Its two
earliest registers (lane 1's ``g_copy[0].value[0]`` and ``g_copy[1].value[0]``, 388 ps) were
each alone on an outlier leaf, which trial E delays with BUFx2s.

Trial E, from ``build/cts/cts.rpt``:

.. code-block:: text

   small gated groups on one level: 23 on one buffer, 360 on two, 1160 leaf buffers removed
   round 7, 0 heads up a buffer, 0 to a nearby net, 0 delay buffers: registers 20370 from 387.8 to 496.7 ps (spread 108.9, mean 457.7), 449 groups with means from 434.0 to 492.8 (58.8)
   delay buffers in front of outlier leaves: 5
   registers 20370 from 423.1 to 496.7 ps (spread 73.6, mean 457.0), 449 groups with means from 434.1 to 492.8 (58.7)
   port registers: 1026, mean latency of clk registers 427.7 ps, worst port register -21.4 ps at u_plane_store.tag_count[15][5]_reg
   before repair, slow: setup -55.3 ps (total -5269.0 ps), hold -58.2 ps (total -4464.5 ps)
   before repair, fast: setup 288.1 ps (total 0.0 ps), hold -34.9 ps (total -6213.2 ps)
   HB cells: 0 before the hold repair, 458 after it
   clock slew at registers: worst 49.8 ps at gen_lane[0].u_setup_lane.u_fma.stage4_inf_sign_reg/CLK, 0 pins over 50 ps
   clock buffers: 1632

Against run 10's tree stage (setup -110.4 ps and hold -97.0 ps at SS before repair, 2,748
clock buffers, 1,414 HB cells after the hold repair at 6 ps of margin), trial E starts repair
55 ps closer on setup and 39 ps closer on hold, with 1,116 fewer clock buffers. Trial D, the
same tree with the hold repair at 6 ps of margin, took 1,015 HB cells.

``make clock-report``'s own estimate differs. It reads the platform's clock wire values rather
than M5's, and on trial D's tree database it gave registers from 421.3 to 514.8 ps (93.5) and
group means from 440.1 to 511.5 ps (71.4), with lane 1's words late and lane 2's early. Trial
B gave 91.9 and 76.1 ps there, and trial E, on its database after the repairs, registers from
431.9 to 512.1 ps (80.2) and group means from 437.4 to 507.8 ps (70.4). On run 10 the three
measures agreed: 127.5 ps of group means by ``make clock-report`` at the tree stage, 128.8 by
the flow's estimate and 127 ps on the final extraction. Which one the extraction after routing
follows for trial E's tree is read in run 12.

Not done here: none of these trees was routed, and no trial ran ``signoff``.
