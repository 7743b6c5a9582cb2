const
  BANKS: 2;
  ROWS: 2;
  WORDS: BANKS * ROWS;
  RING: 2 * WORDS;
  SPAN: 2 * RING;
  WORD_SPAN: SPAN / 2;
  GUARD: 0;
  WINDOW: RING - GUARD;
  COUNT_LIMIT: RING;
  DEPTH: 3;
  PATIENCE: 3;
  DEEP: 5;

  -- Switches for the variants of suite.sh. The shipped model follows the
  -- specification, with the gap after a start, every check on and FAULT at
  -- NO_FAULT.
  GAP: true;
  PRIORITY: false;
  CHECK_WAIT: true;
  CHECK_LOSS: true;
  CHECK_MEMORY: true;

  NO_FAULT: 0;
  SWAPPED_HALVES: 1;
  KEPT_BEATS: 2;
  IGNORED_GRANT: 3;
  EARLY_OVERRUN: 4;
  LATE_OVERRUN: 5;
  ANY_POINTER: 6;
  NO_COUNT: 7;
  LATE_WORDS: 8;
  LOOSE_CREDIT: 9;
  TIGHT_CREDIT: 10;
  LONG_ERROR: 11;
  STRAY_START: 12;
  DROPPED_BEAT: 13;
  BLIND_ARBITER: 14;
  WIDE_WINDOW: 15;
  NEAR_START_CHECK: 16;
  ERROR_AFTER_RELEASE: 17;
  KEPT_AFTER_ERROR: 18;
  FAULT: NO_FAULT;

  SCENARIO: 0;
  CLOCK_LIMIT: 2 * SPAN;
  START_CHOICES: SPAN;

type
  pointer: 0..SPAN - 1;
  sample: 0..SPAN;
  word_index: 0..WORD_SPAN - 1;
  word: 0..WORD_SPAN;
  slot: 0..WORDS - 1;
  fill: 0..DEPTH;
  radio: enum { BLE, WIFI };
  grant_event: enum { HOLD, RELEASE, GRANT_BLE, GRANT_WIFI };
  port_event: enum { NONE, START, UNGRANTED_START };
  phase: enum { IDLE, RUNNING, ENDED };

  beat: record
    low: sample;
    high: sample;
  end;

var
  clock: 0..CLOCK_LIMIT;

  -- writer
  now: pointer;
  count: 0..COUNT_LIMIT;
  pending: record
    valid: boolean;
    word: word_index;
    waited: boolean;
  end;
  memory: array [slot] of word;

  -- arbiter and registered pins
  granted: boolean;
  holder: radio;
  start_seen: boolean;
  start_pointer: pointer;
  start_good: boolean;

  -- read port
  replay: record
    active: boolean;
    failed: boolean;
    radio: radio;
    next: word_index;
    deliver: pointer;
    odd: boolean;
    first: boolean;
    hold: sample;
  end;
  read: record
    valid: boolean;
    data: word;
    first: boolean;
  end;
  buffer: array [0..DEPTH - 1] of beat;
  filled: fill;

  -- checker
  expect: record
    state: phase;
    next: pointer;
    outside: boolean;
    since: 0..3;
    taken: boolean;
    waiting: boolean;
    stall: 0..PATIENCE;
    written: 0..WORDS;
  end;

function slot_of(index: word_index): slot;
begin
  return (index % BANKS) + BANKS * ((index / BANKS) % ROWS);
end;

function bank_of(index: word_index): 0..BANKS - 1;
begin
  return index % BANKS;
end;

function age(position: pointer): pointer;
begin
  return (now + SPAN - position) % SPAN;
end;

function successor(position: pointer): pointer;
begin
  return (position + 1) % SPAN;
end;

function low_half(data: word): sample;
begin
  if data = WORD_SPAN then
    return SPAN;
  end;
  return 2 * data;
end;

function high_half(data: word): sample;
begin
  if data = WORD_SPAN then
    return SPAN;
  end;
  return 2 * data + 1;
end;

function window(): 0..COUNT_LIMIT;
begin
  if count < WINDOW then
    return count;
  end;
  return WINDOW;
end;

function design_window(): 0..COUNT_LIMIT + 1;
begin
  if FAULT = NO_COUNT then
    return WINDOW;
  end;
  if FAULT = WIDE_WINDOW then
    return window() + 1;
  end;
  return window();
end;

-- A word is readable once it is in the SRAM. Its first sample is then at
-- least two samples behind now. Distances past the ring plus the packing
-- slack mean the word is ahead of now or long gone, not written.
function written(index: word_index): boolean;
var distance: pointer;
begin
  distance := age(2 * index);
  return distance >= 2 & distance <= RING + 2
       & !(pending.valid & pending.word = index);
end;

function readable(index: word_index): boolean;
begin
  if FAULT = LATE_WORDS then
    return written(index) & age(2 * index) >= 4;
  end;
  return written(index);
end;

function newest_written(): word_index;
var lag: 1..2;
begin
  lag := 1;
  if pending.valid then
    lag := 2;
  end;
  return (now / 2 + WORD_SPAN - lag) % WORD_SPAN;
end;

function expected_word(position: slot): word;
var newest: word_index; distance: 0..WORDS - 1;
begin
  newest := newest_written();
  distance := (newest + WORD_SPAN - position) % WORDS;
  if distance >= expect.written then
    return WORD_SPAN;
  end;
  return (newest + WORD_SPAN - distance) % WORD_SPAN;
end;

procedure clear_buffer();
begin
  filled := 0;
  for i: 0..DEPTH - 1 do
    undefine buffer[i];
  end;
end;

procedure clear_replay();
begin
  replay.active := false;
  undefine replay.next;
  undefine replay.deliver;
  undefine replay.odd;
  undefine replay.first;
  undefine replay.hold;
end;

procedure clear_read();
begin
  read.valid := false;
  undefine read.data;
  undefine read.first;
end;

procedure cycle(sample_valid: boolean; ready: boolean; arbiter: grant_event;
                port: port_event; start_at: pointer);
var
  start_pin: boolean;
  design_start: boolean;
  start_fits: boolean;
  start_accepted: boolean;
  release: boolean;
  offered: boolean;
  accepted: boolean;
  head: beat;
  available: boolean;

  loading: boolean;
  port_active: boolean;
  port_next: word_index;
  port_deliver: pointer;
  port_odd: boolean;
  port_first: boolean;
  port_credit: 0..DEPTH + 1;
  check_at: pointer;
  overrun: boolean;
  reported: boolean;
  due: boolean;
  wanted: boolean;
  conflict: boolean;
  read_go: boolean;
  write_go: boolean;
  read_data: word;
  landing: beat;
  upper: sample;
begin
  -- pins
  start_pin := port = START;
  design_start := start_pin | (port = UNGRANTED_START & FAULT = STRAY_START);

  -- The start check uses now and the count of the pin cycle. Made one cycle
  -- later, it would pass a pointer one sample ahead of now.
  start_fits := age(start_at) <= window();
  start_accepted := age(start_at) <= design_window() | FAULT = ANY_POINTER;
  if FAULT = NEAR_START_CHECK then
    start_accepted := age(start_at) != SPAN - 1;
  end;
  release := arbiter = RELEASE;
  offered := filled > 0;
  accepted := offered & ready;
  if offered then
    head := buffer[0];
  end;

  -- replay seen by the read port
  loading := start_seen;
  port_active := false;
  port_credit := 0;
  if loading then
    port_active := start_good;
    if start_good then
      port_next := start_pointer / 2;
      port_deliver := start_pointer;
      port_odd := start_pointer % 2 = 1;
      port_first := port_odd;
    end;
    if FAULT = KEPT_BEATS then
      port_credit := filled;
    end;
  elsif replay.active then
    port_active := true;
    port_next := replay.next;
    port_deliver := replay.deliver;
    port_odd := replay.odd;
    port_first := replay.first;
    port_credit := filled;
    if read.valid & !read.first then
      port_credit := port_credit + 1;
    end;
  end;

  -- window
  overrun := false;
  wanted := false;
  if port_active then
    check_at := port_deliver;
    if FAULT = LATE_OVERRUN then
      check_at := 2 * port_next;
      if port_first then
        check_at := check_at + 1;
      end;
    end;
    if FAULT = EARLY_OVERRUN then
      overrun := age(check_at) + 1 > design_window();
    else
      overrun := age(check_at) > design_window();
    end;
    if !overrun & readable(port_next) & !(loading & GAP) then
      if FAULT = LOOSE_CREDIT then
        wanted := port_first | port_credit <= DEPTH;
      elsif FAULT = TIGHT_CREDIT then
        wanted := port_first | port_credit + 1 < DEPTH;
      else
        wanted := port_first | port_credit < DEPTH;
      end;
    end;
  end;
  -- A grant lost in the same cycle ends the replay without rp_err.
  reported := !release & ((loading & !start_good) | overrun);
  cover "overrun of a running replay" overrun & !loading;
  cover "overrun at the first read" overrun & loading;

  -- rp_err is raised exactly when the next beat leaves the window
  due := false;
  if expect.state = RUNNING & !release & !(replay.failed & expect.since >= 2) then
    due := expect.outside;
    if !due then
      due := age(expect.next) > window();
    end;
  end;
  assert !reported | due "rp_err without cause";
  assert reported | !due "rp_err missing";

  -- consumer
  cover "restart by the same radio"
    start_pin & expect.state = RUNNING & expect.since = 3;
  cover "grant taken during a replay"
    release & expect.state = RUNNING & expect.since = 3;
  cover "start without the grant" port = UNGRANTED_START;
  if start_pin then
    expect.since := 0;
    expect.state := RUNNING;
    expect.outside := !start_fits;
    expect.taken := false;
    expect.stall := 0;
    undefine expect.next;
    if start_fits then
      expect.next := start_at;
    end;
    cover "start older than the count" !start_fits & count < WINDOW;
    cover "start older than the window"
      age(start_at) > WINDOW & age(start_at) <= RING + 2;
    cover "start ahead of now" age(start_at) = SPAN - 1;
    cover "start at now" age(start_at) = 0;
  end;
  if offered then
    assert granted & replay.radio = holder "beat on a port without the grant";
  end;
  if replay.failed then
    assert granted & replay.radio = holder "rp_err on a port without the grant";
  end;
  -- Beats and rp_err in the cycle of rp_start and the next belong to the old
  -- replay and are not checked.
  available := false;
  if expect.since >= 2 then
    if replay.failed then
      assert expect.state = RUNNING "rp_err without a replay";
      expect.state := ENDED;
      undefine expect.next;
      undefine expect.outside;
    end;
    if offered then
      assert expect.state = RUNNING "beat without a replay";
      assert head.low = expect.next & head.high = successor(expect.next)
        "beat carries wrong samples";
    end;
    if expect.waiting & expect.since = 3 & granted & !replay.failed then
      assert offered "beat withdrawn without ready";
    end;
    if accepted then
      cover "realigned beat accepted" expect.next % 2 = 1;
      cover "beat accepted while caught up" age(expect.next) <= 3;
      cover "beat accepted at the window edge" age(expect.next) = window();
      expect.next := (expect.next + 2) % SPAN;
      expect.taken := true;
    elsif expect.state = RUNNING & !expect.outside & ready then
      available := written(successor(expect.next) / 2);
      if expect.taken then
        assert age(expect.next) <= DEEP "replay slower than one beat a cycle";
      end;
    end;
  end;
  expect.waiting := offered & !accepted;

  -- progress
  if available then
    assert expect.stall < PATIENCE "replay stalled with ready high";
    expect.stall := expect.stall + 1;
  else
    expect.stall := 0;
  end;
  if expect.since < 3 then
    expect.since := expect.since + 1;
  end;

  -- bank arbitration
  conflict := wanted & pending.valid;
  if conflict then
    conflict := bank_of(port_next) = bank_of(pending.word) & FAULT != BLIND_ARBITER;
  end;
  if conflict then
    if PRIORITY & pending.waited then
      read_go := false;
      write_go := true;
    else
      read_go := true;
      write_go := false;
    end;
  else
    read_go := wanted;
    write_go := pending.valid;
  end;
  if read_go & write_go then
    assert bank_of(port_next) != bank_of(pending.word) "two accesses to one bank";
  end;
  cover "write waits for a read" conflict & !pending.waited;
  cover "start accepted while a write waits" loading & pending.valid & pending.waited;
  cover "catch-up read of the newest word"
    read_go & port_next = newest_written();

  -- sram
  if read_go then
    read_data := memory[slot_of(port_next)];
  end;
  if write_go then
    memory[slot_of(pending.word)] := pending.word;
    if expect.written < WORDS then
      expect.written := expect.written + 1;
    end;
    pending.valid := false;
    undefine pending.word;
    undefine pending.waited;
  elsif pending.valid then
    if CHECK_WAIT then
      assert !pending.waited "write waited twice";
    end;
    pending.waited := true;
  end;

  -- capture
  if sample_valid then
    if now % 2 = 1 then
      if pending.valid & CHECK_LOSS then
        error "completed word lost";
      end;
      pending.valid := true;
      pending.word := now / 2;
      pending.waited := false;
    end;
    now := successor(now);
    if count < COUNT_LIMIT then
      count := count + 1;
    end;
  end;

  -- output buffer
  if accepted | (offered & FAULT = DROPPED_BEAT) then
    for i: 0..DEPTH - 2 do
      buffer[i] := buffer[i + 1];
    end;
    undefine buffer[DEPTH - 1];
    filled := filled - 1;
  end;
  if read.valid & !loading & !release & !overrun & replay.active then
    upper := high_half(read.data);
    if read.first then
      replay.hold := upper;
    else
      if !replay.odd then
        landing.low := low_half(read.data);
        landing.high := upper;
      elsif FAULT = SWAPPED_HALVES then
        landing.low := low_half(read.data);
        landing.high := replay.hold;
        replay.hold := upper;
      else
        landing.low := replay.hold;
        landing.high := low_half(read.data);
        replay.hold := upper;
      end;
      if filled = DEPTH then
        error "output buffer overflow";
      end;
      buffer[filled] := landing;
      filled := filled + 1;
    end;
  end;

  -- read port state
  if replay.failed & FAULT != LONG_ERROR then
    replay.failed := false;
  end;
  if release & FAULT != IGNORED_GRANT then
    clear_replay();
    clear_buffer();
    clear_read();
    replay.failed := false;
    if FAULT = ERROR_AFTER_RELEASE then
      replay.failed := (loading & !start_good) | overrun;
    end;
  elsif loading then
    if FAULT != KEPT_BEATS then
      clear_buffer();
    end;
    replay.radio := holder;
    replay.failed := reported;
    if !port_active | overrun then
      clear_replay();
      clear_buffer();
      clear_read();
    else
      replay.active := true;
      replay.odd := port_odd;
      replay.next := port_next;
      replay.deliver := port_deliver;
      undefine replay.hold;
    end;
  elsif overrun then
    clear_replay();
    replay.failed := true;
    if FAULT != KEPT_AFTER_ERROR then
      clear_buffer();
    end;
    clear_read();
  end;
  if replay.active then
    replay.first := port_first & !read_go;
    if accepted & !loading then
      replay.deliver := (replay.deliver + 2) % SPAN;
    end;
    if read_go then
      replay.next := (port_next + 1) % WORD_SPAN;
      read.valid := true;
      read.data := read_data;
      read.first := port_first;
    else
      clear_read();
    end;
  end;

  -- arbiter
  if release then
    granted := false;
    expect.state := IDLE;
    undefine expect.next;
    undefine expect.outside;
    expect.stall := 0;
  elsif arbiter = GRANT_BLE then
    granted := true;
    holder := BLE;
  elsif arbiter = GRANT_WIFI then
    granted := true;
    holder := WIFI;
  end;

  -- pin registers
  start_seen := design_start & !release;
  undefine start_pointer;
  undefine start_good;
  if start_seen then
    start_good := start_accepted;
    if start_good then
      start_pointer := start_at;
    end;
  end;
end;

startstate
begin
  clock := 0;
  now := 0;
  count := 0;
  pending.valid := false;
  undefine pending.word;
  undefine pending.waited;
  for i: slot do
    memory[i] := WORD_SPAN;
  end;

  granted := false;
  holder := BLE;
  start_seen := false;
  undefine start_pointer;
  undefine start_good;

  clear_replay();
  replay.failed := false;
  undefine replay.radio;
  clear_read();
  clear_buffer();

  expect.state := IDLE;
  undefine expect.next;
  undefine expect.outside;
  expect.since := 3;
  expect.taken := false;
  expect.waiting := false;
  expect.stall := 0;
  expect.written := 0;
end;

-- start_at matters only with a start, so every other input takes it as zero.
ruleset
  sample_valid: boolean;
  ready: boolean;
  arbiter: grant_event;
  port: port_event;
  start_at: 0..START_CHOICES - 1
do
rule "cycle"
  SCENARIO = 0
  & (arbiter = HOLD | (arbiter = RELEASE) = granted)
  & (port != START | granted)
  & (port = START | start_at = 0)
==>
begin
  cycle(sample_valid, ready, arbiter, port, start_at);
end;
end;

invariant "memory holds the newest word of each slot"
  !CHECK_MEMORY | forall position: slot do
    memory[position] = expected_word(position)
  end;
