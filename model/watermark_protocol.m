-- channel FIFO, watermark and window protocol between clk_smp and clk_link

-- Sizes are the smallest at which the requests collide. Timestamps count
-- modulo TS_RANGE and compare modulo TS_RANGE, as the keys do modulo 2^32.
const
  CHANNELS: 2;
  TS_RANGE: 16;
  HALF: 8;
  QUARTER: 4;
  MARKER_MARGIN: 1;
  PRESETS: 2;
  LATENCY_LIMIT: 1;
  WATERMARK_LAG: 3;
  WINDOW: 2;
  FIFO_RECORDS: 1;
  POINTER_RANGE: 2;
  GRAY_STAGES: 3;
  SYNC_STAGES: 1;
  READY_STRETCH: 7;
  FLUSH_SETTLE: 2;
  LOOP_STAGES: 2;
  STALL_LIMIT: 12;

type
  timestamp_t: 0..TS_RANGE-1;
  crossed_timestamp_t: 0..TS_RANGE;
  pointer_t: 0..POINTER_RANGE-1;
  crossed_pointer_t: 0..POINTER_RANGE;
  channel_t: 0..CHANNELS-1;
  source_t: 0..CHANNELS;
  slot_t: 0..FIFO_RECORDS-1;
  gray_stage_t: 0..GRAY_STAGES-1;
  sync_stage_t: 0..SYNC_STAGES-1;
  loop_stage_t: 0..LOOP_STAGES-1;
  preset_t: 0..PRESETS-1;

  record_t: record
    coarse: timestamp_t;
    pointer: pointer_t;
    stale: boolean;
  end;

  key_kind_t: enum { NO_KEY, HEAD_KEY, WATERMARK_KEY, MARKER_KEY };

  sample_flush_t: enum { FLUSH_IDLE, FLUSH_PENDING, FLUSH_REQUEST, FLUSH_SETTLE_WAIT, FLUSH_RELEASE };
  link_state_t: enum { LINK_HOLD, LINK_RUN, LINK_FLUSH, LINK_RESUME };

var
  -- link edges since the last sample edge, one or two because clk_link is the faster clock
  skew: 0..2;

  -- sample domain
  smp_reset: boolean;
  smp_stretch: 0..READY_STRETCH;
  timestamp: timestamp_t;
  write_pointer: array [channel_t] of pointer_t;
  read_pointer_seen: array [channel_t] of array [gray_stage_t] of crossed_pointer_t;
  ack_seen: array [sync_stage_t] of boolean;
  flush_state: sample_flush_t;
  settle: 0..FLUSH_SETTLE;
  flush_request: boolean;
  ts_sync_pending: boolean;
  ts_preset: preset_t;
  watermark_hold: timestamp_t;

  -- sample outputs before the last sample edge, equal to them once a link edge has passed
  watermark_prev: timestamp_t;
  write_pointer_prev: array [channel_t] of pointer_t;
  ready_prev: boolean;
  request_prev: boolean;

  -- FIFO slots, undefined while empty
  fifo: array [channel_t] of array [slot_t] of record_t;

  -- link domain
  ready_seen: array [sync_stage_t] of boolean;
  request_seen: array [sync_stage_t] of boolean;
  -- every channel's watermark is the same count, resolved alike
  watermark_seen: array [gray_stage_t] of crossed_timestamp_t;
  write_pointer_seen: array [channel_t] of array [gray_stage_t] of crossed_pointer_t;
  link_state: link_state_t;
  flush_ack: boolean;
  read_pointer: array [channel_t] of pointer_t;
  credit_loop: array [channel_t] of array [loop_stage_t] of record_t;
  head: array [channel_t] of record_t;
  pop_phase: boolean;
  winner_kind: key_kind_t;
  winner_source: source_t;
  winner_key: timestamp_t;
  window_open: boolean;
  window_end: timestamp_t;
  marker_on: boolean;
  boundary: timestamp_t;
  stall: 0..STALL_LIMIT;

  -- link outputs before the last link edge
  read_pointer_prev: array [channel_t] of pointer_t;
  ack_prev: boolean;

  -- oldest key that the stream may still carry, undefined after a clear
  stream_floor: timestamp_t;

-- compare modulo the range, a < b when a - b has its top bit set
function older(a: timestamp_t; b: timestamp_t): boolean;
begin
  return (a - b + TS_RANGE) % TS_RANGE >= HALF;
end;

function preset_value(p: preset_t): timestamp_t;
begin
  return (p * 5) % TS_RANGE;
end;

function latency(c: channel_t): timestamp_t;
begin
  if c = 0 then return 0; endif;
  return LATENCY_LIMIT;
end;

function watermark_of(t: timestamp_t): timestamp_t;
begin
  return (t + TS_RANGE - WATERMARK_LAG) % TS_RANGE;
end;

function watermark_out(): timestamp_t;
begin
  if !isundefined(watermark_hold) then return watermark_hold; endif;
  return watermark_of(timestamp);
end;

function smp_ready(): boolean;
begin
  return !smp_reset & smp_stretch = READY_STRETCH;
end;

-- a Gray count that moved by one resolves to either value, a jump to none
function gray_capture(current: 0..TS_RANGE-1; previous: 0..TS_RANGE-1; range: 0..TS_RANGE; old: boolean): 0..TS_RANGE;
begin
  if current = previous then return current; endif;
  if current = (previous + 1) % range then
    if old then return previous; endif;
    return current;
  endif;
  return range;
end;

function gray_choice_ok(current: 0..TS_RANGE-1; previous: 0..TS_RANGE-1; range: 0..TS_RANGE; old: boolean): boolean;
begin
  if !old then return true; endif;
  return current = (previous + 1) % range;
end;

function flag_capture(current: boolean; previous: boolean; old: boolean): boolean;
begin
  if old then return previous; endif;
  return current;
end;

function flag_choice_ok(current: boolean; previous: boolean; old: boolean): boolean;
begin
  if !old then return true; endif;
  return current != previous;
end;

function bit(value: 0..255; position: 0..7): boolean;
begin
  return (value / (1 << position)) % 2 = 1;
end;

-- every record left in the FIFO when a pointer is cleared is discarded
procedure discard_fifo();
begin
  for c: channel_t do
    for s: slot_t do
      if !isundefined(fifo[c][s].coarse) then
        fifo[c][s].stale := true;
      endif;
    endfor;
  endfor;
end;

procedure clear_link_side();
begin
  for c: channel_t do
    read_pointer[c] := 0;
    for i: loop_stage_t do
      undefine credit_loop[c][i];
    endfor;
    undefine head[c];
  endfor;
  winner_kind := NO_KEY;
  undefine winner_source;
  undefine winner_key;
  window_open := false;
  undefine window_end;
  marker_on := false;
  undefine boundary;
  undefine stream_floor;
  stall := 0;
  pop_phase := false;
end;

procedure start_merge();
var
  seen: crossed_timestamp_t;
begin
  seen := watermark_seen[GRAY_STAGES-1];
  assert seen != TS_RANGE "marker boundary set from a watermark in transit";
  marker_on := true;
  boundary := (((seen + TS_RANGE - MARKER_MARGIN) % TS_RANGE / HALF + 1) * HALF) % TS_RANGE;
end;

-- The marker is a candidate while its boundary lies less than a quarter of the range
-- above or below channel 0's watermark. Taken as a signed difference alone, a boundary
-- that has just advanced by half the range would count as overdue.
function candidate(b: timestamp_t; mark: timestamp_t): boolean;
begin
  return (b - mark + QUARTER + TS_RANGE) % TS_RANGE < HALF;
end;

procedure stream_check(key: timestamp_t);
begin
  if !isundefined(stream_floor) then
    assert !older(key, stream_floor) "record leaves after a newer record or after its window closed";
  endif;
  stream_floor := key;
end;

startstate "reset"
begin
  skew := 1;
  smp_reset := false;
  smp_stretch := READY_STRETCH;
  timestamp := 0;
  flush_state := FLUSH_IDLE;
  undefine settle;
  flush_request := false;
  ts_sync_pending := false;
  undefine ts_preset;
  watermark_prev := watermark_of(0);
  undefine watermark_hold;
  ready_prev := true;
  request_prev := false;
  for c: channel_t do
    write_pointer_prev[c] := 0;
    read_pointer_prev[c] := 0;
    write_pointer[c] := 0;
    for i: gray_stage_t do
      read_pointer_seen[c][i] := 0;
      write_pointer_seen[c][i] := 0;
    endfor;
    for s: slot_t do
      undefine fifo[c][s];
    endfor;
  endfor;
  for i: sync_stage_t do
    ack_seen[i] := false;
    ready_seen[i] := true;
    request_seen[i] := false;
  endfor;
  for i: gray_stage_t do
    watermark_seen[i] := watermark_of(0);
  endfor;
  link_state := LINK_HOLD;
  flush_ack := false;
  ack_prev := false;
  clear_link_side();
end;

-- ts_sync is high at the next sample edge
ruleset preset: preset_t do
  rule "ts_sync"
    !smp_reset & !ts_sync_pending
  ==>
  begin
    ts_sync_pending := true;
    ts_preset := preset;
  end;
endruleset;

-- rst_smp_n falls, asynchronously
rule "sample reset"
  !smp_reset
==>
begin
  smp_reset := true;
  smp_stretch := 0;
  timestamp := 0;
  for c: channel_t do
    write_pointer[c] := 0;
    for i: gray_stage_t do
      read_pointer_seen[c][i] := 0;
    endfor;
  endfor;
  for i: sync_stage_t do
    ack_seen[i] := false;
  endfor;
  flush_state := FLUSH_IDLE;
  undefine settle;
  flush_request := false;
  ts_sync_pending := false;
  undefine ts_preset;
  undefine watermark_hold;
  discard_fifo();
end;

-- write 1 and 2 bring a record on channel 0 or 1
ruleset write_channel: 0..CHANNELS; capture: 0..7 do
  rule "sample edge"
    skew >= 1
    & (!smp_reset | (write_channel = 0 & capture = 0))
    & gray_choice_ok(read_pointer[0], read_pointer_prev[0] , POINTER_RANGE, bit(capture, 0))
    & gray_choice_ok(read_pointer[1], read_pointer_prev[1], POINTER_RANGE, bit(capture, 1))
    & flag_choice_ok(flush_ack, ack_prev, bit(capture, 2))
  ==>
  var
    ack: boolean;
    room: boolean;
    write: boolean;
    slot: slot_t;
  begin
    skew := 0;
    watermark_prev := watermark_out();
    write_pointer_prev := write_pointer;
    ready_prev := smp_ready();
    request_prev := flush_request;

    if smp_reset then
      smp_reset := false;
    else
      ack := ack_seen[SYNC_STAGES-1];
      if smp_stretch < READY_STRETCH then
        smp_stretch := smp_stretch + 1;
      endif;

      -- Writes wait for the ready indicator, because a read pointer that the link
      -- side advanced before it saw the reset still crosses back during the stretch.
      for c: channel_t do
        write := write_channel = c + 1;
        if write & smp_ready() & (flush_state = FLUSH_IDLE | flush_state = FLUSH_RELEASE) then
          if !ts_sync_pending then
            assert read_pointer_seen[c][GRAY_STAGES-1] != POINTER_RANGE "room computed from a read pointer in transit";
            room := (write_pointer[c] + POINTER_RANGE - read_pointer_seen[c][GRAY_STAGES-1]) % POINTER_RANGE < FIFO_RECORDS;
            if room then
              slot := write_pointer[c] % FIFO_RECORDS;
              assert isundefined(fifo[c][slot].coarse) | fifo[c][slot].stale "slot overwritten before it was read";
              fifo[c][slot].coarse := (timestamp + TS_RANGE - latency(c)) % TS_RANGE;
              fifo[c][slot].pointer := write_pointer[c];
              fifo[c][slot].stale := false;
              write_pointer[c] := (write_pointer[c] + 1) % POINTER_RANGE;
            endif;
          endif;
        endif;
      endfor;

      -- flush handshake
      switch flush_state
      case FLUSH_IDLE:
        if ack & smp_ready() then
          error "acknowledge without a request";
        endif;
      case FLUSH_PENDING:
        if smp_ready() & !ack then
          flush_state := FLUSH_REQUEST;
          flush_request := true;
          undefine watermark_hold;
        endif;
      case FLUSH_REQUEST:
        if ack then
          for c: channel_t do
            write_pointer[c] := 0;
          endfor;
          discard_fifo();
          settle := 0;
          flush_state := FLUSH_SETTLE_WAIT;
        endif;
      case FLUSH_SETTLE_WAIT:
        if !ack then
          error "acknowledge dropped while the request is high";
        endif;
        if settle = FLUSH_SETTLE then
          undefine settle;
          flush_request := false;
          flush_state := FLUSH_RELEASE;
        else
          settle := settle + 1;
        endif;
      case FLUSH_RELEASE:
        if !ack then
          flush_state := FLUSH_IDLE;
        endif;
      endswitch;

      -- A load that cannot raise the request at once holds the watermark until
      -- it does, because the link side may still be merging on it.
      if ts_sync_pending then
        if (flush_state = FLUSH_IDLE & !smp_ready()) | flush_state = FLUSH_RELEASE | flush_state = FLUSH_PENDING then
          if isundefined(watermark_hold) then
            watermark_hold := watermark_out();
          endif;
        endif;
        timestamp := preset_value(ts_preset);
        ts_sync_pending := false;
        undefine ts_preset;
        -- an acknowledge may still be up from the last flush or from before a reset
        switch flush_state
        case FLUSH_IDLE:
          if smp_ready() then
            flush_state := FLUSH_REQUEST;
            flush_request := true;
          else
            flush_state := FLUSH_PENDING;
          endif;
        case FLUSH_RELEASE:
          flush_state := FLUSH_PENDING;
        case FLUSH_SETTLE_WAIT:
          settle := 0;
        else
        endswitch;
      else
        timestamp := (timestamp + 1) % TS_RANGE;
      endif;

      -- captures from clk_link
      for c: channel_t do
        for i: gray_stage_t do
          if i > 0 then read_pointer_seen[c][GRAY_STAGES-i] := read_pointer_seen[c][GRAY_STAGES-i-1]; endif;
        endfor;
        read_pointer_seen[c][0] := gray_capture(read_pointer[c], read_pointer_prev[c], POINTER_RANGE, bit(capture, c));
      endfor;
      for i: sync_stage_t do
        if i > 0 then ack_seen[SYNC_STAGES-i] := ack_seen[SYNC_STAGES-i-1]; endif;
      endfor;
      ack_seen[0] := flag_capture(flush_ack, ack_prev, bit(capture, 2));
    endif;

    read_pointer_prev := read_pointer;
    ack_prev := flush_ack;
  end;
endruleset;

ruleset capture: 0..31 do
  rule "link edge"
    skew <= 1
    & gray_choice_ok(watermark_out(), watermark_prev, TS_RANGE, bit(capture, 0))
    & gray_choice_ok(write_pointer[0], write_pointer_prev[0], POINTER_RANGE, bit(capture, 1))
    & gray_choice_ok(write_pointer[1], write_pointer_prev[1], POINTER_RANGE, bit(capture, 2))
    & flag_choice_ok(smp_ready(), ready_prev, bit(capture, 3))
    & flag_choice_ok(flush_request, request_prev, bit(capture, 4))
  ==>
  var
    ready: boolean;
    request: boolean;
    kind: array [source_t] of key_kind_t;
    key: array [source_t] of timestamp_t;
    all_keys: boolean;
    best: source_t;
    seen_pointer: crossed_pointer_t;
    empty: boolean;
    arriving: record_t;
    read: record_t;
    slot: slot_t;
    progress: boolean;
    credit: boolean;
    held: array [channel_t] of boolean;
  begin
    skew := skew + 1;
    read_pointer_prev := read_pointer;
    ack_prev := flush_ack;

    ready := ready_seen[SYNC_STAGES-1];
    request := request_seen[SYNC_STAGES-1];

    if !ready then
      if link_state != LINK_HOLD then
        clear_link_side();
        flush_ack := false;
        link_state := LINK_HOLD;
      endif;

    -- Ready and a request raised in the same sample cycle, or a reset's falling
    -- request and ready, can resolve one link edge apart, so merging starts a cycle late.
    elsif link_state = LINK_HOLD then
      if request then
        flush_ack := true;
        link_state := LINK_FLUSH;
      else
        link_state := LINK_RESUME;
      endif;

    elsif link_state = LINK_FLUSH then
      if !request then
        flush_ack := false;
        link_state := LINK_RESUME;
      endif;

    elsif link_state = LINK_RESUME & !request then
      link_state := LINK_RUN;
      start_merge();

    elsif request then
      clear_link_side();
      flush_ack := true;
      link_state := LINK_FLUSH;

    else
      progress := false;
      for c: channel_t do
        held[c] := !isundefined(head[c].coarse);
      endfor;

      -- keys from the current heads and crossed counts
      for c: channel_t do
        undefine key[c];
        if !isundefined(head[c].coarse) then
          kind[c] := HEAD_KEY;
          key[c] := head[c].coarse;
        else
          seen_pointer := write_pointer_seen[c][GRAY_STAGES-1];
          assert seen_pointer != POINTER_RANGE "empty flag from a write pointer in transit";
          empty := seen_pointer = read_pointer[c];
          for i: loop_stage_t do
            if !isundefined(credit_loop[c][i].coarse) then
              empty := false;
            endif;
          endfor;
          if empty then
            assert watermark_seen[GRAY_STAGES-1] != TS_RANGE "key from a watermark in transit";
            kind[c] := WATERMARK_KEY;
            key[c] := watermark_seen[GRAY_STAGES-1];
          else
            kind[c] := NO_KEY;
          endif;
        endif;
      endfor;
      undefine key[CHANNELS];
      kind[CHANNELS] := NO_KEY;
      if marker_on then
        assert watermark_seen[GRAY_STAGES-1] != TS_RANGE "marker candidacy from a watermark in transit";
        if candidate(boundary, watermark_seen[GRAY_STAGES-1]) then
          kind[CHANNELS] := MARKER_KEY;
          key[CHANNELS] := boundary;
        endif;
      endif;


      if !pop_phase then
        -- selection, marker first on a tie, then the lower channel
        all_keys := true;
        for c: channel_t do
          if kind[c] = NO_KEY then all_keys := false; endif;
        endfor;
        if all_keys then
          if kind[CHANNELS] = MARKER_KEY then
            best := CHANNELS;
          else
            best := 0;
          endif;
          for c: channel_t do
            if older(key[c], key[best]) then
              best := c;
            endif;
          endfor;
          winner_kind := kind[best];
          winner_source := best;
          winner_key := key[best];
          if !window_open then progress := true; endif;
        else
          winner_kind := NO_KEY;
          undefine winner_source;
          undefine winner_key;
        endif;

      else
        -- pop the registered winner
        if winner_kind != NO_KEY then
          if window_open & !older(winner_key, window_end) then
            stream_check(window_end);
            window_open := false;
            undefine window_end;
            progress := true;
          elsif winner_kind = HEAD_KEY then
            assert !head[winner_source].stale "record from before a reset or flush joins the stream";
            stream_check(winner_key);
            if !window_open then
              window_open := true;
              window_end := (winner_key + WINDOW) % TS_RANGE;
            endif;
            undefine head[winner_source];
            progress := true;
          elsif winner_kind = MARKER_KEY then
            stream_check(winner_key);
            boundary := (boundary + HALF) % TS_RANGE;
            progress := true;
          elsif !window_open then
            -- a watermark that wins with no window open bounds every later key
            stream_check(winner_key);
          endif;
        endif;
        winner_kind := NO_KEY;
        undefine winner_source;
        undefine winner_key;
      endif;
      pop_phase := !pop_phase;

      -- credit loop, one credit per head buffer of one record
      for c: channel_t do
        credit := !held[c];
        for i: loop_stage_t do
          if !isundefined(credit_loop[c][i].coarse) then
            credit := false;
          endif;
        endfor;
        arriving := credit_loop[c][LOOP_STAGES-1];
        for i: loop_stage_t do
          if i > 0 then credit_loop[c][LOOP_STAGES-i] := credit_loop[c][LOOP_STAGES-i-1]; endif;
        endfor;
        undefine credit_loop[c][0];
        seen_pointer := write_pointer_seen[c][GRAY_STAGES-1];
        if credit then
          assert seen_pointer != POINTER_RANGE "read from a write pointer in transit";
          if seen_pointer != read_pointer[c] then
            slot := read_pointer[c] % FIFO_RECORDS;
            assert !isundefined(fifo[c][slot].coarse) "slot read before it was written";
            assert fifo[c][slot].pointer = read_pointer[c] "record read differs from the record written";
            credit_loop[c][0] := fifo[c][slot];
            undefine fifo[c][slot];
            read_pointer[c] := (read_pointer[c] + 1) % POINTER_RANGE;
          endif;
        endif;
        if !isundefined(arriving.coarse) then
          assert isundefined(head[c].coarse) "head buffer overrun";
          head[c] := arriving;
        endif;
      endfor;

      -- stall watch over the selection and the open window
      if progress then
        stall := 0;
      else
        assert stall < STALL_LIMIT "selection stalls";
        stall := stall + 1;
      endif;
    endif;

    -- captures from clk_smp
    for i: gray_stage_t do
      if i > 0 then watermark_seen[GRAY_STAGES-i] := watermark_seen[GRAY_STAGES-i-1]; endif;
    endfor;
    watermark_seen[0] := gray_capture(watermark_out(), watermark_prev, TS_RANGE, bit(capture, 0));
    for c: channel_t do
      for i: gray_stage_t do
        if i > 0 then write_pointer_seen[c][GRAY_STAGES-i] := write_pointer_seen[c][GRAY_STAGES-i-1]; endif;
      endfor;
      write_pointer_seen[c][0] := gray_capture(write_pointer[c], write_pointer_prev[c], POINTER_RANGE, bit(capture, 1 + c));
    endfor;
    for i: sync_stage_t do
      if i > 0 then ready_seen[SYNC_STAGES-i] := ready_seen[SYNC_STAGES-i-1]; endif;
      if i > 0 then request_seen[SYNC_STAGES-i] := request_seen[SYNC_STAGES-i-1]; endif;
    endfor;
    ready_seen[0] := flag_capture(smp_ready(), ready_prev, bit(capture, 3));
    request_seen[0] := flag_capture(flush_request, request_prev, bit(capture, 4));

    watermark_prev := watermark_out();
    write_pointer_prev := write_pointer;
    ready_prev := smp_ready();
    request_prev := flush_request;
  end;
endruleset;
