-- Reference cache fill messages

const
  CACHES: 2;
  IDS: 3;
  ENTRIES: 2;
  TAGS: 2;
  BEATS: 2;
  READS: 2;
  BUFFER: 2;

  -- One digit per cache line of a window: unused or one of the tags
  CHOICES: TAGS + 1;
  WINDOWS: CHOICES * CHOICES * CHOICES * CHOICES;

  -- Collocated motion lives in slot 0 of ID 2.
  COLLOCATED: 2;

  -- 0 is the design. Each other value breaks one rule and must fail:
  -- 1 a request into the reading tile's window is not held
  -- 2 a tile starts its pass on the tag compare alone, with lines in flight
  -- 3 a commit keeps the tags
  -- 4 a commit does not wait for the beat buffer to drain
  -- 5 the fabric keeps its reads over a core reset
  -- 6 one beat counter serves every ID
  VARIANT: 0;

type
  id_t: 0..IDS-1;
  cache_t: 0..CACHES-1;
  index_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  read_count_t: 0..READS;
  read_slot_t: 0..READS-1;
  buffer_count_t: 0..BUFFER;
  buffer_slot_t: 0..BUFFER-1;
  window_code_t: 0..WINDOWS-1;

  word_t: record
    id: id_t;
    index: index_t;
    tag: tag_t;
    picture: boolean;
    beat: beat_t;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    data: array [beat_t] of word_t;
  end;

  request_t: record
    index: index_t;
    tag: tag_t;
  end;

  window_line_t: record
    used: boolean;
    tag: tag_t;
  end;

  window_t: array [cache_t] of array [index_t] of window_line_t;

  tile_state_t: enum { EMPTY, LOOKUP, FILLING };

  master_reads_t: record
    count: read_count_t;
    index: array [read_slot_t] of index_t;
  end;

  fabric_reads_t: record
    count: read_count_t;
    line: array [read_slot_t] of request_t;
    beat: beat_t;
  end;

  buffered_beat_t: record
    id: id_t;
    index: index_t;
    beat: beat_t;
    data: word_t;
  end;

var
  picture: boolean;
  commit_needed: boolean;
  reset_spent: boolean;
  entry: array [id_t] of array [index_t] of entry_t;
  missing: array [cache_t] of array [index_t] of boolean;
  lookup_state: tile_state_t;
  lookup_window: window_t;
  pass_active: boolean;
  pass_window: window_t;
  master: array [id_t] of master_reads_t;
  master_beat: array [id_t] of beat_t;
  fabric: array [id_t] of fabric_reads_t;
  buffer_count: buffer_count_t;
  buffer: array [buffer_slot_t] of buffered_beat_t;

-- Decode a window choice
procedure decode_window(code: window_code_t; var window: window_t);
var rest: 0..WINDOWS-1;
var digit: 0..CHOICES-1;
begin
  rest := code;
  for c: cache_t do
    for i: index_t do
      digit := rest % CHOICES;
      rest := rest / CHOICES;
      if digit = 0 then
        window[c][i].used := false;
        undefine window[c][i].tag;
      else
        window[c][i].used := true;
        window[c][i].tag := digit - 1;
      end;
    end;
  end;
end;

-- Luma windows use one or two lines, chroma windows one line.
function legal_window(code: window_code_t): boolean;
var window: window_t;
begin
  decode_window(code, window);
  return (window[0][0].used | window[0][1].used)
       & (window[1][0].used != window[1][1].used);
end;

function owned_by_pass(id: id_t; i: index_t): boolean;
begin
  return id < CACHES & pass_active & pass_window[id][i].used;
end;

function is_memory_word(word: word_t; id: id_t; i: index_t; t: tag_t; b: beat_t): boolean;
begin
  return word.id = id & word.index = i & word.tag = t & word.picture = picture & word.beat = b;
end;

function holds_memory_line(id: id_t; i: index_t; t: tag_t): boolean;
begin
  return forall b: beat_t do
    !isundefined(entry[id][i].data[b].id) & is_memory_word(entry[id][i].data[b], id, i, t, b)
  end;
end;

-- No cache line queued, in flight or buffered
function cache_fills_done(): boolean;
begin
  return (forall c: cache_t do
            master[c].count = 0 & forall i: index_t do !missing[c][i] end
          end)
       & forall s: buffer_slot_t do s < buffer_count -> buffer[s].id = COLLOCATED end;
end;

function collocated_idle(): boolean;
begin
  return master[COLLOCATED].count = 0
       & forall s: buffer_slot_t do s < buffer_count -> buffer[s].id != COLLOCATED end;
end;

function window_hits(window: window_t): boolean;
begin
  return forall c: cache_t do forall i: index_t do
    window[c][i].used -> (entry[c][i].valid & entry[c][i].tag = window[c][i].tag)
  end end;
end;

function drained(): boolean;
begin
  return lookup_state = EMPTY
       & !pass_active
       & cache_fills_done()
       & buffer_count = 0
       & master[COLLOCATED].count = 0;
end;

procedure request(id: id_t; i: index_t);
var line: request_t;
begin
  line.index := i;
  line.tag := entry[id][i].tag;

  master[id].index[master[id].count] := i;
  master[id].count := master[id].count + 1;

  fabric[id].line[fabric[id].count] := line;
  fabric[id].count := fabric[id].count + 1;
end;

procedure clear_tags();
begin
  for id: id_t do
    for i: index_t do
      entry[id][i].valid := false;
      undefine entry[id][i].tag;
      undefine entry[id][i].data;
    end;
  end;
end;

procedure clear_core();
begin
  clear_tags();
  for c: cache_t do
    for i: index_t do
      missing[c][i] := false;
    end;
  end;
  for id: id_t do
    master[id].count := 0;
    undefine master[id].index;
    master_beat[id] := 0;
  end;
  buffer_count := 0;
  undefine buffer;
  lookup_state := EMPTY;
  undefine lookup_window;
  pass_active := false;
  undefine pass_window;
end;

procedure clear_fabric();
begin
  for id: id_t do
    fabric[id].count := 0;
    undefine fabric[id].line;
    fabric[id].beat := 0;
  end;
end;

startstate "reset"
begin
  picture := false;
  commit_needed := true;
  reset_spent := false;
  clear_core();
  clear_fabric();
end;

-- Take the next tile from the scheduler
ruleset code: window_code_t do
  rule "tile arrives"
    lookup_state = EMPTY & !commit_needed & legal_window(code)
  ==>
  begin
    decode_window(code, lookup_window);
    lookup_state := LOOKUP;
  end;
end;

-- Compare the window against the tags, and allocate the missing lines
rule "lookup"
  lookup_state = LOOKUP
==>
begin
  for c: cache_t do
    for i: index_t do
      if lookup_window[c][i].used then
        if !entry[c][i].valid | entry[c][i].tag != lookup_window[c][i].tag then
          entry[c][i].valid := true;
          entry[c][i].tag := lookup_window[c][i].tag;
          missing[c][i] := true;
        end;
      end;
    end;
  end;
  lookup_state := FILLING;
end;

-- Issue a missing line on its ID
ruleset c: cache_t; i: index_t do
  rule "line request"
    missing[c][i]
    & master[c].count < READS
    & (VARIANT = 1 | !owned_by_pass(c, i))
  ==>
  begin
    request(c, i);
    missing[c][i] := false;
  end;
end;

-- Prefetch collocated motion of one LCU
ruleset t: tag_t do
  rule "collocated request"
    !commit_needed & collocated_idle()
  ==>
  begin
    entry[COLLOCATED][0].valid := false;
    entry[COLLOCATED][0].tag := t;
    undefine entry[COLLOCATED][0].data;
    request(COLLOCATED, 0);
  end;
end;

-- Return one beat of the oldest read of an ID
ruleset id: id_t do
  rule "read beat"
    fabric[id].count > 0 & buffer_count < BUFFER
  ==>
  var beat: buffered_beat_t;
  var last: boolean;
  var counter: id_t;
  begin
    beat.id := id;
    beat.data.id := id;
    beat.data.index := fabric[id].line[0].index;
    beat.data.tag := fabric[id].line[0].tag;
    beat.data.picture := picture;
    beat.data.beat := fabric[id].beat;
    last := fabric[id].beat = BEATS - 1;

    -- advance the fabric
    if last then
      for s: read_slot_t do
        if s + 1 < fabric[id].count then
          fabric[id].line[s] := fabric[id].line[s + 1];
        end;
      end;
      undefine fabric[id].line[fabric[id].count - 1];
      fabric[id].count := fabric[id].count - 1;
      fabric[id].beat := 0;
    else
      fabric[id].beat := fabric[id].beat + 1;
    end;

    -- route by RID to the oldest read of the ID
    if master[id].count = 0 then
      error "read beat on an ID with no read outstanding";
    end;
    counter := (VARIANT = 6) ? 0 : id;
    if last != (master_beat[counter] = BEATS - 1) then
      error "last beat flag out of place";
    end;
    beat.index := master[id].index[0];
    beat.beat := master_beat[counter];

    buffer[buffer_count] := beat;
    buffer_count := buffer_count + 1;

    if last then
      for s: read_slot_t do
        if s + 1 < master[id].count then
          master[id].index[s] := master[id].index[s + 1];
        end;
      end;
      undefine master[id].index[master[id].count - 1];
      master[id].count := master[id].count - 1;
      master_beat[counter] := 0;
    else
      master_beat[counter] := master_beat[counter] + 1;
    end;
  end;
end;

-- Write the oldest buffered beat into its memory
rule "fill write"
  buffer_count > 0
==>
var beat: buffered_beat_t;
begin
  beat := buffer[0];

  if beat.id = COLLOCATED then
    if isundefined(entry[COLLOCATED][0].tag) then
      error "collocated beat after the store was cleared";
    end;
  elsif !entry[beat.id][beat.index].valid then
    error "fill write to a line that is not allocated";
  end;
  if owned_by_pass(beat.id, beat.index) then
    error "fill write into the reading tile's window";
  end;
  if !is_memory_word(beat.data, beat.id, beat.index, entry[beat.id][beat.index].tag, beat.beat) then
    error "fill data is not the memory's for the line's tag";
  end;

  entry[beat.id][beat.index].data[beat.beat] := beat.data;
  if beat.id = COLLOCATED & beat.beat = BEATS - 1 then
    entry[COLLOCATED][0].valid := true;
  end;

  for s: buffer_slot_t do
    if s + 1 < buffer_count then
      buffer[s] := buffer[s + 1];
    end;
  end;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

-- Start the horizontal pass once no line of the caches is in flight
rule "pass start"
  lookup_state = FILLING
  & !pass_active
  & (VARIANT = 2 -> window_hits(lookup_window))
  & (VARIANT != 2 -> cache_fills_done())
==>
begin
  pass_window := lookup_window;
  pass_active := true;
  undefine lookup_window;
  lookup_state := EMPTY;
end;

rule "pass end"
  pass_active
==>
begin
  pass_active := false;
  undefine pass_window;
end;

-- Commit between pictures
rule "commit"
  lookup_state = EMPTY
  & !pass_active
  & cache_fills_done()
  & master[COLLOCATED].count = 0
  & (VARIANT = 4 | buffer_count = 0)
==>
begin
  if VARIANT != 3 then
    clear_tags();
  end;
  picture := !picture;
  commit_needed := false;
end;

-- Reset the core in mid-traffic. It may happen only once, so that a reset
-- cannot hide a state that is stuck.
rule "core reset"
  !reset_spent
==>
begin
  clear_core();
  if VARIANT != 5 then
    clear_fabric();
  end;
  commit_needed := true;
  reset_spent := true;
end;

invariant "pass reads the memory's data for its window"
  pass_active ->
    forall c: cache_t do forall i: index_t do
      pass_window[c][i].used -> holds_memory_line(c, i, pass_window[c][i].tag)
    end end;

invariant "no line of an earlier tile is in flight at a lookup"
  lookup_state = LOOKUP -> cache_fills_done();

invariant "valid collocated motion is the memory's"
  entry[COLLOCATED][0].valid ->
    holds_memory_line(COLLOCATED, 0, entry[COLLOCATED][0].tag);

liveness "pipeline drains"
  drained();

-- Show that the requests collide
cover "bursts of two IDs interleaved"
  master_beat[0] != 0 & master_beat[1] != 0;

cover "beats of three IDs buffered"
  buffer_count = BUFFER & master_beat[COLLOCATED] != 0 & buffer[0].id != buffer[1].id;

cover "two reads outstanding on one ID"
  master[0].count = READS;

cover "request held by the reading tile"
  exists c: cache_t do exists i: index_t do missing[c][i] & owned_by_pass(c, i) end end;

cover "line shared by the reading and the next tile"
  lookup_state = FILLING & pass_active
  & exists c: cache_t do exists i: index_t do
      lookup_window[c][i].used & pass_window[c][i].used
      & lookup_window[c][i].tag = pass_window[c][i].tag
    end end;

cover "collocated beat buffered during a pass"
  pass_active & exists s: buffer_slot_t do s < buffer_count & buffer[s].id = COLLOCATED end;
