-- overlap and commit pipeline of mwt, one rule firing per core clock cycle

const
  -- nonzero selects a broken variant for make model-selftest
  BUG: 0;
  REGIONS: 2;
  WINDOWS: 2;
  HOLD: 3;
  SLOTS: 2;
  KINDS: 3;

type
  region_t: 0..REGIONS-1;
  window_t: 0..WINDOWS-1;
  hold_t: 0..HOLD-1;
  count_t: 0..HOLD;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  live_t: 0..SLOTS;
  kind_t: 0..KINDS-1;
  state_t: enum { FREE, BARRIER, READY };

  write_t: record
    kind: kind_t;
    hit: array [window_t] of boolean;
  end;

  window_record_t: record
    state: state_t;
    fresh: boolean;
    region: region_t;
    saved: pointer_t;
  end;

var
  region_valid: boolean;
  region_kind: kind_t;
  decide_valid: boolean;
  decide: write_t;
  held: array [hold_t] of write_t;
  held_count: count_t;
  fanout_valid: boolean;
  alloc: pointer_t;
  reclaim: pointer_t;
  slot_kind: array [slot_t] of kind_t;
  window: array [window_t] of window_record_t;
  draining: boolean;

-- kind 0 is region 0, kind 1 region 1, kind 2 spans both
function covers(k: kind_t; r: region_t): boolean;
begin
  return k = 2 | k = r;
end;

function shares(a: kind_t; b: kind_t): boolean;
begin
  return exists r: region_t do covers(a, r) & covers(b, r) endexists;
end;

function live_count(): live_t;
begin
  return (alloc + 2 * SLOTS - reclaim) % (2 * SLOTS);
end;

function is_live(s: slot_t): boolean;
begin
  return exists n: slot_t do n < live_count() & (reclaim + n) % SLOTS = s endexists;
end;

-- registered hit bits, plus the compare against a window opened in the previous cycle
function sees(w: write_t; x: window_t): boolean;
begin
  return w.hit[x] | (BUG != 1 & window[x].fresh & covers(w.kind, window[x].region));
end;

function blocked(w: write_t): boolean;
begin
  return exists x: window_t do sees(w, x) endexists;
end;

function older_held_shares(i: hold_t): boolean;
begin
  return exists j: hold_t do j < i & shares(held[j].kind, held[i].kind) endexists;
end;

function held_on(r: region_t): boolean;
begin
  return exists j: hold_t do j < held_count & covers(held[j].kind, r) endexists;
end;

function held_on_kind(k: kind_t): boolean;
begin
  return exists j: hold_t do j < held_count & shares(held[j].kind, k) endexists;
end;

function completable(): boolean;
begin
  if fanout_valid then
    return live_count() > 1;
  end;
  return live_count() > 0;
end;

function empty(): boolean;
begin
  return !region_valid & !decide_valid & held_count = 0 & !fanout_valid & alloc = reclaim
    & forall x: window_t do window[x].state = FREE endforall;
end;

function first_ready(): 0..WINDOWS;
begin
  for x: window_t do
    if window[x].state = READY then
      return x;
    end;
  end;
  return WINDOWS;
end;

-- the environment stops new work and serves every port, so the pipeline must empty
rule "drain"
  !draining & !empty()
==>
begin
  draining := true;
end;

ruleset arrive: 0..KINDS do
ruleset open: 0..REGIONS do
ruleset close: 0..WINDOWS do
ruleset room: boolean do
ruleset taken: boolean do
rule "cycle"
  (close = WINDOWS | window[close].state = READY)
  & (!room | fanout_valid)
  & (!taken | completable())
  & (!draining | (arrive = KINDS & open = REGIONS & close = first_ready()
                  & room = fanout_valid & taken = completable()))
==>
var
  live: live_t;
  complete: boolean;
  fanout_leaves: boolean;
  can_commit: boolean;
  held_commit: boolean;
  held_index: hold_t;
  need_hold: boolean;
  decide_to_hold: boolean;
  decide_commit: boolean;
  decide_leaves: boolean;
  region_moves: boolean;
  committed: boolean;
  commit_kind: kind_t;
  opening: boolean;
  open_window: window_t;
  next_decide: write_t;
  next_decide_valid: boolean;
  next_held: array [hold_t] of write_t;
  next_count: count_t;
  next_alloc: pointer_t;
  barrier_met: boolean;
begin
  -- return path and fan-out
  live := live_count();
  complete := taken;
  fanout_leaves := fanout_valid & room;
  can_commit := (!fanout_valid | fanout_leaves) & live < SLOTS;

  -- oldest held write that may commit
  held_commit := false;
  undefine held_index;
  for i: hold_t do
    if !held_commit & i < held_count & can_commit then
      if !blocked(held[i]) & !older_held_shares(i) then
        held_commit := true;
        held_index := i;
      end;
    end;
  end;

  -- decision stage
  need_hold := false;
  decide_to_hold := false;
  decide_commit := false;
  if decide_valid then
    need_hold := blocked(decide) | held_on_kind(decide.kind);
    decide_to_hold := need_hold & held_count < HOLD;
    decide_commit := !need_hold & !held_commit & can_commit;
    if !decide_to_hold & !decide_commit then
      assert (need_hold & held_count = HOLD) | held_commit | (fanout_valid & !fanout_leaves) | live = SLOTS
        "decision stage stalled without a stated cause";
    end;
  end;
  decide_leaves := !decide_valid | decide_to_hold | decide_commit;
  region_moves := region_valid & decide_leaves;

  -- commit checks
  committed := held_commit | decide_commit;
  undefine commit_kind;
  if held_commit then
    commit_kind := held[held_index].kind;
    assert !older_held_shares(held_index) "held write overtook an older held write";
  elsif decide_commit then
    commit_kind := decide.kind;
    assert !held_on_kind(commit_kind) "write overtook an older held write";
  end;
  if committed then
    for x: window_t do
      if window[x].state != FREE then
        assert !covers(commit_kind, window[x].region) "write committed on the region of an open window";
      end;
    end;
  end;

  -- window request
  opening := false;
  undefine open_window;
  if open < REGIONS then
    if !(exists x: window_t do window[x].state != FREE & window[x].region = open endexists)
       & !held_on(open) then
      for x: window_t do
        if !opening & window[x].state = FREE then
          opening := true;
          open_window := x;
        end;
      end;
    end;
  end;

  -- holding queue
  undefine next_held;
  next_count := 0;
  for i: hold_t do
    if i < held_count & !(held_commit & i = held_index) then
      next_held[next_count] := held[i];
      next_count := next_count + 1;
    end;
  end;
  if decide_to_hold then
    next_held[next_count] := decide;
    next_count := next_count + 1;
  end;

  -- compare register
  undefine next_decide;
  next_decide_valid := false;
  if region_moves then
    next_decide_valid := true;
    next_decide.kind := region_kind;
    for x: window_t do
      next_decide.hit[x] := window[x].state != FREE & covers(region_kind, window[x].region);
    end;
  elsif decide_valid & !decide_leaves then
    next_decide_valid := true;
    next_decide := decide;
  end;

  -- a window opened in the previous cycle sets the hit bits of every waiting write
  for x: window_t do
    if window[x].fresh then
      for i: hold_t do
        if i < next_count then
          next_held[i].hit[x] := next_held[i].hit[x] | covers(next_held[i].kind, window[x].region);
        end;
      end;
      if next_decide_valid then
        next_decide.hit[x] := next_decide.hit[x] | covers(next_decide.kind, window[x].region);
      end;
      window[x].fresh := false;
    end;
  end;

  -- region register
  if arrive < KINDS & (!region_valid | region_moves) then
    region_valid := true;
    region_kind := arrive;
  elsif region_moves then
    region_valid := false;
    undefine region_kind;
  end;

  -- drain barrier on the reclaim pointer at the start of the cycle
  for x: window_t do
    if window[x].state = BARRIER then
      if BUG = 2 then
        barrier_met := (window[x].saved + 1) % (2 * SLOTS) = reclaim;
      else
        barrier_met := window[x].saved = reclaim;
      end;
      if barrier_met then
        window[x].state := READY;
      end;
    end;
  end;

  -- pointers
  if complete then
    undefine slot_kind[reclaim % SLOTS];
    reclaim := (reclaim + 1) % (2 * SLOTS);
  end;
  next_alloc := alloc;
  if committed then
    slot_kind[alloc % SLOTS] := commit_kind;
    next_alloc := (alloc + 1) % (2 * SLOTS);
  end;
  alloc := next_alloc;
  fanout_valid := committed | (fanout_valid & !fanout_leaves);

  -- a closing window clears its hit bits everywhere, including those registered now
  if close < WINDOWS then
    window[close].state := FREE;
    undefine window[close].region;
    undefine window[close].saved;
    if next_decide_valid then
      next_decide.hit[close] := false;
    end;
    for i: hold_t do
      if i < next_count then
        next_held[i].hit[close] := false;
      end;
    end;
  end;

  -- a window that opens counts the slot committed in the same cycle
  if opening then
    window[open_window].state := BARRIER;
    window[open_window].fresh := true;
    window[open_window].region := open;
    window[open_window].saved := next_alloc;
  end;

  decide_valid := next_decide_valid;
  decide := next_decide;
  held := next_held;
  held_count := next_count;
  if draining & empty() then
    draining := false;
  end;
end;
end; end; end; end; end;

startstate "reset"
begin
  region_valid := false;
  undefine region_kind;
  decide_valid := false;
  undefine decide;
  undefine held;
  held_count := 0;
  fanout_valid := false;
  alloc := 0;
  reclaim := 0;
  undefine slot_kind;
  for x: window_t do
    window[x].state := FREE;
    window[x].fresh := false;
    undefine window[x].region;
    undefine window[x].saved;
  end;
  draining := false;
end;

invariant "copy leaves with no write of its region outstanding"
  forall x: window_t do
    window[x].state = READY -> forall s: slot_t do !(is_live(s) & covers(slot_kind[s], window[x].region)) endforall
  endforall;

invariant "one window per region"
  forall x: window_t do forall y: window_t do
    (x != y & window[x].state != FREE & window[y].state != FREE) -> window[x].region != window[y].region
  endforall endforall;

invariant "table never overfills"
  live_count() <= SLOTS;
