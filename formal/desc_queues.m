const
  CHANNELS: 4;
  -- A line of four segments, a claim of two, four words a cycle and burst control words three
  -- words apart halve the buffer and the link as the descriptor depth derivation counts them.
  LINE: 4;
  CLAIM: 2;
  WORDS: 4;
  GAP: 3;
  -- the derivation's bound for this link, as 17 and 7 are for 16 channels at full size
  DEPTH0: 3;
  DEPTH1: 2;

  CLOSEOUT_RATE: 1;
  -- empty C3 cycles from the last input cycle to the first close, and from the last close to
  -- the first input cycle taken again
  LOSS_GAP: 2;
  RESUME_GAP: 2;

  -- link words outside the packet rules, each 0 or 1
  OPEN_STARTS: 0;
  DISABLED_BURSTS: 0;
  SHORT_BURSTS: 0;
  -- a full bank queue at any data word, which the derivation does not count
  BANK_FULL: 0;

  -- Owed error closes, refusal of starts, line hold and a close-out that waits for room. With 1 an
  -- error close is owed when its queue has no room promised, counted with the descriptors of C4 and
  -- of the cycle. With 2 it is always owed, and paid only where its queue, C4 and the cycle hold
  -- none for that queue.
  OWED: 0;

  -- faults that make model-faults must see fail
  FAULT: 0;
  NO_HOLD: 1;
  NEVER_PAID: 2;
  NO_REFUSAL: 3;

type
  channel_t: scalarset(CHANNELS);
  queue_t: 0..1;
  word_t: 0..WORDS;
  since_t: 0..GAP - 1;
  pointer_t: 0..2 * LINE;
  reserve_t: 0..CLAIM;
  ends_t: 0..2;
  line_t: 0..1;
  count_t: 0..8;
  gap_t: 0..2;
  start_t: 0..2 * LINE - CLAIM - 1;

  packet_t: enum { Idle, Open, Truncated };
  owed_t: enum { NotOwed, Owed };
  link_t: enum { NoBurst, BurstOpened, BurstData };
  phase_t: enum { Input, LossGap, Closing, ResumeGap };

  channel_state_t: record
    packet: packet_t;
    -- position relative to the oldest line not closed, and the claimed segments beyond it
    pointer: pointer_t;
    reserve: reserve_t;
    ends: array [line_t] of ends_t;
    owed: owed_t;
    owed_queue: queue_t;
    owed_line: line_t;
    link_open: boolean;
  end;

var
  -- link as sent
  word: word_t;
  since: since_t;
  link: link_t;
  burst: channel_t;
  discard: boolean;

  -- close-out
  phase: phase_t;
  gap: gap_t;
  closes: 0..2;
  paid: boolean;

  chan: array [channel_t] of channel_state_t;

  -- descriptors decided in this cycle (C3), in C4, and in each queue
  now: array [queue_t] of count_t;
  flight: array [queue_t] of count_t;
  queue: array [queue_t] of count_t;

function depth(q: queue_t): count_t;
begin
  if q = 0 then
    return DEPTH0;
  else
    return DEPTH1;
  endif;
end;

function room(q: queue_t): boolean;
begin
  return queue[q] + flight[q] + now[q] < depth(q);
end;

function held(c: channel_t): boolean;
begin
  return FAULT != NO_HOLD & chan[c].owed != NotOwed & chan[c].owed_line = 0;
end;

-- line of the last claimed segment of the open packet
function claim_line(c: channel_t): line_t;
begin
  return (chan[c].pointer + chan[c].reserve - 1) / LINE;
end;

function closable(c: channel_t): boolean;
begin
  return chan[c].pointer >= LINE
         & (chan[c].packet = Idle | chan[c].pointer + chan[c].reserve > LINE);
end;

procedure close_lines(c: channel_t);
begin
  alias ch: chan[c] do
    while closable(c) & !held(c) do
      -- the close record covers only descriptors decided up to the cycle after the close
      assert !(ch.owed != NotOwed & ch.owed_line = 0) "line closed before its owed close is paid";
      ch.pointer := ch.pointer - LINE;
      ch.ends[0] := ch.ends[1];
      ch.ends[1] := 0;
      if ch.owed != NotOwed then
        ch.owed_line := 0;
      endif;
    endwhile;
  endalias;
end;

procedure describe(c: channel_t; line: line_t; owable: boolean);
var slot: ends_t;
begin
  alias ch: chan[c] do
    slot := ch.ends[line];
    assert slot < 2 "third packet end in a line";
    ch.ends[line] := slot + 1;
    if owable & (OWED = 2 | (OWED = 1 & !room(slot))) then
      assert ch.owed = NotOwed "at most one close owed";
      ch.owed := Owed;
      ch.owed_queue := slot;
      ch.owed_line := line;
    else
      now[slot] := now[slot] + 1;
    endif;
  endalias;
end;

-- good end, error close or close-out; a truncated packet has its descriptor already
procedure end_packet(c: channel_t; owable: boolean);
begin
  alias ch: chan[c] do
    if ch.packet = Open then
      describe(c, claim_line(c), owable);
    endif;
    if ch.packet != Idle then
      ch.pointer := ch.pointer + ch.reserve;
      ch.packet := Idle;
      undefine ch.reserve;
    endif;
  endalias;
  close_lines(c);
end;

procedure start_packet(c: channel_t);
begin
  alias ch: chan[c] do
    if (OWED != 0 & FAULT != NO_REFUSAL & ch.owed = Owed) | ch.pointer + CLAIM > 2 * LINE then
      discard := true;
    else
      ch.packet := Open;
      ch.reserve := CLAIM;
    endif;
  endalias;
end;

procedure take_word(c: channel_t; bank_full: boolean);
begin
  alias ch: chan[c] do
    if ch.pointer = 2 * LINE then
      -- the word needs a line that the channel does not hold, and the pointer stops
      if ch.packet = Open then
        describe(c, claim_line(c), false);
        ch.packet := Truncated;
      endif;
    else
      ch.pointer := ch.pointer + 1;
      if ch.reserve > 0 then
        ch.reserve := ch.reserve - 1;
      endif;
      if ch.packet = Open & bank_full then
        describe(c, claim_line(c), false);
        ch.packet := Truncated;
      endif;
    endif;
  endalias;
  close_lines(c);
end;

procedure next_word();
begin
  word := word + 1;
  if since < GAP - 1 then
    since := since + 1;
  endif;
end;

function no_packets(): boolean;
begin
  return forall c: channel_t do chan[c].packet = Idle endforall;
end;

function may_close_out(c: channel_t): boolean;
begin
  return chan[c].packet != Idle
         & (OWED = 0 | chan[c].packet = Truncated | room(chan[c].ends[claim_line(c)]));
end;

function empty(q: queue_t): boolean;
begin
  return queue[q] + flight[q] + now[q] = 0;
end;

function payable(c: channel_t): boolean;
begin
  return FAULT != NEVER_PAID & chan[c].owed = Owed
         & ((OWED = 1 & room(chan[c].owed_queue)) | (OWED = 2 & empty(chan[c].owed_queue)));
end;

procedure end_cycle();
begin
  -- each queue writes its head as the descriptors of C4 enter
  for q: queue_t do
    if queue[q] > 0 then
      queue[q] := queue[q] - 1;
    endif;
    assert queue[q] + flight[q] <= depth(q) "descriptor queue overflow";
    queue[q] := queue[q] + flight[q];
    flight[q] := now[q];
    now[q] := 0;
  endfor;

  switch phase
  case LossGap:
    gap := gap - 1;
    if gap = 0 then
      phase := Closing;
    endif;
  case Closing:
    if no_packets() then
      phase := ResumeGap;
      gap := RESUME_GAP;
    endif;
  case ResumeGap:
    gap := gap - 1;
    if gap = 0 then
      phase := Input;
      for c: channel_t do
        chan[c].link_open := false;
      endfor;
      since := GAP - 1;
    endif;
  endswitch;

  closes := 0;
  paid := false;
  if phase = Input then
    word := 0;
  endif;
end;

-- each channel starts at any segment of a fresh line, or after one end in it
ruleset s0: start_t; s1: start_t; s2: start_t; s3: start_t do
startstate
var i: 0..CHANNELS; s: start_t;
begin
  word := 0;
  since := GAP - 1;
  link := NoBurst;
  undefine burst;
  discard := false;
  phase := Input;
  undefine gap;
  closes := 0;
  paid := false;
  i := 0;
  for c: channel_t do
    switch i
    case 0: s := s0;
    case 1: s := s1;
    case 2: s := s2;
    else s := s3;
    endswitch;
    chan[c].packet := Idle;
    undefine chan[c].reserve;
    chan[c].owed := NotOwed;
    undefine chan[c].owed_queue;
    undefine chan[c].owed_line;
    chan[c].link_open := false;
    chan[c].ends[1] := 0;
    if s < LINE then
      chan[c].pointer := s;
      chan[c].ends[0] := 0;
    else
      chan[c].pointer := s - LINE + CLAIM;
      chan[c].ends[0] := 1;
    endif;
    i := i + 1;
  endfor;
  for q: queue_t do
    now[q] := 0;
    flight[q] := 0;
    queue[q] := 0;
  endfor;
end;
endruleset;

-- link words

ruleset bank_full: boolean do
rule "data word"
  phase = Input & word < WORDS & link != NoBurst & (bank_full -> BANK_FULL = 1)
==>
begin
  if !isundefined(burst) & !discard then
    if chan[burst].packet != Idle then
      take_word(burst, bank_full);
    endif;
  endif;
  link := BurstData;
  next_word();
end;
endruleset;

ruleset eop: boolean do
rule "idle control word"
  phase = Input & word < WORDS & link != BurstOpened & (eop -> link = BurstData)
==>
begin
  if eop & !isundefined(burst) then
    chan[burst].link_open := false;
    end_packet(burst, false);
  endif;
  link := NoBurst;
  undefine burst;
  discard := false;
  next_word();
end;
endruleset;

ruleset c: channel_t; sop: boolean; eop: boolean; disabled: boolean do
rule "burst control word"
  phase = Input & word < WORDS
  & (SHORT_BURSTS = 1 | since = GAP - 1)
  & link != BurstOpened & (eop -> link = BurstData)
  & (disabled -> DISABLED_BURSTS = 1)
  & (sop -> (OPEN_STARTS = 1 | !chan[c].link_open | (eop & !isundefined(burst) & burst = c)))
  & (!sop -> (chan[c].link_open & !(eop & !isundefined(burst) & burst = c)))
==>
begin
  if eop & !isundefined(burst) then
    chan[burst].link_open := false;
    end_packet(burst, false);
  endif;
  burst := c;
  discard := false;
  if sop then
    chan[c].link_open := true;
  endif;
  if disabled then
    if chan[c].packet != Idle then
      end_packet(c, true);
    endif;
    discard := true;
  elsif sop then
    if chan[c].packet != Idle then
      end_packet(c, true);
    endif;
    start_packet(c);
  endif;
  link := BurstOpened;
  next_word();
  since := 0;
end;
endruleset;

rule "empty cycle"
  phase = Input & word = 0
==>
begin
  word := WORDS;
end;

rule "alignment lost"
  phase = Input & word = 0
==>
begin
  link := NoBurst;
  undefine burst;
  discard := false;
  phase := LossGap;
  gap := LOSS_GAP;
  word := WORDS;
end;

-- decisions at the end of a cycle

-- A line held for an owed close may close once the close is paid. Its close record then covers the
-- close, which enters its queue in the cycle after next, since a record covers the descriptors of
-- its own cycle and the next.

ruleset c: channel_t do
rule "owed close paid"
  word = WORDS & !paid & payable(c)
==>
begin
  now[chan[c].owed_queue] := now[chan[c].owed_queue] + 1;
  chan[c].owed := NotOwed;
  undefine chan[c].owed_queue;
  undefine chan[c].owed_line;
  paid := true;
  close_lines(c);
end;
endruleset;

ruleset c: channel_t do
rule "close-out close"
  phase = Closing & word = WORDS & closes < CLOSEOUT_RATE & may_close_out(c)
==>
begin
  end_packet(c, false);
  closes := closes + 1;
end;
endruleset;

rule "cycle end"
  word = WORDS
  & (paid | !exists c: channel_t do payable(c) endexists)
  -- the close-out takes its rate unless it waits for room, which it may do while any close is blocked
  & (phase != Closing | closes = CLOSEOUT_RATE
     | !exists c: channel_t do may_close_out(c) endexists
     | (OWED != 0 & closes = 0
        & exists c: channel_t do chan[c].packet != Idle & !may_close_out(c) endexists))
==>
begin
  assert !(OPEN_STARTS + DISABLED_BURSTS + SHORT_BURSTS = 0 & phase = Closing
           & closes < CLOSEOUT_RATE & !no_packets()) "close-out waited within the packet rules";
  end_cycle();
end;

-- properties

liveness "owed closes paid and the close-out over"
  phase = Input & forall c: channel_t do chan[c].owed = NotOwed endforall;
