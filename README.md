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

The block is **not signed off**. It is placed, not yet routed: the clock tree,
routing, GDS and the full sign-off run follow. Open items are in
`signoff/pending` and in the table below.

## Targets and results

TARGETS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the flow gate, `signoff run --early` on the placed database and the floorplan check |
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
