-- SIZES
const
  CELLS: 4;                 -- cell addresses of the port
  QUEUES: 2;
  SHARED: 2;                -- S
  HEADROOM: 1;              -- H, so S + H leaves one cell for a closing cell
  FIFO_CELLS: 2;            -- beat FIFO, counted in cells
  STAGE_DEPTH: 2;
  SEQUENCE: 4;              -- cell tags of one queue, taken modulo this

type
  address_t: 0..CELLS - 1;
  queue_t: 0..QUEUES - 1;
  sequence_t: 0..SEQUENCE - 1;
  count_t: 0..CELLS;
  stage_count_t: 0..STAGE_DEPTH;

  tag_t: record
    queue: queue_t;
    sequence: sequence_t;
  end;

  pending_cell_t: record     -- beat FIFO and write register
    address: address_t;
    tag: tag_t;
  end;

  link_t: record             -- link SRAM entry of the cell before
    next: address_t;
    sequence: sequence_t;    -- descriptor of the next cell
  end;

  packet_t: enum { NONE, OPEN, DISCARD };

var
  phase: boolean;            -- write slot when set, read slot otherwise

  -- FREE MAP
  free: array [address_t] of boolean;
  prefetch_valid: boolean;
  prefetch: address_t;

  -- INGRESS
  packet: packet_t;
  packet_queue: queue_t;
  fifo: array [0..FIFO_CELLS - 1] of pending_cell_t;
  fifo_count: 0..FIFO_CELLS;
  write_valid: boolean;
  write_reg: pending_cell_t;

  -- ADMISSION COUNTERS
  occ: array [queue_t] of count_t;
  hr: array [queue_t] of count_t;
  total: count_t;
  shared_used: count_t;
  hr_used: count_t;
  depart_valid: boolean;
  depart_queue: queue_t;

  -- SRAMS
  data: array [address_t] of tag_t;
  link: array [address_t] of link_t;

  -- QUEUES
  head: array [queue_t] of address_t;
  tail: array [queue_t] of address_t;
  count: array [queue_t] of count_t;
  head_sequence: array [queue_t] of sequence_t;
  link_valid: boolean;       -- link read data returning this cycle
  link_queue: queue_t;
  link_out: link_t;

  -- STAGING
  read_valid: boolean;       -- data SRAM read in flight
  read_data: tag_t;
  staging: array [0..STAGE_DEPTH - 1] of tag_t;
  stage_count: stage_count_t;
  stage_credit: stage_count_t;
  free_pulse: boolean;

  -- GHOSTS
  next_sequence: array [queue_t] of sequence_t;
  expect_sequence: array [queue_t] of sequence_t;

-- HELPERS
function step(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCE;
end;

function places(c: address_t): 0..8;
var
  n: 0..8;
  a: address_t;
begin
  n := 0;
  if free[c] then
    n := n + 1;
  end;
  if prefetch_valid & prefetch = c then
    n := n + 1;
  end;
  for i: 0..FIFO_CELLS - 1 do
    if i < fifo_count & fifo[i].address = c then
      n := n + 1;
    end;
  end;
  if write_valid & write_reg.address = c then
    n := n + 1;
  end;
  for q: queue_t do
    if count[q] > 0 then
      if link_valid & link_queue = q then
        a := link_out.next;
      else
        a := head[q];
      end;
      for i: 1..CELLS do
        if i <= count[q] then
          if a = c then
            n := n + 1;
          end;
          if i < count[q] then
            a := link[a].next;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function held(q: queue_t): count_t;
var
  n: count_t;
begin
  n := count[q];
  for i: 0..FIFO_CELLS - 1 do
    if i < fifo_count & fifo[i].tag.queue = q then
      n := n + 1;
    end;
  end;
  if write_valid & write_reg.tag.queue = q then
    n := n + 1;
  end;
  if depart_valid & depart_queue = q then
    n := n + 1;
  end;
  return n;
end;

function queue_in_order(q: queue_t): boolean;
var
  a: address_t;
  s: sequence_t;
begin
  if count[q] = 0 then
    return true;
  end;
  if link_valid & link_queue = q then
    a := link_out.next;
    s := link_out.sequence;
  else
    a := head[q];
    s := head_sequence[q];
  end;
  for i: 1..CELLS do
    if i <= count[q] then
      if data[a].queue != q | data[a].sequence != s then
        return false;
      end;
      if i < count[q] then
        if link[a].sequence != step(s) then
          return false;
        end;
        s := link[a].sequence;
        a := link[a].next;
      end;
    end;
  end;
  return true;
end;

-- INITIAL STATE
startstate "after reset"
  phase := false;
  for c: address_t do
    free[c] := true;
    undefine data[c];
    undefine link[c];
  end;
  prefetch_valid := true;
  prefetch := 0;
  free[0] := false;
  packet := NONE;
  undefine packet_queue;
  undefine fifo;
  fifo_count := 0;
  write_valid := false;
  undefine write_reg;
  for q: queue_t do
    occ[q] := 0;
    hr[q] := 0;
    count[q] := 0;
    undefine head[q];
    undefine tail[q];
    undefine head_sequence[q];
    next_sequence[q] := 0;
    expect_sequence[q] := 0;
  end;
  total := 0;
  shared_used := 0;
  hr_used := 0;
  depart_valid := false;
  undefine depart_queue;
  link_valid := false;
  undefine link_queue;
  undefine link_out;
  read_valid := false;
  undefine read_data;
  undefine staging;
  stage_count := 0;
  stage_credit := STAGE_DEPTH;
  free_pulse := false;
end;

-- ONE CLOCK EDGE
ruleset arrive: boolean; start: boolean; last: boolean; arrive_queue: queue_t;
        pick_queue: queue_t; lane_pick: boolean do
rule "edge"
  (arrive | (!start & !last & arrive_queue = 0)) &
  (!arrive | packet != NONE | start) &
  (!arrive | packet = NONE | (!start & arrive_queue = 0)) &
  (pick_queue = 0 | (!phase & count[0] > 0 & count[1] > 0)) &
  (!lane_pick | stage_count > 0)
==>
var
  old_free: array [address_t] of boolean;
  old_phase: boolean;
  old_shared_used: count_t;
  old_hr_used: count_t;
  old_total: count_t;
  old_free_pulse: boolean;
  allocate: boolean;
  closing: boolean;
  q: queue_t;
  chosen: boolean;
  rq: queue_t;
  a: address_t;
  freed_valid: boolean;
  freed: address_t;
  credit: 0..STAGE_DEPTH + 1;
  found: boolean;
begin
  old_free := free;
  old_phase := phase;
  old_shared_used := shared_used;
  old_hr_used := hr_used;
  old_total := total;
  old_free_pulse := free_pulse;
  freed_valid := false;

  -- LANE PICK
  free_pulse := false;
  if lane_pick & stage_count > 0 then
    assert staging[0].sequence = expect_sequence[staging[0].queue] "cell leaves out of order";
    expect_sequence[staging[0].queue] := step(expect_sequence[staging[0].queue]);
    for i: 0..STAGE_DEPTH - 2 do
      staging[i] := staging[i + 1];
    end;
    undefine staging[STAGE_DEPTH - 1];
    stage_count := stage_count - 1;
    free_pulse := true;
  end;

  -- STAGING LOAD
  if read_valid then
    assert stage_count < STAGE_DEPTH "staging overflows";
    staging[stage_count] := read_data;
    stage_count := stage_count + 1;
    read_valid := false;
    undefine read_data;
  end;

  -- DEPARTURE CHARGE
  if depart_valid then
    q := depart_queue;
    occ[q] := occ[q] - 1;
    total := total - 1;
    if hr[q] > 0 then
      hr[q] := hr[q] - 1;
      hr_used := hr_used - 1;
    else
      shared_used := shared_used - 1;
    end;
    depart_valid := false;
    undefine depart_queue;
  end;

  if old_phase then
    -- LINK DATA RETURN
    if link_valid then
      head[link_queue] := link_out.next;
      head_sequence[link_queue] := link_out.sequence;
      link_valid := false;
      undefine link_queue;
      undefine link_out;
    end;

    -- WRITE SLOT
    if write_valid then
      q := write_reg.tag.queue;
      a := write_reg.address;
      data[a] := write_reg.tag;
      if count[q] = 0 then
        head[q] := a;
        head_sequence[q] := write_reg.tag.sequence;
      else
        link[tail[q]].next := a;
        link[tail[q]].sequence := write_reg.tag.sequence;
      end;
      tail[q] := a;
      count[q] := count[q] + 1;
      write_valid := false;
      undefine write_reg;
    end;
    stage_credit := stage_credit + (old_free_pulse ? 1 : 0);
  else
    -- READ SLOT
    credit := stage_credit + (old_free_pulse ? 1 : 0);
    chosen := false;
    if credit > 0 then
      if count[pick_queue] > 0 then
        rq := pick_queue;
        chosen := true;
      elsif count[1 - pick_queue] > 0 then
        rq := 1 - pick_queue;
        chosen := true;
      end;
    end;
    if chosen then
      a := head[rq];
      assert data[a].queue = rq & data[a].sequence = head_sequence[rq] "head descriptor does not match its cell";
      read_valid := true;
      read_data := data[a];
      if count[rq] >= 2 then
        link_valid := true;
        link_queue := rq;
        link_out := link[a];
      end;
      count[rq] := count[rq] - 1;
      if count[rq] = 0 then
        undefine head[rq];
        undefine tail[rq];
      end;
      undefine head_sequence[rq];
      undefine data[a];
      undefine link[a];
      freed_valid := true;
      freed := a;
      depart_valid := true;
      depart_queue := rq;
      credit := credit - 1;
    end;
    stage_credit := credit;

    -- WRITE REGISTER LOAD
    if fifo_count > 0 then
      write_valid := true;
      write_reg := fifo[0];
      for i: 0..FIFO_CELLS - 2 do
        fifo[i] := fifo[i + 1];
      end;
      undefine fifo[FIFO_CELLS - 1];
      fifo_count := fifo_count - 1;
    end;
  end;

  -- ADMISSION
  allocate := false;
  closing := false;
  if arrive & fifo_count < FIFO_CELLS then
    switch packet
    case NONE, OPEN:
      if packet = NONE then
        q := arrive_queue;
      else
        q := packet_queue;
      end;
      if old_total < SHARED + HEADROOM & (old_shared_used < SHARED | old_hr_used < HEADROOM) then
        allocate := true;
        if old_shared_used < SHARED then
          shared_used := shared_used + 1;
        else
          hr[q] := hr[q] + 1;
          hr_used := hr_used + 1;
        end;
        packet := last ? NONE : OPEN;
      elsif packet = OPEN then
        allocate := true;
        closing := true;
        shared_used := shared_used + 1;
        packet := last ? NONE : DISCARD;
      else
        packet := last ? NONE : DISCARD;
      end;
      if allocate then
        occ[q] := occ[q] + 1;
        total := total + 1;
        assert prefetch_valid "admitted cell finds no prefetched cell";
        fifo[fifo_count].address := prefetch;
        fifo[fifo_count].tag.queue := q;
        fifo[fifo_count].tag.sequence := next_sequence[q];
        fifo_count := fifo_count + 1;
        next_sequence[q] := step(next_sequence[q]);
      end;
      if packet = NONE then
        undefine packet_queue;
      else
        packet_queue := q;
      end;
    case DISCARD:
      if last then
        packet := NONE;
        undefine packet_queue;
      end;
    end;
  end;

  -- FREE MAP
  if allocate then
    prefetch_valid := false;
    undefine prefetch;
  end;
  if !prefetch_valid then
    found := false;
    for c: address_t do
      if !found & old_free[c] then
        found := true;
        prefetch_valid := true;
        prefetch := c;
        free[c] := false;
      end;
    end;
  end;
  if freed_valid then
    assert !free[freed] "cell freed twice";
    free[freed] := true;
  end;

  phase := !phase;
end;
end;

-- SAFETY
invariant "every cell has exactly one owner"
  forall c: address_t do places(c) = 1 end;

invariant "queue counters match the cells held"
  forall q: queue_t do occ[q] = held(q) end;

invariant "port counters add up"
  total = occ[0] + occ[1] &
  hr_used = hr[0] + hr[1] &
  shared_used + hr_used = total &
  total <= SHARED + HEADROOM + 1;

invariant "queues hold their cells in order"
  forall q: queue_t do queue_in_order(q) end;

invariant "staging credit matches the entries in use"
  stage_credit + stage_count + (read_valid ? 1 : 0) + (free_pulse ? 1 : 0) = STAGE_DEPTH;

-- PROGRESS
liveness "port drains" total = 0 & stage_count = 0 & !read_valid;
