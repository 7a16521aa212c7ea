Probes T1: the clock trunks routed alone on the global route
===========================================================

The trunk-layer check fails on R6 with 820.3 um of clock wire off M6 and M7
on 351 of the 749 trunk nets. These probes route only the trunk nets, on
the global route of R6 (``5_1_grt``, rebuilt to the same content from an
empty build folder in run R10), and judge each method by the check's figure
and the router's markers before any full run. They are made with
``scripts/trunk_probe.tcl`` (``make trunk-probe``), which sets every other
net's guides aside, routes the trunk nets, writes their wires as ``FIXED``
(``flow/wire_type.tcl``) and gives the other nets their guides back, so that
a signal pass can follow on the same database. ``scripts/trunk_access.tcl``
measures the room for a via stack above each trunk pin.

None of these is a full run: no signal pass, timing or DRC deck was run on
their databases, and the flow is unchanged by them.

Room for a via stack under the M5 straps
----------------------------------------

The power grid has M5 straps 0.12 um wide in pairs, every 5.4 um, with M2
to M5 via stacks under them at every rail. On ``5_1_grt`` the 4,483 trunk
pins on cells (the two clock ports aside) were measured for a column that
keeps 0.08 um from every M5 power shape::

    trunk_access: 4483 trunk pins, 108 with no column clear of the M5 power shapes by 0.08 um

All 108 are input pins of tree buffers (50 BUFx24, 32 BUFx6f, 23 BUFx12f,
3 BUFx16f); no clock-gate pin is among them.

S1: the range held to M6 and M7
-------------------------------

With ``set_routing_layers -signal M6-M7 -clock M6-M7`` for the clock-only
pass (``PROBE_METHOD=stack``, 4 threads, beside run R10's detailed
routing), the router stopped with an error 40 minutes in, most of
them spent in pin access, after 322 failed searches in its first iteration (``DRT-0255``, "Maze Route cannot find path"). 215 of them
have no pin name: they join a worker's boundary points to a net's access
points. The 107 named ones fall on 105 pins: 45 clock-gate ``CLK`` pins, 23
leaf-buffer and 21 branch-buffer inputs, 11 branch-buffer outputs and a few
others. Only 4 of those 105 pins are among the 108 with no clear column
under the M5 straps, and 19 lie partly within the straps' margin, against
1,105 of all 4,483. So the M5 straps are not what stops the router there.
The failures are spread over the whole width of the die. With planar
moves barred below M6, a pin is reached only by a straight stack of vias,
which needs tracks of M2 to M5 that line up above the pin; that is the
likeliest cause, but it was not shown pin by pin. The router ended on the
error, so this method gives no database and no trunk figure.

This repeats, on the same global route, the 303 failed paths that R6 found
with the same setting, and it rules the method out as it stands.

W1: M2 to M5 closed outside a window round each trunk pin
---------------------------------------------------------

``PROBE_METHOD=windows`` with ``PROBE_GAP=0``: a window 0.3 um round each
of the 4,485 trunk pin shapes (the two clock ports included), left whole
where windows of close pins overlap, and M2 to M5 obstructed everywhere
else (31,408 obstructions). The trunk nets keep their global-route guides,
so above the windows they run on M6 and M7. At 5 threads, beside run R10's
detailed routing and ECO, the clock pass took 6,549 s (1,461 markers after
the router's 0th iteration, 356 after the 1st, 190 after the 2nd, 15 after
the 3rd and 3 from the 6th to the last). The 3 left are metal spacing on M4 between a clock wire and an
obstruction edge (``clk_branch_467_out``, ``clk_branch_474_out``,
``clk_branch_422_out``), none between two nets; the obstructions are removed
after the pass, so they are not layout shapes, but the wire stays 0.02 to
0.05 um from where the edge was, and a signal pass would judge it against
its neighbours.

The trunk-layer check on the probe's database printed::

    trunk_layers: 749 routed trunk nets, 11750.7 um on M6/M7, 1351.3 um of pin access, 33.00 um elsewhere
    TRUNK_LAYERS FAIL: 30 trunk nets have 33.00 um outside M6/M7, worst apb_clk_branch_23_out 1.92 um

against 820.3 um on 351 nets in R6, and every trunk net is routed. Each of
the 30 nets has at most 1.92 um outside. By the first such segment that the
report gives for each net, 17 are runs of 1 to 1.8 um on M2 to M5 (6 on
M2, 4 on M3, 5 on M4, 2 on M5) between two pins of the net whose windows
overlap, and 13 are M5 pieces under 0.5 um at the foot of an M6 wire, more
than 1 um from any pin of their own net, so inside another net's window.
The windows are common to all nets, which is what lets both happen.

W2: the 30 nets again, each on windows round its own pins
---------------------------------------------------------

``PROBE_REROUTE`` on W1's database: the 30 nets that W1 left off M6 and M7
lose their wires and are routed again, with windows round their own 159 pin
shapes only, cut at the midline with a 0.04 um gap between close pins (36
cuts, 1,800 obstructions on M2 to M5). The other 719 trunk nets keep W1's
wires, fixed. At 4 threads beside other runs the pass took 9,168 s, most of
it in pin access over the whole die (186 markers after the 0th iteration,
60, 26, 11, then 10 to the 13th and 7 at the end). The trunk-layer check on
the result printed::

    trunk_layers: 749 routed trunk nets, 11809.8 um on M6/M7, 1333.8 um of pin access, 0.00 um elsewhere
    TRUNK_LAYERS PASS

The router left 7 markers. One is a short on M6 between two clock nets,
``clk_h2_44_out`` (routed again) and ``clk_h4_46_out`` (fixed from W1), at
(173.82, 29.25) um, which the router could not mend because one side was
fixed. The other six lie between a rerouted clock wire and an obstruction:
three shorts on M2 and M3, and two metal spacing and one end-of-line
spacing markers on M5 (at (221.1, 50.7) and (79.2, 125.7) um). With W1's 3, the probe's
database thus carries one real short and 9 wires that touch or crowd where
an obstruction stood; none of them moves a wire off M6 and M7 beyond a
pin's allowance.

So the two passes together meet the trunk-layer target on R6's global
route, but not yet cleanly. Still to do before the method goes into
``flow/clock_route.tcl``: reroute the second pass's nets with the first
pass's wires of other nets routed rather than fixed near them, or give the
windows a margin from the obstruction edge, so that no marker is left; then
the signal pass around the fixed trunk wires, with its markers, setup and
hold, and a full run with DRC.

F1: W2's cut windows on every trunk pin from the start
------------------------------------------------------

F1 tries the clock pass as it would go into the flow
(``route_clock_trunks``, ``PROBE_METHOD=flow``): every trunk net routed in
one pass on windows 0.3 um round every trunk pin, cut at the midline with
a 0.04 um gap wherever two pins of any nets lie closer than two margins
(4,485 windows, 3,332 cuts, 8 pairs too close to cut, 45,064 obstructions
on M2 to M5), with a second pass planned for nets still below M6 away from
their pins. It ran at 3 threads beside run R10's two ECO passes (peak
14.3 GB), on R10's ``5_1_grt``.

Pin access took 44 minutes. The router's markers after each iteration
were 2,808, 1,197, 965, 519, 441, 417, 414, 409 and 396, at about 7
minutes an iteration once they were few. The last table lists almost all
of them on the obstructed layers::

    Viol/Layer          M2     M3     M4     M5     M6     M7
    EOL                  0      0      5      4      0      0
    Metal Spacing       25     46     59    182     11      3
    Rect Only            0      0      0      0      4      0
    Short                9      2      7     28      2      0
    eolKeepOut           2      0      4      3      0      0

The markers had stopped falling, so the probe was stopped in its 9th
iteration after 3 h 33 min. The router writes its marker report only at
the end, so which of them lie against an obstruction and which between two
nets was not read, and the trunk-layer check was not run. With the cuts
on every close pair, many windows become slivers a few tens of nm wide
beside the cut, narrower than an M2 to M5 wire with its spacing, and W1,
with whole windows on the same global route, came down to 3 markers. That
is the likeliest cause, not shown marker by marker. The next attempt cuts
only between close pins of one net (the 17 same-net runs of W1), leaves
the windows of different nets whole, and writes the router's report at
every iteration (``-drc_report_iter_step``), so that a pass that stops
falling can be read before it is stopped.

F2: windows cut only between pins of one net
--------------------------------------------

F2 is F1 with the cuts made only between close pins of one net, as
``flow/clock_route.tcl`` now does (commit ad76026): 4,485 windows, 1,270
cuts, 2 pairs too close to cut, 37,936 obstructions, and the router's
report written at every iteration. It ran at 8 threads beside R11's
sign-off run, on R10's ``5_1_grt``. The markers after each iteration were
1,745, 346, 190, 25, 21 and 21. The report after the 7th iteration has 20
markers, every one between a clock wire and an obstruction (15 metal
spacing and 1 short on M5, 4 metal spacing on M4) and none between two
nets. The pass was ended by the session's stop during the 8th iteration
(a stubborn-tiles iteration), at 50% of it with 20 markers, about 65
minutes after the clock pass started (08:26 to 09:31 UTC). The reports of the 6th and 7th iterations are equal
(20 markers, as above). Its log, read to the end, holds no more: the end
of the clock pass, the nets left below M6 for a second pass, the
trunk-layer figure and the signal pass were lost, and F2 has no trunk
figure. W2's 0.00 um, with one short between two clock nets, stays the
best probe figure.
