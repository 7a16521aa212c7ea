Verification
============

The top-level testbench ``inter_tb`` checks ``inter`` at its ports only. It
instantiates the design once, as ``dut``, with its default parameters. It
drives PUs and an APB program taken from case files, serves the AXI reads from
a memory model, and compares every prediction beat and vector word with the
outputs that the Python reference model wrote for the same case. It also
checks the handshake rules of every port. The reference model implements
:doc:`specification`, section "Function", and the testbench was written from
:doc:`interface` and :doc:`specification` without reference to the RTL.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/inter_tb.sv``
     - Top module ``inter_tb``: clocks and resets, case file reader, PU
       feeder, output checkers, protocol checks, APB program interpreter,
       reset sequences, watchdog and figures.
   * - ``tb/axi_mem_model.sv``
     - AXI4 read slave (``axi_mem_model``) with random latency, interleaved
       IDs, back-pressure, and the request checks of the AXI link.
   * - ``tb/apb_master.sv``
     - APB4 master (``apb_master``) that runs one access at a time, and the
       checks of the APB slave outputs.
   * - ``tb/tb.mk``
     - Make targets ``bench`` and ``bench-one``.

The bench uses only what Verilator 5 accepts with ``--binary --timing``. It
uses no DPI, writes no file, and reads the case files with ``$fopen`` and
``$fgets``. Every run ends with the line ``BENCH PASS`` or ``BENCH FAIL:``
followed by the reason.

Running the bench
-----------------

``make bench`` builds the bench with Verilator (4 jobs at most) into
``build/tb`` and runs the twelve runs one after the other. It prints one line
per run with its run time and verdict, followed by any figure that the run
printed. The log of each run is kept as ``build/tb/<run>.log``. To repeat one
run, use ``make bench-one TEST=<run>``, and add plusargs with
``TB_ARGS="+seed=7"``.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=<run>``
     - ``workload``
     - Run name. The bench reads ``tests/cases/<run>/``.
   * - ``+period_ns=<ns>``
     - 1.176
     - Period of ``clk``.
   * - ``+cases=<folder>``
     - ``tests/cases``
     - Folder that holds the case folders.
   * - ``+seed=<n>``
     - simulator's seed
     - Seed of the random delays and back-pressure.
   * - ``+max_cycles=<n>``
     - 3,000,000
     - Upper limit of a run in ``clk`` cycles.

``apb_clk`` has a period of 10 ns and its first rising edge at 3.217 ns, so
its edges move against the ``clk`` edges through the run. Both resets are
asserted together 0.2 ns into the run, before the first clock edge, and no
output is judged before that. ``rst_n`` is released 16 ``clk`` cycles later
and ``apb_rst_n`` at the next ``apb_clk`` cycle, each at an offset inside the
cycle.

Case files
----------

The reference model writes one folder per run, ``tests/cases/<run>/``. It
holds one or more segments, ``seg0/``, ``seg1/`` and so on, which the bench
runs in order without a reset between them, except in the core reset run.
Every file holds one hexadecimal word per line, without prefix. Empty lines
and lines that begin with ``#`` or ``//`` are skipped. Any other line that is
not a hexadecimal word fails the run, as do a missing file and a word count
that differs from ``counts.hex``.

.. list-table:: Files of a segment
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``counts.hex``
     - 32 bits
     - Five words: the number of APB operations, PUs, prediction beats,
       vector words and collocated entries, in that order.
   * - ``apb.hex``
     - 64 bits
     - The APB program (see below).
   * - ``pu.hex``
     - 128 bits
     - The PU words in input order, in the format of :doc:`interface`.
   * - ``pred.hex``
     - 128 bits
     - The expected prediction beats in output order.
   * - ``mv.hex``
     - 64 bits
     - The expected vector words in output order.
   * - ``col.hex``
     - 64 bits
     - Collocated field entries. Entry *k* lies at byte address
       ``COL_BASE + 8k``. The file may be left out when its count is 0.

The bench checks that the files agree with each other: the PUs that are not
intra must give as many prediction beats as ``pred.hex`` holds (a PU of
*w* x *h* luma samples gives ``3wh/16`` beats), and the vector words must
carry exactly one ``last`` flag per PU.

Bits 63:56 of an APB program word give the operation, bits 43:32 the register
address and bits 31:0 the data.

.. list-table:: APB operations
   :header-rows: 1

   * - Code
     - Operation
   * - 0x00
     - End of the program.
   * - 0x01
     - Write the data to the address with all byte strobes. The access must
       end with ``apb_pslverr`` low.
   * - 0x02
     - Commit: write 1 to ``CTRL``, then read ``STATUS`` until bit 0 is 0.
   * - 0x03
     - Wait until the data gives the number of PUs of this segment that
       the design has taken. This ties the configuration of the next picture
       to the PU stream.
   * - 0x04
     - Write as 0x01, but the access must end with ``apb_pslverr`` high. It is
       used while a commit is pending, right after a 0x05.
   * - 0x05
     - Write 1 to ``CTRL`` and go on at once, leaving the commit pending.
   * - 0x06
     - Read the address and compare all 32 bits with the data.

A run folder may also hold ``case.hex``, a few 32-bit words read by the
``apb_reset``, ``core_reset`` and ``direct`` runs as described under each run.

The memory model serves every address from a fixed hash. The 16-bit word at
the even byte address *a* holds

``hash16(a) = ((((a >> 1) mod 2^32) * 0x9E3779B1) mod 2^32) >> 16``

so sample *j* of the beat at the 16-byte aligned address *A* is
``hash16(A + 2j)``. The design uses bits 9:0 of each sample. The collocated
region, from ``COL_BASE`` to ``COL_BASE + 8 * n_col``, returns the entries of
``col.hex`` instead, two to a beat with the even entry in the low half. The
bench takes ``COL_BASE`` from the last writes to 0x020 and 0x024 in the
segment's program, and keeps the previous segment's value when there are
none.

Stimulus
--------

The PU feeder sends the PUs of the segment in order and holds ``pu_valid``
with the same PU until ``pu_ready`` takes it. Between PUs it leaves random
gaps. The APB program runs at the same time in the ``apb_clk`` domain, so PUs
of the next picture wait at the design's input until their commit has been
taken.

The memory model accepts every request, gives each a random latency, and
returns the reads of one ID in order. Each beat goes to a random ID among
those whose latency has run out, so bursts of different IDs interleave beat
by beat. ``axi_arready`` is random, and ``axi_rvalid`` has random gaps. The
model drives ``axi_rvalid`` low and drops every outstanding read as soon as
``rst_n`` falls, because ``rst_n`` is the ARESETn of the link, and it accepts
requests again after the reset.

``pred_ready`` and ``mv_ready`` are random and independent.

.. list-table:: Back-pressure by run
   :header-rows: 1

   * - Runs
     - PU gaps
     - Output ready low
     - ``axi_arready`` low
     - ``axi_rvalid`` gaps
     - Read latency (cycles)
   * - ``workload``, ``fill_pass``, ``dual_sym``, ``large``
     - 5%, 1 to 2 cycles
     - 3%
     - 5%
     - 5%
     - 8 to 24
   * - ``stalls``
     - 50%, 1 to 12 cycles
     - 60%, and a 40-cycle stall starting in 2% of the cycles
     - 60%
     - 60%
     - 20 to 250
   * - ``core_reset``
     - none
     - 20%
     - 25%
     - 25%
     - 8 to 60
   * - all others
     - 25%, 1 to 4 cycles
     - 20%
     - 25%
     - 25%
     - 8 to 60

In ``stalls`` the model also switches to another ID at every beat when it
can.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Port or item
     - Check
   * - ``pred_data``
     - Every beat taken equals the next beat of ``pred.hex``. A mismatch
       names the beat, its PU and its place in the PU.
   * - ``mv_data``
     - Every word taken equals the next word of ``mv.hex``. A mismatch prints
       the fields of both words.
   * - Counts
     - At the end of a segment the number of beats and words equals
       ``counts.hex``. A transfer beyond the expected count fails at once.
   * - ``pred_valid``, ``mv_valid``, ``axi_arvalid``
     - Once high, stays high until its ready, and the data (for AR, the
       address, ID and length) does not change meanwhile, unless a reset
       falls in between.
   * - ``axi_ar*``
     - ``axi_arlen`` is 7 for IDs 0 and 2 and 3 for ID 1, ID 3 is never used,
       the address is aligned to the burst size, ``axi_arsize`` is 4,
       ``axi_arburst`` 1, ``axi_arcache`` 4'b0011, and lock, prot and qos are 0.
       No ID has more than 8 reads outstanding. All reads have returned at
       the end of a segment.
   * - Core reset
     - While ``rst_n`` is low, ``pu_ready``, ``axi_arvalid``, ``axi_rready``,
       ``pred_valid`` and ``mv_valid`` are low at every ``clk`` edge, and
       already 10 ps after ``rst_n`` falls.
   * - ``pu_ready`` after a core reset
     - Low from the fall of ``rst_n`` until the bench issues the next write of
       1 to ``CTRL``. The power-on reset counts as a core reset.
   * - ``apb_pready``, ``apb_pslverr``
     - High only in an access phase (``apb_psel`` and ``apb_penable`` high),
       ``apb_pslverr`` only together with ``apb_pready``. ``apb_pready`` is
       low in the first cycle of every access phase and high in the second,
       which is exactly one wait state.
   * - APB reset
     - ``apb_pready`` is low at every ``apb_clk`` edge while ``apb_rst_n`` is
       low, and 10 ps after it falls.
   * - APB program
     - Writes end with the expected ``apb_pslverr``, reads with the expected
       data, and every commit is eventually taken.
   * - Watchdog
     - The run fails when no PU, beat, word, AR or R transfer and no APB
       operation has completed for 20,000 ``clk`` cycles, or when the run
       passes ``+max_cycles``. The message gives the counts reached.

A run stops with ``BENCH FAIL`` after 10 errors.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Added checks and figures
   * - ``workload``
     - Sustained bi-predicted 16x16 PUs on a warm cache. It is also the
       activity run for power.
     - Prints ``FIGURE bi_block_cycles N``.
   * - ``modes``
     - Every mode and PU size, P and B pictures, several pictures.
     - None.
   * - ``edges``
     - Windows beyond every picture edge and the largest vectors.
     - None.
   * - ``commit``
     - Two pictures with the same reference buffer at different bases, a
       commit written while PUs are in flight, and a config write while the
       commit is pending.
     - The 0x04 write gets ``apb_pslverr``.
   * - ``apb_reset``
     - APB reset alone, mid-traffic and during a commit.
     - See "APB reset run".
   * - ``core_reset``
     - Core reset alone during a transfer with reads outstanding. Needs
       ``seg0`` and ``seg1``.
     - See "Core reset run".
   * - ``wide``
     - Width 3840, two LCU rows, skip, direct and forward PUs at the top-left
       of every LCU of the second row, the last LCU included.
     - None.
   * - ``fill_pass``
     - Windows that move so that each tile misses some lines while the
       previous tile's pass runs.
     - Prints ``FIGURE fill_pass_block_cycles N``.
   * - ``dual_sym``
     - Dual-hypothesis (P picture) and symmetric (B picture) 16x16 blocks on a
       warm cache.
     - Prints ``FIGURE dual_sym_block_cycles N`` and fails above 200.
   * - ``large``
     - 32x32 bi-predicted units on a warm cache.
     - Prints ``FIGURE large_unit_cycles N``.
   * - ``direct``
     - Temporal-direct PUs into an idle block with a cold cache.
     - See "Direct run".
   * - ``stalls``
     - A mix of modes under heavy back-pressure on every port.
     - None.

Block time
~~~~~~~~~~

The runs that print a figure measure it at the prediction port. The bench
records the cycle in which the first beat of every PU is taken. A PU is
measured when it has the run's size (16x16, or 32x32 in ``large``) and mode
(bi-predicted in ``workload``, bi-predicted, symmetric or dual hypothesis in
``fill_pass`` and ``large``, symmetric or dual hypothesis in ``dual_sym``).
For each pair of consecutive measured PUs of one picture, from the fifth PU of
the picture on, the bench adds the cycles between their first beats. The
figure is this sum divided by the number of pairs, rounded up. The log names
the first and last PU of the window in each segment. The light back-pressure
of these runs (3% on the outputs) rarely stalls the output FIFO, so the figure
is the design's own block time.

Direct run
~~~~~~~~~~

``case.hex`` lists the indices of the PUs of ``seg0`` to time. Without it,
every skip or direct PU that starts a picture is timed. The bench holds such
a PU until the block is idle: every earlier prediction beat and vector word
has been taken, no read is outstanding, no AR has been taken for 400 cycles
(so the collocated prefetch has finished), the APB program is waiting or has
ended, and ``axi_arvalid`` is low. It then sends the PU and counts the
``clk`` edges after the edge that took it. The first AR of ID 0 or 1 must
have been set in ``axi_arvalid`` by the 10th edge, which is the port-level
bound of :doc:`specification`, section "Pipeline of a direct PU" (9 edges
nominally). Each timed PU prints its count. The run fails when no PU was
timed.

APB reset run
~~~~~~~~~~~~~

``case.hex`` lists APB operation indices of ``seg0``. After each listed
operation has completed, the bench applies one APB reset. Without
``case.hex`` it applies one after every 0x05 and one after the first 0x03.
The program should be written as if no reset happened.

.. list-table::
   :header-rows: 1

   * - Phase
     - What the bench does
     - Outputs checked
   * - Before
     - Reads ``STATUS`` to learn whether a commit is pending, then starts a
       read of ``STATUS``.
     - As in every run.
   * - Assertion
     - Pulls ``apb_rst_n`` low 40% into the wait-state cycle of that read.
     - ``apb_pready`` low 10 ps later and at the next edge, so the read is
       aborted.
   * - Reset, 3 ``apb_clk`` cycles
     - Keeps the PU stream and the outputs running.
     - ``apb_pready`` low at every ``apb_clk`` edge. Every prediction beat,
       vector word and AXI transfer as in every run, so the core must keep
       working on its shadow copy.
   * - Release
     - Releases ``apb_rst_n`` 60% into a cycle and starts a read of the
       lowest config register that the program has written, in the first
       ``apb_clk`` cycle after the release. It then reads every other
       written config register and ``STATUS``.
     - One wait state on each access. Each config register reads back its
       written value on the fields of the register table. ``STATUS`` bit 0
       is 0.
   * - Pending commit
     - If a commit was pending before the reset, waits until either the
       first vector word of the waiting picture is taken (the core had
       taken the commit) or the block is idle for 400 cycles with that
       picture's first PU waiting (the reset cancelled it). In the second
       case it writes the commit again and waits for it.
     - As in every run.

Core reset run
~~~~~~~~~~~~~~

``case.hex`` word 0 is the number of ``seg0`` PUs after which the reset is
armed (default: half of them). Word 1 selects the transfers that must be open
when ``rst_n`` falls: bit 0 an R beat (``axi_rvalid`` and ``axi_rready``
high), bit 1 a PU (``pu_valid`` and ``pu_ready`` high). The default is 3.

.. list-table::
   :header-rows: 1

   * - Phase
     - What the bench does
     - Outputs checked
   * - Before (``seg0``)
     - Runs ``seg0`` until the arm point. It then stops sending PUs so that
       ``pu_ready`` can rise while reads are still outstanding.
     - Every beat and word against ``seg0``, as in every run.
   * - Assertion
     - In the first cycle where at least one read is outstanding and every
       selected transfer is open (after 2,000 cycles, any selected
       transfer), pulls ``rst_n`` low 30% to 40% into the cycle. When
       ``pu_ready`` is high, it raises ``pu_valid`` with the next PU 20%
       into the cycle, so that the PU transfer is open when ``rst_n`` falls.
       The log lists the open transfers.
     - The five handshake outputs low 10 ps after the fall and at the next
       edge, so no transfer completes. The expectations of ``seg0`` beyond
       the beats and words already taken are dropped.
   * - Reset, 24 ``clk`` cycles
     - The memory model drops its outstanding reads. The APB side is not
       reset.
     - The five handshake outputs low at every edge.
   * - Held PU
     - Releases ``rst_n`` 65% into a cycle, offers the first PU of ``seg1``
       and holds it for 64 cycles before starting the ``seg1`` program.
     - ``pu_ready`` low until the program writes ``CTRL``, and no PU taken.
       No prediction beat or vector word before the first PU is taken.
   * - After the commit (``seg1``)
     - Keeps ``pu_valid`` high, so the PU is taken at the first edge with
       ``pu_ready`` high.
     - Every beat and word of ``seg1`` and the counts, as in every run.

``seg0`` must reach the arm point with its APB program finished or waiting
in a 0x03, with no commit pending, because the APB side keeps a pending commit
across a core reset and the core would take it. The bench stops the ``seg0``
program at its next 0x03 or at its end.

What is not checked
-------------------

* The arbitration order between AXI IDs, the addresses of reads and the
  number of reads are not checked, only their format and their outcome in
  the outputs.
* The order between a PU's vector words and its prediction beats is free,
  so it is not checked. Each port is checked in its own order.
* ``axi_rresp`` is always 0, and ``scan_out``, ``scan_en`` and ``test_mode``
  are not exercised.
* ``apb_pprot`` is 0 and ``apb_pstrb`` is all ones on writes. Partial strobes
  and reads of unmapped addresses are not tried.
* The ``STATUS`` busy bit and picture count are checked only where a case
  reads them with a 0x06 operation.
* Latency is checked only for direct PUs, and block time only in the runs
  that print a figure. A figure above 200 fails only ``dual_sym``. The
  workload figure is held to its limit by the sign-off goal
  ``bench_bi_block_cycles``.
