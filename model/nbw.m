-- NBW state port crossing

const
  COUNT_MOD: 4;
  EPOCH_MOD: 2;
  HOLD: 2;
  MESSAGES_PER_READ: 1;
  UNKNOWN: 2;

type
  count_t: 0..COUNT_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  value_t: 0..1;
  cell_t: 0..2;
  writer_t: enum { W_IDLE, W_WORD0, W_WORD1, W_STAMP, W_COMMIT };
  reader_t: enum { R_IDLE, R_COUNT1, R_WORD0, R_WORD1, R_STAMP, R_COUNT2 };
  outcome_t: enum { NONE, ACCEPTED, REFUSED };

var
  -- NoC domain
  noc_in_reset: boolean;
  host_reset_seen: boolean;
  counter: count_t;
  writer: writer_t;
  message: value_t;
  complete: boolean;
  buffer: array [0..2] of cell_t;

  -- host domain
  host_in_reset: boolean;
  release1: boolean;
  release2: boolean;
  sync1: count_t;
  sync2: count_t;
  epoch: epoch_t;
  reader: reader_t;
  hold: 0..HOLD;
  first_count: count_t;
  first_epoch: epoch_t;
  first_word: cell_t;
  whole_read: boolean;
  outcome: outcome_t;

  -- checker
  resets_enabled: boolean;
  committed: boolean;
  current: value_t;
  allowed: array [value_t] of boolean;
  started: 0..MESSAGES_PER_READ;
  noc_resets_in_read: 0..EPOCH_MOD-1;

-- cell that the writer stores at its next step, or 3
function next_write(): 0..3;
begin
  switch writer
  case W_WORD0: return 0;
  case W_WORD1: if complete then return 1; endif; return 3;
  case W_STAMP: return 2;
  else return 3;
  endswitch;
end;

procedure clear_allowed();
begin
  for v: value_t do
    allowed[v] := false;
  endfor;
end;

procedure reader_idle();
begin
  reader := R_IDLE;
  undefine hold;
  undefine first_count;
  undefine first_epoch;
  undefine first_word;
  undefine whole_read;
end;

procedure writer_idle();
begin
  writer := W_IDLE;
  undefine message;
  undefine complete;
end;

-- finish a held counter read
procedure count_done(value: count_t);
begin
  if !release2 then
    outcome := REFUSED;
    reader_idle();
  elsif reader = R_COUNT1 then
    first_count := value;
    first_epoch := epoch;
    reader := R_WORD0;
  elsif reader = R_COUNT2 then
    if value = first_count & value % 2 = 0 & epoch = first_epoch then
      assert whole_read & first_word != UNKNOWN "torn or unknown message accepted";
      assert allowed[first_word] "message accepted that was not committed during the read";
      outcome := ACCEPTED;
    else
      outcome := REFUSED;
    endif;
    reader_idle();
  else
    error "counter value without a counter read";
  endif;
end;

startstate
begin
  noc_in_reset := false;
  host_reset_seen := false;
  counter := 1;
  writer_idle();
  for i: 0..2 do
    buffer[i] := UNKNOWN;
  endfor;

  host_in_reset := false;
  release1 := true;
  release2 := true;
  sync1 := 1;
  sync2 := 1;
  epoch := 0;
  reader_idle();
  outcome := NONE;

  resets_enabled := true;
  committed := false;
  undefine current;
  clear_allowed();
  started := 0;
  noc_resets_in_read := 0;
end;

-- NoC writer

ruleset v: value_t; whole: boolean do
  rule "start message"
    writer = W_IDLE & !noc_in_reset & !host_reset_seen
    & (reader = R_IDLE | started < MESSAGES_PER_READ)
  ==>
  begin
    if counter % 2 = 0 then
      counter := (counter + 1) % COUNT_MOD;
    endif;
    message := v;
    complete := whole;
    writer := W_WORD0;
    if reader != R_IDLE then
      started := started + 1;
    endif;
  end;
endruleset;

rule "write word"
  writer = W_WORD0 | writer = W_WORD1
==>
begin
  if counter % 2 = 0 then
    error "word written while the counter is even";
  endif;
  switch writer
  case W_WORD0:
    buffer[0] := message;
    writer := W_WORD1;
  case W_WORD1:
    if complete then
      buffer[1] := message;
    endif;
    writer := W_STAMP;
  else
    error "word step in a state that writes no word";
  endswitch;
end;

rule "write timestamp"
  writer = W_STAMP
==>
begin
  buffer[2] := message;
  writer := W_COMMIT;
end;

rule "commit"
  writer = W_COMMIT
==>
begin
  if counter % 2 = 0 then
    error "commit without a message start";
  endif;
  if complete & !host_reset_seen then
    counter := (counter + 1) % COUNT_MOD;
    committed := true;
    current := message;
    allowed[message] := true;
  endif;
  writer_idle();
end;

-- host clock edge

ruleset step: boolean; collide: boolean do
  rule "host clock edge"
    !host_in_reset
  ==>
  var
    cell: 0..3;
    value: cell_t;
  begin
    -- advance the synchronizers
    if release2 then
      sync2 := sync1;
      sync1 := counter;
    else
      sync1 := 1;
      sync2 := 1;
    endif;
    if !release2 & release1 then
      epoch := (epoch + 1) % EPOCH_MOD;
    endif;
    release2 := release1;
    release1 := !noc_in_reset;

    -- step the reader
    switch reader
    case R_IDLE:
      if step then
        reader := R_COUNT1;
        outcome := NONE;
        hold := HOLD;
        clear_allowed();
        if committed then
          allowed[current] := true;
        endif;
        started := 0;
        noc_resets_in_read := 0;
        if hold = 0 then
          count_done(sync2);
        endif;
      endif;
    case R_COUNT1, R_COUNT2:
      if hold > 0 then
        hold := hold - 1;
      endif;
      if hold = 0 then
        count_done(sync2);
      endif;
    case R_WORD0, R_WORD1, R_STAMP:
      if step then
        switch reader
        case R_WORD0: cell := 0;
        case R_WORD1: cell := 1;
        else cell := 2;
        endswitch;
        if collide & next_write() = cell then
          value := UNKNOWN;
        else
          value := buffer[cell];
        endif;
        if cell = 0 then
          first_word := value;
          whole_read := true;
        elsif value != first_word then
          whole_read := false;
        endif;
        if reader = R_STAMP then
          reader := R_COUNT2;
          hold := HOLD;
          if hold = 0 then
            count_done(sync2);
          endif;
        elsif reader = R_WORD0 then
          reader := R_WORD1;
        else
          reader := R_STAMP;
        endif;
      endif;
    else
      error "host edge in an unknown reader state";
    endswitch;
  end;
endruleset;

-- resets

rule "NoC reset"
  resets_enabled & !noc_in_reset
  & (reader = R_IDLE | noc_resets_in_read < EPOCH_MOD - 1)
==>
begin
  noc_in_reset := true;
  host_reset_seen := true;
  counter := 1;
  writer_idle();
  release1 := false;
  release2 := false;
  sync1 := 1;
  sync2 := 1;
  committed := false;
  undefine current;
  clear_allowed();
  if reader != R_IDLE then
    noc_resets_in_read := noc_resets_in_read + 1;
  endif;
end;

rule "NoC release"
  noc_in_reset
==>
begin
  noc_in_reset := false;
end;

rule "host reset"
  resets_enabled & !host_in_reset
==>
begin
  host_in_reset := true;
  reader_idle();
  outcome := NONE;
  release1 := false;
  release2 := false;
  sync1 := 1;
  sync2 := 1;
  epoch := 0;
  started := 0;
  noc_resets_in_read := 0;

  host_reset_seen := true;
  counter := 1;
  if writer != W_IDLE then
    complete := false;
  endif;
  committed := false;
  undefine current;
  clear_allowed();
end;

rule "host release"
  host_in_reset
==>
begin
  host_in_reset := false;
end;

rule "host release crosses"
  host_reset_seen & !host_in_reset & !noc_in_reset
==>
begin
  host_reset_seen := false;
end;

rule "resets end"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- properties

invariant "counter odd during a message"
  writer = W_IDLE | counter % 2 = 1;

invariant "crossing held while the NoC is in reset"
  !noc_in_reset | (!release2 & sync2 = 1);

liveness "a read is accepted"
  outcome = ACCEPTED;
