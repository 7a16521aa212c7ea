Interface
=========

This page gives everything that is visible at the ports and registers of
``inter``. It is complete enough to write a testbench from. The arithmetic that
turns PUs into vectors and samples is in the specification, under
"Function".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every port except ``apb_*`` is sampled
       and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Both edges pass a two-flop synchronizer, so
       the core enters reset on the second rising edge of ``clk`` after the
       pin falls and leaves it on the second after the pin rises. It is also
       the ARESETn of the AXI link. Hold it low for at least three ``clk``
       cycles with the clock running.
   * - ``apb_clk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, synchronized in the ``apb_clk`` domain in the
       same way. Hold it low for at least three ``apb_clk`` cycles.

Every output is driven from a register. Every input is registered before
any logic, except the ready inputs ``pred_ready``, ``mv_ready`` and
``axi_arready``, which drive the load enable of their output register
directly, as a valid/ready output needs. The only gate after an output
register is the AND with the domain's synchronized reset. ``pu_ready``,
``pred_valid``, ``mv_valid`` and ``apb_pready`` therefore change only on a
clock edge, and a neighbor that keeps running through the reset sees clean
handshakes. A transfer that completes on one of the two edges after the pin
falls is an ordinary transfer, made before the logic behind the port is in
reset. From the second edge on, these outputs are low until the reset ends.

``axi_arvalid`` and ``axi_rready`` fall as soon as ``rst_n`` falls, in the
same cycle, because the fabric's side of the link is reset by the same pin
and AXI wants the valid outputs low while ARESETn is low.

At power-on both resets must be low, and ``rst_n`` must stay low until
``apb_rst_n`` has been low for at least five rising edges of ``apb_clk``.
The commit request and open registers power up in any state and are cleared
only by the synchronized APB reset, on the third ``apb_clk`` edge after the
pin falls, or the fourth when the synchronizer resolves late, and the
core's synchronizers need one more edge to see them low. A
core that left reset before that would take a power-up request as a commit
of the power-up configuration registers and raise ``pu_ready`` without any
commit having been written.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``pu_valid``, ``pu_ready``
     - 1
     - in, out
     - PU input handshake. A PU is taken on a rising edge of ``clk`` with both
       high. ``pu_valid`` may fall before the PU is taken.
   * - ``pu_data``
     - 128
     - in
     - One PU, format below.
   * - ``axi_araddr``
     - 40
     - out
     - Byte address of a burst, aligned to its size.
   * - ``axi_arid``
     - 2
     - out
     - 0 luma line, 1 chroma line, 2 collocated motion.
   * - ``axi_arlen``
     - 8
     - out
     - 7 (luma, collocated) or 3 (chroma).
   * - ``axi_arsize``, ``axi_arburst``
     - 3, 2
     - out
     - Always 4 (16 bytes) and 1 (INCR).
   * - ``axi_arlock``, ``axi_arcache``, ``axi_arprot``, ``axi_arqos``
     - 1, 4, 3, 4
     - out
     - Always 0, 4'b0011, 0 and 0.
   * - ``axi_arvalid``, ``axi_arready``
     - 1
     - out, in
     - Read address handshake.
   * - ``axi_rdata``
     - 128
     - in
     - Read data beat.
   * - ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - 2, 2, 1
     - in
     - Beat ID, response and last flag. ``axi_rresp`` is not used: the data are
       taken as returned.
   * - ``axi_rvalid``, ``axi_rready``
     - 1
     - in, out
     - Read data handshake.
   * - ``pred_valid``, ``pred_ready``
     - 1
     - out, in
     - Prediction output handshake.
   * - ``pred_data``
     - 128
     - out
     - Eight 10-bit samples, sample *k* in bits ``16k+9:16k``, bits
       ``16k+15:16k+10`` zero.
   * - ``mv_valid``, ``mv_ready``
     - 1
     - out, in
     - Vector output handshake.
   * - ``mv_data``
     - 64
     - out
     - One vector word, format below.
   * - ``apb_paddr`` ... ``apb_pslverr``
     - 
     - 
     - APB4 slave on ``apb_clk``. Every access has exactly one wait state:
       ``apb_pready`` is low in the first cycle of the access phase and high
       in the second, with ``apb_prdata`` and ``apb_pslverr``. ``apb_pprot``
       is not used.
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Both 0 in functional mode. In scan shift both are 1.
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - Scan chain ends. ``scan_out`` is 0 in the RTL and is connected when the
       chains are stitched.

The AXI link allows up to 8 outstanding reads per ID. Reads of one ID return
in order. Beats of different IDs may interleave in any way, and the block
takes them as they come. ``axi_rready`` is high whenever the block is out of
reset and its fill buffer has room, so the fabric must not rely on it being
high all the time.

PU format
---------

Software and the entropy decoder deliver the PUs of a picture in decoding
order: LCUs of 64x64 luma samples in raster order, and inside an LCU the PUs
in z-scan order. Every 8x8 luma block of the picture is covered by exactly
one PU, intra PUs included.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``x8``
     - Left edge in units of 8 luma samples.
   * - 17:9
     - ``y8``
     - Top edge in units of 8 luma samples.
   * - 19:18
     - ``wlog``
     - Width is ``8 << wlog`` (8 to 64).
   * - 21:20
     - ``hlog``
     - Height is ``8 << hlog`` (8 to 64).
   * - 24:22
     - ``mode``
     - 0 intra, 1 forward (list 0), 2 backward (list 1), 3 bi-predicted,
       4 symmetric, 5 dual hypothesis, 6 skip or direct. 7 is not used.
   * - 26:25
     - ``ref0``
     - Reference index of the first hypothesis in its list.
   * - 28:27
     - ``ref1``
     - Reference index of the second hypothesis (bi-predicted and dual
       hypothesis only). In a dual-hypothesis PU it must be 1 when ``ref0``
       is 0 and 0 otherwise, as the standard sets it.
   * - 29
     - ``pic_start``
     - First PU of a picture.
   * - 30
     - ``pic_end``
     - Last PU of a picture.
   * - 31
     - 
     - Zero.
   * - 47:32, 63:48
     - ``mvd0x``, ``mvd0y``
     - Vector difference of the first hypothesis, quarter luma samples,
       two's complement.
   * - 79:64, 95:80
     - ``mvd1x``, ``mvd1y``
     - Vector difference of the second hypothesis (bi-predicted only).
   * - 127:96
     - 
     - Zero.

Fields that a mode does not use are ignored: ``ref1`` outside bi-predicted
and dual hypothesis PUs, ``mvd1`` outside bi-predicted PUs, ``ref0`` and
``mvd0`` of skip or direct PUs, and every mode field of an intra PU.

A PU must lie inside the picture, and its position must be a multiple of its
size in each direction, as the quadtree gives. Symmetric and direct PUs are
for B pictures, dual hypothesis PUs for P pictures (``ref1`` differs from
``ref0``). A PU outside these rules gives an undefined prediction but never
stalls the block.

Vector output format
--------------------

Every PU gives one vector word per hypothesis, in PU order: one word for an
intra, forward, backward or P-picture skip PU, two words for the other modes
(hypothesis 0 first). A square skip or direct PU of 32x32 or 64x64 gives
the words of its four quarters in z-order, each with the quarter's position
and size and its own ``last``. The word of an intra PU has only ``intra``, ``last``,
the position and the size set, and every other field zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``mvx``
     - Horizontal vector, quarter luma samples (0 for intra).
   * - 31:16
     - ``mvy``
     - Vertical vector.
   * - 33:32
     - ``ref``
     - Reference index in the list.
   * - 34
     - ``list``
     - 0 for list 0 (forward), 1 for list 1 (backward).
   * - 35
     - ``last``
     - Last word of the PU.
   * - 36
     - ``intra``
     - Intra PU, no prediction follows.
   * - 37
     - ``hyp``
     - Hypothesis index (0 or 1).
   * - 46:38
     - ``x8``
     - PU position, as in the input.
   * - 55:47
     - ``y8``
     - 
   * - 57:56
     - ``wlog``
     - PU size, as in the input.
   * - 59:58
     - ``hlog``
     - 
   * - 63:60
     - 
     - Zero.

Prediction output order
-----------------------

Intra PUs give no prediction. Every other PU is split into processing units
of at most 32x32 luma samples in raster order, and each unit into tiles of
at most 16x16 in raster order. A tile is ``tw`` x ``th`` luma samples
(``tw`` and ``th`` are 8 or 16) and ``tw/2`` x ``th/2`` chroma samples of
each component. For each tile the block sends its luma beats and then its
chroma beats:

#. Luma, in strips of four columns from left to right. Each beat holds two
   rows of a strip: samples 0 to 3 are row *r*, columns ``4s`` to ``4s+3``,
   and samples 4 to 7 are row *r+1*. The beats of a strip run from its top
   row down. A 16x16 tile gives 32 beats.
#. Chroma, row by row from the top, with Cb and Cr interleaved
   (``Cb0 Cr0 Cb1 Cr1 ...``). Each beat holds four pairs of one row. A chroma
   row of 8 pairs gives two beats, one of 4 pairs gives one beat.

The two output ports are independent. Each keeps PU order, but the block
gives no order between a PU's vector words and its prediction beats.

Registers
---------

The APB address is a byte address; registers are 32 bits wide at word
addresses, and ``apb_pstrb`` selects the bytes written. Unmapped addresses
read as 0 and ignore writes. Registers marked *config* have no reset. Bits
outside a register's fields read as 0. ``apb_pslverr`` is 1 only for a
config write dropped while a commit is pending.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - W
     - Bit 0: writing 1 requests a commit. Reads as 0.
   * - 0x004
     - ``STATUS``
     - R
     - Bit 0: commit pending. Bit 1: core busy. Bits 15:8: pictures whose
       last PU has passed vector derivation since the core reset, modulo 256.
       A picture is counted after its last PU is taken and no later than that
       PU's last output, and reaches ``STATUS`` through a two-flop
       synchronizer. A new count shows once two successive samples agree,
       within five ``apb_clk`` cycles once it has stood for two. Around a
       core reset these bits show the old count, then 0.
   * - 0x008
     - ``PIC_SIZE``
     - config
     - Bits 12:0 width, bits 28:16 height, in luma samples, multiples of 8,
       width at most 3840 and height at most 2176.
   * - 0x00C
     - ``PIC_TYPE``
     - config
     - Bit 0: 1 for a B picture.
   * - 0x010
     - ``STRIDE``
     - config
     - Bits 8:0 luma lines per line row, bits 24:16 chroma lines per line row.
   * - 0x014
     - ``LCU_STRIDE``
     - config
     - Bits 5:0: LCUs per LCU row of the collocated field.
   * - 0x01C
     - ``REFMAP``
     - config
     - Reference buffer of each reference, 2 bits each. Bits ``2i+1:2i`` list 0
       index *i*, bits ``8+2i+1:8+2i`` list 1 index *i*.
   * - 0x020, 0x024
     - ``COL_BASE``
     - config
     - Byte address of the collocated field, bits 31:0 and 39:32. 128-byte
       aligned.
   * - 0x040 + 8b, 0x044 + 8b
     - ``LUMA_BASE[b]``
     - config
     - Luma byte address of reference buffer *b* (0 to 3), bits 31:0 and
       39:32. 128-byte aligned.
   * - 0x060 + 8b, 0x064 + 8b
     - ``CHROMA_BASE[b]``
     - config
     - Chroma byte address of reference buffer *b*, 64-byte aligned.
   * - 0x080 + 4n
     - ``RECIP[n]``
     - config
     - Bits 14:0: reciprocal of the distance of list *X* index *i*, where
       ``n = 4X + i``, normally ``16384 / DIST[n]`` (integer division). The
       block uses the value as written. Other bits read 0.
   * - 0x0A0 + 4n
     - ``DIST[n]``
     - config
     - Bits 8:0: distance of list *X* index *i* (``n = 4X + i``) from the
       current picture in DistanceIndex units, twice the difference in
       picture order modulo 512, 1 to 511. Other bits read 0.

Commit
~~~~~~

The core works on shadow copies of the config registers. You write the
config registers, then write 1 to ``CTRL`` bit 0. The request crosses to the
core, which takes it when it is between pictures: no PU has left the PU FIFO
since the core reset, or the last PU to leave it had ``pic_end`` and has left
the pipeline, no AXI read is outstanding and no returned beat is still waiting
to be written (a collocated beat written after the commit would land in the
cleared store), and the PU FIFO is empty or holds at its
head the first PU of a picture, waiting for this commit. A PU FIFO that runs
empty in the middle of a picture is not between pictures. The core then
copies every config register in one cycle, clears every cache tag and the
collocated store, and acknowledges. ``STATUS`` bit 0 is high from the
``CTRL`` write until the acknowledge has returned to the APB side and fallen
again. ``STATUS`` bit 1 (busy) is high while a PU is in the PU FIFO or the
pipeline, an output waits for its ready, or an AXI read is outstanding. A
``CTRL`` write that completes on
one of the two ``apb_clk`` edges after ``apb_rst_n`` falls is an ordinary
write, and the core may take that commit before the reset clears the
request, or never. A ``CTRL`` write acts in its first access cycle, so one
that ``apb_rst_n`` cuts before it completes may be taken or not. A write to a config register while a commit is pending is dropped and
answered with ``apb_pslverr``. A second write to ``CTRL`` while pending is
ignored without an error.

The core takes one commit per picture. A commit written before the previous
commit's picture has started stays pending until that picture's first PU
has left the PU FIFO. The first PU of a picture (``pic_start``) waits until
the core has taken a commit after the previous picture's first PU. After a
core reset, ``pu_ready`` stays low until the core has taken a commit.

Collisions and ordering
-----------------------

The table lists each place where two requests can meet on one address or
resource, and the outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two tiles need the same cache entry with different tags
     - Tiles run in order. The later tile's fill of that entry waits until
       the earlier tile's horizontal pass has finished reading. No sample of
       the earlier tile changes.
   * - Two tiles need the same line (same tag)
     - The later tile hits and the line is fetched once. A tile is looked up
       only when no line of an earlier tile is still in flight, so the later
       tile never waits on an earlier tile's fill.
   * - Fill beats against a running horizontal pass
     - The pass has priority on every bank. Fill beats wait in the fill
       buffer and are written in cycles that the pass leaves free. Output
       data and order do not change, only timing.
   * - AXI beats of IDs 0, 1 and 2 interleaved
     - Each beat is routed by ``axi_rid``. Per ID the bursts return in the
       order requested. Any interleaving gives the same outputs.
   * - APB write to a config register while a commit is pending
     - Dropped, ``apb_pslverr`` is 1 in that access.
   * - Commit requested while PUs are in flight
     - Taken only when the core is between pictures and idle. The PUs in
       flight use the old configuration.
   * - Reference buffer reused at a new base address after a commit
     - Every tag is cleared at the commit, so no line of the old picture is
       used.
   * - Collocated read and prefetch write on the one collocated SRAM
     - The read has priority. A PU whose LCU is not yet resident waits before
       decoding.
   * - Above-row SRAM write of an LCU's last column and the next LCU's
       strip load
     - The strip is loaded first when the next LCU is in the same LCU row;
       otherwise the bottom row is written first.
   * - Core reset alone (``rst_n``), mid-traffic
     - Pipelines, FIFOs, tags and shadow registers clear. PUs inside are lost,
       outstanding AXI reads are dropped by the fabric (the same reset), and
       ``pu_ready`` stays low until the next commit. The APB side keeps its
       registers and a pending commit, which the core then takes, even if it
       had taken it before the reset. If a ``STATUS`` read that starts
       50 ns or more after ``rst_n`` falls returns bit 0 = 1, the core takes
       the commit again once the reset ends, and bit 0 stays high until it
       has. If bit 0 fell before ``rst_n`` fell, the commit is undone like
       every earlier one. If it falls less than 50 ns after ``rst_n``,
       either can happen. When a read that starts 50 ns or more after
       ``rst_n`` falls returns 0 and bit 0 may have been 1 when ``rst_n``
       fell, reset the core again while bit 0 is 0, which undoes any commit,
       and write ``CTRL``. An APB reset before the core has taken the commit
       again cancels it.
   * - APB reset alone (``apb_rst_n``), mid-traffic
     - The APB bus state, the commit request and ``STATUS`` clear. Config
       registers keep their values. A commit that the core has not yet taken
       is cancelled. The core keeps working on its shadow copy. ``STATUS``
       does not show whether a commit pending at the reset was taken; reset
       the core as well if one was pending.
   * - Access in the first cycle after a reset ends
     - Accepted normally: a PU when ``pu_ready`` is high, and an APB access
       whose setup phase is sampled on the first or any later rising edge of
       ``apb_clk`` after ``apb_rst_n`` rises, although the slave leaves reset
       only on the second edge after the rise.
