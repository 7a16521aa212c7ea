Reference model
===============

The reference model (``model/inter_model.py``) computes what ``inter`` sends
for a given picture configuration, PU stream and memory content: the vector
words and the prediction beats, each in output order. It follows the
specification, section "Function", step by step in plain integer Python, so
every result is bit-exact. The case generator (``model/gen_cases.py``) builds
legal PU streams and APB programs for the twelve testbench runs, runs the
model on them and writes the expected outputs to ``tests/cases``.

Both use the Python 3 standard library only. The unit tests need pytest.

Using the model
---------------

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``Config.from_registers(registers)``
     - Picture configuration decoded from the register values (a dict of
       byte address to 32-bit word), as the core copies them at a commit.
       ``Config.registers()`` goes the other way.
   * - ``Memory(col_base, col_entries)``
     - Memory content: the collocated entries from ``col_base`` on and the
       address hash everywhere else. ``col_entry(mvx, mvy, col_recip,
       valid=1)`` packs one entry.
   * - ``reciprocals(dist)``
     - The ``RECIP`` values ``16384 / DIST[X][i]`` of a distance table.
       ``Config`` takes them when it is given no ``recip``.
   * - ``factor(t, r)``, ``scale(m, f)``, ``rescale(m, f)``,
       ``temporal(m, t, r)``
     - The scale factor and the three roundings of :doc:`specification`,
       section "Distances and scaling", for one component.
   * - ``Pu.unpack(word)``, ``Pu.pack()``
     - The 128-bit PU word and its fields.
   * - ``run(configs, pu_words, memory)``
     - Vector words and prediction beats of a PU stream. Each PU with
       ``pic_start`` opens a picture with the next configuration of the list.
   * - ``Picture(config, memory)``
     - One picture, with ``predictor(pu, lst, ref)`` (``MVP(X, r)``),
       ``derive(pu)`` (hypotheses and motion field update), ``predict(pu,
       hyps)`` (final samples of a PU) and ``decode(pu)`` (words and beats of
       one PU, a square skip or direct PU of 32x32 or 64x64 in four
       quarters).
   * - ``output_order(width, height)``
     - The sample coordinates of every beat of a PU of that size.

A short session looks like this::

   import inter_model as m
   config = m.Config.from_registers(register_values)
   words, beats = m.run([config], pu_words, m.Memory(col_base, col_entries))

Every 16-bit memory word at byte address *a* outside the collocated region
holds ``hash16(a) = (((a >> 1) mod 2^32) * 0x9E3779B1 mod 2^32) >> 16``, of
which the block uses bits 9:0. The testbench memory model computes the same
hash.

The model keeps two rules in a simpler form than the specification, with the
same result for a legal stream:

* Neighbor C counts as decoded when an earlier PU of the same picture covers
  it. For a stream in decoding order this is the rule of the specification
  (above LCU row decoded, LCU to the right not decoded).
* The motion field starts empty at every ``pic_start``.

A dual-hypothesis PU takes ``ref1`` as given, as the block does, and the
generator always sends the standard's value. The model ignores the PU fields
that a mode does not use and gives an intra PU the vector word of
:doc:`interface`, section "Vector output format". ``seg0`` of ``modes`` fills
the unused fields with random values.

Running the tests and the generator
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``make model-test``
     - Runs the unit tests (``model/test_model.py``) with pytest.
   * - ``make cases``
     - Regenerates ``tests/cases`` from the fixed seeds.
   * - ``make cases-check``
     - Regenerates into ``build/model/cases`` and compares with
       ``tests/cases``; fails on any difference.

You can also run ``python3 model/gen_cases.py [--out DIR] [CASE ...]``. The
generator prints one line per segment and takes about 7 s for all cases. The
output is byte-identical under Python 3.11 and 3.13, because it uses only
``random.Random`` with fixed seeds and integer arithmetic. Never edit the
files in ``tests/cases`` by hand. Change the generator and run ``make cases``
instead.

The unit tests check the model against values worked out by hand: the filter
coefficient sums, one sample for every luma and chroma fractional position,
the rounded horizontal step of a two-fraction position (luma and chroma), the
horizontal range and the vertical saturation, the average of two rounded
10-bit samples, the three roundings of the scaling with negative values and
saturation, the scaling of a neighbor on the target index, the predictor's
sign, tie and single-candidate rules and the halves of rectangular PUs, the
substitution of D for C, P-picture skip, B-picture temporal direct and its
fallback on an intra collocated block, the symmetric and dual-hypothesis
vectors, the quarters of a 32x32 skip or direct PU and their fallback, the
saturating vector sum, the register and collocated-entry layouts, the memory
hash and line addresses, clamping at each picture edge, the output order of
8x8, 16x16, 32x32 and 64x16 PUs, and the packing of PU, vector and prediction
words. Two tests feed a wrong input on purpose (a corrupted filter tap, and
PU streams that overlap or leave z-order) and pass only when the check
catches it. Two more check the generator's search for motion behind intra
blocks.

Case files
----------

Each case is a folder ``tests/cases/<case>/`` with one segment folder per
part of the run (``seg0``, ``seg1`` and so on). Every file starts with the line
``// generated by model/gen_cases.py, do not edit`` and then holds one hex
word per line.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``counts.hex``
     - Five 32-bit words: APB operations, PUs, prediction beats, vector words,
       collocated entries.
   * - ``apb.hex``
     - APB program, 64-bit words. Bits 63:56 are the operation: 01 write
       (bits 43:32 address, 31:0 data), 02 commit and wait for ``STATUS`` bit
       0 to clear, 03 wait until bits 31:0 PUs of the segment are accepted,
       04 write that must end with ``apb_pslverr``, 05 commit without waiting,
       06 read and compare bits 31:0, 07 wait for bits 31:16 vector words of
       the segment and for bits 43:32 cycles without reads, then read
       ``STATUS`` and compare its commit-pending bit and picture count (busy
       is not compared), 08 commit with a core reset (``rst_n`` low for bits
       23:16 ``clk`` cycles from bits 15:0 ps after the ``CTRL`` write), 00
       end.
   * - ``pu.hex``
     - PU words, 128 bits, in stream order.
   * - ``pred.hex``
     - Expected prediction beats, 128 bits, in output order.
   * - ``mv.hex``
     - Expected vector words, 64 bits.
   * - ``col.hex``
     - Collocated entries, 64 bits, entry *k* at ``C + 8k``, where *C* is the
       first ``COL_BASE`` that the segment's APB program writes. A later
       picture of the segment may move ``COL_BASE`` inside that region, so
       that each picture reads its own field.
   * - ``case.hex``
     - Run parameters as records of 32-bit words, in the run folder. The
       testbench's record kinds are in :doc:`verification`, section "Run
       parameters". Each record is preceded by a ``//`` line that says what
       it does. Every segment that a core reset does not cut has a line
       reads record, counted with the cache geometry of the estimate below.

The first picture of a case writes every config register. A later picture
normally writes only the registers that change, after a wait for every PU of
the pictures before it, and a later segment starts from the registers that
the previous segment left. Some segments of ``commit`` and ``apb_reset``
instead write the next picture's registers and its commit while the running
picture still takes PUs, so the core must hold the commit until that picture
ends.

The records are built with a few helpers: ``axi_timing()`` and
``held_beat()`` for the memory model, ``Record`` for the other kinds, and
``sparse_picture()`` for a picture of a few given inter PUs in the largest
intra CUs around them. ``PictureBuilder.add()`` chooses each vector
difference so that the derived vector equals a given target, and
``sparse_picture()`` fails when a target does not come out exactly.

Cases
-----

The estimate in the last column comes from the generator. It replays the
stream through the cache geometry of the specification (index and tag of
each line, and the window of each tile, which is the tile plus the filter
margin of each direction whose fraction is not 0). Each tile of each
hypothesis counts as the longer of a 96-cycle pass and its bursts (8 beats
per luma line, 4 per chroma line) plus 40 cycles of latency. The estimate
adds 30 cycles per APB operation, 8 per inter PU and 3 per intra PU. It is a
sizing aid, not a measurement. Together the cases use all 16 luma and
all 64 chroma fractional positions. Where a case has several segments, the
columns give each segment's figures. S1 to S8 are the cache scenarios of
:doc:`verification`, section "Cache scenarios".

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - PUs
     - Beats
     - Words
     - Est. cycles
   * - ``workload``
     - B picture 192x64 of bi-predicted 16x16 PUs. Every window of a
       hypothesis lies inside one resident area, and all sixteen luma
       fractional positions occur. No line is fetched after the fourth PU.
     - 48
     - 2304
     - 96
     - 11,142
   * - ``modes``
     - ``seg0`` holds one P and two B pictures 128x64 with a random
       quadtree, every mode and every PU size from 8x8 to 64x64, several
       reference indices with scaled neighbors, and random values in unused
       PU fields. ``seg1`` is a P picture 64x128 on padded line strides,
       whose lower 2NxN PUs are predicted from D and whose chroma windows
       start on every line row. ``seg2`` holds ten pictures that reach the
       rules of :doc:`specification`, section "Function", at chosen inputs
       (the rounding at two fractions, the bi-prediction average, the
       predictor, scaling, and scale factors of 2\ :sup:`23` and more).
     - 73 + 19 + 96
     - 3348 + 384 + 2340
     - 96 + 19 + 117
     - 15,791 + 2,801 + 15,592
   * - ``edges``
     - P picture 200x72 and B picture 136x72 (partial LCUs, lines past the
       edge) with windows partly and fully beyond each edge. Components
       reach -32768 and 32767 through saturating sums, and both kinds of
       second vector saturate. Distances run from 1 to 511, with factors up
       to 511 x 16384 and a reciprocal of 1 that makes the scaling tiny.
       Collocated vectors reach the 16-bit limits, and two base addresses
       lie above 4 GiB.
     - 163
     - 1536
     - 193
     - 13,716
   * - ``commit``
     - ``seg0`` holds two P pictures 128x64 with the same windows. Buffer 0
       moves to a new base and the ``DIST`` registers change for the second
       one. Its commit is written while the first picture runs, and a write
       during the pending commit must get ``apb_pslverr`` and be dropped.
       ``seg1`` holds two B pictures 256x128 with the same PUs, direct PUs
       in LCUs 0 and 1, and ``LUMA_BASE[0]``, ``CHROMA_BASE[0]`` and
       ``COL_BASE`` moved between them (S3), then nine pairs of B pictures
       128x64 for the late collocated beat (S4). ``seg2`` holds four P
       pictures 128x64 without gaps. The first PU of a picture queues behind
       the last PU of the previous one, once with the commit written first
       and once with the PU first, and a commit pending through a pause of
       400 idle cycles in mid-picture must not be taken. The picture after
       it starts with an intra PU. ``seg3`` reads back unmapped addresses
       and the fields of ``RECIP[3]`` and ``DIST[5]``, then writes the
       commits of two P pictures 128x64 before any PU. The second commit
       stays pending until the first picture's first PU has left the PU
       FIFO.
     - 34 + 190 + 71 + 34
     - 1536 + 1248 + 624 + 1536
     - 34 + 214 + 71 + 34
     - 5,286 + 10,166 + 4,170 + 7,450
   * - ``apb_reset``
     - ``seg0`` holds two P pictures 128x64. One APB reset comes while the
       next picture's commit is pending, which cancels it unless the core
       has taken it, and another with PUs flowing. Config registers read
       back unchanged. ``seg1`` holds 32 intra pictures 64x64, each after
       its own commit. In ``seg2`` an APB reset cancels a commit while a P
       picture runs. Every ``RECIP``, ``LUMA_BASE`` and ``CHROMA_BASE`` word
       is rewritten across the end of that picture, and ``STATUS`` must
       show no commit pending before the new commit. Dual-hypothesis PUs on
       all four references then use every rewritten base and list 0
       reciprocal.
     - 34 + 32 + 40
     - 1536 + 0 + 1056
     - 34 + 32 + 46
     - 5,428 + 2,586 + 6,718
   * - ``core_reset``
     - ``seg0`` is a P picture 128x64 with cold misses, cut by a core reset
       after 6 PUs with an R beat and a PU open. ``seg1`` writes every
       register again and commits a B picture, which a second core reset
       cuts after beat 3 of a luma read, with the collocated read of LCU 1
       held and the PU input full. ``seg2`` is a commit and the PUs of
       ``seg1`` again (S5). ``seg3`` resets the core 144 times, each just
       after the ``CTRL`` write of a P picture 64x64 with a forward and a
       skip PU, and intra pictures between the resets set the picture
       count. The estimates of ``seg0`` and ``seg1`` are for the whole
       picture.
     - 32 + 68 + 68 + 2011
     - 1152 + 588 + 588 + 13824
     - 32 + 91 + 91 + 2011
     - 4,874 + 7,928 + 6,758 + 103,035
   * - ``wide``
     - ``seg0`` is a P picture 3840x128. Row 0 gives each LCU motion on its
       bottom row. The first PU of every LCU of row 1 is a P skip or a
       forward PU, and the last LCU has a 64-wide PU whose C lies beyond the
       edge, so D comes from the row above. ``seg1`` is a P picture 128x192
       of three LCU rows, in which intra blocks lie between motion of the
       first row and PUs of the third that take them as above neighbors.
     - 838 + 48
     - 6528 + 276
     - 838 + 48
     - 17,790 + 1,604
   * - ``fill_pass``
     - ``seg0`` is a B picture 128x64 of bi-predicted 16x16 PUs whose
       windows follow the block, so each block fetches about 15 luma and 15
       chroma lines while the previous pass runs. Forward PUs whose windows
       jump 64 samples (same cache entries, other tags) and a 32x32 PU
       follow. ``seg1`` and ``seg2`` hold P pictures 256x128 with two or
       three forward 16x16 PUs whose windows meet in the cache (S8 and S1,
       then S7).
     - 29 + 34 + 14
     - 1536 + 240 + 96
     - 45 + 34 + 14
     - 8,618 + 1,147 + 304
   * - ``dual_sym``
     - P picture 128x64 of dual-hypothesis 16x16 PUs at equal distances, so
       both windows stay at one place in two buffers and every block after
       the fourth hits. Then a symmetric B picture 32x128. Its second window
       mirrors the first and moves with the block, so it fetches about 5
       luma and 4 chroma lines per block.
     - 48
     - 2304
     - 96
     - 11,408
   * - ``large``
     - B picture 192x64 of 32x32 bi-predicted units, every window at the
       same place. Each unit after the first fetches 18 to 24 luma and 36
       chroma lines again, because its window spans more line rows than the
       cache holds for one hypothesis.
     - 12
     - 2304
     - 24
     - 10,798
   * - ``direct``
     - ``seg0`` is a B picture 128x64 of temporal-direct PUs from 8x8 to
       32x32, with valid and intra collocated entries placed so that the
       first window of each PU misses. Its collocated field lies above
       4 GiB. ``seg1`` holds two P pictures 128x128, each with one forward
       16x16 PU on a cold cache (S2). ``seg2`` holds skip and direct PUs at
       worked inputs in five pictures, four of them timed into an idle
       block. ``seg3`` to ``seg5`` each read the lines of one forward PU on a
       cold cache (8x8 with the vectors (1, 1) and (8, -4), 16x16 with
       (-3, -11)). ``seg6`` holds thirteen B pictures, each with a 32x32
       direct PU whose quarters mix valid and intra collocated entries.
       ``seg7`` holds four B pictures of intra PUs, each with one timed
       16x16 direct PU on an intra collocated block: in 128x64 at (80, 0)
       after an intra PU and at (64, 0) as LCU 1's first PU, in 128x128 at
       (64, 64) and (0, 64) as the first PU of LCU 3 and LCU 2.
     - 32 + 20 + 22 + 256 + 256 + 253 + 54 + 36
     - 1392 + 96 + 1056 + 12 + 12 + 48 + 5568 + 192
     - 76 + 20 + 38 + 256 + 256 + 253 + 151 + 40
     - 8,246 + 1,586 + 8,230 + 1,813 + 1,769 + 1,920 + 24,565 + 3,146
   * - ``stalls``
     - ``seg0`` is a mixed B picture 128x64 with misses, for back-pressure
       on every port. ``seg1`` and ``seg2`` are B pictures 256x128 with one
       forward 16x16 PU on a cold cache, whose reads return in two fixed
       orders (S6). ``seg3`` is a mixed B picture 128x64 with the ready
       patterns 0,1,1 and 1,0,1 and alternating on ``pred_ready``,
       ``mv_ready`` and ``axi_arready``.
     - 53 + 14 + 14 + 46
     - 372 + 48 + 48 + 984
     - 70 + 14 + 14 + 63
     - 4,758 + 865 + 625 + 5,881

The estimate leaves out what the testbench adds: the idle waits before timed
and paused PUs, the quiet periods of 0x07 operations, held beats and long
read latencies, the core resets, and the back-pressure of ``stalls``.
