-- overlap and commit pipeline of mwt, one rule firing per clock cycle
-- rstage is the region register, cstage the compare register that the decision stage reads

const
  REGIONS: 2;
  WINDOWS: 2;
  HOLD: 4;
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

  win_t: record
    state: state_t;
    region: region_t;
    saved: pointer_t;
  end;

var
  r_valid: boolean;
  r_kind: kind_t;
  c_valid: boolean;
  cstage: write_t;
  held: array [hold_t] of write_t;
  held_count: count_t;
  fan_valid: boolean;
  alloc: pointer_t;
  reclaim: pointer_t;
  win: array [window_t] of win_t;
  prior: array [slot_t] of array [window_t] of boolean;

-- kind 0 is region 0, kind 1 region 1, kind 2 spans both
function covers(k: kind_t; r: region_t): boolean;
begin
  return k = 2 | k = r;
end;

function shares(a: kind_t; b: kind_t): boolean;
begin
  return exists r: region_t do covers(a, r) & covers(b, r) endexists;
end;

function any_hit(w: write_t): boolean;
begin
  return exists x: window_t do w.hit[x] endexists;
end;

function live_count(): live_t;
begin
  return (alloc + 2 * SLOTS - reclaim) % (2 * SLOTS);
end;

function older_held_shares(i: hold_t): boolean;
begin
  return exists j: hold_t do j < i & shares(held[j].kind, held[i].kind) endexists;
end;

function held_on(r: region_t): boolean;
begin
  return exists j: hold_t do j < held_count & covers(held[j].kind, r) endexists;
end;

ruleset arrive: 0..KINDS do
ruleset open: 0..REGIONS do
ruleset close: 0..WINDOWS do
ruleset room: boolean do
ruleset taken: boolean do
rule "cycle"
  (close = WINDOWS | win[close].state = READY) & (!room | fan_valid)
==>
var
  live: live_t;
  complete: boolean;
  fan_leaves: boolean;
  can_commit: boolean;
  held_commit: boolean;
  held_index: hold_t;
  need_hold: boolean;
  c_to_hold: boolean;
  c_commit: boolean;
  c_leaves: boolean;
  r_moves: boolean;
  committed: boolean;
  commit_kind: kind_t;
  opening: boolean;
  open_window: window_t;
  new_cstage: write_t;
  new_c_valid: boolean;
  new_held: array [hold_t] of write_t;
  new_count: count_t;
  slot: pointer_t;
begin
  -- return path
  live := live_count();
  complete := taken & live > 0 & !(fan_valid & live = 1);
  fan_leaves := fan_valid & room;
  can_commit := (!fan_valid | fan_leaves) & live < SLOTS;

  -- held writes first, oldest eligible entry
  held_commit := false;
  undefine held_index;
  for i: hold_t do
    if !held_commit & i < held_count & can_commit then
      if !any_hit(held[i]) & !older_held_shares(i) then
        held_commit := true;
        held_index := i;
      end;
    end;
  end;

  -- decision stage
  need_hold := false;
  c_to_hold := false;
  c_commit := false;
  if c_valid then
    need_hold := any_hit(cstage) | exists j: hold_t do j < held_count & shares(held[j].kind, cstage.kind) endexists;
    c_to_hold := need_hold & held_count < HOLD;
    c_commit := !need_hold & !held_commit & can_commit;

    -- the only stalls are those of the specification
    if !c_to_hold & !c_commit then
      assert (need_hold & held_count = HOLD) | held_commit | (fan_valid & !fan_leaves) | live = SLOTS
        "decision stage stalled without a stated cause";
    end;
  end;
  c_leaves := !c_valid | c_to_hold | c_commit;
  r_moves := r_valid & c_leaves;

  -- commit
  committed := held_commit | c_commit;
  undefine commit_kind;
  if held_commit then
    commit_kind := held[held_index].kind;
    for j: hold_t do
      if j < held_index then
        assert !shares(held[j].kind, commit_kind) "held write overtook an older held write";
      end;
    end;
  elsif c_commit then
    commit_kind := cstage.kind;
    for j: hold_t do
      if j < held_count then
        assert !shares(held[j].kind, commit_kind) "write overtook an older held write";
      end;
    end;
  end;
  if committed then
    for x: window_t do
      if win[x].state != FREE then
        assert !covers(commit_kind, win[x].region) "write committed while an earlier window covers it";
      end;
    end;
  end;

  -- window request, refused when busy, open on the region, or a decision-stage or held write waits for it
  opening := false;
  undefine open_window;
  if open < REGIONS then
    if !(exists x: window_t do win[x].state != FREE & win[x].region = open endexists)
       & !held_on(open)
       & !(c_valid & covers(cstage.kind, open)) then
      for x: window_t do
        if !opening & win[x].state = FREE then
          opening := true;
          open_window := x;
        end;
      end;
    end;
  end;

  -- holding queue after the cycle
  undefine new_held;
  new_count := 0;
  for i: hold_t do
    if i < held_count & !(held_commit & i = held_index) then
      new_held[new_count] := held[i];
      new_count := new_count + 1;
    end;
  end;
  if c_to_hold then
    new_held[new_count] := cstage;
    new_count := new_count + 1;
  end;

  -- compare register after the cycle
  undefine new_cstage;
  new_c_valid := false;
  if r_moves then
    new_c_valid := true;
    new_cstage.kind := r_kind;
    for x: window_t do
      new_cstage.hit[x] := win[x].state != FREE & covers(r_kind, win[x].region);
    end;
  elsif c_valid & !c_leaves then
    new_c_valid := true;
    new_cstage := cstage;
  end;

  -- region register
  if arrive < KINDS & (!r_valid | r_moves) then
    r_valid := true;
    r_kind := arrive;
  elsif r_moves then
    r_valid := false;
    undefine r_kind;
  end;

  -- barrier, on the reclaim pointer at the start of the cycle
  for x: window_t do
    if win[x].state = BARRIER & win[x].saved = reclaim then
      win[x].state := READY;
    end;
  end;

  -- pointers and fan-out register
  if complete then
    for x: window_t do
      prior[reclaim % SLOTS][x] := false;
    end;
    reclaim := (reclaim + 1) % (2 * SLOTS);
  end;
  if committed then
    alloc := (alloc + 1) % (2 * SLOTS);
  end;
  fan_valid := committed | (fan_valid & !fan_leaves);

  -- close clears its hit bits in every stage, including those registered in this cycle
  if close < WINDOWS then
    win[close].state := FREE;
    undefine win[close].region;
    undefine win[close].saved;
    for s: slot_t do
      prior[s][close] := false;
    end;
    if new_c_valid then
      new_cstage.hit[close] := false;
    end;
    for i: hold_t do
      if i < new_count then
        new_held[i].hit[close] := false;
      end;
    end;
  end;

  -- open compares with every write still waiting at the end of this cycle
  if opening then
    win[open_window].state := BARRIER;
    win[open_window].region := open;
    win[open_window].saved := alloc;
    for s: pointer_t do
      prior[s % SLOTS][open_window] := false;
    end;
    slot := reclaim;
    while slot != alloc do
      prior[slot % SLOTS][open_window] := true;
      slot := (slot + 1) % (2 * SLOTS);
    end;
    if new_c_valid then
      new_cstage.hit[open_window] := covers(new_cstage.kind, open);
    end;
    for i: hold_t do
      if i < new_count then
        new_held[i].hit[open_window] := covers(new_held[i].kind, open);
        assert !covers(new_held[i].kind, open) "window opened on a region that a held write waits for";
      end;
    end;
  end;

  c_valid := new_c_valid;
  cstage := new_cstage;
  held := new_held;
  held_count := new_count;
end;
end; end; end; end; end;

startstate "reset"
begin
  r_valid := false;
  undefine r_kind;
  c_valid := false;
  undefine cstage;
  undefine held;
  held_count := 0;
  fan_valid := false;
  alloc := 0;
  reclaim := 0;
  for x: window_t do
    win[x].state := FREE;
    undefine win[x].region;
    undefine win[x].saved;
  end;
  for s: slot_t do
    for x: window_t do
      prior[s][x] := false;
    end;
  end;
end;

invariant "a ready window has no prior write outstanding"
  forall x: window_t do
    win[x].state = READY -> forall s: slot_t do !prior[s][x] endforall
  endforall;

invariant "one window per region"
  forall x: window_t do forall y: window_t do
    (x != y & win[x].state != FREE & win[y].state != FREE) -> win[x].region != win[y].region
  endforall endforall;

invariant "table never overfills"
  live_count() <= SLOTS;

liveness "pipeline drains"
  !r_valid & !c_valid & held_count = 0 & !fan_valid & alloc = reclaim
  & forall x: window_t do win[x].state = FREE endforall;
