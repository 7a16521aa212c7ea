# edelweiss-inter

`inter` is the AVS2 inter-prediction partition of an automotive UHD video
decoder. It takes prediction units from the entropy decoder, derives their
motion vectors (spatial prediction, temporal direct, symmetric and dual
hypothesis, all scaled by reciprocal multiplies), fetches reference samples
through a 2-D tiled cache with an AXI4 read master, interpolates luma with
four lanes of an 8-tap filter and chroma with four lanes of a 4-tap filter,
averages bi-predicted blocks, and sends 10-bit samples and vectors to the
reconstruction partition. It is one flat block on ASAP7 at 850 MHz with 13
SRAM macros.

![The routed block](runs/inter_layout.png)

*The routed block of run R15 (RTL of commit 6ec2166, flow scripts of commit
a8f1cbb), 274.752 x 171.72 um, drawn from its final database
(`make layout-picture`), with the SRAMs dark, the cells shaded by unit (most
of them by the unit of the cells that they connect to) and the clock trunks
on M6 and M7 in red: the above-row SRAMs at the south-west, the collocated
SRAM at the north, the four luma banks and two horizontal-pass SRAMs in two
columns with the filter channel between them, the chroma banks beside them
and the first-hypothesis SRAMs in the east.*

## Status

The block is **not signed off**. The last complete layout is run R15 (the
RTL of commit 6ec2166 with the flow scripts of commit a8f1cbb,
`runs/r15_repaired_rtl.rst`), whose `make signoff` printed

    SIGNOFF FAIL inter (not signed off): 24 passed; failed: rtl, structure, routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: failed: trunk-layers signoff

`rtl` and `structure` failed only on the configuration, mended at commit
bc170b0 (`signoff run --only lock,structure,rtl` with it on R15's database
passes). `routing` and `drc` failed on R15's layout:

* `routing`: six M6 spacing violations between four hold-pad nets that
  the third ECO pass routed again and 0.16 um wide clock_trunk wires,
  0.032 um away. The detailed router reads a fixed wire at its layer's
  default width, not at its rule's, so it saw no violation.
* `drc`: one V1.S.2 marker at (196.34, 81.71) um, between a V1 cut of the
  clock net `clk_branch_288_out` and a V1 cut inside the flip-flop
  `_157893__copy26`, 18.4 nm corner to corner, where the deck wants 23 nm
  and the router keeps the LEF's 18 nm.

The third ECO pass now carries a repair for each (`doc/physical.rst`,
"ECO passes"; `flow/route_checks.tcl`): while it routes, it covers the
fixed rule wires with obstructions grown to the rule's spacing, and it
measures its nets against the drawn wires after; and it finds every V1
corner pair under 23 nm, the cells' own cuts included, and routes the
signal net of each again round the other cut. Run R16
(`runs/r16_route_checks.rst`) lays the same RTL out again with it from an
empty build folder. It gave R15's figures at every stage that it finished,
through the second ECO pass and the third pass's plan. Its third pass
found the same V1 pair on the second pass's database and covered 213 rule
nets with 4,682 obstructions before routing its 25 nets, among them the
four hold-pad nets of R15's violations; the run was stopped in that
routing, before the stage ended. Trial T3 ran the new pass on a copy of
R16's first ECO pass: it found the one V1 pair above and routed
`clk_branch_288_out` again with no router marker, no wire within a rule's
spacing, no V1 pair left and no other wire changed. **Whether the
sign-off's routing and drc checks pass with the new pass is not yet
known**: no layout has reached the GDS with it.

Every timing, electrical, clock, power, gate-level simulation, netlist and
LVS check passed on R15, at every corner and in both modes, and so did the
project's own checks except the clock trunk layers (`make utilization` on
the placed database also fails its band, see Open items). The figures below
are R15's.

Two items stay open in `signoff/pending` (see Open items): a B-picture
direct PU on an intra collocated block that reaches its first cache lookup
later than the 8 cycles of the requirements, and 761.9 um of clock trunk
wire outside M6 and M7. R15's placed utilization and the two layout
failures above are also open (see Open items).

## Targets and results

The column "R15" comes from run R15 (RTL 6ec2166, flow a8f1cbb): the
sign-off run of `make signoff`, which runs `signoff run --record` on the
final database and GDS beside the hand-off views and the project's own
checks, and `make block-time` on the RTL of commit 6ec2166 for the two rows
that name it. The SRAM timing and power
rest on the macros' typical-only Liberty with a 10% derate, so every figure
that involves an SRAM is an estimate. Figures of release 1.0 (run R6, RTL
e6a7a21) are in the section "Release 1.0" and are marked there.

| Target | Limit | R15 | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), aged derates, 35 ps uncertainty | 1.176 ns, slack >= 0 | setup +12.7 ps at SS (+188.3 at TT, +263.1 at FF), met in both modes | `signoff run`, slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +4.6 ps at FF (+13.2 at TT, +25.4 at SS), met in both modes | `signoff run`, slack |
| APB clock, scan shift | 100 MHz each | met; shift mode setup +4,388 ps at SS | `signoff run`, slack |
| Throughput, bi-predicted 16x16 on cache hits | <= 200 cycles | 185 cycles | bench `workload`, goal `bench_bi_block_cycles` |
| Dual-hypothesis blocks at equal distances, warm cache | <= 200 cycles | 185.0 cycles | `make block-time` |
| Symmetric 16x16 blocks (their two windows move apart, so they are not cache hits and the limit does not apply) | stated, no limit | 186.1 cycles with the first window held, 216.8 with both windows moving at the vector (13, 7), 185.1 with zero vectors | `make block-time` |
| 32x32 bi-predicted unit, warm cache | stated, no limit | 918 cycles | bench `large` |
| Direct PU to first lookup | <= 8 cycles (C8), every B-picture direct PU and P-picture skip PU | **missed** for a B-picture direct PU on an intra collocated block (the standard's spatial fallback): first lookup in C17, and in C25 to C34 as the first PU of an LCU (`axi_arvalid` 20, 28, 36 and 37 edges after the PU at the ports); met with C7 by every other direct PU and every P-picture skip PU (10 edges) | bench `direct`, bound checks |
| Planned size | about 50,000 placed cells, limit 100,000 | 91,997 synthesized cells at `LANES` = 4, 86,234 without buffers and ties (planned size corrected in the specification); 116,620 cells in the final database without fillers, decaps and taps | `signoff run`, size and placement; `make vt-share` |
| Filter lanes | 4 planned, 2 to 8 accepted | 4 | RTL parameter `LANES` |
| Clock insertion delay | <= 350 ps at SS and FF | 269.9 to 321.0 ps at SS, 185.5 to 219.8 ps at FF (`apb_clk` 118.5 to 151.1 and 77.4 to 98.9 ps) | `make clock-tree` on the final database |
| Clock skew | <= 80 ps | 51.0 ps at SS, 34.3 ps at FF (`apb_clk` 32.6 and 21.5 ps) | `make clock-tree` |
| Max transition, clock | 50 ps at both corners | 48.3 ps at SS, 46.5 ps at FF (`apb_clk` 30.9 and 28.7 ps) | `make clock-tree`; `signoff run` clocks passes |
| Max transition, data | 80 ps at both corners | none over at SS, TT or FF, in both modes (worst 77.3 ps at SS) | `signoff run`, electrical |
| Clock trunk layers | M6 and M7 above the final buffer level | **761.9 um** outside M6 and M7 on 310 nets (worst `apb_clk_branch_7_out`, 16.4 um) | `make trunk-layers` |
| SLVT share | <= 25% of cells | 10.0% | `make vt-share` |
| Outline and utilization | 1.6:1 at 52%, fixed at RTL freeze | 274.752 x 171.72 um (1.6:1, 47,180 um2), **53.03% placed** (own band 51% to 53%), 58.07% final | `make utilization`, `signoff run` |
| Pin edges | PU, APB, test west; clk southwest; AXI north; outputs east | as required | `make check-floorplan` |
| Scan | full scan, 16 chains, flushed | 16 chains hold 17,728 of 17,728 scan flops, stitched leaf by leaf after the tree; every chain flushed at gate level on the final netlist | `make scan-flush` |
| Four-state reset simulation | no control output unknown after reset | passes (Icarus) | `make four-state`, in CI |
| Static IR drop | <= 3% per rail, fed at the bumps | 1.80% on VDD (12.6 mV), 2.00% on VSS (14.0 mV), at 80.5 mW of the testbench workload (estimate: SRAM power from Liberty) | `signoff run`, ir and power |
| Layers | M1 to M7 signals, M8 and M9 power | no wire on M1, M8 or M9; 680,808 um of signal wire | `signoff run`, routing figures |
| DRC and LVS | no error class beyond a stock block's | **one V1.S.2 marker** beyond a stock block's on the 101 of 504 windows that the deck ran; **six M6 spacing violations** in the routing check, where the router reported none; LVS passes | `signoff run`, routing, drc, lvs |
| Testbench | all runs pass | 12 of 12 on the RTL, on the synthesized and on the final netlist (24 of 24 gate-level items) | `signoff run`, bench and gatesim |
| Equivalence, RTL match, crossings | proved | final netlist equal to the synthesized one with `scan_en` at 0; every crossing listed (576); RTL match proves every next state and output | `signoff run`, equiv, rtl, structure, crossings |
| Coverage | 90% lines and branches | 99.1% of lines, 98.7% of branches | `signoff run`, coverage; in CI |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 caught with one proved equal, 20 of 20 in control; one survivor (`win_group[1]` of the luma filter, no output can change) | `signoff run`, mutants; in CI |

Open items, each also a row of `signoff/pending` where a sign-off check stands for it:

| Item | Best figure | What limits it |
|---|---|---|
| Placed utilization (`make utilization CHECK_ODB=build/flow/results/asap7/inter/base/3_2_detail_place.odb`) | R15: 53.03% (band 51% to 53%); R13 52.81% | The outline was fixed at RTL freeze. The sources of R15 synthesize 0.4% larger than R13's (21,745 um2 against 21,662), all in ABC's mapping, not in the registers that the reset fix adds. `make signoff` runs the check on the final database, where it holds only the outline and reports the growth. Not yet attempted. |
| M6 spacing after the third ECO pass (`signoff run`, routing) | six violations, 0.032 um between four hold-pad nets and 0.16 um wide clock wires on M6 (R15) | The detailed router reads a fixed wire at its layer's default width, not at its non-default rule's, so the third pass held its new wires only to the minimum spacing from the fixed 0.16 um clock wires. The pass now covers those wires with obstructions grown to the rule's spacing while it routes and fails on any routed wire within that spacing of a drawn one (commit f2bcded); trial T3 ran it without a miss, but on an input with no hold-pad net to route. Not yet shown by a sign-off run: R16 had not reached the third pass's routing when it stopped. Not a pending row: the locked list has none for `routing`. |
| V1 corner spacing (`signoff run`, drc) | one V1.S.2 marker at (196.34, 81.71) um (R15): a cut of `clk_branch_288_out` 18.4 nm corner to corner from a cut inside the flip-flop `_157893__copy26` | The router keeps the LEF's 0.018 um V1 spacing, also from the V1 cuts inside the kit's flip-flops, and the deck wants 0.023 um. The third pass now finds such pairs on the whole layout and routes the signal net of each again around the other cut (commits f2bcded to 2f254a9). On R16's first ECO pass it found exactly this pair, and trial T3 routed the net clean with no pair left. Not yet shown by a sign-off run. Not a pending row: the locked list has none for `drc`. |
| Direct PU on an intra collocated block (`direct-lookup`) | first lookup in C17, and C25 to C34 as the first PU of an LCU, which also waits for the LCU's start (bench `direct`, `seg7`) | The standard's fallback takes the spatial predictors `MVP(0, 0)` and `MVP(1, 0)` of the whole PU: six neighbor reads through one read port and six scalings. The three ways worked out to reach C8 need about 670 to 4,300 um2 of placed cells, and the fixed outline leaves about 90 um2 at 53% (DR39). Temporal direct and skip PUs meet the limit (C7). |
| Clock trunk layers (`trunk-layers`) | 761.9 um outside M6 and M7 on 310 nets (R15); R13 781.7 um on 317, R6 820.3 um on 351 | Missed by three routed attempts (R3 rule and layer range, R4 new tree, R6 clock nets routed first). The detailed router joins close pins of one clock net on M2 to M4, which is shorter than two via stacks to M6, and held to M6 and M7 it finds no path from 303 pins. Trunk-only probes on R6's global route with M2 to M5 closed outside 0.3 um windows round the trunk pins left 33.0 um on 30 nets (W1), and 0.00 um with those 30 routed again on their own windows (W2) but one short between two clock nets; windows cut between every close pair (F1) left markers that stopped falling (`runs/t1_trunk_probe.rst`). The windows clock pass is in `flow/clock_route.tcl` for the probes (`make trunk-probe`) but not in the flow. |

## Release 1.0

Release 1.0 is the RTL of commit e6a7a21 laid out by the flow scripts of
commit 4b80eb1 in run R6 (`runs/r6_clock_first.rst`). `make signoff` (run
R6) printed:

    SIGNOFF OPEN inter (not signed off): 27 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: failed: trunk-layers

and `signoff run --release`, run once on R6's final database, printed:

    SIGNOFF FAIL inter (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore **not signed off**. Its figures (release 1.0, R6):
setup +3.9 ps at SS, hold +5.3 ps at FF, one data pin 2.1 ps over the slew
limit at SS (`wire60083/A`), 820.3 um of clock trunk wire outside M6 and M7,
87,836 synthesized cells, 51.9% placed. Its RTL has the faults that commit
58682d8 mends (the processes of the Function section, the commit handshake
and picture count across a core reset, the reads of each tile), so it is
superseded by R15's layout.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): model unit tests, case check, grade check, four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the flow gate, `signoff run --early` on the placed database, the floorplan check and the route-checks probe |
| `make bench` | The twelve testbench runs on the RTL (Verilator) |
| `make block-time` | Block time of dual-hypothesis and symmetric 16x16 blocks, each variant a picture of its own on the bench |
| `make model` | The Murphi models of the cache protocol (outside CI, about 5 minutes) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place` | Synthesis, floorplan, power grid, scan flops, taps, global and detailed placement |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global and detailed routing, the first ECO pass on the routed database, the clock arm stage (a clock net over the transition limit gets its loads behind one arm buffer), the second ECO pass, the final stage (register names, netlist, parasitics), GDS |
| `make trim` | The third ECO pass on the second pass's database, which the final stage then takes (`FINAL_FROM=5_4_eco` leaves it out) |
| `make wire-compare-check` | Moves one wire of a routed database (`WIRE_DB`) and sees the third pass's wire comparison name it |
| `make route-checks-probe` | Draws bad and good inputs on new nets of the floorplan database and sees the third pass's wide-wire spacing and V1 corner checks (`flow/route_checks.tcl`) find exactly the bad ones |
| `make trunk-probe` | Routes only the clock trunk nets on the global route into `build/probe` (`PROBE_METHOD=flow`, `windows` or `stack`) and runs the trunk-layer check on the result |
| `make views` | Hand-off views in `build/views` (see below) |
| `make model-check` | Reads the views' timing models back in OpenSTA and compares them with the block within 5 ps |
| `make signoff` | The whole level from the sources to the GDS, then `signoff run --record` (which writes `runs/signoff.csv`) beside the views and every own check (outside CI, hours) |
| `make clock-tree`, `make vt-share`, `make utilization`, `make trunk-layers`, `make scan-flush`, `make four-state`, `make check-floorplan` | The project's own checks (`CHECK_ODB=` picks the database) |
| `make early` | `signoff run --early` on the placed database |
| `make layout-image`, `make layout-picture` | Draws the placed database, or the routed database with the SRAMs, the cells by unit and the clock trunks, into `runs/inter_layout.png` |

`make views` writes the hand-off views of the final database into
`build/views` (`FLOW_VIEWS=` moves them): GDS, LEF abstract, netlist without
fillers, decaps and taps, SPEF, the SDC of each mode, Liberty timing models
at SS (aged) and FF, the timing and transition reports of both modes at both
corners, and the clock trunk-layer report. Each corner and mode runs in an
OpenROAD session of its own with one corner loaded, and the models take
every arc from the block's own derated timing. The views are generated and
not committed.

The thread counts are pinned (8 for placement and the tree, 12 for
routing), so a stage repeats exactly. Each stage is stamped by the content
of its scripts and inputs, so `make` resumes a build folder at the first
stage whose inputs changed. R15 ran as one `make signoff` from an empty
build folder and gave R14's figures at every stage that both reached, up to
the third pass's plan (`runs/r15_repaired_rtl.rst`). It took about 4.2
hours to the GDS on 15 cores, and the sign-off run, the views and the own
checks another 21 minutes. R16, on a slower machine and with other runs
beside it at times, took about 5.2 hours from an empty build folder to the
end of the second pass (`runs/r16_route_checks.rst`).

The trunk-only probes (`make trunk-probe`: `scripts/trunk_probe.tcl`,
`scripts/trunk_access.tcl` and the windows pass `route_clock_trunks` of
`flow/clock_route.tcl`) are outside the flow and CI. They ran at commit
ad76026 on the global route of release 1.0 (flow 4b80eb1, rebuilt in run
R10), and their results are in `runs/t1_trunk_probe.rst`.

The final stage names the flip-flops of small arrays that synthesis turned
into memories with widened words after the RTL's words
(`scripts/register_names.py`), and `1_3_named.v`, the synthesized netlist
under the same names, is the netlist that the sign-off compares with the
final one (`doc/physical.rst`, "Register names").

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the cache protocol, the physical design, the
integration notes, the testbench and the reference model, and the design
review table. `runs/` keeps the table of runs and a record of each run that
decided something.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
and OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog for the four-state and
scan flush simulations, Python 3 with pytest (Debian's `python3-pytest`),
KLayout for the GDS and the layout picture, and the
Debian package `rumur` for `make model`. The ASAP7 kit is read from
`$PDK_ROOT` and the flow's platform from `$FLOW_HOME`.
