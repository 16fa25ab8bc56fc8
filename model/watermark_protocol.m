-- channel FIFO, watermark and window protocol between clk_smp and clk_link

-- Sizes are the smallest at which the requests collide. Every time is held as an
-- offset from the sample timestamp, so that states which differ only in the time
-- of day are one state, and keys compare as plain integers. An offset outside
-- time_t stops the run with an error.
const
  CHANNELS: 2;
  -- channel 1 writes at the latency limit, channel 0 only offers its watermark
  WRITER: 1;
  TIME_MIN: -40;
  TIME_MAX: 24;
  TRANSIT: TIME_MAX + 1;
  -- a load or a reset moves the timestamp back by two, a jump that no capture resolves
  JUMP: -2;
  LATENCY_LIMIT: 1;
  WATERMARK_LAG: 3;
  WINDOW: 2;
  FIFO_RECORDS: 1;
  POINTER_RANGE: 2;
  GRAY_STAGES: 3;
  SYNC_STAGES: 1;
  READY_STRETCH: GRAY_STAGES + SYNC_STAGES + 2;
  FLUSH_SETTLE: 1;
  LOOP_STAGES: 2;
  STALL_LIMIT: 7;

type
  time_t: TIME_MIN..TIME_MAX;
  crossed_time_t: TIME_MIN..TRANSIT;
  pointer_t: 0..POINTER_RANGE-1;
  crossed_pointer_t: 0..POINTER_RANGE;
  channel_t: 0..CHANNELS-1;
  slot_t: 0..FIFO_RECORDS-1;
  gray_stage_t: 0..GRAY_STAGES-1;
  sync_stage_t: 0..SYNC_STAGES-1;
  loop_stage_t: 0..LOOP_STAGES-1;

  -- the pointer is kept only in the FIFO, and a stale record's time is cleared
  record_t: record
    coarse: time_t;
    pointer: pointer_t;
    stale: boolean;
  end;

  key_kind_t: enum { NO_KEY, HEAD_KEY, WATERMARK_KEY };

  sample_flush_t: enum { FLUSH_IDLE, FLUSH_PENDING, FLUSH_REQUEST, FLUSH_SETTLE_WAIT, FLUSH_RELEASE };
  link_state_t: enum { LINK_HOLD, LINK_RUN, LINK_FLUSH, LINK_RESUME };

var
  -- link edges since the last sample edge, one or two because clk_link is the faster clock
  skew: 0..2;

  -- sample domain
  smp_reset: boolean;
  smp_stretch: 0..READY_STRETCH;
  write_pointer: array [channel_t] of pointer_t;
  read_pointer_seen: array [channel_t] of array [gray_stage_t] of crossed_pointer_t;
  ack_seen: array [sync_stage_t] of boolean;
  flush_state: sample_flush_t;
  settle: 0..FLUSH_SETTLE;
  flush_request: boolean;
  ts_sync_pending: boolean;
  watermark_hold: time_t;

  -- sample outputs before the last sample edge, equal to them once a link edge has passed
  watermark_prev: time_t;
  write_pointer_prev: array [channel_t] of pointer_t;
  ready_prev: boolean;
  request_prev: boolean;

  -- FIFO slots, undefined while empty
  fifo: array [channel_t] of array [slot_t] of record_t;

  -- link domain
  ready_seen: array [sync_stage_t] of boolean;
  request_seen: array [sync_stage_t] of boolean;
  -- every channel's watermark is the same count, resolved alike
  watermark_seen: array [gray_stage_t] of crossed_time_t;
  write_pointer_seen: array [channel_t] of array [gray_stage_t] of crossed_pointer_t;
  link_state: link_state_t;
  flush_ack: boolean;
  read_pointer: array [channel_t] of pointer_t;
  credit_loop: array [channel_t] of array [loop_stage_t] of record_t;
  head: array [channel_t] of record_t;
  pop_phase: boolean;
  winner_kind: key_kind_t;
  winner_source: channel_t;
  winner_key: time_t;
  window_open: boolean;
  window_end: time_t;
  stall: 0..STALL_LIMIT;

  -- link outputs before the last link edge
  read_pointer_prev: array [channel_t] of pointer_t;
  ack_prev: boolean;

  -- oldest key that the stream may still carry, undefined after a clear
  stream_floor: time_t;

function watermark_out(): time_t;
begin
  if !isundefined(watermark_hold) then return watermark_hold; endif;
  return -WATERMARK_LAG;
end;

function smp_ready(): boolean;
begin
  return !smp_reset & smp_stretch = READY_STRETCH;
end;

-- a Gray count that moved by one resolves to either value, a jump to none
function time_capture(current: time_t; previous: time_t; old: boolean): crossed_time_t;
begin
  if current = previous then return current; endif;
  if current = previous + 1 then
    if old then return previous; endif;
    return current;
  endif;
  return TRANSIT;
end;

function time_choice_ok(current: time_t; previous: time_t; old: boolean): boolean;
begin
  if !old then return true; endif;
  return current = previous + 1;
end;

function pointer_capture(current: pointer_t; previous: pointer_t; old: boolean): crossed_pointer_t;
begin
  if current = previous then return current; endif;
  if current = (previous + 1) % POINTER_RANGE then
    if old then return previous; endif;
    return current;
  endif;
  return POINTER_RANGE;
end;

function pointer_choice_ok(current: pointer_t; previous: pointer_t; old: boolean): boolean;
begin
  if !old then return true; endif;
  return current = (previous + 1) % POINTER_RANGE;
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

function moved(t: time_t; step: time_t): time_t;
var
  result: time_t;
begin
  result := t - step;
  return result;
end;

-- the timestamp moved on by step, so every time that is held moves back by it
procedure shift_times(step: time_t);
begin
  if !isundefined(watermark_hold) then watermark_hold := moved(watermark_hold, step); endif;
  watermark_prev := moved(watermark_prev, step);
  for i: gray_stage_t do
    if watermark_seen[i] != TRANSIT then
      watermark_seen[i] := moved(watermark_seen[i], step);
    endif;
  endfor;
  for c: channel_t do
    for s: slot_t do
      if !isundefined(fifo[c][s].coarse) & !fifo[c][s].stale then
        fifo[c][s].coarse := moved(fifo[c][s].coarse, step);
      endif;
    endfor;
    for i: loop_stage_t do
      if !isundefined(credit_loop[c][i].coarse) then
        credit_loop[c][i].coarse := moved(credit_loop[c][i].coarse, step);
      endif;
    endfor;
    if !isundefined(head[c].coarse) then
      head[c].coarse := moved(head[c].coarse, step);
    endif;
  endfor;
  if !isundefined(winner_key) then winner_key := moved(winner_key, step); endif;
  if !isundefined(window_end) then window_end := moved(window_end, step); endif;
  if !isundefined(stream_floor) then stream_floor := moved(stream_floor, step); endif;
end;

-- every record left in the FIFO when a pointer is cleared is discarded
procedure discard_fifo();
begin
  for c: channel_t do
    for s: slot_t do
      if !isundefined(fifo[c][s].coarse) then
        fifo[c][s].stale := true;
        fifo[c][s].coarse := 0;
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
  undefine stream_floor;
  stall := 0;
  pop_phase := false;
end;

procedure stream_check(key: time_t);
begin
  if !isundefined(stream_floor) then
    assert key >= stream_floor "record leaves after a newer record or after its window closed";
  endif;
  stream_floor := key;
end;

startstate "reset"
begin
  skew := 1;
  smp_reset := false;
  smp_stretch := READY_STRETCH;
  flush_state := FLUSH_IDLE;
  undefine settle;
  flush_request := false;
  ts_sync_pending := false;
  watermark_prev := -WATERMARK_LAG;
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
    watermark_seen[i] := -WATERMARK_LAG;
  endfor;
  link_state := LINK_HOLD;
  flush_ack := false;
  ack_prev := false;
  clear_link_side();
end;

-- ts_sync is high at the next sample edge
rule "ts_sync"
  !smp_reset & !ts_sync_pending
==>
begin
  ts_sync_pending := true;
end;

-- rst_smp_n falls, asynchronously, and the timestamp jumps back to zero
rule "sample reset"
  !smp_reset
==>
begin
  smp_reset := true;
  smp_stretch := 0;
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
  undefine watermark_hold;
  discard_fifo();
  shift_times(JUMP);
end;

ruleset write: boolean; capture: 0..7 do
  rule "sample edge"
    skew >= 1
    & (!smp_reset | (!write & capture = 0))
    & pointer_choice_ok(read_pointer[0], read_pointer_prev[0], bit(capture, 0))
    & pointer_choice_ok(read_pointer[1], read_pointer_prev[1], bit(capture, 1))
    & flag_choice_ok(flush_ack, ack_prev, bit(capture, 2))
  ==>
  var
    ack: boolean;
    room: boolean;
    slot: slot_t;
    step: time_t;
  begin
    skew := 0;
    watermark_prev := watermark_out();
    write_pointer_prev := write_pointer;
    ready_prev := smp_ready();
    request_prev := flush_request;
    step := 1;

    if smp_reset then
      smp_reset := false;
      step := 0;
    else
      ack := ack_seen[SYNC_STAGES-1];
      if smp_stretch < READY_STRETCH then
        smp_stretch := smp_stretch + 1;
      endif;

      -- Writes wait for the ready indicator, because a read pointer that the link
      -- side advanced before it saw the reset still crosses back during the stretch.
      if write & smp_ready() & (flush_state = FLUSH_IDLE | flush_state = FLUSH_RELEASE) & !ts_sync_pending then
        assert read_pointer_seen[WRITER][GRAY_STAGES-1] != POINTER_RANGE "room computed from a read pointer in transit";
        room := (write_pointer[WRITER] + POINTER_RANGE - read_pointer_seen[WRITER][GRAY_STAGES-1]) % POINTER_RANGE < FIFO_RECORDS;
        if room then
          slot := write_pointer[WRITER] % FIFO_RECORDS;
          assert isundefined(fifo[WRITER][slot].coarse) | fifo[WRITER][slot].stale "slot overwritten before it was read";
          fifo[WRITER][slot].coarse := -LATENCY_LIMIT;
          fifo[WRITER][slot].pointer := write_pointer[WRITER];
          fifo[WRITER][slot].stale := false;
          write_pointer[WRITER] := (write_pointer[WRITER] + 1) % POINTER_RANGE;
        endif;
      endif;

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
        step := JUMP;
        ts_sync_pending := false;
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
      endif;

      -- captures from clk_link
      for c: channel_t do
        for i: gray_stage_t do
          if i > 0 then read_pointer_seen[c][GRAY_STAGES-i] := read_pointer_seen[c][GRAY_STAGES-i-1]; endif;
        endfor;
        read_pointer_seen[c][0] := pointer_capture(read_pointer[c], read_pointer_prev[c], bit(capture, c));
      endfor;
      for i: sync_stage_t do
        if i > 0 then ack_seen[SYNC_STAGES-i] := ack_seen[SYNC_STAGES-i-1]; endif;
      endfor;
      ack_seen[0] := flag_capture(flush_ack, ack_prev, bit(capture, 2));
    endif;

    read_pointer_prev := read_pointer;
    ack_prev := flush_ack;
    shift_times(step);
  end;
endruleset;

ruleset capture: 0..31 do
  rule "link edge"
    skew <= 1
    & time_choice_ok(watermark_out(), watermark_prev, bit(capture, 0))
    & pointer_choice_ok(write_pointer[0], write_pointer_prev[0], bit(capture, 1))
    & pointer_choice_ok(write_pointer[1], write_pointer_prev[1], bit(capture, 2))
    & flag_choice_ok(smp_ready(), ready_prev, bit(capture, 3))
    & flag_choice_ok(flush_request, request_prev, bit(capture, 4))
  ==>
  var
    ready: boolean;
    request: boolean;
    kind: array [channel_t] of key_kind_t;
    key: array [channel_t] of time_t;
    all_keys: boolean;
    best: channel_t;
    seen_pointer: crossed_pointer_t;
    empty: boolean;
    arriving: record_t;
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

    -- the marker boundary is taken from the crossed watermark here
    elsif link_state = LINK_RESUME & !request then
      assert watermark_seen[GRAY_STAGES-1] != TRANSIT "marker boundary set from a watermark in transit";
      link_state := LINK_RUN;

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
            assert watermark_seen[GRAY_STAGES-1] != TRANSIT "key from a watermark in transit";
            kind[c] := WATERMARK_KEY;
            key[c] := watermark_seen[GRAY_STAGES-1];
          else
            kind[c] := NO_KEY;
          endif;
        endif;
      endfor;

      -- the marker window compares the boundary with the crossed watermark every cycle
      assert watermark_seen[GRAY_STAGES-1] != TRANSIT "marker candidacy from a watermark in transit";

      if !pop_phase then
        -- selection, the lower channel first on a tie
        all_keys := true;
        for c: channel_t do
          if kind[c] = NO_KEY then all_keys := false; endif;
        endfor;
        if all_keys then
          best := 0;
          for c: channel_t do
            if key[c] < key[best] then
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
          if window_open & winner_key >= window_end then
            stream_check(window_end);
            window_open := false;
            undefine window_end;
            progress := true;
          elsif winner_kind = HEAD_KEY then
            assert !head[winner_source].stale "record from before a reset or flush joins the stream";
            stream_check(winner_key);
            if !window_open then
              window_open := true;
              window_end := winner_key + WINDOW;
            endif;
            undefine head[winner_source];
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
            undefine credit_loop[c][0].pointer;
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
    watermark_seen[0] := time_capture(watermark_out(), watermark_prev, bit(capture, 0));
    for c: channel_t do
      for i: gray_stage_t do
        if i > 0 then write_pointer_seen[c][GRAY_STAGES-i] := write_pointer_seen[c][GRAY_STAGES-i-1]; endif;
      endfor;
      write_pointer_seen[c][0] := pointer_capture(write_pointer[c], write_pointer_prev[c], bit(capture, 1 + c));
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
