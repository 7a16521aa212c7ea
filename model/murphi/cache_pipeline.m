-- Reference cache pipeline, cycle by cycle

const
  ENTRIES: 3;
  TAGS: 2;
  BEATS: 2;
  READS: 2;
  BUFFER: 2;
  SLOTS: 2;

  -- The pass sweeps its window more than once, as window rows cross each line.
  SWEEPS: 2;

  -- One digit per line of a window: unused or one of the tags
  CHOICES: TAGS + 1;
  WINDOWS: CHOICES * CHOICES * CHOICES;
  NO_TILE: WINDOWS;

  -- 0 is the design. Each other value breaks one rule and must fail:
  -- 1 a miss into the reading tile's window is not held
  -- 2 a tile starts its pass on the tag compare alone, with lines in flight
  -- 3 the next tile looks up while the previous one still fills
  -- 4 a fill beat takes a bank that the pass reads
  VARIANT: 0;

type
  index_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  read_count_t: 0..READS;
  read_slot_t: 0..READS-1;
  buffer_count_t: 0..BUFFER;
  buffer_slot_t: 0..BUFFER-1;
  miss_count_t: 0..ENTRIES * SLOTS;
  miss_slot_t: 0..ENTRIES * SLOTS - 1;
  tile_slot_t: 0..SLOTS-1;
  tile_input_t: 0..WINDOWS;
  sweep_t: 0..SWEEPS-1;

  word_t: record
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

  window_t: array [index_t] of window_line_t;

  tile_state_t: enum { EMPTY, LOOKUP, WAITING };

  tile_t: record
    state: tile_state_t;
    window: window_t;
  end;

  pass_t: record
    active: boolean;
    window: window_t;
    sweep: sweep_t;
    line: index_t;
    beat: beat_t;
  end;

  buffered_beat_t: record
    index: index_t;
    beat: beat_t;
    last: boolean;
    data: word_t;
  end;

var
  picture: boolean;
  entry: array [index_t] of entry_t;
  tile: array [tile_slot_t] of tile_t;
  pass: pass_t;
  miss_count: miss_count_t;
  miss: array [miss_slot_t] of request_t;
  ar_valid: boolean;
  ar_line: request_t;
  read_count: read_count_t;
  read_index: array [read_slot_t] of index_t;
  read_beat: beat_t;
  fabric_count: read_count_t;
  fabric_line: array [read_slot_t] of request_t;
  fabric_beat: beat_t;
  buffer_count: buffer_count_t;
  buffer: array [buffer_slot_t] of buffered_beat_t;

-- Decode a window choice
procedure decode_window(code: tile_input_t; var window: window_t);
var rest: 0..WINDOWS;
var digit: 0..CHOICES-1;
begin
  rest := code;
  for i: index_t do
    digit := rest % CHOICES;
    rest := rest / CHOICES;
    if digit = 0 then
      window[i].used := false;
      undefine window[i].tag;
    else
      window[i].used := true;
      window[i].tag := digit - 1;
    end;
  end;
end;

function owned_by_pass(i: index_t): boolean;
begin
  return pass.active & pass.window[i].used;
end;

function is_memory_word(word: word_t; i: index_t; t: tag_t; b: beat_t): boolean;
begin
  return !isundefined(word.index)
       & word.index = i & word.tag = t & word.picture = picture & word.beat = b;
end;

function fills_done(): boolean;
begin
  return miss_count = 0 & !ar_valid & read_count = 0 & buffer_count = 0;
end;

-- Hit bit of the one-cycle window compare
function window_hits(window: window_t): boolean;
begin
  return forall i: index_t do
    window[i].used -> (entry[i].valid & entry[i].tag = window[i].tag)
  end;
end;

function first_line(window: window_t): index_t;
begin
  for i: index_t do
    if window[i].used then
      return i;
    end;
  end;
  error "window without lines";
end;

function drained(): boolean;
begin
  return !pass.active
       & (forall s: tile_slot_t do tile[s].state = EMPTY end)
       & fills_done();
end;

procedure clear_tags();
begin
  for i: index_t do
    entry[i].valid := false;
    undefine entry[i].tag;
    undefine entry[i].data;
  end;
end;

startstate "reset"
begin
  picture := false;
  clear_tags();
  for s: tile_slot_t do
    tile[s].state := EMPTY;
    undefine tile[s].window;
  end;
  pass.active := false;
  undefine pass.window;
  undefine pass.sweep;
  undefine pass.line;
  undefine pass.beat;
  miss_count := 0;
  undefine miss;
  ar_valid := false;
  undefine ar_line;
  read_count := 0;
  undefine read_index;
  read_beat := 0;
  fabric_count := 0;
  undefine fabric_line;
  fabric_beat := 0;
  buffer_count := 0;
  undefine buffer;
end;

-- One clock cycle, with the tile input, arready and rvalid as inputs
ruleset next_tile: tile_input_t; arready: boolean; rvalid: boolean do
  rule "clock"
    (next_tile != NO_TILE ->
       next_tile != 0
       & (tile[0].state = EMPTY | (VARIANT = 3 & tile[SLOTS - 1].state = EMPTY)))
    & (arready -> ar_valid)
    & (rvalid -> fabric_count > 0)
  ==>
  var bank_busy: boolean;
  var busy_bank: beat_t;
  var pass_next: pass_t;
  var tile_next: array [tile_slot_t] of tile_t;
  var beat: buffered_beat_t;
  var written: boolean;
  var ar_taken: boolean;
  var pick: miss_count_t;
  var start: boolean;
  var rready: boolean;
  var lookup_slot: tile_slot_t;
  begin
    pass_next := pass;
    tile_next := tile;
    rready := buffer_count < BUFFER;

    -- read one word for the horizontal pass
    bank_busy := pass.active;
    if pass.active then
      busy_bank := pass.beat;
      if !is_memory_word(entry[pass.line].data[pass.beat], pass.line, pass.window[pass.line].tag, pass.beat) then
        error "pass reads data that are not the memory's for its window";
      end;
      if pass.beat < BEATS - 1 then
        pass_next.beat := pass.beat + 1;
      else
        pass_next.beat := 0;
        pass_next.active := false;
        for i: index_t do
          if !pass_next.active & i > pass.line & pass.window[i].used then
            pass_next.active := true;
            pass_next.line := i;
          end;
        end;
        if !pass_next.active & pass.sweep < SWEEPS - 1 then
          pass_next.active := true;
          pass_next.sweep := pass.sweep + 1;
          pass_next.line := first_line(pass.window);
        end;
        if !pass_next.active then
          undefine pass_next.window;
          undefine pass_next.sweep;
          undefine pass_next.line;
          undefine pass_next.beat;
        end;
      end;
    end;

    -- write the oldest buffered beat into a bank that the pass leaves free
    written := false;
    if buffer_count > 0 then
      beat := buffer[0];
      if VARIANT = 4 | !bank_busy | busy_bank != beat.beat then
        if bank_busy & busy_bank = beat.beat then
          error "pass read and fill write on one single-port bank";
        end;
        if !entry[beat.index].valid then
          error "fill write to a line that is not allocated";
        end;
        if owned_by_pass(beat.index) then
          error "fill write into the reading tile's window";
        end;
        if !is_memory_word(beat.data, beat.index, entry[beat.index].tag, beat.beat) then
          error "fill data is not the memory's for the line's tag";
        end;
        entry[beat.index].data[beat.beat] := beat.data;
        written := true;
      end;
    end;
    if written then
      for s: buffer_slot_t do
        if s + 1 < buffer_count then
          buffer[s] := buffer[s + 1];
        end;
      end;
      undefine buffer[buffer_count - 1];
      buffer_count := buffer_count - 1;
    end;

    -- take a beat from the fabric, routed to the oldest read
    if rvalid & rready then
      if read_count = 0 then
        error "read beat with no read outstanding";
      end;
      beat.index := read_index[0];
      beat.beat := read_beat;
      beat.last := fabric_beat = BEATS - 1;
      beat.data.index := fabric_line[0].index;
      beat.data.tag := fabric_line[0].tag;
      beat.data.picture := picture;
      beat.data.beat := fabric_beat;
      buffer[buffer_count] := beat;
      buffer_count := buffer_count + 1;

      if fabric_beat = BEATS - 1 then
        for s: read_slot_t do
          if s + 1 < fabric_count then
            fabric_line[s] := fabric_line[s + 1];
          end;
        end;
        undefine fabric_line[fabric_count - 1];
        fabric_count := fabric_count - 1;
        fabric_beat := 0;
      else
        fabric_beat := fabric_beat + 1;
      end;

      if read_beat = BEATS - 1 then
        for s: read_slot_t do
          if s + 1 < read_count then
            read_index[s] := read_index[s + 1];
          end;
        end;
        undefine read_index[read_count - 1];
        read_count := read_count - 1;
        read_beat := 0;
      else
        read_beat := read_beat + 1;
      end;
    end;

    -- hand the address register to the fabric
    ar_taken := false;
    if ar_valid & arready then
      fabric_line[fabric_count] := ar_line;
      fabric_count := fabric_count + 1;
      ar_taken := true;
    end;

    -- request the first miss that the reading tile does not hold back
    pick := miss_count;
    for s: miss_slot_t do
      if pick = miss_count & s < miss_count then
        if VARIANT = 1 | !owned_by_pass(miss[s].index) then
          pick := s;
        end;
      end;
    end;
    if pick < miss_count & (!ar_valid | ar_taken) & read_count < READS then
      if owned_by_pass(miss[pick].index) then
        error "line requested into the reading tile's window";
      end;
      read_index[read_count] := miss[pick].index;
      read_count := read_count + 1;
      ar_line := miss[pick];
      ar_valid := true;
      ar_taken := false;
      for s: miss_slot_t do
        if s >= pick & s + 1 < miss_count then
          miss[s] := miss[s + 1];
        end;
      end;
      undefine miss[miss_count - 1];
      miss_count := miss_count - 1;
    end;
    if ar_taken then
      ar_valid := false;
      undefine ar_line;
    end;

    -- look up the newest tile, allocate and queue its misses
    for s: tile_slot_t do
      if tile[s].state = LOOKUP then
        for i: index_t do
          if tile[s].window[i].used then
            if !entry[i].valid | entry[i].tag != tile[s].window[i].tag then
              entry[i].valid := true;
              entry[i].tag := tile[s].window[i].tag;
              miss[miss_count].index := i;
              miss[miss_count].tag := tile[s].window[i].tag;
              miss_count := miss_count + 1;
            end;
          end;
        end;
        tile_next[s].state := WAITING;
      end;
    end;

    -- start the pass of the oldest tile once no line is in flight
    start := !pass.active & tile[0].state = WAITING;
    if VARIANT = 2 then
      start := start & window_hits(tile[0].window);
    else
      start := start & fills_done();
    end;
    if start then
      pass_next.active := true;
      pass_next.window := tile[0].window;
      pass_next.sweep := 0;
      pass_next.line := first_line(tile[0].window);
      pass_next.beat := 0;
      for s: tile_slot_t do
        if s + 1 < SLOTS then
          tile_next[s] := tile_next[s + 1];
        end;
      end;
      tile_next[SLOTS - 1].state := EMPTY;
      undefine tile_next[SLOTS - 1].window;
    end;

    -- take the next tile from the scheduler
    if next_tile != NO_TILE then
      lookup_slot := 0;
      for s: tile_slot_t do
        if tile[s].state != EMPTY then
          lookup_slot := s + 1;
        end;
      end;
      if start then
        lookup_slot := lookup_slot - 1;
      end;
      tile_next[lookup_slot].state := LOOKUP;
      decode_window(next_tile, tile_next[lookup_slot].window);
    end;

    pass := pass_next;
    tile := tile_next;
  end;
end;

-- Commit between pictures
rule "commit"
  drained()
==>
begin
  clear_tags();
  picture := !picture;
end;

liveness "pipeline drains"
  drained();

-- Show that the requests collide
cover "lookup during a pass"
  pass.active & tile[0].state = LOOKUP;

cover "miss held by the reading tile"
  miss_count > 0 & owned_by_pass(miss[0].index);

cover "entry retagged while the pass reads it"
  pass.active & exists i: index_t do
    pass.window[i].used & entry[i].tag != pass.window[i].tag
  end;

cover "fill beat waits for its bank"
  pass.active & buffer_count > 0 & buffer[0].beat = pass.beat;

cover "beat buffer full"
  buffer_count = BUFFER;

cover "read table full"
  read_count = READS;
