Run R11: the third ECO pass on a final database
===============================================

R11 is an ECO-only run. It takes run R10's ``5_4_eco``, which R10 built at
release 1.0 (commit cb920a7) from an empty build folder, and runs the third
ECO pass (stage ``5_5_trim``), the final stage with ``FINAL_FROM=5_5_trim``
and the GDS on it, with the stage scripts of commit fa26472 (the pass's
wire comparison and the ECO procedures folded into ``flow/eco_common.tcl``).
The stages were started by hand from a copy of R10's build folder, since the
content stamps of commit fa26472 differ from the release's and ``make``
would have rebuilt every stage. Thread counts are the flow's, 8 and 12 for
routing, and nothing else ran on the machine during the pass's apply.

The edit
--------

The plan loaded SS, TT and FF, extracted ``5_4_eco`` and found the two pins
over 78 ps, both on R6's net, and resized its driver in place::

    trim: worst setup at SS 3.9 ps, worst hold at FF 2.4 ps before
    trim: 2 pins over 78.0 ps at SS, TT or FF
    trim: net net60070, driver wire60086 (BUFx2_ASAP7_75t_SL), worst slew at SS/TT/FF 82.1/58.8/46.6 ps
    trim:   BUFx3_ASAP7_75t_SL at 78.948 29.970 um (moved 0.054 um): slew 59.9/44.7/36.8 ps, setup 3.9 ps, hold 2.4 ps
    trim: 1 edits written to build/flow/results/asap7/inter/base/5_5_trim_edits.tcl, 0 nets left:

The BUFx3 is one site wider, so it covers its own footprint shifted left by
that site (0.054 um). The apply placed it there with every other cell
locked, recorded and fixed every other wire, and routed the two nets of the
cell again::

    trim: wire60086 (BUFx3_ASAP7_75t_SL) at 78.948 29.970 um, moved 0.054 um from its place
    trim: 112255 other cells kept in place
    trim: 2 nets to route: net60071 net60070; 113255 other wires recorded and fixed in 107 s
    trim: detailed routing took 2434 s at 12 threads
    trim: 113255 wires of untouched nets compared shape by shape, none changed, in 53 s
    trim: worst setup at SS 3.9 ps, worst hold at FF 2.4 ps after
    trim: 0 pins over 80 ps at SS, TT or FF after:

The router found 1 marker after its 0th iteration and none after its 1st,
and its report is empty.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst slew SS/TT/FF before (ps)
     - After, on the new wires (ps)
   * - ``net60070`` (``wire60086`` to ``wire60083/A``)
     - 82.1 / 58.8 / 46.6
     - 59.9 / 44.7 / 36.8
   * - ``net60071`` (input of ``wire60086``)
     - 19.4 / 13.6 / 10.6 with the BUFx3 on the old wires (the plan prints
       no figure before the swap)
     - 18.9 / 13.1 / 10.2

Setup at SS and hold at FF in the flow's view (extracted wires, all three
corners loaded) were +3.9 and +2.4 ps before and after. The sign-off run's
figures are below.

Stage time
----------

The apply took 2,951 s alone at 12 threads, at a peak of 24.0 GB. The plan
took 264 s (3.3 GB). Of the router's 2,434 s, pin access over the whole die
took 854 s, the 0th iteration 727 s and the 1st 794 s, although only two
nets were routed, because the router sets up every worker of the die in
each iteration. Recording and fixing the other wires took 107 s, the
comparison 53 s. The trial on R10's ``5_2_route`` took 8,873 s at 3 threads
beside other runs. Not done yet: reusing the pin access of unchanged cells,
which would save most of the 854 s.

The final stage took 207 s and the GDS 23 s.

Sign-off
--------

``signoff run signoff/inter.toml --only electrical,slack -j 4`` on R11's
final database and GDS (509 s) printed::

    FAIL  electrical   13 of 14 items passed, 508 s
            fail pending/*: nothing fails under the pending row inter:electrical: remove the row
    PASS  slack        42 of 42 items passed, 511 s
    figures: period_ns=1.176 setup_slack_ns=0.003886 hold_slack_ns=0.005279

Every slew and capacitance item passes in both modes at SS, TT and FF, so
the only failing item is the pending row that no longer has a miss under
it, and the row was removed from ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - R6 (``5_4_eco``)
     - R11 (``5_5_trim``)
   * - Slew at SS, worst pin
     - 1 pin over, ``wire60083/A`` 82.1 ps
     - 0 pins over, ``place46111/A`` 72.9 ps
   * - Slew at TT and FF, worst pin
     - 0 pins over
     - 0 pins over, ``_149540__copy11/SE`` 66.2 and 67.1 ps
   * - Setup, func, SS / TT / FF
     - +3.9 / +219.3 / +307.8 ps
     - +3.9 / +219.3 / +307.8 ps
   * - Hold, func, FF / TT / SS
     - +5.3 / +14.4 / +27.3 ps
     - +5.3 / +14.4 / +27.3 ps
   * - Setup, shift, SS
     - +4387.2 ps
     - +4387.2 ps

So the third pass clears R6's pin with no new miss in these two checks,
and it is now the default input of the final stage (``FINAL_FROM`` is
``5_5_trim``).

A whole ``signoff run signoff/inter.toml -j 6`` on the same database was
then started, with the pending row removed. When this record was written,
52 minutes in, these checks had ended, every one passing: lock, design,
bench, size, coverage, structure, placement, crossings, equiv, grid, lvs,
parasitics, electrical (13 of 13), slack, corners, power, macros,
exceptions, constrained, clocks, sdc, ir, routing, gatesim (24 of 24) and
rtl (rebuilt, frozen and antenna not applicable). DRC, mutants, goals and
the record were still running, so the run has no verdict here, and the
record item must stay open in any case, since ``runs/signoff.csv`` is
written only by the closing run. The views and the project's own checks
were not run on R11's database.

The run, started at 08:40 UTC, was ended by the session's stop about 53 minutes in (its DRC folder was last written at 09:32). Its last
output lines are gatesim (24 of 24, 2,828 s) and rtl (6 of 6, 3,045 s);
DRC, mutants, goals and the record never printed a result, so they have
no verdict on R11's database, and the run has none.

Comparison shown failing
------------------------

``make wire-compare-check`` on the trial's database (``t_trim.odb`` of
R10's trial, 113,172 wires) first fixes and frees every wire, which left
every shape as it was, then moves the wire of ``_060663_`` by 36 nm and
compares::

    wire_compare_check: every wire fixed and freed again, none changed
    wire_compare_check: wire of _060663_ moved by 36 nm in x
    wire_compare_check: changed wire _060663_: 11 shapes before, 11 after, first lost {M2 111384 84042 111474 84060}, first new {M2 111420 84042 111510 84060}
    wire_compare_check: the comparison fails on the moved wire, as it must

It took 351 s at one thread.
