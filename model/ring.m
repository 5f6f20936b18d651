-- RX event ring crossing

const
  DEPTH: 2;
  POINTER_MOD: 4;
  EPOCH_MOD: 2;
  UNKNOWN: 2;

type
  pointer_t: 0..POINTER_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  value_t: 0..1;
  cell_t: 0..2;
  writer_t: enum { W_IDLE, W_WORD0, W_WORD1, W_STAMP, W_COMMIT };
  reader_t: enum { R_IDLE, R_WORD0, R_WORD1, R_STAMP, R_POP };
  outcome_t: enum { NONE, ACCEPTED, REFUSED };

var
  -- NoC domain
  noc_in_reset: boolean;
  host_reset_seen: boolean;
  write_pointer: pointer_t;
  read_gray_noc: pointer_t;
  writer: writer_t;
  message: value_t;
  complete: boolean;
  ring: array [0..DEPTH-1] of array [0..2] of cell_t;

  -- host domain
  host_in_reset: boolean;
  noc_reset_seen: boolean;
  read_pointer: pointer_t;
  write_gray_host: pointer_t;
  epoch: epoch_t;
  reader: reader_t;
  first_epoch: epoch_t;
  first_word: cell_t;
  whole_read: boolean;
  outcome: outcome_t;

  -- checker
  resets_enabled: boolean;
  queue: array [0..DEPTH-1] of value_t;
  queued: 0..DEPTH;
  reset_in_read: boolean;
  noc_resets_in_read: 0..EPOCH_MOD-1;

function gray(p: pointer_t): pointer_t;
begin
  switch p
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  else return 2;
  endswitch;
end;

function binary(g: pointer_t): pointer_t;
begin
  switch g
  case 0: return 0;
  case 1: return 1;
  case 3: return 2;
  else return 3;
  endswitch;
end;

function full(): boolean;
begin
  return (write_pointer + POINTER_MOD - binary(read_gray_noc)) % POINTER_MOD >= DEPTH;
end;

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

procedure reader_idle();
begin
  reader := R_IDLE;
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

procedure clear_queue();
begin
  queued := 0;
  undefine queue;
end;

startstate
begin
  noc_in_reset := false;
  host_reset_seen := false;
  write_pointer := 0;
  read_gray_noc := 0;
  writer_idle();
  for e: 0..DEPTH-1 do
    for i: 0..2 do
      ring[e][i] := UNKNOWN;
    endfor;
  endfor;

  host_in_reset := false;
  noc_reset_seen := false;
  read_pointer := 0;
  write_gray_host := 0;
  epoch := 0;
  reader_idle();
  outcome := NONE;
  noc_resets_in_read := 0;

  resets_enabled := true;
  clear_queue();
  reset_in_read := false;
  noc_resets_in_read := 0;
end;

-- NoC writer

ruleset v: value_t; whole: boolean do
  rule "start message"
    writer = W_IDLE & !noc_in_reset & !host_reset_seen
  ==>
  begin
    -- drop and count on full
    if !full() then
      message := v;
      complete := whole;
      writer := W_WORD0;
    endif;
  end;
endruleset;

rule "write entry"
  writer = W_WORD0 | writer = W_WORD1 | writer = W_STAMP
==>
var
  entry: 0..DEPTH-1;
begin
  entry := write_pointer % DEPTH;
  switch writer
  case W_WORD0:
    ring[entry][0] := message;
    writer := W_WORD1;
  case W_WORD1:
    if complete then
      ring[entry][1] := message;
    endif;
    writer := W_STAMP;
  case W_STAMP:
    ring[entry][2] := message;
    writer := W_COMMIT;
  else
    error "entry write in a state that writes nothing";
  endswitch;
end;

rule "commit"
  writer = W_COMMIT
==>
begin
  if complete & !host_reset_seen then
    if queued = DEPTH then
      error "commit into a full ring";
    endif;
    write_pointer := (write_pointer + 1) % POINTER_MOD;
    queue[queued] := message;
    queued := queued + 1;
  endif;
  writer_idle();
end;

-- pointer synchronizers, one Gray bit at a time

rule "write pointer crosses"
  !host_in_reset & !noc_reset_seen & write_gray_host != gray(write_pointer)
==>
begin
  write_gray_host := gray((binary(write_gray_host) + 1) % POINTER_MOD);
end;

rule "read pointer crosses"
  !noc_in_reset & !host_reset_seen & read_gray_noc != gray(read_pointer)
==>
begin
  read_gray_noc := gray((binary(read_gray_noc) + 1) % POINTER_MOD);
end;

-- host reader

rule "read status"
  reader = R_IDLE & !host_in_reset & !noc_reset_seen
  & binary(write_gray_host) != read_pointer
==>
begin
  outcome := NONE;
  first_epoch := epoch;
  reset_in_read := false;
  noc_resets_in_read := 0;
  reader := R_WORD0;
end;

ruleset collide: boolean do
  rule "read entry word"
    reader = R_WORD0 | reader = R_WORD1 | reader = R_STAMP
  ==>
  var
    cell: 0..2;
    value: cell_t;
  begin
    switch reader
    case R_WORD0: cell := 0;
    case R_WORD1: cell := 1;
    else cell := 2;
    endswitch;
    if next_write() = cell & write_pointer % DEPTH = read_pointer % DEPTH then
      if !reset_in_read then
        error "host reads an entry that is being written";
      endif;
      if collide then
        value := UNKNOWN;
      else
        value := ring[read_pointer % DEPTH][cell];
      endif;
    else
      value := ring[read_pointer % DEPTH][cell];
    endif;
    if cell = 0 then
      first_word := value;
      whole_read := true;
    elsif value != first_word then
      whole_read := false;
    endif;
    switch reader
    case R_WORD0: reader := R_WORD1;
    case R_WORD1: reader := R_STAMP;
    else reader := R_POP;
    endswitch;
  end;
endruleset;

-- The pop carries the reset count read with the status, so a pop across a NoC reset is refused.
rule "pop"
  reader = R_POP
==>
begin
  if noc_reset_seen | epoch != first_epoch | binary(write_gray_host) = read_pointer then
    outcome := REFUSED;
  else
    assert whole_read & first_word != UNKNOWN "torn or unknown entry accepted";
    assert queued > 0 "entry accepted that was never committed";
    assert first_word = queue[0] "entry accepted out of order or after a lost message";
    for i: 0..DEPTH-2 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    read_pointer := (read_pointer + 1) % POINTER_MOD;
    outcome := ACCEPTED;
  endif;
  reader_idle();
end;

-- resets

rule "NoC reset"
  resets_enabled & !noc_in_reset
  & (reader = R_IDLE | noc_resets_in_read < EPOCH_MOD - 1)
==>
begin
  if reader != R_IDLE then
    noc_resets_in_read := noc_resets_in_read + 1;
  endif;
  noc_in_reset := true;
  host_reset_seen := true;
  write_pointer := 0;
  read_gray_noc := 0;
  writer_idle();

  noc_reset_seen := true;
  read_pointer := 0;
  write_gray_host := 0;
  clear_queue();
  reset_in_read := true;
end;

rule "NoC release"
  noc_in_reset
==>
begin
  noc_in_reset := false;
end;

rule "NoC release crosses"
  noc_reset_seen & !noc_in_reset & !host_in_reset
==>
begin
  noc_reset_seen := false;
  epoch := (epoch + 1) % EPOCH_MOD;
end;

rule "host reset"
  resets_enabled & !host_in_reset
==>
begin
  host_in_reset := true;
  noc_reset_seen := true;
  read_pointer := 0;
  write_gray_host := 0;
  epoch := 0;
  reader_idle();
  outcome := NONE;
  noc_resets_in_read := 0;

  host_reset_seen := true;
  write_pointer := 0;
  read_gray_noc := 0;
  if writer != W_IDLE then
    complete := false;
  endif;
  clear_queue();
  reset_in_read := true;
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

invariant "pointers at most one ring apart"
  (write_pointer + POINTER_MOD - read_pointer) % POINTER_MOD <= DEPTH
  | noc_in_reset | host_in_reset | host_reset_seen | noc_reset_seen;

liveness "an entry is accepted"
  outcome = ACCEPTED;

liveness "the ring drains"
  queued = 0 & writer = W_IDLE;
