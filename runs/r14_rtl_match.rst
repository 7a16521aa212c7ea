Run R14: the layout for the RTL match
=====================================

R14 lays out the sources of commit b1c28fd: the RTL of commit 58682d8 with
the reset fix of commit 6ec2166, and the flow of run R13 with synthesis
keeping the RTL's state encoding (``-nofsm``). Both fixes answer the RTL
match that failed in R13's sign-off (design review DR47,
:doc:`r13_avs2`). The flow scripts after synthesis are R13's.

Synthesis and floorplan ran from 16:52 UTC in a working copy whose RTL and
scripts equal commit b1c28fd's, as the stages' content stamps show: the
clone at b1c28fd that continued on the same build folder found both stamps
unchanged. ``make signoff`` in that clone started at 17:01 UTC, with the
thread counts of R13 (8 for placement and the tree, 12 for routing).

Check of the fix before the layout
----------------------------------

The synthesized netlist, renamed as the final stage names it and read from
its floorplan database, was checked by ``signoff run --only rtl,equiv``
(``-D results=`` on a folder with that database as ``6_final.odb`` and the
named netlist):

* ``equiv`` passes (76 s).
* ``rtl`` passes: 6 of 6 items, every next state and output proved
  (362 s). The RTL of commit 58682d8 synthesized with ``-nofsm`` alone had
  left 44 next states and ``axi_arlen[1:0]`` unproved (699 s).

Stages
------

Times in seconds; figures are OpenROAD's estimates at SS (setup) and FF
(hold) before extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 386
     - 92,010 cells, 21,745 um2 (R13: 91,216 and 21,662). The difference
       lies in ABC's mapping (more SLVT XNOR2, AO21 and OA21 cells, fewer
       MAJ and XOR2), not in the few flip-flops of the fix.
   * - Floorplan, grid, scan flops, taps
     - 35 + 31 + 34 + 44
     -
   * - Global and detailed placement
     - 1,057 + 141
     - setup +7.1 ps (R13 +4.8), 15,341 um2 of cells, **53.03%**
       (R13 52.81%): ``scripts/utilization.py`` fails the own band of 52%
       +- 1 point by 0.03 points. CI's floorplan check (at most 60%)
       passes.
   * - Clock tree and its repair
     - 195 + 501
     - setup -112.7 ps, hold +5.0 ps, 57.3% (R13 -0.5 ps, +4.7 ps, 57.1%);
       4,178 slew buffers, 982 hold buffers. The worst path ends at
       ``scan_out[14]``: the last flop of chain 14,
       ``u_col_prefetch.wr_data_q[13]`` at (83.4, 162.0) um, reaches the
       port at (0, 10.8) um through 25 BUFx2 repeaters (R13's chain end,
       ``wr_data_q[40]`` at (76.5, 160.9) um, had 8). The global route
       repair below mended it.
   * - Global route and its repair
     - 3,823
     - no overflow (M2 38.9%, M3 32.0%); setup -117.2 ps before the repair
       and -0.5 ps after it, hold +9.5 ps, 58.0% (R13 -59.4, +0.5, +9.1,
       57.8%)
   * - Detailed route
     - 5,702
     - no marker: clock nets above the leaves first (709 nets, markers
       1,057, 193, 86, 0), then the signal pass (32,846, 2,884, 1,638, 64,
       20, 3, 0); 680,071 um of wire (R13 672,511 um)
   * - First ECO pass, plan
     - 278
     - 58 drivers upsized, 14 outputs buffered, 17 repeaters (17 Vt swaps
       for them), 76 hold pins padded (R13: 55, 14, 24, 82)

   * - First ECO pass, apply
     - 5,737
     - 78 hold pads on 76 pins, 14 outputs buffered, 17 repeaters; 179 new
       or resized cells placed, 9 moved more than 2 um; every wire removed
       and routed again, markers 1,057, 193, 86, 0 (clock) and 33,065,
       3,171, 1,940, 62, 7, 7, 0 (signal); 679,982 um
   * - Clock arm stage, plan
     - 255
     - before it: setup +12.1 ps at SS, hold +1.4 ps at FF (extracted). One
       clock net of 3,649 over 50 ps: the H-tree arm ``clk_h2_5_out``
       (70.1/65.6/63.3 ps at SS/TT/FF), whose three loads (``clk_h4_6`` to
       ``clk_h4_8``, arrival 201.2 to 201.3 ps at SS) get a new BUFx12f
       (SLVT) at (65.6, 88.0) um. In R13 the arm was ``clk_h2_6_out``.
   * - Clock arm stage, apply
     - 2,772
     - two nets routed again at 12 threads (2,168 s) with the 117,477 other
       wires fixed, none of them changed; ``clk_h2_5_out`` 25.8/22.4/20.9 ps,
       the new arm 40.6/36.7/34.7 ps; setup -0.3 ps, hold -5.4 ps, 11 data
       pins over 80 ps, which the second pass takes
   * - Second ECO pass, plan
     - 271
     - 15 cells to a faster Vt for setup and 25 for repeaters, 13 drivers
       upsized, 2 outputs buffered, 7 repeaters, 69 hold pins padded
       (R13: 27, 2, 15, 59). The plan's own last estimate read -378.4 ps
       of setup after its Vt trials (a trial in the first pass read -389.8
       ps and recovered). Its cause was not read; the slow-corner path
       report of the same plan gave +12.1 ps, and the next stage's
       extracted figures agree
   * - Second ECO pass, apply
     - 5,663
     - 126 new or resized cells placed, 9 moved more than 2 um; markers
       1,049, 196, 86, 0 (clock) and 33,125, 2,964, 1,722, 70, 8, 6, 0
       (signal); 680,798 um
   * - Third pass, plan
     - 298
     - setup +12.7 ps at SS, hold +3.2 ps at FF (extracted); 13 pins over
       78 ps at SS, TT or FF, 12 edits (BUFx2 hold pads to BUFx3, one
       HB2xp67 to LVT), no net left
   * - Third pass, apply
     - stopped after about 1,800
     - 12 cells resized in place or moved up to 3.0 um, 116,608 others
       kept; 24 nets to route with 117,533 other wires fixed. Detailed
       routing stopped 6 minutes in, at 70% of its first iteration with 43
       markers, on ``[ERROR DRT-1231] Pin
       u_out_packer.u_hold_fifo.store\[10\]\[32\]_reg/SE does not have
       access point``, a pin of none of the 24 nets

The first pass's apply (``5_3_eco``) had started when R14 was stopped,
at about 20:30 UTC. A clone of commit f873c43 (its
scripts equal b1c28fd's) on the same build folder found every content
stamp up to ``eco_apply`` unchanged, and ``make signoff`` there resumed at
``5_3_eco`` at 21:29 UTC. It was stopped and started again at 23:58 UTC,
36 s into the second pass's plan, to give the sign-off run ten jobs in
place of six (``SIGNOFF_JOBS=10``). No stage's inputs change with it.

The third pass's apply ended the stage chain at 02:16 UTC. Its edits touch
none of the scan enable's nets, and where the flip-flop stands against the
edited cells was not read. The clock arm stage's apply runs the same
script, so any fix in it changes that stage's content stamp, and ``make``
lays R14 out again from ``5_3_arm``: about 4.5 hours to the final stage on
this machine, and an hour for the sign-off.

A first fix (commit c939e7a) caught the error inside the script and routed
the named pin's net again. Started by hand at 02:26 UTC on a copy of the
results folder (``5_4_eco.odb`` and the edits file), the third pass stopped
on the same pin at the same point (70% of the first iteration, 6 minutes
into routing), and openroad ended without the retry: the error ends the
process, and ``catch`` never sees it. In its place (commit 7b5d626)
``flow/flow.mk`` runs the two apply stages through ``run_apply_stage``,
which, when the log names a pin without an access point, appends the pin
to ``<stage>_access_pins.txt`` and runs the stage again, up to three more
times. ``flow/trim_apply.tcl`` reads that file and routes each listed pin's
net again with the edited cells' nets. The loop was seen to list the pin and
run again with a stand-in for openroad. The script's reading of the file has
not been run in openroad.

The RTL match on the routed netlist
-----------------------------------

To read the fix on a routed netlist before the layout ends, the final stage
was run by hand on ``5_4_eco`` (``FINAL_FROM=5_4_eco``) into a separate
results folder, which left R14's build folder as it was. It renamed 4,340
flip-flops of the six widened memories after the RTL's words, and its
report gave setup +12.7 ps and hold +3.2 ps, with the 13 pins over the slew
limit that the third pass takes. ``signoff run --only rtl,equiv`` on that
folder (``-D results=``)::

    PASS  equiv        6 of 6 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 339 s

So R14's routed netlist matches the RTL of commit 6ec2166 at every register
and output. The third pass only resizes cells. This database is not a
hand-off: its slew misses fail ``electrical``, and no other check was run
on it.
