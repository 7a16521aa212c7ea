Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. The fix is now part of the specification,
and the last column names the testbench run (``+test=NAME``), model or flow
run that covers it. A run that is listed but does not pass yet is shown in
the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - A commit for the next picture reuses reference buffer 0 at a new base
       address. The first tile finds every tag resident and reads the old
       picture. A commit taken mid-picture mixes two pictures' reciprocals
       and bases.
     - serious
     - A commit is taken only between pictures, with the pipeline and AXI
       reads empty. It clears every tag valid bit. The first PU of a picture
       waits for a newer commit.
     - ``commit``
   * - DR2
     - ``apb_rst_n`` asserts while the core copies the registers after a
       commit, and the core copies defaults. After an APB reset and then a
       core reset, the core would fetch defaults.
     - serious
     - Config registers have no reset. ``apb_rst_n`` resets only bus state,
       the commit request and status. The core copies once, on the
       synchronized request. After a core reset ``pu_ready`` waits for the
       next commit. A config write while a commit is pending gets
       ``apb_pslverr``.
     - ``apb_reset``, ``core_reset``, ``commit``
   * - DR3
     - LCU *k* writes its bottom motion to column 8k+7 of the above-row SRAM,
       and LCU *k+1* then reads its above-left neighbor from that column and
       gets the wrong row.
     - serious
     - Each LCU loads its above strip (columns 8k-1 to 8k+8) into registers
       at its start. The last column's write waits until the next LCU in the
       same row has loaded its strip.
     - ``wide``
   * - DR4
     - ``rst_n`` falls mid-cycle while ``pu_valid`` and ``pu_ready`` are high.
       The synchronous-reset ``pu_ready`` stays high to the next edge, and the
       PU is dropped. The same holds for ``axi_rready`` and ``apb_pready``.
     - serious
     - Every ready and valid output is ANDed with its domain's synchronized
       reset, which asserts asynchronously.
     - ``core_reset``, ``apb_reset``
   * - DR5
     - The horizontal pass reads all four luma banks in every cycle, so a fill
       beat either stalls it or waits for the pass to end.
     - serious
     - The pass reads each window row once into a row register, at most two
       reads per bank per four-cycle row. Fills are written from a fill
       buffer in the free cycles, the pass first.
     - Murphi pipeline model (``make model``), ``fill_pass``
   * - DR6
     - With input and output registers on the collocated SRAM and a reciprocal
       that depends on the collocated entry, the lookup lands at C8 or C9
       against the 8-cycle limit.
     - serious
     - FIFO bypass when empty, no input register on the collocated wrapper,
       scale factors stored with each entry, tag compare in one cycle. Lookup
       at C6.
     - RTL assertion in ``inter`` and port-level bound in ``direct``; placed
       timing of the path at SS
   * - DR7
     - A dual-hypothesis block takes both vectors from list 0. With the cache
       indexed by list, both windows map to the same entries and a warm
       block never hits.
     - serious
     - The cache is indexed by hypothesis, and the reference-buffer tag
       tells the pictures apart.
     - ``dual_sym``
   * - DR8
     - The shipped ``fakeram_256x64`` and ``fakeram_256x128`` models OR new
       data into old, so a rewritten word reads wrong.
     - serious
     - Plain-overwrite models of all three macros on their LEF pins, used in
       RTL and netlist simulation.
     - every testbench run (the cache banks are rewritten in ``modes`` and
       ``fill_pass``), on the RTL and the synthesized netlist; the final
       netlist of R2 fails gate-level simulation for another cause (open)
   * - DR9
     - The limits leave clock transition at 80 ps at SS and FF and accept a
       slow corner without the aging derate.
     - serious
     - The grade script writes ``set_max_transition`` of 50 ps on clock paths
       and the aged slow-corner derates into the SDC.
     - ``signoff run --early`` on the placed database (SDC as read), the
       aged reports of ``make views`` on run R2, and the whole run of R2,
       whose clocks and electrical checks judge the 50 ps limit (missed,
       open)
   * - DR10
     - An ICGx1 reaches 50 ps of transition at about 3 fF at SS, so a gate
       driving a register group is far over the limit.
     - serious
     - Each gate is copied for every group of at most eight registers and
       sized ICGx3 or ICGx5, and drives them directly. The free registers
       sit behind leaf buffers at the same depth.
     - ``make clock-tree`` at both corners: on R1's placement wires the leaf
       nets passed and the H-tree's upper nets did not; on R2's extracted
       parasitics clock-gate copies whose registers straddle the above-row
       SRAMs reach 288.6 ps, so the copies also need a span limit (open)
   * - DR11
     - An RVT or LVT clock tree from the southwest pin is over the 350 ps
       insertion limit.
     - serious
     - SLVT clock buffers and gates, first trunk buffer within 50 um of the
       pin, budget of 75, 100 and 100 ps for trunk, H-tree and leaf.
     - ``make clock-tree`` at SS: 404.4 ps on R1's placement wires, 524.6
       ps on R2's extracted parasitics, still over the limit (open)
   * - DR12
     - The cell estimate had no hold buffers for the SRAM inputs and scan
       paths.
     - minor
     - About 15% carried in the estimate, rows left free at the SRAM pin
       edges.
     - runs R1 and R2: the hold padding after the tree took 11,580 BUFx2 in
       R1; with the scan chains stitched again leaf by leaf and the kit's
       hold cells it took 2,959 cells in R2, and the block grew from 51.9%
       to 55.5%
   * - DR13
     - The luma column is 84 um of banks, a 14 um gap and a 42 um SRAM, and
       the crossbar reaches about 84 um.
     - minor
     - Floorplan band restated with those heights.
     - floorplan run and layout picture
   * - DR14
     - A core reset alone with reads outstanding: a late beat from a fabric
       that was not reset would fill the first new miss's line.
     - minor
     - ``rst_n`` is the link's ARESETn (integration notes). The testbench's
       AXI model drops its reads at ``rst_n``.
     - ``core_reset``
   * - DR15
     - A 32x32 bi-predicted unit's 39-row window exceeds the 32 rows held per
       hypothesis, so its lower tiles refetch lines.
     - minor
     - Kept. It costs throughput on large blocks only. The specification
       gives the figure.
     - ``large``
   * - DR16
     - The horizontal-pass SRAMs hold one tile, 92 of 256 words.
     - minor
     - Kept. The memory sizes are the requirements'.
     - none needed
   * - DR17
     - The first PU of picture n+1 arrives directly behind the last PU of n
       and waits in the PU FIFO for a newer commit, while the core takes a
       commit only with the FIFO empty. Neither moves, and config writes get
       ``apb_pslverr``.
     - serious
     - The core also takes a commit when the FIFO holds at its head the
       first PU of a picture (``pic_start``) and everything ahead of it has
       drained.
     - ``commit`` segment 2, commit written before and after that PU
   * - DR18
     - With every ready input registered before logic, a valid/ready output
       either repeats beat A when ready is 0 then 1 then 1, or loses it. A
       repeated AR returns an extra burst into the wrong cache entries.
     - serious
     - ``pred_ready``, ``mv_ready`` and ``axi_arready`` drive the load enable
       of their output register directly. The other inputs stay registered.
     - ``stalls`` segment 3 (ready patterns 0,1,1 and 1,0,1 and alternating),
       repeated-AR check in every run
   * - DR19
     - No PU field marks a picture boundary. A pause in the PU stream in
       mid-picture empties the pipeline, and a pending commit would be taken
       there, so the rest of the picture uses the next picture's references.
     - serious
     - ``pu_data`` carries ``pic_start`` and ``pic_end``. A commit is taken
       only after a core reset, after a PU with ``pic_end``, or with a
       ``pic_start`` PU waiting at the FIFO head.
     - ``commit`` segment 2 (pause of 400 idle cycles with a commit pending)
   * - DR20
     - Intra blocks are not sent, so the above-row store keeps the motion of
       two LCU rows up, and a later PU takes it as its above predictor.
     - serious
     - The entropy decoder sends every intra block as an intra PU, which
       marks its area's motion unavailable and gives no fetch or prediction.
     - ``wide`` segment 1 (three LCU rows with intra blocks between motion)
   * - DR21
     - An asynchronously asserting reset pulls ``pu_ready`` or
       ``apb_pready`` low at any point of the cycle, inside the setup window
       of a neighbor that keeps running.
     - serious
     - Both edges of each reset are synchronized, and the port ANDs use the
       same synchronized reset as the logic behind them. The AXI outputs
       alone fall with the pin, because the fabric shares the reset.
     - every run (handshake outputs sampled early and late in each cycle),
       ``core_reset``, ``apb_reset``
   * - DR22
     - An APB reset cancels a pending commit, software rewrites the table,
       and the core then acts on the remembered request edge and copies a
       mixture of old and new registers.
     - serious
     - The core acts on the level of the synchronized request when it is
       ready to copy. A request that has fallen is dropped.
     - ``apb_reset`` segment 2
   * - DR23
     - The clock tree's non-default rule at twice the minimum width (0.064
       um) is not a legal wire on M6 and M7: the LEF allows 0.032, 0.16,
       0.288 um and wider, wide wires need 0.072 um of spacing, and the DRC
       deck bars even multiples of the minimum width.
     - serious
     - ``clock_trunk`` is 0.16 um wide with 0.08 um spacing, on the trunk,
       arm and tap nets only.
     - run R3: detailed routing ended with no violation, and the drc item
       finds no M6 or M7 width class (two V1.S.2 markers elsewhere)
   * - DR24
     - One buffer at the H-tree's root drives the whole H, about 306 um and
       71 fF with its four loads: 53 ps of stage delay and 63 ps of
       transition at the quarter buffers at SS, over the 50 ps limit.
     - serious
     - One arm buffer for each quarter at the centre, and one for each
       sixteenth at each quarter's centre, so that every net carries one arm.
     - run R3: ``make clock-tree`` on the final database, insertion 325.0 ps
       and skew 46.2 ps at SS; the arms into the quarter buffers still
       reach 70.7 ps of transition (open)
   * - DR25
     - A BUFx12f branch driving ten ICGx8DC (59 fF of pins) over 58 um
       reaches 60 ps of transition at SS.
     - serious
     - Branches are BUFx24 (43 ps with ten ICGx8DC).
     - run R3: leaf-driver inputs reach 50.8 ps at SS (``make clock-tree``)
   * - DR26
     - About 3,000 leaf drivers need some 30 taps, so parallel taps are the
       normal case, and a quarter buffer driving 12 to 16 taps reaches 53 to
       57 ps of transition.
     - serious
     - Each sixteenth is driven by its own arm buffer at the quarter's
       centre, and a sixteenth's taps share its branches evenly.
     - run R3: tap inputs 49.1 ps at SS, branch inputs up to 67.8 ps on the
       tap nets (open)
   * - DR27
     - Only the maximum load of each level is limited, so a lightly loaded
       path (one branch under a tap, one leaf under a branch, one register
       on a leaf) arrives about 80 ps before a fully loaded one at SS, the
       whole skew limit.
     - serious
     - Taps share their branches evenly. Slowing early branches by a
       smaller buffer was tried and made them faster, so no balance step
       is in the tree; the skew is measured on routed parasitics.
     - run R3: ``make clock-tree``, skew 46.2 ps at SS and 41.9 ps at FF
   * - DR28
     - Some H-tree buffer positions fall on macros (the southwest quarter
       centre on ``u_above_odd``, taps on the first-hypothesis SRAMs and the
       chroma banks), so those arms are no longer equal.
     - minor
     - Kept: each buffer moves to the nearest edge of the macro's halo,
       which changes its arm by a few ps.
     - run R3: ``make clock-tree``
   * - DR29
     - The tall SRAMs' clock pins sit at the top of their pin edge, while
       their wrapper registers run down the whole edge and hang on other
       branches, so the skew between an SRAM and its registers is limited
       only by the whole tree.
     - minor
     - Kept: the SRAM paths are timed with the tree's real latencies at
       both corners.
     - run R3: sign-off slack item
   * - DR30
     - The clock pin is on M4, so the port net and the SoC's spine run below
       M6 at the boundary.
     - minor
     - Kept: the pin edges and layers are the pin plan's (M4 on the west
       edge); the port net runs 6 um to the first trunk buffer.
     - trunk-layer check (the port net counts as trunk wire)
   * - DR31
     - At power-on the commit request register starts in any state and is
       cleared only by the synchronized APB reset, two ``apb_clk`` edges
       (up to 30 ns) after the pin falls. A core reset released earlier lets
       the core take a power-up request as a commit of the power-up
       configuration and raise ``pu_ready`` with no commit written. Found in
       gate-level simulation from a random start, which fails in one start
       of 32; the synthesized netlist and the RTL fail the same way from
       the same start.
     - serious
     - The interface requires ``rst_n`` to stay low until ``apb_rst_n`` has
       been low for three ``apb_clk`` edges, and the testbench's power-on
       sequence follows it. The RTL is unchanged; clearing the request
       asynchronously would need a non-scan register.
     - the sign-off gatesim item on both netlists (random starts)
   * - DR32
     - The six-level tree gives a dense sixty-fourth one arm for every four
       taps, and all of a sixteenth's arm buffers hang on the one 55 um arm
       into it, with no bound on their number. Eight loads on that arm
       reach 52.4 ps at SS, and an arm end moved 10.4 um off a macro
       reaches 50.2 ps with six loads.
     - serious
     - Not yet fixed in the tree script. The built tree's worst arm into the
       sixty-fourths reads 45.2 ps on the placed estimate, and its routed
       figure is in the run record. The fix is one arm from the quarter for
       every four such buffers, and a stop in the script when a net above
       the leaves exceeds its load or length.
     - run R4: ``make clock-tree`` on the final database
   * - DR33
     - The skew and insertion figures of the budget come from one typical
       path. A lone leaf (one tap, one branch, one leaf driver, one
       register) arrives 49 ps before it, and a fully loaded path with
       every centre moved off a macro about 13 ps after it, so the margins
       are 19 ps of skew and 11 ps of insertion, not 37 and 24.
     - minor
     - Kept: neither limit is broken in these cases, and the routed skew
       and insertion of every sink are measured.
     - run R4: ``make clock-tree``
   * - DR34
     - The budget's transition column does not follow from the nominal
       segment lengths (77 um with one load gives 30.5 ps on the stated
       wire, not 44 ps), because the built tree's nets run longer than the
       centre-to-centre distances.
     - minor
     - The column is the estimate of the built tree, and the text says so.
     - run R4: ``make clock-tree``, per level
   * - DR35
     - The tree script and the document disagree: a script comment still
       gives the 0.16 um rule a fifth of the minimum width's resistance, the
       trunk step exceeds 80 um once the span passes 233 um, and the
       grouping comment says that no span is wider than a macro although
       the branch span is 40 um.
     - minor
     - The comments are corrected: the rule's width gains nothing in the
       extraction, a trunk segment can pass the step by up to 7% with
       three stages (77 um at this outline), and a branch group can reach
       across a macro. The tree is unchanged.
     - run R5 builds the same tree as R4
   * - DR36
     - An SRAM whose clock came from a clock gate would join that gate's
       register groups and be driven by an ICGx3 (97 ps at its 25 fF pin).
     - minor
     - Not the case here: all 13 SRAM clock pins are on the root net, each
       with its own BUFx12f (``cts: clk has 2796 leaf drivers ... 13 at
       SRAMs``).
     - run R4 clock tree log
   * - DR37
     - Change to the AVS2 rules (the commit open register): both the open
       register and the core's acknowledge power up at 1, and ``apb_rst_n``
       falls in the setup window of an ``apb_clk`` edge, so the open
       register clears on the fourth edge. A core released after three
       edges still sees the commit open while it holds none, takes the
       power-up registers and raises ``pu_ready``.
     - serious
     - At power-on ``rst_n`` stays low until ``apb_rst_n`` has been low for
       five ``apb_clk`` edges (interface and integration notes).
     - every run's power-on sequence (five or more edges)
   * - DR38
     - Change to the AVS2 rules: a 32x32 B-picture direct PU whose first
       quarter has a valid collocated entry and whose second has none. The
       plan did not say whether the second quarter waits for the fallback
       predictors or how it shares the scaling lanes with them.
     - serious
     - The first quarter's motion update waits for the fallback, so every
       later quarter is taken after it is in place and the lanes are free.
       Stated in the specification.
     - ``direct`` ``seg6`` (quartered direct PUs in five patterns of valid
       and intra entries, on a cold and a warm cache, and three pictures
       that open LCU row 1)
   * - DR39
     - Change to the AVS2 rules: a B-picture direct PU on an intra
       collocated block takes the spatial predictors and reaches its first
       lookup in C17, outside the 8 cycles that the requirements set for a
       temporal-direct PU. The standard derives it inside its temporal
       direct process.
     - serious
     - Open, a listed miss (specification, README, ``signoff/pending``
       row ``direct-lookup``). The fallback reads A, B and C/D of each
       list one after the other through the store's single read port and
       scales them on two of the four lanes (C3 to C12), so its block
       register loads in C15 and its first lookup is in C17; at the first
       PU of an LCU it also waits for the LCU's start, and looks up in C25
       in the first LCU row and in C33 or C34 below it. Three ways to reach
       C8 were worked out: a per-picture factor table with three read
       rounds on the four lanes (about 670 um2 placed, high timing risk),
       scaled copies of the neighbors kept with the motion field (about
       1,700 to 2,100 um2), and three read ports with twelve lanes (about
       4,300 um2). None fits the fixed outline at 53% utilization, which
       leaves about 90 um2.
     - ``direct`` ``seg2``, ``seg6`` and ``seg7`` (each fallback PU timed
       at the ports against its own figure; ``inter_direct_lookup_checks``
       prints each one's lookup cycle as the miss)
   * - DR40
     - Change to the AVS2 rules: a B picture of two slices. The standard
       takes the neighbors above the slice's first LCU row as unavailable,
       the plan as available, so a PU there gets another predictor.
     - serious
     - The PU format carries no slice boundary. Pictures of one slice,
       asymmetric partitions and PUs smaller than 8x8 are stated as outside
       the block, with the standard's other tools that the format lacks.
     - specification, Function
   * - DR41
     - Change to the AVS2 rules: in four-state simulation the Gray count has
       no reset, so its step logic could keep it unknown after power-on.
     - minor
     - Not the case: in reset each bit clears once every bit below it is
       clear, which settles from unknown bits too. The four-state run shows
       the count known after reset.
     - ``make four-state``
   * - DR42
     - Change to the AVS2 rules: the 16 x 24-bit lanes and the factor
       multipliers add about 4,900 cells, and the utilization at the fixed
       outline is not checked again.
     - serious
     - The placed utilization is measured again on the new RTL: 54.4% in
       the first probe, and 52.8% in run R13 once the derivation's lanes
       were put in carry-save form and the averaging path took 10-bit
       samples, inside the 52% and one point that ``make utilization``
       allows.
     - flow probe and run R13, ``make utilization``
   * - DR43
     - Change to the AVS2 rules: the 32x32 refetch figure (24 luma and 36
       chroma lines) does not follow from the cache index. Within a
       hypothesis no luma line is refetched.
     - minor
     - The figure is withdrawn. The specification says only that chroma
       refetches, and the bench's ``large`` run gives the unit's time.
     - ``large``
   * - DR44
     - Change to the AVS2 rules: the claim that saturation agrees with the
       standard's decoders. davs2 wraps a scaled vector beyond 16 bits.
     - minor
     - The block saturates, as uavs2d does. The specification says so. No
       conforming stream reaches that range.
     - ``modes`` (saturated vectors)
   * - DR45
     - Change to the AVS2 rules: the scaling lanes' operand format and the
       rounding constant of each rule are not stated, and m = -32768 is not
       named as a test.
     - minor
     - The rules are exact in the model, and the bench compares every vector
       word. The lane's form is an implementation choice of the RTL.
     - ``modes``, ``direct``
   * - DR46
     - Change to the AVS2 rules: "a count that stands for two ``apb_clk``
       cycles or more is always shown" fails at exactly two cycles.
     - minor
     - Corrected to more than two cycles.
     - ``core_reset``
   * - DR47
     - Sign-off of run R13: the RTL match (``rtl``) fails. Yosys's FSM pass
       recodes the state registers ``u_mv_derive.seq_q`` and ``f_kind_q``
       into three flip-flops each, and five flip-flops without a reset that
       every load sets to 1 (``arlen_q[1:0]`` of the AXI master,
       ``last_row_q[1]`` of the luma reader, ``seq_last_column_q[2:1]`` of
       the derivation) are tied to 1 by synthesis. None has a partner of the
       RTL's name, and 200 next states and ``axi_arlen[1:0]`` behind them
       differ from the RTL's.
       Listing them under the check's ``[[retimed]]`` leaves them to random
       cycles that never reach them.
     - serious
     - Synthesis keeps the RTL's state encoding (``-nofsm``), and the three
       registers get a reset to 0, which changes nothing after their first
       load. The outputs do not change: ``axi_arlen`` is read only with
       ``axi_arvalid``. Needs a new layout.
     - ``signoff run --only rtl``, bench
