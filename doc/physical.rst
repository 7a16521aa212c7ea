Physical design
===============

The block is one flat partition of 274.752 x 171.72 um (1.6:1) on ASAP7, with
13 SRAM macros placed in bands that follow the data flow from west to east.
PUs and configuration enter on the west edge, reference fills arrive from the
north, and predicted samples and vectors leave on the east edge. The flow runs
ORFS synthesis and then its own OpenROAD stages, each of which saves a database
under ``build/flow/results/asap7/inter/base``.

.. list-table::
   :header-rows: 1

   * - Make target
     - Stage script
     - Database
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys, through ORFS)
     - ``1_synth.odb``, netlist ``1_2_yosys.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan.tcl``,
       ``flow/tapcell.tcl``
     - ``2_1_floorplan.odb`` to ``2_4_tapcell.odb``
   * - ``global-place``
     - ``flow/global_place.tcl``
     - ``3_1_global_place.odb``
   * - ``place``
     - ``flow/detail_place.tcl``
     - ``3_2_detail_place.odb``

A stage is rebuilt only when the content of its scripts changes or the stage
before it is rebuilt, so you can touch a file without starting the flow again.
``make check-floorplan``, ``make flow-gate`` and ``make early`` judge the placed
block, and ``make layout-image`` draws it into ``runs/inter_placed.png``.

Outline
-------

The outline was fixed at RTL freeze from the measured placed area. The
placement of the frozen RTL (run P5) holds 14,804 um2 of cells, which
includes the scan flops, taps, port buffers and the repair at global and
detailed placement, beside 9,169 um2 of macros. At 52% utilization, counting
cells and macros over the core, the core needs

.. math::

   A_{core} = \frac{14\,804 + 9\,169}{0.52} \approx 46\,100\ \mathrm{um^2}

The die is 1.6:1 and keeps a margin of four rows (1.08 um) on each side. On
the site grid (0.054 um) and the row grid (0.27 um) this gives a core of 5048
sites by 628 rows, 272.592 x 169.56 um (46,221 um2), and a die of
274.752 x 171.72 um (47,181 um2). The placed block is at 51.9%. The plan's
first estimate of 7,000 to 8,800 um2 of cells would have fitted in
230 x 144 um. There the measured cells would fill 77% of the free area and
leave no room for the clock tree and hold buffers.

The clock tree and the hold repair add about 2,000 um2 of cells after
placement (run R1), which brings the core to about 56%.

Macro placement
---------------

The plan's bands were drawn on a 225 um outline. ``flow/floorplan.tcl`` scales
each band edge by the die width (274.752 / 225 = 1.22), while the luma columns
and their channel keep their absolute widths. Every macro is found by its
instance path and placed R0 (pins west) or MY (pins east), so that its M4 pins
escape horizontally.

.. list-table::
   :header-rows: 1

   * - Band (x, um)
     - Macros
     - Placement
   * - 0 to 34
     - none
     - PU input registers and FIFO, APB slave, reset synchronizers
   * - 34 to 85
     - ``u_mv_derive.u_above_even`` (MY), ``u_above_odd`` (R0),
       ``u_col_prefetch.u_col_ram`` (R0)
     - Above-row SRAMs on the south edge with their pins facing a 9 um
       channel; collocated SRAM on the north edge, pins toward the PU decode
   * - 85 to 114
     - none
     - Scheduler, tag arrays, miss queue and AXI master under the north pins
   * - 114 to 171
     - ``u_ref_cache.u_luma_bank0`` and ``1`` (MY), ``2`` and ``3`` (R0),
       ``u_luma_filter.u_hpass_ram0`` (MY), ``u_hpass_ram1`` (R0)
     - Two columns 16.72 um wide with a 23.6 um channel. The banks hang from
       the north edge (84 um), the horizontal-pass SRAMs stand on the south
       edge (42 um), and the 41.9 um gap between them holds the vertical
       filter
   * - 171 to 229
     - ``u_ref_cache.u_chroma_bank0`` and ``1`` (MY)
     - Back to back with the east luma column at the north edge, pins east
       toward the chroma filters
   * - 229 to 275
     - ``u_bipred.u_hyp_luma_ram``, ``u_hyp_chroma_ram`` (MY)
     - Stacked at mid height, pins east, with 26.8 um left for averaging,
       packers and output FIFOs

Rows are cut under each macro with a halo of 2.16 um (40 sites) left and
right and 1.08 um (4 rows) above and below, which keeps cells off the pin
edges. Row segments shorter than 14 um are removed, so no row is too short
for its taps. During global placement a 6 um strip beside each pin edge is
held at 50% density, which leaves room for the hold buffers that the SRAM
inputs need at the fast corner. The legalizer takes such blockages as hard,
so the detailed placement stage removes them first.

Pins
----

Pins are placed by edge with ``place_pins`` on M4 (west and east) and M5
(north). ``flow/pins.tcl`` holds the plan and is used twice: at the floorplan,
and again after a first placement of the cells, which lets the placer order
the pins within each region.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
   * - west
     - at y = 3 um
     - ``clk``, at the southwest corner where the SoC's clock spine drops
   * - west
     - 3% to 20% of the height
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west
     - 22% to 48%
     - ``apb_*``, including ``apb_clk`` and ``apb_rst_n``
   * - west
     - 51% to 97%
     - ``pu_*``
   * - north
     - 32% to 67% of the width
     - ``axi_*``
   * - east
     - 4% to 96% of the height
     - ``pred_*``, ``mv_*``

Power grid
----------

The grid keeps M6 and M7 free for the clock trunks and signals. Cell rails on
M1 and M2 are strapped on M5, and the main mesh is on M8 and M9, joined to M5
by via stacks that leave only small landing pads on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4 (VDD and VSS 0.19 apart)
     - Straps, over the SRAMs too
   * - M8
     - horizontal
     - 1.6
     - 7.2 (VDD and VSS 3.6 apart)
     - Mesh
   * - M9
     - vertical
     - 1.6
     - 7.2 (VDD and VSS 3.6 apart)
     - Mesh and block supply pins

The SRAMs have their supply pins on M4 rails, which the M5 straps cross every
5.4 um, so each 16.72 um wide macro gets three V4 contacts per rail. The stacked
vias from M5 to M8 are spaced with a cut pitch of 0.08 um, to meet the V6 and
V7 spacing of 45 nm, and the M8 to M9 vias at 0.114 um.

The supply is fed from SoC bumps over the block. They stand on a grid of
25 um in x and 50 um in y with VDD and VSS alternating, so that each rail's
bumps are 50 um apart. A 16 um pad covers two or three M9 straps of its own
net, and every such strap is a feed point. ``make feed-points`` lists the
bumps and the points for the sign-off configuration, and
:doc:`integration` gives them to the SoC.

Scan
----

Every DFFHQN flop is replaced by the SDFH of the same drive and Vt after the
floorplan, with ``SE`` on ``scan_en``. The two flops of the AXI ports'
reset synchronizer use DFFASRHQN and stay plain, because no ASAP7 scan flop
has an asynchronous reset. After the first placement the flops are stitched by location into 16
chains: chains 0 to 14 share the ``clk`` flops in equal horizontal stripes and
chain 15 holds the ``apb_clk`` flops. Within a stripe a chain runs east along
the lower half and back west along the upper half, so that it starts and ends
near the west pins. No chain ends on a synchronizer's first stage. Because
SDFH has only a QN output, the data inverts at every stage.

Once the clock tree is built, each chain is stitched again in the same
stage. It keeps its flops, and the flops that share a leaf driver follow
each other, in the order in which the chain first reaches that leaf. A scan
input whose neighbor sits on another leaf misses hold by the skew between
the two leaves, so this order leaves far fewer inputs to pad: the number of
leaf changes along the 16 chains falls from about 14,600 to 5,100. SI pins
are connected straight to the QN before them, and the buffers of the old
chains that are left without loads are removed.

Clock
-----

``clk`` enters at the southwest corner on M4. Synthesis gates every register
group that shares an enable of four or more flops with an ``ICGx1``; the scan
stage moves each gate to SLVT and ties its test enable to ``scan_en``. Until
the tree is built the clock is ideal, and clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``) because the platform's default of
51 ohm/um is nearly three times M5's.

``flow/cts.tcl`` builds the tree itself, because the stock tree builder did
not balance the branches behind the clock gates against the free ones (220
ps of skew, see ``runs/c1_clock_tree.rst``). Every register is reached
through the same stages, and every level has a limit on its load and on the
span of its net:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Load and span
   * - Trunk
     - BUFx12f (SLVT), one every 80 um or less, from 6 um beside the pin to
       the H-tree's root; the last segment is 0.8 of the others, since it
       carries the four root arm buffers
     - One buffer, four at the root
   * - H-tree arms
     - Three levels of BUFx12f: one for each quarter at the centre of the
       leaf area, repeated at two thirds of its 110 um arm, one for each
       sixteenth at the centre of its quarter, and one for each sixty-fourth
       at the centre of its sixteenth
     - One arm each, to the buffers at the far end of the arm
   * - Tap
     - BUFx16f at the centre of each sixty-fourth (34 x 21 um)
     - At most 6 branch buffers; a region with more gets parallel taps
       that share its branches evenly, and one arm for every 4 taps
   * - Branch
     - BUFx24 at the centroid of its leaf drivers
     - At most 10 leaf drivers and 30 fF of clock pins within a half
       perimeter of 40 um
   * - Leaf
     - A copy of the clock gate (ICGx3 up to 4 registers, ICGx5 up to 8,
       ICGx8DC up to 16), a BUFx6f for up to 16 free registers, or a BUFx12f at
       each SRAM
     - At most 16 registers within a half perimeter of 20 um

Groups are formed by cutting the longer side of a group's box at its median
until both the count and the span fit. The span limit keeps every leaf net
off the macros: the narrowest macro is 16.72 um wide and the above-row pair
with its channel is 42.4 um, so a 20 um group that reaches both sides of a
macro is always cut. The trunk, arm and tap nets carry the non-default
rule ``clock_trunk``, 0.16 um wide with 0.08 um spacing on M6 and M7. The
LEF allows only 0.032, 0.16, 0.288 um and wider on these layers, and the DRC
deck bars even multiples of the minimum width, so twice the minimum width is
not legal. Note that the extraction rules hold one width per layer, so
OpenRCX and the sign-off extraction give a 0.16 um wire the minimum width's
11.9 ohm/um on M6 and M7. The rule lowers the coupling capacitance through
its spacing (about 0.14 fF/um), but not the resistance, and the transition
limit is met by the length of each segment alone.

At the loads of this tree (10 to 35 fF) a BUFx12f or BUFx16f is faster than a
BUFx24 with the same 2.3 fF input, by 4 to 5 ps a stage at SS (26.0 against
31.0 ps at 40 ps input transition and 20 fF), so the BUFx24 is kept only for
the branch buffers, whose nets are the heaviest.
Global routing keeps every net above the leaves on M6 and M7
(``set_routing_layers -clock M6-M7``, which the router applies to clock nets
that drive no register). The leaf
nets route on the signal layers. The SRAMs hang on the register tree, each
on its own leaf buffer, so that they are clocked with the registers beside
them. ``apb_clk`` gets the same tree with a 4-tap H-tree and a trunk from its
west pin.

Clock tree budget
~~~~~~~~~~~~~~~~~

The path from the southwest pin to the farthest register (northeast corner)
runs about 440 um, as the trunk to the centre of the leaf area (about 220 um)
and then through the H-tree. Each stage is budgeted at SS, late, with the
aging derate (1.10 on cells, 1.05 on wires). Every wire above the leaves is
taken at M6's 11.9 ohm/um, which is what the extraction gives the
``clock_trunk`` rule, and at 0.176 fF/um. On such a wire the transition at
the far end grows with the square of the segment's length, so no segment
with four buffer loads may be much longer than 60 um, or one with a single
load longer than 90 um, if the transition is to stay under 45 ps. Pin loads
are 2.3 fF for a BUFx12f, BUFx16f or BUFx24, 2.1 fF for an ICGx3 or ICGx5,
5.9 fF for an ICGx8DC, 0.5 fF for a register and 25 fF for an SRAM's clock
pin.

The table gives the latest arrival at the input of each level, as
``make clock-tree`` estimates it on the placed tree (clock wires as M6).
On run R3's tree this estimate was within 12 ps of the routed insertion and
within 2.5 ps of the routed transition of every level.

.. list-table::
   :header-rows: 1

   * - Level input
     - Wire before it
     - Arrival (ps)
     - Transition (ps)
   * - Trunk buffers 1 and 2
     - 77 um, one load each
     - 71
     - 44
   * - Quarter arm buffers at the root
     - 61 um, four loads
     - 107
     - 42
   * - Arm repeaters
     - 73 um, one load
     - 140
     - 31
   * - Sixteenth arm buffers
     - 37 um, four loads
     - 169
     - 29
   * - Sixty-fourth arm buffers
     - 55 um, four or more loads
     - 204
     - 45
   * - Taps
     - 27 um, up to 4 taps
     - 234
     - 26
   * - Branch buffers
     - up to 6 loads in a 34 x 21 um region
     - 265
     - 28
   * - Leaf drivers
     - up to 10 loads and 30 fF within 40 um
     - 300
     - 35
   * - Registers
     - up to 16 loads within 20 um
     - 326
     -

The estimate leaves 24 ps before the 350 ps limit, and routing has so far
taken insertion down, not up. Skew is estimated at 43 ps against the 80 ps
limit. A tap with few branches, a branch with few leaves and a leaf with one
register arrive earlier than fully loaded ones, which is why the taps of a
region share its branches evenly. The run records compare each level with
this table. On run R4 the routed tree read 264.8 to 306.8 ps of insertion,
42.0 ps of skew and 43.2 ps of transition at SS, each level within 2 ps of
the estimate's transition and about 19 ps earlier.

Hold is repaired in batches. After the tree, every scan input and SRAM input
that misses hold at the fast corner gets a chain of the kit's hold cells
sized by its slack (the SRAMs want 50 ps of hold): HB4xp67 for each 40 ps,
then one HB3xp67, HB2xp67, HB1xp67 or BUFx2 for the rest. The platform's
don't-use list bars the HB cells from the resizer, so they are placed by
the script. The resizer's own hold repair takes the few that are left after
the tree. After global routing every pin that misses hold by less than a
10 ps margin gets a chain of BUFx2, a data pin only where its setup slack
at the slow corner pays for the chain, since detailed routing takes several
ps of hold slack from the global-route estimates. The resizer's hold repair
is not used there, because it routes the design again after every buffer
(it ran for over an hour in run R3 without ending).

ECO passes
~~~~~~~~~~

Misses left on the routed database go to the ECO, which runs twice: the
first pass works on ``5_2_route`` and writes ``5_3_eco``, and the second
works on ``5_3_arm`` (below) and writes ``5_4_eco``, because each pass routes every
signal net again and that reroute moves other nets (in run R4, pins that
passed before the reroute came back up to 25 ps over the limit). A pass
that finds nothing to change keeps its input as it is.

``flow/eco.tcl`` extracts the routed wires and decides the edits. It swaps
the cells of failing setup paths to a faster Vt of the same footprint. It
judges slew against 70 ps, 10 ps under the limit, to leave room for the
reroute. Where the driver's own output slew is under 35 ps the slew is lost
on the wire, so the net gets a BUFx6f repeater halfway between the driver
and the centroid of its farther half of loads, which it then drives, where
those loads have over 40 ps of setup slack. In run R5 a repeater took up
to 39 ps of setup slack from its far loads. Where they have less, the cells
of the worst path through each far load are swapped to a faster Vt, a round
at a time for up to three rounds, until they have the 40 ps. Other drivers
get the next drive strength of their family (up to three rounds), but only
where the larger cell finds room with every other cell left in place: where
it stands, or in the nearest gap within 5 um in its own row or the two rows
on either side, where the script places it itself. A cell left to the
placer moved by 10 um in run R4. A buffer with no room gets a repeater
instead, and a gate with no larger size gets a BUFx6f behind it where its
setup slack is over 40 ps. A copy of the driver fed from its own input net was tried
first and dropped: it moved the long wire onto the net in front, and on
R4's database left 47 pins over 80 ps, up to 184 ps behind a register's
output, and 24.5 ps of negative setup slack. The hold misses are listed with the setup slack for a pad, and all of
it goes to ``5_3_eco_edits.tcl`` (``5_4_eco_edits.tcl`` in the second
pass). The resizer's ``repair_design`` is not used there, because it has no
estimate for the nets that it changes and left slews of up to 272 ps on
R3's database.

Note that the ECO plans a repeater at a point and leaves the legal spot to
the placer. On nets that cross the above-row SRAM pair, that point lies in
the full 9 um channel between the two SRAMs, and the repeater lands 27 to
35 um away at an edge of the pair (runs R6 and R7). Run R7 also tried a
buffer size in between where the next one has no room. It cleared R6's last
pin but left two others, on such a net, over the limit, and was withdrawn.

``flow/eco_apply.tcl`` applies the edits to a fresh read of the routed
database. It takes out the fillers, puts a chain of BUFx2 in front of each
hold miss, places only the new and resized cells, reports any that moved
more than 2 um, routes them globally, and then routes every signal net
again on its guides, since rerouting only the padded nets made the
detailed router crash (run R2). It then fills the rows and writes the
pass's database. The two sessions are needed because extraction drops the
router's patch wires from the database in memory. The ECO names its cells
and nets after the pass (``5_3_eco_repeat_0``), so the final stage gives
every name that begins with a digit an ``eco_`` prefix before it writes the
netlist, because the Verilog writer does not escape such names.

The ECO judges clock pins as it judges data pins, so on a clock net with a
pin over 70 ps it plans the same BUFx6f (LVT) repeater in front of the
farther half of the loads, which delays only that part of the tree. In run
R13 the detailed router laid the H-tree arm ``clk_h2_6_out`` over 137 um of
M6 and M7, north round the above-row SRAM pair, for loads 68 um away; its
far pins reached 78.3 ps at SS (clock limit 50 ps), and the first pass put
a repeater in front of one of its three loads. The clock arm stage
(``flow/clock_arm.tcl``, stage ``5_3_arm``) therefore runs between the two
passes. It extracts ``5_3_eco``, lists every clock net (a net that the tree
marks as a clock, or one that a buffer on such a net drives) with a pin
over 50 ps at SS, TT or FF, and puts all the loads of each one whose loads
are buffers behind one arm buffer of the tree's own kind (BUFx12f, SLVT).
An earlier pass's repeater on the net becomes that buffer, so every load
keeps one depth. The buffer goes to the nearest free spot within 5 um of
the straight midpoint between the driver and the loads' centroid, else of
the centre of the net's global-route guide that lies most evenly between
them, since the wire follows the guides. It prints the clock arrival at
each load before the change. ``flow/trim_apply.tcl`` applies the edits as
it does the third pass's (the new or reused buffer's output net is marked
as a clock with the driver's net's rule, and only the two nets are routed
again). The second pass then plans its setup and hold repairs on the new
clock arrivals.

A third pass (``flow/trim.tcl`` and ``flow/trim_apply.tcl``, stage
``5_5_trim``) takes the pins that the two passes leave over the limit. It
loads the kit's views at SS, TT and FF, extracts ``5_4_eco`` and lists the
data pins over 78 ps at any corner (2 ps under the limit, since the resized
cell's nets are routed again). For each such net it tries every stronger
size of the driver's family in its own flavor, weakest first, first grown
in place (over its own footprint, shifted left by the growth at most) and
then at the nearest free spot within 3 um in its row or the rows next to
it. It swaps each size in, reads the net's slew at all three corners and
the worst setup slack at SS and hold slack at FF on the extracted wires,
and keeps the first size that brings the net to 75 ps or less with neither
slack below zero. Where no larger size has room, it tries the driver itself
in a faster Vt flavor (LVT, then SLVT) where it stands, judged the same way:
in run R13 two hold pads that drive SRAM pins in the full channel between
the above-row SRAMs had no room for any larger size. Where no size serves, it adds a BUFx6f repeater only if
one fits within 3 um of the planned spot and that spot is not in a channel
between two SRAMs (an SRAM on both sides within 15 um), since repeaters
planned in the full channel between the above-row SRAMs landed 27 to 35 um
away (runs R6 and R7); otherwise it names the net and leaves it. The apply
script locks every other cell while the edited ones are legalized, routes
only the edited cells' nets again, and meanwhile writes every other net's
wire as ``FIXED`` (``flow/wire_type.tcl``), which the detailed router then
leaves alone, and gives them back as ``ROUTED`` afterwards. In run R8 a
third pass with only the other cells locked let the router repair old
wiring at (111.9, 135) um, far from the edit, and it left two clock nets
open there. Before the reroute the apply script records every shape of
every other net's wire (segments and vias with their layer and box, and
the patch rectangles), and after it compares them net by net. The stage
fails on any difference, and also on any marker that the router leaves,
which it gets five iterations to clear. The router ends the whole run on a pin
without an access point (DRT-1231), even on a net that the stage does not
touch. ``flow/flow.mk`` then lists that pin for the stage and runs it again,
and the script routes the listed pin's net with the edited ones (run R15:
one pin, routed clean on the second attempt).

The detailed router reads a wire that is already routed at its layer's
default width: it does not read the non-default rule of the wire's paths,
so a fixed ``clock_trunk`` wire, 0.16 um wide, stands in its model as a
0.032 um one. The third pass (``LAST_PASS=1`` in ``flow/flow.mk``; the
procedures are in ``flow/route_checks.tcl``) therefore covers every fixed
wire of a net with a non-default rule, on each layer where the rule is
wider or wider spaced than the layer's default (M6 and M7 for
``clock_trunk``), with an obstruction grown by the rule's spacing less the
layer's (0.048 um), and removes the obstructions after routing. It then
measures every routed net against the drawn wide wires, corner to corner
measured straight, and fails on any wire within the rule's spacing (0.08
um). The router also knows only the technology LEF's V1 spacing of 0.018
um, while the kit's deck wants 0.023 um corner to corner between two V1
cuts that both have a 5 nm M2 end-cap (V1.S.2), as every via of the kit's
V1 definitions has. The kit's flip-flops, latches and clock gates also
carry V1 cuts of their own (in their layout, and as pin and obstruction
shapes in their LEF), from which the router keeps the same 0.018 um. Before
routing, the pass finds every pair of V1 cuts of the whole layout (signal
wires, supply wires and the cells' own cuts placed by each instance) with a
signal cut in it whose cuts lie apart in x, not side by side on one M2
track, closer than 0.023 um measured straight; pairs of two supply or cell
cuts are not searched. It routes the signal net of each pair again (of two
signal nets, a net without a non-default rule before one with, then the one
with fewer pins) with a V1 obstruction round the other cut, 6 nm wider on
each side. After routing it searches the whole layout again; a pair left is
listed with its net and obstruction, and ``flow/flow.mk`` runs the stage
again with it, as for a pin without an access point. ``make
route-checks-probe`` (in ``make ci``) draws bad and good inputs for both
checks on new nets of a floorplan database and fails unless each check
finds exactly the bad ones. The clock arm stage runs the same script
without these steps, since the second pass routes all of its wires again.
``make wire-compare-check`` shows the comparison failing: it moves one wire
of a routed database by 36 nm and expects the comparison to name that net
alone. With nothing to edit and no V1 pair, the pass keeps its input as it
is.

A fourth pass (stage ``5_6_trim``) runs the same plan and apply on the
third pass's database, with the same checks. A net that the third pass
routes again can run beside a wire that it leaves, and the coupling can
take that wire's driver over the limit: in run R16 the rerouted output of
one hold pad ran beside the output of another (2.44 fF of coupling at SS,
0.07 fF before), and the second pad's output reached 81.6 ps at SS. The
fourth pass resized that pad to BUFx3 in place. Its own reroute can do
the same to another wire, which nothing repairs: it lists every pin over
the limit after routing, and the sign-off's electrical check fails on it.
The procedures that the
passes share (extraction, the row index, the far half of a net's loads,
the repeater, the fill) are in ``flow/eco_common.tcl``. The final stage
takes the fourth pass's database (``FINAL_FROM=5_4_eco`` leaves the third
and fourth passes out).

Register names
--------------

The sign-off's ``rtl`` check pairs the final netlist's flip-flops with the
RTL's registers by name, and its ``equiv`` check pairs them with the
synthesized netlist's. Synthesis names each flip-flop after its signal
(``flow/synth.tcl``: ``splitnets``, then ``rename -wire`` before
``dfflibmap``), except in a small array that Yosys turns into a memory whose
ports all take several words at once: ``opt_mem_widen`` then widens the
memory's words, and the flip-flops are named after the wide words. In the
RTL as it stands that holds for six arrays (``u_mv_derive.diagonal_q``,
``row_last_q`` and ``column_last_q``, ``u_luma_filter.rows``,
``u_chroma_filter.lines`` and ``u_ref_cache.u_luma_tags.tag_q``); for
example ``diagonal_q[1][418]_reg``, bit 418 of wide word 1, is bit 68 of RTL
word 13.

``scripts/register_names.py`` reads the RTL's memories (the synthesis's
canonical RTLIL, flattened by Yosys) and the memories after the coarse
passes (``mem.json``), and writes ``register_names.tsv``: each widened
memory with the RTL's word width, word count and widening factor *f*. Wide
word *w*, bit *b*, of a memory of *W*-bit words is RTL word *w f + b / W*,
bit *b mod W* (``opt_mem_widen`` drops the low address bits and keeps the
sub-words in address order). The final stage renames those flip-flops in the
database in two passes, since a new name can be an old name not yet changed,
and stops on a name outside the memory or one that exists already. The same
script writes ``1_3_named.v``, the synthesized netlist with the same names,
which the sign-off configuration gives as the synthesized netlist. Only
instance names change: cells, nets, placement and wiring stay as they are.
A wrong mapping would show in ``rtl`` as registers whose next states differ
from the RTL's; ``equiv`` compares two netlists named by the same table and
would not see it.

Libraries and settings
----------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - LVT first gives the flops, ties and taps; SLVT stays under 25% of cells
   * - ``ADDER_MAP_FILE``
     - empty
     - The stock full-adder map is slow at this clock
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - ABC maps once, for the clock period, after the flops are mapped
   * - ``DONT_USE_CELLS``
     - platform list and ``DFFHQx4``
     - DFFHQx4 has no scan twin. It goes on make's command line, because the
       platform sets the list itself
   * - ``synth -nofsm`` (``flow/synth.tcl``)
     - state registers keep the RTL's encoding
     - A recoded state register has no flip-flop of the RTL's name, and the
       sign-off's RTL match cannot pair it (DR47)
   * - ``CORNER``
     - ``WC``
     - Synthesis maps for the slow corner
   * - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - M2, M7
     - M8 and M9 carry the power mesh only

Own physical checks
-------------------

Four scripts measure the targets that ``signoff`` does not judge: the clock
tree, the SLVT share, the utilization and outline, and the layers of the clock
trunks. Each reads one database, prints its figures as it runs and ends with a
line such as ``CLOCK_TREE PASS`` or ``CLOCK_TREE FAIL: reason``, with a
non-zero exit status on a failure. A check that cannot measure fails too, for
example when the database is missing, a clock reaches no register or a trunk
net has no routed wire. The targets are in ``flow/checks.mk``. They take the
database from ``CHECK_ODB`` (by default ``6_final.odb`` in the results folder)
and write their reports to ``build/checks`` (``CHECK_OUT``):

.. code-block:: sh

   make clock-tree CHECK_ODB=build/flow/results/asap7/inter/base/4_1_cts.odb
   make utilization CHECK_ODB=build/flow/results/asap7/inter/base/3_2_detail_place.odb

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
   * - ``clock-tree``
     - ``scripts/clock_tree.py`` with ``clock_tree.tcl``
     - For ``clk`` and ``apb_clk`` at the slow and fast corners: insertion
       delay at most 350 ps, skew at most 80 ps, clock transition at most
       50 ps
   * - ``vt-share``
     - ``scripts/vt_share.py``
     - SLVT at most 25% of the standard cells
   * - ``utilization``
     - ``scripts/utilization.py``
     - Aspect ratio 1.6 within 2% at every stage. On the placed database,
       utilization 52% within one point
   * - ``trunk-layers``
     - ``scripts/trunk_layers.py`` with ``trunk_layers.tcl``
     - No wire of a trunk net on layers other than M6 and M7, pin access
       aside

Every limit is also a command-line option of its script (``--insertion-max``,
``--skew-max``, ``--transition-max``, ``--max``, ``--aspect``,
``--utilization``, ``--allowance`` and so on). A tighter value is the quickest
way to see a check fail.

The clock tree check runs one openroad session for each corner with only that
corner's Liberty loaded, as sign-off does, and reads ``constraints/func.sdc``
with the tree marked as built, so the clocks are propagated and the grade's
derates apply. Parasitics come from a SPEF when you give one
(``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST``, or ``--spef-slow`` and
``--spef-fast``). Without one, a routed database is extracted with OpenRCX and
the platform's rules, and an unrouted one is estimated from placement with the
clock wires on M5, as in the flow. The report names the source it used. Each
clock is traced from its port through buffers, inverters and clock gates to
the register and SRAM clock pins, its sinks. The insertion delay of a sink is
the late arrival of its active clock edge at the pin, derates included, and
the check reports the minimum, mean and maximum over the sinks. Skew is the
maximum minus the minimum. The figure of ``report_clock_skew`` is printed
beside it but not judged, because it includes the clock uncertainty and CRPR.
The clock transition is the worst slew on any pin of the clock network, which
includes the port, the clock gate outputs and the SRAM clock pins. Each corner
writes ``clock_tree_DATABASE_CORNER.rpt``. Note that ``report_clock_skew
-clocks`` fails in the installed OpenROAD, so the check reports every clock at
once.

The SLVT share counts standard cells by the Vt suffix of their names (``_SL``,
``_L``, ``_R``). Taps, fillers, decaps, antenna and end cells are counted apart
and left out of the share, and so are the macros. A cell of any other flavour
fails the check, since it cannot be classed.

Utilization is the area of the standard cells and macros over the core area,
as ``report_core_usage`` gives it, except that fillers and decaps are left out
so that the figure stays comparable after filling. Taps count as cells. The
check also reports the die width, height and aspect ratio. The utilization
target applies to ``3_2_detail_place.odb`` (or any database with ``--stage
placed``). On a later database the check reports the growth in cells, area
and utilization against the placed database in the same folder (``--placed``)
and fails if the outline has changed. Note that the core is about 2% smaller
than the die, so the same cells give about one point more over the core than
over the die.

A trunk net is a clock net whose every load is a buffer, an inverter or a
clock gate. Any clock net that also drives a register, an SRAM clock pin or
other logic is a leaf net. For each trunk net the check sums the length of the
routed path segments by layer, and vias add no length. A segment on a layer
other than M6 and M7 counts as pin access when it lies entirely within 1.0 um
(``--allowance``) of the bounding box of one of the net's own pins. Every other
segment off M6 and M7 counts against the rule, and its sum must be zero for
every trunk net. The check fails when there is no trunk net (no tree) or when
a trunk net has no routed wire. It writes ``trunk_layers_DATABASE.rpt`` with
one line for each trunk net, and the leaf wiring for each layer for
information.

The router must be told the rule. The global router applies
``set_routing_layers -signal M2-M7 -clock M6-M7`` to the nets of type
``CLOCK`` that have no register clock pin. That matches the definition of a
trunk net, because the kit's clock gates have no register in their Liberty.
Any lower-layer wire that the detailed router leaves further than the
allowance from a pin fails the check.

The detailed router takes the global router's layers as guidance only, and
this is where the check still fails. On run R4's routed database, before
the ECO, the global route gave 495 of the 502 branch nets guides on M6 and
M7, yet 106 branch nets ended with no wire there, and 350 of the 749 trunk
nets had 832 um of wire on M2 to M5 beyond the allowance. The nets with the
``clock_trunk`` rule and those without it fare alike, at about 1.2 um a
net, and the ECO's full reroute leaves the figure much as it is (843 um).

``flow/clock_route.tcl`` therefore routes the trunk nets alone before every
other net, both in detailed routing and in each ECO pass. It sets the other
nets' guides aside, routes the 749 trunk nets, restores the guides and
routes the rest around the clock wires. On the same global route this gave
815.0 um off M6 and M7, so the signal nets are not what pushes the clock
off its layers. Of that wire, 466 um are straight runs from one pin of the
net to another, 0.9 to 3.7 um long (384 um of them on M3, which joins two
pins in rows above each other), 238 um start at a pin
and end elsewhere, and the rest are short hops on M4 and M5 between two M6
segments. The router joins close pins on the lower layers because that is
shorter than two via stacks to M6. It cannot be kept off those layers for
the clock nets alone: with the signal range set to M6 and M7 for the
clock-only pass, it found no path from 303 pins (``DRT-0255``), because
the via stack to an M1 pin needs the lower layers.
