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
   * - ``Config.from_registers(values)``
     - Picture configuration decoded from the register values (a dict of
       byte address to 32-bit word), as the core copies them at a commit.
       ``Config.registers()`` goes the other way.
   * - ``Memory(col_base, entries)``
     - Memory content: the collocated entries from ``col_base`` on and the
       address hash everywhere else. ``col_entry(mvx, mvy, col_recip,
       valid)`` packs one entry.
   * - ``reciprocals(dist)``
     - The ``RECIP`` values ``16384 / DIST[X][i]`` of a distance table.
       ``Config`` takes them when it is given no ``recip``.
   * - ``Pu.unpack(word)``, ``Pu.pack()``
     - The 128-bit PU word and its fields.
   * - ``run(configs, pu_words, memory)``
     - Vector words and prediction beats of a PU stream. Each PU with
       ``pic_start`` opens a picture with the next configuration of the list.
   * - ``Picture(config, memory)``
     - One picture: ``predictor()`` (vector prediction), ``derive()``
       (hypotheses and motion field update), ``predict()`` (final samples of
       a PU) and ``decode()`` (words and beats of one PU).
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

Where the specification leaves a choice open, the model takes the simplest
rule:

* Neighbor C counts as decoded when an earlier PU of the same picture covers
  it. For a legal stream in decoding order this is the rule of the
  specification (above LCU row decoded, LCU to the right not decoded).
* An intra PU gives one vector word with ``intra`` and ``last`` set and every
  other field except position and size zero.
* Fields that a mode does not use are ignored: ``ref1`` outside
  bi-predicted and dual-hypothesis PUs, ``mvd1`` outside bi-predicted PUs,
  ``ref0`` and ``mvd0`` of skip and direct PUs, everything of an intra PU.
  The ``modes`` case fills them with random values.
* The motion field starts empty at every ``pic_start``.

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
generator prints one line per segment and takes about 5 s for all cases. The
output is byte-identical under Python 3.11 and 3.13, because it uses only
``random.Random`` with fixed seeds and integer arithmetic. Never edit the
files in ``tests/cases`` by hand: change the generator and run ``make cases``.

The unit tests check the model against values worked out by hand: the filter
coefficient sums, one sample for every luma and chroma fractional position,
the rounded horizontal step of a two-fraction position (luma and chroma), the
horizontal range and the vertical saturation, the average of two rounded
10-bit samples, the three roundings of the scaling with negative values and
saturation, the scaling of a neighbor on the target index, the predictor's
sign, tie and single-candidate rules and the halves of rectangular PUs, the
substitution of D for C, P-picture skip, B-picture temporal direct and its
fallback on an intra collocated block, the symmetric and dual-hypothesis
vectors, the register and collocated-entry layouts, clamping at each picture
edge, the output order of 8x8, 16x16, 32x32 and 64x16 PUs, and the packing of
PU, vector and prediction words. Two tests feed a wrong input on purpose (a
corrupted filter tap, an overlapping PU stream) and pass only when the check
catches it.

Case files
----------

Each case is a folder ``tests/cases/<case>/`` with one segment folder per
part of the run (``seg0``, ``seg1``). Every file starts with the line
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
       06 read and compare bits 31:0, 07 read ``STATUS`` and compare its
       commit-pending bit and picture count (busy is not compared), 00 end.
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
the previous segment left. The ``commit`` and ``apb_reset`` cases instead
write the next picture's registers and its commit two PUs into the running
picture, so the core must hold the commit until that picture ends.

The records are built with a few helpers: ``axi_timing()`` and
``held_beat()`` for the memory model, ``Record`` for the other kinds, and
``sparse_picture()`` for a picture of a few given inter PUs in the largest
intra CUs around them. ``sparse_picture()`` chooses each vector difference so
that the derived vector equals the target, and fails when it cannot.

Cases
-----

The estimate in the last column comes from the generator. It replays the
stream through the cache geometry of the specification (index, tag and
window of each tile) and counts each tile as the longer of a 96-cycle pass
and its bursts plus 40 cycles of latency, with 30 cycles per APB operation.
It is a sizing aid, not a measurement. Together the cases use all 16 luma and
all 64 chroma fractional positions. Where a case has several segments, the
columns give each segment's figures. S1 to S8 are the cache scenarios of
:doc:`verification`, section "Cache scenarios".

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - PUs
     - Beats
     - Words
     - Est. cycles
   * - ``workload``
     - B picture 192x64 of bi-predicted 16x16 PUs, every window of a
       hypothesis inside one resident area, all sixteen luma fractional
       positions. No line is fetched after the fourth PU.
     - 48
     - 2304
     - 96
     - 11,100
   * - ``modes``
     - ``seg0``: one P and two B pictures 128x64, random quadtree, every mode
       and every PU size from 8x8 to 64x64, several reference indices with
       scaled neighbors, random values in unused PU fields. ``seg1``: a P
       picture 64x128 on padded line strides, whose 2NxN lower PUs are
       predicted from D and whose chroma windows start on every line row.
     - 63 + 19
     - 3348 + 384
     - 79 + 19
     - 14,400 + 2,600
   * - ``edges``
     - P picture 200x72 and B picture 136x72 (partial LCUs, lines past the
       edge), windows partly and fully beyond each edge, components
       -32768 and 32767 reached through saturating sums, distances from 1
       to 511 with factors up to 511 x 16384, a reciprocal of 1 that makes
       the scaling tiny, base addresses above 4 GiB.
     - 163
     - 1896
     - 193
     - 16,500
   * - ``commit``
     - ``seg0``: two P pictures with the same windows. Buffer 0 moves to a
       new base and the ``DIST`` registers change for the second one. The commit is
       written while the first picture runs, and a write during the pending
       commit must get ``apb_pslverr`` and be dropped. ``seg1``: two B
       pictures 256x128 with the same PUs, direct PUs in LCUs 0 and 1, and
       ``LUMA_BASE[0]``, ``CHROMA_BASE[0]`` and ``COL_BASE`` moved between
       them (S3). Then nine pairs of B pictures 128x64 for the late
       collocated beat (S4). ``seg2``: picture boundaries with no gap, the
       next picture's first PU queued behind the last PU of the previous
       one, with the commit written first and then with the PU first, and a
       pause of 400 idle cycles in mid-picture with a commit pending, which
       must not be taken. The picture after it starts with an intra PU.
     - 34 + 190 + 71
     - 1536 + 1248 + 624
     - 34 + 214 + 71
     - 6,000 + 11,500 + 4,200
   * - ``apb_reset``
     - ``seg0``: APB reset while the next picture's commit is pending (it
       cancels the commit), and again with PUs flowing. Config registers
       read back unchanged. ``seg1``: 32 intra pictures 64x64, each after its
       own commit. ``seg2``: a commit cancelled by an APB reset while a
       picture runs, then every ``RECIP`` and base rewritten across the end
       of that picture, then a new commit. No commit may be taken in
       between.
     - 34 + 32 + 40
     - 1536 + 0 + 1056
     - 34 + 32 + 46
     - 6,200 + 2,400 + 7,100
   * - ``core_reset``
     - ``seg0``: a P picture with cold misses, cut by the core reset.
       ``seg1``: every register written again, then a commit, and a B
       picture, cut by a second core reset after beat 3 of a luma read.
       ``seg2``: a commit, and the PUs of ``seg1`` again (S5). The estimates of
       ``seg0`` and ``seg1`` are for the whole picture.
     - 32 + 68 + 68
     - 1152 + 588 + 588
     - 32 + 91 + 91
     - 5,000 + 9,800 + 8,600
   * - ``wide``
     - P picture 3840x128. Row 0 gives each LCU motion on its bottom row.
       The first PU of every LCU of row 1 is a P skip or a forward PU, and
       the last LCU has a 64-wide PU whose C lies beyond the edge, so D comes
       from the above row. ``seg1``: a P picture of three LCU rows, in which
       intra blocks lie between motion of the first row and PUs of the third
       that take them as above neighbors.
     - 838 + 48
     - 6528 + 276
     - 838 + 48
     - 17,900 + 2,000
   * - ``fill_pass``
     - ``seg0``: bi-predicted 16x16 PUs whose windows follow the block, so
       every block fetches about 16 luma and 15 chroma lines while the
       previous pass runs. Then forward PUs whose windows jump 64 samples
       (same cache entries, other tags) and a 32x32 PU. ``seg1`` and
       ``seg2``: P pictures 256x128 with two or three forward 16x16 PUs whose
       windows meet in the cache (S8 and S1, then S7).
     - 29 + 34 + 14
     - 1536 + 240 + 96
     - 45 + 34 + 14
     - 9,200 + 1,400 + 600
   * - ``dual_sym``
     - P picture of dual-hypothesis 16x16 PUs at equal distances, so both
       windows stay at one place in two buffers and every block after the
       fourth hits. Then a
       symmetric B picture 32x128. Its second window mirrors the first and
       moves with the block, so it fetches about 4 luma and 4 chroma lines
       per block.
     - 48
     - 2304
     - 96
     - 11,500
   * - ``large``
     - B picture 192x64 of 32x32 bi-predicted units, every window at the same
       place. The 39x39 window refetches 24 luma and 36 chroma lines (336
       beats) per unit, which is the least over all window positions.
     - 12
     - 2304
     - 24
     - 10,800
   * - ``direct``
     - ``seg0``: B picture of temporal-direct PUs from 8x8 to 32x32, one per
       collocated block, with valid and intra collocated entries placed so
       that the first window of each PU misses. The collocated field lies
       above 4 GiB. ``seg1``: two P pictures 128x128, each with one forward
       16x16 PU on a cold cache (S2).
     - 32 + 20
     - 1392 + 96
     - 52 + 20
     - 8,800 + 1,100
   * - ``stalls``
     - ``seg0``: mixed B picture with misses, for back-pressure on every
       port. ``seg1`` and ``seg2``: B pictures 256x128 with one forward 16x16
       PU on a cold cache (S6). ``seg3``: ready patterns 0,1,1 and 1,0,1
       and alternating on ``pred_ready``, ``mv_ready`` and ``axi_arready``.
     - 53 + 14 + 14 + 37
     - 372 + 48 + 48 + 1104
     - 64 + 14 + 14 + 53
     - 6,000 + 700 + 600 + 9,300

The estimate leaves out the idle waits of ``direct`` and the back-pressure of
``stalls``, which the testbench adds.
