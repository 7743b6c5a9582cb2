const
  LATENCY: 3;
  CENTRAL: 5;
  NUMBERS: 16;
  WARM: 15;

  NO_FAULT: 0;
  LOST_SKID: 1;
  SHORT_CREDIT: 2;
  EAGER_LOAD: 3;
  FAULT: NO_FAULT;

type
  number: 0..NUMBERS - 1;
  stage: 1..LATENCY;

  read: record
    valid: boolean;
    beat: boolean;
    number: number;
  end;

var
  -- read port
  start_seen: boolean;
  start_odd: boolean;
  first: boolean;
  issued: number;
  pipe: array [stage] of read;

  -- central buffer
  central: array [0..CENTRAL - 1] of number;
  filled: 0..CENTRAL;

  -- skid and output registers
  skid_valid: boolean;
  skid: number;
  out_valid: boolean;
  out: number;

  -- checker
  since: 0..2;
  expect: number;
  waiting: boolean;
  streak: 0..WARM;

procedure clear_pipe();
begin
  for k: stage do
    pipe[k].valid := false;
    undefine pipe[k].beat;
    undefine pipe[k].number;
  end;
end;

procedure clear_central();
begin
  filled := 0;
  for k: 0..CENTRAL - 1 do
    undefine central[k];
  end;
end;

function next_number(value: number): number;
begin
  return (value + 1) % NUMBERS;
end;

procedure cycle(ready: boolean; available: boolean; start: boolean; odd: boolean);
var
  taken: boolean;
  used: 0..CENTRAL + LATENCY;
  read_go: boolean;
  head_valid: boolean;
  accept: boolean;
  load: boolean;
  leaving: read;
begin
  -- radio
  taken := out_valid & ready;
  if start then
    since := 0;
    expect := 0;
  end;
  if since = 2 then
    if out_valid then
      assert out = expect "beat out of order";
    end;
    if waiting then
      assert out_valid "beat withdrawn without ready";
    end;
    if taken then
      expect := next_number(expect);
    end;
  end;
  if since = 2 & ready & available & !start then
    if streak = WARM then
      assert taken "slower than one beat a cycle";
      cover "beat a cycle after warming up" taken;
    else
      streak := streak + 1;
    end;
  else
    streak := 0;
  end;
  waiting := since = 2 & out_valid & !ready;

  -- read decision
  used := filled;
  for k: stage do
    if pipe[k].valid & pipe[k].beat then
      used := used + 1;
    end;
  end;
  if FAULT = SHORT_CREDIT then
    used := filled;
  end;
  read_go := available & !start_seen & used < CENTRAL;

  -- port
  head_valid := filled > 0;
  accept := head_valid & !skid_valid;
  if FAULT = LOST_SKID then
    accept := head_valid;
  end;
  load := ready | !out_valid | FAULT = EAGER_LOAD;
  if load then
    out_valid := skid_valid | accept;
    if skid_valid then
      out := skid;
    elsif accept then
      out := central[0];
    else
      undefine out;
    end;
  end;
  if !skid_valid & accept & !load then
    skid := central[0];
  end;
  skid_valid := (skid_valid | accept) & !load;
  if !skid_valid then
    undefine skid;
  end;
  if accept then
    for k: 0..CENTRAL - 2 do
      if k + 1 < filled then
        central[k] := central[k + 1];
      else
        undefine central[k];
      end;
    end;
    undefine central[CENTRAL - 1];
    filled := filled - 1;
  end;

  cover "beat parked in the skid register" skid_valid;
  cover "central buffer full" filled = CENTRAL;
  cover "first read of an odd replay" read_go & first;

  -- pipeline
  leaving := pipe[LATENCY];
  if leaving.valid & leaving.beat then
    if filled = CENTRAL then
      error "central buffer overflow";
    end;
    central[filled] := leaving.number;
    filled := filled + 1;
  end;
  for k := LATENCY to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  undefine pipe[1];
  pipe[1].valid := read_go;
  if read_go then
    pipe[1].beat := !first;
    pipe[1].number := issued;
    if !first then
      issued := next_number(issued);
    end;
    first := false;
  end;

  -- start accepted in the next cycle, with no read
  if start_seen then
    clear_pipe();
    clear_central();
    skid_valid := false;
    undefine skid;
    out_valid := false;
    undefine out;
    issued := 0;
    first := start_odd;
  end;
  start_seen := start;
  undefine start_odd;
  if start then
    start_odd := odd;
  end;
  if since < 2 then
    since := since + 1;
  end;
end;

startstate
begin
  start_seen := false;
  undefine start_odd;
  first := false;
  issued := 0;
  clear_pipe();
  clear_central();
  skid_valid := false;
  undefine skid;
  out_valid := false;
  undefine out;
  since := 2;
  expect := 0;
  waiting := false;
  streak := 0;
end;

ruleset ready: boolean; available: boolean; start: boolean; odd: boolean do
rule "cycle"
  start | !odd
==>
begin
  cycle(ready, available, start, odd);
end;
end;
