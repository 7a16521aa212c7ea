Runs
====

One row per run of the flow that decided something. Timing is at the slow
corner (SS) with the grade derates and 35 ps of setup uncertainty; hold is at
the fast corner (FF). Up to P5 the clocks are ideal and the parasitics are
estimated from placement, so overflow and DRC counts do not apply. From R1 on
the clocks are propagated, and the stage named gives the parasitics.
Utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Synthesized cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - P1
     - 3e61952
     - detailed placement
     - 93,383
     - -78.6
     - -11.98
     - -18.3
     - n/a
     - n/a
     - 53.0% of 45,344 um2
     - :doc:`p1_p2_first_placement`
   * - P2
     - c522409
     - detailed placement
     - 89,742
     - -88.2
     - -10.99
     - -18.9
     - n/a
     - n/a
     - 52.9% of 45,344 um2
     - :doc:`p1_p2_first_placement`
   * - P3
     - 9474be3
     - detailed placement with setup repair
     - 89,742
     - -7.3
     - -0.0083
     - -18.9
     - n/a
     - n/a
     - 52.9% of 45,344 um2
     - :doc:`p3_setup_repair`
   * - P4
     - 53b0659
     - detailed placement with setup repair
     - 88,165
     - +73.1
     - 0
     - -18.6
     - n/a
     - n/a
     - 52.9% of 45,344 um2
     - :doc:`p4_rtl_long_paths`
   * - P5
     - e6a7a21
     - detailed placement on the fixed outline
     - 87,849
     - -3.1
     - -0.0047
     - -18.3
     - n/a
     - n/a
     - 51.9% of 46,221 um2
     - :doc:`c1_clock_tree`
   * - R1
     - e6a7a21
     - global routing after repair (detailed routing not reached)
     - 87,849
     - -8.0
     - -0.0162
     - -2.5
     - 0 (17.9% of resources)
     - n/a
     - 57.2% of 46,221 um2
     - :doc:`r1_first_route`
   * - R2
     - e6a7a21
     - routed, ECO, GDS and the whole sign-off run (flow at 080ac4b)
     - 87,836
     - +5.6
     - 0
     - -3.0
     - 0 (19.0% of resources)
     - 4 in detailed routing; 525 DRC markers beyond a stock block's (33,850 before the two-session ECO)
     - 56.3% of 46,221 um2
     - :doc:`r2_routed`
   * - R3
     - e6a7a21
     - new clock tree, routed, ECO with a full reroute, GDS, views and ``make signoff`` (flow at 0d470d7)
     - 87,836
     - +1.9
     - 0
     - +3.4
     - 0 (18.4% of resources)
     - 0 in detailed routing and after the ECO; 2 DRC markers beyond a stock block's (V1.S.2)
     - 56.9% of 46,221 um2
     - :doc:`r3_closure`
   * - R4
     - e6a7a21
     - six-level clock tree, slew ECO, GDS, views and ``make signoff`` from an empty build folder (flow at 18960b9)
     - 87,836
     - +1.0
     - 0
     - +5.0
     - 0 (18.5% of resources)
     - 0 in detailed routing and after the ECO; none beyond a stock block's on the windows run
     - 57.0% of 46,221 um2
     - :doc:`r4_clock_slew`
   * - R5
     - e6a7a21
     - two-pass slew ECO, GDS, views and ``make signoff`` from an empty build folder (flow at 186526b)
     - 87,836
     - +3.9
     - 0
     - +5.9
     - 0 (18.5% of resources)
     - 0 in detailed routing and after each ECO pass; none beyond a stock block's on the windows run
     - 57.0% of 46,221 um2
     - :doc:`r5_eco_slew`
   * - R6
     - e6a7a21
     - clock nets routed first, ECO with room search and Vt trade, GDS, views and ``make signoff`` from an empty build folder (flow at 4b80eb1)
     - 87,836
     - +3.9
     - 0
     - +5.3
     - 0 (18.5% of resources)
     - 0 in detailed routing and after each ECO pass; none beyond a stock block's on the windows run
     - 57.0% of 46,221 um2
     - :doc:`r6_clock_first`
   * - R7
     - e6a7a21
     - R6 through detailed routing, then the ECO with in-between buffer sizes, GDS, views and ``make signoff`` (ECO at 24b15f5, withdrawn)
     - 87,836
     - +10.1
     - 0
     - +6.7
     - 0 (18.5% of resources)
     - 0 after each ECO pass; none beyond a stock block's on the windows run
     - 57.0% of 46,221 um2
     - :doc:`r7_eco_sizes`
   * - R8
     - e6a7a21
     - R6's database through a third ECO pass that reroutes only the resized nets, and the sign-off run (withdrawn)
     - 87,836
     - +3.9
     - 0
     - +4.4
     - 0 (R6's)
     - 0 in detailed routing; 2 clock nets open at sign-off
     - 57.0% of 46,221 um2
     - :doc:`r8_eco_trim`
   * - R9
     - e6a7a21
     - Release 1.0 (cb920a7) rebuilt from an empty build folder on a new machine, through ``make signoff``
     - 87,836
     - +3.9
     - 0
     - +5.3
     - 0 (18.5% of resources)
     - 0 in detailed routing and after each ECO pass; none beyond a stock block's on the windows run
     - 57.0% of 46,221 um2
     - :doc:`r9_rebuild`
   * - R11
     - e6a7a21
     - Third ECO pass (flow fa26472) on R10's ``5_4_eco``, final stage and GDS; ``signoff run --only electrical,slack``
     - 87,836
     - +3.9
     - 0
     - +5.3
     - n/a (ECO only)
     - 0 after the pass's reroute of two nets; DRC not run
     - not measured
     - :doc:`r11_trim_final`
   * - R12
     - e6a7a21
     - Closing run (``make signoff`` at a78d305, empty build folder), stopped between stages after the first ECO pass and the second pass's plan; not resumed, since its build folder was lost with the machine and the RTL changed after it
     - 87,836
     - -17.5 at global route (R10's)
     - not read
     - +8.3 at global route (R10's)
     - not read
     - 0 after detailed routing and after the first ECO pass (R10's marker sequences)
     - 57.0% of 46,221 um2 after global route
     - :doc:`r12_closing`
   * - R13
     - 58682d8
     - Layout of the AVS2 RTL (``make`` from an empty build folder at 58682d8, resumed at each added stage; flow 78a4acc) to GDS and views; ``make signoff``: SIGNOFF FAIL, 27 passed, rtl failed (DR47)
     - 91,203
     - +4.0 (sign-off)
     - 0.0
     - +5.4 (sign-off)
     - 0
     - none beyond a stock block's (101 of 504 windows); LVS passes
     - 52.81% placed, 57.88% final, of 46,221 um2
     - :doc:`r13_avs2`
   * - R14
     - 6ec2166
     - Layout for the RTL match (``make signoff`` at b1c28fd, synthesis with ``-nofsm``), resumed twice; both ECO passes and the clock arm stage done, the third pass's apply stopped in detailed routing on DRT-1231 (rerun with the pin's net in 7b5d626, not yet run); rtl and equiv pass on its routed netlist before the third pass
     - 92,010
     - +12.7 before the third pass (extracted)
     - 0.0
     - +3.2 before the third pass (extracted)
     - 0
     - 0 router markers after detailed routing and after each ECO apply
     - 53.03% placed, of 46,221 um2
     - :doc:`r14_rtl_match`
   * - R15
     - 6ec2166
     - Layout of the repaired RTL (``make signoff`` at a8f1cbb from an empty build folder), R14's figures at every stage up to the third pass's plan; third pass routed on its second attempt (DRT-1231); ``make signoff``: SIGNOFF FAIL, 24 passed, rtl and structure failed on the configuration (mended in bc170b0, then both pass), routing failed on six M6 spacing violations of the third pass's nets, drc on one V1.S.2 marker
     - 91,997
     - +12.7 (sign-off)
     - 0.0
     - +4.6 (sign-off)
     - 0
     - one V1.S.2 marker beyond a stock block's (101 of 504 windows); six M6 spacing violations in the routing check, none from the router; LVS passes
     - 53.03% placed, 58.07% final, of 46,221 um2
     - :doc:`r15_repaired_rtl`
   * - R16
     - 6ec2166
     - Layout of the repaired RTL with the third pass's wide-wire keep-outs and V1 corner repair, and a fourth pass (one build folder from empty, resumed twice, flow bf8a743 to 0a83b30); R15's figures through the third pass's plan; first ``make signoff`` after the third pass: SIGNOFF FAIL on electrical only (one pin at 81.6 ps, coupled to a rerouted net), routing and drc pass; the fourth pass resized that pad; second ``make signoff``: SIGNOFF PASS, 28 passed, own checks pass except trunk-layers
     - 91,997
     - +12.7 (sign-off)
     - 0.0
     - +4.6 (sign-off)
     - 0
     - no marker beyond a stock block's (101 of 504 windows); no violation in the routing check; LVS passes
     - 53.03% placed, 58.07% final, of 46,221 um2
     - :doc:`r16_route_checks`

Probes
------

Probes route part of a database to judge one idea before a full run; they
change no flow stage and get no row above. :doc:`t1_trunk_probe` routes
only the clock trunk nets on the global route of R6 (rebuilt in R10): with
the routing range held to M6 and M7 the router stops on 322 failed paths,
and with M2 to M5 closed outside a window round each trunk pin it leaves
33.0 um off M6 and M7 on 30 nets, against 820.3 um on 351 in R6. Routing
those 30 again on windows round their own pins brings the check to 0.00 um
(PASS on the probe's database), with one clock-to-clock short on M6 and
wires against 9 obstruction edges left to mend.

Run R10 (:doc:`r10_rebuild_trim`) rebuilds release 1.0 from an empty build
folder to give the third ECO pass R6's final database, and tries that pass's
scripts on its ``5_2_route``. Its first ECO pass was killed for want of
memory while the trial and a probe ran beside it, and it was resumed later
to ``5_4_eco`` with ``make eco``. It gave R6's database again for run R11
and decided nothing itself, so it has no row. Probe F1 ran the flow's
windows clock pass with cuts between every close pair of trunk pins; its
markers stopped falling at about 400 and it was stopped.
