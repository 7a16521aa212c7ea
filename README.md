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

![Placed block](runs/inter_placed.png)

*The placed block of run P4 (commit 53b0659), 272.16 x 170.10 um: the
above-row SRAMs at the south-west, the collocated SRAM at the north, the four
luma banks and two horizontal-pass SRAMs in two columns with the filter channel
between them, the chroma banks beside them and the first-hypothesis SRAMs in the
east.*

The block is **not signed off**. It is placed, not yet routed: the clock tree,
routing, GDS and the full sign-off run follow. Open items are in
`signoff/pending` and in the table below.

## Targets and results

Figures come from the placement run P4 (commit 53b0659, see `runs/runs.rst`)
and from `signoff run --only lock,design,bench,coverage,mutants` on the same
commit. Placement timing uses ideal clocks and parasitics estimated from
placement, so it is a trial figure, not sign-off timing. The SRAM timing
rests on the macros' typical-only Liberty with a 10% derate, so every figure
that involves an SRAM path is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), aged derates, 35 ps uncertainty | 1.176 ns, slack >= 0 | WNS +73.1 ps, TNS 0 after placement | P4, `3_2_detail_place.log` |
| Hold at FF, 10 ps uncertainty | slack >= 0 | -18.6 ps, before the clock tree and hold repair | P4 |
| Throughput, bi-predicted 16x16 on cache hits | <= 200 cycles | 185 cycles | bench `workload`, goal `bench_bi_block_cycles` |
| Dual-hypothesis and symmetric blocks, warm cache | <= 200 cycles | 187 cycles | bench `dual_sym` |
| 32x32 bi-predicted unit, warm cache | stated, no limit | 924 cycles | bench `large` |
| Direct PU to first lookup | <= 8 cycles | lookup at C6 (assertion), AR within 10 edges at the ports | bench `direct` |
| Planned size | about 50,000 placed cells, limit 100,000 | 89,742 synthesized cells at the first synthesis, 88,165 now, at `LANES` = 4; planned size corrected in the specification | P2 and P4 synthesis |
| Filter lanes | 4 planned, 2 to 8 accepted | 4 | RTL parameter `LANES` |
| SLVT share | <= 25% of cells | 6.6% | P4, `make check-floorplan` |
| Outline and utilization | 1.6:1 at 52% | 272.16 x 170.10 um (1.6:1), 52.9%; not yet fixed by an RTL freeze | P4 |
| Pin edges | PU, APB, test west; clk southwest; AXI north; outputs east | as required | P4, `make check-floorplan` |
| Scan | full scan, 16 chains | 17,981 scan flops in 16 chains (15 of 1,147 to 1,148 on `clk`, 1 of 772 on `apb_clk`), stitched by location, not yet flushed in simulation | P4, `make check-floorplan` |
| Max transition, data and clock | 80 ps and 50 ps at both corners | data up to 148 ps on the above-row SRAM read registers after placement; clock not built | P4 |
| Clock insertion delay and skew | <= 350 ps, <= 80 ps | not built yet | |
| Static IR drop | <= 3% per rail | not run yet (needs routing and the power workload) | |
| Layers | M1 to M7 signals, M8 and M9 power | set in the flow; not routed yet | `flow/config.mk` |
| Testbench | all runs pass | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | 99.0% lines, 98.5% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants` |

Open items, each also a row of `signoff/pending`: the clock tree, routing,
GDS and every check that reads them (timing with extracted parasitics,
clocks, electrical rules, power, IR drop, DRC, LVS, equivalence, gate-level
simulation and crossings on the final netlist).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): model unit tests, case check, grade check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the flow gate, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The twelve testbench runs on the RTL (Verilator) |
| `make model` | The Murphi models of the cache protocol (outside CI, about 5 minutes) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place` | Synthesis, floorplan, power grid, scan flops, taps, global and detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make layout-image` | Draws the placed block into `runs/inter_placed.png` |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the cache protocol, the physical design, the
integration notes, the testbench and the reference model, and the design
review table. `runs/` keeps the table of runs and a record of each run that
decided something.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
and OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Python 3 with
pytest (Debian's `python3-pytest`), KLayout for the layout picture, and the
Debian package `rumur` for `make model`. The ASAP7 kit is read from
`$PDK_ROOT` and the flow's platform from `$FLOW_HOME`.
