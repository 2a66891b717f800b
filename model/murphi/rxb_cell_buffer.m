-- ----------------------------------------------------------------------
-- rxb_cell_buffer.m
-- One cell buffer, cycle by cycle
-- ----------------------------------------------------------------------

const
  CHANNELS       : 2;
  REGION         : 4;
  SEQUENCES      : 8;
  STAGE_ENTRIES  : 4;
  PREFETCH_DEPTH : 3;
  DESC_ENTRIES   : 2;
  QUEUE_ENTRIES  : 4;
  QUEUE_HALF     : 2;
  STARVE_LIMIT   : 1;

  -- Set only by the self-test, which expects cells out of order
  BYPASS_IGNORES_ORDER : false;

type
  channel_t  : 0..CHANNELS-1;
  seq_t      : 0..SEQUENCES-1;
  index_t    : 0..REGION-1;
  bank_t     : 0..1;
  room_t     : 0..REGION;
  stage_t    : 0..STAGE_ENTRIES-1;
  stage_n_t  : 0..STAGE_ENTRIES;
  depth_t    : 0..PREFETCH_DEPTH-1;
  depth_n_t  : 0..PREFETCH_DEPTH;
  queue_t    : 0..QUEUE_ENTRIES-1;
  queue_n_t  : 0..QUEUE_ENTRIES;
  desc_n_t   : 0..DESC_ENTRIES;

  cell_t : record
    seq   : seq_t;
    start : boolean;
    last  : boolean;
  end;

  tagged_t : record
    channel : channel_t;
    cell    : cell_t;
  end;

  descriptor_t : record
    channel : channel_t;
    head    : seq_t;
  end;

  -- Intake and allocator choices in one cycle
  input_t  : enum { IDLE, MIDDLE0, END0, MIDDLE1, END1 };
  output_t : enum { NONE, POP0, POP1 };

var
  bank      : array [channel_t] of array [index_t] of cell_t;
  stage     : array [stage_t] of tagged_t;
  staged    : stage_n_t;
  flight    : tagged_t;
  prefetch  : array [channel_t] of array [depth_t] of cell_t;
  fill      : array [channel_t] of depth_n_t;
  write_seq : array [channel_t] of seq_t;
  read_seq  : array [channel_t] of seq_t;
  out_seq   : array [channel_t] of seq_t;
  open      : array [channel_t] of boolean;
  open_head : array [channel_t] of seq_t;
  granted   : array [channel_t] of room_t;
  described : array [channel_t] of desc_n_t;
  queue     : array [queue_t] of descriptor_t;
  queued    : queue_n_t;
  next_rr   : channel_t;
  starve    : array [channel_t] of 0..STARVE_LIMIT+1;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQUENCES;
end;

function held(c : channel_t) : room_t;
begin
  return (write_seq[c] + SEQUENCES - out_seq[c]) % SEQUENCES;
end;

function bank_of(s : seq_t) : bank_t;
begin
  return (s % REGION) % 2;
end;

function min(a : room_t; b : room_t) : room_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function stage_slot(c : channel_t; s : seq_t) : stage_n_t;
begin
  for k : stage_t do
    if k < staged then
      if stage[k].channel = c & stage[k].cell.seq = s then
        return k;
      end;
    end;
  end;
  return STAGE_ENTRIES;
end;

function queued_for(c : channel_t; s : seq_t) : boolean;
begin
  return exists k : queue_t do
    k < queued & queue[k].channel = c & queue[k].head = s
  end;
end;

function stage_count(c : channel_t) : stage_n_t;
var
  n : stage_n_t;
begin
  n := 0;
  for k : stage_t do
    if k < staged then
      if stage[k].channel = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function bank_count(c : channel_t) : room_t;
var
  n : room_t;
begin
  n := 0;
  for k : index_t do
    if !isundefined(bank[c][k].seq) then
      n := n + 1;
    end;
  end;
  return n;
end;

function carries(t : tagged_t; c : channel_t) : 0..1;
begin
  if isundefined(t.channel) then
    return 0;
  end;
  if t.channel = c then
    return 1;
  end;
  return 0;
end;

function in_flight(c : channel_t) : 0..1;
begin
  return carries(flight, c);
end;

-- Refill of the next cell needs the descriptor port unless the open
-- packet register describes the packet
function needs_descriptor(c : channel_t; s : seq_t) : boolean;
var
  k : stage_n_t;
  start : boolean;
begin
  k := stage_slot(c, s);
  if k < STAGE_ENTRIES then
    start := stage[k].cell.start;
  else
    if isundefined(bank[c][s % REGION].seq) then
      error "refill of a slot that was never written";
    end;
    start := bank[c][s % REGION].start;
  end;
  return start & !(open[c] & open_head[c] = s);
end;

procedure remove_stage(k : stage_t);
begin
  for j : stage_t do
    if j >= k & j < STAGE_ENTRIES-1 then
      stage[j] := stage[j+1];
    end;
  end;
  undefine stage[STAGE_ENTRIES-1];
  staged := staged - 1;
end;

procedure push_prefetch(c : channel_t; cell : cell_t);
begin
  if fill[c] = PREFETCH_DEPTH then
    error "prefetch written while full";
  end;
  prefetch[c][fill[c]] := cell;
  fill[c] := fill[c] + 1;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  undefine bank;
  undefine stage;
  staged := 0;
  undefine flight;
  undefine prefetch;
  undefine queue;
  queued := 0;
  next_rr := 0;
  for c : channel_t do
    fill[c] := 0;
    write_seq[c] := 0;
    read_seq[c] := 0;
    out_seq[c] := 0;
    open[c] := false;
    undefine open_head[c];
    granted[c] := 0;
    described[c] := 0;
    starve[c] := 0;
  end;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

ruleset input : input_t; output : output_t do
  rule "clock"
    (input = IDLE
     | ((input = MIDDLE0 | input = END0) & granted[0] > 0)
     | ((input = MIDDLE1 | input = END1) & granted[1] > 0))
    & (output = NONE | (output = POP0 & fill[0] > 0) | (output = POP1 & fill[1] > 0))
  ==>
  var
    popped     : array [channel_t] of 0..1;
    room       : array [channel_t] of boolean;
    eligible   : array [channel_t] of boolean;
    chosen     : channel_t;
    refilled   : boolean;
    read_bank  : bank_t;
    bank_read  : boolean;
    desc_read  : boolean;
    landing    : tagged_t;
    k          : stage_n_t;
    c          : channel_t;
    cell       : cell_t;
    written    : boolean;
    bypass     : boolean;
  begin
    -- Allocator takes a prefetch head
    for x : channel_t do
      popped[x] := 0;
    end;
    if output != NONE then
      c := (output = POP0) ? 0 : 1;
      cell := prefetch[c][0];
      if cell.seq != out_seq[c] then
        error "cell left out of order";
      end;
      for j : depth_t do
        if j < PREFETCH_DEPTH-1 then
          prefetch[c][j] := prefetch[c][j+1];
        end;
      end;
      undefine prefetch[c][PREFETCH_DEPTH-1];
      fill[c] := fill[c] - 1;
      out_seq[c] := next_seq(out_seq[c]);
      if cell.last then
        described[c] := described[c] - 1;
      end;
      popped[c] := 1;
    end;

    -- Refill choice
    -- Only depth 2 counts this cycle's pop, as deeper prefetches decide
    -- from the registered fill.
    landing := flight;
    undefine flight;
    refilled := false;
    bank_read := false;
    desc_read := false;
    for x : channel_t do
      if PREFETCH_DEPTH = 2 then
        room[x] := fill[x] + carries(landing, x) < PREFETCH_DEPTH;
      else
        room[x] := fill[x] + popped[x] + carries(landing, x) < PREFETCH_DEPTH;
      end;
      eligible[x] := read_seq[x] != write_seq[x] & room[x];
      if eligible[x] then
        if needs_descriptor(x, read_seq[x]) & !queued_for(x, read_seq[x]) & queued > QUEUE_HALF then
          eligible[x] := false;
        end;
      end;
    end;
    if eligible[0] | eligible[1] then
      if eligible[next_rr] then
        chosen := next_rr;
      else
        chosen := 1 - next_rr;
      end;
      next_rr := 1 - chosen;
      refilled := true;
      -- A descriptor still in the write queue is taken from the queue,
      -- because the memory does not hold it yet.
      desc_read := needs_descriptor(chosen, read_seq[chosen]) & !queued_for(chosen, read_seq[chosen]);
      k := stage_slot(chosen, read_seq[chosen]);
      if k < STAGE_ENTRIES then
        flight.channel := chosen;
        flight.cell := stage[k].cell;
        remove_stage(k);
      else
        flight.channel := chosen;
        flight.cell := bank[chosen][read_seq[chosen] % REGION];
        undefine bank[chosen][read_seq[chosen] % REGION];
        bank_read := true;
        read_bank := bank_of(read_seq[chosen]);
      end;
      read_seq[chosen] := next_seq(read_seq[chosen]);
    end;

    -- Refill wait count
    for x : channel_t do
      if read_seq[x] != write_seq[x] & room[x] & !(refilled & chosen = x) then
        starve[x] := starve[x] + 1;
      else
        starve[x] := 0;
      end;
    end;

    -- Descriptor queue write when the refill leaves the port free
    if !desc_read & queued > 0 then
      for j : queue_t do
        if j < QUEUE_ENTRIES-1 then
          queue[j] := queue[j+1];
        end;
      end;
      undefine queue[QUEUE_ENTRIES-1];
      queued := queued - 1;
    end;

    -- Staging buffer writes the oldest entry in the free bank
    written := false;
    for j : stage_t do
      if !written & j < staged then
        if !bank_read | bank_of(stage[j].cell.seq) != read_bank then
          c := stage[j].channel;
          if !isundefined(bank[c][stage[j].cell.seq % REGION].seq) then
            error "staged write to a slot that still holds a cell";
          end;
          bank[c][stage[j].cell.seq % REGION] := stage[j].cell;
          remove_stage(j);
          written := true;
        end;
      end;
    end;

    -- Refill data from the previous cycle lands
    if !isundefined(landing.channel) then
      push_prefetch(landing.channel, landing.cell);
    end;

    -- Intake cell
    if input != IDLE then
      c := (input = MIDDLE0 | input = END0) ? 0 : 1;
      granted[c] := granted[c] - 1;
      cell.seq := write_seq[c];
      cell.start := !open[c];
      cell.last := input = END0 | input = END1;
      if cell.start & !cell.last then
        open[c] := true;
        open_head[c] := cell.seq;
      end;
      if cell.last then
        if described[c] = DESC_ENTRIES then
          error "descriptor entries exceeded";
        end;
        described[c] := described[c] + 1;
        if queued = QUEUE_ENTRIES then
          error "descriptor write queue overflow";
        end;
        queue[queued].channel := c;
        queue[queued].head := cell.start ? cell.seq : open_head[c];
        queued := queued + 1;
        open[c] := false;
        undefine open_head[c];
      end;
      write_seq[c] := next_seq(write_seq[c]);

      if BYPASS_IGNORES_ORDER then
        bypass := fill[c] + in_flight(c) < PREFETCH_DEPTH;
      else
        bypass := read_seq[c] = cell.seq & in_flight(c) = 0 & fill[c] < PREFETCH_DEPTH;
      end;
      if bypass then
        push_prefetch(c, cell);
        if read_seq[c] = cell.seq then
          read_seq[c] := next_seq(read_seq[c]);
        end;
      else
        if staged = STAGE_ENTRIES then
          error "staging buffer overflow";
        end;
        stage[staged].channel := c;
        stage[staged].cell := cell;
        staged := staged + 1;
      end;
    end;

    -- Credit return, held back while the descriptor queue is over half full
    for x : channel_t do
      if granted[x] < min(REGION - held(x), DESC_ENTRIES - described[x]) & queued <= QUEUE_HALF then
        granted[x] := granted[x] + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "every cell is held exactly once"
  forall c : channel_t do
    held(c) = fill[c] + in_flight(c) + stage_count(c) + bank_count(c)
  end;

invariant "granted credits fit the region"
  forall c : channel_t do
    held(c) + granted[c] <= REGION
  end;

invariant "a channel with cells and prefetch room keeps moving"
  forall c : channel_t do
    starve[c] <= STARVE_LIMIT
  end;
