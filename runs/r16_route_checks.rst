Run R16: wide-wire spacing and V1 corners in the last ECO passes
================================================================

R16 lays out the RTL of commit 6ec2166 again, to take R15's two layout
failures away (:doc:`r15_repaired_rtl`): six M6 spacing violations between
nets that the third ECO pass routed and fixed clock_trunk wires, and one
V1.S.2 marker. The flow changes are in the third pass
(``flow/route_checks.tcl``, ``LAST_PASS=1`` for ``5_5_trim``; commits
f2bcded, b39d884, 2f254a9 and cd67c6c, described in ``doc/physical.rst``,
"ECO passes"), and a fourth pass that repeats it on its own output (commit
0a83b30, after the first sign-off below):

* The detailed router reads an existing wire at its layer's default width:
  it does not read the non-default rule of the wire's paths (in OpenROAD's
  ``io::Parser``, a path's rule opcode is skipped and the segment takes the
  layer's width). A fixed 0.16 um clock_trunk wire is therefore a 0.032 um
  wire to the router, which explains R15's six violations with no router
  marker. The pass now covers every fixed wire of a rule net on M6 and M7
  with an obstruction grown by 0.048 um (the rule's 0.08 um less the
  layer's 0.032 um) while it routes, and measures the routed nets against
  the drawn wires afterwards.
* The kit's flip-flops, latches and clock gates carry V1 cuts inside (in
  their layout, and as pin and obstruction shapes in their LEF), and the
  router keeps the LEF's 0.018 um from them, while the deck's V1.S.2 wants
  0.023 um corner to corner. The pass now searches every V1 cut of the
  layout, the cells' own cuts included, routes the signal net of each pair
  under 0.023 um again with a V1 obstruction round the other cut, and
  searches again after routing.

R16 ran in a clean clone of main with an empty build folder (a link to a
folder under ``/var/cache``) on a new machine, as ``make
build/flow/results/asap7/inter/base/5_3_eco.odb`` from 22:30 UTC at commit
bf8a743 and then ``make signoff SIGNOFF_JOBS=10`` from 01:56 UTC at commit
b39d884. The clone was pulled forward to 2f254a9 and cd67c6c while the
second pass ran; those commits change only ``flow/route_checks.tcl``, the
probe and documents, and only ``5_5_trim`` reads
``flow/route_checks.tcl``. The run was stopped in the third pass and
resumed the next day from the same build folder (below), which also ran
the fourth pass that its first sign-off called for. The thread counts are pinned as before (8 for synthesis, placement and the tree, 12 for
routing). A CI run, a KLayout run of the kit's V1 rules and trial T3 below
ran beside it at times, so the times are not comparable with R15's.

Stages
------

Every stage up to the third pass's plan gave R15's figures: synthesis 21,745 um2,
global route setup -0.5 ps (estimate) and 58.0%, the same detailed route
markers (1,057, 193, 86, 0 on the clock nets above the leaves, 32,846,
2,884, 1,638, 64, 20, 3, 0 on the signal nets), the first pass's markers
(1,057, 193, 86, 0 and 33,065, 3,171, 1,940, 62, 7, 7, 0), the clock arm stage's
buffer (``5_3_arm_arm_0``, BUFx12f SLVT, at (65.556, 88.020) um, 25.8 and
40.6 ps after it), the second pass's markers (1,049, 196, 86, 0 and
33,125, 2,964, 1,722, 70, 8, 6, 0), and the third pass's plan (12 edits,
setup +12.7 ps at SS and hold +3.2 ps at FF on the extracted wires).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - R15 (s)
   * - Synthesis
     - 296
     - 243
   * - Floorplan, grid, scan flops, taps
     - 23 + 19 + 22 + 18
     - 17 + 17 + 16 + 14
   * - Global and detailed placement
     - 519 + 86
     - 430 + 65
   * - Clock tree and its repair
     - 115 + 323
     - 96 + 281
   * - Global route and its repair
     - 3,031
     - 2,218
   * - Detailed route
     - 3,720
     - 2,577
   * - First ECO pass, plan and apply
     - 184 + 4,030
     - 109 + 2,672
   * - Clock arm stage, plan and apply
     - 188 + 1,825
     - 136 + 1,170
   * - Second ECO pass, plan and apply
     - 143 + 3,955
     - 100 + 2,553
   * - Third pass, plan and apply
     - 197 + 3,312
     - 120 + 2,022
   * - Final stage
     - 194
     - 124
   * - Fourth pass, plan and apply
     - 200 + 2,114
     - none

The third pass
--------------

The third pass's apply (commit cd67c6c) first started at 03:43 UTC on the
second pass's database and was stopped in its detailed routing at 04:19
UTC. ``make signoff SIGNOFF_JOBS=10`` in a new clone of commit a258a78
(documents only since cd67c6c) on the same build folder resumed at this
stage at 04:53 UTC, every earlier stage's stamp unchanged. Its first
attempt ended on a pin without an access point, as in R15, and the second
routed that pin's net with the others::

    flow: 5_5_trim: u_out_packer.u_hold_fifo.store\[10\]\[32\]_reg/SE has no access point, attempt 2 routes its net again
    trim: 1 V1 corner pairs under 0.023 um in 5_4_eco, searched in 123 s
    route checks: V1 cuts of clk_branch_288_out and cell _157893__copy26 0.0184 um apart corner to corner at 196.344 81.720 um, clk_branch_288_out routed again
    trim: 26 nets to route: net66713 5_4_eco_hold_15_0_out ... net58814 clk_branch_288_out; 117531 other wires recorded and fixed in 88 s
    trim: 213 fixed nets on a non-default rule covered by 4682 obstructions
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    trim: detailed routing took 1443 s at 12 threads
    trim: no routed wire within a non-default rule's spacing of 213 fixed nets
    trim: no V1 corner pair under 0.023 um after routing
    trim: 117531 wires of untouched nets compared shape by shape, none changed, in 29 s
    trim: worst setup at SS 12.7 ps, worst hold at FF 3.2 ps after
    trim: 1 pins over 80 ps at SS, TT or FF after: 5_4_eco_hold_40_0/Y
    flow: 5_5_trim took 3312 s

The 26 nets include the outputs of ``5_4_eco_hold_24_0``, ``_34_0``,
``_48_0`` and ``_51_0``, whose wires made R15's six M6 violations.

First sign-off
--------------

The final stage (194 s) and the GDS followed, and the sign-off run, the
views and the own checks ran on them. The sign-off printed::

    PASS  routing      6 of 6 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1686 s
    FAIL  electrical   11 of 13 items passed, 564 s
            fail slew/func/SS: 1 pins over; worst eco_5_4_eco_hold_40_0/Y 0.08159 ns (at most 0.08)
            fail slew/shift/SS: 1 pins over; worst eco_5_4_eco_hold_40_0/Y 0.08159 ns (at most 0.08)
    SIGNOFF FAIL inter (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

R15's two layout failures were gone: no M6 spacing violation in the
routing check, and no V1.S.2 marker in the deck's 101 windows (the
windows of R15's marker among them). The new failure was made by the
third pass itself. The hold pad ``5_4_eco_hold_40_0`` (BUFx2, driving
``wd_in[61]`` of an above-row SRAM) was not edited and its nets were not
routed again, but the rerouted output of ``5_4_eco_hold_34_0`` now runs
beside its output wire. In the sign-off's SS extraction that net has
4.99 fF against 3.29 fF in the third pass's extraction of ``5_4_eco``,
and its coupling to ``5_4_eco_hold_34_0_out`` is 2.44 fF against 0.07 fF.
The third pass's own check after routing had listed the pin. rtl, equiv
and structure passed, and every other check gave R15's figures.

The fourth pass
---------------

Commit 0a83b30 runs the third pass's plan and apply once more, on its own
output (stage ``5_6_trim``, ``LAST_PASS=1``), and the final stage takes
that database. ``make signoff SIGNOFF_JOBS=10`` on the same build folder
resumed at the new stage at 06:36 UTC::

    trim: 1 pins over 78.0 ps at SS, TT or FF
    trim: net 5_4_eco_hold_40_0_out, driver 5_4_eco_hold_40_0 (BUFx2_ASAP7_75t_R), worst slew at SS/TT/FF 81.6/51.4/35.6 ps
    trim: 5_4_eco_hold_40_0 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, slew at SS/TT/FF 81.6/51.4/35.6 ps before, 57.3/36.5/25.7 ps estimated
    flow: 5_6_trim_edits took 200 s
    trim: 0 V1 corner pairs under 0.023 um in 5_5_trim, searched in 122 s
    trim: 2 nets to route: net66429 5_4_eco_hold_40_0_out; 117555 other wires recorded and fixed in 101 s
    trim: 213 fixed nets on a non-default rule covered by 4682 obstructions
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    trim: detailed routing took 1437 s at 12 threads
    trim: no routed wire within a non-default rule's spacing of 213 fixed nets
    trim: no V1 corner pair under 0.023 um after routing
    trim: 117555 wires of untouched nets compared shape by shape, none changed, in 26 s
    trim: net 5_4_eco_hold_40_0_out, worst slew at SS/TT/FF 50.9/32.5/22.8 ps after
    trim: worst setup at SS 12.7 ps, worst hold at FF 3.2 ps after
    trim: 0 pins over 80 ps at SS, TT or FF after:
    flow: 5_6_trim took 2114 s

The pass's plan read exactly the sign-off's 81.6 ps on that pin, and it
resized the pad in place.

Second sign-off
---------------

The final stage, the GDS, the views, the own checks and the sign-off run
followed on the fourth pass's database. The sign-off printed::

    PASS  electrical   13 of 13 items passed, 358 s
    PASS  slack        42 of 42 items passed, 369 s
    PASS  rtl          6 of 6 items passed, 1408 s
    PASS  routing      6 of 6 items passed, 1605 s
    PASS  drc          3 of 3 items passed, 1627 s
    SIGNOFF PASS inter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with ``make signoff: failed: trunk-layers``
(761.90 um on 310 nets, as in R15). Every other own check passed:
clock-tree, vt-share (10.0%), utilization on the final database (58.07%),
scan-flush (16 of 16 chains), four-state, model-check and check-floorplan.
The worst data slew is now 77.3 ps at SS (``eco_5_4_eco_hold_37_0/Y``).
``runs/signoff.csv``, which the run rewrote, has R15's figures to the digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16, first sign-off (third pass)
     - R16, second sign-off (fourth pass)
   * - M6 spacing violations (routing)
     - 6
     - 0
     - 0
   * - V1.S.2 markers beyond a stock block's (drc, 101 of 504 windows)
     - 1
     - 0
     - 0
   * - V1 corner pairs under 23 nm, whole layout (the pass's own search)
     - not searched
     - 0 after the third pass
     - 0 before and after the fourth pass
   * - Data pins over 80 ps at SS
     - 0
     - 1 (81.6 ps)
     - 0 (worst 77.3 ps)
   * - Setup at SS / hold at FF (ps)
     - +12.7 / +4.6
     - +12.7 / +4.6
     - +12.7 / +4.6
   * - Sign-off verdict
     - FAIL: rtl, structure (configuration), routing, drc
     - FAIL: electrical
     - PASS, 28 checks

What was not checked: the deck ran on 101 of the die's 504 windows, as
in every sign-off run, so the other windows rest on the pass's own search
for V1 pairs, which covers the whole layout but skips pairs of two supply
or cell cuts and the wires' patch rectangles. The pass measures only the
nets that it routes against the wide wires; the sign-off's routing check
read every net.

The V1 corner pair
------------------

The search ran on R16's detailed route and first ECO pass (a session on
each database, outside the flow). On ``5_2_route`` it found no pair among
the 3,853,651 V1 cuts of the wires; a KLayout run of the deck's V1 rules
(V1.W.1 to V1.S.4) on the same wires streamed without the cells found
none either. With the cells' own cuts (4,141,797 cuts in all), it found
one pair on ``5_3_eco``::

    pair clk_branch_288_out {V1 196344 81720 196362 81738} {cell _157893__copy26} {V1 196322 81684 196340 81702} 0.018439088914585774

a cut of the clock net ``clk_branch_288_out`` and a cut inside the flip-flop
``_157893__copy26``, 4 nm apart in x and 18 nm in y, where R15's sign-off
reported its one V1.S.2 marker ((196.34, 81.71) um).

Trial T3
--------

T3 ran the new third pass (commit 2f254a9) on a copy of ``5_3_eco`` taken
as its input, with no edits, at 3 threads, outside the build folder, so
that the V1 repair and the obstructions were tried on the design before
the run's own third pass::

    trim: 1 V1 corner pairs under 0.023 um in 5_4_eco, searched in 112 s
    route checks: V1 cuts of clk_branch_288_out and cell _157893__copy26 0.0184 um apart corner to corner at 196.344 81.720 um, clk_branch_288_out routed again
    trim: 1 nets to route: clk_branch_288_out; 117477 other wires recorded and fixed in 113 s
    trim: 212 fixed nets on a non-default rule covered by 4692 obstructions

The router's one pass over the net left no marker::

    [INFO DRT-0199]   Number of violations = 0.
    trim: detailed routing took 3286 s at 3 threads
    trim: no routed wire within a non-default rule's spacing of 212 fixed nets
    trim: no V1 corner pair under 0.023 um after routing
    trim: 117477 wires of untouched nets compared shape by shape, none changed, in 28 s
    trim: net clk_branch_288_out, worst slew at SS/TT/FF 24.6/19.8/15.1 ps after
    trim: worst setup at SS 12.1 ps, worst hold at FF 1.4 ps after

The 4,692 obstructions over the fixed wide wires gave no router marker
against those wires, and the repair moved the clock net's cut away from
the flip-flop's. T3's input had no edits, so it routed no hold-pad net
beside a wide wire, and no sign-off run read its result. The slacks are those of the first pass's database (11
pins over 80 ps, which the second pass mends), not of a final layout.
Commit cd67c6c, after T3, reads the wires through ``wire_shapes`` and
gives the same cuts, pair and boxes on ``5_3_eco``.
