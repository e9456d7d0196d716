-- Context pipeline, cycle by cycle: store banks, write-backs, pending bits, completion

const
  BANKS: 2;
  CONTEXTS: 3;
  WB_DEPTH: 4;
  WB_OUTRANK: 2;
  SKID: 2;
  ITEM_SLOTS: 1;
  ITEM_BEATS: 2;
  RECORDS: 2;
  STAGE: 6;
  OUT_SKID: 2;

  -- Switches for the decisions below. Each is true in the design.
  RESERVE_RECORDS: true;
  WB_OUTRANKS_READ: true;
  PENDING_AFTER_WRITE: true;

type
  context_t: 0..CONTEXTS-1;
  bank_t: 0..BANKS-1;
  wb_count_t: 0..WB_DEPTH;

  life_t: enum { Free, Intake, Pending, Issuing, Outstanding, Responding, WriteBack };

  beat_t: record
    valid: boolean;
    ctx: context_t;
    first: boolean;
    last: boolean;
    item: boolean;
  end;

  record_t: record
    beats: 0..ITEM_BEATS;
    parity: boolean;
  end;

  stage_beat_t: record
    is_record: boolean;
    beats: 0..ITEM_BEATS;
    parity: boolean;
  end;

  outcome_t: enum { NoDecision, NextBucket, NextItem, EndMiss, EndHit };

  read_owner_t: enum { Nobody, Response, Issue };
  read_t: record
    owner: read_owner_t;
    ctx: context_t;
  end;

var
  -- flop array and free map
  outstanding: array [context_t] of boolean;
  item_kind: array [context_t] of boolean;
  pending: array [context_t] of boolean;
  life: array [context_t] of life_t;
  stale: array [context_t] of boolean;
  pick_pointer: context_t;

  -- context store: one read a cycle across both banks
  macro_out: read_t;
  mux_reg: read_t;
  wb_queue: array [bank_t] of array [0..WB_DEPTH-1] of context_t;
  wb_count: array [bank_t] of wb_count_t;
  intake_waiting: boolean;
  intake_ctx: context_t;

  -- issue
  issue_stage: 0..3;
  issue_ctx: context_t;

  -- response ingress and pipeline
  rsp_tready: boolean;
  skid: array [0..SKID-1] of beat_t;
  skid_count: 0..SKID;
  rsp: array [0..4] of beat_t;
  open_ctx: context_t;
  open_left: 0..ITEM_BEATS;
  requested: array [context_t] of boolean;
  length: array [context_t] of 0..ITEM_BEATS;
  item_beats_now: array [context_t] of 0..ITEM_BEATS;

  -- reservations
  claim_slot: 0..ITEM_SLOTS;
  claim_stage: 0..STAGE;
  claim_record: 0..RECORDS;
  claim_wb: array [bank_t] of wb_count_t;
  slots_used: 0..ITEM_SLOTS;
  stage_reserved: 0..STAGE;

  -- completion
  records: array [0..RECORDS-1] of record_t;
  record_count: 0..RECORDS;
  moving_left: 0..ITEM_BEATS;
  moving_parity: boolean;
  moving_started: boolean;
  stage: array [0..STAGE-1] of stage_beat_t;
  stage_count: 0..STAGE;
  draining: boolean;
  out: array [0..OUT_SKID-1] of stage_beat_t;
  out_count: 0..OUT_SKID;
  cpl_ready_q: boolean;
  end_parity: boolean;
  host_parity: boolean;
  host_left: 0..ITEM_BEATS;

-- helpers

function bank_of(c: context_t): bank_t;
begin
  return c % BANKS;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.ctx;
  undefine b.first;
  undefine b.last;
  undefine b.item;
end;

procedure set_life(c: context_t; before: life_t; after: life_t);
begin
  assert life[c] = before "context state lost or overwritten";
  life[c] := after;
end;

-- worst need of one more response on rsp_*
function claim_room(): boolean;
var new_response: boolean;
var slot_need: 0..1;
var stage_need: 0..ITEM_BEATS+1;
var record_need: 0..1;
begin
  new_response := open_left = 0;
  slot_need := new_response ? 1 : 0;
  stage_need := new_response ? ITEM_BEATS + 1 : 0;
  record_need := (new_response & RESERVE_RECORDS) ? 1 : 0;
  if skid_count >= SKID then return false; endif;
  if slots_used + claim_slot + slot_need > ITEM_SLOTS then return false; endif;
  if stage_reserved + claim_stage + stage_need > STAGE then return false; endif;
  if RESERVE_RECORDS & record_count + claim_record + record_need > RECORDS then return false; endif;
  for b: bank_t do
    if wb_count[b] + claim_wb[b] + slot_need > WB_DEPTH then return false; endif;
  endfor;
  return true;
end;

procedure push_out(b: stage_beat_t);
begin
  assert out_count < OUT_SKID "completion skid overflow";
  out[out_count] := b;
  out_count := out_count + 1;
end;

-- start

startstate "reset"
  for c: context_t do
    outstanding[c] := false;
    undefine item_kind[c];
    pending[c] := false;
    life[c] := Free;
    stale[c] := false;
    requested[c] := false;
    length[c] := 0;
    item_beats_now[c] := 0;
  endfor;
  pick_pointer := 0;
  macro_out.owner := Nobody;
  undefine macro_out.ctx;
  mux_reg.owner := Nobody;
  undefine mux_reg.ctx;
  for b: bank_t do
    undefine wb_queue[b];
    wb_count[b] := 0;
    claim_wb[b] := 0;
  endfor;
  intake_waiting := false;
  undefine intake_ctx;
  issue_stage := 0;
  undefine issue_ctx;
  rsp_tready := false;
  for i := 0 to SKID - 1 do clear_beat(skid[i]); endfor;
  skid_count := 0;
  for i := 0 to 4 do clear_beat(rsp[i]); endfor;
  undefine open_ctx;
  open_left := 0;
  claim_slot := 0;
  claim_stage := 0;
  claim_record := 0;
  slots_used := 0;
  stage_reserved := 0;
  undefine records;
  record_count := 0;
  moving_left := 0;
  undefine moving_parity;
  moving_started := false;
  undefine stage;
  stage_count := 0;
  draining := false;
  undefine out;
  out_count := 0;
  cpl_ready_q := false;
  end_parity := false;
  host_parity := false;
  host_left := 0;
endstartstate;

-- one clock cycle

ruleset arrive: 0..CONTEXTS+1; cpl_ready: boolean; host_valid: boolean;
        outcome: outcome_t do
rule "clock"
  -- 0 idle, 1 next beat of the open response, 2 + c first beat for context c
  (arrive = 0
   | (arrive = 1 & rsp_tready & open_left > 0)
   | (arrive >= 2 & rsp_tready & open_left = 0 & requested[arrive - 2]))
  & (!host_valid | (!intake_waiting & exists c: context_t do life[c] = Free endexists))
  & ((outcome = NoDecision) = !(rsp[4].valid & rsp[4].last))
  & (outcome != EndHit | (rsp[4].valid & rsp[4].item))
==>
var response_read: boolean;
var response_bank: bank_t;
var issue_read: boolean;
var issue_bank: bank_t;
var forced: array [bank_t] of boolean;
var bank_read: array [bank_t] of boolean;
var incoming: beat_t;
var landed: array [bank_t] of boolean;
var c: context_t;
var k: context_t;
var found: boolean;
var source: stage_beat_t;
var have_source: boolean;
var mux_now: read_t;
begin
  mux_now := mux_reg;

  -- completion port
  if out_count > 0 & cpl_ready then
    if host_left = 0 then
      assert out[0].is_record "item beat without its record";
      assert out[0].parity = host_parity "completions left out of order";
      host_left := out[0].beats;
      host_parity := !host_parity;
    else
      assert !out[0].is_record & out[0].parity != host_parity "completion interleaved with another";
      host_left := host_left - 1;
    endif;
    for i := 0 to OUT_SKID - 1 do
      if i + 1 < out_count then out[i] := out[i + 1]; else undefine out[i]; endif;
    endfor;
    out_count := out_count - 1;
  endif;

  -- next completion beat from the record queue and item buffer
  have_source := record_count > 0;
  if have_source then
    source.parity := records[0].parity;
    source.beats := records[0].beats;
    source.is_record := !moving_started;
  endif;

  -- completion stage: bypass, write or drain
  if stage_count = 0 then
    draining := false;
  endif;
  if stage_count > 0 & out_count < OUT_SKID then
    push_out(stage[0]);
    for i := 0 to STAGE - 1 do
      if i + 1 < stage_count then stage[i] := stage[i + 1]; else undefine stage[i]; endif;
    endfor;
    stage_count := stage_count - 1;
    stage_reserved := stage_reserved - 1;
    draining := true;
    have_source := false;
  elsif have_source & stage_count = 0 & cpl_ready_q & out_count < OUT_SKID then
    push_out(source);
    stage_reserved := stage_reserved - 1;
  elsif have_source & !draining & (out_count = OUT_SKID | !cpl_ready_q | stage_count > 0) then
    assert stage_count < STAGE "completion stage overflow";
    stage[stage_count] := source;
    stage_count := stage_count + 1;
  else
    have_source := false;
  endif;

  -- a beat left the record queue or item buffer
  if have_source then
    if !moving_started then
      moving_started := true;
      moving_left := records[0].beats;
    else
      moving_left := moving_left - 1;
      if moving_left = 0 then
        slots_used := slots_used - 1;
      endif;
    endif;
    if moving_left = 0 then
      for i := 0 to RECORDS - 1 do
        if i + 1 < record_count then records[i] := records[i + 1]; else undefine records[i]; endif;
      endfor;
      record_count := record_count - 1;
      moving_started := false;
    endif;
  endif;

  -- RSP4 decision
  if rsp[4].valid & rsp[4].last then
    c := rsp[4].ctx;
    claim_stage := claim_stage - ((rsp[4].item ? ITEM_BEATS : 0) + 1);
    claim_wb[bank_of(c)] := claim_wb[bank_of(c)] - 1;
    if RESERVE_RECORDS then
      claim_record := claim_record - 1;
    endif;
    if rsp[4].item & outcome != EndHit then
      slots_used := slots_used - 1;
    endif;

    if outcome = EndMiss | outcome = EndHit then
      assert record_count < RECORDS "record queue overflow";
      records[record_count].parity := end_parity;
      records[record_count].beats := outcome = EndHit ? item_beats_now[c] : 0;
      stage_reserved := stage_reserved + 1 + records[record_count].beats;
      assert stage_reserved <= STAGE "completion stage over-reserved";
      record_count := record_count + 1;
      end_parity := !end_parity;
      set_life(c, Responding, Free);
      undefine item_kind[c];
    else
      assert wb_count[bank_of(c)] < WB_DEPTH "write-back queue overflow";
      wb_queue[bank_of(c)][wb_count[bank_of(c)]] := c;
      wb_count[bank_of(c)] := wb_count[bank_of(c)] + 1;
      stale[c] := true;
      set_life(c, Responding, WriteBack);
      item_kind[c] := outcome != NextBucket;
      length[c] := outcome = NextItem ? ITEM_BEATS : 1;
      if !PENDING_AFTER_WRITE then
        pending[c] := true;
        life[c] := Pending;
      endif;
    endif;
    item_beats_now[c] := 0;
  endif;

  -- RSP3 compare or verify, item buffer write
  if rsp[3].valid & rsp[3].item then
    c := rsp[3].ctx;
    if rsp[3].first then
      assert slots_used < ITEM_SLOTS "item buffer overflow";
      slots_used := slots_used + 1;
      claim_slot := claim_slot - 1;
    endif;
    item_beats_now[c] := item_beats_now[c] + 1;
  endif;

  -- RSP2 bank mux register
  if rsp[2].valid & rsp[2].first then
    assert mux_now.owner = Response & mux_now.ctx = rsp[2].ctx "response met another read's words";
  endif;

  -- store read arbitration
  for b: bank_t do
    forced[b] := WB_OUTRANKS_READ & wb_count[b] >= WB_OUTRANK;
    bank_read[b] := false;
  endfor;
  response_read := false;
  if rsp[0].valid & rsp[0].first then
    response_bank := bank_of(rsp[0].ctx);
    response_read := !forced[response_bank];
  endif;
  issue_read := false;
  if issue_stage = 1 then
    issue_bank := bank_of(issue_ctx);
    issue_read := !response_read & !forced[issue_bank];
  endif;

  mux_reg := macro_out;
  macro_out.owner := Nobody;
  undefine macro_out.ctx;
  if response_read then
    assert !stale[rsp[0].ctx] "response read met stale context state";
    bank_read[response_bank] := true;
    macro_out.owner := Response;
    macro_out.ctx := rsp[0].ctx;
  elsif issue_read then
    assert !stale[issue_ctx] "issue read met stale context state";
    bank_read[issue_bank] := true;
    macro_out.owner := Issue;
    macro_out.ctx := issue_ctx;
  endif;

  -- response pipeline advance; a refused context read holds RSP0
  rsp[4] := rsp[3];
  rsp[3] := rsp[2];
  rsp[2] := rsp[1];
  if rsp[0].valid & rsp[0].first & !response_read then
    clear_beat(rsp[1]);
  else
    rsp[1] := rsp[0];
    clear_beat(rsp[0]);
    if skid_count > 0 then
      rsp[0] := skid[0];
      for i := 0 to SKID - 2 do skid[i] := skid[i + 1]; endfor;
      clear_beat(skid[SKID - 1]);
      skid_count := skid_count - 1;
    endif;
  endif;

  -- ingress: check the flop array and steer
  clear_beat(incoming);
  if arrive >= 2 then
    c := arrive - 2;
    requested[c] := false;
    open_ctx := c;
    open_left := item_kind[c] ? length[c] : 1;
  endif;
  if arrive >= 1 then
    c := open_ctx;
    assert outstanding[c] "beat for a context with no READ outstanding";
    incoming.valid := true;
    incoming.ctx := c;
    incoming.first := arrive >= 2;
    incoming.item := item_kind[c];
    open_left := open_left - 1;
    incoming.last := open_left = 0;
    if incoming.first then
      set_life(c, Outstanding, Responding);
      claim_stage := claim_stage + (incoming.item ? ITEM_BEATS : 0) + 1;
      claim_wb[bank_of(c)] := claim_wb[bank_of(c)] + 1;
      if incoming.item then claim_slot := claim_slot + 1; endif;
      if RESERVE_RECORDS then claim_record := claim_record + 1; endif;
    endif;
    if incoming.last then
      outstanding[c] := false;
      undefine open_ctx;
      length[c] := 0;
    endif;
    if !rsp[0].valid then
      rsp[0] := incoming;
    else
      assert skid_count < SKID "response beat refused after rsp_tready";
      skid[skid_count] := incoming;
      skid_count := skid_count + 1;
    endif;
  endif;

  -- issue: pick, read, build and send
  if issue_stage = 3 then
    assert mux_now.owner = Issue & mux_now.ctx = issue_ctx "READ built from another read's words";
    outstanding[issue_ctx] := true;
    requested[issue_ctx] := true;
    set_life(issue_ctx, Issuing, Outstanding);
    issue_stage := 0;
    undefine issue_ctx;
  elsif issue_stage = 2 then
    issue_stage := 3;
  elsif issue_stage = 1 & issue_read then
    issue_stage := 2;
  elsif issue_stage = 0 then
    k := pick_pointer;
    found := false;
    for n := 0 to CONTEXTS - 1 do
      if !found & pending[k] then
        found := true;
        pending[k] := false;
        set_life(k, Pending, Issuing);
        issue_ctx := k;
        issue_stage := 1;
        pick_pointer := (k + 1) % CONTEXTS;
      endif;
      k := (k + 1) % CONTEXTS;
    endfor;
  endif;

  -- bank writes: queued write-backs, then the intake write
  for b: bank_t do
    landed[b] := false;
    if wb_count[b] > 0 & !bank_read[b] then
      c := wb_queue[b][0];
      for i := 0 to WB_DEPTH - 1 do
        if i + 1 < wb_count[b] then wb_queue[b][i] := wb_queue[b][i + 1]; else undefine wb_queue[b][i]; endif;
      endfor;
      wb_count[b] := wb_count[b] - 1;
      stale[c] := false;
      if PENDING_AFTER_WRITE then
        set_life(c, WriteBack, Pending);
        pending[c] := true;
      endif;
      landed[b] := true;
    endif;
  endfor;
  if intake_waiting then
    if !bank_read[bank_of(intake_ctx)] & !landed[bank_of(intake_ctx)] then
      set_life(intake_ctx, Intake, Pending);
      item_kind[intake_ctx] := false;
      length[intake_ctx] := 1;
      pending[intake_ctx] := true;
      intake_waiting := false;
      undefine intake_ctx;
    endif;
  endif;

  -- intake takes a request and a context
  if host_valid then
    found := false;
    for n: context_t do
      if !found & life[n] = Free then
        found := true;
        set_life(n, Free, Intake);
        intake_ctx := n;
        intake_waiting := true;
      endif;
    endfor;
  endif;

  -- registered readies
  cpl_ready_q := cpl_ready;
  rsp_tready := claim_room();
end;
end;

-- checks

invariant "one READ per context"
  forall c: context_t do
    (requested[c] -> outstanding[c]) & (outstanding[c] -> life[c] = Outstanding | life[c] = Responding)
  end;

liveness "pipeline drains"
  forall c: context_t do life[c] = Free end & out_count = 0 & stage_count = 0 & record_count = 0;
