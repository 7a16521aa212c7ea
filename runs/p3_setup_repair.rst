Setup repair at placement
=========================

P3 is P2's RTL with one change to the flow: ``flow/detail_place.tcl`` now
runs ``repair_timing -setup`` on the placed netlist, with parasitics
estimated from placement, and legalizes again. It ran in a clean clone
through ``.ci/run``, with 8 threads.

A trial on P2's database first showed what the repair could do::

    worst slack max -85.8
    [INFO RSZ-0094] Found 26 endpoints with setup violations.
    [INFO RSZ-0051] Resized 9 instances: 3 up, 0 up match, 0 down, 6 VT
    repair took 16 s
    worst slack max -1.7

In P3 itself, from a fresh synthesis and placement::

    [INFO RSZ-0094] Found 349 endpoints with setup violations.
    worst slack max -7.3
    tns max -8.3
    worst slack min -18.9

The worst path left runs from the stage register ``u_mv_derive.d3_q`` into
the first partial product of scaling lane 0
(``u_mv_derive.g_lane[0].u_scale.partial_low_q[24]``): a select in front of
the multiplier that synthesis fused into the partial-product logic. The
number of violating endpoints differs from the trial (349 against 26)
because global placement does not repeat exactly between runs.

.. list-table::
   :header-rows: 1

   * - 
     - P2
     - P3
   * - WNS at SS (ps)
     - -88.2
     - -7.3
   * - TNS at SS (ps)
     - -10,987
     - -8.3
   * - Hold WNS at FF (ps)
     - -18.9
     - -18.9
   * - Utilization
     - 52.9%
     - 52.9%
   * - SLVT share
     - 5%
     - 4.8%
   * - Detailed placement stage time
     - 94 s
     - 132 s

Not checked here: hold is not repaired before the clock tree, and slew of up
to 141 ps (limit 80 ps) remains on the write-data registers of the two
above-row SRAMs, in the channel between them.
