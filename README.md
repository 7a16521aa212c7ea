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

*The routed block of run R16 (RTL of commit 6ec2166, flow scripts of commit
0a83b30), 274.752 x 171.72 um, drawn from its final database
(`make layout-picture`), with the SRAMs dark, the cells shaded by unit (most
of them by the unit of the cells that they connect to) and the clock trunks
on M6 and M7 in red: the above-row SRAMs at the south-west, the collocated
SRAM at the north, the four luma banks and two horizontal-pass SRAMs in two
columns with the filter channel between them, the chroma banks beside them
and the first-hypothesis SRAMs in the east.*

## Status

The block is **not signed off**: the sign-off command passes, but three
targets stay open (see Open items). The last complete layout is run R16
(the RTL of commit 6ec2166 with the flow scripts of commit 0a83b30,
`runs/r16_route_checks.rst`), whose `make signoff` printed

    SIGNOFF PASS inter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: failed: trunk-layers

Every check of the sign-off command passed on R16, at every corner and in
both modes: timing, electrical, clocks, power and static drop, gate-level
simulation, netlist, equivalence, RTL match, routing, DRC and LVS. So did
the project's own checks, except the clock trunk layers (`make utilization`
on the placed database also fails its band).

The last two ECO passes route a few nets with every other wire fixed, and
they mend two limits of the detailed router there (`doc/physical.rst`,
"ECO passes"; `flow/route_checks.tcl`). The router reads a fixed wire at
its layer's default width, so the passes cover the fixed 0.16 um
clock_trunk wires with obstructions grown to the rule's spacing while they
route, and measure their nets against the drawn wires afterwards. The
router keeps the LEF's 18 nm between V1 cuts, also from the cuts inside the
kit's flip-flops, where the deck wants 23 nm corner to corner, so the
passes find every such pair on the whole layout and route the signal net
of each again round the other cut. The fourth pass repeats the third on
its output, because a net that the third routes again can couple onto a
wire that it leaves: in R16 that took one hold pad's output to 81.6 ps at
SS, and the fourth pass resized the pad.

Two of them stand in `signoff/pending`: a B-picture direct PU on an intra
collocated block that reaches its first cache lookup later than the 8
cycles of the requirements, and 761.9 um of clock trunk wire outside M6
and M7. The third is the placed utilization, 0.03 points over the own
check's band.

## Targets and results

The column "R16" comes from run R16 (RTL 6ec2166, flow 0a83b30): the
sign-off run of `make signoff`, which runs `signoff run --record` on the
final database and GDS beside the hand-off views and the project's own
checks, and `make block-time` on the RTL of commit 6ec2166 for the two rows
that name it. The SRAM timing and power
rest on the macros' typical-only Liberty with a 10% derate, so every figure
that involves an SRAM is an estimate. Figures of release 1.0 (run R6, RTL
e6a7a21) are in the section "Release 1.0" and are marked there.

| Target | Limit | R16 | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), aged derates, 35 ps uncertainty | 1.176 ns, slack >= 0 | setup +12.7 ps at SS (+188.8 at TT, +263.6 at FF), met in both modes | `signoff run`, slack |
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
| DRC and LVS | no error class beyond a stock block's | no marker beyond a stock block's on the 101 of 504 windows that the deck ran; no violation, short or open in the routing check; LVS passes | `signoff run`, routing, drc, lvs |
| Testbench | all runs pass | 12 of 12 on the RTL, on the synthesized and on the final netlist (24 of 24 gate-level items) | `signoff run`, bench and gatesim |
| Equivalence, RTL match, crossings | proved | final netlist equal to the synthesized one with `scan_en` at 0; every crossing listed (576); RTL match proves every next state and output | `signoff run`, equiv, rtl, structure, crossings |
| Coverage | 90% lines and branches | 99.1% of lines, 98.7% of branches | `signoff run`, coverage; in CI |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 caught with one proved equal, 20 of 20 in control; one survivor (`win_group[1]` of the luma filter, no output can change) | `signoff run`, mutants; in CI |

Open items, each also a row of `signoff/pending` where a sign-off check stands for it:

| Item | Best figure | What limits it |
|---|---|---|
| Placed utilization (`make utilization CHECK_ODB=build/flow/results/asap7/inter/base/3_2_detail_place.odb`) | R16 and R15: 53.03% (band 51% to 53%); R13 52.81% | The outline was fixed at RTL freeze. The sources of R15 and R16 synthesize 0.4% larger than R13's (21,745 um2 against 21,662), all in ABC's mapping, not in the registers that the reset fix adds. `make signoff` runs the check on the final database, where it holds only the outline and reports the growth. Not yet attempted. |
| Direct PU on an intra collocated block (`direct-lookup`) | first lookup in C17, and C25 to C34 as the first PU of an LCU, which also waits for the LCU's start (bench `direct`, `seg7`) | The standard's fallback takes the spatial predictors `MVP(0, 0)` and `MVP(1, 0)` of the whole PU: six neighbor reads through one read port and six scalings. The three ways worked out to reach C8 need about 670 to 4,300 um2 of placed cells, and the fixed outline leaves about 90 um2 at 53% (DR39). Temporal direct and skip PUs meet the limit (C7). |
| Clock trunk layers (`trunk-layers`) | 761.9 um outside M6 and M7 on 310 nets (R16, as R15); R13 781.7 um on 317, R6 820.3 um on 351 | Missed by three routed attempts (R3 rule and layer range, R4 new tree, R6 clock nets routed first). The detailed router joins close pins of one clock net on M2 to M4, which is shorter than two via stacks to M6, and held to M6 and M7 it finds no path from 303 pins. Trunk-only probes on R6's global route with M2 to M5 closed outside 0.3 um windows round the trunk pins left 33.0 um on 30 nets (W1), and 0.00 um with those 30 routed again on their own windows (W2) but one short between two clock nets; windows cut between every close pair (F1) left markers that stopped falling (`runs/t1_trunk_probe.rst`). The windows clock pass is in `flow/clock_route.tcl` for the probes (`make trunk-probe`) but not in the flow. |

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
superseded by R16's layout.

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
| `make trim` | The third ECO pass on the second pass's database and the fourth on the third's, which the final stage then takes (`FINAL_FROM=5_4_eco` leaves both out) |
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
end of the second pass, and the third and fourth passes, the final stage,
the GDS and two sign-off runs another 3.3 hours. It ran in one build
folder, resumed twice, and every stage's inputs at commit 0a83b30 are the
content that the stage ran with (`runs/r16_route_checks.rst`).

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
