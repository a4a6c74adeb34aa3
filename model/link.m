-- Mesh link protocol between a source node and a receiving node

const
  PLANTED_FAULT: 0;

  BSN_SIZE: 16;
  SLOTS: 4;
  SYNC_BLOCKS: 4;
  VERSIONS: 2;
  SEND_LAG: 0;
  DEPTH: 2;
  REJOIN_BOUND: 5;

  SOURCE: 0;
  SINK: 1;

type
  bsn_t: 0..BSN_SIZE-1;
  count_t: 0..SYNC_BLOCKS+1;
  version_t: 0..VERSIONS-1;
  node_t: 0..1;
  slot_t: 0..SLOTS-1;
  depth_t: 0..DEPTH;

  state_t: enum {DOWN, TRAINING, ALIGNED, RUNNING};
  kind_t: enum {TRAIN, DATA, VOID, CREDIT};

  table_t: record
    active: version_t;
    pending: version_t;
    switch_bsn: bsn_t;
  end;

  -- Fields a message kind does not use stay undefined
  message_t: record
    kind: kind_t;
    bsn: bsn_t;
    sync: boolean;
    version: version_t;
    genuine: boolean;
    crc_ok: boolean;
    ready: boolean;
    ack: boolean;
    table: table_t;
    aged: boolean;
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..DEPTH-1] of message_t;
  end;

  block_t: record
    bsn: bsn_t;
    version: version_t;
    genuine: boolean;
  end;

  node_rec: record
    state: state_t;
    time: bsn_t;
    bsn: bsn_t;
    bsn_valid: boolean;
    next_sync: bsn_t;
    next_table: table_t;
    table: table_t;
    scan_done: boolean;
    train_sent: boolean;
    peer_ready: boolean;
    peer_done: boolean;
    done_sent: boolean;
  end;

  transmit_t: record
    next: bsn_t;
    limit: bsn_t;
  end;

  receive_t: record
    fresh: boolean;
    count: count_t;
    expect: bsn_t;
    credit_sent: boolean;
    slot: array [slot_t] of block_t;
  end;

var
  node: array [node_t] of node_rec;
  queue: array [node_t] of queue_t;
  tx: transmit_t;
  rx: receive_t;
  link_up: boolean;

  -- Checking aids, not hardware
  faults_on: boolean;
  frame_lost: boolean;
  since_quiet: 0..REJOIN_BOUND;

-- Modulo arithmetic on BSNs

function plus(a: bsn_t; k: 0..BSN_SIZE-1): bsn_t;
begin
  return (a + k) % BSN_SIZE;
end;

function minus(a: bsn_t; k: 0..BSN_SIZE-1): bsn_t;
begin
  return (a + BSN_SIZE - k) % BSN_SIZE;
end;

function distance(later: bsn_t; earlier: bsn_t): bsn_t;
begin
  return (later + BSN_SIZE - earlier) % BSN_SIZE;
end;

function at_or_below(n: bsn_t; limit: bsn_t): boolean;
begin
  return distance(limit, n) < BSN_SIZE / 2;
end;

function in_window(n: bsn_t; local: bsn_t): boolean;
begin
  return distance(local, n) >= 1 & distance(local, n) <= SLOTS - 1;
end;

function is_sync(n: bsn_t): boolean;
begin
  return n % SYNC_BLOCKS = 0;
end;

function peer(i: node_t): node_t;
begin
  return 1 - i;
end;

-- Table version that filled block n
function version_of(t: table_t; n: bsn_t): version_t;
begin
  if !isundefined(t.switch_bsn) then
    if at_or_below(t.switch_bsn, n) then
      return t.pending;
    end;
  end;
  return t.active;
end;

function ready(i: node_t): boolean;
begin
  return node[i].scan_done & node[i].bsn_valid;
end;

function room(i: node_t): boolean;
begin
  return queue[i].count < DEPTH;
end;

-- Queues

procedure push(i: node_t; m: message_t);
begin
  assert queue[i].count < DEPTH "queue overflow";
  queue[i].entry[queue[i].count] := m;
  queue[i].count := queue[i].count + 1;
end;

procedure pop(i: node_t);
begin
  for k := 0 to DEPTH - 2 do
    queue[i].entry[k] := queue[i].entry[k + 1];
  end;
  undefine queue[i].entry[DEPTH - 1];
  queue[i].count := queue[i].count - 1;
end;

procedure flush(i: node_t);
begin
  undefine queue[i].entry;
  queue[i].count := 0;
end;

-- Link state changes

procedure go_down(i: node_t);
begin
  node[i].state := DOWN;
  undefine node[i].scan_done;
  undefine node[i].train_sent;
  undefine node[i].peer_ready;
  undefine node[i].peer_done;
  undefine node[i].done_sent;
  if i = SOURCE then
    undefine tx;
  else
    undefine rx.fresh;
    undefine rx.count;
    undefine rx.expect;
    undefine rx.credit_sent;
  end;
end;

procedure cut_link();
begin
  link_up := false;
  flush(SOURCE);
  flush(SINK);
  go_down(SOURCE);
  go_down(SINK);
  frame_lost := false;
end;

procedure try_align(i: node_t);
begin
  if node[i].state = TRAINING & node[i].done_sent & node[i].peer_done then
    node[i].state := ALIGNED;
    undefine node[i].scan_done;
    undefine node[i].train_sent;
    undefine node[i].peer_ready;
    undefine node[i].peer_done;
    undefine node[i].done_sent;
    -- Start with the block now being collected, so no block goes out twice across a retrain
    if i = SOURCE then
      tx.next := node[i].bsn;
    else
      rx.fresh := true;
      undefine rx.count;
      undefine rx.expect;
      rx.credit_sent := false;
    end;
  end;
end;

-- Receive side of the sink

procedure write_block(m: message_t);
begin
  alias s: rx.slot[m.bsn % SLOTS] do
    assert isundefined(s.bsn) "slot overrun";
    s.bsn := m.bsn;
    s.version := m.version;
    s.genuine := m.genuine;
  end;
end;

procedure lose_alignment();
begin
  assert frame_lost "alignment lost without a lost frame";
  node[SINK].state := ALIGNED;
  rx.fresh := false;
end;

procedure receive_frame(m: message_t);
var
  b: bsn_t;
  sync: boolean;
  complete: boolean;
  local: bsn_t;
  expected: version_t;
begin
  local := node[SINK].bsn;

  -- BSN the frame counts under
  if m.crc_ok then
    b := m.bsn;
    sync := m.sync;
    assert sync = is_sync(b) "sync flag off its BSN";
    if m.kind = DATA then
      assert distance(local, b) >= 1 & distance(local, b) < BSN_SIZE / 2 "block above the credit window";
    end;
  elsif isundefined(rx.expect) then
    return;
  else
    b := rx.expect;
    sync := is_sync(b);
  end;
  rx.expect := plus(b, 1);

  -- Interval count
  if sync then
    complete := false;
    if !isundefined(rx.count) then
      complete := rx.count = SYNC_BLOCKS;
    end;
    if node[SINK].state = RUNNING then
      if !complete then
        lose_alignment();
      end;
    elsif ((rx.fresh & m.crc_ok) | complete) & distance(local, b) <= SLOTS - 1 then
      node[SINK].state := RUNNING;
      undefine rx.fresh;
    end;
    if m.crc_ok then
      frame_lost := false;
    end;
    rx.count := 1;
  elsif !isundefined(rx.count) then
    if rx.count <= SYNC_BLOCKS then
      rx.count := rx.count + 1;
    end;
  end;

  -- Block write
  if node[SINK].state = RUNNING & m.kind = DATA & m.crc_ok then
    if in_window(b, local) then
      if PLANTED_FAULT = 2 then
        expected := version_of(node[SINK].table, local);
      else
        expected := version_of(node[SINK].table, b);
      end;
      assert m.version = expected "good block discarded";
      write_block(m);
    end;
  end;
end;

procedure receive(i: node_t; m: message_t);
begin
  switch node[i].state
  case DOWN:
    if m.kind != TRAIN then
      error "message while down";
    end;

  case TRAINING:
    switch m.kind
    case TRAIN:
      if m.ready then
        node[i].peer_ready := true;
        if m.ack then
          node[i].peer_done := true;
        end;
      end;
      if !node[i].bsn_valid & !isundefined(m.bsn) & PLANTED_FAULT != 3 then
        node[i].next_sync := m.bsn;
        node[i].next_table := m.table;
      end;
      try_align(i);
    case CREDIT:
      if i != SOURCE | !node[i].peer_done then
        error "credit during training";
      end;
      tx.limit := m.bsn;
    else
      error "frame during training";
    end;

  case ALIGNED, RUNNING:
    switch m.kind
    case TRAIN:
      if node[i].state = RUNNING then
        error "training message while running";
      end;
    case CREDIT:
      if i != SOURCE then
        error "credit at the sink";
      end;
      tx.limit := m.bsn;
    else
      if i != SINK then
        error "frame at the source";
      end;
      receive_frame(m);
    end;
  end;
end;

-- All BSNs move down by one interval together, which renames no state but
-- keeps the model from repeating itself at every position of the BSN

procedure rebase_bsn(var n: bsn_t);
begin
  if !isundefined(n) then
    n := minus(n, SYNC_BLOCKS);
  end;
end;

procedure rebase_table(var t: table_t);
begin
  rebase_bsn(t.switch_bsn);
end;

procedure rebase();
begin
  for i: node_t do
    rebase_bsn(node[i].time);
    rebase_bsn(node[i].bsn);
    rebase_bsn(node[i].next_sync);
    rebase_table(node[i].table);
    rebase_table(node[i].next_table);
    for k := 0 to DEPTH - 1 do
      rebase_bsn(queue[i].entry[k].bsn);
      rebase_table(queue[i].entry[k].table);
    end;
  end;
  rebase_bsn(tx.next);
  rebase_bsn(tx.limit);
  rebase_bsn(rx.expect);
  for k: slot_t do
    rebase_bsn(rx.slot[k].bsn);
  end;
end;

-- Start

startstate
begin
  for i: node_t do
    node[i].time := 0;
    node[i].bsn := 0;
    node[i].bsn_valid := true;
    undefine node[i].next_sync;
    undefine node[i].next_table;
    node[i].table.active := 0;
    undefine node[i].table.pending;
    undefine node[i].table.switch_bsn;
    go_down(i);
    flush(i);
  end;
  undefine tx;
  undefine rx;
  link_up := true;
  faults_on := true;
  frame_lost := false;
  since_quiet := 0;
end;

-- Block strobe of each node

ruleset i: node_t do
  rule "block strobe"
    distance(node[peer(i)].time, node[i].time) <= 1
    & !(queue[i].count > 0 & queue[i].entry[0].aged)
    & !(node[i].state = DOWN & link_up)
    & !(node[i].state = TRAINING & !(node[i].scan_done & node[i].train_sent))
    & !(node[i].state = TRAINING & ready(i) & node[i].peer_ready & !node[i].done_sent)
    & !(i = SOURCE & (node[i].state = ALIGNED | node[i].state = RUNNING)
        & distance(node[i].bsn, tx.next) > SEND_LAG)
    & !(i = SINK & (node[i].state = ALIGNED | node[i].state = RUNNING) & !rx.credit_sent)
  ==>
  var
    read: bsn_t;
  begin
    node[i].time := plus(node[i].time, 1);
    node[i].bsn := plus(node[i].bsn, 1);

    -- BSN and tables taken from a running peer at the PPS
    if !node[i].bsn_valid & !isundefined(node[i].next_sync) & is_sync(node[i].time) then
      node[i].bsn := node[i].next_sync;
      node[i].table := node[i].next_table;
      node[i].bsn_valid := true;
      undefine node[i].next_sync;
      undefine node[i].next_table;
    end;

    -- Old table retires once its last block is past the deadline
    if node[i].bsn_valid & !isundefined(node[i].table.switch_bsn) then
      if distance(node[i].bsn, node[i].table.switch_bsn) >= SLOTS
         & distance(node[i].bsn, node[i].table.switch_bsn) < BSN_SIZE / 2 then
        node[i].table.active := node[i].table.pending;
        undefine node[i].table.pending;
        undefine node[i].table.switch_bsn;
      end;
    end;

    -- A credit limit a whole window old is forgotten
    if i = SOURCE & !isundefined(tx.limit) then
      if distance(node[i].bsn, tx.limit) > SLOTS then
        undefine tx.limit;
      end;
    end;

    -- Messages in flight cross at most one block boundary
    for k := 0 to DEPTH - 1 do
      if k < queue[i].count then
        queue[i].entry[k].aged := true;
      end;
    end;

    if node[i].state = TRAINING then
      node[i].train_sent := false;
      try_align(i);
    end;

    -- Reorder read at the deadline
    if i = SINK then
      if node[i].state = ALIGNED | node[i].state = RUNNING then
        rx.credit_sent := false;
      end;
      if node[i].bsn_valid then
        read := minus(node[i].bsn, SLOTS);
        alias s: rx.slot[read % SLOTS] do
          if !isundefined(s.bsn) then
            assert s.bsn = read "stale block read";
            assert s.genuine "block read under a wrong BSN";
            assert s.version = version_of(node[i].table, read) "block read with a wrong version";
            undefine s;
          end;
        end;
      end;

      -- Syncs since the faults stopped, parked at the bound once running
      if !faults_on & since_quiet < REJOIN_BOUND then
        if node[i].state = RUNNING & !frame_lost then
          since_quiet := REJOIN_BOUND;
        elsif is_sync(node[i].time) then
          since_quiet := since_quiet + 1;
        end;
      end;
    end;

    if node[SOURCE].time >= SYNC_BLOCKS & node[SINK].time >= SYNC_BLOCKS
       & node[SOURCE].time < BSN_SIZE / 2 & node[SINK].time < BSN_SIZE / 2 then
      rebase();
    end;
  end;
end;

-- Link training

ruleset i: node_t do
  rule "lock"
    node[i].state = DOWN & link_up
  ==>
  begin
    node[i].state := TRAINING;
    node[i].scan_done := false;
    node[i].train_sent := false;
    node[i].peer_ready := false;
    node[i].peer_done := false;
    node[i].done_sent := false;
  end;

  rule "eye scan done"
    node[i].state = TRAINING & !node[i].scan_done
  ==>
  begin
    node[i].scan_done := true;
    try_align(i);
  end;

  -- Training messages go out at least once a block, and at once when the handshake moves on
  rule "send training message"
    node[i].state = TRAINING & node[i].scan_done & room(peer(i))
    & (!node[i].train_sent | (ready(i) & node[i].peer_ready & !node[i].done_sent))
  ==>
  var
    m: message_t;
    next_sync: bsn_t;
  begin
    undefine m;
    m.kind := TRAIN;
    m.ready := ready(i);
    m.ack := node[i].peer_ready;
    m.aged := false;

    -- The next sync BSN is sent only in blocks from which neither the block strobe skew
    -- between nodes nor the flight time can carry it to the far side of a sync
    if node[i].bsn_valid then
      next_sync := plus(node[i].bsn, SYNC_BLOCKS - node[i].bsn % SYNC_BLOCKS);
      if PLANTED_FAULT = 5 then
        if distance(next_sync, node[i].bsn) >= 2 then
          m.bsn := next_sync;
        end;
      elsif node[i].bsn % SYNC_BLOCKS >= 1 & distance(next_sync, node[i].bsn) >= 3 then
        m.bsn := next_sync;
      end;
      if !isundefined(m.bsn) then
        m.table := node[i].table;
      end;
    end;

    push(peer(i), m);
    node[i].train_sent := true;
    if m.ready & m.ack then
      node[i].done_sent := true;
    end;
    try_align(i);
  end;
end;

-- Message delivery

ruleset i: node_t do
  rule "receive"
    queue[i].count > 0
  ==>
  var
    m: message_t;
  begin
    m := queue[i].entry[0];
    pop(i);
    receive(i, m);
  end;
end;

-- Credits

rule "send credit"
  (node[SINK].state = ALIGNED | node[SINK].state = RUNNING) & !rx.credit_sent & room(SOURCE)
==>
var
  m: message_t;
begin
  undefine m;
  m.kind := CREDIT;
  m.bsn := minus(node[SINK].bsn, 1);
  m.aged := false;
  push(SOURCE, m);
  rx.credit_sent := true;
end;

-- Transmit side of the source

function send_frame(kind: kind_t): message_t;
var
  m: message_t;
  n: bsn_t;
  node_time: bsn_t;
begin
  n := tx.next;
  node_time := plus(n, distance(node[SOURCE].time, node[SOURCE].bsn));
  undefine m;
  m.kind := kind;
  m.bsn := n;
  m.sync := is_sync(node_time);
  m.crc_ok := true;
  m.aged := false;
  if kind = DATA then
    m.version := version_of(node[SOURCE].table, n);
    m.genuine := node[SOURCE].bsn = node[SOURCE].time;
  end;
  return m;
end;

function credited(): boolean;
begin
  if isundefined(tx.limit) then
    return false;
  end;
  if PLANTED_FAULT = 4 then
    return true;
  end;
  return at_or_below(tx.next, tx.limit);
end;

rule "send block"
  (node[SOURCE].state = ALIGNED | node[SOURCE].state = RUNNING)
  & distance(node[SOURCE].bsn, tx.next) >= 1 & credited() & room(SINK)
==>
begin
  push(SINK, send_frame(DATA));
  tx.next := plus(tx.next, 1);
end;

-- A block still without credit when its send block ends goes out as a void frame
rule "send void frame"
  (node[SOURCE].state = ALIGNED | node[SOURCE].state = RUNNING)
  & distance(node[SOURCE].bsn, tx.next) > SEND_LAG & !credited() & room(SINK)
==>
begin
  if PLANTED_FAULT != 1 then
    push(SINK, send_frame(VOID));
  end;
  tx.next := plus(tx.next, 1);
end;

-- Host

rule "arm table switch"
  node[SOURCE].state = ALIGNED & node[SINK].state = RUNNING
  & isundefined(node[SOURCE].table.switch_bsn) & isundefined(node[SINK].table.switch_bsn)
==>
var
  s: bsn_t;
begin
  s := plus(node[SOURCE].bsn, 1);
  if distance(node[SINK].bsn, node[SOURCE].bsn) = 1 then
    s := plus(node[SINK].bsn, 1);
  end;
  while !is_sync(s) do
    s := plus(s, 1);
  end;
  for i: node_t do
    node[i].table.pending := (node[i].table.active + 1) % VERSIONS;
    node[i].table.switch_bsn := s;
  end;
end;

-- Faults

rule "digitizer error"
  faults_on & (node[SOURCE].state = ALIGNED | node[SOURCE].state = RUNNING)
  & distance(node[SOURCE].bsn, tx.next) >= 1 & room(SINK)
==>
begin
  push(SINK, send_frame(VOID));
  tx.next := plus(tx.next, 1);
end;

rule "CRC error"
  faults_on & queue[SINK].count > 0
  & (queue[SINK].entry[0].kind = DATA | queue[SINK].entry[0].kind = VOID)
  & queue[SINK].entry[0].crc_ok
==>
begin
  alias m: queue[SINK].entry[0] do
    m.crc_ok := false;
    undefine m.bsn;
    undefine m.sync;
    undefine m.version;
    undefine m.genuine;
    if PLANTED_FAULT = 6 then
      pop(SINK);
    end;
  end;
end;

rule "frame lost"
  faults_on & queue[SINK].count > 0
  & (queue[SINK].entry[0].kind = DATA | queue[SINK].entry[0].kind = VOID)
==>
begin
  pop(SINK);
  frame_lost := true;
end;

rule "credit lost"
  faults_on & queue[SOURCE].count > 0 & queue[SOURCE].entry[0].kind = CREDIT
==>
begin
  pop(SOURCE);
end;

rule "credit repeated"
  faults_on & queue[SOURCE].count > 0 & queue[SOURCE].entry[0].kind = CREDIT & room(SOURCE)
==>
var
  m: message_t;
begin
  m := queue[SOURCE].entry[0];
  for k := DEPTH - 1 to 1 by -1 do
    queue[SOURCE].entry[k] := queue[SOURCE].entry[k - 1];
  end;
  queue[SOURCE].entry[0] := m;
  queue[SOURCE].count := queue[SOURCE].count + 1;
end;

rule "link cut"
  faults_on & link_up
==>
begin
  cut_link();
end;

rule "link restored"
  !link_up
==>
begin
  link_up := true;
end;

-- A node reboots only while its peer holds a valid BSN and table
ruleset i: node_t do
  rule "reboot"
    faults_on & node[peer(i)].bsn_valid
  ==>
  begin
    cut_link();
    node[i].bsn := plus(node[i].time, BSN_SIZE / 2);
    node[i].bsn_valid := false;
    undefine node[i].next_sync;
    node[i].table.active := (node[peer(i)].table.active + 1) % VERSIONS;
    undefine node[i].table.pending;
    undefine node[i].table.switch_bsn;
    undefine node[i].next_table;
    if i = SINK then
      undefine rx.slot;
    end;
  end;
end;

rule "faults stop"
  faults_on & link_up
==>
begin
  faults_on := false;
end;

-- Properties

invariant "BSN restored from the peer"
  forall i: node_t do node[i].bsn_valid -> node[i].bsn = node[i].time end;

invariant "rejoin within one interval plus training"
  since_quiet = REJOIN_BOUND -> node[SINK].state = RUNNING;
