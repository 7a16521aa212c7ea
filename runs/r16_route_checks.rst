Run R16: the third pass's wide-wire spacing and V1 corners
=========================================================

R16 lays out the RTL of commit 6ec2166 again, to take R15's two layout
failures away (:doc:`r15_repaired_rtl`): six M6 spacing violations between
nets that the third ECO pass routed and fixed clock_trunk wires, and one
V1.S.2 marker. The flow change is in the third pass alone
(``flow/route_checks.tcl``, ``LAST_PASS=1`` for ``5_5_trim``; commits
f2bcded, b39d884, 2f254a9 and cd67c6c, described in ``doc/physical.rst``,
"ECO passes"):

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
``flow/route_checks.tcl``. The thread counts are pinned as before (8 for synthesis, placement and the tree, 12 for
routing). A CI run, a KLayout run of the kit's V1 rules and trial T3 below
ran beside it at times, so the times are not comparable with R15's.

Stages
------

Every stage that R16 finished gave R15's figures: synthesis 21,745 um2,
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
   * - Third pass, plan
     - 197
     - 120

The third pass
--------------

The third pass's apply (commit cd67c6c) started at 03:43 UTC on the second
pass's database. It found the pair of the first pass again, and routed
the 24 nets of its 12 edits with ``clk_branch_288_out``::

    trim: 1 V1 corner pairs under 0.023 um in 5_4_eco, searched in 112 s
    route checks: V1 cuts of clk_branch_288_out and cell _157893__copy26 0.0184 um apart corner to corner at 196.344 81.720 um, clk_branch_288_out routed again
    trim: 25 nets to route: net66713 5_4_eco_hold_15_0_out ...
    trim: 213 fixed nets on a non-default rule covered by 4682 obstructions

The 25 nets include the outputs of ``5_4_eco_hold_24_0``, ``_34_0``,
``_48_0`` and ``_51_0``, whose wires made R15's six M6 violations. The run
was stopped in this stage's detailed routing, before the stage ended: the
final stage, the GDS, the views, the own checks and the sign-off run did
not run in R16, so neither failure of R15 is shown mended by a sign-off
run. ``make signoff`` in a build folder that holds R16's ``5_4_eco``
resumes at this stage.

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
the flip-flop's. What T3 does not show: its input had no edits, so no
hold-pad net was routed beside a wide wire, and the M6 keep-outs were not
tried on the nets of R15's violations; and no sign-off drc or routing run
read its result. The slacks are those of the first pass's database (11
pins over 80 ps, which the second pass mends), not of a final layout.
Commit cd67c6c, after T3, reads the wires through ``wire_shapes`` and
gives the same cuts, pair and boxes on ``5_3_eco``.
