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

*The routed block of run R6 (flow at commit 4b80eb1), 274.752 x 171.72 um,
drawn from its final database (`make layout-picture`), with the SRAMs dark, the cells shaded by unit (most of them by the unit of the cells that they connect to) and the clock trunks on M6 and M7 in red: the above-row SRAMs at
the south-west, the collocated SRAM at the north, the four luma banks and
two horizontal-pass SRAMs in two columns with the filter channel between
them, the chroma banks beside them and the first-hypothesis SRAMs in the
east.*

The block is **not signed off**. Release 1.0 (RTL of commit e6a7a21) was
laid out in run R6 and is described below. After it the RTL was changed, and
the change has not yet been laid out to the end:

* The processes of the specification's Function section now follow the AVS2
  standard as its public conforming decoders davs2 and uavs2d implement it:
  2-D interpolation rounds its horizontal intermediate, bi-prediction
  averages the two rounded 10-bit samples, the vector predictor takes the
  standard's three-neighbor rule, every scaling multiplies by `16384 / d`
  and rounds as the standard does, B-picture temporal direct has the
  standard's formula and falls back to the spatial predictors on an intra
  collocated block, a P-picture skip PU is temporal, and a skip or direct PU
  of 32x32 or 64x64 is derived by quarters. The distances are the
  standard's (9 bits, up to 511) with a 15-bit reciprocal per reference
  (`DIST[n]`, `RECIP[n]`), and a collocated entry carries the reciprocal of
  its distance.
* A core reset no longer loses a commit whose acknowledge is on its way
  back, a second commit waits until the first commit's picture has started,
  and the Gray-coded picture count changes one bit at a time across a core
  reset, with `STATUS` showing either the old count or 0.
* Each tile reads only the lines of the tile plus the filter margin of the
  fractional position in use.

The testbench has a test for each of these faults, each seen to fail on the
release 1.0 RTL (`doc/verification.rst`), and the plan's change had a design
review (`doc/design_review.rst`, DR37 to DR46). The changed RTL (commit
58682d8, unchanged since) passes the twelve testbench runs, coverage and
the mutant draws. Its layout is run R13 (`make` at 58682d8 from an empty
build folder, `runs/r13_avs2.rst`), which has passed global routing with no
overflow, detailed routing and the first ECO pass with no router marker,
and stopped after the second pass's plan. Layout and sign-off figures in the table below are
therefore still R6's, on the release 1.0 RTL, and are not figures of the
current RTL. The RTL change left the flow scripts as they were.

## Targets and results

The column "Current RTL" gives what has been measured on the RTL of commit
58682d8: the testbench and source checks, and the layout stages of run R13
that have ended. "Not measured yet" marks what the rest of R13 and its
sign-off run will give. The column "Release 1.0 (R6)" comes from run R6 on the RTL
of commit e6a7a21: one `make signoff` from an empty build folder with the
flow scripts of commit 4b80eb1, which runs `signoff run` on the final
database and GDS beside the hand-off views and the project's own checks.
The SRAM timing and power rest on the macros' typical-only Liberty with a
10% derate, so every figure that involves an SRAM is an estimate.

| Target | Limit | Current RTL | Release 1.0 (R6) | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), aged derates, 35 ps uncertainty | 1.176 ns, slack >= 0 | not signed off yet; +9.3 ps on the extracted database after the first ECO pass (R13; +12.7 ps before it) | setup +3.9 ps at SS (+219.3 at TT, +307.8 at FF), met in both modes | `signoff run`, slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | not signed off yet; -6.6 ps on 50 pins after the first ECO pass, which the second pass pads (R13; -7.9 ps on 82 pins before it) | +5.3 ps at FF (+14.4 at TT, +27.3 at SS), met in both modes | `signoff run`, slack |
| APB clock, scan shift | 100 MHz each | not measured yet | met | `signoff run`, slack |
| Throughput, bi-predicted 16x16 on cache hits | <= 200 cycles | 185 cycles | 186 cycles | bench `workload`, goal `bench_bi_block_cycles` |
| Dual-hypothesis blocks at equal distances, warm cache | <= 200 cycles | 185.0 cycles | not measured apart from symmetric blocks | `make block-time` |
| Symmetric 16x16 blocks (their two windows move apart, so they are not cache hits and the limit does not apply) | stated, no limit | 186.1 cycles with the first window held, 216.8 with both windows moving at the vector (13, 7), 185.1 with zero vectors | not measured apart from dual-hypothesis blocks | `make block-time` |
| 32x32 bi-predicted unit, warm cache | stated, no limit | 917 cycles | 915 cycles | bench `large` |
| Direct PU to first lookup | <= 8 cycles (C8), every B-picture direct PU and P-picture skip PU | **missed** for a B-picture direct PU on an intra collocated block (the standard's spatial fallback): first lookup in C17, and in C25 to C34 as the first PU of an LCU (`axi_arvalid` 20, 28, 36 and 37 edges after the PU at the ports); met with C7 by every other direct PU and every P-picture skip PU (10 edges) | lookup at C6 (assertion), AR within 10 edges at the ports | bench `direct`, bound checks |
| Planned size | about 50,000 placed cells, limit 100,000 | 91,203 synthesized cells at `LANES` = 4 (R13, `signoff run --only size` passes) | 87,836 synthesized cells (planned size corrected in the specification); 103,210 placed, 118,577 final | `signoff run`, size; `make utilization` |
| Filter lanes | 4 planned, 2 to 8 accepted | 4 | 4 | RTL parameter `LANES` |
| Clock insertion delay | <= 350 ps at SS and FF | not measured yet | 263.8 to 306.1 ps at SS, 179.6 to 210.1 ps at FF (`apb_clk` 172.9 and 113.3 ps) | `make clock-tree` on the final database |
| Clock skew | <= 80 ps | not measured yet | 42.3 ps at SS, 30.6 ps at FF (`apb_clk` 19.4 and 13.5 ps) | `make clock-tree` |
| Max transition, clock | 50 ps at both corners | not measured yet | 43.1 ps at SS, 41.7 ps at FF (`apb_clk` 32.3 and 30.2 ps) | `make clock-tree`; `signoff run` clocks passes |
| Max transition, data | 80 ps at both corners | not measured yet | **1 pin over at SS** (`wire60083/A`, 82.1 ps) in both modes, none at TT or FF; none over after the third ECO pass on R10's rebuild of this database (R11, worst 72.9 ps at SS) | `signoff run`, electrical |
| Clock trunk layers | M6 and M7 above the final buffer level | not measured yet | **820.3 um** outside M6 and M7 on 351 nets (worst `clk_branch_181_out`, 28.6 um) | `make trunk-layers` |
| SLVT share | <= 25% of cells | not measured yet | 8.0% | `make vt-share` |
| Outline and utilization | 1.6:1 at 52%, fixed at RTL freeze | 274.752 x 171.72 um (the outline of the first freeze), 52.81% placed (R13; `scripts/utilization.py` passes on the placed database) | 274.752 x 171.72 um (1.6:1, 47,181 um2), 51.9% placed, 57.0% final | `make utilization`, `signoff run` |
| Pin edges | PU, APB, test west; clk southwest; AXI north; outputs east | as required (`make check-floorplan` and `signoff run --early` pass on R13's placed database) | as required | `make check-floorplan` |
| Scan | full scan, 16 chains, flushed | not measured yet | 16 chains, stitched leaf by leaf after the tree, every chain flushed at gate level on the final database | `make scan-flush` |
| Four-state reset simulation | no control output unknown after reset | passes (Icarus) | passes (Icarus) | `make four-state`, in CI |
| Static IR drop | <= 3% per rail, fed at the bumps | not measured yet | 1.79% on VDD (12.5 mV), 1.99% on VSS (13.9 mV), at 81.6 mW of the testbench workload (estimate: SRAM power from Liberty) | `signoff run`, ir and power |
| Layers | M1 to M7 signals, M8 and M9 power | no wire on M1, M8 or M9 after detailed routing (R13) | no signal wire on M1, M8 or M9 | `signoff run`, routing figures |
| DRC and LVS | no error class beyond a stock block's | no router marker after detailed routing and the first ECO pass (R13); DRC and LVS not run yet | none beyond a stock block's on the 101 of 504 windows that the deck ran; no router marker; LVS passes | `signoff run`, routing, drc, lvs |
| Testbench | all runs pass | 12 of 12 on the RTL; netlists not yet simulated | 12 of 12 on the RTL, on the synthesized and on the final netlist (24 of 24 gate-level items) | `signoff run`, bench and gatesim |
| Equivalence, RTL match, crossings | proved | not run yet | final netlist equal to the synthesized one and to the RTL with `scan_en` at 0; every crossing listed | `signoff run`, equiv, rtl, structure, crossings |
| Coverage | 90% lines and branches | passes (3 of 3 items) | passes (3 of 3 items) | `signoff run`, coverage; in CI |
| Mutants | 26 of 30, 14 of 20 in control | passes: 29 of 30 caught with one proved equal, 20 of 20 in control; one survivor (`win_group[1]` of the luma filter, no output can change) | passes; the same survivor | `signoff run`, mutants; in CI |

Open items, each also a row of `signoff/pending` where a check stands for it:

| Item | Best figure | What limits it |
|---|---|---|
| Layout of the current RTL | R13 through the first ECO pass, no router marker, setup +9.3 ps and hold -6.6 ps on 50 pins for the second pass (extracted) | Run R13 has to go on through the second and third ECO passes, the final stage, the hand-off views and the sign-off run, about three more hours on this machine. The second pass plans a repeater on an H-tree net (`clk_h2_6`), whose effect on the tree has to be read first. |
| Direct PU on an intra collocated block (`direct-lookup`) | first lookup in C17, and C25 to C34 as the first PU of an LCU, which also waits for the LCU's start (bench `direct`, `seg7`) | The standard's fallback takes the spatial predictors `MVP(0, 0)` and `MVP(1, 0)` of the whole PU: six neighbor reads through one read port and six scalings. The three ways worked out to reach C8 need about 670 to 4,300 um2 of placed cells, and the fixed outline leaves about 90 um2 at 53% (DR39). Temporal direct and skip PUs meet the limit (C7). |
| Clock trunk layers (`trunk-layers`) | 820.3 um outside M6 and M7 on 351 nets (R6) | Missed by three routed attempts (R3 rule and layer range, R4 new tree, R6 clock nets routed first). The detailed router joins close pins of one clock net on M2 to M4, which is shorter than two via stacks to M6, and held to M6 and M7 it finds no path from 303 pins. Trunk-only probes on R6's global route with M2 to M5 closed outside 0.3 um windows round the trunk pins left 33.0 um on 30 nets (W1), and 0.00 um with those 30 routed again on their own windows (W2) but one short between two clock nets; windows cut between every close pair (F1) left markers that stopped falling (`runs/t1_trunk_probe.rst`). The windows clock pass is in `flow/clock_route.tcl` for the probes but not yet in the flow or in a full run. |
| Data slew (no longer a row of `signoff/pending`) | 1 pin at SS over 80 ps in R6 (`wire60083/A`, 82.1 ps); none in R11 | Missed by six routed attempts (R2 458 pins at SS, R3 105, R4 40, R5 4, R6 1, R7 2) and by R8, whose reroute broke other wiring. Cleared by the third ECO pass in the ECO-only run R11, which passes sign-off's electrical and slack checks; still to be shown in a full run. |
| Run record (no longer a row of `signoff/pending`) | no `runs/signoff.csv` | `make signoff` writes it (`signoff run --record`); no full run has reached its sign-off step since. |

## Release 1.0

Release 1.0 is the commit that last changed this section (tagged
`release-1.0` where the repository keeps tags). Its RTL is that of commit e6a7a21 and its
flow scripts those of commit 4b80eb1. The commits after 4b80eb1 change
documents, run records, `signoff/pending` and the CI targets, make the
flow's call of ORFS serial (`-j1`, so that a parallel make cannot start the
synthesis twice; the synthesis itself is unchanged), and change the ECO
script for run R7 and restore it. `make signoff` at the release commit
therefore runs R6's scripts, and every flow stage's content stamp,
recomputed at the release inputs on R6's build folder, was unchanged, so
`make` rebuilds nothing there. Run R6 was started at commit 49459ea.

`make signoff` (run R6) printed:

    SIGNOFF OPEN inter (not signed off): 27 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: failed: trunk-layers

and `signoff run --release`, run once on R6's final database, printed:

    SIGNOFF FAIL inter (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore **not signed off**. It is handed over with the
three open items above: one data pin 2.1 ps over the slew limit at SS, the
clock wire off M6 and M7, and the run record. Its views (`make views`)
pass the model check at both corners.

The hand-off views are generated and not committed: `make views` builds them
from the final database into `build/views` (see below).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): model unit tests, case check, grade check, four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the flow gate, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The twelve testbench runs on the RTL (Verilator) |
| `make block-time` | Block time of dual-hypothesis and symmetric 16x16 blocks, each variant a picture of its own on the bench |
| `make model` | The Murphi models of the cache protocol (outside CI, about 5 minutes) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place` | Synthesis, floorplan, power grid, scan flops, taps, global and detailed placement |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global and detailed routing, the two ECO passes on the routed database, final netlist and parasitics, GDS |
| `make trim` | The third ECO pass on the second pass's database, which the final stage then takes (`FINAL_FROM=5_4_eco` leaves it out) |
| `make wire-compare-check` | Moves one wire of a routed database (`WIRE_DB`) and sees the third pass's wire comparison name it |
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

`make signoff` ran as one uninterrupted command in R6, from an empty build
folder on a clean checkout, with the thread counts pinned (8 for placement
and the tree, 12 for routing). No script changed while it ran.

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
