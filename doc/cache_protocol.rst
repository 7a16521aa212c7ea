Reference cache protocol
========================

The reference cache holds the reference lines that the tiles of a block read.
Tags and valid bits are flops, the samples are in single-port banks, and
misses are fetched over the AXI read master. The line sizes, the index and
the tag are in :doc:`specification`, section "Reference cache". This page
gives the protocol that moves a line from a lookup to the banks and then to
the horizontal pass, the rules that keep the data right, and the Murphi
models that check those rules.

Entries
-------

An entry stores only a valid bit and a tag. Seen from the protocol it is in
one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Tag array
     - Banks
     - Entered
   * - Invalid
     - valid 0
     - any data
     - at a core reset or a commit
   * - Allocated
     - valid 1, tag of the new line
     - the old line, or the new line partly written
     - at the lookup that misses the line
   * - Resident
     - valid 1, tag of the line
     - the whole line
     - when the last beat of its burst is written

The tag array does not tell an allocated entry from a resident one. A lookup
therefore sees a line whose burst is still in flight as a hit. The cache
knows only whether any line is in flight, from its miss list and line FIFO,
and a tile waits for that (see below), so a tile that hits a line in flight
cannot read it early.

Tile flow
---------

The scheduler hands the cache one tile at a time, and a tile goes through
these steps:

#. Lookup, in one cycle. Every entry is compared with the tag that the
   tile's fetch window expects at its index, the entries outside the window
   are masked, and the result is one hit bit. The window is sized by the
   tile and the fractions of its vector (:doc:`specification`, section
   "Reference cache"), from 1 to 21 luma and 1 to 16 chroma lines. In the
   same cycle every missing line is allocated (valid set, new tag written)
   and entered in the miss list of its cache. A missing line whose entry lies in the window of the
   tile that is being read is marked held.
#. Requests. Each miss list sends the first line that is not held, in
   window order (row by row, left to right), to the AXI master as one burst:
   ID 0 and 8 beats for luma, ID 1 and 4 beats for chroma. A held line
   waits in the miss list until the reading tile's pass has ended. Each cache
   keeps the entries of its lines in flight, up to eight, in a line FIFO in
   request order.
#. Returns. The master takes every beat into one beat buffer of three
   beats (the models use two, which is where beats collide first), shared by
   IDs 0, 1 and 2, in arrival order. The third entry covers the cycle that
   the registered ``axi_rready`` needs to fall, so the link can run at one
   beat per cycle. ``axi_rready`` is high only
   while the buffer can take the beat that may arrive, because the ID of
   the next beat is not known before it arrives.
#. Bank writes. The head beat of the buffer is routed by its ID. It goes to
   the entry at the head of that cache's line FIFO, at the beat number that
   the cache counts for that ID, and it is written in a cycle in which the
   row reader leaves the beat's banks free (a luma beat takes one bank pair,
   a chroma beat both chroma banks). The pass has priority, and the beats
   behind the head wait. The line leaves the FIFO when its last beat is
   written.
#. Pass start. The tile starts its horizontal pass when the previous pass
   is in its last read or has ended, and no line is queued or in flight in
   either cache.

The scheduler hands over the next tile in the cycle in which the current
one starts its pass, and looks it up in the next cycle. At most one tile is
therefore between lookup and pass start, and its lookup runs while the
previous tile's pass reads the cache.

Ordering and ownership
----------------------

These rules hold at all times, and each of them can be checked by an
assertion in the RTL or the testbench.

* Bursts of one ID return in the order requested. Beats of different IDs may
  interleave in any way, down to single beats.
* Every beat belongs to the oldest line in flight of its ID, and its beat
  number is counted per ID.
* A fill never writes an entry in the window of the tile whose pass is
  running. The held line is requested only after that pass has ended, so
  its beats never wait in the beat buffer for the pass.
* A pass reads only entries in its own window. The row reader's span is
  larger than the fetch window of most tiles, and the reader issues no bank
  read for the part of the span outside the window, because the next tile's
  lines may be in flight or half written there.
* The next tile's lookup may rewrite the tag of an entry that the running
  pass still reads. The pass reads by index and never looks at the tag
  again, and the banks keep the old line until the pass has ended. Do not
  write an assertion that the reading tile's tags stay unchanged.
* Tiles start their passes in the order in which the scheduler hands them
  over. When a tile is looked up, no line of an earlier tile is in flight, so
  a line shared with the previous tile is always a plain hit and is fetched
  once.
* A line is requested at most once per lookup that misses it.

Commit and core reset
---------------------

A commit is taken only between pictures, when the scheduler holds no tile,
no pass is running, no line is queued or in flight, the beat buffer is empty
and the collocated prefetch has written the last beat that it requested. It
then clears every valid bit of both tag arrays and the collocated store.
Note that "no AXI read outstanding" is not enough on its own. A tile waits in
the pipeline until its lines are written, but the collocated prefetch does
not. Its last beat can still wait in the beat buffer, behind a collocated
SRAM read, after the read is complete on the AXI link, and it would then be
written after the clear and leave the old picture's motion valid.

A core reset clears the tags, miss lists, line FIFOs, beat buffer and beat
counters. The fabric drops its outstanding reads at the same time, because
``rst_n`` is the ARESETn of the link. No beat may arrive afterwards for a
read that was issued before the reset. Such a beat would be taken as the
first beat of the next miss on its ID.

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Question
     - Decision
     - Reason
   * - When the tag is written
     - At the lookup that misses the line, with the valid bit.
     - The tag flops are written only in the lookup cycle and at a clear,
       and no pending bit per entry is needed. Writing at the last beat
       would leave the old tag valid over a partly written line and add a
       second write source to every tag. Either choice is safe while only
       one tile is between lookup and pass start.
   * - What a pass reads outside its window
     - Nothing. The span keeps its 23 rows of cycles, but only the window's
       rows and groups are read.
     - Only the window's entries are held back from fills, so a read
       outside it could meet a line of the next tile.
   * - What a lookup sees for a line in flight
     - A hit. A tile starts its pass only when no line is queued or in
       flight in either cache.
     - Only one tile can have lines in flight, so the global condition
       costs nothing. Starting on the hit bit alone reads lines before
       their data arrive.
   * - Where a fill into the reading window waits
     - In the miss list, before the AXI request.
     - A beat held in the shared beat buffer would stop the beats of every
       ID for up to a whole pass (92 cycles), the collocated ones included.
   * - Order of requests
     - First line that is not held, in window order.
     - A held line does not stop the others. The models accept any order.
   * - What a commit waits for
     - The beat buffer and the collocated write, as well as the AXI reads.
     - Found by the message model (variant 4 below).

Models
------

Two Murphi models, checked with Rumur, cover the protocol at the smallest
sizes at which requests still collide.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/murphi/cache_messages.m``
     - Message model: the AR requests with IDs 0 to 2, the R beats with
       interleaved IDs and in-order return per ID, the beat buffer, the
       line FIFOs, the tags, the collocated prefetch, commit and one core
       reset in mid-traffic. Rules fire in any order.
   * - ``model/murphi/cache_pipeline.m``
     - Pipeline model, one rule per clock cycle: the lookup, the miss list,
       the address register, the line FIFO, the beat buffer, the bank
       writes against the row reader, and the next tile's lookup during the
       current pass. Tile windows, ``arready`` and the fabric's beats are
       free inputs in every cycle.
   * - ``model/murphi/run_models.sh``, ``model/murphi/murphi.mk``
     - ``make model``: checks both models and every rejected variant.

The models check these properties:

* Data. Every word that a pass reads, and in the message model every valid
  word of the collocated store, is the memory's word for the expected line,
  beat and picture. A data word carries its ID, index, tag, picture and beat
  number, so a word from the wrong line, burst, beat or picture is caught.
* Ownership. No fill writes an entry in the reading tile's window. The
  pipeline model also checks that no line of that window is requested while
  the pass runs, and that no fill write meets a pass read on one bank.
* Order. Every beat is written to the line and beat number that its burst
  holds. A beat on an ID with no read outstanding is an error (a message
  that the state does not expect). The message model also checks that the
  last-beat flag comes with the last counted beat, and that no line of an
  earlier tile is queued or in flight when a tile is looked up.
* Deadlock. No state is stuck, and from every state the pipeline can drain
  (a Rumur liveness property). The core reset happens once per run, so
  that it cannot hide a stuck state.

Cover properties show that the collisions are reached: a request held by
the reading tile, a line shared by two tiles, an entry retagged while the
pass reads it, two reads in flight on one ID, bursts of two IDs interleaved,
beats of different IDs in the buffer, a fill beat waiting for its bank and
a full beat buffer. A cover that is never hit fails the run.

.. list-table:: Sizes
   :header-rows: 1

   * - 
     - Message model
     - Pipeline model
     - RTL
   * - Caches
     - luma, chroma, collocated store
     - luma
     - luma, chroma, collocated store
   * - Entries per cache
     - 2, collocated 1
     - 3
     - 64, 32
   * - Tags per index
     - 2
     - 2
     - every line of the picture
   * - Lines per window
     - luma 1 or 2, chroma 1
     - 1 to 3
     - luma 1 to 21, chroma 1 to 16
   * - Beats per line
     - 2
     - 2, one bank each
     - 8, 4
   * - Reads in flight per ID
     - 2
     - 2
     - 8
   * - Beat buffer
     - 2, shared by 3 IDs
     - 2
     - 2, shared by 3 IDs
   * - Tiles
     - one reading, one in lookup, any sequence
     - one reading, one in lookup, any sequence
     - as the models

The models leave out the following:

* Addresses. A line is its index and tag. Clamping, strides, bases and the
  hypothesis bit are not modelled.
* In the message model, time and banks. A pass is a start and an end with
  its window checked between them. A chroma window holds one line, because
  with two lines the model took 433 s (18.9 million states), over the limit
  of 300 s. Two chroma lines of one tile differ from two luma lines only in
  their ID.
* In the pipeline model, chroma and IDs 1 and 2. Chroma follows the same
  rules on its own banks, and the interleaving of IDs is in the message
  model. The pass reads one word per cycle, line by line, and sweeps its
  window twice, instead of 23 rows with at most two reads per bank in four
  cycles. It reads the banks with no SRAM latency, and a beat takes one of
  two banks.
* The row reader's span. A model's pass reads whole lines of its window,
  while the RTL reads only the rows and groups of each line that lie in the
  fetch window, and never an entry outside it. Assertions in the cache
  check this. The windows are free inputs of every size that the model's
  entries allow, so windows sized by the fractions need no change to the
  models.
* A commit requested in mid-picture. Both models take a commit only in a
  drained state, which is the condition above.
* The vertical pass, the first-hypothesis SRAMs and the outputs, which read
  nothing from the cache.

Results
~~~~~~~

Most of the message model's time goes into proving the liveness property
after the 30 s search.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - Message model
     - 5,716,279
     - 20,479,602
     - 118 s
     - no error
   * - Pipeline model
     - 82,414
     - 149,776
     - 4 s
     - no error

Rejected variants
~~~~~~~~~~~~~~~~~

Each variant breaks one rule and must fail. ``make model`` builds each one
from the model with its ``VARIANT`` constant set, runs it with one thread so
that the counterexample is the shortest, and checks the error message. The
traces are kept in ``build/murphi/<model>_v<n>.log``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Variant
     - Rule broken
     - Error
     - Counterexample
   * - messages 1
     - A line whose entry the reading tile owns is requested at once.
     - fill write into the reading tile's window
     - Tile A reads luma entry 0 with tag 0. Tile B needs tag 1 at entry
       0, and its first beat is written during A's pass.
   * - messages 2
     - A tile starts its pass on the hit bit alone.
     - pass reads the memory's data for its window
     - A cold tile is allocated at lookup, so it hits at once and reads
       before any beat has arrived.
   * - messages 3
     - A commit keeps the valid bits.
     - valid collocated motion is the memory's
     - Motion prefetched in one picture is still valid after the commit.
   * - messages 4
     - A commit does not wait for the beat buffer.
     - collocated beat after the store was cleared
     - Both beats of a collocated burst are in the buffer, the commit
       clears the store, and the last beat is written after it.
   * - messages 5
     - The fabric keeps its reads over a core reset.
     - read beat on an ID with no read outstanding
     - A collocated read is outstanding at the reset, and its beat arrives
       after it.
   * - messages 6
     - One beat counter serves every ID.
     - last beat flag out of place
     - Luma beat 0 is followed by chroma beat 0, which is counted as beat 1.
   * - pipeline 1
     - As messages 1.
     - line requested into the reading tile's window
     - Tile B is looked up in the cycle after tile A starts its pass, and
       its miss at A's entry is requested two cycles later.
   * - pipeline 2
     - As messages 2.
     - pass reads data that are not the memory's for its window
     - The pass starts one cycle after the lookup, while the request is
       still in the address register.
   * - pipeline 3
     - The next tile is looked up while the previous one still fills.
     - fill data is not the memory's for the line's tag
     - Tile B, looked up in the cycle after tile A, reallocates A's entry
       with another tag, and A's first beat is checked against B's tag.
   * - pipeline 4
     - A fill beat takes a bank that the pass reads.
     - pass read and fill write on one single-port bank
     - A beat for the next tile arrives in a cycle in which the pass reads
       its bank.

Running the models
------------------

Install Rumur (Debian package ``rumur``) and run ``make model`` from the top
of the repository. It is not part of CI. The script generates each verifier
into ``build/murphi``, compiles it with ``cc -O2 -mcx16``, runs it with a
limit of 300 s, and prints one line per run with its state count. It ends
with ``MODEL PASS``, or with ``MODEL FAIL`` when a property fails, a cover is
not hit, a variant passes or fails for another reason, or a run does not
finish in time. Compiling the message model takes about 20 s per variant,
and the whole target about four and a half minutes.
