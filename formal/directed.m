const
  LOST_WORD: 1;
  GAP_HAZARD: 2;
  WINDOW_EDGE: 3;
  FULL_WINDOW: 4;
  RING_EDGE: 5;
  OVERRUN: 6;
  ODD_START: 7;
  RESTART: 8;
  AHEAD: 9;
  BEFORE_RESET: 10;
  HANDOVER: 11;
  STRAY: 12;
  CATCH_UP: 13;
  STREAM: 14;
  STALLED: 15;
  BANK_CONFLICT: 16;
  RELEASE_AT_ERROR: 17;

function scripted_length(): 0..CLOCK_LIMIT;
begin
  switch SCENARIO
  case LOST_WORD: return 6130;
  case GAP_HAZARD: return 6130;
  case WINDOW_EDGE, FULL_WINDOW, RING_EDGE: return 6030;
  case OVERRUN: return 5040;
  case BANK_CONFLICT: return 1010;
  case STREAM: return 1300;
  else return 130;
  end;
end;

function scripted_sample(): boolean;
begin
  switch SCENARIO
  case WINDOW_EDGE, FULL_WINDOW, RING_EDGE: return clock < 6000;
  case CATCH_UP: return clock < 100;
  else return true;
  end;
end;

function scripted_ready(): boolean;
begin
  switch SCENARIO
  case LOST_WORD, GAP_HAZARD: return clock >= 6110;
  case RESTART: return clock >= 112;
  case HANDOVER: return clock >= 115;
  case OVERRUN, STALLED: return false;
  else return true;
  end;
end;

function scripted_arbiter(): grant_event;
begin
  if clock = 0 then
    return GRANT_BLE;
  end;
  if SCENARIO = RELEASE_AT_ERROR & clock = 101 then
    return RELEASE;
  end;
  if SCENARIO = HANDOVER then
    if clock = 110 then
      return RELEASE;
    end;
    if clock = 112 then
      return GRANT_WIFI;
    end;
  end;
  return HOLD;
end;

function scripted_port(): port_event;
begin
  switch SCENARIO
  case LOST_WORD:
    if clock = 6097 | clock = 6098 | clock = 6110 then
      return START;
    end;
  case GAP_HAZARD:
    if clock = 6096 | clock = 6098 | clock = 6110 then
      return START;
    end;
  case WINDOW_EDGE, FULL_WINDOW, RING_EDGE:
    if clock = 6010 then
      return START;
    end;
  case OVERRUN:
    if clock = 5000 then
      return START;
    end;
  case RESTART:
    if clock = 100 | clock = 110 then
      return START;
    end;
  case BEFORE_RESET:
    if clock = 10 then
      return START;
    end;
  case HANDOVER:
    if clock = 100 | clock = 115 then
      return START;
    end;
  case STRAY:
    if clock = 100 then
      return START;
    end;
    if clock = 110 then
      return UNGRANTED_START;
    end;
  case CATCH_UP:
    if clock = 102 then
      return START;
    end;
  case STREAM:
    if clock = 1000 then
      return START;
    end;
  case BANK_CONFLICT:
    if clock = 1000 then
      return START;
    end;
  else
    if clock = 100 then
      return START;
    end;
  end;
  return NONE;
end;

function scripted_pointer(): pointer;
begin
  switch SCENARIO
  case LOST_WORD:
    switch clock
    case 6097: return 4112;
    case 6098: return 4128;
    else return 6096;
    end;
  case GAP_HAZARD:
    switch clock
    case 6096: return 4112;
    case 6098: return 4128;
    else return 6096;
    end;
  case WINDOW_EDGE: return 6000 - 4033;
  case FULL_WINDOW: return 6000 - 4032;
  case RING_EDGE: return 6000 - 4097;
  case OVERRUN: return 1000;
  case ODD_START: return 51;
  case RESTART, HANDOVER:
    if clock = 100 then
      return 10;
    end;
    return 40;
  case AHEAD, RELEASE_AT_ERROR: return 101;
  case BEFORE_RESET: return SPAN - 1;
  case STRAY, STALLED: return 10;
  case CATCH_UP: return 96;
  case STREAM: return 900;
  case BANK_CONFLICT: return 984;
  else return 0;
  end;
end;

rule "directed"
  SCENARIO != 0 & clock < scripted_length()
==>
var port: port_event; start_at: pointer;
begin
  port := scripted_port();
  start_at := 0;
  if port = START then
    start_at := scripted_pointer();
  end;
  cycle(scripted_sample(), scripted_ready(), scripted_arbiter(), port, start_at);
  clock := clock + 1;
end;
