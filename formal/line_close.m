const
  LINE: 8;
  CLAIM: 4;
  WORDS: 8;
  -- burst control words at least this many words apart (BurstShort of 32 bytes)
  GAP: 5;
  -- a channel's pointer advances at most WORDS * n + SLACK segments in n cycles
  SLACK: 5;
  -- a pass reaches the owed line, the current line and one line taken in its cycle
  REACH: 24;

  -- faults that make model-faults must see fail
  FAULT: 0;
  OWED_LEFT_TO_MAINTENANCE: 1;

type
  word_t: 0..WORDS;
  since_t: 0..GAP - 1;
  pointer_t: 0..REACH;
  reserve_t: 0..CLAIM;
  window_t: -WORDS..SLACK;
  link_t: enum { NoBurst, BurstOpened, BurstData };

var
  -- link as sent
  word: word_t;
  since: since_t;
  link: link_t;
  tracked_burst: boolean;
  link_open: boolean;

  -- write side, one channel
  open: boolean;
  pointer: pointer_t;
  reserve: reserve_t;

  -- this cycle
  active: boolean;
  owed: boolean;
  -- Largest advance less WORDS a cycle over any run of cycles that ends in this
  -- one. The bound holds while it stays at most SLACK.
  window: window_t;

function closable(line: 0..1): boolean;
begin
  return pointer >= LINE * (line + 1)
         & (!open | pointer + reserve > LINE * (line + 1));
end;

procedure close_line();
begin
  pointer := pointer - LINE;
end;

procedure advance(segments: 0..CLAIM);
begin
  assert window + segments <= SLACK "pointer advanced more than 8n + SLACK segments in n cycles";
  assert pointer + segments <= REACH "pointer beyond the lines that a pass reaches";
  window := window + segments;
  pointer := pointer + segments;
  active := true;
end;

procedure start_packet();
begin
  assert pointer + CLAIM <= REACH "claim beyond the lines that a pass reaches";
  open := true;
  reserve := CLAIM;
  active := true;
end;

procedure take_word();
begin
  advance(1);
  if reserve > 0 then
    reserve := reserve - 1;
  endif;
end;

-- good or error end, an error close takes the same claim
procedure end_packet();
begin
  advance(reserve);
  open := false;
  undefine reserve;
end;

procedure next_word();
begin
  word := word + 1;
  if since < GAP - 1 then
    since := since + 1;
  endif;
end;

procedure end_cycle();
begin
  if window > 0 then
    window := window - WORDS;
  else
    window := -WORDS;
  endif;
  active := false;
  owed := closable(0);
  word := 0;
end;

ruleset segment: 0..LINE - 1 do
startstate
begin
  word := 0;
  since := GAP - 1;
  link := NoBurst;
  tracked_burst := false;
  link_open := false;
  open := false;
  pointer := segment;
  undefine reserve;
  active := false;
  owed := false;
  window := -WORDS;
end;
endruleset;

-- link words within the packet rules

rule "data word"
  word < WORDS & link != NoBurst
==>
begin
  if tracked_burst & open then
    take_word();
  endif;
  link := BurstData;
  next_word();
end;

ruleset eop: boolean do
rule "idle control word"
  word < WORDS & link != BurstOpened & (eop -> link = BurstData)
==>
begin
  if eop & tracked_burst then
    link_open := false;
    if open then
      end_packet();
    endif;
  endif;
  link := NoBurst;
  tracked_burst := false;
  next_word();
end;
endruleset;

ruleset tracked: boolean; sop: boolean; eop: boolean; disabled: boolean do
rule "burst control word"
  word < WORDS
  & since = GAP - 1
  & link != BurstOpened & (eop -> link = BurstData)
  & (tracked -> sop = !(link_open & !(eop & tracked_burst)))
  & (!tracked -> !sop & !disabled)
==>
begin
  if eop & tracked_burst then
    link_open := false;
    if open then
      end_packet();
    endif;
  endif;

  tracked_burst := tracked;
  if tracked then
    if sop then
      link_open := true;
    endif;
    if disabled then
      if open then
        end_packet();
      endif;
    elsif sop then
      start_packet();
    endif;
  endif;

  link := BurstOpened;
  next_word();
  since := 0;
end;
endruleset;

rule "empty cycle"
  word = 0
==>
begin
  word := WORDS;
end;

-- the link goes on unseen, so the model lets the next burst control word come at once
rule "alignment lost"
  word = 0
==>
begin
  if open then
    end_packet();
  endif;
  link := NoBurst;
  tracked_burst := false;
  since := GAP - 1;
  word := WORDS;
end;

-- one close a cycle, by the channel's own pass or by the maintenance slot

ruleset maintenance: boolean do
rule "cycle end"
  word = WORDS & (active -> !maintenance)
==>
begin
  if active then
    if closable(0) & !(FAULT = OWED_LEFT_TO_MAINTENANCE & owed) then
      close_line();
    endif;
  elsif maintenance & closable(0) then
    close_line();
  endif;
  end_cycle();
end;
endruleset;

ruleset segment: 0..LINE - 1 do
rule "flush"
  word = WORDS & !active & !open & pointer < LINE
==>
begin
  pointer := segment;
  end_cycle();
end;
endruleset;

-- properties

invariant "at most one close owed"
  word = 0 -> !closable(1);

invariant "pointer and claim within two lines after each cycle"
  word = 0 -> pointer <= 2 * LINE & (!open | pointer + reserve <= 2 * LINE);

cover "two lines passed in one cycle"
  word = WORDS & active & closable(1);

cover "owed close met by the next pass"
  word = WORDS & active & owed;

cover "owed close waiting for the maintenance slot"
  word = WORDS & !active & owed;

cover "pass reaching a line taken in its cycle"
  word = WORDS & active & (pointer > 2 * LINE | (open & pointer + reserve > 2 * LINE));

cover "advance of 8n + 1 segments in n cycles"
  window = 1;
