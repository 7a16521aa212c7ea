Verification
============

The top-level testbench ``inter_tb`` checks ``inter`` at its ports. Only the
build of ``make bench`` adds checks inside the design (see "Checks inside
the design" below). The testbench instantiates the design once, as
``dut``, with its default parameters. It drives PUs and an APB program taken
from case files, serves the AXI reads from a memory model, and compares every
prediction beat and vector word with the outputs that the Python reference
model wrote for the same case. It also checks the handshake rules of every
port. The reference model implements :doc:`specification`, section "Function",
and the testbench was written from :doc:`interface` and :doc:`specification`
without reference to the RTL.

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
     - AXI4 read slave (``axi_mem_model``) with random latency per ID,
       interleaved IDs, fixed return orders, held beats, back-pressure, and
       the request checks of the AXI link.
   * - ``tb/apb_master.sv``
     - APB4 master (``apb_master``) that runs one access at a time, and the
       checks of the APB slave outputs.
   * - ``tb/inter_mv_derive_checks.svh``
     - Assertions bound into ``inter_mv_derive`` (module
       ``inter_mv_derive_checks``) and into ``inter`` (module
       ``inter_direct_lookup_checks``), included by ``tb/inter_tb.sv`` when
       ``BIND_CHECKS`` is defined.
   * - ``tb/inter_config_checks.svh``
     - Assertions bound into ``inter_config`` (module
       ``inter_config_checks``), included in the same way.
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
``TB_ARGS="+seed=7"``. The longest run, ``core_reset``, takes about 202,000
``clk`` cycles and 3.3 s, most of it in its sweep of core resets, ``direct``
about 72,000 cycles, the others at most about 39,000 cycles, and the twelve
runs together take about 7 s of simulation.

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
   * - ``+error_limit=<n>``
     - 10
     - Errors after which the run stops.

``apb_clk`` has a period of 10 ns and its first rising edge at 3.217 ns, so
its edges move against the ``clk`` edges through the run. Both resets are
asserted together 0.2 ns into the run, before the first clock edge. Except
for the AXI outputs, no output is judged before the logic behind it is in
reset, which is from the third edge of its clock. ``rst_n`` is released 16
``clk`` cycles later and ``apb_rst_n`` at the next ``apb_clk`` cycle, each at
an offset inside the cycle.

The bench keeps its own copy of each reset synchronizer, two flops on the
clock of the domain, and judges the outputs by it. A transfer on one of the
two edges after a reset pin falls is an ordinary transfer. From the third
edge until the second edge after the pin rises, the domain is in reset.

Case files
----------

The reference model writes one folder per run, ``tests/cases/<run>/``. It
holds one or more segments, ``seg0/``, ``seg1/`` and so on, which the bench
runs in order without a reset between them, except where a core reset
record cuts a segment.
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
     - Collocated field entries. Entry *k* lies at byte address ``C + 8k``,
       where *C* is the first ``COL_BASE`` that the segment's program
       writes. The file may be left out when its count is 0.

The bench checks that the files agree with each other: the PUs that are not
intra must give as many prediction beats as ``pred.hex`` holds (a PU of
*w* x *h* luma samples gives ``3wh/16`` beats), and the vector words must
carry one ``last`` flag per PU, or four for a square skip or direct PU of
32x32 or 64x64, which gives the words of its quarters.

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
   * - 0x07
     - Wait until bits 31:16 of the data give the number of vector words of
       this segment taken, and then, if bits 43:32 are not 0, until no AXI
       read has been outstanding or requested for that many ``clk`` cycles.
       After 8 more ``apb_clk`` cycles, read ``STATUS`` and compare bits 15:8
       (picture count) and bit 0 (commit pending) with the same bits of the
       data. Bit 1 (busy) is not compared.
   * - 0x08
     - Commit with a core reset: wait until every output of the PUs taken so
       far has been taken and no read has been outstanding or requested for
       40 cycles, and read ``STATUS``, which must show the picture count and
       no commit pending. Then write 1 to ``CTRL``, pull ``rst_n`` low bits
       15:0 of the data in ps after that write completes, and hold it low for
       bits 23:16 ``clk`` cycles. See "Commit and core reset sweep".

A run folder may also hold ``case.hex`` with the run parameters, described
below under "Run parameters".

The memory model serves every address from a fixed hash. The 16-bit word at
the even byte address *a* holds

``hash16(a) = ((((a >> 1) mod 2^32) * 0x9E3779B1) mod 2^32) >> 16``

so sample *j* of the beat at the 16-byte aligned address *A* is
``hash16(A + 2j)``. The design uses bits 9:0 of each sample. The collocated
region, from *C* to *C* + 8 * ``n_col``, returns the entries of ``col.hex``
instead, two to a beat with the even entry in the low half. The bench takes
*C* from the first writes to 0x020 and 0x024 in the segment's program, and
keeps the previous segment's value when there are none. A later picture of
the segment may move ``COL_BASE`` inside the region, so that several
collocated fields are served at once.

Run parameters
~~~~~~~~~~~~~~

``case.hex`` holds records of 32-bit words. Each record starts with a header
word, bits 31:24 the kind, bits 23:16 the segment it applies to and bits 7:0
the number of argument words that follow. A record of an unknown kind, with
the wrong number of arguments or for a segment that the run does not have
fails the run. The bench applies the records of a segment when the segment
starts.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Kind
     - Name
     - Arguments and effect
   * - 1
     - idle PU
     - PU index and bound in ``clk`` edges. The PU is sent only into an idle
       block and timed, as in "Direct run".
   * - 2
     - APB reset
     - APB operation index in bits 15:0. ``apb_rst_n`` is pulsed after that
       operation, as in "APB reset run". With bit 16 set, a commit must be
       pending at the reset, and the program writes the commit again itself.
   * - 3
     - core reset
     - PUs accepted before the reset is armed, and the transfers that must be
       open when ``rst_n`` falls: bit 0 an R beat, bit 1 a PU, bit 2 the
       cycle after beat 3 of a luma read with reads of IDs 0, 1 and 2
       outstanding. Bit 3 adds to bit 2 that ``pu_ready`` has been low for
       the last 16 cycles with ``pu_valid`` high, so the PU FIFO is full.
       The segment ends at the reset, and the next one starts with the held
       PU phase of "Core reset run".
   * - 4
     - AXI timing
     - Read latency of IDs 0, 1 and 2 (one word each, lowest in bits 31:16,
       highest in bits 15:0), ``axi_rvalid`` gaps and ``axi_arready`` low in
       percent, return order, and the return patterns that the segment must
       show. A segment without this record uses the run's presets.
   * - 5
     - held beat
     - ID, bits 31:0 of the read's address, beat number, release, cycles,
       vector word, guarded PU and flags. The first read of that ID and
       address after the segment starts gets the hold. Release 0 lets the
       beat go the given number of cycles after it would first have been
       sent, release 1
       that many cycles after the given vector word and every prediction
       beat up to the end of its PU have been taken, and release 2 never
       (the core reset drops the read). A guarded PU (all ones for none) must
       not raise ``pred_valid`` before the held beat is taken. Flag bit 0
       asks for the commit checks of "Cache scenarios".
   * - 6
     - PU gate
     - PU index and APB operation index. The PU is not sent before that
       operation has written ``CTRL`` (0x02, 0x05) or has ended (others).
   * - 7
     - AR guard
     - Number of reads, start and end of an address range. No
       ``axi_arvalid`` with an address in the range until that many reads of
       IDs 0 and 1 of the segment have returned their last beat.
   * - 8
     - replay
     - Source segment. Every address that the source segment read must be
       read again in this segment.
   * - 9
     - line reads
     - Number of luma reads (ID 0) and of chroma reads (ID 1) that the
       segment must request, as in "Line reads".
   * - 10
     - picture boundary
     - Index of the first PU of a picture, and the order: 0 when the
       ``CTRL`` write of its commit comes before the PU is taken, 1 when it
       comes after. See "Picture boundaries".
   * - 11
     - paused PU
     - PU index. The PU is sent only into an idle block, as in "Direct run",
       but not timed.
   * - 12
     - ready patterns
     - Period and stall in ``clk`` cycles, then three patterns. See "Ready
       patterns".

Without records, the ``direct`` run times every direct PU that starts a
picture, the ``apb_reset`` run resets after every 0x05 and after the first
0x03, and the ``core_reset`` run cuts ``seg0`` after half of its PUs with an
R beat and a PU open.

Stimulus
--------

The PU feeder sends the PUs of the segment in order and holds ``pu_valid``
with the same PU until ``pu_ready`` takes it. Between PUs it leaves random
gaps. The APB program runs at the same time in the ``apb_clk`` domain, so PUs
of the next picture wait at the design's input until their commit has been
taken.

The memory model accepts every request, gives each a random latency in the
range of its ID, and returns the reads of one ID in order. Each beat goes to
a random ID among those whose latency has run out, so bursts of different IDs
interleave beat by beat. ``axi_arready`` is random, and ``axi_rvalid`` has
random gaps. The model drives ``axi_rvalid`` low and drops every outstanding
read as soon as ``rst_n`` falls, because ``rst_n`` is the ARESETn of the
link, and it accepts requests again after the reset.

An AXI timing record can replace the random choice of ID by a fixed order.

.. list-table::
   :header-rows: 1

   * - Order
     - Next beat
   * - 0, random
     - A random ID among those ready.
   * - 1, switch
     - Another ID than the last beat's whenever one is ready.
   * - 2, round robin
     - The next ready ID after the last beat's, in the order 0, 1, 2.
   * - 3, chroma in luma
     - Luma first, then collocated, then chroma, except that a whole chroma
       burst is sent between beats 3 and 4 of a luma burst (once per luma
       burst), and one chroma beat follows a luma beat 0 that directly
       followed the last beat of the previous luma burst.

A held beat stops only the later beats of its own ID, as the in-order return
requires. Beats of the other IDs go on.

``pred_ready`` and ``mv_ready`` are random and independent, except under a
ready patterns record.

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
can. A segment with an AXI timing record uses that record's latency, gaps,
stalls and order instead of the table. The cache scenarios use the least
latency (0 cycles, the first beat in the cycle after the AR transfer), no
gaps and no ``axi_arready`` stalls, except S6 (0 to 2 cycles on IDs 0 and 1,
24 to 48 on ID 2), S4 (0 to 4 cycles) and S7 (200 cycles).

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
       address, ID and length) does not change meanwhile, unless the core
       enters reset in between.
   * - ``pu_ready``, ``pred_valid``, ``mv_valid``, ``apb_pready``
     - Sampled 5% into every cycle of their clock and again at 95%. The two
       samples must be equal, so these outputs change only on a clock edge,
       also when a reset pin falls or rises inside the cycle.
   * - ``axi_ar*``
     - ``axi_arlen`` is 7 for IDs 0 and 2 and 3 for ID 1, ID 3 is never used,
       the address is aligned to the burst size, ``axi_arsize`` is 4,
       ``axi_arburst`` 1, ``axi_arcache`` 4'b0011, and lock, prot and qos are 0.
       No ID has more than 8 reads outstanding. All reads have returned at
       the end of a segment, and the memory model has accepted exactly the
       AR transfers seen at the ports.
   * - Repeated reads
     - No AR of ID 0 or 1 for an address whose earlier read on that ID is
       still outstanding, and no AR taken on two edges in a row with the same
       ID and address.
   * - ``axi_r*``
     - The bench tracks the reads at the ports. No ``axi_rvalid`` on an ID
       without a read accepted since the last core reset, and ``axi_rlast``
       on the last beat of each read. Together these check that the memory
       model drops its reads at ``rst_n``, as the fabric must.
   * - Core reset
     - ``axi_arvalid`` and ``axi_rready`` are low 10 ps after ``rst_n`` falls
       and at every ``clk`` edge while it is low. ``pu_ready``, ``pred_valid``
       and ``mv_valid`` may complete transfers on the first two edges after
       the fall. From the third edge until the second edge after ``rst_n``
       rises, all five are low at every edge.
   * - ``pu_ready`` after a core reset
     - Low from the third edge after the fall of ``rst_n`` until the bench
       issues the next write of 1 to ``CTRL``. The power-on reset counts as a
       core reset. After a 0x08 operation, whose write comes before the reset,
       the core must raise ``pu_ready`` without another write.
   * - Line reads
     - At the end of a segment that has a line reads record, the number of
       reads of ID 0 and of ID 1 accepted in the segment equals the record.
   * - ``STATUS`` picture count
     - In every ``STATUS`` read, bits 15:8 are at most the number of PUs with
       ``pic_end`` taken since the last core reset. A read that starts less
       than 200 ns after the core entered reset may still show the count from
       before the reset. At the end of a segment that runs to its end, after
       the 400 drain cycles, the bench reads ``STATUS`` once more and bits
       15:8 must equal that number modulo 256.
   * - ``apb_pready``, ``apb_pslverr``
     - High only in an access phase (``apb_psel`` and ``apb_penable`` high),
       ``apb_pslverr`` only together with ``apb_pready``. ``apb_pready`` is
       low in the first cycle of every access phase and high in the second,
       which is exactly one wait state.
   * - APB reset
     - ``apb_pready`` may complete an access on the first two ``apb_clk``
       edges after ``apb_rst_n`` falls. From the third edge until the second
       edge after the pin rises, it is low at every edge.
   * - APB program
     - Writes end with the expected ``apb_pslverr``, reads with the expected
       data, and every commit is eventually taken. A 0x07 operation finds the
       expected picture count and commit pending bit.
   * - Watchdog
     - The run fails when no PU, beat, word, AR or R transfer and no APB
       operation has completed for 20,000 ``clk`` cycles, or when the run
       passes ``+max_cycles``. The message gives the counts reached.

A run stops with ``BENCH FAIL`` after 10 errors, or the number given with
``+error_limit``.

Checks inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

The bench reads the Gray-coded picture count ``pic_count_gray`` at the input
of ``u_apb``, where the APB side's synchronizers sample it, by a hierarchical
reference at every ``clk`` edge from the power-on reset on. It may change by
one bit per edge at most, also when the core enters reset. A change of more
bits could be sampled as a mix of the old and the new count, which two-state
simulation never shows, so the check stands in for it. The first such change
fails the run, and the log gives the first five and their number at the end
of the run.

The vector derivation reads its neighbor store (row and column entries,
diagonal entries and the above strip) through one AND-OR read port, which the
40-bit register ``port_select_q`` of ``u_mv_derive`` selects. The port ORs
every selected entry together, so the select must be one-hot or zero in every
cycle. The assertion ``a_port_select_onehot`` checks this at every ``clk``
edge from the first core reset on, except while the core is in reset. A
failure prints ``BENCH FAIL`` with the select value and ends the run.

The assertion was seen to fail on a copy of the RTL whose select also set the
next entry whenever a strip entry was read. All twelve runs failed at the
first strip read (1,670.5 ns into ``workload``). Without the assertion, only
``edges`` and ``wide`` fail on that copy, through wrong output data.

The other bound checks hold the pipeline and the commit handshake to
:doc:`specification`:

.. list-table::
   :header-rows: 1

   * - Check
     - Holds
   * - ``a_direct_block_in_c6`` (``inter_mv_derive``)
     - A direct PU whose collocated read is in C1 loads the block register
       by C6, unless it is a B-picture PU that waits for its spatial
       predictors.
   * - ``inter_direct_lookup_checks`` (``inter``)
     - A temporal-direct PU taken by an idle block (every B-picture direct
       PU and every P-picture skip PU) looks up by C7. A B-picture direct
       PU whose collocated entry is not valid misses the requirements'
       bound: the check prints its lookup cycle on a line that starts
       ``MISS direct-lookup:`` and fails the run only if it has not looked
       up by C63. With that limit set to C20, the check failed the
       ``direct`` run on ``seg7``'s PU at the LCU's start.
   * - ``a_gray_one_bit`` (``inter_config``)
     - The Gray picture count changes by one bit per edge at most, in reset
       too. It watches the same register as the hierarchical check above.
   * - ``a_ack_held`` (``inter_config``)
     - The acknowledge falls only while the core holds a commit or the APB
       side has closed it.
   * - ``a_one_commit_per_picture`` (``inter_config``)
     - No commit is taken while the last commit's picture has not started.

These checks and the Gray count check are compiled only when
``BIND_CHECKS`` is defined, which ``make bench`` does. A sign-off bench may
not reach inside the design, so the sign-off run builds the bench without
them. Its runs on the netlists would not need them either, because the flat
netlists hold none of these modules.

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
     - Every mode and PU size, P and B pictures, several pictures. ``seg1``
       is a P picture on padded line strides in which every lower PU of a
       2NxN split takes D in place of C. ``seg2`` holds the arithmetic of
       the specification's "Function" section at chosen inputs.
     - See "Neighbor D and padded strides" and "Function cases".
   * - ``edges``
     - Windows beyond every picture edge and the largest vectors.
     - None.
   * - ``commit``
     - Two pictures with the same reference buffer at different bases, a
       commit written while PUs are in flight, and a config write while the
       commit is pending. ``seg1`` moves the buffer and the collocated field
       between two B pictures and sweeps the late collocated beat. ``seg2``
       sends four pictures without gaps, with commits before and after the
       first PU of a picture arrives and a pause in mid-picture. ``seg3``
       checks the register map and writes two commits before the first
       picture's first PU.
     - The 0x04 write gets ``apb_pslverr``. See "Cache scenarios",
       "Picture boundaries" and "Second commit before a picture".
   * - ``apb_reset``
     - APB reset alone, mid-traffic and during a commit. ``seg1`` adds 32
       intra pictures of one LCU, each after its own commit, so that the
       picture count passes 32. In ``seg2`` the reset cancels a commit while
       the core is busy, and the program rewrites the reciprocal table and
       the base addresses before it commits again.
     - See "APB reset run" and "Cancelled commit".
   * - ``core_reset``
     - Core reset alone during a transfer with reads outstanding, twice,
       then the cut picture again. ``seg3`` resets the core 144 times just
       after a ``CTRL`` write.
     - See "Core reset run" and "Commit and core reset sweep".
   * - ``wide``
     - Width 3840, two LCU rows, skip, direct and forward PUs at the top-left
       of every LCU of the second row, the last LCU included. ``seg1`` is a
       P picture of three LCU rows with intra blocks between motion and the
       PUs below it.
     - See "Motion behind intra blocks".
   * - ``fill_pass``
     - Windows that move so that each tile misses some lines while the
       previous tile's pass runs. ``seg1`` and ``seg2`` place two tiles on
       the same cache entries.
     - Prints ``FIGURE fill_pass_block_cycles N`` from ``seg0``. See "Cache
       scenarios".
   * - ``dual_sym``
     - Dual-hypothesis (P picture) and symmetric (B picture) 16x16 blocks on a
       warm cache.
     - Prints ``FIGURE dual_sym_block_cycles N`` and fails above 200.
   * - ``large``
     - 32x32 bi-predicted units on a warm cache.
     - Prints ``FIGURE large_unit_cycles N``.
   * - ``direct``
     - Temporal-direct PUs into an idle block with a cold cache. ``seg1``
       holds the last beat of a cold tile. ``seg2`` holds skip and direct
       PUs at chosen inputs, ``seg3`` to ``seg5`` one cold PU each,
       ``seg6`` 32x32 direct PUs with valid and intra quarters, and
       ``seg7`` direct PUs on intra collocated blocks after an intra PU
       and at the start of three LCUs.
     - See "Direct run", "Cache scenarios", "Skip and direct cases", "Reads
       of one PU" and "Quartered direct PUs".
   * - ``stalls``
     - A mix of modes under heavy back-pressure on every port. ``seg1`` and
       ``seg2`` return one cold tile's reads in two fixed orders. ``seg3``
       drives fixed ready patterns on the prediction, vector and AR ports.
     - See "Cache scenarios" and "Ready patterns".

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

Line reads
~~~~~~~~~~

The generator replays every segment through the cache geometry of
:doc:`specification`, section "Reference cache": each tile's window, which is
the tile plus the filter margin of each direction whose fraction is not 0 (3
samples before and 4 after in luma, 1 pair before and 2 after in chroma),
clamped to the picture, the index and tag of each line, tiles in the order of
:doc:`interface`, section "Prediction output order", with the first
hypothesis of a processing unit before the second, and every tag cleared at
each commit. A line is read when its entry holds another tag or is not
valid, and is then resident. The line reads record of the segment gives the
resulting numbers of luma and chroma reads. A hit never reads, so a tag or
valid bit that is lost shows as an extra read, and one that is kept too long
shows as a missing read. The collocated reads (ID 2) are not counted,
because the prefetch may read ahead. A segment that a core reset cuts has no
record. The check was seen to fail on a case that asks for one luma read
more than the geometry gives.

Neighbor D and padded strides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``seg1`` of ``modes`` is a P picture 64x128 whose ``STRIDE`` holds 9 luma
and 20 chroma lines per line row, more than the picture needs (4 and 8).
The upper half of LCU 0 is made of 16x16 CUs split 2NxN into forward PUs, and
the rest is intra. For the lower PU of each CU the block C lies in the CU to
the right, which is not yet decoded, so D takes its place. The upper PUs use
reference index 0, and the lower PUs alternate between index 0 and 1 from
left to right, so that the A of a lower PU has another index than the PU
itself. The bottom half of a split CU therefore does not take A alone, and
its predictor comes from A, B and D by the three-neighbor rule. The
horizontal vectors grow from left to right in the upper PUs and lie far to
the left in the lower ones, so that D is one of the pair that the rule
averages. The generator requires that the predictor of every lower PU
right of the first changes when D is replaced by no motion or by any other
upper PU's motion, so a wrong or stale D changes the vector word. The
vertical vectors place the chroma window of the *n*-th PU on chroma line row
*n*, so that every line row of the picture starts a window. The generator
stops when a draw misses one of these properties. It was seen to stop with
every lower PU on index 0, and with the windows folded onto eight line
rows.

Direct run
~~~~~~~~~~

The idle PU records of ``case.hex`` list the PUs of ``seg0``, ``seg2``,
``seg6`` and ``seg7`` to time, B-picture direct and P-picture skip PUs. The bench holds such
a PU until the block is idle: every earlier prediction beat and vector word
has been taken, no read is outstanding, no AR has been taken for 400 cycles
(so the collocated prefetch has finished), the APB program is waiting or has
ended, and ``axi_arvalid`` is low. It then sends the PU and counts the
``clk`` edges after the edge that took it. The first AR of ID 0 or 1 must
have been set in ``axi_arvalid`` by the edge that the record gives. For a
B-picture direct PU whose collocated entry is valid, and every P-picture
skip PU, this is the 10th edge, the port-level figure of
:doc:`specification`, section "Pipeline of a direct PU". A B-picture direct
PU whose collocated entry is not valid waits for its spatial predictors and
looks up in C17, so its record gives the 20th edge. The PUs of ``seg7``
that start an LCU have records of the 28th edge (LCU 1, lookup in C25),
the 36th (LCU 3, C33) and the 37th (LCU 2, which starts LCU row 1, C34).
All of these miss the requirements' 8 cycles, which would give the 11th
edge, and are listed as the miss ``direct-lookup``. Without records, every
direct PU that starts a picture of ``seg0`` is timed against the 10th edge.
Each timed PU prints its count. The run fails when no PU was timed.

APB reset run
~~~~~~~~~~~~~

The APB reset records of ``case.hex`` list APB operations of ``seg0`` and
``seg2``. After each listed operation has completed, the bench applies one
APB reset. The program should be written as if no reset happened, except
after a record with bit 16 set (see "Cancelled commit").

The bench's APB master is in the same reset domain as the slave: it drops
an open access on the third ``apb_clk`` edge after ``apb_rst_n`` falls, and
it may start an access as soon as the pin rises again.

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
     - Pulls ``apb_rst_n`` low 40% into a cycle of that read. The first
       reset of the run falls in the last access cycle, the second in the
       wait state and the third in the setup cycle.
     - The read ends normally on the first edge after the fall, on the
       second edge, or, for the setup cycle, it is aborted because
       ``apb_pready`` is still low on the second edge. ``apb_pready`` does
       not change inside the cycle.
   * - Reset, 3 ``apb_clk`` cycles
     - Keeps the PU stream and the outputs running.
     - ``apb_pready`` low at every ``apb_clk`` edge from the third one after
       the fall. Every prediction beat,
       vector word and AXI transfer as in every run, so the core must keep
       working on its shadow copy.
   * - Release
     - Releases ``apb_rst_n`` 60% into a cycle and starts a read in the
       first ``apb_clk`` cycle after the release: of the lowest config
       register that the program has written after the first, third, ...
       reset of the run, of ``STATUS`` after the second, fourth, ... It then
       reads every written config register and ``STATUS``.
     - One wait state on each access. Each config register reads back its
       written value on the fields of the register table. ``STATUS`` bit 0
       is 0, and its picture count is checked as in every run.
   * - Pending commit
     - If a commit was pending before the reset, waits until either the
       first vector word of the waiting picture is taken (the core had
       taken the commit) or the block is idle for 400 cycles with that
       picture's first PU waiting (the reset cancelled it). In the second
       case it writes the commit again and waits for it. After a record
       with bit 16 set it goes on with the program at once.
     - As in every run. After a record with bit 16 set, no vector word of
       the waiting picture before the program's next ``CTRL`` write.

Core reset run
~~~~~~~~~~~~~~

A core reset record names the segment that the reset cuts, the number of
its PUs after which the reset is armed and the transfers that must be open
when ``rst_n`` falls. ``seg0`` is cut with an R beat (``axi_rvalid`` and
``axi_rready`` high) and a PU (``pu_valid`` and ``pu_ready`` high) open.
``seg1`` is cut in the cycle after beat 3 of a luma read, while reads of IDs
0, 1 and 2 are outstanding and the PU input has refused the offered PU for 16
cycles. Its collocated read of LCU 1 is held, so that ID 2 is still open at
that time and vector derivation waits with the PU FIFO full. The reset
must empty that FIFO, or ``pu_ready`` never rises after the commit. ``seg2``
is the cut picture again.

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
       into the cycle, so that the PU transfer is open when ``rst_n`` falls,
       and holds it until it is taken. For the luma beat trigger it waits up
       to 5,000 cycles for that cycle alone. The log lists the open
       transfers and the reads per ID.
     - ``axi_arvalid`` and ``axi_rready`` low 10 ps after the fall, so the
       open R beat is not taken. A PU, prediction beat or vector word taken
       on one of the next two edges is an ordinary transfer: the beats and
       words are checked against ``seg0``, and the PU (``seg0`` always has
       one) is counted as taken and then lost. From the third edge, the
       expectations of ``seg0`` beyond the beats and words already taken are
       dropped.
   * - Reset, 24 ``clk`` cycles from the fall
     - The memory model drops its outstanding reads. The feeder drops its
       PU once the core is in reset. The APB side is not reset.
     - The five handshake outputs low at every edge from the third.
   * - Held PU
     - Releases ``rst_n`` 65% into a cycle, offers the first PU of the next
       segment and holds it for 64 cycles before starting that segment's
       program.
     - ``pu_ready`` low until the program writes ``CTRL``, and no PU taken.
       No prediction beat or vector word before the first PU is taken. No R
       beat of a read issued before the reset.
   * - After the commit
     - Keeps ``pu_valid`` high, so the PU is taken at the first edge with
       ``pu_ready`` high.
     - Every beat and word of the segment and the counts, as in every run.
       At the end of ``seg2``, every address that ``seg1`` read before its
       reset has been read again, because the reset and the commit clear
       every tag and the collocated store.

A segment that a reset cuts must reach the arm point with its APB program
finished or waiting in a 0x03, with no commit pending, because the APB side
keeps a pending commit across a core reset and the core would take it. The
bench stops that program at its next 0x03 or at its end.

Picture boundaries
~~~~~~~~~~~~~~~~~~

``seg2`` of ``commit`` holds four P pictures 128x64 whose PUs follow each
other without gaps, so the first PU of each picture waits in the PU FIFO
while the picture before it is still in the pipeline. The core must take the
commit with that PU at the head of the FIFO.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Stimulus
     - Check
   * - First to second picture (PU 17)
     - The commit is written with 0x02 while the first picture runs. The
       first picture's last PU, a forward 16x16 PU, is sent only after that
       ``CTRL`` write, and PU 17 follows it at once.
     - Picture boundary record, order 0.
   * - Second to third picture (PU 34)
     - The third picture's registers are written during the second. The
       program waits until PU 34 is taken and then commits.
     - Picture boundary record, order 1.
   * - Inside the third picture (PU 44)
     - The fourth picture's commit is written with 0x05 early in the third
       picture. PU 44, the first PU of LCU 1, is a paused PU: it is sent
       only when the block has been idle for 400 cycles, with no picture end
       seen.
     - A 0x07 operation after PU 44 finds the commit still pending. The PUs
       from 44 on are predicted with the third picture's configuration.
   * - Third to fourth picture (PU 57)
     - The fourth picture starts with an intra PU.
     - Its inter PUs are predicted with the fourth picture's configuration.

For a picture boundary record the bench leaves no gap in front of that PU
and checks, when the PU is taken, that some prediction beat or vector word
of the PUs before it is still to come, and that a ``CTRL`` write has (order
0) or has not (order 1) been issued since the first PU of the previous
picture was taken. The generator makes every configuration change the
outputs of the pictures around it, so a commit taken one picture early or
late, or in the pause, changes the samples.

These checks were seen to fail on a case with the order of PU 17 reversed,
and on a paused PU with a boundary record (it arrives after the drain). A
core that takes a commit whenever the PU FIFO is empty fails at PU 44 on the
0x07 operation and on the samples, and one that needs an empty FIFO to take
a commit stops at the first boundary of ``seg0``.

Cancelled commit
~~~~~~~~~~~~~~~~

``seg2`` of ``apb_reset`` starts a P picture 128x64 of forward PUs and, two
PUs into it, writes the next picture's registers and a commit with 0x05.
The core is busy, so the commit is pending when the APB reset record (bit 16
set) pulls ``apb_rst_n`` in the setup cycle of a ``STATUS`` read. The program
then writes all of ``RECIP`` and every ``LUMA_BASE`` and ``CHROMA_BASE``
word with new values while the picture ends, waits until the next picture's
first PU is taken, and runs a 0x07 operation that waits for the picture's
last vector word and 400 cycles without reads. ``STATUS`` must then count
35 pictures, the one that has just ended included, and show no commit
pending. Only then does the program commit again.

The next picture holds six dual-hypothesis PUs on all four references, so
that every rewritten base and every reciprocal in use enters the samples.
The generator checks that the cancelled configuration, and each mixture
that keeps one of the old values, changes the outputs of that picture.
The bench also fails on any vector word of that picture before the second
``CTRL`` write. A core that keeps a request that it has seen while busy and
takes it after the APB reset fails on that check and on the samples.

Ready patterns
~~~~~~~~~~~~~~

Under a ready patterns record (``seg3`` of ``stalls``) the bench drives
``pred_ready`` and ``mv_ready``, and the memory model ``axi_arready``, from
fixed patterns instead of random values, and the feeder leaves no gaps
between PUs. The record gives a period *P*, a stall *S* and three patterns,
each with its length in bits 31:24 and the level of each cycle from bit 0
up. In period *p* the prediction port uses pattern ``p mod 3``, the vector
port ``(p + 1) mod 3`` and the AR port ``(p + 2) mod 3``. Each period starts
with *S* cycles of ready low, which fill the output FIFOs, and then repeats
its pattern. ``seg3`` uses *P* = 240, *S* = 60 and the patterns 0,1,1 and
1,0,1 and alternating 0,1, on a mixed B picture 128x64 with cold misses.

Every beat and word is checked once and in order as in every run, and the
line reads record holds the AR count of IDs 0 and 1. At the end of the
segment each output port must have shown valid high in three cycles with
ready 0,1,1 (beat A held, A taken, beat B taken at once) and with ready
1,0,1. ``axi_arvalid`` falls for a cycle after every AR transfer, so the AR
port must show an AR held and then taken, and an AR taken with
``axi_arready`` high on the next edge too, where a repeated AR would be
taken. The log gives the counts. The vector words come at the rate of the
PUs, so the vector port shows these sequences only about ten times. The check
was seen to fail on a case whose patterns are all ones, and the repeated
read check on an AR register that is not cleared by its transfer.

Motion behind intra blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``seg1`` of ``wide`` is a P picture 128x192 of three LCU rows. Forward PUs
with large vectors lie at the bottom of LCU row 0, every block of LCU row 1
is intra, and the top of LCU row 2 holds three forward PUs under those
columns, at 8-sample columns 2, 7 and 10, the last two with a zero vector
difference. The last column of LCU 0 is among them. Their above and
above-right neighbors are intra, so their predictors must not use the motion
of LCU row 0. Inside LCU 0 a forward PU with a zero vector difference at
(16, 40) has an intra block above it and motion above that. A P-picture skip
PU would not show the fault, because it takes its vector from the collocated
field.

The generator replays the picture through a model in which an intra PU
leaves older motion in place, either in the above-row store or in the
neighbor store of the LCU, and requires at least three PUs that change in
the first case and one in the second. The unit tests show that the replay
finds nothing when an inter PU lies between. The other cases have no
picture of three LCU rows, so they do not reach the above-row case. The
inside case also occurs in ``modes``, ``edges`` and ``core_reset``.

Function cases
~~~~~~~~~~~~~~

``seg2`` of ``modes`` holds ten pictures, each after its own commit, that
reach the rules of :doc:`specification`, section "Function", at inputs where
a different rule gives other outputs.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Rule
     - Pictures
     - Check
   * - Rounding of the horizontal step at a position with two fractions
     - P picture 64x32 of forward 16x16 PUs with both fractions in use, the
       first at (0, 0) with vector (29, 33), and P picture 48x24 of 8x8 PUs
       with each of the nine pairs of fractions.
     - Samples. The inter PUs lie on a checkerboard of intra CUs, so that no
       PU has more than one candidate neighbor and its vector does not
       depend on the predictor's rule.
   * - Average of two hypotheses
     - B picture 64x32 of bi-predicted 16x16 PUs on the same checkerboard,
       the first with vectors (5, 12) and (17, 8).
     - Samples.
   * - Vector predictor
     - P picture 32x16 whose 8x8 PU at (16, 8), with a zero vector
       difference, has the neighbor vectors (4, -20), (8, -8) and
       (100, 30), and must take (6, -14). Then a P picture of one LCU in which
       a tie, the left and right halves of a vertical split, the top half and
       the bottom half of a horizontal split, and a case of one opposite sign
       each give another predictor than the median of A, B and C.
     - Vector words. The generator checks both properties of the second
       picture against a median predictor and redraws until they hold.
   * - Scaling
     - P picture 16x8 with index 0 at distance 1 and index 1 at distance 2,
       where the PU at (8, 0) must take (-1, -2) from the neighbor vector
       (-1, -3). Then a P picture at distances 511, 16, 34 and 64 with
       neighbors on other indices and dual-hypothesis second vectors that
       saturate, and a B picture of symmetric PUs at distance 48.
     - Vector words and samples.
   * - Scale factors of 2\ :sup:`23` and more
     - P and B pictures 64x32 whose ``RECIP`` values are written as large as
       32767 (not 16384 / ``DIST``) with distances of 480 to 511, so that
       every factor *t* x *r* in use has bit 23 set. In the P picture a
       neighbor vector (-17, -5) is scaled to (-16602, -4883), skip PUs take
       (-1000, -29999) and (-5493, -12817), and a dual-hypothesis PU gives
       (-977, -31250) from (-1, -32). In the B picture a symmetric PU gives
       (-12480, -1920) from (13, 2), and direct PUs have collocated vectors
       with one negative component and one of 0 or more, for example
       (-11, 7), which gives (-10744, 6837) and (10314, -6564).
     - Vector words and samples. The generator asserts the vectors listed.
       Each of the four scaling lanes of ``inter_mv_derive`` multiplies a
       negative operand by such a factor, mostly with a result inside 16
       bits. The standard's reciprocals, at most 16384, never give such a
       factor with a 9-bit distance.

Skip and direct cases
~~~~~~~~~~~~~~~~~~~~~

``seg2`` of ``direct`` holds five pictures, each after its own commit, with
the collocated field of each picture in its own LCU of ``col.hex``. The first
four each time one PU into an idle block, as in "Direct run".

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Picture
     - Expected vectors
   * - B picture 16x16, one direct PU, collocated vector (1, 3) at distance
       2 (``col_recip`` 8192), both references at distance 1
     - (0, 1) on list 0 and (0, -1) on list 1.
   * - P picture 16x16, one skip PU, collocated vector (6, -10) at distance
       4, the reference at distance 2
     - (3, -5).
   * - P picture 32x16, a forward PU at (0, 0) and a skip PU at (16, 0)
       whose collocated entry is not valid and holds random bits elsewhere
     - (0, 0) for the skip PU.
   * - B picture 32x16, a forward PU at (0, 0) with vector (12, -8) and a
       direct PU at (16, 0) whose collocated entry is not valid
     - (12, -8) on list 0 and (0, 0) on list 1.
   * - B picture 64x64 of direct 16x16 PUs at the distances of a hierarchical
       group of pictures, with collocated vectors of both signs
     - The model's.

Reads of one PU
~~~~~~~~~~~~~~~

``seg3`` to ``seg5`` of ``direct`` each hold one P picture 128x128 of 8x8
intra PUs and one forward PU at (64, 64) on reference index 0, on a cold
cache after the commit. The line reads record of each segment gives the reads
of that PU alone.

.. list-table::
   :header-rows: 1

   * - Segment
     - PU and vector
     - Luma and chroma reads
   * - ``seg3``
     - 8x8, (1, 1)
     - 8 and 9
   * - ``seg4``
     - 8x8, (8, -4), integer in luma
     - 3 and 6
   * - ``seg5``
     - 16x16, (-3, -11), a luma window that spans 3 line columns and 7 line
       rows
     - 21 and 12

Quartered direct PUs
~~~~~~~~~~~~~~~~~~~~

``seg6`` of ``direct`` holds thirteen B pictures, each after its own commit,
with a 32x32 direct PU that the block derives in four quarters. A quarter
whose collocated entry is not valid takes the spatial predictors of the
whole PU, which the first quarter starts and which are ready only in C15.
The segment checks that such a quarter waits for them, also when the
quarter before it was temporal and done early.

Ten pictures are 64x32, with a forward 16x32 PU at (0, 0), a backward 16x32
PU at (16, 0) and the direct PU at (32, 0). Its quarters read LCU entries
2, 3, 6 and 7, and each of the patterns below is given once on a cold cache
and once on a cache where the two PUs before it have read the luma lines of
its list 0 reference. The backward PU's vector changes from picture to
picture, so a quarter that takes the predictors of the previous direct PU
gets other vectors. The direct PU is sent into an idle block. On a cold
cache it is timed as in "Direct run", against the 10th edge when its first
quarter is temporal and the 20th otherwise.

The last three pictures are 64x128, with the direct PU at (0, 64), where it
opens LCU row 1 below two bi-predicted 32x32 PUs. Its neighbor reads wait
for the LCU start, while its temporal first quarter is already done.

.. list-table::
   :header-rows: 1

   * - Pictures
     - Collocated entry of each quarter valid, in z-order
   * - 64x32, cold and warm
     - (1, 0, 1, 0), (1, 0, 0, 0), (0, 1, 0, 1), (1, 1, 0, 1), (0, 0, 0, 0)
   * - 64x128, at the start of LCU row 1
     - (1, 0, 1, 0), (1, 0, 0, 0), (1, 1, 0, 1)

The segment passes on the present RTL. It was run with ``+error_limit=100000``
on two copies of ``inter_mv_derive.sv``, on which the earlier segments of
``direct`` fail too.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Result in ``seg6``
   * - ``take_fallback`` without ``fallback_ready_q``
     - 4 of 151 vector words wrong, 198 errors in all. In the four pictures
       whose first quarter has no collocated motion, that quarter takes the
       previous PU's list 1 predictor.
   * - The first quarter's ``updating`` without the wait for the fallback
     - 6 vector words wrong, 296 errors in all, every one in the 64x128
       pictures. The next quarter is taken while the neighbor stages still
       run, and a later quarter without collocated motion gets a wrong list 1
       predictor. The 64x32 pictures pass on this copy, because there the
       neighbor stages leave the scaling lanes one cycle before the next
       quarter's collocated entry reaches them.

Second commit before a picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``seg3`` of ``commit`` first writes an unmapped address (0x018, 0x0C0 and
0x0FC) and all ones to ``RECIP[3]`` and ``DIST[5]``, and reads each back: 0
from the unmapped addresses, and only the bits of the fields from the
others. It then writes the registers of picture N and commits with 0x02, so
that the core takes that commit. It writes picture N+1's registers, of the
same size and type but with other bases, ``REFMAP`` and ``DIST``, and
writes ``CTRL`` with 0x05. No PU has been sent yet. A 0x07 operation waits
until no read has been requested for 400 cycles and must find the commit
still pending, because the core takes one commit per picture. Only then
does a PU gate let picture N's PUs go, followed at once by picture N+1's.
Each picture must run on its own registers, which the generator checks to
change the outputs of both, and a last 0x07 operation finds no commit
pending.

Commit and core reset sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``seg3`` of ``core_reset`` is a run of P pictures 64x64, each with a forward
and a skip 16x16 PU, started by a 0x08 operation. ``rst_n`` falls 0 to 15 ns
after the ``CTRL`` write completes, in steps of about 105 ps over the 144
resets, and stays low 3 to 20 ``clk`` cycles, each length eight times. A
fall that would come within 50 ps of a rising ``clk`` edge is moved 100 ps
later, because the bench's own samples at that edge would race it. The
core has usually taken the commit before the fall, and its acknowledge may
be on its way to the APB side, which still holds the request. After each
reset the core must take the commit again and raise ``pu_ready`` within
1,000 cycles, and the next picture's PUs, which a PU gate holds until the
operation ends, must give their outputs. A reset that loses the commit is
logged, and the bench writes ``CTRL`` again so that the sweep goes on. The
segment fails at its end when any reset lost its commit.

Between the resets, intra pictures of one PU, each after its own commit, set
the picture count at the reset to 1, 2, 3 or 5, and to 10, 21, 42, 85 and 170
at five of them, whose Gray codes have four to eight bits set. From the
``CTRL`` write on, ``STATUS`` is read back to back until the core is out of
reset, the commit is no longer pending and the count is 0. Every read must
show the count from before the reset or 0, and never the old count again
once it has shown 0. The Gray count check of "Checks inside the design"
watches the same resets at every ``clk`` edge.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The checks of the five sections above were run on the RTL of commit
f74580b, which implemented the earlier rules, with each segment, and each
picture of ``seg2`` of ``modes``, as the only segment of a run and a high
``+error_limit``. Every one failed except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Result on that RTL
   * - Two fractions
     - Every vector right, 69 of 300 prediction beats with samples one too
       low or too high, the first in beat 4 of the PU with vector (29, 33).
   * - Average
     - 180 of 192 beats differ. Beat 0 of the first PU, whose luma
       hypotheses have one fraction each, is one too low in three samples.
   * - Predictor
     - The PU at (16, 8) gives (8, -8). 10 of 28 vector words differ,
       every rule of the second picture among them.
   * - Scaling
     - The PU at (8, 0) gives (0, 0), and 28 of 29 vector words differ.
       That RTL has no ``DIST[n]``, and the case does not write its ``DIST``
       at 0x018, so this result also reflects the register map.
   * - Skip and direct
     - B direct (0, 0) and (0, 0), because that RTL reads the valid bit at
       bit 36. P skip (0, 0), and no AR within 10 edges. P skip on an intra
       block (-200, 120). B direct on an intra block (0, 0) and (0, 0).
   * - Reads of one PU
     - 18 and 16 reads in ``seg3``, 18 and 12 in ``seg4``. ``seg5`` reads 21
       and 12 lines on that RTL too, as it should.
   * - Register map
     - 0x018 reads 0x12345678, ``RECIP[3]`` 0x1FFF and ``DIST[5]`` 0x1FFF.
   * - Second commit
     - The 0x07 operation finds no commit pending. Picture N runs on N+1's
       registers, and N+1's first PU waits in the PU FIFO until the
       watchdog ends the run.
   * - Commit and core reset sweep
     - 99 of 144 resets lost the commit: ``STATUS`` showed neither pending
       nor busy, and ``pu_ready`` stayed low. Every reset of 14 cycles or more
       lost it, and fewer of the shorter ones. The ``STATUS`` reads showed
       only the old count or 0, as two-state simulation must.
   * - Gray count
     - 77 edges changed more than one bit, each a core reset at a count
       whose Gray code has two or more bits set (the first from 00000011 to
       00000000).

The ``STATUS`` reads of the sweep cannot fail on that RTL, whose count
clears in one edge. They were seen to fail on a copy of the present RTL whose
APB side shows every synchronized sample of the stepped Gray count instead
of waiting for two that agree: at 8 or 9 of the 144 resets, over three seeds,
a read showed a count that never was (7 where the count had been 5).

On the present RTL every run passes. No reset of the sweep loses its commit,
no ``clk`` edge changes the Gray count by more than one bit, and the timed PUs
of ``seg2`` of ``direct`` raise ``axi_arvalid`` on the 10th edge, or the 20th
for the B-picture direct PU without collocated motion.

Cache scenarios
---------------

The Murphi models of :doc:`cache_protocol` found one counterexample for each
of their rejected variants. Each counterexample is a scenario of the bench,
named S1 to S8 here. Positions are in luma samples and vectors in quarter
samples. Reference buffers 0 and 1 have different bases, so the address hash
gives them different content.

.. list-table::
   :header-rows: 1
   :widths: 5 13 12 35 35

   * - Id
     - Variant
     - Run, segment
     - Stimulus
     - Check
   * - S1
     - messages 1, pipeline 1
     - ``fill_pass`` ``seg1``, second picture
     - P picture 256x128. PU A 16x16 at (64,64), forward, index 0 (buffer
       0), vector (0,0). PU B 16x16 at (80,64), forward, index 1 (buffer 1),
       vector (-64,0), so every line of B has the index of a line of A with
       another tag. Every read at the least latency, beats back to back.
     - Data. B's reads must wait for A's pass, because they would overwrite
       A's window.
   * - S2
     - messages 2, pipeline 2
     - ``direct`` ``seg1``
     - Two P pictures 128x128, each after a commit, with one forward 16x16 PU
       at (64,64), vector (1,1). Every read at the least latency, except
       beat 7 of the tile's last luma line (first picture) or beat 3 of its
       last chroma line (second picture, other buffer), held for 300 cycles.
     - No ``pred_valid`` for the PU before the held beat is taken. Data.
   * - S3
     - messages 3
     - ``commit`` ``seg1``, first two pictures
     - Two B pictures 256x128 with the same PUs, direct PUs in LCUs 0 and 1.
       ``LUMA_BASE[0]``, ``CHROMA_BASE[0]`` and ``COL_BASE`` move between
       them.
     - The second picture's vectors and samples come from the new field and
       buffer.
   * - S4
     - messages 4
     - ``commit`` ``seg1``, nine pairs of pictures
     - Picture A, B 128x64, has a direct 16x16 PU at (0,0) and only intra PUs
       in LCU 1. Its last PU waits until the commit for picture B has written
       ``CTRL``. Beat 7 of the collocated read of A's LCU 1 is held until 0,
       1, ... 8 cycles (one value per pair) after every output of A has been
       taken. Picture B has a new ``COL_BASE`` and a direct PU at (64,0).
     - The commit for B is written after the held read is requested. Every
       ``STATUS`` read of it shows bit 0 high until the held beat is taken,
       and it is still pending when the beat is taken. B's direct vectors
       come from the new field.
   * - S5
     - messages 5
     - ``core_reset`` ``seg1``, ``seg2``
     - Core reset in the cycle after beat 3 of a luma read, with reads of IDs
       0, 1 and 2 outstanding. After the reset, a commit and the same PUs.
     - No R beat on an ID without a read since the reset. Every address read
       before the reset is read again. Data. ``pu_ready`` low until the
       commit.
   * - S6
     - messages 6
     - ``stalls`` ``seg1``, ``seg2``
     - B picture 256x128 with one forward 16x16 PU at (64,64), vector (1,1),
       on a cold cache while the prefetch runs. Return order round robin
       (``seg1``), and chroma in luma (``seg2``).
     - Data. ``seg1`` must show three consecutive beats of IDs 0, 1 and 2.
       ``seg2`` must show a whole chroma burst between luma beats 3 and 4,
       and a luma last beat followed by the next luma beat 0 and a chroma
       beat.
   * - S7
     - pipeline 3
     - ``fill_pass`` ``seg2``
     - S1's PUs on a cold cache, 200 cycles of latency on every read.
     - No ``axi_arvalid`` with an address of buffer 1 before A's 8 reads
       have returned their last beat. Data.
   * - S8
     - pipeline 4
     - ``fill_pass`` ``seg1``, first picture
     - P picture 256x128. A's window twice: first from the PU at (48,112)
       with vector (64,-192), then from A at (64,64) with vector (0,0), which
       hits. Then B at (80,64), vector (0,0), in the same buffer. Every read
       at the least latency, beats back to back, so B's fill beats meet A's
       pass.
     - Data, and ``fill_pass_block_cycles`` is still printed.

A scenario that is not reached fails its run: a held read that is never
requested, a held beat that is taken before the bench releases it or never
taken, a guarded address range that is never read, or a return pattern that
does not occur. Each of these checks was seen to fail once on a bad input:
a case with the wrong PU guarded, one more read required before the guarded
range, a replay of the wrong segment, the two return orders swapped, a
collocated beat released before the commit was written, a held address that
is never read, a memory model that keeps its reads over the core reset, one
that ignores held beats, a ``STATUS`` read forced to 0, and a collocated
entry of picture B replaced by picture A's. The full PU input of the core
reset (bit 3) fails in the same way when it is not reached, as seen on a case
without the held collocated beat, and the picture count check fails on a
design whose most significant count synchronizer is inverted.

Mutation check
--------------

The sign-off mutant check runs the bench on single mutants of the RTL. You
start it with
``signoff run signoff/inter.toml --only design,bench,coverage,mutants -j 6``
(about six minutes), and add ``--seed 2`` for another draw. Of the 30
mutants drawn over all modules, 26 must make some run fail or hang, and 14
of the 20 drawn in control logic. ``mutants/mutants.csv`` in the output
folder gives each mutant with its verdict and the run that caught it, and
``mutants/runs/NUMBER.log.cmd`` repeats that run.

.. list-table:: Results
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default
     - 29 of 30 caught, 1 proved equivalent and replaced
     - 19 of 20 caught (RTL of commit 6ec2166, whose reset fix changed the
       draw; 20 of 20 with 1 proved equivalent on the RTL of commit 58682d8)
   * - ``--seed 2``
     - 28 of 30 caught, 1 proved equivalent and replaced
     - 15 of 20 caught

These checks catch mutants that earlier versions of the bench let
through:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Run
     - Why it fails
   * - One carry of the chroma line-number adder of the miss list lost
     - ``modes`` ``seg1``
     - With 20 chroma lines per line row, the windows that start on line
       rows 13 and 14 are read 256 lines too low, so their samples differ.
   * - A luma valid bit of hypothesis 1 that toggles every cycle
     - ``edges``, ``commit``, ``core_reset``, ``fill_pass``, ``large``
     - A lookup that finds the line not valid reads it again, which adds to
       the line reads. The samples do not change.
   * - The synchronizer of bit 7 of the picture count inverted
     - every run
     - The count reads 128 or more with fewer pictures taken.
   * - Stage 1 of the synchronizer of bit 5 of the picture count held in
       reset (``--seed 2``)
     - ``apb_reset``
     - The exact count at the end of ``seg1`` (34) has Gray bit 5 set.
   * - The D entry of diagonal 10 written in the wrong update step
     - ``modes`` ``seg1``
     - The lower PUs of the CUs at (32, 0) and (48, 16) get another D, so
       their predictors differ.
   * - Bit 23 of the factor of scaling lane 0 stuck at 0 in the sign row of
       the operand (``--seed 2``)
     - ``modes`` ``seg2``
     - Only a factor of 2\ :sup:`23` or more with a negative operand reaches
       that row. Without its sign correction the sum gains 2\ :sup:`38`, so
       the neighbor vector of the large-factor P picture's PU at (16, 0)
       saturates to 32767 in place of -16602, and the later vectors of that
       picture differ in the same way. A copy of the RTL with the same fault
       in lanes 1, 2 and 3 instead fails with 12 vector words wrong, all in
       the two large-factor pictures, among them the backward vectors of the
       direct PUs.
   * - The PU FIFO count kept over a core reset
     - ``core_reset`` ``seg1``
     - The reset comes with the PU FIFO full. The count stays at the FIFO's
       capacity, so ``pu_ready`` never rises after the commit and the
       watchdog ends the run.

The survivors below change no output, change only the timing or order that
the specification leaves free, or need a stimulus that the bench does not
send:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``inter_luma_filter``: ``win_group[1]`` stuck at 0 while
       ``win_valid`` is low (default draw)
     - The group counter differs only while no window row is held, and the
       next row taken loads it with 0. While a row is held it has its true
       value, so ``win_done``, which includes ``win_valid``, never changes.
       Its copy ``hs1_group`` sets only the write address of the pass SRAMs
       and the end-of-tile flag, and both are used only with ``hs1_valid``,
       which is ``win_valid`` one cycle later. No output can change, but the
       sign-off proof runs out of time on the whole design.
   * - ``inter_mv_derive``: the core reset left out of the clear of
       ``waiting_q``, the flag of a direct PU that waits for its fallback
       (default draw, control, RTL of commit 6ec2166)
     - The flag acts only through ``take_fallback``, which also needs
       ``fallback_ready_q``. That register is cleared by the core reset and
       set again only by the fallback of a PU taken after it, and taking a
       PU clears the flag. So a flag kept over a core reset is cleared
       before it can act. This rests on reading the RTL; it was not proved,
       and the sign-off draw found no run that fails.
   * - ``inter_fifo`` of the luma filter: ``in_ready`` stuck at 1
       (``--seed 2``)
     - The vertical pass issues only against free places of that FIFO, so
       it never overflows. No output changes.
   * - ``inter_bipred_path``: the luma path advances only on ``out_ready``
       (``--seed 2``)
     - An empty output register waits for the next ``out_ready``. Timing
       only.
   * - ``inter_mv_derive``: ``update_step_q`` not restarted when a PU is
       taken (``--seed 2``)
     - The update passes through its idle step 3 before steps 0 to 2, one
       cycle later. Timing only.
   * - ``inter_axi_master``: the chroma turn of the AR arbitration ignored
       (``--seed 2``)
     - Only the order of the reads changes, which is free.
   * - ``inter_col_prefetch``: bit 11 of the next LCU to fetch inverted
       every cycle (``--seed 2``)
     - The prefetch launches on every second cycle only, from its own address
       counter. Timing only.
   * - ``inter_col_prefetch``: bit 2 of the LCU count stuck at 1 in the
       beyond-the-picture test (``--seed 2``)
     - It matters only for a direct PU outside the picture, whose prediction
       is undefined, so the bench sends none. A run that checks only that
       such a PU does not stall the block would catch it.
   * - ``inter_cache_luma_reader``: the row strobe pipeline not cleared by
       the core reset (``--seed 2``)
     - It empties itself in three cycles of the 24-cycle core reset. A core
       reset over a single ``clk`` edge at ten points of ``core_reset``
       ``seg0`` did not expose it either.

What is not checked
-------------------

* The arbitration order between AXI IDs is not checked, nor the number of
  collocated reads. Addresses are checked only where a scenario guards a
  range or asks for a replay, and otherwise through the data that they
  return.
* The order between a PU's vector words and its prediction beats is free,
  so it is not checked. Each port is checked in its own order.
* A B-picture direct PU on an intra collocated block that starts an LCU is
  timed at three LCUs of ``seg7`` (LCU 1, 2 and 3 of pictures two LCUs
  wide), in pictures of intra PUs, and not at other LCUs.
* ``axi_rresp`` is always 0, and ``scan_out``, ``scan_en`` and ``test_mode``
  are not exercised.
* ``apb_pprot`` is 0 and ``apb_pstrb`` is all ones on writes. Partial strobes
  are not tried, and unmapped addresses only at 0x018, 0x0C0 and 0x0FC.
* The ``STATUS`` busy bit is checked only where a case reads it with a 0x06
  operation. The picture count is exact only at the end of a segment and in
  0x07 and 0x08 operations. In other reads it is held to its upper bound,
  because the synchronizers may show an older value.
* A mixed sample of the Gray count by the APB side's synchronizers cannot
  occur in two-state simulation. Only the per-edge check inside the design,
  which the sign-off bench leaves out, would see a count that changes more
  than one bit at once. A core reset while a picture ends, so that the count
  steps and clears together, is not tried.
* The sweep of "Commit and core reset sweep" places every reset after a
  ``CTRL`` write with the block idle. A core reset during a commit that the
  core has not yet taken because PUs are in flight is not tried.
* The base address words above bit 32 do not enter the address hash, so a
  stale high word after a commit shows only in the AR address, which is not
  compared. ``seg2`` of ``apb_reset`` therefore keeps every base below
  4 GiB.
* An access on the first or second ``apb_clk`` edge after ``apb_rst_n``
  falls is tried only as a read of ``STATUS``. A write that completes there,
  such as a ``CTRL`` write, is not tried.
* Latency is checked only for direct PUs, and block time only in the runs
  that print a figure. A figure above 200 fails only ``dual_sym``. The
  workload figure is held to its limit by the sign-off goal
  ``bench_bi_block_cycles``.
* The power-on sequence holds ``rst_n`` low until ``apb_rst_n`` has seen
  five ``apb_clk`` edges, as the interface requires, and for at least 16
  ``clk`` edges. A shorter core reset
  at power-on is not tried, because the block does not support it: from a
  start with the commit request set it fails (see the design review, DR31).
* The RTL runs start from zero. From random starts
  (``+verilator+rand+reset+2``), about half of the RTL runs stop at 1 ns on
  the assertions in ``inter.sv`` and ``inter_mv_derive.sv``, whose
  ``disable iff`` reads a reset register that itself starts random. The
  gate-level runs, which start random, carry no assertions.

Scan flush
----------

``scripts/scan_flush.py`` traces every scan chain in the netlist of a
database and shifts a pattern through all of them in a gate-level
simulation. ``make scan-flush`` runs it on ``6_final.odb`` of the flow. To
check another database, such as the placed one, you give it with
``make scan-flush SCAN_ODB=<database>``. The script needs openroad, yosys and
Icarus Verilog, uses one core for the simulation, and writes its files to
``build/scan``. At 97,000 instances it takes about five minutes, most of it
in the simulation.

Trace
~~~~~

openroad writes the netlist of the database, without tap and filler cells.
The script then follows each ``scan_out[k]`` back to its driver, through
buffers and inverters, and from ``QN`` to ``SI`` of each scan flop, until it
reaches ``scan_in[k]``. The clock of each flop is found in the same way from
its ``CLK`` pin, through buffers, inverters and clock gates, to a port. For
each chain it prints the number of flops and inverters, the inversion
parity, the clock and the last flop. ``SDFHx*`` cells have only ``QN``, so
every stage inverts, and a chain of odd length returns the pattern
inverted.

Simulation
~~~~~~~~~~

``tb/scan_flush_tb.sv`` holds the netlist in shift mode: ``test_mode`` and
``scan_en`` at 1, both resets high, and every other input at 0. Both clocks
run at 100 MHz, with the rising edge of ``apb_clk`` 2 ns after that of
``clk``. ``scan_in`` changes and ``scan_out`` is sampled away from both
edges, because the cell models have no delay. Every flop starts unknown.

The cell models are written by yosys from the kit's typical Liberty. Liberty
gives no function for the clock gates, so the script adds a model for each
``ICG`` cell in the netlist: a latch that is open while ``CLK`` is low and
holds ``ENA | SE``, followed by an AND with ``CLK``. The SRAMs use the models
in ``sim/``.

Each chain is loaded at the same time with a 16-bit header, ``0xA500`` plus
the chain number, followed by ``0011`` repeated. The run lasts the length of
the longest chain plus 48 cycles, so the shortest chain returns 423 bits
and the longest 49.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - The run fails when
   * - Chain structure
     - A ``scan_out`` does not lead back to its own ``scan_in`` through scan
       flops, buffers and inverters alone, an ``SI`` is open, or a scan flop
       is in no chain or in two.
   * - Clock
     - A chain holds a flop that is not on its expected clock: ``clk`` for
       chains 0 to 14, ``apb_clk`` for chain 15.
   * - Chain end
     - The last flop of a chain, which drives ``scan_out``, is a
       synchronizer's first stage (instance name matching
       ``*sync*stage1*``).
   * - Flush
     - From the shift cycle equal to the chain's length on, ``scan_out[k]``
       is X or Z, or differs from the bit that entered ``scan_in[k]`` that
       many cycles before, inverted when the parity is odd.

Flops without a scan twin (the two flops of ``u_axi_reset_sync``, which have
an asynchronous clear) are listed but do not fail the run.

Results
~~~~~~~

On the placed database (``3_2_detail_place.odb``) of the RTL in which only
the AXI reset synchronizer has an asynchronous clear, all 16 chains were
traced and flushed. The chains hold 17,985 scan flops, with no inverter
between them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``clk``
     - 1,147 (chains 0, 1, 3, 5, 6, 8, 10, 11, 13) or 1,148
   * - 15
     - ``apb_clk``
     - 774

The check was seen to fail on four netlists, each a copy of that netlist
with one connection changed, given to the script with ``--netlist``:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``SI`` of one flop of chain 5 left open
     - The trace stops at the open ``SI``, and the 1,147 flops of chain 5
       are reported in no traced chain.
   * - ``SI`` of one flop of chain 5 swapped with that of one flop of
       chain 9
     - The trace finds chain 5 starting at ``scan_in[9]`` and chain 9 at
       ``scan_in[5]``.
   * - ``SE`` of one clock gate tied low
     - Chain 8, which holds the gated flops, shows X at ``scan_out`` in 17
       cycles after the load and wrong bits in 16.
   * - ``SE`` of one flop of chain 9 tied low
     - The flop captures its unknown ``D`` input, so chain 9 shows X at
       ``scan_out`` in all 49 cycles after the load.

What the scan flush does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Capture mode and fault coverage. No ATPG patterns are run.
* Timing of the shift paths. The models have no delay, so a hold race
  between flops cannot show. Shift timing is judged by the sign-off run in
  its ``shift`` mode.
* The length and order of the chains against the placement, and the balance
  between chains beyond what the table shows.

Four-state reset simulation
---------------------------

``scripts/four_state.py`` simulates the RTL in Icarus Verilog with
four-state values and checks that no control output is unknown once the
resets have reached the logic. You run it with ``make four-state``. It takes
about 15 s and writes its files to ``build/four_state``.

Icarus cannot elaborate some selects on multi-dimensional packed arrays in
the RTL (for example ``base[refbuf][39:LINE_SHIFT]`` in
``inter_cache_miss``). The script therefore elaborates the files listed in
``design.json`` with yosys's ``read_slang``, as synthesis does, and writes
them back as Verilog after ``proc``, with no optimization, so that every
register and its reset stay as written. The SRAMs are left as black boxes
and take the models in ``sim/``. Note that ``proc`` turns every ``if`` into
a multiplexer, so an unknown condition gives an unknown result where the
source would take the ``else`` branch. The check is therefore stricter than
a simulation of the source, and closer to the netlist.

``tb/four_state_tb.sv`` drives every input to a known value: no PU, no AXI
read data, ``axi_arready``, ``pred_ready`` and ``mv_ready`` high, and
``scan_en`` and ``test_mode`` low. Both clocks run from the start, ``clk``
at 850 MHz and ``apb_clk`` at 100 MHz with its first rising edge at
3.217 ns.

.. list-table::
   :header-rows: 1

   * - Phase
     - What the testbench does
   * - Reset
     - Holds ``rst_n`` and ``apb_rst_n`` low for 5 ``apb_clk`` cycles.
   * - Release
     - Releases ``rst_n`` 0.7 ns after an ``apb_clk`` edge (43.9 ns), and
       ``apb_rst_n`` 6 ns after the next ``apb_clk`` edge (59.2 ns).
   * - Idle
     - Runs 2,000 ``clk`` cycles after the release. Three ``apb_clk`` cycles
       after the release it reads ``STATUS``, writes ``PIC_SIZE`` and reads
       it back. An access without ``apb_pready`` within 16 cycles fails the
       run.

The outputs below are sampled at every falling edge of their clock, from the
third rising edge after the start to the end of the run. A value other than
0 or 1 fails the run. The testbench prints the outputs it checks, the first
ten unknown samples, and ``FOUR_STATE PASS`` or ``FOUR_STATE FAIL``.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - Samples in a run
   * - ``pu_ready``, ``axi_arvalid``, ``axi_rready``, ``pred_valid``,
       ``mv_valid``
     - ``clk``
     - 2,047
   * - ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 239

On the current RTL the run passes. It was seen to fail on a copy of
``inter_fifo.sv`` without the reset of ``count``, given with
``--override <copy>``. With it, ``pred_valid``, ``mv_valid`` and
``axi_rready`` were unknown from 47.0 ns on, three ``clk`` cycles after
``rst_n`` was released, and the run ended with 8,033 unknown samples.

What the four-state simulation does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Data outputs (``pred_data``, ``mv_data``, ``axi_araddr`` and the other
  AR fields, ``apb_prdata``) and ``scan_out``.
* Outputs in traffic. No PU is sent and no commit is written, because a
  commit copies config registers that have no reset, and software writes
  them all before the first commit.
* The netlist. The scan flush simulates it with every flop unknown, but in
  shift mode only.
