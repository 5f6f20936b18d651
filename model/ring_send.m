-- TX event ring across a NoC reset

const
  DEPTH: 2;
  POINTER_MOD: 4;
  EPOCH_MOD: 2;
  UNKNOWN: 2;

type
  pointer_t: 0..POINTER_MOD-1;
  entry_t: 0..DEPTH-1;
  epoch_t: 0..EPOCH_MOD-1;
  value_t: 0..1;
  cell_t: 0..2;
  host_t: enum { H_IDLE, H_WRITE, H_COMMIT };
  sender_t: enum { S_IDLE, S_READ, S_ADVANCE };
  outcome_t: enum { NONE, ACCEPTED, REFUSED };

var
  -- TX buffer
  ring: array [entry_t] of cell_t;

  -- NoC domain
  noc_in_reset: boolean;
  host_reset_seen: boolean;
  read_pointer: pointer_t;
  write_gray_noc: pointer_t;
  sender: sender_t;
  send_entry: entry_t;

  -- host domain
  host_in_reset: boolean;
  noc_up: boolean;
  noc_down_seen: boolean;
  rise: boolean;
  noc_resets: epoch_t;
  write_pointer: pointer_t;
  read_gray_host: pointer_t;
  host: host_t;
  entry: entry_t;
  first_count: epoch_t;
  message: value_t;
  outcome: outcome_t;

  -- checker
  resets_enabled: boolean;
  queue: array [0..DEPTH-1] of value_t;
  queued: 0..DEPTH;
  expected: value_t;
  count_changes_in_command: 0..EPOCH_MOD-1;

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
  return (write_pointer + POINTER_MOD - binary(read_gray_host)) % POINTER_MOD >= DEPTH;
end;

-- NOC_RESETS as a RING read returns it
-- In the rise cycle of NOC_UP the register still holds the old count, so the read returns its next value.
function resets_read(): epoch_t;
begin
  if rise then
    return (noc_resets + 1) % EPOCH_MOD;
  endif;
  return noc_resets;
end;

procedure host_idle();
begin
  host := H_IDLE;
  undefine entry;
  undefine first_count;
  undefine message;
  undefine count_changes_in_command;
end;

procedure sender_idle();
begin
  sender := S_IDLE;
  undefine send_entry;
  undefine expected;
end;

procedure clear_queue();
begin
  queued := 0;
  undefine queue;
end;

-- end one host cycle
-- The count register takes the new value at the edge that ends the rise cycle.
procedure host_cycle();
begin
  if rise then
    rise := false;
    noc_down_seen := false;
    noc_resets := (noc_resets + 1) % EPOCH_MOD;
    if host != H_IDLE & first_count != noc_resets then
      count_changes_in_command := count_changes_in_command + 1;
    endif;
  endif;
end;

startstate
begin
  for e: entry_t do
    ring[e] := UNKNOWN;
  endfor;

  noc_in_reset := false;
  host_reset_seen := false;
  read_pointer := 0;
  write_gray_noc := 0;
  sender_idle();

  host_in_reset := false;
  noc_up := true;
  noc_down_seen := false;
  rise := false;
  noc_resets := 0;
  write_pointer := 0;
  read_gray_host := 0;
  host_idle();
  outcome := NONE;

  resets_enabled := true;
  clear_queue();
end;

-- host writer

rule "read status"
  host = H_IDLE & !host_in_reset & !full()
==>
begin
  host := H_WRITE;
  entry := write_pointer % DEPTH;
  first_count := resets_read();
  count_changes_in_command := 0;
  outcome := NONE;
  host_cycle();
end;

ruleset v: value_t do
  rule "write entry"
    host = H_WRITE
  ==>
  begin
    if sender = S_READ & send_entry = entry then
      error "host writes an entry that is being sent";
    endif;
    ring[entry] := v;
    message := v;
    host := H_COMMIT;
    host_cycle();
  end;
endruleset;

-- Refuse every command judged in the rise cycle. The count is compared with the register, which still holds the
-- old count there.
rule "commit"
  host = H_COMMIT
==>
begin
  if !noc_up | rise | first_count != noc_resets | full() then
    outcome := REFUSED;
  else
    if queued = DEPTH then
      error "commit into a full ring";
    endif;
    write_pointer := (write_pointer + 1) % POINTER_MOD;
    queue[queued] := message;
    queued := queued + 1;
    outcome := ACCEPTED;
  endif;
  host_idle();
  host_cycle();
end;

rule "idle host cycle"
  rise
==>
begin
  host_cycle();
end;

-- NoC sender

rule "decide slot"
  sender = S_IDLE & !noc_in_reset & !host_reset_seen & read_pointer != binary(write_gray_noc)
==>
begin
  if queued = 0 then
    error "entry sent that was not committed after the last NoC reset";
  endif;
  expected := queue[0];
  for i: 0..DEPTH-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
  send_entry := read_pointer % DEPTH;
  sender := S_READ;
end;

rule "read entry"
  sender = S_READ
==>
begin
  if ring[send_entry] != expected then
    error "stale or torn entry sent";
  endif;
  sender := S_ADVANCE;
end;

rule "advance"
  sender = S_ADVANCE
==>
begin
  read_pointer := (read_pointer + 1) % POINTER_MOD;
  sender_idle();
end;

-- pointer synchronizers, one Gray bit at a time

rule "write pointer crosses"
  !noc_in_reset & !host_reset_seen & write_gray_noc != gray(write_pointer)
==>
begin
  write_gray_noc := gray((binary(write_gray_noc) + 1) % POINTER_MOD);
end;

rule "read pointer crosses"
  noc_up & read_gray_host != gray(read_pointer)
==>
begin
  read_gray_host := gray((binary(read_gray_host) + 1) % POINTER_MOD);
end;

-- resets

-- Keep NoC resets out of the rise cycle, where one acts as it would one cycle later, and allow one count change
-- per command, so that the one-bit count never wraps inside a command.
rule "NoC reset"
  resets_enabled & !noc_in_reset & !rise
  & (host = H_IDLE | count_changes_in_command < EPOCH_MOD - 1)
==>
begin
  noc_in_reset := true;
  host_reset_seen := true;
  read_pointer := 0;
  write_gray_noc := 0;
  sender_idle();

  if noc_up then
    noc_down_seen := true;
  endif;
  noc_up := false;
  write_pointer := 0;
  read_gray_host := 0;
  clear_queue();
end;

rule "NoC release"
  noc_in_reset
==>
begin
  noc_in_reset := false;
end;

rule "NoC release crosses"
  !noc_up & !noc_in_reset & !host_in_reset
==>
begin
  noc_up := true;
  rise := noc_down_seen;
end;

rule "host reset"
  resets_enabled & !host_in_reset
==>
begin
  host_in_reset := true;
  noc_up := false;
  noc_down_seen := false;
  rise := false;
  noc_resets := 0;
  write_pointer := 0;
  read_gray_host := 0;
  host_idle();
  outcome := NONE;

  host_reset_seen := true;
  read_pointer := 0;
  write_gray_noc := 0;
  clear_queue();

  -- end the slot in progress
  -- Nothing read after the reset is sent, because the host may rewrite the entry after its release.
  sender_idle();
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
  | !noc_up | noc_in_reset | host_in_reset | host_reset_seen;

liveness "a commit is accepted"
  outcome = ACCEPTED;

liveness "a message is sent"
  sender = S_ADVANCE;

liveness "the ring drains"
  queued = 0 & sender = S_IDLE;
