Integration notes
=================

These notes are for the SoC team that places ``inter`` next to the entropy
decoder and the reconstruction partition. The block is 274.752 x 171.72 um,
uses M1 to M7 for signals and M8 and M9 for power, and has its pins on the
west, north and east edges.

The figures on this page come from the final database of run R16, built
with the RTL of commit 6ec2166 and the flow scripts of commit 0a83b30
(``make signoff``). Each table names its source,
so that the tables can be replaced together after the next run.

Hand-off views
--------------

``make views`` writes the views from the final database (``6_final.odb``,
its SPEF and GDS) into ``build/views``, or into the folder that you give as
``FLOW_VIEWS``. Every corner and mode is written in an OpenROAD session of
its own with only that corner's Liberty loaded, and each session keeps its
log in ``logs``. The whole target took about 14 minutes on four threads in
run R15.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``inter.gds``
     - Layout, as streamed by the flow
   * - ``inter.lef``
     - Abstract with the signal pins, the M9 supply pins and the
       obstructions
   * - ``inter.v``
     - Netlist without fillers, decaps and taps
   * - ``inter.spef``
     - Parasitics of the final database. ASAP7 has one set of extraction
       rules, so the same file serves both corners
   * - ``inter_func.sdc``, ``inter_shift.sdc``
     - Constraints of each mode as read at the slow corner
   * - ``inter_slow.lib``, ``inter_fast.lib``
     - Timing models of the functional mode at SS with the aged derates, and
       at FF
   * - ``inter_MODE_CORNER.rpt``
     - Timing and transition report of one mode at one corner, with that
       corner's derates (aged at slow). It holds the worst paths (setup at
       slow, hold at fast), worst slack and TNS, the worst slack at each
       interface, and the transition, capacitance and fanout checks with
       every violator
   * - ``trunk_layers_6_final.rpt``
     - Length of each clock trunk net by layer, as ``make trunk-layers``
       measures it

The written SDC names the registers that the port delays count from
(``-reference_pin``) and carries the slow corner's derates. To time the block
yourself, read the sources in ``constraints/`` instead, as described under
Constraints.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north
edge. Positions are the pin centres, measured along the edge from the
southwest corner of the block.

.. list-table:: Pin positions (run R15, RTL 6ec2166, flow a8f1cbb)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west
     - ``clk``
     - M4
     - y = 2.99
   * - west
     - ``scan_out[15:0]``
     - M4
     - y = 9.71 to 11.15
   * - west
     - ``test_mode``, ``scan_in[15:0]``, ``scan_en``, ``rst_n``
     - M4
     - y = 32.56 to 34.28
   * - west
     - ``apb_p*``, ``apb_clk``, ``apb_rst_n``
     - M4
     - y = 73.84 to 82.38 (``apb_clk`` at 74.32, ``apb_rst_n`` at 77.29)
   * - west
     - ``pu_valid``, ``pu_ready``, ``pu_data[127:0]``
     - M4
     - y = 87.66 to 166.48
   * - north
     - ``axi_*``
     - M5
     - x = 87.95 to 184.04
   * - east
     - ``pred_*`` and ``mv_*``, interleaved
     - M4
     - y = 7.98 to 93.90

The placer orders the pins within each edge region (see :doc:`physical`,
Pins), so the order inside a group can change from run to run. Take the
positions from ``inter.lef`` of the run that you integrate.

Layers
------

The abstract marks M1 to M9 as obstructed over the whole outline, so the top
can route no wire over the block. The supply pins are the block's own M9
straps: VDD and VSS, 1.6 um wide, 7.2 um apart for each rail, from y = 1.07
to 170.65 um. The clock nets above the leaves run on M6 and M7. In run R16
the trunk-layer report of the views still finds 761.90 um of such wiring on
lower layers, on 310 nets, so this target is open. Of these, 246 are branch
nets where leaf drivers a few um apart are joined, 172 of them on M3 alone.
The others are 46 tap nets, 17 nets of the H-tree arms and one net that the
clock arm stage added (0.26 um on M5). The nets of the trunk level have
none.

Clock
-----

``clk`` and ``apb_clk`` enter on the west edge and each drives its own tree
inside the block (see :doc:`physical`, Clock). ``make clock-tree``
(``scripts/clock_tree.py``) measures the trees on the routed wires as OpenRCX extracts them, one corner
per session. It reads ``constraints/func.sdc`` with the tree marked as built,
so the boundary's driver at the clock port and the grade's derates are
included. The insertion delay of a sink is the late arrival of its active
edge at the register or SRAM clock pin, skew is the largest minus the
smallest insertion delay, and transition is the worst slew on any pin of the
clock network.

.. list-table:: Clock trees (run R16, RTL 6ec2166, flow 0a83b30, ``make signoff``)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Transition (ps)
   * - ``clk``
     - SS
     - 269.9 / 293.8 / 321.0
     - 51.0
     - 48.3
   * - ``clk``
     - FF
     - 185.5 / 201.6 / 219.8
     - 34.3
     - 46.5
   * - ``apb_clk``
     - SS
     - 118.5 / 143.7 / 151.1
     - 32.6
     - 30.9
   * - ``apb_clk``
     - FF
     - 77.4 / 93.6 / 98.9
     - 21.5
     - 28.7

The limits are 350 ps of insertion delay, 80 ps of skew and 50 ps of clock
transition, and both trees meet them at both corners. The other partitions
should match the mean insertion delay of ``clk``, about 294 ps at SS and
202 ps at FF.

Port budgets count from the mean clock arrival at the block's registers,
which ``signoff`` measures at the midpoint of the early and late arrival of
each register:

.. list-table:: Mean clock arrival and port skew (run R16, RTL 6ec2166, flow 0a83b30, ``signoff run``)
   :header-rows: 1

   * - Clock
     - Mean arrival SS / FF (ps)
     - Port skew SS / FF (ps)
   * - ``clk``
     - 267.5 / 187.1
     - 22.2 / 14.9, of 58.8 allowed
   * - ``apb_clk``
     - 130.1 / 86.5
     - 21.5 / 14.1, of 500 allowed

Port skew is the largest distance of a register on a port path from that
mean. Balance the top's tree so that the neighbors' registers see their
clock edge at the block's mean arrival. Every port budget below then holds as
stated.

Ports
-----

Each budget is the time taken outside the block, from the mean clock
arrival at the block's registers. Minimum delays are 0. The slack columns are
what the block leaves at each interface in the functional mode, with the
budgets as input and output delays: setup at SS with the aged derates, and
hold at FF.

.. list-table:: Port budgets and interface slack (run R16, RTL 6ec2166, flow 0a83b30, ``make views``)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``pu_valid``, ``pu_data``
     - ``clk``
     - 470 ps
     - 5 ns
     - 358.1
     - 12.4
   * - ``pu_ready``
     - ``clk``
     - 470 ps
     - 5 ns
     - 300.0
     - 93.6
   * - ``axi_*`` inputs
     - ``clk``
     - 640 ps
     - 5 ns
     - 170.7
     - 16.1
   * - ``axi_*`` outputs
     - ``clk``
     - 640 ps
     - 5 ns
     - 251.7
     - 50.4
   * - ``pred_ready``, ``mv_ready``
     - ``clk``
     - 530 ps
     - 5 ns
     - 34.0
     - 20.0
   * - ``pred_valid``, ``pred_data``, ``mv_valid``, ``mv_data``
     - ``clk``
     - 530 ps
     - 5 ns
     - 157.4
     - 45.0
   * - ``apb_p*`` inputs
     - ``apb_clk``
     - 5 ns
     - 5 ns
     - 4786.4
     - 10.7
   * - ``apb_p*`` outputs
     - ``apb_clk``
     - 5 ns
     - 5 ns
     - 4685.7
     - 73.1
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``, and ``apb_clk`` for chain 15
     - half the period (588 ps), 5 ns for chain 15
     - 5 ns
     - 17.6
     - 14.4

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. The
resets have no budget: a ``set_max_delay`` of one period of their own clock
bounds each of them, and they have no hold check. The crossings between
``clk`` and ``apb_clk`` are bounded alike to the shorter period, without clock
latency and without a hold check.

Every data output is driven from a register with no logic between, only
buffers and the inverter that the scan flop's inverted output needs.
``pu_ready``, ``pred_valid``, ``mv_valid`` and ``apb_pready`` pass one more
gate, the AND with the domain's synchronized reset. The latest arrival at
``pu_ready`` and ``pred_valid`` therefore starts at the core's reset
synchronizer and not at the handshake register. ``axi_arvalid`` and
``axi_rready`` also fall as soon as ``rst_n`` falls, through the asynchronous
clear of the AXI reset synchronizer. OpenSTA does not time paths through
preset and clear arcs unless you enable them, so neither the reports nor the
timing models contain that path.

Every input is registered before any logic, except ``pred_ready``,
``mv_ready`` and ``axi_arready``. These drive the load enables of their
output registers, and so reach clock gate enables and FIFO counters before a
register. In run R16, ``pred_ready`` and ``mv_ready`` leave the least setup
slack of the block's inputs (34.0 and 43.2 ps at SS). The enable path behind
``axi_arready`` is short, and its arc lies among those of the registered
inputs.

Constraints
-----------

There is one SDC for each mode. Read it from the project's root, after the
netlist is linked:

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Test controls
   * - functional
     - ``constraints/func.sdc``
     - ``clk`` 1176 ps, ``apb_clk`` 10 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - scan shift
     - ``constraints/shift.sdc``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Times are in ps and capacitances in fF. Set the Tcl variable
``clock_tree_built`` to 1 before you read an SDC on a database with a clock
tree: the clocks are then propagated, and every port delay counts from the
register nearest the mean clock arrival (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``). Without it the clocks are ideal.

The grade's derates and transition limits are in ``constraints/grade.tcl``,
which ``scripts/grade.py`` writes from the installed kit (``make grade``). The
SDC picks the slow, typical or fast set from ``SIGNOFF_ROLE`` (a Tcl or
environment variable) or ``FLOW_CORNER_ROLE``, and takes the slow set when
neither is given. Read one corner per session, because OpenSTA holds one set
of derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, late / early
     - Nets, late / early
     - SRAMs, late / early
   * - slow (SS, aged)
     - 1.10 / 0.95
     - 1.05 / 0.95
     - 1.20 / 0.85
   * - typical, fast
     - 1.05 / 0.95
     - 1.05 / 0.95
     - 1.15 / 0.85

Every clock has a transition limit of 50 ps and every data net one of 80 ps.
The setup uncertainty is 35 ps and the hold uncertainty 10 ps.

Timing models
-------------

Each model is one cell, ``inter``, in a library of its own (``inter_slow``,
``inter_fast``). It has a setup and a hold arc for every input that reaches a
register, a clock-to-output table for every output that a register drives,
and the clock tree's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk`` and ``apb_clk``. Ports that reach no
register, the unused inputs and the outputs tied to a constant, have no arc.

``write_timing_model`` sets the SDC's derates aside while it measures, and
counts the driver of each data input into its checks. ``flow/views.tcl``
therefore takes every setup, hold and clock-to-output value from the block's
own derated paths at that corner, so the slow model carries the aged derates
and the fast model the 5% derates of FF. The data of a setup or hold arc
count from the first pin inside the block. The boundary's driver sets the
input slew, but its delay is left out, because your own driver adds it at
the top. The clock arcs count from the clock pin with no driver, for the same
reason. Each clock-to-output table is moved to the block's arrival at the
4 fF boundary load and keeps the slope of the output driver for other loads.
The clock tree arcs are the model writer's own, without derates.

Note the following when you use the models:

* The arcs already contain the block's derates. Exempt the model from the
  top's cell derates, for example with ``set_timing_derate -early
  -cell_delay 1.0 [get_lib_cells inter_slow/inter]`` and the same with
  ``-late``, or its delays are derated twice.
* The slow model gives the latest clock-to-output and the fast model the
  earliest, because the top checks hold with the fast model. Setup at FF
  through a block output is therefore optimistic by the spread between the
  two (up to 169.3 ps in run R16, see below).
* Time the models with propagated clocks. With ideal clocks OpenSTA moves the
  model's clock pin earlier by its clock tree arc, as if the block's
  registers sat at the leaves of the top's tree.

``make model-check`` (``scripts/model_check.py`` with
``scripts/model_check.tcl``) reads each model back in OpenSTA and compares it
with the block. For each corner it times the block on the final SPEF with
``constraints/func.sdc``, one corner loaded, and measures every port arc as
the model defines it. It then instantiates the model in a wrapper netlist,
drives and loads it as ``constraints/boundary.tcl`` does, and measures the
same arcs through the model. It reports the largest difference for each port
group and arc, writes ``model_check_CORNER.rpt`` with every arc, and fails
when an arc differs by more than 5 ps (``--tolerance``), when either side has
an arc that the other lacks, or when a session does not finish. It takes the
views from ``build/views`` (``MODEL_VIEWS``) and about 4 minutes a corner
(run R15).

.. list-table:: Model check, largest difference, model minus block (run R16, RTL 6ec2166, flow 0a83b30, ``make model-check``)
   :header-rows: 1

   * - Ports
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Clock-to-output SS / FF (ps)
     - Latest minus earliest output at FF (ps)
   * - ``pu_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 116.0
   * - ``axi_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 77.1
   * - ``pred_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 169.3
   * - ``mv_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 87.9
   * - ``apb_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 64.2
   * - ``scan_*``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 61.1
   * - ``rst_n``
     - 0.0 / 0.0
     - no arc
     - no arc
     - no arc

The models agree with the block to the rounding of the Liberty file, because
they are set from the same paths. The check guards the file and its reading:
a setup arc of ``pu_valid`` moved by 50 ps in a copy of the slow model fails
it (``pu_* setup +50.0``, seen on the views of run R6). The last column is the spread that the fast model
leaves out. The largest, at ``pred_valid``, comes from the reset AND: its
latest path starts at the reset synchronizer and its earliest at the FIFO's
output register.

Power
-----

VDD and VSS are fed from bumps over the block, on M9. The bumps stand on a
grid of 25 um in x and 50 um in y, with the two rails alternating along each
row and column, so that the bumps of one rail are 50 um apart. The grid is
centred on the die:

.. list-table::
   :header-rows: 1

   * - Bump row (y, um)
     - VDD bumps (x, um)
     - VSS bumps (x, um)
   * - 35.86
     - 12.38, 62.38, 112.38, 162.38, 212.38, 262.38
     - 37.38, 87.38, 137.38, 187.38, 237.38
   * - 85.86
     - 37.38, 87.38, 137.38, 187.38, 237.38
     - 12.38, 62.38, 112.38, 162.38, 212.38, 262.38
   * - 135.86
     - 12.38, 62.38, 112.38, 162.38, 212.38, 262.38
     - 37.38, 87.38, 137.38, 187.38, 237.38

Each pad is 16 um wide and lands on the M9 straps of its own rail, which are
1.6 um wide and repeat every 7.2 um per rail. Each strap under a pad is one
feed point, at the strap's centre and the bump row, which gives 34 points
for VDD and 32 for VSS. ``make feed-points`` prints them in the form that
the sign-off configuration's ``[power]`` table takes. The static drop inside
the block is judged from these points, so a bump pattern that moves them
must be run again.

.. list-table:: Power and static drop (run R16, RTL 6ec2166, flow 0a83b30, ``signoff run``)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the testbench workload (``workload``, functional mode, TT)
     - 80.5 mW
   * - Static drop on VDD, fed at the bumps
     - 12.6 mV, 1.80% of 0.7 V
   * - Static drop on VSS, fed at the bumps
     - 14.0 mV, 2.00% of 0.7 V

The limit is 3% of the supply on each rail, for the block and the levels
above it together, because their drops add. The block takes 1.80% on VDD
and 2.00% on VSS, which leaves 1.20% (8.4 mV) and 1.00% (7.0 mV) for the
bumps, the package and the SoC's own grid. Each figure that involves an SRAM
is an estimate. The SRAMs have typical-only Liberty views, and their power is
what those views state. That is more than the partition hand-off
requirements assume for IR (section SRAMs: 19.5 mW for the 13 macros), so
the drop was computed on the larger figure. Of R16's 80.5 mW, the SRAMs take
51.0 mW and the clock network 17.7 mW, and 2.1 mW is leakage.

Resets
------

``rst_n`` is also the ARESETn of the AXI read link. The fabric's side of the
link must be reset by the same signal, because the block drops every
outstanding read when ``rst_n`` asserts and a late beat would otherwise fill a
new miss. ``apb_rst_n`` resets only the APB side. Both edges of each pin are
synchronized inside the block, so each clock must run while its reset is
low, for at least three cycles. The block enters reset on the second rising
edge after the pin falls.

At power-on both resets must be low, and ``rst_n`` must stay low until
``apb_rst_n`` has been low for at least five rising edges of ``apb_clk``.
The commit request and open registers power up in any state, and a core
that leaves reset before the APB side has cleared them takes the power-up
request as a commit: ``pu_ready`` rises with no ``CTRL`` write, and the collocated
prefetch reads from the power-up ``COL_BASE``. After power-on, either pin may
be asserted alone at any time.

Scan
----

The block has 16 chains, each from ``scan_in[n]`` to ``scan_out[n]``, with
their ports, ``scan_en`` and ``test_mode`` on the west edge. Chains 0 to 14
hold the ``clk`` registers and are balanced to within one flop. Chain 15
holds the ``apb_clk`` registers and is shorter. In run R16 the 16 chains hold
17,728 scan flops. Shift both clocks at 100 MHz with ``scan_en`` and
``test_mode`` high (``constraints/shift.sdc``). The data inverts at every
flop. In the functional mode ``scan_in[14:0]`` and ``scan_out[14:0]`` have
half the core period on each side of the block, and chain 15 half the APB
period.
