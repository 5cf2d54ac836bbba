-- Deskew bank pipeline, one core cycle per step: two banks of two lanes, two streams.

const
  BANKS: 2;
  PER_BANK: 2;
  LANES: BANKS * PER_BANK;
  STREAMS: 2;
  INTERVAL: 6;              -- cycles per block on a lane (12.8 in the design, 4 lanes a bank there)
  GUARD: 2;                 -- cycles after which a staged write takes the bank (8 in the design)
  WAIT_BOUND: GUARD + 1;
  FIFO: 2;                  -- lane FIFO entries
  LANE_CREDITS: 2;
  STAGING: 2;
  RING: 4;
  SU_CREDITS: 2;
  READ_LATENCY: 3;          -- request to data, as sram_256x68
  TAGS: 4;
  READS_WIN: true;          -- false: a staged write always takes its bank first

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  stream_t: 0..STREAMS-1;
  tag_t: 0..TAGS-1;
  addr_t: 0..RING-1;
  wait_t: 0..WAIT_BOUND;
  choice_t: 0..(1 << LANES) - 1;

var
  -- LANE_RX OUTPUT SIDE
  phase: array [lane_t] of 0..INTERVAL-1;       -- cycles until the lane's next block is due
  late: array [lane_t] of boolean;              -- due block held one cycle by the clock crossing
  arrive_tag: array [lane_t] of tag_t;
  fifo_count: array [lane_t] of 0..FIFO;
  fifo_tag: array [lane_t] of array [0..FIFO-1] of tag_t;
  out_valid: array [lane_t] of boolean;         -- lane_valid register
  out_tag: array [lane_t] of tag_t;
  credit: array [lane_t] of 0..LANE_CREDITS;

  -- INGRESS AND BANKS
  credit_pulse: array [lane_t] of boolean;      -- lane_credit register
  staged: array [lane_t] of 0..STAGING;
  staged_tag: array [lane_t] of array [0..STAGING-1] of tag_t;
  staged_wait: array [lane_t] of array [0..STAGING-1] of wait_t;
  write_turn: array [bank_t] of 0..PER_BANK-1;

  -- DESKEW CONTROL TABLES
  ring_tag: array [lane_t] of array [addr_t] of tag_t;
  write_ptr: array [lane_t] of addr_t;
  read_ptr: array [lane_t] of addr_t;
  unread: array [lane_t] of 0..RING;
  write_expect: array [lane_t] of tag_t;
  read_expect: array [lane_t] of tag_t;
  column: array [stream_t] of 0..1;
  read_turn: stream_t;

  -- STREAM UNIT INPUT
  su_credit: array [stream_t] of 0..SU_CREDITS;
  returning: array [stream_t] of array [0..READ_LATENCY-1] of 0..1;

-- Stream s reads lane s of bank 0, then lane s of bank 1, so both streams start each row on bank 0.
function lane_of(s: stream_t; k: 0..1): lane_t;
begin
  return k * PER_BANK + s;
end;

function bank_of(l: lane_t): bank_t;
begin
  return l / PER_BANK;
end;

-- Every lane delivers at one rate from its own phase. A block may come one cycle late,
-- which does not move the lane's later blocks.
ruleset deferred: choice_t do
  rule "core cycle"
    forall l: lane_t do ((deferred >> l) % 2 = 1) -> (phase[l] = 0 & !late[l]) endforall
  ==>
  var guarded: array [bank_t] of boolean;
      read_on: array [bank_t] of boolean;
      reads: 0..2;
      s: stream_t;
      l: lane_t;
      other: lane_t;
      k: bank_t;
      winner: lane_t;
      found: boolean;
      pulse: array [lane_t] of boolean;
  begin
    -- GUARDED BANKS, from registered waits
    for b: bank_t do
      guarded[b] := exists j: 0..PER_BANK-1 do
        staged[b * PER_BANK + j] > 0 & staged_wait[b * PER_BANK + j][0] >= GUARD endexists;
      read_on[b] := false;
    endfor;

    -- READERS, rotating priority, two distinct unguarded banks
    reads := 0;
    for i: stream_t do
      s := (read_turn + i) % STREAMS;
      l := lane_of(s, column[s]);
      other := lane_of(s, 1 - column[s]);
      k := bank_of(l);
      if reads < 2 & su_credit[s] > 0 & unread[l] > 0 & (column[s] = 1 | unread[other] > 0)
         & !guarded[k] & !read_on[k] & (READS_WIN | staged[k * PER_BANK] + staged[k * PER_BANK + 1] = 0) then
        assert ring_tag[l][read_ptr[l]] = read_expect[l] "read returns a block other than the one written";
        undefine ring_tag[l][read_ptr[l]];
        read_expect[l] := (read_expect[l] + 1) % TAGS;
        read_ptr[l] := (read_ptr[l] + 1) % RING;
        unread[l] := unread[l] - 1;
        column[s] := 1 - column[s];
        su_credit[s] := su_credit[s] - 1;
        returning[s][READ_LATENCY - 1] := 1;
        read_on[k] := true;
        reads := reads + 1;
      endif;
    endfor;
    read_turn := (read_turn + 1) % STREAMS;

    -- BANK WRITES: guarded first, then any staged write on a bank without a read
    for l2: lane_t do
      pulse[l2] := false;
    endfor;
    for b: bank_t do
      found := false;
      for j: 0..PER_BANK-1 do
        l := b * PER_BANK + (write_turn[b] + j) % PER_BANK;
        if !found & staged[l] > 0 & (guarded[b] -> staged_wait[l][0] >= GUARD) & (guarded[b] | !read_on[b]) then
          found := true;
          winner := l;
        endif;
      endfor;
      if guarded[b] then
        assert !read_on[b] "read issued to a bank held by a guarded write";
      endif;
      if found then
        l := winner;
        assert staged_tag[l][0] = write_expect[l] "staged write lost or duplicated";
        assert unread[l] < RING "ring overrun";
        ring_tag[l][write_ptr[l]] := staged_tag[l][0];
        write_ptr[l] := (write_ptr[l] + 1) % RING;
        unread[l] := unread[l] + 1;
        write_expect[l] := (write_expect[l] + 1) % TAGS;
        for e := 0 to STAGING - 2 do
          if e + 1 < staged[l] then
            staged_tag[l][e] := staged_tag[l][e + 1];
            staged_wait[l][e] := staged_wait[l][e + 1];
          else
            undefine staged_tag[l][e];
            undefine staged_wait[l][e];
          endif;
        endfor;
        undefine staged_tag[l][STAGING - 1];
        undefine staged_wait[l][STAGING - 1];
        staged[l] := staged[l] - 1;
        pulse[l] := true;
        write_turn[b] := (l - b * PER_BANK + 1) % PER_BANK;
      endif;
    endfor;

    for l2: lane_t do
      -- WAITS of the entries still staged
      for e := 0 to STAGING - 1 do
        if e < staged[l2] then
          assert staged_wait[l2][e] < WAIT_BOUND "staged write waits past the bound";
          staged_wait[l2][e] := staged_wait[l2][e] + 1;
        endif;
      endfor;

      -- CREDITS back to lane_rx, one cycle through the lane_credit register
      if credit_pulse[l2] then
        credit[l2] := credit[l2] + 1;
      endif;
      credit_pulse[l2] := pulse[l2];

      -- LANE OUTPUT REGISTER into staging
      if out_valid[l2] then
        assert staged[l2] < STAGING "staging overflow";
        staged_tag[l2][staged[l2]] := out_tag[l2];
        staged_wait[l2][staged[l2]] := 0;
        staged[l2] := staged[l2] + 1;
      endif;

      -- LANE FIFO READ, with a credit
      out_valid[l2] := fifo_count[l2] > 0 & credit[l2] > 0;
      if out_valid[l2] then
        out_tag[l2] := fifo_tag[l2][0];
        for e := 0 to FIFO - 2 do
          if e + 1 < fifo_count[l2] then
            fifo_tag[l2][e] := fifo_tag[l2][e + 1];
          else
            undefine fifo_tag[l2][e];
          endif;
        endfor;
        undefine fifo_tag[l2][FIFO - 1];
        fifo_count[l2] := fifo_count[l2] - 1;
        credit[l2] := credit[l2] - 1;
      else
        undefine out_tag[l2];
      endif;

      -- ARRIVAL at the line rate
      if late[l2] | (phase[l2] = 0 & (deferred >> l2) % 2 = 0) then
        assert fifo_count[l2] < FIFO "lane FIFO overrun";
        fifo_tag[l2][fifo_count[l2]] := arrive_tag[l2];
        fifo_count[l2] := fifo_count[l2] + 1;
        arrive_tag[l2] := (arrive_tag[l2] + 1) % TAGS;
      endif;
      late[l2] := phase[l2] = 0 & (deferred >> l2) % 2 = 1;
      phase[l2] := (phase[l2] + INTERVAL - 1) % INTERVAL;
    endfor;

    -- STREAM UNIT CREDITS return after the read latency
    for s2: stream_t do
      su_credit[s2] := su_credit[s2] + returning[s2][0];
      for d := 0 to READ_LATENCY - 2 do
        returning[s2][d] := returning[s2][d + 1];
      endfor;
      returning[s2][READ_LATENCY - 1] := 0;
    endfor;
  endrule;
endruleset;

ruleset phase0: 0..INTERVAL-1; phase1: 0..INTERVAL-1; phase2: 0..INTERVAL-1; phase3: 0..INTERVAL-1 do
startstate
begin
  phase[0] := phase0;
  phase[1] := phase1;
  phase[2] := phase2;
  phase[3] := phase3;
  for l: lane_t do
    late[l] := false;
    arrive_tag[l] := 0;
    fifo_count[l] := 0;
    undefine fifo_tag[l];
    out_valid[l] := false;
    undefine out_tag[l];
    credit[l] := LANE_CREDITS;
    credit_pulse[l] := false;
    staged[l] := 0;
    undefine staged_tag[l];
    undefine staged_wait[l];
    undefine ring_tag[l];
    write_ptr[l] := 0;
    read_ptr[l] := 0;
    unread[l] := 0;
    write_expect[l] := 0;
    read_expect[l] := 0;
  endfor;
  for b: bank_t do
    write_turn[b] := 0;
  endfor;
  for s: stream_t do
    column[s] := 0;
    su_credit[s] := SU_CREDITS;
    for d: 0..READ_LATENCY-1 do
      returning[s][d] := 0;
    endfor;
  endfor;
  read_turn := 0;
end;
endruleset;

invariant "lane credits are conserved"
  forall l: lane_t do
    credit[l] + (out_valid[l] ? 1 : 0) + staged[l] + (credit_pulse[l] ? 1 : 0) = LANE_CREDITS
  endforall;

invariant "stream unit credits are conserved"
  forall s: stream_t do
    su_credit[s] + returning[s][0] + returning[s][1] + returning[s][2] <= SU_CREDITS
  endforall;
