-- Lane ordering across the deskew rings: two 10G streams of two lanes each.

const
  STREAMS: 1;               -- streams share only the readers and banks (bank_pipeline.m)
  LANES: 2 * STREAMS;
  RING: 4;                  -- ring entries per lane
  PERIOD: 2 * RING;         -- marker spacing in rows, a multiple of RING as in the design
  TAGS: 16;                 -- row numbers are kept modulo two periods
  SKEW: 2;                  -- rows a lane may run ahead of the slowest lane
  LIMIT: RING - 2;          -- unread entries a running lane may hold
  EXPIRY: RING - 2;         -- further writes after which a recorded marker expires
  FIFO: 2;                  -- rows in flight between lane_rx and the ring
  EXPIRY_ON: true;          -- false: markers never expire
  CLEAR_ON_LOCK: true;      -- false: a recorded marker survives a loss of marker lock

type
  lane_t: 0..LANES-1;
  stream_t: 0..STREAMS-1;
  addr_t: 0..RING-1;
  tag_t: 0..TAGS-1;
  offset_t: 0..SKEW;
  count_t: 0..RING;
  fifo_count_t: 0..FIFO;
  block_t: record
    valid: boolean;         -- false: a row that passed while the lane had no marker lock
    marker: boolean;
    tag: tag_t;
  end;
  sink_state_t: enum { SINK_IDLE, SINK_RUN };

var
  -- TRANSMITTER AND LANE RECEIVER (rx side)
  base: tag_t;                                  -- next row of the slowest lane
  ahead: array [lane_t] of offset_t;            -- rows sent beyond base
  locked: array [lane_t] of boolean;            -- marker lock in lane_rx
  fifo: array [lane_t] of array [0..FIFO-1] of block_t;
  fifo_count: array [lane_t] of fifo_count_t;

  -- DESKEW CONTROL (core side)
  lock_seen: array [lane_t] of boolean;         -- marker lock after its synchronizer
  ring: array [lane_t] of array [addr_t] of block_t;
  write_ptr: array [lane_t] of addr_t;
  marker_valid: array [lane_t] of boolean;
  marker_addr: array [lane_t] of addr_t;
  since_marker: array [lane_t] of count_t;      -- writes since the recorded marker, saturating
  running: array [stream_t] of boolean;
  read_ptr: array [lane_t] of addr_t;
  unread: array [lane_t] of count_t;
  column: array [stream_t] of 0..1;             -- next lane of the current row

  -- STREAM UNIT INPUT
  sink: array [stream_t] of sink_state_t;
  sink_first: array [stream_t] of boolean;
  sink_tag: array [stream_t] of tag_t;
  sink_marker: array [stream_t] of boolean;

-- DESKEW CONTROL

procedure stop_stream(s: stream_t);
begin
  if sink[s] != SINK_RUN then
    error "stop message for a stream that is not running";
  endif;
  running[s] := false;
  column[s] := 0;
  for k := 0 to 1 do
    undefine read_ptr[2 * s + k];
    undefine unread[2 * s + k];
  endfor;
  sink[s] := SINK_IDLE;
  undefine sink_first[s];
  undefine sink_tag[s];
  undefine sink_marker[s];
end;

procedure forget_marker(l: lane_t);
begin
  marker_valid[l] := false;
  undefine marker_addr[l];
  undefine since_marker[l];
end;

-- Entries that no read can reach are cleared, or stale contents multiply the states.
procedure trim_ring(l: lane_t);
var age: count_t;
    live: count_t;
begin
  live := running[l / 2] ? unread[l] : 0;
  if marker_valid[l] & since_marker[l] + 1 > live then
    live := (since_marker[l] < RING) ? since_marker[l] + 1 : RING;
  endif;
  for a: addr_t do
    age := (write_ptr[l] + RING - 1 - a) % RING + 1;
    if age > live then
      undefine ring[l][a];
    endif;
  endfor;
end;

-- STREAM UNIT INPUT

procedure deliver(s: stream_t; k: 0..1; b: block_t);
begin
  if sink[s] != SINK_RUN then
    error "block for a stream that was not started";
  endif;
  if k = 0 then
    if sink_first[s] then
      assert b.marker "stream does not start on a marker row";
      sink_first[s] := false;
    else
      assert b.tag = (sink_tag[s] + 1) % TAGS "rows out of stream order";
    endif;
    sink_tag[s] := b.tag;
    sink_marker[s] := b.marker;
  else
    assert b.tag = sink_tag[s] "lanes of one row from different rows";
    assert b.marker = sink_marker[s] "marker row split";
  endif;
end;

-- RULES: TRANSMITTER AND LANE RECEIVER

ruleset l: lane_t; relock: boolean do
  -- A lock level reaches deskew control within a few core cycles, well inside one row time.
  rule "send row"
    ahead[l] < SKEW & fifo_count[l] < FIFO & (relock -> !locked[l])
    & forall k: lane_t do lock_seen[k] = locked[k] endforall
  ==>
  var row: tag_t;
  begin
    row := (base + ahead[l]) % TAGS;
    if relock & row % PERIOD = 0 then
      locked[l] := true;
    endif;
    -- every row takes a FIFO slot, so no block waits longer than FIFO rows
    fifo[l][fifo_count[l]].valid := locked[l];
    if locked[l] then
      fifo[l][fifo_count[l]].marker := row % PERIOD = 0;
      fifo[l][fifo_count[l]].tag := row;
    endif;
    fifo_count[l] := fifo_count[l] + 1;
    ahead[l] := ahead[l] + 1;
    if forall k: lane_t do ahead[k] > 0 endforall then
      for k: lane_t do
        ahead[k] := ahead[k] - 1;
      endfor;
      base := (base + 1) % TAGS;
    endif;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "rx reset"
    locked[l]
  ==>
  begin
    locked[l] := false;
  endrule;

  -- The lock level and the lane's blocks reach deskew control by different paths, in either order.
  rule "lock level synchronized"
    lock_seen[l] != locked[l]
  ==>
  begin
    lock_seen[l] := locked[l];
    if CLEAR_ON_LOCK then
      forget_marker(l);
    endif;
    if !lock_seen[l] & running[l / 2] then
      stop_stream(l / 2);
    endif;
    trim_ring(l);
  endrule;

  -- RULES: DESKEW CONTROL
  rule "write ring"
    fifo_count[l] > 0
  ==>
  var b: block_t;
      s: stream_t;
  begin
    b := fifo[l][0];
    for k := 0 to FIFO - 2 do
      fifo[l][k] := fifo[l][k + 1];
    endfor;
    undefine fifo[l][FIFO - 1];
    fifo_count[l] := fifo_count[l] - 1;
    if !b.valid then
      return;
    endif;

    s := l / 2;
    if running[s] & unread[l] + 1 > LIMIT then
      stop_stream(s);
    endif;
    if running[s] then
      assert unread[l] < RING "write over an unread ring entry";
      unread[l] := unread[l] + 1;
    endif;
    ring[l][write_ptr[l]] := b;

    if b.marker & (lock_seen[l] | !CLEAR_ON_LOCK) then
      marker_valid[l] := true;
      marker_addr[l] := write_ptr[l];
      since_marker[l] := 0;
    elsif marker_valid[l] then
      if since_marker[l] < RING then
        since_marker[l] := since_marker[l] + 1;
      endif;
      if EXPIRY_ON & since_marker[l] >= EXPIRY then
        forget_marker(l);
      endif;
    endif;
    write_ptr[l] := (write_ptr[l] + 1) % RING;
    trim_ring(l);
  endrule;
endruleset;

ruleset s: stream_t do
  rule "start stream"
    !running[s] & forall k: 0..1 do lock_seen[2 * s + k] & marker_valid[2 * s + k] endforall
  ==>
  begin
    if sink[s] != SINK_IDLE then
      error "start message for a running stream";
    endif;
    running[s] := true;
    column[s] := 0;
    for k := 0 to 1 do
      read_ptr[2 * s + k] := marker_addr[2 * s + k];
      -- the ring pointers cannot tell a marker RING writes old from a fresh one
      unread[2 * s + k] := (write_ptr[2 * s + k] + RING - marker_addr[2 * s + k] + RING - 1) % RING + 1;
    endfor;
    sink[s] := SINK_RUN;
    sink_first[s] := true;
    sink_tag[s] := 0;
    sink_marker[s] := false;
  endrule;

  rule "read block"
    running[s] & (column[s] = 1 | (unread[2 * s] > 0 & unread[2 * s + 1] > 0))
  ==>
  var l: lane_t;
  begin
    l := 2 * s + column[s];
    if column[s] = 0 & ring[2 * s][read_ptr[2 * s]].marker != ring[2 * s + 1][read_ptr[2 * s + 1]].marker then
      stop_stream(s);
    else
      deliver(s, column[s], ring[l][read_ptr[l]]);
      read_ptr[l] := (read_ptr[l] + 1) % RING;
      unread[l] := unread[l] - 1;
      column[s] := 1 - column[s];
    endif;
    trim_ring(2 * s);
    trim_ring(2 * s + 1);
  endrule;
endruleset;

startstate
begin
  base := 0;
  for l: lane_t do
    ahead[l] := 0;
    locked[l] := false;
    fifo_count[l] := 0;
    undefine fifo[l];
    lock_seen[l] := false;
    write_ptr[l] := 0;
    forget_marker(l);
    undefine ring[l];
    undefine read_ptr[l];
    undefine unread[l];
  endfor;
  for s: stream_t do
    running[s] := false;
    column[s] := 0;
    sink[s] := SINK_IDLE;
    undefine sink_first[s];
    undefine sink_tag[s];
    undefine sink_marker[s];
  endfor;
end;

invariant "skew stays within the environment bound"
  exists l: lane_t do ahead[l] = 0 endexists;

-- from every state, every stream can still get to a row of data
liveness "each stream can run"
  forall s: stream_t do running[s] & sink_first[s] = false endforall;
