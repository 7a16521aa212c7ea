Run R5: data slew in a two-pass ECO
===================================

R5 takes the frozen RTL (e6a7a21) from an empty build folder through the
whole flow and ``make signoff`` again. It answers the class that R4 left
open, slew over 80 ps on 40 pins at SS, and looks into the clock wire that
the trunk-layer check still finds off M6 and M7.

The build folder was empty at the start (commit e225aeb). Synthesis,
placement, the clock tree and global routing rebuilt R4's figures exactly
(103,210 placed cells, 51.9%; the same tree log; 57.0% and the same slacks
after global routing), and so did detailed routing (setup +1.6 ps and hold
-1.2 ps on the extracted wires before the ECO, as in R4). Only the ECO
scripts differ from R4's. They changed twice before the run reached them,
and the run was stopped once at the start of the ECO to take the second
change (commit 65a4cdf).

Cause
-----

R4's ECO made two kinds of new slew misses. It upsized drivers whose slew
was lost on the wire, where a larger cell does little, and the placer had
to move some of the larger cells to find room: the BUFx24 that drove the
worst ``scan_en`` net went 10 um away from its loads (29.16, 51.03 to
28.73, 61.02 um)::

    net59052   wire59068 BUFx24, 27 clock-gate SE pins, box 4.8 x 36.2 um
    wire59068/Y        slew 22.9 ps
    _149559__copy8/SE  slew 105.5 ps

Its full reroute then moved other nets, and pins that passed at 80 ps
before it came back up to 25 ps over.

Fix
---

The ECO now runs twice, on ``5_2_route`` and on the first pass's result,
and judges slew against 70 ps. A net whose driver has under 35 ps at its
own output gets a BUFx6f repeater halfway between the driver and the
centroid of its farther half of loads, where those loads have over 40 ps
of setup slack. A driver is upsized only where the larger cell fits
between its row neighbours.

A first version gave a buffer with no room a copy of itself beside its far
loads, fed from its own input net. On R4's routed database it left 47 pins
over 80 ps, the worst 184.2 ps at the copy's input behind a register's
output, and setup at -24.5 ps on 33 endpoints, because the long wire moved
onto the net in front. It was dropped for the repeater.

Trunk layers
------------

No fix was tried in this run. The global route gives 495 of the 502 branch
nets guides on M6 and M7 (R4's ``5_1_grt``). On R4's routed database before
the ECO, 350 of the 749 trunk nets still have 832 um off M6 and M7 beyond
the 1 um allowance, and 106 branch nets have no M6 or M7 wire at all. The
nets with the ``clock_trunk`` rule fare like those without it (about 1.2 um
a net). Of that wire, 87% lies within 2 um of a pin of its net, where the
detailed router steps aside from busy M2 to M4 tracks on its way up from an
M1 pin. The detailed router does not hold a net to the layers of its guide,
so the next attempt has to make room at the clock cells' pins (placement
padding around the tree's buffers and clock gates), which rebuilds the run
from the clock tree.

Results
-------

Slew is counted as the ECO sees it (both corners of the session) before the
sign-off run, and as the sign-off run reports it at the end (SS, TT and FF
in both modes):

.. list-table::
   :header-rows: 1

   * - Database
     - Edits
     - Pins over 80 ps
     - Pins over 70 ps
     - Setup (ps)
     - Hold at FF (ps)
   * - ``5_2_route`` (as R4)
     - none
     - 151
     - 342
     - +1.6
     - -1.2
   * - ``5_3_eco``, first pass
     - 15 upsized, 11 buffered, 43 repeaters, 24 hold pads
     - 15 (worst 107.1 ps)
     - 93
     - +2.4
     - +2.9
   * - ``5_4_eco``, second pass (final)
     - 7 upsized, 2 buffered, 13 repeaters, 1 hold pad
     - 4 at SS, 1 at TT, 1 at FF (worst 108.5 ps)
     - n/a
     - +3.9
     - +5.9
   * - R4 final, for comparison
     - one pass
     - 40 at SS, 29 at TT, 31 at FF (worst 105.5 ps)
     - n/a
     - +1.0
     - +5.0

The placer moved one upsized cell 13.2 um in the first pass (``place50998``;
why the fit test let it through was not looked into) and none in the
second. The second pass's reroute made no new miss. What is left::

    _081373_/A             108.5 ps  place55675 BUFx10, 3 loads over 63 x 33 um; far loads 24.0 ps of setup slack
    wire60083/A             94.8 ps
    wire60086/Y             90.2 ps  BUFx2, no room for BUFx4f; far load 7.5 ps of setup slack
    eco_5_3_eco_repeat_22/A 83.5 ps  the input of a first-pass repeater

The first and third are nets that the ECO left alone because their far
loads have less than the 40 ps of setup slack that it asks before adding a
repeater. The next step is to time the repeater in place and keep it where
the slack stays positive, since it also takes the slow edge off the load's
input; the BUFx2 needs a place where the larger cell fits. The other two
were not looked into.

The first sign-off run on this database stopped in yosys on the final
netlist: the ECO named its cells after the pass (``5_3_eco_hold_0_0``), and
the Verilog writer left those names unescaped. The final stage now renames
them with a letter first (188 cells and nets), and the whole sign-off run
was made again on the renamed database.

Sign-off
--------

``make signoff`` printed, after the rename::

    SIGNOFF OPEN inter (not signed off): 27 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: failed: trunk-layers

A ``signoff run --release`` on the same database printed::

    SIGNOFF FAIL inter (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other own check passes: four-state, scan flush (16 of 16 chains),
clock tree (``clk`` 263.8 to 305.6 ps at SS and 179.7 to 209.3 ps at FF,
skew 41.8 and 29.6 ps, transition 43.0 and 41.6 ps), SLVT share 8.0%,
utilization 57.0%, the model check and the floorplan check. DRC passes on
the 101 of 504 windows that the deck ran, LVS passes, and IR drop is 1.79%
on VDD and 1.99% on VSS at 81.6 mW (estimates, from typical-only SRAM
Liberty). The trunk-layer check reads 845.2 um on 337 nets (257 branch, 62
tap, 17 arm and one trunk net), against 843.3 um on 348 in R4.

The worst paths of each mode and corner (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +3.9, ``u_mv_derive.update_done_q_reg`` to clock gate ``_149541_``
     - +27.8, ``u_luma_filter.u_out_fifo.count[1]_reg`` to ``window[183]_reg/SI``
   * - func TT
     - +217.4, ``pred_ready`` to clock gate ``_149623__copy7``
     - +14.8, ``u_luma_filter.window[217]_reg`` to ``u_ref_cache.u_luma_xbar.lrow[137]_reg/SI``
   * - func FF
     - +306.2, the same path
     - +5.9, the same path
   * - shift SS, TT, FF
     - +4,385.1, +4,571.4, +4,659.4
     - as in func

Not done in this run: the repeater rule for the two nets above, the
trunk-layer attempt at the clock cells' pins, and ``runs/signoff.csv``,
which needs a passing run.
