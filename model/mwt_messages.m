-- messages of mwt, its replicas, the resync engine and software, one step per rule

const
  -- nonzero selects a broken variant for make model-selftest
  BUG: 0;
  PORTS: 2;
  SLOTS: 1;
  BLOCKS: 2;
  PENDING: 1;
  TARGETS: 1;
  DEVICES: 1 + TARGETS;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  live_t: 0..SLOTS;
  block_t: 0..BLOCKS-1;
  region_t: 0..BLOCKS-1;
  shift_t: 0..1;
  target_t: 0..TARGETS-1;
  device_t: 0..DEVICES-1;
  pending_index_t: 0..PENDING-1;
  pending_count_t: 0..PENDING;
  kind_t: 0..2;
  mask_t: array [port_t] of boolean;

  -- a write covers block 0, block 1 or both
  write_t: record
    kind: kind_t;
    mapped: boolean;
    shift: shift_t;
    target: target_t;
  end;

  parent_t: record
    write: write_t;
    pending: mask_t;
    rejected: mask_t;
    accepted: boolean;
    epoch: boolean;
    walked: boolean;
    holder: mask_t;
  end;

  replica_t: enum { IDLE, HOLDS, ACKED };

  -- a descriptor at the replica, then its acknowledgement in flight
  ack_t: record
    state: replica_t;
    gen: boolean;
    rejected: boolean;
    epoch: boolean;
    written: boolean;
  end;

  window_state_t: enum { FREE, BARRIER, ISSUED, CLEARING };
  scanner_state_t: enum { SCAN_IDLE, SCAN_LOOKED };
  command_t: enum { CMD_IDLE, CMD_INVALIDATE_PIPE, CMD_INVALIDATE_DRAIN, CMD_INVALIDATE_WINDOWS };

var
  core_up: boolean;
  epoch: boolean;

  -- replica map entry of the volume
  entry_valid: boolean;
  entry_configured: boolean;
  entry_shift: shift_t;
  entry_target: target_t;
  entry_prepared: 0..2;

  -- writes between map read and commit, oldest first
  pending: array [pending_index_t] of write_t;
  pending_count: pending_count_t;

  -- outstanding-write table
  alloc: pointer_t;
  reclaim: pointer_t;
  parent: array [slot_t] of parent_t;

  -- replicas, by slot
  ack: array [port_t] of array [slot_t] of ack_t;
  retired: mask_t;

  -- bitmap and the one window
  bitmap: array [region_t] of boolean;
  window_state: window_state_t;
  window_region: region_t;
  window_shift: shift_t;
  window_target: target_t;
  window_saved: pointer_t;

  -- scanner and command engine
  scanner: scanner_state_t;
  scan_region: region_t;
  scan_shift: shift_t;
  scan_target: target_t;
  command: command_t;
  command_saved: pointer_t;

  -- data held by each replica device, and the environment's drain request
  stale: array [device_t] of array [block_t] of boolean;
  draining: boolean;

-- blocks, regions and devices
function writes_block(k: kind_t; b: block_t): boolean;
begin
  return k = 2 | k = b;
end;

function region_of(b: block_t; s: shift_t): region_t;
begin
  return b / (s + 1);
end;

function writes_region(w: write_t; r: region_t): boolean;
begin
  return exists b: block_t do writes_block(w.kind, b) & region_of(b, w.shift) = r endexists;
end;

function device_of(p: port_t; t: target_t): device_t;
begin
  if p = 0 then
    return 0;
  end;
  return 1 + t;
end;

function window_open(): boolean;
begin
  return window_state != FREE;
end;

function window_covers_block(b: block_t): boolean;
begin
  return window_open() & region_of(b, window_shift) = window_region;
end;

-- table
function live_count(): live_t;
begin
  return (alloc + 2 * SLOTS - reclaim) % (2 * SLOTS);
end;

function is_live(s: slot_t): boolean;
begin
  return exists n: slot_t do n < live_count() & (reclaim + n) % SLOTS = s endexists;
end;

-- every slot allocated before the saved pointer has been reclaimed
function reached(saved: pointer_t): boolean;
begin
  return live_count() <= (alloc + 2 * SLOTS - saved) % (2 * SLOTS);
end;

function generation(p: pointer_t): boolean;
begin
  return p >= SLOTS;
end;

-- overlap check of a write between map read and commit
function hits_window(w: write_t): boolean;
begin
  return w.mapped & window_open() & writes_region(w, window_region);
end;

function shares(a: write_t; b: write_t): boolean;
begin
  return a.mapped & b.mapped & exists r: region_t do writes_region(a, r) & writes_region(b, r) endexists;
end;

function held(i: pending_index_t): boolean;
begin
  return hits_window(pending[i])
    | exists j: pending_index_t do j < i & shares(pending[j], pending[i]) & hits_window(pending[j]) endexists;
end;

function held_on(r: region_t): boolean;
begin
  return exists i: pending_index_t do i < pending_count & held(i) & pending[i].mapped & writes_region(pending[i], r) endexists;
end;

function empty(): boolean;
begin
  return pending_count = 0 & alloc = reclaim & !window_open() & scanner = SCAN_IDLE
    & command = CMD_IDLE
    & forall p: port_t do forall s: slot_t do ack[p][s].state = IDLE endforall endforall;
end;

procedure remove_pending(i: pending_index_t);
begin
  for j: pending_index_t do
    if j >= i & j + 1 < pending_count then
      pending[j] := pending[j + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure close_window();
begin
  window_state := FREE;
  undefine window_region;
  undefine window_shift;
  undefine window_target;
  undefine window_saved;
end;

-- write accepted and looked up in the map
ruleset k: kind_t do
rule "write arrives"
  core_up & !draining & pending_count < PENDING
==>
begin
  pending[pending_count].kind := k;
  pending[pending_count].mapped := entry_valid;
  if entry_valid then
    pending[pending_count].shift := entry_shift;
    pending[pending_count].target := entry_target;
  else
    undefine pending[pending_count].shift;
    undefine pending[pending_count].target;
  end;
  pending_count := pending_count + 1;
end;
end;

-- commit: the oldest write that is not held
ruleset i: pending_index_t do
rule "commit"
  core_up & i < pending_count & !held(i) & live_count() < SLOTS
  & forall j: pending_index_t do j < i -> held(j) endforall
==>
var
  slot: slot_t;
begin
  for j: pending_index_t do
    if j < i then
      assert !shares(pending[j], pending[i]) "write overtook an older held write on its region";
    end;
  end;
  for b: block_t do
    if pending[i].mapped & writes_block(pending[i].kind, b) then
      assert !window_covers_block(b) "write committed on a block under copy";
    end;
  end;

  slot := alloc % SLOTS;
  parent[slot].write := pending[i];
  parent[slot].accepted := false;
  parent[slot].epoch := epoch;
  parent[slot].walked := false;
  for p: port_t do
    parent[slot].pending[p] := pending[i].mapped & !retired[p];
    parent[slot].rejected[p] := pending[i].mapped & retired[p];
    parent[slot].holder[p] := false;
    if parent[slot].pending[p] then
      assert ack[p][slot].state = IDLE "replica holds two descriptors of one slot";
      ack[p][slot].state := HOLDS;
      ack[p][slot].gen := generation(alloc);
      ack[p][slot].epoch := epoch;
      ack[p][slot].written := false;
    end;
  end;
  alloc := (alloc + 1) % (2 * SLOTS);
  remove_pending(i);
end;
end;

-- replicas acknowledge in any order, and only after writing the data when they accept
-- the ports are alike, so only the last one writes before it acknowledges, is retired or has its acknowledgement
-- in flight
ruleset p: port_t do
ruleset s: slot_t do
rule "replica writes the data"
  core_up & ack[p][s].state = HOLDS & p = PORTS - 1 & !ack[p][s].written
==>
begin
  ack[p][s].written := true;
end;
end;
end;

ruleset p: port_t do
ruleset s: slot_t do
ruleset reject: boolean do
rule "replica acknowledges"
  core_up & ack[p][s].state = HOLDS & (p < PORTS - 1 | ack[p][s].written != reject)
==>
begin
  if p = PORTS - 1 then
    ack[p][s].state := ACKED;
    ack[p][s].rejected := reject;
  else
    assert is_live(s) & parent[s].pending[p] "acknowledgement that matches no pending replica";
    parent[s].pending[p] := false;
    if reject then
      parent[s].rejected[p] := true;
    else
      parent[s].accepted := true;
    end;
    undefine ack[p][s];
    ack[p][s].state := IDLE;
  end;
end;
end;
end;
end;

ruleset p: port_t do
ruleset s: slot_t do
rule "merge an acknowledgement"
  core_up & ack[p][s].state = ACKED
==>
begin
  if !retired[p] & is_live(s) & generation((reclaim + (s + SLOTS - reclaim % SLOTS) % SLOTS) % (2 * SLOTS)) = ack[p][s].gen
     & parent[s].pending[p] then
    assert parent[s].epoch = ack[p][s].epoch "acknowledgement from before a core reset counted";
    parent[s].pending[p] := false;
    if ack[p][s].rejected then
      parent[s].rejected[p] := true;
    else
      parent[s].accepted := true;
    end;
  else
    assert retired[p] "acknowledgement that matches no pending replica";
  end;
  undefine ack[p][s];
  ack[p][s].state := IDLE;
end;
end;
end;

-- completion in slot order, a partial parent, or a failed one with a rejection from a retirement walk, sets its
-- bitmap bits before the host sees it
rule "host takes the completion"
  core_up & alloc != reclaim
  & forall p: port_t do !parent[reclaim % SLOTS].pending[p] endforall
==>
var
  s: slot_t;
  partial: boolean;
  assumed: boolean;
begin
  s := reclaim % SLOTS;
  partial := parent[s].accepted & exists p: port_t do parent[s].rejected[p] endexists;
  assumed := !parent[s].accepted & parent[s].walked & BUG != 6;
  if partial | assumed then
    for r: region_t do
      if writes_region(parent[s].write, r) then
        bitmap[r] := true;
      end;
    end;
  end;

  -- a retired replica that wrote the data leaves every other replica of a failed parent behind it
  if !parent[s].accepted & exists p: port_t do parent[s].holder[p] endexists then
    for p: port_t do
      if !parent[s].holder[p] then
        for b: block_t do
          if writes_block(parent[s].write.kind, b) then
            stale[device_of(p, parent[s].write.target)][b] := true;
          end;
        end;
      end;
    end;
  end;

  if partial then
    for p: port_t do
      if parent[s].rejected[p] then
        for b: block_t do
          if writes_block(parent[s].write.kind, b) then
            stale[device_of(p, parent[s].write.target)][b] := true;
          end;
        end;
      end;
    end;
  end;
  undefine parent[s];
  reclaim := (reclaim + 1) % (2 * SLOTS);
end;

-- scanner
ruleset r: region_t do
rule "scanner reads a set bit and the map entry"
  core_up & !draining & scanner = SCAN_IDLE & bitmap[r] & entry_valid
==>
begin
  scanner := SCAN_LOOKED;
  scan_region := r;
  scan_shift := entry_shift;
  scan_target := entry_target;
end;
end;

rule "overlap unit answers the window request"
  core_up & scanner = SCAN_LOOKED
==>
begin
  if !window_open() & !held_on(scan_region) then
    window_state := BARRIER;
    window_region := scan_region;
    window_shift := scan_shift;
    window_target := scan_target;
    window_saved := alloc;
  end;
  scanner := SCAN_IDLE;
  undefine scan_region;
  undefine scan_shift;
  undefine scan_target;
end;

rule "barrier met and copy issued"
  core_up & window_state = BARRIER & reached(window_saved)
==>
begin
  for s: slot_t do
    if is_live(s) & parent[s].write.mapped then
      for b: block_t do
        if writes_block(parent[s].write.kind, b) then
          assert !window_covers_block(b) "copy issued while a write of its blocks is outstanding";
        end;
      end;
    end;
  end;
  window_state := ISSUED;
end;

-- the copy succeeds only when every port of the volume takes it
ruleset ok: boolean do
rule "copy-done"
  core_up & window_state = ISSUED & (!ok | forall p: port_t do !retired[p] endforall)
==>
begin
  if ok then
    for b: block_t do
      if region_of(b, window_shift) = window_region then
        for p: port_t do
          stale[device_of(p, window_target)][b] := false;
        end;
      end;
    end;
    window_state := CLEARING;
  else
    close_window();
  end;
end;
end;

rule "bitmap applies a clear and the window closes"
  core_up & window_state = CLEARING
==>
begin
  bitmap[window_region] := false;
  close_window();
end;

-- software commands
ruleset shift: shift_t do
ruleset target: target_t do
rule "MAP_WRITE"
  core_up & !draining & command = CMD_IDLE
==>
begin
  if !entry_valid
     & (entry_prepared = 2
        | (entry_prepared = 1 & entry_configured & entry_shift = shift & entry_target = target)) then
    entry_valid := true;
    entry_configured := true;
    entry_shift := shift;
    entry_target := target;
    if BUG != 3 then
      entry_prepared := 0;
    end;
  end;
end;
end;
end;

rule "INVALIDATE"
  core_up & !draining & command = CMD_IDLE & entry_valid
==>
begin
  entry_valid := false;
  command := CMD_INVALIDATE_PIPE;
end;

-- the scanner's copy of the entry counts as a write in flight, or a window could open after the command ends
rule "INVALIDATE waits for the writes after their map read"
  core_up & command = CMD_INVALIDATE_PIPE
  & !exists i: pending_index_t do i < pending_count & pending[i].mapped endexists
  & (scanner = SCAN_IDLE | BUG = 5)
==>
begin
  command := CMD_INVALIDATE_DRAIN;
  command_saved := alloc;
end;

-- the drained pointer is latched, because reclaim can pass the saved pointer while a window is still open
rule "INVALIDATE sees the table drained"
  core_up & command = CMD_INVALIDATE_DRAIN & reached(command_saved) & BUG != 4
==>
begin
  command := CMD_INVALIDATE_WINDOWS;
  undefine command_saved;
end;

rule "INVALIDATE finishes"
  core_up & !window_open()
  & (command = CMD_INVALIDATE_WINDOWS | (BUG = 4 & command = CMD_INVALIDATE_DRAIN & reclaim = command_saved))
==>
begin
  command := CMD_IDLE;
  undefine command_saved;
end;

-- software clears the bitmap only when it knows every replica of the volume holds the same data
rule "BITMAP_CLEAR"
  core_up & !draining & command = CMD_IDLE & !entry_valid
  & forall d: device_t do forall b: block_t do !stale[d][b] endforall endforall
==>
begin
  for r: region_t do
    bitmap[r] := false;
  end;
  entry_prepared := 1;
end;

rule "BITMAP_SET"
  core_up & !draining & command = CMD_IDLE & !entry_valid
==>
begin
  for r: region_t do
    bitmap[r] := true;
  end;
  entry_prepared := 2;
end;

ruleset p: port_t do
rule "PORT_RETIRE"
  core_up & !draining & command = CMD_IDLE & !retired[p] & p = PORTS - 1
==>
begin
  retired[p] := true;
  for s: slot_t do
    if is_live(s) & parent[s].pending[p] then
      parent[s].pending[p] := false;
      parent[s].rejected[p] := true;
      parent[s].walked := true;
      parent[s].holder[p] := (ack[p][s].state = HOLDS & ack[p][s].written)
                             | (ack[p][s].state = ACKED & !ack[p][s].rejected);
    end;
    if ack[p][s].state = HOLDS then
      undefine ack[p][s];
      ack[p][s].state := IDLE;
    end;
  end;
end;

-- the replica resets its link before the port returns
rule "PORT_RESTORE"
  core_up & !draining & command = CMD_IDLE & retired[p]
==>
begin
  retired[p] := false;
  for s: slot_t do
    undefine ack[p][s];
    ack[p][s].state := IDLE;
  end;
end;
end;

-- core reset, which is also a link reset for every partner
procedure reset_core();
begin
  core_up := false;
  entry_valid := false;
  entry_configured := false;
  undefine entry_shift;
  undefine entry_target;
  entry_prepared := 0;
  undefine pending;
  pending_count := 0;
  alloc := 0;
  reclaim := 0;
  undefine parent;
  for p: port_t do
    retired[p] := false;
    if BUG != 2 then
      for s: slot_t do
        undefine ack[p][s];
        ack[p][s].state := IDLE;
      end;
    end;
  end;
  for r: region_t do
    bitmap[r] := false;
  end;
  window_state := FREE;
  undefine window_region;
  undefine window_shift;
  undefine window_target;
  undefine window_saved;
  scanner := SCAN_IDLE;
  undefine scan_region;
  undefine scan_shift;
  undefine scan_target;
  command := CMD_IDLE;
  undefine command_saved;
end;

rule "core reset"
  !draining & core_up
==>
begin
  reset_core();
  if BUG = 2 then
    epoch := !epoch;
  end;
end;

rule "initialization walk ends"
  !core_up
==>
begin
  core_up := true;
end;

-- deadlock check: the environment stops new work, and every unit must then go idle
rule "drain"
  !draining & core_up & !empty()
==>
begin
  draining := true;
end;

rule "drained"
  draining & empty()
==>
begin
  draining := false;
end;

startstate "power on"
begin
  for p: port_t do
    for s: slot_t do
      undefine ack[p][s];
      ack[p][s].state := IDLE;
    end;
  end;
  reset_core();
  epoch := false;
  for d: device_t do
    for b: block_t do
      stale[d][b] := false;
    end;
  end;
  draining := false;
end;

invariant "stale replica covered by its bitmap bit or a window"
  entry_valid ->
    forall p: port_t do forall b: block_t do
      stale[device_of(p, entry_target)][b] -> (bitmap[region_of(b, entry_shift)] | window_covers_block(b))
    endforall endforall;
