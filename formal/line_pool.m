const
  LINES: 5;
  CHANNELS: 2;
  CAP: 3;
  COUNT: 4;
  DEPTH: 2;
  POINTER: 4;
  RESETS: 1;
  DRAIN: true;

  -- faults that make model-faults must see fail
  FAULT: 0;
  NO_ACKNOWLEDGE: 1;
  SYNCHRONIZED_ENTRY: 2;
  READY_IGNORES_INFLIGHT: 3;
  CLOSE_WITHOUT_AHEAD: 4;
  NO_TABLE_RESET: 5;

type
  line_t: scalarset(LINES);
  channel_t: 0..CHANNELS - 1;
  count_t: 0..COUNT - 1;
  pointer_t: 0..POINTER - 1;
  slot_t: 0..DEPTH - 1;
  use_t: 0..CAP;
  sync_t: 0..2;
  owner_t: enum { Free, Held, Returning };

  entry_t: record
    line: line_t;
    channel: channel_t;
  end;

  stage_t: record
    valid: boolean;
    line: line_t;
    channel: channel_t;
    ready: boolean;
  end;

  handshake_t: record
    queue_reset: sync_t;
    cleared: boolean;
    released: boolean;
    other_cleared: boolean;
    other_reset: boolean;
  end;

var
  core_raw: boolean;
  sw_raw: boolean;

  -- core_clk
  core: handshake_t;
  write_seen: pointer_t;
  free: array [line_t] of boolean;
  current: array [channel_t] of line_t;
  ahead: array [channel_t] of line_t;
  in_use: array [channel_t] of use_t;
  commit_count: array [channel_t] of count_t;
  next_line: array [line_t] of line_t;
  continues: array [line_t] of boolean;
  read_pointer: pointer_t;
  returning: stage_t;

  -- sw_clk
  sw: handshake_t;
  sw_reset: sync_t;
  commit_seen: array [channel_t] of count_t;
  read_seen: pointer_t;
  head: array [channel_t] of line_t;
  read_count: array [channel_t] of count_t;
  write_pointer: pointer_t;
  fifo: array [slot_t] of entry_t;
  r0: stage_t;
  r2: stage_t;
  abort_pending: array [channel_t] of boolean;
  last_continues: array [channel_t] of boolean;

  -- reset layout, picked at each reset and dropped once both sides run
  layout_current: array [channel_t] of line_t;
  layout_ahead: array [channel_t] of line_t;

  -- observer
  owner: array [line_t] of owner_t;
  owner_channel: array [line_t] of channel_t;
  readable: array [line_t] of boolean;
  tag: array [line_t] of count_t;
  tag_channel: array [line_t] of channel_t;
  orphan: array [channel_t] of boolean;
  resets_left: 0..RESETS;

function held_lines(c: channel_t): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if owner[l] != Free then
      if owner_channel[l] = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function fill(write: pointer_t; read: pointer_t): 0..POINTER;
begin
  return (write + POINTER - read) % POINTER;
end;

function deq_ready(c: channel_t): boolean;
var queued: 0..1; room: boolean;
begin
  if !sw.released then
    return false;
  endif;
  queued := 0;
  if r0.valid then
    if r0.channel = c then
      queued := 1;
    endif;
  endif;
  if abort_pending[c] then
    return queued = 0;
  endif;
  if FAULT = READY_IGNORES_INFLIGHT then
    room := fill(write_pointer, read_seen) < DEPTH;
  else
    room := fill(write_pointer, read_seen) + (r2.valid ? 1 : 0) + (r0.valid ? 1 : 0) < DEPTH;
  endif;
  return room & (commit_seen[c] + COUNT - read_count[c]) % COUNT > queued;
end;

procedure clear_handshake(var side: handshake_t);
begin
  side.queue_reset := 2;
  side.cleared := false;
  side.released := false;
  side.other_cleared := false;
end;

-- queue reset handshake at one edge, true when the queue runs at it
function handshake_edge(var side: handshake_t; other: handshake_t; raw: boolean; other_raw: boolean;
                        fast: boolean): boolean;
var runs: boolean; reset_in: boolean;
begin
  runs := side.released;

  if FAULT = SYNCHRONIZED_ENTRY then
    reset_in := raw | side.other_reset;
    if fast then
      side.other_reset := other_raw;
    endif;
    if reset_in & side.queue_reset = 0 then
      runs := false;
      clear_handshake(side);
      return runs;
    endif;
  else
    reset_in := raw | other_raw;
  endif;

  if reset_in then
    side.queue_reset := 2;
  elsif side.queue_reset > 0 then
    side.queue_reset := side.queue_reset - 1;
  elsif !side.released then
    if FAULT = NO_ACKNOWLEDGE then
      side.released := true;
    else
      side.released := side.cleared & side.other_cleared;
      if fast then
        side.other_cleared := other.cleared;
      endif;
      side.cleared := true;
    endif;
  endif;
  return runs;
end;

procedure give_line(c: channel_t; l: line_t; as_current: boolean);
begin
  free[l] := false;
  owner[l] := Held;
  owner_channel[l] := c;
  readable[l] := false;
  undefine tag[l];
  undefine tag_channel[l];
  undefine continues[l];
  undefine next_line[l];
  if as_current then
    current[c] := l;
  else
    ahead[c] := l;
  endif;
end;

procedure pick_layout();
var role: 0..2 * CHANNELS;
begin
  if isundefined(layout_current[0]) then
    role := 0;
    for l: line_t do
      if role < CHANNELS then
        layout_current[role] := l;
        role := role + 1;
      elsif role < 2 * CHANNELS then
        layout_ahead[role - CHANNELS] := l;
        role := role + 1;
      endif;
    endfor;
  endif;
end;

procedure drop_layout();
begin
  if core.released & sw.released then
    undefine layout_current;
    undefine layout_ahead;
  endif;
end;

procedure core_clear();
begin
  pick_layout();
  for l: line_t do
    free[l] := true;
    owner[l] := Free;
    undefine owner_channel[l];
    undefine next_line[l];
    undefine continues[l];
    readable[l] := false;
    undefine tag[l];
    undefine tag_channel[l];
  endfor;
  for c: channel_t do
    give_line(c, layout_current[c], true);
    give_line(c, layout_ahead[c], false);
    if FAULT != NO_TABLE_RESET then
      next_line[layout_current[c]] := layout_ahead[c];
    endif;
    in_use[c] := 2;
    commit_count[c] := 0;
  endfor;
  read_pointer := 0;
  write_seen := 0;
  returning.valid := false;
  undefine returning.line;
  undefine returning.channel;
  undefine returning.ready;
end;

procedure sw_clear();
begin
  pick_layout();
  for c: channel_t do
    head[c] := layout_current[c];
    read_count[c] := 0;
    commit_seen[c] := 0;
  endfor;
  write_pointer := 0;
  read_seen := 0;
  undefine fifo;
  r0.valid := false;
  undefine r0.line;
  undefine r0.channel;
  undefine r0.ready;
  r2.valid := false;
  undefine r2.line;
  undefine r2.channel;
  undefine r2.ready;
end;

-- synchronizer choices are offered only where the new value differs, to avoid duplicate successors
function core_samples(write_fast: boolean; handshake_fast: boolean): boolean;
begin
  if write_fast & !(core.released & write_seen != write_pointer) then
    return false;
  endif;
  if handshake_fast then
    if FAULT = SYNCHRONIZED_ENTRY then
      return core.other_reset != sw_raw | core.other_cleared != sw.cleared;
    endif;
    return core.other_cleared != sw.cleared;
  endif;
  return true;
end;

function sw_samples(data_fast: boolean; handshake_fast: boolean): boolean;
begin
  if data_fast & !(sw.released & (commit_seen != commit_count | read_seen != read_pointer)) then
    return false;
  endif;
  if handshake_fast then
    if FAULT = SYNCHRONIZED_ENTRY then
      return sw.other_reset != core_raw | sw.other_cleared != core.cleared;
    endif;
    return sw.other_cleared != core.cleared;
  endif;
  return true;
end;

function handshake_busy(): boolean;
begin
  return core_raw | sw_raw | !core.released | !sw.released;
end;

function may_close(c: channel_t): boolean;
begin
  if !core.released then
    return false;
  endif;
  if FAULT = CLOSE_WITHOUT_AHEAD then
    return !isundefined(current[c]);
  endif;
  return !isundefined(ahead[c]);
end;

procedure reset_asserted(var side: handshake_t);
begin
  if FAULT != SYNCHRONIZED_ENTRY then
    clear_handshake(core);
    clear_handshake(sw);
  else
    clear_handshake(side);
  endif;
end;

startstate
begin
  core_raw := false;
  sw_raw := false;
  core.queue_reset := 0;
  core.cleared := true;
  core.released := true;
  core.other_cleared := true;
  core.other_reset := false;
  sw.queue_reset := 0;
  sw.cleared := true;
  sw.released := true;
  sw.other_cleared := true;
  sw.other_reset := false;
  sw_reset := 0;
  for c: channel_t do
    abort_pending[c] := false;
    last_continues[c] := false;
    orphan[c] := false;
  endfor;
  undefine layout_current;
  undefine layout_ahead;
  core_clear();
  sw_clear();
  drop_layout();
  resets_left := RESETS;
end;

-- close choice per channel is 0 for none, 1 for a close and 2 for a close with a packet continuing

ruleset close0: 0..2; close1: 0..2; write_fast: boolean; handshake_fast: boolean do
rule "core_clk edge"
  (close0 = 0 | may_close(0)) & (close1 = 0 | may_close(1)) & core_samples(write_fast, handshake_fast)
==>
var runs: boolean; choice: 0..2; e: entry_t; l: line_t; old_write: pointer_t;
begin
  old_write := write_seen;
  runs := handshake_edge(core, sw, core_raw, sw_raw, handshake_fast);

  if runs then
    if write_fast then
      write_seen := write_pointer;
    endif;

    -- return of a freed line
    if returning.valid then
      l := returning.line;
      assert owner[l] = Returning "returned line was not on its way back";
      free[l] := true;
      owner[l] := Free;
      undefine owner_channel[l];
      in_use[returning.channel] := in_use[returning.channel] - 1;
    endif;

    -- pop of the free FIFO
    if read_pointer != old_write then
      e := fifo[read_pointer % DEPTH];
      assert owner[e.line] = Held "freed line is not held by a channel";
      assert owner_channel[e.line] = e.channel "freed line is held by another channel";
      owner[e.line] := Returning;
      returning.valid := true;
      returning.line := e.line;
      returning.channel := e.channel;
      undefine fifo[read_pointer % DEPTH];
      read_pointer := (read_pointer + 1) % POINTER;
    else
      returning.valid := false;
      undefine returning.line;
      undefine returning.channel;
    endif;

    -- close and commit
    for c: channel_t do
      choice := (c = 0) ? close0 : close1;
      if choice > 0 then
        l := current[c];
        continues[l] := choice = 2;
        readable[l] := true;
        tag[l] := commit_count[c];
        tag_channel[l] := c;
        commit_count[c] := (commit_count[c] + 1) % COUNT;
        if isundefined(ahead[c]) then
          undefine current[c];
        else
          current[c] := ahead[c];
          undefine ahead[c];
        endif;
      endif;
    endfor;
  else
    core_clear();
  endif;
  drop_layout();
end;
endruleset;

-- allocation of any free line as an ahead line

ruleset c: channel_t; l: line_t do
rule "allocate"
  core.released & isundefined(ahead[c]) & in_use[c] < CAP & free[l]
==>
begin
  in_use[c] := in_use[c] + 1;
  if isundefined(current[c]) then
    give_line(c, l, true);
  else
    next_line[current[c]] := l;
    give_line(c, l, false);
  endif;
end;
endruleset;

-- grant 2 is no grant

ruleset grant: 0..2; data_fast: boolean; handshake_fast: boolean do
rule "sw_clk edge"
  sw_samples(data_fast, handshake_fast)
==>
var runs: boolean; own_reset: boolean; old_read: pointer_t; old_write: pointer_t;
    old_commit: array [channel_t] of count_t; ready: boolean; c: channel_t; l: line_t;
    next_r2: stage_t; old_r2: stage_t;
begin
  old_read := read_seen;
  old_write := write_pointer;
  old_commit := commit_seen;
  old_r2 := r2;
  ready := false;
  if grant < 2 then
    ready := deq_ready(grant);
  endif;

  own_reset := sw_reset > 0;
  if sw_raw then
    sw_reset := 2;
  elsif sw_reset > 0 then
    sw_reset := sw_reset - 1;
  endif;
  runs := handshake_edge(sw, core, sw_raw, core_raw, handshake_fast);

  -- abort descriptors after a write side reset alone
  if own_reset then
    for ch: channel_t do
      abort_pending[ch] := false;
      last_continues[ch] := false;
    endfor;
  elsif !runs then
    for ch: channel_t do
      abort_pending[ch] := abort_pending[ch] | last_continues[ch];
    endfor;
  endif;

  if runs then
    if data_fast then
      commit_seen := commit_count;
      read_seen := read_pointer;
    endif;

    -- R2: read line back to the write side
    if old_r2.valid then
      assert fill(old_write, old_read) < DEPTH "free FIFO overflow";
      fifo[write_pointer % DEPTH].line := old_r2.line;
      fifo[write_pointer % DEPTH].channel := old_r2.channel;
      write_pointer := (write_pointer + 1) % POINTER;
    endif;

    -- R1: head line lookup
    next_r2.valid := false;
    undefine next_r2.line;
    undefine next_r2.channel;
    undefine next_r2.ready;
    if r0.valid then
      c := r0.channel;
      if abort_pending[c] then
        assert orphan[c] "abort descriptor for a channel with no packet left open";
        orphan[c] := false;
        abort_pending[c] := false;
        last_continues[c] := false;
      elsif (old_commit[c] + COUNT - read_count[c]) % COUNT > 0
            & fill(old_write, old_read) + (old_r2.valid ? 1 : 0) < DEPTH then
        l := head[c];
        assert readable[l] "line delivered that is not committed or was read before";
        assert tag_channel[l] = c & tag[l] = read_count[c] "line delivered out of its channel's order";
        assert !orphan[c] "line delivered into a packet that a write side reset left open";
        readable[l] := false;
        undefine tag[l];
        undefine tag_channel[l];
        head[c] := next_line[l];
        read_count[c] := (read_count[c] + 1) % COUNT;
        last_continues[c] := continues[l];
        undefine next_line[l];
        undefine continues[l];
        next_r2.valid := true;
        next_r2.line := l;
        next_r2.channel := c;
      else
        assert !r0.ready "deq_ready was 1 and the grant got no response";
      endif;
    endif;
    r2 := next_r2;

    -- R0: grant register
    if grant < 2 then
      r0.valid := true;
      r0.channel := grant;
      r0.ready := ready;
    else
      r0.valid := false;
      undefine r0.channel;
      undefine r0.ready;
    endif;
  else
    sw_clear();
  endif;
  drop_layout();
end;
endruleset;

-- A second reset is taken only while the handshake of the first is in progress. After the
-- handshake the state is the reset state again, which the first reset already covers.

rule "core_rst_n asserted"
  !core_raw & resets_left > 0 & (resets_left = RESETS | handshake_busy())
==>
begin
  core_raw := true;
  resets_left := resets_left - 1;
  reset_asserted(core);
  if !sw_raw & sw_reset = 0 then
    for c: channel_t do
      orphan[c] := orphan[c] | last_continues[c];
    endfor;
  endif;
end;

rule "core_rst_n released"
  core_raw
==>
begin
  core_raw := false;
end;

rule "sw_rst_n asserted"
  !sw_raw & resets_left > 0 & (resets_left = RESETS | handshake_busy())
==>
begin
  sw_raw := true;
  sw_reset := 2;
  resets_left := resets_left - 1;
  reset_asserted(sw);
  for c: channel_t do
    orphan[c] := false;
  endfor;
end;

rule "sw_rst_n released"
  sw_raw
==>
begin
  sw_raw := false;
end;

-- properties

invariant "free list and owners agree"
  forall l: line_t do
    free[l] = (owner[l] = Free)
  endforall;

invariant "lines in use match the lines held"
  forall c: channel_t do
    in_use[c] = held_lines(c)
  endforall;

invariant "current and ahead lines belong to their channel"
  forall c: channel_t do
    (!isundefined(current[c]) -> (owner[current[c]] = Held & owner_channel[current[c]] = c))
    & (!isundefined(ahead[c]) -> (owner[ahead[c]] = Held & owner_channel[ahead[c]] = c))
  endforall;

liveness "pool drains back to its reset state"
  !DRAIN | !handshake_busy()
  & !returning.valid & !r0.valid & !r2.valid & read_pointer = write_pointer
  & forall c: channel_t do
      in_use[c] = 2 & !isundefined(ahead[c]) & !abort_pending[c]
      & commit_count[c] = read_count[c] & commit_seen[c] = commit_count[c]
    endforall;
