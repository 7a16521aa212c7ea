Run R13: the first layout of the AVS2 RTL
=========================================

R13 is the layout of the RTL changed after release 1.0: the processes of the
Function section aligned with the AVS2 standard, the commit handshake and
the picture count crossing mended, and each tile's reads sized to the tile
and its filter margin. It runs ``make`` at commit 58682d8 from a clean
checkout with an empty build folder (a link to a folder under
``/var/cache``), with the flow scripts unchanged since release 1.0 and the
thread counts pinned as in R6 (8 for synthesis, placement and the tree, 12
for routing). It started at 00:59:49 UTC. The source checks (testbench
runs, mutant draws) ran beside it, so its stage times are not those of a run
alone.

A probe before it
-----------------

A flow probe of the RTL as first merged (the derivation before its timing
change, without the filter's and the handshake's changes) ran synthesis,
placement and the tree repair. It gave 95,070 synthesized cells, 54.4%
after placement, and after the tree repair:

::

    worst slack max -109.3
    _163606_/ENA (VIOLATED) -109.3        clock gate of u_mv_derive.row_last_q[0][*]
    _163606__copy1/ENA (VIOLATED) -51.1
    u_mv_derive.blk[61]_reg/D (VIOLATED) -17.8
    u_mv_derive.result1_x_q[10]_reg/D (VIOLATED) -10.2

The worst path ran from ``u_mv_derive.active_q_reg`` through about 200 ps of
the update condition, which now also waits for the fallback predictors,
into the enable of the clock gates of the neighbor store's row registers.
The tree copies each gate beside its flops, by the above-row SRAMs in the
south-west corner, and the enable then crosses about 100 um through a chain
of some 50 buffers (960 ps). The derivation was changed so that every enable
of a neighbor-store register group comes from a register (computed one
update step ahead), the scaling lanes and the factor multipliers keep their
products in carry-save form up to one final adder, and the choice between
the lanes and the fallback is registered a stage earlier. The bench logs
were cycle-identical before and after. The probe was stopped in global
routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 433
     - 91,203 cells without the 13 macros (``signoff run --only size``
       passes), 21,662 um2 with them (R6: 87,836 cells)
   * - Floorplan, grid, scan flops, taps
     - 28 + 35 + 27 + 23
     -
   * - Global and detailed placement
     - 880 + 116
     - worst setup +4.8 ps (estimate), 15,240 um2 of cells, 52.8%
   * - Clock tree and its repair
     - 184 + 497
     - worst setup -0.5 ps, hold +4.7 ps (estimates), 57.1%; 3,996 slew
       buffers, 414 hold buffers
   * - Global route and its repair
     - 3,639
     - no overflow (M2 38.3%, M3 31.2%, M4 18.9% of resources); worst
       setup -59.4 ps before the repair and +0.5 ps after it, hold +9.1 ps
       (estimates), 57.8%
   * - Detailed route
     - 5,069
     - no marker: clock nets above the leaves first (741 nets, markers
       1,175, 238, 107, 0), then the signal pass (32,689, 2,994, 1,651, 38,
       5, 5, 0); 672,511 um of wire, none on M1, M8 or M9
   * - First ECO pass, plan
     - 184
     - on the extracted routed database: worst setup +12.7 ps, hold -7.9
       ps; slew rounds 193, 105 and 101 pins over 70 ps; 55 drivers
       upsized (3 and 1 more in later rounds), 14 outputs buffered, 24
       repeaters, no Vt swap, 82 hold pins padded
   * - First ECO pass, apply
     - 5,527
     - 181 new or resized cells placed, wires of 116,061 nets removed and
       routed again: clock pass markers 1,113, 244, 108, 0, signal pass
       32,726, 3,078, 1,662, 59, 16, 10, 3, 0
   * - Second ECO pass, plan
     - 240
     - on the first pass's extracted database: worst setup +9.3 ps, hold
       -6.6 ps; slew rounds 90, 54 and 53 pins over 70 ps; 27 drivers
       upsized, 2 outputs buffered, 15 repeaters (18 cells swapped to a
       faster Vt for them), 50 hold pins padded

The only setup miss after the tree repair is
``u_scheduler.tile_luma_x_first[4]_reg`` to
``u_ref_cache.u_luma_miss.missing_q[8]_reg``, the sized window's column
range into the miss list, at -0.5 ps. ``make check-floorplan`` and
``signoff run --early`` pass on the placed database (sdc 23 of 23 items).
At the same stage R6's flow on the release 1.0 RTL gave -17.5 ps of setup
and +8.3 ps of hold after its global route repair (R10 and R12), at 57.0%.
The global route ran beside the CI run of the landing commit. Detailed
routing ran from 02:37:46 to 04:02:16 UTC, with nothing else computing
beside it. R12's detailed route of the release 1.0 RTL gave the marker
sequences 1,214, 326, 155, 11, 0 and 31,953, 2,834, 1,557, 30, 6, 6, 0 in
5,484 s, and its first pass planned 22 upsized drivers, 10 buffered
outputs, 33 repeaters, 3 Vt swaps and 24 hold pads, from 290, 139 and 122
pins over 70 ps, at -17.5 ps of setup before the pass. This RTL's routed
database has setup to spare and more hold misses, which the pass pads. Its
apply (``5_3_eco``) ran from 04:08 to 05:40 UTC, alone, and the second
pass's plan after it.

The clock arm stage
-------------------

Among the pins over 70 ps, the first pass's plan had found a load of the
H-tree arm ``clk_h2_6_out`` and put a BUFx6f repeater (``5_3_eco_repeat_0``)
in front of one of its three loads (``clk_h4_9``), since the ECO judges
clock and data pins alike. The second plan, made at 05:45 UTC, wanted one
more for the other two loads and left it for lack of setup slack on their
far side. The run was stopped there, and resumed at 06:38 UTC in a new
session on the same build folder (the content stamps unchanged), with the
second pass's apply.

Reading the net before that apply went on: ``make clock-tree`` on
``5_3_eco`` at SS gave a clock transition of 78.3 ps at ``clk_h4_8/A``
(limit 50 ps, two pins over), skew 57.8 ps and insertion 268.9 to 326.8 ps.
The driver ``clk_h2_6`` stands at (78.9, 47.3) um, east of the above-row
SRAM pair, and its three loads at (30.9, 67.0 to 67.5) um, west of it. The
detailed router laid the net over 137.0 um (54.0 um on M6, 81.8 um on M7):
north along x = 80 um up to y = 98 um, west above the SRAMs and south again,
for loads 68 um away. Arrivals of the rising edge at SS: 200.5 ps at
``clk_h4_7/A`` and ``clk_h4_8/A``, 224.2 ps at ``clk_h4_9/A`` behind the
repeater. The straight midpoint (55.4, 57.4) um lies in the full channel
between the two SRAMs.

The second apply was stopped at 07:27 UTC, 49 minutes in, and the clock arm
stage added between the passes (``flow/clock_arm.tcl``, stage ``5_3_arm``,
applied by ``flow/trim_apply.tcl``). Its plan (227 s) found one clock net
over 50 ps among 3,724 (``clk_h2_6_out``, 78.3/73.9/71.8 ps at SS/TT/FF)
and put all three loads behind ``5_3_eco_repeat_0``, swapped to the tree's
BUFx12f (SLVT) and moved 55.7 um to (62.2, 96.9) um, near the guide centre
(63.0, 97.8) um that lies about evenly between driver and loads. The apply
(2,486 s, of which 1,935 s detailed routing of the two nets at 12 threads
with the 116,318 other wires fixed; none of those changed) gave
``clk_h2_6_out`` 31.7/28.5/27.0 ps and ``5_3_eco_repeat_0_out``
40.1/36.3/34.4 ps, worst setup +5.0 ps and hold -4.7 ps before the second
pass.

The second pass's plan on ``5_3_arm`` (192 s): worst setup +3.2 ps, hold
-7.4 ps; slew rounds 88, 52 and 51 pins over 70 ps, and no edit on a clock
net; 27 drivers upsized, 2 outputs buffered, 15 repeaters (18 Vt swaps for
them), 59 hold pins padded.

Result
------

Third pass (with the faster-Vt option): 18 edits, no pin over 80 ps after
it, setup +3.6 ps at SS, hold +1.9 ps at FF (extracted). The first
``make signoff`` (flow faf4e92) printed ``SIGNOFF FAIL inter: 26 passed;
failed: rtl, crossings``. The crossings entry named ``u_apb.dist_q``, which
synthesis now names after ``cfg_raw``; with it removed (a045686),
``signoff run --only crossings`` passes.

``rtl`` found 889 RTL registers without a partner: Yosys's ``opt_mem_widen``
had widened six small arrays that it turned into memories
(``u_mv_derive.diagonal_q``, ``row_last_q``, ``column_last_q``,
``u_luma_filter.rows``, ``u_chroma_filter.lines``,
``u_ref_cache.u_luma_tags.tag_q``), and named their flip-flops after the
wide words (``diagonal_q[1][418]`` for word 13, bit 68), so that some were
paired with the wrong RTL bit and 475 next states differed. The final stage
now names them after the RTL's words (78a4acc, ``doc/physical.rst``,
"Register names"); ``make final`` took 309 s and renamed 4,340 flip-flops.
``signoff run --only equiv,rtl`` on that database: ``equiv`` failed against
the synthesized netlist of the old names (1,657 registers), and passes
against ``1_3_named.v``, the synthesized netlist under the same names
(92 s). ``rtl`` then failed on 200 next states and ``axi_arlen[1:0]``
(886 s), all behind two other effects of synthesis:

* Yosys's FSM pass recoded ``u_mv_derive.seq_q`` and ``f_kind_q`` (two bits
  each) into three flip-flops each. A synthesis of the same RTL with
  ``-nofsm``, renamed and checked on its floorplan database, left only the
  registers behind the next item (44 next states and ``axi_arlen[1:0]``,
  699 s).
* Five flip-flops without a reset that every load sets to 1
  (``u_axi_master.arlen_q[1:0]``, loaded with 7 or 3;
  ``u_luma_reader.last_row_q[1]``, loaded with 22, 18, 14 or 10;
  ``u_mv_derive.seq_last_column_q[2:1]``, loaded with 6 or 7) are tied to 1
  by synthesis, which has no initial value to keep.

Listing those registers under the check's ``[[retimed]]`` does not serve:
on R13's netlist 2,103 next states then failed (the entry also left 208
registers of small memories without a partner), and on the ``-nofsm``
synthesis the check stopped, since nothing behind the listed registers
moved in its random cycles. The fix (DR47) is in the sources after R13 and
needs a new layout (R14).

The second ``make signoff`` (flow 78a4acc, every stamp but the final
stage's unchanged; 15:22 to 16:33 UTC) printed::

    SIGNOFF FAIL inter (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: failed: trunk-layers signoff

Sign-off figures: setup +4.0 ps at SS (+204.8 TT, +289.0 FF), hold +5.4 ps
at FF (+14.3 TT, +24.6 SS), the same in shift mode; no pin over the
transition limits; 91,203 synthesized cells, 115,460 placed without
physical-only cells, 17,401 um2 of cells, 57.88%; 673,025 um of wire, none
on M1, M8 or M9, no router marker; no DRC error class beyond a stock
block's (101 of 504 windows), LVS passes; 80.9 mW on the workload
(estimate), IR drop 1.80% on VDD and 2.00% on VSS; 24 of 24 gate-level runs;
coverage 99.1% of lines and 98.7% of branches; mutants 29 of 30 and 20 of
20. Own checks: clock-tree passes (insertion 268.9 to 318.5 ps, skew 49.6
ps, transition 44.0 ps at SS; 184.5 to 218.7, 34.2 and 42.9 ps at FF),
vt-share 8.7%, utilization 52.81% placed and 57.88% final, scan-flush (16
of 16 chains), four-state, model-check and check-floorplan pass;
trunk-layers fails (781.7 um on 317 nets, worst ``clk_branch_165_out``
21.3 um).
