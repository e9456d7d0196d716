-- Lookup protocol messages: contexts, transport engine, remote writer, resets

const
  CONTEXTS: 2;
  SLOTS: 2;
  RETRY_LIMIT: 1;

  -- Switches for the decisions below. Each is true in the design.
  LATE_BEFORE_CREDIT: true;
  CORE_ASKS_FOR_CONFIG: true;
  HELD_DATA_KEPT_ON_RING_RESET: true;
  RESUME_CHECKS_POINTER: true;
  ROUND_ROBIN_PICK: true;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  scan_t: 0..SLOTS;
  retry_t: 0..RETRY_LIMIT;
  credit_t: 0..CONTEXTS;
  item_t: enum { ItemA, ItemB };
  key_t: enum { KeyOne, KeyTwo };
  version_t: 0..3;

  slot_entry: record
    occupied: boolean;
    deleted: boolean;
    pointer: item_t;
  end;
  bucket_t: array [slot_t] of slot_entry;

  item_entry: record
    key: key_t;
    version: version_t;
    torn: boolean;
  end;

  script_t: enum { MoveKey, TearItem };
  status_t: enum { Hit, Miss, Inconsistent };

  phase_t: enum { Free, PendBucket, ReadBucket, PendItem, ReadItem };
  lookup_t: record
    phase: phase_t;
    key: key_t;
    scan: scan_t;
    item: item_t;
    retries: retry_t;
    resume: boolean;
    failed: item_t;
    waited: credit_t;
  end;

  channel_state: enum { Empty, Requested };
  kind_t: enum { Bucket, Item };
  channel_t: record
    state: channel_state;
    kind: kind_t;
    item: item_t;
    late: boolean;
  end;

  ghost_t: record
    posted: boolean;
    absent_seen: boolean;
    write_seen: boolean;
  end;

var
  -- remote memory and writer
  bucket: bucket_t;
  items: array [item_t] of item_entry;
  script: script_t;
  pc: 0..7;

  -- engine
  lookups: array [context_t] of lookup_t;
  credits: credit_t;
  pointer: context_t;
  core_in_reset: boolean;

  -- transport engine
  granted: credit_t;
  channels: array [context_t] of channel_t;

  -- configuration handshake
  ring_enable: boolean;
  ring_in_reset: boolean;
  ring_writes: 0..1;
  ring_resets: 0..1;
  dirty: boolean;
  request: boolean;
  held_enable: boolean;
  acknowledge: boolean;
  request_sync: boolean;
  acknowledge_sync: boolean;
  ask: boolean;
  core_has_config: boolean;
  core_enable: boolean;

  host: array [context_t] of ghost_t;

-- table helpers

function present(key: key_t): boolean;
begin
  for s: slot_t do
    if bucket[s].occupied & !bucket[s].deleted & items[bucket[s].pointer].key = key then
      return true;
    endif;
  endfor;
  return false;
end;

procedure begin_write(i: item_t; key: key_t);
begin
  items[i].key := key;
  items[i].version := (items[i].version + 1) % 4;
  items[i].torn := true;
end;

procedure finish_write(i: item_t);
begin
  items[i].version := (items[i].version + 1) % 4;
  items[i].torn := false;
end;

procedure clear_lookup(c: context_t);
begin
  lookups[c].phase := Free;
  undefine lookups[c].key;
  undefine lookups[c].scan;
  undefine lookups[c].item;
  undefine lookups[c].retries;
  undefine lookups[c].resume;
  undefine lookups[c].failed;
  undefine lookups[c].waited;
end;

procedure clear_channel(c: context_t);
begin
  channels[c].state := Empty;
  undefine channels[c].kind;
  undefine channels[c].item;
  undefine channels[c].late;
end;

-- completion at the host

procedure complete(c: context_t; status: status_t);
begin
  assert host[c].posted "completion for a lookup that was not posted or already completed";
  if status = Miss then
    assert host[c].absent_seen "miss reported for a key that stayed in the table";
  elsif status = Inconsistent then
    assert host[c].write_seen "inconsistent reported with no remote write during the lookup";
  endif;
  host[c].posted := false;
  undefine host[c].absent_seen;
  undefine host[c].write_seen;
  clear_lookup(c);
end;

-- compare and verify

procedure scan_bucket(c: context_t; b: bucket_t);
var s: scan_t;
var done: boolean;
begin
  s := lookups[c].scan;
  done := false;

  if lookups[c].resume then
    lookups[c].resume := false;
    if b[s].occupied & !b[s].deleted & b[s].pointer = lookups[c].failed then
      s := s + 1;
    elsif RESUME_CHECKS_POINTER then
      if lookups[c].retries = RETRY_LIMIT then
        complete(c, Inconsistent);
        done := true;
      else
        lookups[c].retries := lookups[c].retries + 1;
      endif;
    else
      s := s + 1;
    endif;
    undefine lookups[c].failed;
  endif;

  while !done & s < SLOTS do
    if b[s].deleted then
      s := s + 1;
    elsif !b[s].occupied then
      complete(c, Miss);
      done := true;
    else
      -- Every key shares one fingerprint, so each live slot matches.
      lookups[c].phase := PendItem;
      lookups[c].scan := s;
      lookups[c].item := b[s].pointer;
      done := true;
    endif;
  endwhile;

  if !done then
    complete(c, Miss);
  endif;
end;

procedure verify_item(c: context_t; d: item_entry);
begin
  if d.torn | d.version % 2 = 1 then
    if lookups[c].retries = RETRY_LIMIT then
      complete(c, Inconsistent);
    else
      lookups[c].retries := lookups[c].retries + 1;
      lookups[c].phase := PendItem;
    endif;
  elsif d.key != lookups[c].key then
    lookups[c].phase := PendBucket;
    lookups[c].resume := true;
    lookups[c].failed := lookups[c].item;
    undefine lookups[c].item;
  else
    complete(c, Hit);
  endif;
end;

-- issue pick

function picked(c: context_t): boolean;
var k: context_t;
begin
  if ROUND_ROBIN_PICK then
    k := pointer;
  else
    k := 0;
  endif;
  for n := 0 to CONTEXTS - 1 do
    if lookups[k].phase = PendBucket | lookups[k].phase = PendItem then
      return k = c;
    endif;
    k := (k + 1) % CONTEXTS;
  endfor;
  return false;
end;

-- start

ruleset first_script: script_t do
  startstate "power up"
    bucket[0].occupied := true;
    bucket[0].deleted := false;
    bucket[0].pointer := ItemA;
    bucket[1].occupied := false;
    bucket[1].deleted := false;
    bucket[1].pointer := ItemB;
    items[ItemA].key := KeyOne;
    items[ItemA].version := 0;
    items[ItemA].torn := false;
    items[ItemB].key := KeyTwo;
    items[ItemB].version := 0;
    items[ItemB].torn := false;
    script := first_script;
    pc := 0;

    for c: context_t do
      clear_lookup(c);
      clear_channel(c);
      host[c].posted := false;
      undefine host[c].absent_seen;
      undefine host[c].write_seen;
    endfor;
    credits := 0;
    pointer := 0;
    core_in_reset := false;
    granted := 0;

    ring_enable := false;
    ring_in_reset := false;
    ring_writes := 1;
    ring_resets := 1;
    dirty := true;
    request := false;
    held_enable := false;
    acknowledge := false;
    request_sync := false;
    acknowledge_sync := false;
    ask := true;
    core_has_config := false;
    core_enable := false;
  endstartstate;
end;

-- remote writer

rule "writer step"
  (script = MoveKey & pc < 6) | (script = TearItem & pc < 4)
==>
begin
  if script = MoveKey then
    switch pc
      case 0: begin_write(ItemB, KeyOne);
      case 1: finish_write(ItemB);
      case 2: bucket[0].pointer := ItemB;
      case 3: begin_write(ItemA, KeyTwo);
      case 4: finish_write(ItemA);
      case 5: bucket[1].occupied := true; bucket[1].pointer := ItemA;
    endswitch;
  else
    switch pc
      case 0: begin_write(ItemA, KeyOne);
      case 1: finish_write(ItemA);
      case 2: begin_write(ItemA, KeyOne);
      case 3: bucket[0].deleted := true;
    endswitch;
  endif;
  pc := pc + 1;

  for c: context_t do
    if host[c].posted then
      host[c].write_seen := true;
      if !present(lookups[c].key) then
        host[c].absent_seen := true;
      endif;
    endif;
  endfor;
end;

-- host request

ruleset c: context_t; key: key_t do
  rule "host posts a lookup"
    !core_in_reset & core_has_config & core_enable & lookups[c].phase = Free
    & !exists k: context_t do k < c & lookups[k].phase = Free endexists
  ==>
  begin
    lookups[c].phase := PendBucket;
    lookups[c].key := key;
    lookups[c].scan := 0;
    lookups[c].retries := 0;
    lookups[c].resume := false;
    lookups[c].waited := 0;
    host[c].posted := true;
    host[c].absent_seen := !present(key);
    host[c].write_seen := exists i: item_t do items[i].torn endexists;
  end;
end;

-- issue under credits

ruleset c: context_t do
  rule "issue READ"
    !core_in_reset & credits > 0 & picked(c)
  ==>
  begin
    assert granted > 0 "READ sent without a credit";
    assert channels[c].state = Empty "second READ outstanding for one context";
    granted := granted - 1;
    credits := credits - 1;
    pointer := (c + 1) % CONTEXTS;

    for k: context_t do
      if k != c & (lookups[k].phase = PendBucket | lookups[k].phase = PendItem) then
        assert lookups[k].waited < CONTEXTS - 1 "pending context passed over too often";
        lookups[k].waited := lookups[k].waited + 1;
      endif;
    endfor;
    lookups[c].waited := 0;

    channels[c].state := Requested;
    channels[c].late := false;
    if lookups[c].phase = PendBucket then
      lookups[c].phase := ReadBucket;
      channels[c].kind := Bucket;
    else
      lookups[c].phase := ReadItem;
      channels[c].kind := Item;
      channels[c].item := lookups[c].item;
    endif;
  end;
end;

-- transport engine

rule "grant a credit"
  !core_in_reset & granted < CONTEXTS
  & (!LATE_BEFORE_CREDIT | !exists k: context_t do channels[k].state = Requested & channels[k].late endexists)
==>
begin
  granted := granted + 1;
  credits := credits + 1;
end;

ruleset c: context_t do
  -- Remote memory is read as the response arrives. The writer's steps
  -- interleave with every response, so no ordering is lost.
  rule "response arrives"
    !core_in_reset & channels[c].state = Requested
  ==>
  var bucket_copy: bucket_t;
  var item_copy: item_entry;
  var kind: kind_t;
  var late: boolean;
  begin
    kind := channels[c].kind;
    late := channels[c].late;
    if kind = Bucket then
      bucket_copy := bucket;
    else
      item_copy := items[channels[c].item];
    endif;
    clear_channel(c);

    switch lookups[c].phase
      case ReadBucket:
        assert !late "response from before a core reset taken as current";
        assert kind = Bucket "item response for a bucket READ";
        scan_bucket(c, bucket_copy);
      case ReadItem:
        assert !late "response from before a core reset taken as current";
        assert kind = Item "bucket response for an item READ";
        verify_item(c, item_copy);
      else
        assert late "response for a context with no READ outstanding";
    endswitch;
  end;
end;

-- core reset

ruleset keep: 0..3 do
  rule "core reset asserted"
    !core_in_reset
  ==>
  begin
    core_in_reset := true;
    for c: context_t do
      clear_lookup(c);
      host[c].posted := false;
      undefine host[c].absent_seen;
      undefine host[c].write_seen;
      -- The transport engine drops outstanding READs, but a response
      -- already on its way may still be delivered after the reset.
      if channels[c].state = Requested & ((keep / (c + 1)) % 2 = 1) then
        channels[c].late := true;
      else
        clear_channel(c);
      endif;
    endfor;
    credits := 0;
    granted := 0;
    pointer := 0;

    core_has_config := false;
    core_enable := false;
    acknowledge := false;
    request_sync := false;
    ask := CORE_ASKS_FOR_CONFIG;
  end;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

-- configuration ring and handshake

ruleset value: boolean do
  rule "ring writes control"
    !ring_in_reset & ring_writes > 0
  ==>
  begin
    ring_enable := value;
    ring_writes := ring_writes - 1;
    dirty := true;
  end;
end;

rule "ring sees the core ask"
  !ring_in_reset & ask & !dirty
==>
begin
  dirty := true;
end;

-- A ring_clk cycle (4 ns) outlasts the core's synchronizer (three clk cycles,
-- 2.8 ns), so the core has seen the request fall before it can rise again.
rule "ring sends configuration"
  !ring_in_reset & dirty & !request & !acknowledge_sync & !request_sync
==>
begin
  held_enable := ring_enable;
  request := true;
  dirty := false;
end;

rule "ring sees acknowledge"
  !ring_in_reset & request & acknowledge_sync
==>
begin
  request := false;
end;

rule "request crosses to core"
  !core_in_reset & request_sync != request
==>
begin
  request_sync := request;
end;

rule "acknowledge crosses to ring"
  !ring_in_reset & acknowledge_sync != acknowledge
==>
begin
  acknowledge_sync := acknowledge;
end;

rule "core takes configuration"
  !core_in_reset & request_sync & !acknowledge
==>
begin
  core_enable := held_enable;
  core_has_config := true;
  acknowledge := true;
  ask := false;
end;

rule "core drops acknowledge"
  !core_in_reset & !request_sync & acknowledge
==>
begin
  acknowledge := false;
end;

-- One ring write and one ring reset at most, so that neither can stand in
-- for the configuration that the core must ask for.
rule "ring reset asserted"
  !ring_in_reset & ring_resets > 0
==>
begin
  ring_in_reset := true;
  ring_resets := ring_resets - 1;
  ring_enable := false;
  request := false;
  acknowledge_sync := false;
  dirty := true;
  if !HELD_DATA_KEPT_ON_RING_RESET then
    assert !(request_sync & !acknowledge) "held data changed while the core may sample it";
    held_enable := false;
  endif;
end;

-- A ring reset lasts at least three ring_clk cycles (12 ns), long after the
-- core has seen the request fall and dropped its acknowledge.
rule "ring reset released"
  ring_in_reset & (core_in_reset | (!request_sync & !acknowledge))
==>
begin
  ring_in_reset := false;
end;

-- checks

invariant "credits agree while active"
  core_in_reset | granted = credits;

invariant "outstanding READ held by the transport"
  forall c: context_t do
    (lookups[c].phase = ReadBucket | lookups[c].phase = ReadItem) -> channels[c].state != Empty
  end;

liveness "every lookup can finish"
  forall c: context_t do lookups[c].phase = Free end;

liveness "core gets the ring configuration"
  !ring_in_reset & !core_in_reset
  & core_has_config & core_enable = ring_enable & !dirty;
