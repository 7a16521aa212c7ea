-- Reference cache fill messages

const
  CACHES: 2;
  IDS: 3;
  ENTRIES: 2;
  TAGS: 2;
  BEATS: 2;
  READS: 2;
  FILL_DEPTH: 1;

  -- One digit per cache line of a window: unused or one of the tags
  CHOICES: TAGS + 1;
  WINDOWS: CHOICES * CHOICES * CHOICES * CHOICES;

  -- Collocated motion lives in slot 0 of ID 2.
  COLLOCATED: 2;

  -- 0 is the design, the others are rejected variants that must fail
  VARIANT: 0;

type
  id_t: 0..IDS-1;
  cache_t: 0..CACHES-1;
  index_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  read_count_t: 0..READS;
  read_slot_t: 0..READS-1;
  fill_count_t: 0..FILL_DEPTH;
  fill_slot_t: 0..FILL_DEPTH-1;
  window_code_t: 0..WINDOWS-1;

  word_t: record
    id: id_t;
    index: index_t;
    tag: tag_t;
    picture: boolean;
    beat: beat_t;
  end;

  line_state_t: enum { INVALID, PENDING, RESIDENT };

  entry_t: record
    state: line_state_t;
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

  fill_beat_t: record
    index: index_t;
    beat: beat_t;
    last: boolean;
    data: word_t;
  end;

  fill_buffer_t: record
    count: fill_count_t;
    slot: array [fill_slot_t] of fill_beat_t;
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
  fill: array [id_t] of fill_buffer_t;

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

function uses_every_cache(code: window_code_t): boolean;
var window: window_t;
begin
  decode_window(code, window);
  return forall c: cache_t do exists i: index_t do window[c][i].used end end;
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
  return entry[id][i].state = RESIDENT
       & entry[id][i].tag = t
       & forall b: beat_t do is_memory_word(entry[id][i].data[b], id, i, t, b) end;
end;

function line_ready(c: cache_t; i: index_t; t: tag_t): boolean;
begin
  if VARIANT = 2 then
    return entry[c][i].state != INVALID & entry[c][i].tag = t;
  end;
  return entry[c][i].state = RESIDENT & entry[c][i].tag = t;
end;

function drained(): boolean;
begin
  return lookup_state = EMPTY
       & !pass_active
       & (forall c: cache_t do forall i: index_t do !missing[c][i] end end)
       & forall id: id_t do master[id].count = 0 & fill[id].count = 0 end;
end;

procedure allocate(id: id_t; i: index_t; t: tag_t);
var line: request_t;
begin
  line.index := i;
  line.tag := t;

  entry[id][i].state := PENDING;
  entry[id][i].tag := t;
  undefine entry[id][i].data;

  master[id].index[master[id].count] := i;
  master[id].count := master[id].count + 1;

  fabric[id].line[fabric[id].count] := line;
  fabric[id].count := fabric[id].count + 1;
end;

procedure clear_tags();
begin
  for id: id_t do
    for i: index_t do
      entry[id][i].state := INVALID;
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
    fill[id].count := 0;
    undefine fill[id].slot;
  end;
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
    lookup_state = EMPTY & !commit_needed & uses_every_cache(code)
  ==>
  begin
    decode_window(code, lookup_window);
    lookup_state := LOOKUP;
  end;
end;

-- Compare the window against the tags
rule "lookup"
  lookup_state = LOOKUP
==>
begin
  for c: cache_t do
    for i: index_t do
      if lookup_window[c][i].used then
        if entry[c][i].state = INVALID | entry[c][i].tag != lookup_window[c][i].tag then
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
    allocate(c, i, lookup_window[c][i].tag);
    missing[c][i] := false;
  end;
end;

-- Prefetch collocated motion of one LCU
ruleset t: tag_t do
  rule "collocated request"
    !commit_needed
    & entry[COLLOCATED][0].state != PENDING
    & master[COLLOCATED].count < READS
  ==>
  begin
    allocate(COLLOCATED, 0, t);
  end;
end;

-- Return one beat of the oldest read of an ID
ruleset id: id_t do
  rule "read beat"
    fabric[id].count > 0
    & forall k: id_t do fill[k].count < FILL_DEPTH end
  ==>
  var beat: fill_beat_t;
  var counter: id_t;
  begin
    beat.data.id := id;
    beat.data.index := fabric[id].line[0].index;
    beat.data.tag := fabric[id].line[0].tag;
    beat.data.picture := picture;
    beat.data.beat := fabric[id].beat;
    beat.last := fabric[id].beat = BEATS - 1;

    -- advance the fabric
    if beat.last then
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

    -- route by RID
    if master[id].count = 0 then
      error "read beat on an ID with no read outstanding";
    end;
    counter := (VARIANT = 6) ? 0 : id;
    if beat.last != (master_beat[counter] = BEATS - 1) then
      error "last beat flag out of place";
    end;
    beat.index := master[id].index[0];
    beat.beat := master_beat[counter];

    fill[id].slot[fill[id].count] := beat;
    fill[id].count := fill[id].count + 1;

    if beat.last then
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
ruleset id: id_t do
  rule "fill write"
    fill[id].count > 0
  ==>
  var beat: fill_beat_t;
  begin
    beat := fill[id].slot[0];

    if entry[id][beat.index].state != PENDING then
      error "fill write to a line that is not pending";
    end;
    if owned_by_pass(id, beat.index) then
      error "fill write into the reading tile's window";
    end;
    if !is_memory_word(beat.data, id, beat.index, entry[id][beat.index].tag, beat.beat) then
      error "fill data is not the memory's for the line's tag";
    end;

    entry[id][beat.index].data[beat.beat] := beat.data;
    if beat.last then
      entry[id][beat.index].state := RESIDENT;
    end;

    for s: fill_slot_t do
      if s + 1 < fill[id].count then
        fill[id].slot[s] := fill[id].slot[s + 1];
      end;
    end;
    undefine fill[id].slot[fill[id].count - 1];
    fill[id].count := fill[id].count - 1;
  end;
end;

-- Start the horizontal pass once the window is resident
rule "pass start"
  lookup_state = FILLING
  & !pass_active
  & forall c: cache_t do forall i: index_t do
      lookup_window[c][i].used -> line_ready(c, i, lookup_window[c][i].tag)
    end end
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
  & (forall c: cache_t do forall i: index_t do !missing[c][i] end end)
  & forall id: id_t do
      master[id].count = 0 & (VARIANT = 4 | fill[id].count = 0)
    end
==>
begin
  if VARIANT != 3 then
    clear_tags();
  end;
  picture := !picture;
  commit_needed := false;
end;

-- Reset the core once, in mid-traffic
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

invariant "pass reads resident lines with the memory's data"
  pass_active ->
    forall c: cache_t do forall i: index_t do
      pass_window[c][i].used -> holds_memory_line(c, i, pass_window[c][i].tag)
    end end;

invariant "resident collocated motion is the memory's"
  entry[COLLOCATED][0].state = RESIDENT ->
    holds_memory_line(COLLOCATED, 0, entry[COLLOCATED][0].tag);

liveness "pipeline drains"
  drained();
