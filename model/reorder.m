-- Reorder buffer slot pipeline, link_clk write side against bf_clk read side

const
  PLANTED_FAULT: 0;

  BSN_SIZE: 16;
  SLOTS: 4;
  WORDS: 3;
  WATCHED: 1;

  -- Cycles per block in each clock, and their periods in common time units
  LINK_BLOCK: 6;
  BF_BLOCK: 9;
  LINK_PERIOD: 3;
  BF_PERIOD: 2;
  PHASE: 3;

  -- bf_clk cycles from one word read to the next, and synchronizer delay
  HOLD: 2;
  SYNC_MIN: 2;
  SYNC_MAX: 3;

type
  bsn_t: 0..BSN_SIZE-1;
  word_index_t: 0..WORDS-1;

  content_t: record
    old: boolean;
    bsn: bsn_t;
    copy: boolean;
  end;

  frame_t: record
    bsn: bsn_t;
    admitted: boolean;
    copy: boolean;
    word: 0..WORDS;
  end;

  snapshot_t: record
    bsn: bsn_t;
    tag: bsn_t;
    valid: boolean;
  end;

  read_t: record
    bsn: bsn_t;
    hit: boolean;
    word: 0..WORDS;
    wait: 0..HOLD + 1;
  end;

var
  -- link_clk
  local: bsn_t;
  link_cycle: 0..LINK_BLOCK-1;
  frame: frame_t;
  next_copy: boolean;
  tag: bsn_t;
  valid: boolean;
  word: array [word_index_t] of content_t;
  held: snapshot_t;
  toggle: boolean;

  -- bf_clk
  seen: boolean;
  sync_count: 0..SYNC_MAX;
  read: read_t;

  -- Clock phase, and the copy that was committed (checking aid)
  lead: -PHASE..PHASE;
  committed_copy: boolean;

-- Only frames for blocks of the watched slot are tracked, because every slot behaves alike.
-- Frames for the other slots show up as idle link cycles.

function distance(later: bsn_t; earlier: bsn_t): bsn_t;
begin
  return (later + BSN_SIZE - earlier) % BSN_SIZE;
end;

function window_open(n: bsn_t): boolean;
begin
  return distance(local, n) >= 1 & distance(local, n) <= SLOTS - 1;
end;

function reading(): boolean;
begin
  return !isundefined(read.bsn);
end;

-- Every BSN moves down by the slot count together, which keeps slot indices and
-- differences and stops the model repeating itself at every BSN
procedure rebase_bsn(var n: bsn_t);
begin
  if !isundefined(n) then
    n := (n + BSN_SIZE - SLOTS) % BSN_SIZE;
  end;
end;

procedure rebase();
begin
  rebase_bsn(local);
  rebase_bsn(frame.bsn);
  rebase_bsn(tag);
  for k: word_index_t do
    rebase_bsn(word[k].bsn);
  end;
  rebase_bsn(held.bsn);
  rebase_bsn(held.tag);
  rebase_bsn(read.bsn);
end;

-- Anything older than the block now being read can only ever miss, so it is folded
-- into one value to keep the state space small
procedure forget_old();
begin
  if valid then
    if distance(local, tag) > SLOTS then
      valid := false;
    end;
  end;
  if !valid then
    undefine tag;
    undefine committed_copy;
  end;
  for k: word_index_t do
    if !isundefined(word[k].bsn) then
      if distance(local, word[k].bsn) > SLOTS then
        word[k].old := true;
        undefine word[k].bsn;
        undefine word[k].copy;
      end;
    end;
  end;
  if !isundefined(frame.bsn) then
    if distance(local, frame.bsn) >= SLOTS & PLANTED_FAULT != 4 then
      frame.admitted := false;
    end;
    if !frame.admitted then
      undefine frame.bsn;
      undefine frame.copy;
    end;
  end;
end;

-- Write side

-- A frame that misses a word because its window closed loses its admission for good,
-- so a long stall can never commit a part-written block
procedure write_word();
begin
  if frame.admitted & PLANTED_FAULT != 4 & !window_open(frame.bsn) then
    frame.admitted := false;
    undefine frame.bsn;
    undefine frame.copy;
  end;
  if frame.admitted then
    assert !(reading() & read.word < WORDS) "write into a slot being read";
    word[frame.word].old := false;
    word[frame.word].bsn := frame.bsn;
    word[frame.word].copy := frame.copy;
  end;
  frame.word := frame.word + 1;
end;

-- End of every link_clk cycle, after the cycle's write or commit
procedure link_cycle_end();
begin
  lead := lead + LINK_PERIOD;
  if link_cycle < LINK_BLOCK - 1 then
    link_cycle := link_cycle + 1;
  else
    link_cycle := 0;
    assert seen = toggle "block strobe lost in the synchronizer";
    local := (local + 1) % BSN_SIZE;
    held.bsn := local;
    held.valid := valid;
    if valid then
      held.tag := tag;
    else
      undefine held.tag;
    end;
    toggle := !toggle;
    forget_old();
    if local >= SLOTS & local < BSN_SIZE / 2 then
      rebase();
    end;
  end;
end;

rule "link: idle"
  lead + LINK_PERIOD <= PHASE & isundefined(frame.word)
==>
begin
  link_cycle_end();
end;

-- Header of a frame for a block of the watched slot, from one block early to one block late
ruleset back: 0..SLOTS do
  rule "link: header"
    lead + LINK_PERIOD <= PHASE & isundefined(frame.word)
    & (local + BSN_SIZE - back) % SLOTS = WATCHED
  ==>
  begin
    frame.bsn := (local + BSN_SIZE - back) % BSN_SIZE;
    frame.word := 0;

    -- Admit only inside the window, and take the slot away from the block before it
    frame.admitted := window_open(frame.bsn) | PLANTED_FAULT = 1;
    if frame.admitted then
      assert !(reading() & read.word < WORDS) "slot taken during its read";
      frame.copy := next_copy;
      next_copy := !next_copy;
      if PLANTED_FAULT != 2 then
        valid := false;
        undefine tag;
        undefine committed_copy;
      end;
    else
      undefine frame.bsn;
    end;
    link_cycle_end();
  end;
end;

rule "link: stall"
  lead + LINK_PERIOD <= PHASE & !isundefined(frame.word)
==>
begin
  link_cycle_end();
end;

rule "link: word"
  lead + LINK_PERIOD <= PHASE & !isundefined(frame.word) & frame.word < WORDS
==>
begin
  write_word();
  link_cycle_end();
end;

rule "link: commit"
  lead + LINK_PERIOD <= PHASE & !isundefined(frame.word) & frame.word = WORDS
==>
begin
  if frame.admitted & window_open(frame.bsn) then
    tag := frame.bsn;
    valid := true;
    committed_copy := frame.copy;
  end;
  undefine frame;
  link_cycle_end();
end;

rule "link: abort"
  lead + LINK_PERIOD <= PHASE & !isundefined(frame.word) & frame.word = WORDS
==>
begin
  undefine frame;
  link_cycle_end();
end;

-- Read side

function hold(): 1..HOLD + 1;
begin
  if PLANTED_FAULT = 3 then
    return HOLD + 1;
  end;
  return HOLD;
end;

procedure read_word();
begin
  assert distance(local, read.bsn) = SLOTS "slot reopened before its read ended";
  if read.hit then
    assert !word[read.word].old & word[read.word].bsn = read.bsn "word of another block read";
    assert word[read.word].copy = committed_copy "word of an uncommitted frame read";
  end;
  read.word := read.word + 1;
  read.wait := 0;
end;

-- One bf_clk cycle, in which the strobe may be detected after SYNC_MIN cycles
ruleset detect: boolean do
  rule "bf: cycle"
    lead - BF_PERIOD >= -PHASE
    & (detect -> (seen != toggle & sync_count + 1 >= SYNC_MIN))
    & (!detect -> !(seen != toggle & sync_count + 1 >= SYNC_MAX))
  ==>
  var
    oldest: bsn_t;
  begin
    lead := lead - BF_PERIOD;

    -- Word read of the block in progress
    if reading() then
      if read.word < WORDS & read.wait + 1 >= hold() then
        read_word();
      elsif read.word < WORDS then
        read.wait := read.wait + 1;
      end;
      if read.word = WORDS then
        undefine read;
      end;
    end;

    -- Pulse synchronizer
    if seen != toggle then
      if detect then
        seen := toggle;
        sync_count := 0;
        assert !reading() "read still running at the next strobe";
        oldest := (held.bsn + BSN_SIZE - SLOTS) % BSN_SIZE;
        if oldest % SLOTS = WATCHED then
          read.bsn := oldest;
          read.hit := held.valid & held.tag = oldest;
          read.word := 0;
          read.wait := hold() - 1;
        end;
      else
        sync_count := sync_count + 1;
      end;
    end;
  end;
end;

-- Start

ruleset start_cycle: 0..LINK_BLOCK-1; start_lead: -PHASE..PHASE do
  startstate
  begin
    local := 0;
    link_cycle := start_cycle;
    undefine frame;
    next_copy := false;
    undefine tag;
    valid := false;
    undefine word;
    held.bsn := 0;
    undefine held.tag;
    held.valid := false;
    toggle := false;
    seen := false;
    sync_count := 0;
    undefine read;
    lead := start_lead;
    undefine committed_copy;
  end;
end;
