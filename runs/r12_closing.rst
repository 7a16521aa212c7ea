Run R12: the closing run, first part
====================================

R12 is ``make signoff`` at commit a78d305 from a clean checkout with an
empty build folder, the run that is to close release 1.1: the flow with the
third ECO pass in the default chain (``FINAL_FROM`` is ``5_5_trim``), the
sign-off run writing ``runs/signoff.csv`` (``signoff run --record``) and no
``inter:record`` row in ``signoff/pending``. The RTL is that of commit
e6a7a21. The thread counts are the flow's, pinned as in R6: 8 for synthesis,
placement and the tree, 12 for routing and the ECO applies. Nothing else
computed on the machine while it ran; only documents were written beside it.

The run started at 11:18:36 UTC. Stages whose end, on the times measured
in this run, would fall after 16:30 UTC were not started, so the run was
stopped between two stages and is to be resumed, at the same commit and
on the same build folder, by ``make signoff``, whose content stamps
restart it at the first stage that has not ended.

Stage times
-----------

Each stage ran alone. R9's times (the same stages at release 1.0, on the
machine it ran on) are given beside them; this machine took 1.4 times as
long as R9's up to global routing, and about 2.1 times as long in detailed
routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - R12 (s)
     - R9 (min)
   * - Synthesis
     - 255
     - 3.1
   * - Floorplan, grid, scan flops, taps
     - 19 + 20 + 18 + 16
     - 1.0
   * - Global and detailed placement
     - 487 + 80
     - 6.7
   * - Clock tree and its repair
     - 116 + 273
     - 4.7
   * - Global route with hold repair
     - 2,753
     - 32.7
   * - Detailed route
     - 5,484
     - 43.8
   * - First ECO pass: plan, apply
     - 219, 6,040
     - 41.7 in all
   * - Second ECO pass: plan, apply
     - 226, not started
     - 43.1 in all
   * - Third ECO pass: plan, apply
     - not started
     - not in R9's flow
   * - Final stage and GDS
     - not started
     - about 3
   * - Views, own checks and the sign-off run, side by side
     - not started
     - about 40

Where the run stopped
---------------------

The first pass's apply ended at 15:41:41 UTC and the second pass's plan at
15:45:26. The second pass's apply, which on this run's detailed route and
first apply (5,484 and 6,040 s) takes about 5,500 s, could not have ended
before 16:30, so ``make`` was stopped at 15:45:26, within a second of that
stage's start and before it had written anything. The build folder holds
every database up to ``5_3_eco`` and the second pass's edit file
``5_4_eco_edits.tcl``.

The content stamps were checked from a second clean checkout at a78d305
with the same build folder: rebuilding each stamp of the stages that had
ended (synthesis to the ECO apply) printed no changed input, so ``make
signoff`` there restarts at ``5_4_eco``. The commits after a78d305 change
only documents and run records, none of them a stamped input. The stages
still to run take, on the times above and R11's for the third pass, about
5,500 s (second apply), 264 and 2,951 s (third pass), a few minutes for the
final stage and the GDS, and then the sign-off run beside the views and the
own checks (not yet timed alone on this machine; R11's whole sign-off run
had not ended its DRC and mutants after 53 minutes with a probe beside it).

The run was not resumed. The machine was replaced before the next session,
and ``/var/cache/edelweiss-inter`` with the build folder ``build-r12`` was
gone, so a resume would have started again from an empty build folder. The
RTL change that followed (the processes aligned with the AVS2 standard, the
commit handshake, the picture count crossing and the sized reference reads)
makes any layout of commit a78d305 obsolete, so R12 was given up and the
next full run starts from that change.


The ECO passes against R6's and R10's
-------------------------------------

The refactored ``flow/eco_apply.tcl`` ran for the first time in this run.
R10's edit files and logs (R10 rebuilt release 1.0, and its databases gave
R6's figures again) were compared with R12's:

- First pass: the edit file ``5_3_eco_edits.tcl`` is equal to R10's line
  for line (22 upsized, 10 buffered outputs, 33 repeaters, 3 Vt swaps,
  24 hold pads), as are the plan's log lines (290, 139 and 122 pins over
  70 ps in its three slew rounds). That is R6's first pass as its record
  counts it (22 upsized and 4 more in a second round, 10 buffered, 33
  repeaters, 3 Vt swaps for repeaters, 24 hold pads). The apply's log lines
  are equal to R10's (24 pads, 10 outputs buffered, 33 nets repeated, 92
  new or resized cells placed, 2 moved more than 2 um, the wires of 113,096
  nets removed).
- Router markers: detailed routing gave R10's sequence exactly (clock
  pass 1,214, 326, 155, 11, 0 with 1,036,245 guides set aside; signal pass
  31,953, 2,834, 1,557, 30, 6, 6, 0). The first
  pass's apply gave R10's sequence exactly as well (clock pass 1,214,
  326, 155, 11, 0 with 1,036,512 guides set aside; signal pass 32,217,
  2,836, 1,532, 29, 2, 2, 0), and its marker reports are empty.
- Second pass: the plan's edit file ``5_4_eco_edits.tcl`` is equal to
  R10's line for line (4 upsized, 1 buffered output, 13 repeaters, 16 Vt
  swaps, 5 hold pads), and so are the plan's log lines (43 and 35 pins over
  70 ps in its two slew rounds, far loads of ``place55675`` and
  ``wire60086`` sped up to 60.5 and 24.3 ps, slew left at ``wire60086``, 22
  cells swapped for repeaters). R6's record and the plan's
  summary line count 22 Vt swaps for repeaters, while the file holds 16
  ``swap_master`` lines, in R10's file as in R12's; why the two counts
  differ was not read out of ``flow/eco.tcl``. Its apply has not run yet.
- Global route gave R10's figures too (worst setup -17.5 ps and hold
  +8.3 ps at the estimate after its repair, 57.0% utilization of 46,221
  um2), and synthesis 87,849 cells with the 13 macros, as in R6.
- R6's own router markers were not kept in its record, so only R10's are
  compared.
