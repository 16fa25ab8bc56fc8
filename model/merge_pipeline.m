-- merge unit, coincidence window, event buffer and link formatter on clk_link

const
  CHANNELS: 2;
  KEY_RANGE: 8;
  HALF: 4;
  QUARTER: 2;
  MARKER_MARGIN: 1;
  SPREAD: 1;
  WINDOW: 1;
  HEAD_DEPTH: 1;
  LOOP_STAGES: 2;
  EVENT_LIMIT: 2;
  EVENT_RECORDS: EVENT_LIMIT + 1;
  EVENT_POINTERS: 2 * EVENT_RECORDS;
  LINK_TIMEOUT: 4;
  READY_LOW_MIN: 4;
  BLOCK_LIMIT: 8;

type
  key_t: 0..KEY_RANGE-1;
  channel_t: 0..CHANNELS-1;
  source_t: 0..CHANNELS;
  head_index_t: 0..HEAD_DEPTH-1;
  credit_t: 0..HEAD_DEPTH;
  loop_stage_t: 0..LOOP_STAGES-1;
  event_pointer_t: 0..EVENT_POINTERS-1;
  event_slot_t: 0..EVENT_RECORDS-1;
  word_t: 0..3;
  key_kind_t: enum { NO_KEY, HEAD_KEY, WATERMARK_KEY, MARKER_KEY };

  event_record_t: record
    pointer: event_pointer_t;
    committed: boolean;
  end;

  -- a word on the pins, record undefined for the idle word
  link_word_t: record
    pointer: event_pointer_t;
    word: word_t;
  end;

var
  pop_cycle: boolean;

  -- read side and head buffers
  visible: array [channel_t] of key_t;
  watermark: key_t;
  newest: array [channel_t] of key_t;
  credit_loop: array [channel_t] of array [loop_stage_t] of key_t;
  head: array [channel_t] of array [head_index_t] of key_t;
  head_count: array [channel_t] of credit_t;
  credit: array [channel_t] of credit_t;

  -- selection and window
  winner_kind: key_kind_t;
  winner_source: source_t;
  winner_key: key_t;
  window_open: boolean;
  window_end: key_t;
  event_count: 0..EVENT_LIMIT;
  pattern: array [channel_t] of boolean;

  -- time marker
  boundary: key_t;
  marker_in_event: boolean;

  -- event buffer
  write_pointer: event_pointer_t;
  commit_pointer: event_pointer_t;
  free_pointer: event_pointer_t;
  event_buffer: array [event_slot_t] of event_record_t;

  -- formatter
  fetch_pointer: event_pointer_t;
  sending: array [0..1] of event_pointer_t;
  send_index: 0..2;
  send_word: word_t;
  retry: boolean;
  low_count: 0..LINK_TIMEOUT;
  pins: array [0..2] of link_word_t;
  ready_pin: boolean;
  ready_late: boolean;

  -- link_ready input rule, low for READY_LOW_MIN cycles at least
  ready_low_run: 0..READY_LOW_MIN;

  -- receiver and stream checks
  group_length: 0..4;
  group_pointer: event_pointer_t;
  expected: event_pointer_t;
  stream_floor: key_t;
  blocked: 0..BLOCK_LIMIT;

function older(a: key_t; b: key_t): boolean;
begin
  return (a - b + KEY_RANGE) % KEY_RANGE >= HALF;
end;

function distance(a: key_t; b: key_t): key_t;
begin
  return (a - b + KEY_RANGE) % KEY_RANGE;
end;

function event_used(): 0..EVENT_POINTERS;
begin
  return (write_pointer - free_pointer + EVENT_POINTERS) % EVENT_POINTERS;
end;

function loop_busy(c: channel_t): boolean;
begin
  for i: loop_stage_t do
    if !isundefined(credit_loop[c][i]) then return true; endif;
  endfor;
  return false;
end;

procedure copy_key(var target: key_t; var origin: key_t);
begin
  if isundefined(origin) then undefine target; else target := origin; endif;
end;

procedure copy_pointer(var target: event_pointer_t; var origin: event_pointer_t);
begin
  if isundefined(origin) then undefine target; else target := origin; endif;
end;

-- The marker is a candidate while its boundary lies less than a quarter of the range
-- above or below channel 0's watermark. Taken as a signed difference alone, a boundary
-- that has just advanced by half the range would count as overdue.
function candidate(): boolean;
begin
  return distance((boundary + QUARTER) % KEY_RANGE, watermark) < HALF;
end;

-- first boundary above channel 0's watermark less the margin
function first_boundary(mark: key_t): key_t;
begin
  return (((mark + KEY_RANGE - MARKER_MARGIN) % KEY_RANGE / HALF + 1) * HALF) % KEY_RANGE;
end;

procedure write_record(commit: boolean);
begin
  assert isundefined(event_buffer[write_pointer % EVENT_RECORDS].pointer) "event slot overwritten before it was sent";
  event_buffer[write_pointer % EVENT_RECORDS].pointer := write_pointer;
  event_buffer[write_pointer % EVENT_RECORDS].committed := commit;
  write_pointer := (write_pointer + 1) % EVENT_POINTERS;
  if commit then
    commit_pointer := write_pointer;
  endif;
end;

procedure shift_key(var value: key_t; amount: key_t);
begin
  if !isundefined(value) then
    value := (value + KEY_RANGE - amount) % KEY_RANGE;
  endif;
end;

-- Every key compares modulo the range, so all keys are moved down by the stream
-- floor after each edge. States that differ only by an offset then coincide.
procedure normalize_keys();
var
  amount: key_t;
begin
  amount := stream_floor;
  shift_key(watermark, amount);
  shift_key(winner_key, amount);
  shift_key(window_end, amount);
  shift_key(boundary, amount);
  for c: channel_t do
    shift_key(visible[c], amount);
    shift_key(newest[c], amount);
    for i: loop_stage_t do shift_key(credit_loop[c][i], amount); endfor;
    for i: head_index_t do shift_key(head[c][i], amount); endfor;
  endfor;
  stream_floor := 0;
end;

procedure shift_pointer(var value: event_pointer_t; amount: event_pointer_t);
begin
  if !isundefined(value) then
    value := (value + EVENT_POINTERS - amount) % EVENT_POINTERS;
  endif;
end;

-- Pointers are moved down by the free pointer in the same way, and the buffer
-- turns with them, because the pointer range is a multiple of its size.
procedure normalize_pointers();
var
  amount: event_pointer_t;
  turned: array [event_slot_t] of event_record_t;
begin
  amount := free_pointer;
  for s: event_slot_t do
    if isundefined(event_buffer[(s + amount) % EVENT_RECORDS].pointer) then
      undefine turned[s];
    else
      turned[s].pointer := (event_buffer[(s + amount) % EVENT_RECORDS].pointer + EVENT_POINTERS - amount) % EVENT_POINTERS;
      turned[s].committed := event_buffer[(s + amount) % EVENT_RECORDS].committed;
    endif;
  endfor;
  event_buffer := turned;
  shift_pointer(write_pointer, amount);
  shift_pointer(commit_pointer, amount);
  shift_pointer(fetch_pointer, amount);
  shift_pointer(sending[0], amount);
  shift_pointer(sending[1], amount);
  for i: 0..2 do shift_pointer(pins[i].pointer, amount); endfor;
  shift_pointer(group_pointer, amount);
  shift_pointer(expected, amount);
  free_pointer := 0;
end;

procedure stream_check(key: key_t);
begin
  assert !older(key, stream_floor) "record leaves after a newer record or after its window closed";
  stream_floor := key;
end;

procedure receive(taken: link_word_t);
begin
  if isundefined(taken.pointer) then
    group_length := 0;
    undefine group_pointer;
    return;
  endif;
  -- a group that starts inside a record or mixes records keeps no pointer, and
  -- only a short group of that kind is dropped
  if group_length = 0 | group_length = 4 then
    group_length := 1;
    if taken.word = 0 then
      group_pointer := taken.pointer;
    else
      undefine group_pointer;
    endif;
  else
    if !isundefined(group_pointer) then
      if taken.pointer != group_pointer | taken.word != group_length then
        undefine group_pointer;
      endif;
    endif;
    group_length := group_length + 1;
  endif;
  if group_length = 4 then
    assert !isundefined(group_pointer) "words of two records in one group";
    assert group_pointer = expected "record received out of commit order or twice";
    expected := (expected + 1) % EVENT_POINTERS;
  endif;
end;

procedure free_record(p: event_pointer_t);
begin
  assert p = free_pointer "record freed out of order";
  assert !isundefined(event_buffer[p % EVENT_RECORDS].pointer) "free of an empty slot";
  undefine event_buffer[p % EVENT_RECORDS];
  free_pointer := (free_pointer + 1) % EVENT_POINTERS;
end;

startstate "reset"
begin
  pop_cycle := false;
  watermark := 0;
  boundary := first_boundary(0);
  marker_in_event := false;
  for c: channel_t do
    undefine visible[c];
    newest[c] := 0;
    for i: loop_stage_t do undefine credit_loop[c][i]; endfor;
    for i: head_index_t do undefine head[c][i]; endfor;
    head_count[c] := 0;
    credit[c] := HEAD_DEPTH;
    pattern[c] := false;
  endfor;
  winner_kind := NO_KEY;
  undefine winner_source;
  undefine winner_key;
  window_open := false;
  undefine window_end;
  event_count := 0;
  write_pointer := 0;
  commit_pointer := 0;
  free_pointer := 0;
  for s: event_slot_t do undefine event_buffer[s]; endfor;
  fetch_pointer := 0;
  undefine sending;
  send_index := 0;
  send_word := 0;
  retry := false;
  low_count := 0;
  undefine pins;
  ready_pin := true;
  ready_late := true;
  ready_low_run := 0;
  group_length := 0;
  undefine group_pointer;
  expected := 0;
  stream_floor := 0;
  blocked := 0;
end;

-- one clk_link edge, inputs chosen freely within the interface rules
-- input 1 and 2 bring a channel 0 record at its newest key or one later, 3 a
-- channel 1 record at its newest key, 4 advances the watermark
ruleset link_ready: boolean; input: 0..4 do
  rule "link edge"
    (link_ready -> ready_low_run = 0 | ready_low_run = READY_LOW_MIN)
  ==>
  var
    kind: array [source_t] of key_kind_t;
    key: array [source_t] of key_t;
    best: source_t;
    all_keys: boolean;
    arriving: key_t;
    source: channel_t;
    next_word: link_word_t;
    late_word: link_word_t;
    pointer: event_pointer_t;
    popped: array [channel_t] of boolean;
    wrote: boolean;
    read_start: boolean;
    accept: boolean;
    arrive: 0..2;
  begin
    -- receiver takes the word on the pins
    if link_ready then
      receive(pins[0]);
    endif;

    -- formatter, word choice with link_ready two cycles late
    late_word := pins[2];
    -- A restart waits until an idle word was taken, so that a receiver that took part
    -- of a record sees the group end before the record comes again.
    if ready_late then
      low_count := 0;
      if isundefined(late_word.pointer) then
        retry := false;
      endif;
      if !isundefined(late_word.pointer) & late_word.word = 3 then
        assert !isundefined(sending[0]) & late_word.pointer = sending[0] "confirm of a record not in the formatter";
        assert (late_word.pointer + 1) % EVENT_POINTERS = expected "record confirmed before the receiver had it";
        free_record(late_word.pointer);
        copy_pointer(sending[0], sending[1]);
        undefine sending[1];
        if send_index > 0 then send_index := send_index - 1; endif;
      endif;
    else
      if low_count < LINK_TIMEOUT then low_count := low_count + 1; endif;
      if !isundefined(late_word.pointer) & !retry then
        retry := true;
        send_index := 0;
        send_word := 0;
      endif;
    endif;

    undefine next_word;
    if low_count = LINK_TIMEOUT then
      -- Timeout, one committed record discarded per cycle. The late view may hide
      -- words of the discarded record that were taken, so a restart waits here too.
      send_index := 0;
      send_word := 0;
      retry := true;
      if !isundefined(sending[0]) then
        assert sending[0] = expected "expired record out of order";
        expected := (expected + 1) % EVENT_POINTERS;
        free_record(sending[0]);
        copy_pointer(sending[0], sending[1]);
        undefine sending[1];
      elsif fetch_pointer != commit_pointer then
        assert fetch_pointer = expected "expired record out of order";
        expected := (expected + 1) % EVENT_POINTERS;
        free_record(fetch_pointer);
        fetch_pointer := (fetch_pointer + 1) % EVENT_POINTERS;
      endif;
    elsif !retry & send_index < 2 then
      if !isundefined(sending[send_index]) then
        next_word.pointer := sending[send_index];
        next_word.word := send_word;
        if send_word = 3 then
          send_word := 0;
          send_index := send_index + 1;
        else
          send_word := send_word + 1;
        endif;
      endif;
    endif;

    -- formatter fetch on the reader's cycles, up to the commit pointer
    if !pop_cycle & low_count < LINK_TIMEOUT & fetch_pointer != commit_pointer then
      if isundefined(sending[0]) | isundefined(sending[1]) then
        pointer := fetch_pointer;
        assert !isundefined(event_buffer[pointer % EVENT_RECORDS].pointer) "read of an empty event slot";
        assert event_buffer[pointer % EVENT_RECORDS].committed "read of an uncommitted event slot";
        assert event_buffer[pointer % EVENT_RECORDS].pointer = pointer "event slot holds another record";
        if isundefined(sending[0]) then
          sending[0] := pointer;
        else
          sending[1] := pointer;
        endif;
        fetch_pointer := (fetch_pointer + 1) % EVENT_POINTERS;
      endif;
    endif;

    pins[2] := pins[1];
    pins[1] := pins[0];
    pins[0] := next_word;
    ready_late := ready_pin;
    ready_pin := link_ready;

    -- keys, head else watermark while empty including the credit loop
    for c: channel_t do
      undefine key[c];
      popped[c] := false;
      if head_count[c] > 0 then
        kind[c] := HEAD_KEY;
        key[c] := head[c][0];
      elsif isundefined(visible[c]) & !loop_busy(c) then
        kind[c] := WATERMARK_KEY;
        key[c] := watermark;
      else
        kind[c] := NO_KEY;
      endif;
    endfor;
    undefine key[CHANNELS];
    kind[CHANNELS] := NO_KEY;
    if candidate() then
      kind[CHANNELS] := MARKER_KEY;
      key[CHANNELS] := boundary;
    endif;

    -- no two keys half the range apart
    for a: source_t do
      for b: source_t do
        if kind[a] != NO_KEY & kind[b] != NO_KEY then
          assert distance(key[a], key[b]) != HALF "two keys half the range apart";
        endif;
      endfor;
    endfor;

    wrote := false;
    if !pop_cycle then
      -- selection, registered
      all_keys := true;
      for c: channel_t do
        if kind[c] = NO_KEY then all_keys := false; endif;
      endfor;
      if all_keys then
        -- ties go to the marker, then to the lower channel
        if kind[CHANNELS] = MARKER_KEY then best := CHANNELS; else best := 0; endif;
        for c: channel_t do
          if older(key[c], key[best]) then best := c; endif;
        endfor;
        winner_kind := kind[best];
        winner_source := best;
        winner_key := key[best];
      endif;
    else
      -- pop of the registered winner
      if winner_kind != NO_KEY then
        if window_open & !older(winner_key, window_end) then
          stream_check(window_end);
          accept := true;
          for c: channel_t do
            if !pattern[c] then accept := false; endif;
            pattern[c] := false;
          endfor;
          if accept then
            while commit_pointer != write_pointer do
              event_buffer[commit_pointer % EVENT_RECORDS].committed := true;
              commit_pointer := (commit_pointer + 1) % EVENT_POINTERS;
            endwhile;
          else
            while write_pointer != commit_pointer do
              write_pointer := (write_pointer + EVENT_POINTERS - 1) % EVENT_POINTERS;
              undefine event_buffer[write_pointer % EVENT_RECORDS];
            endwhile;
            -- the marker of a rejected event is written again at the commit pointer
            if marker_in_event then
              write_record(true);
              wrote := true;
            endif;
          endif;
          window_open := false;
          undefine window_end;
          event_count := 0;
          marker_in_event := false;
        endif;
        -- the winner that closed an event starts the next in the same pop, unless the write slot
        -- went to a rejected event's marker
        if wrote then
        elsif winner_kind = HEAD_KEY then
          source := winner_source;
          if window_open & event_count = EVENT_LIMIT then
            -- truncated, popped for the pattern only
            stream_check(winner_key);
            pattern[source] := true;
            popped[source] := true;
          elsif event_used() < EVENT_RECORDS then
            stream_check(winner_key);
            if !window_open then
              window_open := true;
              window_end := (winner_key + WINDOW) % KEY_RANGE;
            endif;
            write_record(false);
            event_count := event_count + 1;
            pattern[source] := true;
            popped[source] := true;
            wrote := true;
          else
            -- writer stalls while the buffer is full
            assert blocked < BLOCK_LIMIT "writer stalls on a full event buffer";
            blocked := blocked + 1;
          endif;
        elsif winner_kind = MARKER_KEY then
          if event_used() < EVENT_RECORDS then
            -- alone it is committed at once, inside a window it waits for the close
            stream_check(winner_key);
            write_record(!window_open);
            if window_open then marker_in_event := true; endif;
            boundary := (boundary + HALF) % KEY_RANGE;
            wrote := true;
          else
            assert blocked < BLOCK_LIMIT "writer stalls on a full event buffer";
            blocked := blocked + 1;
          endif;
        elsif !window_open then
          -- a watermark that wins with no window open bounds every later key
          stream_check(winner_key);
        endif;
      endif;
      winner_kind := NO_KEY;
      undefine winner_source;
      undefine winner_key;
    endif;
    if wrote then blocked := 0; endif;
    pop_cycle := !pop_cycle;

    -- credit loop, head buffers and credit counters
    for c: channel_t do
      if isundefined(credit_loop[c][LOOP_STAGES-1]) then
        undefine arriving;
      else
        arriving := credit_loop[c][LOOP_STAGES-1];
      endif;
      for i: loop_stage_t do
        if i > 0 then copy_key(credit_loop[c][LOOP_STAGES-i], credit_loop[c][LOOP_STAGES-i-1]); endif;
      endfor;
      undefine credit_loop[c][0];

      read_start := !isundefined(visible[c]) & credit[c] > 0 & isundefined(credit_loop[c][1]);
      if read_start then
        credit_loop[c][0] := visible[c];
        undefine visible[c];
        credit[c] := credit[c] - 1;
      endif;

      if popped[c] then
        for i: head_index_t do
          if i < HEAD_DEPTH-1 then copy_key(head[c][i], head[c][i+1]); endif;
        endfor;
        undefine head[c][HEAD_DEPTH-1];
        head_count[c] := head_count[c] - 1;
        credit[c] := credit[c] + 1;
      endif;
      if !isundefined(arriving) then
        assert head_count[c] < HEAD_DEPTH "head buffer overrun";
        head[c][head_count[c]] := arriving;
        head_count[c] := head_count[c] + 1;
      endif;
    endfor;

    -- records and watermarks from the channel FIFOs, within SPREAD of the stream
    if input = 4 then
      if distance((watermark + 1) % KEY_RANGE, stream_floor) <= SPREAD then
        watermark := (watermark + 1) % KEY_RANGE;
        for c: channel_t do
          if older(newest[c], watermark) then newest[c] := watermark; endif;
        endfor;
      endif;
    elsif input > 0 then
      if input = 3 then source := 1; arrive := 1; else source := 0; arrive := input; endif;
      if isundefined(visible[source]) then
        arriving := (newest[source] + arrive - 1) % KEY_RANGE;
        if older(arriving, watermark) then arriving := watermark; endif;
        if distance(arriving, stream_floor) <= SPREAD then
          visible[source] := arriving;
          newest[source] := arriving;
        endif;
      endif;
    endif;

    -- a rising link_ready restarts the stall watch, so only a link that
    -- stays high or stays low until the timeout is held to progress
    if link_ready & ready_low_run > 0 then
      blocked := 0;
    endif;

    if link_ready then
      ready_low_run := 0;
    elsif ready_low_run < READY_LOW_MIN then
      ready_low_run := ready_low_run + 1;
    endif;

    normalize_keys();
    normalize_pointers();
  end;
endruleset;
