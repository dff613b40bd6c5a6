const
  -- A line of four segments with a claim of at least two keeps packet ends half a line apart,
  -- as eight and four do in the buffer.
  LINE: 4;
  CLAIM: 2;

  -- faults that make model-faults must see fail
  FAULT: 0;
  FLUSH_IN_PACKET: 1;
  CLOSE_IN_PRACTICE: 2;
  TRUNCATED_STAYS_OPEN: 3;
  DISABLED_KEEPS_PACKET: 4;
  IDLE_ENDS_COUNTED: 5;

type
  channel_t: 0..1;
  burst_t: 0..2;
  position_t: 0..8;
  claim_t: 0..7;
  ends_t: 0..2;
  bursts_t: 0..2;

  packet_t: enum { Idle, Open, Errored, Truncated };
  end_t: enum { NoEnd, EndGood, EndError };
  word_t: enum { IdleWord, BurstWord };
  input_t: enum { Taking, AlignmentDown, QueueHeld };

  channel_state_t: record
    packet: packet_t;
    next: position_t;
    claim: claim_t;
    current_ends: ends_t;
    ahead_ends: ends_t;
    has_ahead: boolean;
    lost: boolean;
    described: boolean;
  end;

var
  -- link as sent, and whether it has carried anything that may close a packet with error
  link_burst: burst_t;
  link_open: array [channel_t] of boolean;
  link_bursts: bursts_t;
  link_clean: boolean;

  -- decoder
  input: input_t;
  burst: burst_t;
  burst_dropped: boolean;
  discarding: boolean;
  bursts: bursts_t;
  enable: boolean;

  chan: array [channel_t] of channel_state_t;

function start_segment(c: channel_t): position_t;
begin
  if c = 0 then
    return 0;
  else
    return LINE - 1;
  endif;
end;

procedure reset_channel(c: channel_t);
begin
  chan[c].packet := Idle;
  chan[c].next := start_segment(c);
  undefine chan[c].claim;
  chan[c].current_ends := 0;
  chan[c].ahead_ends := 0;
  chan[c].has_ahead := true;
  undefine chan[c].lost;
  undefine chan[c].described;
end;

procedure close_line(c: channel_t);
begin
  alias ch: chan[c] do
    assert ch.has_ahead "line closed while the channel holds no line ahead";
    if ch.packet = Open | ch.packet = Errored then
      assert ch.claim >= LINE "line closed while an open packet claims it";
      ch.claim := ch.claim - LINE;
    endif;
    assert ch.next >= LINE "line closed before the channel moved past it";
    ch.next := ch.next - LINE;
    ch.current_ends := ch.ahead_ends;
    undefine ch.ahead_ends;
    ch.has_ahead := false;
  endalias;
end;

function closable(c: channel_t): boolean;
begin
  alias ch: chan[c] do
    if !ch.has_ahead | ch.next < LINE then
      return false;
    endif;
    switch ch.packet
      case Idle, Truncated:
        return true;
      case Open, Errored:
        return ch.claim >= LINE;
    endswitch;
  endalias;
end;

-- next claimed segment in a later line and no open packet claiming this one
procedure try_close(c: channel_t);
begin
  if FAULT != CLOSE_IN_PRACTICE & closable(c) then
    close_line(c);
  endif;
end;

-- shortcut rule, a word written beyond the line or an end in its last segment
procedure close_on_event(c: channel_t; beyond: boolean);
begin
  if FAULT = CLOSE_IN_PRACTICE & beyond & closable(c) then
    close_line(c);
  endif;
end;

procedure describe(c: channel_t);
begin
  alias ch: chan[c] do
    assert !ch.described "second descriptor for one packet";
    if ch.claim < LINE then
      assert ch.current_ends < 2 "third packet end in one line";
      ch.current_ends := ch.current_ends + 1;
    else
      assert ch.has_ahead "descriptor for a line that the channel does not hold";
      assert ch.ahead_ends < 2 "third packet end in one line";
      ch.ahead_ends := ch.ahead_ends + 1;
    endif;
    ch.described := true;
  endalias;
end;

procedure finish(c: channel_t);
begin
  alias ch: chan[c] do
    assert ch.described "packet left without a descriptor";
    ch.packet := Idle;
    undefine ch.claim;
    undefine ch.lost;
    undefine ch.described;
  endalias;
end;

procedure error_descriptor();
begin
  assert !link_clean "packet of a clean link closed with error";
end;

procedure end_packet(c: channel_t);
var last: claim_t;
begin
  describe(c);
  last := chan[c].claim;
  chan[c].next := last + 1;
  finish(c);
  try_close(c);
  close_on_event(c, last = LINE - 1);
end;

procedure truncate(c: channel_t);
begin
  describe(c);
  chan[c].next := chan[c].claim + 1;
  chan[c].packet := Truncated;
  undefine chan[c].claim;
  undefine chan[c].lost;
  try_close(c);
end;

-- error close by a start, an alignment loss or a disabled channel
procedure close_with_error(c: channel_t);
begin
  switch chan[c].packet
    case Idle:
    case Open, Errored:
      error_descriptor();
      end_packet(c);
    case Truncated:
      if FAULT = TRUNCATED_STAYS_OPEN then
        describe(c);
      endif;
      finish(c);
  endswitch;
end;

procedure start_packet(c: channel_t);
begin
  alias ch: chan[c] do
    if ch.next + CLAIM - 1 >= LINE & !ch.has_ahead then
      return;
    endif;
    ch.packet := Open;
    ch.claim := ch.next + CLAIM - 1;
    ch.lost := false;
    ch.described := false;
  endalias;
end;

procedure mark_errored();
begin
  for c: channel_t do
    if chan[c].packet = Open then
      chan[c].packet := Errored;
      undefine chan[c].lost;
    endif;
  endfor;
end;

procedure lose_word(owner: burst_t);
begin
  if owner != 2 then
    if chan[owner].packet = Open then
      chan[owner].lost := true;
    endif;
  endif;
end;

procedure write_word(c: channel_t);
var position: position_t;
begin
  alias ch: chan[c] do
    position := ch.next;
    if ch.claim < position then
      ch.claim := position;
    endif;
    ch.next := position + 1;
  endalias;
  try_close(c);
  close_on_event(c, position >= LINE);
end;

startstate
begin
  link_burst := 2;
  for c: channel_t do
    link_open[c] := false;
    reset_channel(c);
  endfor;
  link_bursts := 0;
  link_clean := true;
  input := Taking;
  burst := 2;
  burst_dropped := false;
  discarding := false;
  bursts := 0;
  enable := true;
end;

-- link words

ruleset kind: word_t; c: channel_t; sop: boolean; eop: end_t; crc: boolean do
rule "control word"
  kind = BurstWord | (c = 0 & !sop)
==>
var ended: burst_t; ended_good: boolean; third: boolean; counted: boolean; target: channel_t;
    closed: array [channel_t] of boolean; started: boolean;
begin
  ended := 2;
  ended_good := false;
  if crc | eop = EndError then
    link_clean := false;
  endif;
  if eop != NoEnd then
    if link_burst = 2 then
      link_clean := false;
    elsif !link_open[link_burst] then
      link_clean := false;
    else
      ended := link_burst;
      ended_good := eop = EndGood;
      link_open[link_burst] := false;
    endif;
  endif;
  if kind = BurstWord then
    if link_bursts = 2 then
      link_clean := false;
    else
      link_bursts := link_bursts + 1;
    endif;
    if sop then
      if link_open[c] then
        link_clean := false;
      endif;
      link_open[c] := true;
    endif;
    link_burst := c;
  else
    link_burst := 2;
  endif;

  if input != Taking then
    return;
  endif;

  -- only burst control words count against the two of a cycle, so idle ends are never limited
  third := false;
  counted := kind = BurstWord | (FAULT = IDLE_ENDS_COUNTED & eop != NoEnd);
  if counted then
    if bursts = 2 then
      third := true;
    else
      bursts := bursts + 1;
    endif;
  endif;
  if crc | third then
    mark_errored();
    discarding := true;
    return;
  endif;
  discarding := false;

  for ch: channel_t do
    closed[ch] := false;
  endfor;
  started := false;

  if eop != NoEnd & burst != 2 then
    target := burst;
    switch chan[target].packet
      case Idle:
      case Open:
        if eop = EndGood then
          assert !chan[target].lost "packet with lost or foreign data closed good";
          assert ended = target & ended_good "packet closed good without its own end";
        else
          error_descriptor();
        endif;
        end_packet(target);
        closed[target] := true;
      case Errored:
        error_descriptor();
        end_packet(target);
      case Truncated:
        close_with_error(target);
    endswitch;
  endif;

  if kind = BurstWord then
    if c = 1 & !enable then
      if FAULT != DISABLED_KEEPS_PACKET then
        close_with_error(c);
      endif;
      burst_dropped := true;
    else
      if sop then
        close_with_error(c);
        start_packet(c);
        started := chan[c].packet = Open;
      endif;
      burst_dropped := false;
    endif;
    burst := c;
  else
    burst := 2;
    burst_dropped := false;
  endif;

  -- the link moved on without this packet
  if ended != 2 then
    if !closed[ended] & chan[ended].packet = Open & !(started & ended = c) then
      chan[ended].lost := true;
    endif;
  endif;
  if kind = BurstWord & sop & !started then
    if chan[c].packet = Open then
      chan[c].lost := true;
    endif;
  endif;
end;
endruleset;

ruleset full: boolean do
rule "data word"
  link_burst != 2
==>
var owner: burst_t; c: channel_t;
begin
  owner := link_burst;
  if !link_open[owner] then
    owner := 2;
  endif;
  if input != Taking | discarding | burst = 2 | burst_dropped then
    lose_word(owner);
    return;
  endif;
  c := burst;
  switch chan[c].packet
    case Idle, Truncated:
      lose_word(owner);
    case Open, Errored:
      if full | (chan[c].next >= LINE & !chan[c].has_ahead) then
        truncate(c);
        lose_word(owner);
      else
        if chan[c].packet = Open & owner != c then
          chan[c].lost := true;
        endif;
        write_word(c);
      endif;
  endswitch;
end;
endruleset;

rule "next cycle"
  bursts > 0 | link_bursts > 0
==>
begin
  bursts := 0;
  link_bursts := 0;
end;

-- lane alignment, both channels closed out in the cycle of the loss

rule "alignment lost"
  input = Taking
==>
begin
  link_clean := false;
  for c: channel_t do
    close_with_error(c);
  endfor;
  input := AlignmentDown;
end;

rule "alignment regained"
  input = AlignmentDown
==>
begin
  input := Taking;
  burst := 2;
  burst_dropped := false;
  discarding := false;
  bursts := 0;
end;

-- buffer lines

ruleset c: channel_t do
rule "allocate ahead line"
  !chan[c].has_ahead & input != QueueHeld
==>
begin
  chan[c].ahead_ends := 0;
  chan[c].has_ahead := true;
  try_close(c);
  close_on_event(c, chan[c].next >= LINE);
end;

rule "flush"
  input != QueueHeld & chan[c].has_ahead & chan[c].current_ends > 0
  & (chan[c].packet = Idle | FAULT = FLUSH_IN_PACKET)
==>
begin
  chan[c].next := LINE + start_segment(c);
  close_line(c);
end;
endruleset;

-- configuration and resets

rule "channel 1 enable written"
  true
==>
begin
  link_clean := false;
  enable := !enable;
end;

rule "read side reset"
  input = Taking
==>
begin
  link_clean := false;
  for c: channel_t do
    reset_channel(c);
  endfor;
  input := QueueHeld;
end;

rule "write side reset"
  input != QueueHeld
==>
begin
  link_clean := false;
  for c: channel_t do
    reset_channel(c);
  endfor;
  burst := 2;
  burst_dropped := false;
  discarding := false;
  bursts := 0;
  input := QueueHeld;
end;

rule "reset handshake done"
  input = QueueHeld
==>
begin
  input := Taking;
end;

-- properties

invariant "no line left open after its channel moved past it"
  forall c: channel_t do
    (chan[c].packet = Idle | chan[c].packet = Truncated)
    -> !(chan[c].has_ahead & chan[c].next >= LINE)
  endforall;

invariant "packet state and descriptor agree"
  forall c: channel_t do
    (chan[c].packet = Truncated -> chan[c].described)
    & ((chan[c].packet = Open | chan[c].packet = Errored) -> !chan[c].described)
  endforall;
