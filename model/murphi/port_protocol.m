-- SIZES
const
  GRANT: 3;                 -- beat credits and beat FIFO entries
  LONGEST: 3;               -- beats in the longest packet
  LIMIT: 2;                 -- S + H, cells open to ordinary admission
  CELLS: LIMIT + 1;         -- one cell kept for a closing cell
  LANE_GRANT: 2;            -- lane credits granted by the pipeline
  READY_LOW_MIN: 3;         -- shortest ready-low period
  RESETS: 1;                -- block resets in one trace
  MAC_PAUSE_EDGES: 2;       -- MAC stops starting packets this many edges after it samples pause
  START_AGE_MAX: 3;         -- latest start beat, in edges after the pause pin rose

type
  credit_t: 0..GRANT;
  beat_index_t: 0..LONGEST - 1;
  cell_index_t: 0..CELLS;
  lane_credit_t: 0..LANE_GRANT;
  age_t: 0..3;
  low_t: 0..READY_LOW_MIN;

  beat_t: record
    valid: boolean;
    start: boolean;
    eop: boolean;
  end;

  entry_kind_t: enum { STORED, CLOSING };

  entry_t: record
    kind: entry_kind_t;
    first: boolean;         -- first beat of its cell
    start: boolean;
    eop: boolean;
  end;

  cell_t: record
    valid: boolean;
    start: boolean;
    eop: boolean;
    cut: boolean;
  end;

  rx_t: enum { WAIT_START, IDLE, IN_PACKET, DISCARD };

var
  -- MAC (never reset)
  mac_credits: credit_t;
  mac_open: boolean;
  mac_index: beat_index_t;
  mac_pause_seen: age_t;
  wire: beat_t;

  -- BLOCK CONTROL
  ready: boolean;
  low_count: low_t;
  resets_left: 0..RESETS;
  phase: boolean;           -- write slot when set

  -- INGRESS
  in_reg: beat_t;
  rx: rx_t;
  half: boolean;            -- a cell holds its first beat only
  fifo: array [0..GRANT - 1] of entry_t;
  fifo_count: 0..GRANT;
  write_reg: cell_t;
  credit_count: credit_t;
  credit_pin: boolean;
  total: cell_index_t;

  -- PAUSE
  pause_pin: boolean;
  pause_age: age_t;

  -- QUEUE AND LANE
  queue: array [0..CELLS - 1] of cell_t;
  queue_count: cell_index_t;
  lane_credits: lane_credit_t;
  lane_reg: cell_t;

  -- PIPELINE (never reset)
  pipe_ready: boolean;
  pipe_open: boolean;
  pipe_held: lane_credit_t;      -- credits the pipeline believes the block holds
  pipe_to_grant: lane_credit_t;
  pipe_return: lane_credit_t;
  lane_credit_pin: boolean;

  -- GHOSTS
  owed_end: boolean;        -- a packet admitted by the block has not closed on the lane
  start_taken: boolean;     -- the last edge admitted a start beat

-- HELPERS
procedure clear_cell(var c: cell_t);
begin
  c.valid := false;
  c.start := false;
  c.eop := false;
  c.cut := false;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  b.start := false;
  b.eop := false;
end;

procedure clear_block();
begin
  rx := WAIT_START;
  half := false;
  for i: 0..GRANT - 1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
  clear_cell(write_reg);
  credit_count := GRANT;
  credit_pin := false;
  total := 0;
  pause_pin := false;
  pause_age := 0;
  for i: 0..CELLS - 1 do
    undefine queue[i];
  end;
  queue_count := 0;
  lane_credits := 0;
  clear_cell(lane_reg);
  phase := false;
  owed_end := false;
end;

procedure push_entry(kind: entry_kind_t; first: boolean; start: boolean; eop: boolean);
begin
  assert fifo_count < GRANT "beat arrives with no FIFO entry free";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].first := first;
  fifo[fifo_count].start := start;
  fifo[fifo_count].eop := eop;
  fifo_count := fifo_count + 1;
end;

procedure pop_entry();
begin
  for i: 0..GRANT - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[GRANT - 1];
  fifo_count := fifo_count - 1;
end;

procedure return_credit();
begin
  assert credit_count < GRANT "credit counter overflows";
  credit_count := credit_count + 1;
end;

-- INITIAL STATE
startstate "power up"
  mac_credits := 0;
  mac_open := false;
  mac_index := 0;
  mac_pause_seen := 0;
  clear_beat(wire);
  clear_beat(in_reg);
  ready := false;
  low_count := READY_LOW_MIN;
  resets_left := RESETS;
  clear_block();
  pipe_ready := false;
  pipe_open := false;
  pipe_held := 0;
  pipe_to_grant := 0;
  pipe_return := 0;
  lane_credit_pin := false;
  start_taken := false;
end;

-- ONE CLOCK EDGE
ruleset send: boolean; eop: boolean; pause_next: boolean; pick: boolean;
        pipe_credit: boolean; reset: boolean; release: boolean do
rule "edge"
  (send | !eop) &
  (!reset | resets_left > 0) &
  (!release | (!ready & low_count = READY_LOW_MIN & !reset)) &
  (!pause_next | ready)
==>
var
  old_ready: boolean;
  old_credit_pin: boolean;
  old_pause_pin: boolean;
  old_wire: beat_t;
  old_in_reg: beat_t;
  old_lane_reg: cell_t;
  old_lane_credit_pin: boolean;
  mac_available: 0..GRANT + 1;
  starting: boolean;
  last: boolean;
  load: boolean;
  freed: 0..2;
  cell: cell_t;
  credits_now: 0..LANE_GRANT + 1;
  next_ready: boolean;
begin
  old_ready := ready;
  old_credit_pin := credit_pin;
  old_pause_pin := pause_pin;
  old_wire := wire;
  old_in_reg := in_reg;
  old_lane_reg := lane_reg;
  old_lane_credit_pin := lane_credit_pin;
  start_taken := false;

  -- MAC
  if old_pause_pin then
    if mac_pause_seen < 3 then
      mac_pause_seen := mac_pause_seen + 1;
    end;
  else
    mac_pause_seen := 0;
  end;
  if !old_ready then
    mac_available := 0;
  elsif old_credit_pin then
    mac_available := mac_credits + 1;
  else
    mac_available := mac_credits;
  end;
  assert mac_available <= GRANT "credit takes the MAC above its grant";
  clear_beat(wire);
  if send then
    starting := !mac_open;
    last := eop | mac_index = LONGEST - 1;
    if mac_available > 0 & !(starting & mac_pause_seen > MAC_PAUSE_EDGES) then
      mac_available := mac_available - 1;
      wire.valid := true;
      wire.start := starting;
      wire.eop := last;
      if last then
        mac_open := false;
        mac_index := 0;
      else
        mac_open := true;
        mac_index := mac_index + 1;
      end;
    end;
  end;
  mac_credits := mac_available;

  -- INPUT REGISTER
  in_reg := old_wire;

  -- READY SEQUENCE
  next_ready := ready;
  if reset then
    resets_left := resets_left - 1;
    next_ready := false;
    low_count := 1;
  elsif !ready then
    if release then
      next_ready := true;
    elsif low_count < READY_LOW_MIN then
      low_count := low_count + 1;
    end;
  end;

  if !old_ready | reset then
    clear_block();
  else
    -- WRITE SLOT
    if write_reg.valid then
      assert queue_count < CELLS "queue overflows the cell store";
      queue[queue_count] := write_reg;
      queue_count := queue_count + 1;
      clear_cell(write_reg);
    end;

    -- WRITE REGISTER LOAD
    load := false;
    freed := 0;
    if !phase & fifo_count > 0 then
      if fifo[0].kind = CLOSING then
        load := true;
        freed := 1;
        cell.start := false;
        cell.eop := true;
        cell.cut := true;
      elsif fifo[0].eop then
        load := true;
        freed := 1;
        cell.start := fifo[0].start;
        cell.eop := true;
        cell.cut := false;
      elsif fifo_count > 1 then
        load := true;
        freed := 2;
        cell.start := fifo[0].start;
        cell.eop := fifo[1].eop;
        cell.cut := false;
      end;
    end;
    if load then
      write_reg.valid := true;
      write_reg.start := cell.start;
      write_reg.eop := cell.eop;
      write_reg.cut := cell.cut;
      for i: 1..2 do
        if i <= freed then
          pop_entry();
          return_credit();
        end;
      end;
    end;

    -- ADMISSION
    if old_in_reg.valid then
      switch rx
      case WAIT_START, IDLE:
        if rx = IDLE then
          assert old_in_reg.start "beat outside a packet";
        end;
        if !old_in_reg.start then
          return_credit();
        elsif total < LIMIT then
          push_entry(STORED, true, true, old_in_reg.eop);
          total := total + 1;
          half := !old_in_reg.eop;
          rx := old_in_reg.eop ? IDLE : IN_PACKET;
          owed_end := true;
          start_taken := true;
        else
          return_credit();
          rx := old_in_reg.eop ? IDLE : DISCARD;
        end;
      case IN_PACKET:
        assert !old_in_reg.start "start inside a packet";
        if half then
          push_entry(STORED, false, false, old_in_reg.eop);
          half := false;
        elsif total < LIMIT then
          push_entry(STORED, true, false, old_in_reg.eop);
          total := total + 1;
          half := !old_in_reg.eop;
        else
          push_entry(CLOSING, true, false, true);
          total := total + 1;
          rx := old_in_reg.eop ? IDLE : DISCARD;
        end;
        if old_in_reg.eop then
          rx := IDLE;
        end;
      case DISCARD:
        assert !old_in_reg.start "start inside a discarded packet";
        return_credit();
        if old_in_reg.eop then
          rx := IDLE;
        end;
      end;
    end;

    -- CREDIT RETURN
    credit_pin := credit_count > 0;
    if credit_count > 0 then
      credit_count := credit_count - 1;
    end;

    -- LANE SEND
    credits_now := lane_credits + (old_lane_credit_pin ? 1 : 0);
    assert credits_now <= LANE_GRANT "lane credit above the grant";
    clear_cell(lane_reg);
    if pick & queue_count > 0 & lane_credits > 0 then
      lane_reg := queue[0];
      for i: 0..CELLS - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[CELLS - 1];
      queue_count := queue_count - 1;
      total := total - 1;
      credits_now := credits_now - 1;
    end;
    lane_credits := credits_now;

    -- PAUSE
    pause_pin := pause_next;
    if pause_next & old_pause_pin then
      if pause_age < 3 then
        pause_age := pause_age + 1;
      end;
    else
      pause_age := 0;
    end;
    if old_wire.valid & old_wire.start & pause_pin then
      assert pause_age <= START_AGE_MAX "start beat sampled too long after pause";
    end;

    phase := !phase;
  end;

  -- PIPELINE
  if old_lane_reg.valid then
    assert pipe_ready "lane cell while the pipeline sees ready low";
    assert pipe_held > 0 "lane cell without a credit";
    pipe_held := pipe_held - 1;
    pipe_return := pipe_return + 1;
    if old_lane_reg.start then
      assert !pipe_open "lane start while a packet is open";
      pipe_open := true;
    else
      assert pipe_open "lane cell outside a packet";
    end;
    if old_lane_reg.eop then
      pipe_open := false;
      owed_end := false;
    end;
  end;
  pipe_ready := old_ready;
  lane_credit_pin := false;
  if !pipe_ready then
    pipe_open := false;
    pipe_held := 0;
    pipe_return := 0;
    pipe_to_grant := LANE_GRANT;
  elsif pipe_to_grant > 0 then
    pipe_to_grant := pipe_to_grant - 1;
    pipe_held := pipe_held + 1;
    lane_credit_pin := true;
  elsif pipe_credit & pipe_return > 0 then
    pipe_return := pipe_return - 1;
    pipe_held := pipe_held + 1;
    lane_credit_pin := true;
  end;

  ready := next_ready;
end;
end;

-- SAFETY
invariant "beat credits conserved while ready"
  ready & pipe_ready ->
    mac_credits + (wire.valid ? 1 : 0) + (in_reg.valid ? 1 : 0) + fifo_count
      + credit_count + (credit_pin ? 1 : 0) = GRANT;

invariant "lane credits conserved while ready"
  ready & pipe_ready ->
    lane_credits + (lane_credit_pin ? 1 : 0) + (lane_reg.valid ? 1 : 0) = pipe_held;

invariant "admission count matches the cells held"
  total = queue_count + (write_reg.valid ? 1 : 0)
    + (fifo_count > 0 & fifo[0].first ? 1 : 0)
    + (fifo_count > 1 & fifo[1].first ? 1 : 0)
    + (fifo_count > 2 & fifo[2].first ? 1 : 0);

invariant "at most one closing cell beyond the limit"
  total <= LIMIT + 1;

-- PROGRESS
liveness "MAC gets a start through" start_taken & resets_left = 0;

liveness "every admitted packet closes on the lane" !owed_end & resets_left = 0;
