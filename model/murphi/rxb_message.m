-- ----------------------------------------------------------------------
-- rxb_message.m
-- Credit and channel protocol, message level
-- ----------------------------------------------------------------------

const
  PIPES           : 2;
  CHANNELS        : 3;
  ESCAPE          : 2;
  REGION          : 2;
  DESC_ENTRIES    : 1;
  CREDIT_LIMIT    : 1;
  PACKETS         : 4;
  MAX_LENGTH      : 2;
  RESETS          : 0;

  -- Set only by the self-test, which expects a deadlock
  LOCK_PER_OUTPUT : false;

type
  pipe_t     : scalarset(PIPES);
  channel_t  : 0..CHANNELS-1;
  slot_t     : 0..REGION-1;
  packet_t   : 0..PACKETS-1;
  index_t    : 0..MAX_LENGTH-1;
  length_t   : 1..MAX_LENGTH;
  cells_t    : 0..MAX_LENGTH;
  position_t : 0..DESC_ENTRIES;
  entries_t  : 0..DESC_ENTRIES+1;
  room_t     : 0..REGION;
  credit_t   : 0..CREDIT_LIMIT;
  fate_t     : enum { WAITING, ACTIVE, DELIVERED, LOST };

  cell_t : record
    packet  : packet_t;
    index   : index_t;
    channel : channel_t;
    last    : boolean;
    errored : boolean;
  end;

  packet_state_t : record
    fate    : fate_t;
    channel : channel_t;
    dest    : pipe_t;
  end;

  -- One packet per channel in the egress pipe, sent once whole
  egress_entry_t : record
    packet : packet_t;
    ready  : cells_t;
    sent   : cells_t;
  end;

  egress_t : record
    entry   : array [channel_t] of egress_entry_t;
    credits : array [channel_t] of room_t;
  end;

  -- Descriptor queue entry, the last one possibly still open
  queue_entry_t : record
    packet  : packet_t;
    arrived : cells_t;
    taken   : cells_t;
    closed  : boolean;
    output  : pipe_t;
    discard : boolean;
  end;

  region_t : record
    slot    : array [slot_t] of cell_t;
    count   : room_t;
    queue   : array [position_t] of queue_entry_t;
    entries : entries_t;
    granted : room_t;
  end;

  lock_t : record
    owner   : pipe_t;
    packet  : packet_t;
    started : boolean;
    cut     : boolean;
  end;

  ingress_t : record
    buffer  : array [0..CREDIT_LIMIT-1] of cell_t;
    count   : credit_t;
    open    : packet_t;
    next    : index_t;
  end;

var
  packet      : array [packet_t] of packet_state_t;
  egress      : array [pipe_t] of egress_t;
  region      : array [pipe_t] of array [channel_t] of region_t;
  lock        : array [pipe_t] of array [channel_t] of lock_t;
  counter     : array [pipe_t] of array [channel_t] of credit_t;
  ingress     : array [pipe_t] of array [channel_t] of ingress_t;
  resets_left : 0..RESETS;

-- ----------------------------------------------------------------------
-- Traffic
-- ----------------------------------------------------------------------

-- One long packet, the rest single cells
function length(p : packet_t) : length_t;
begin
  if p = 0 then
    return MAX_LENGTH;
  end;
  return 1;
end;

function min(a : room_t; b : room_t) : room_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function finished() : boolean;
begin
  return forall p : packet_t do
    packet[p].fate = DELIVERED | packet[p].fate = LOST
  end;
end;

-- ----------------------------------------------------------------------
-- Cell buffer functions
-- ----------------------------------------------------------------------

function closed_entries(i : pipe_t; c : channel_t) : entries_t;
var
  n : entries_t;
begin
  n := 0;
  for k : position_t do
    if !isundefined(region[i][c].queue[k].packet) & region[i][c].queue[k].closed then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_cells(i : pipe_t; c : channel_t) : room_t;
var
  n : 0..REGION*(DESC_ENTRIES+1);
begin
  n := 0;
  for k : position_t do
    if !isundefined(region[i][c].queue[k].packet) then
      n := n + region[i][c].queue[k].arrived - region[i][c].queue[k].taken;
    end;
  end;
  return n;
end;

function head_has_cell(i : pipe_t; c : channel_t) : boolean;
begin
  return !isundefined(region[i][c].queue[0].packet)
       & region[i][c].queue[0].taken < region[i][c].queue[0].arrived;
end;

procedure pop_entry(i : pipe_t; c : channel_t);
begin
  for k : position_t do
    if k < DESC_ENTRIES then
      region[i][c].queue[k] := region[i][c].queue[k+1];
    end;
  end;
  undefine region[i][c].queue[DESC_ENTRIES];
  region[i][c].entries := region[i][c].entries - 1;
end;

-- Credits go back as soon as room frees, which covers every later return
procedure return_credits(i : pipe_t; c : channel_t);
begin
  while region[i][c].granted < min(REGION - region[i][c].count, DESC_ENTRIES - closed_entries(i, c)) do
    if egress[i].credits[c] = REGION then
      error "egress holds more credits than the region has slots";
    end;
    region[i][c].granted := region[i][c].granted + 1;
    egress[i].credits[c] := egress[i].credits[c] + 1;
  end;
end;

-- Take the oldest cell of a region and check it against its descriptor
function take_cell(i : pipe_t; c : channel_t) : cell_t;
var
  cell : cell_t;
begin
  alias r : region[i][c] do
    cell := r.slot[0];
    if isundefined(cell.packet) then
      error "read of a free slot";
    end;
    if cell.packet != r.queue[0].packet | cell.index != r.queue[0].taken then
      error "slot holds a cell of another packet";
    end;
    for k : slot_t do
      if k < REGION-1 then
        r.slot[k] := r.slot[k+1];
      end;
    end;
    undefine r.slot[REGION-1];
    r.count := r.count - 1;
    r.queue[0].taken := r.queue[0].taken + 1;
  end;
  return cell;
end;

-- ----------------------------------------------------------------------
-- Allocation functions
-- ----------------------------------------------------------------------

function lock_free(q : pipe_t; c : channel_t; i : pipe_t) : boolean;
begin
  if LOCK_PER_OUTPUT then
    return (forall k : channel_t do isundefined(lock[q][k].owner) end)
         & (forall k : channel_t do isundefined(region[i][k].queue[0].output) end);
  end;
  return isundefined(lock[q][c].owner);
end;

function can_move(q : pipe_t; c : channel_t) : boolean;
var
  i : pipe_t;
begin
  if isundefined(lock[q][c].owner) | counter[q][c] = 0 then
    return false;
  end;
  if lock[q][c].cut then
    return true;
  end;
  i := lock[q][c].owner;
  return head_has_cell(i, c);
end;

-- Cells of one input to one output go in arrival order, which the model
-- leaves free, so channel 2 goes first only over other inputs
function escape_first(q : pipe_t; c : channel_t) : boolean;
begin
  if c = ESCAPE | !can_move(q, ESCAPE) then
    return true;
  end;
  if lock[q][c].cut | lock[q][ESCAPE].cut then
    return false;
  end;
  return lock[q][c].owner = lock[q][ESCAPE].owner;
end;

-- Cell arrives at an ingress pipe
procedure receive(q : pipe_t; c : channel_t; cell : cell_t);
begin
  alias g : ingress[q][c] do
    if g.count = CREDIT_LIMIT then
      error "cell at ingress without a delivery credit";
    end;
    if cell.errored then
      if isundefined(g.open) then
        error "error cell with no open packet at ingress";
      end;
      undefine g.open;
      undefine g.next;
    elsif cell.index = 0 then
      if !isundefined(g.open) then
        error "start cell while a packet is open at ingress";
      end;
      if !cell.last then
        g.open := cell.packet;
        g.next := 1;
      end;
    else
      if isundefined(g.open) then
        error "middle cell with no open packet at ingress";
      end;
      if g.open != cell.packet | g.next != cell.index then
        error "cell out of order at ingress";
      end;
      if cell.last then
        undefine g.open;
        undefine g.next;
      else
        g.next := g.next + 1;
      end;
    end;
    g.buffer[g.count] := cell;
    g.count := g.count + 1;
  end;
end;

procedure pop_ingress(q : pipe_t; c : channel_t);
begin
  alias g : ingress[q][c] do
    for k : 0..CREDIT_LIMIT-1 do
      if k < CREDIT_LIMIT-1 then
        g.buffer[k] := g.buffer[k+1];
      end;
    end;
    undefine g.buffer[CREDIT_LIMIT-1];
    g.count := g.count - 1;
  end;
  if counter[q][c] = CREDIT_LIMIT then
    error "delivery credit above the limit";
  end;
  counter[q][c] := counter[q][c] + 1;
end;

-- ----------------------------------------------------------------------
-- Domain reset
-- ----------------------------------------------------------------------

procedure lose(p : packet_t);
begin
  if packet[p].fate = ACTIVE then
    packet[p].fate := LOST;
  end;
end;

procedure reset_domain(d : pipe_t);
var
  o : pipe_t;
begin
  -- Egress pipe
  for c : channel_t do
    if !isundefined(egress[d].entry[c].packet) then
      lose(egress[d].entry[c].packet);
    end;
    undefine egress[d].entry[c];
    egress[d].credits[c] := 0;
  end;

  -- Cell buffer, whose packets open on other outputs get an error cell
  for c : channel_t do
    for k : position_t do
      if !isundefined(region[d][c].queue[k].packet) then
        lose(region[d][c].queue[k].packet);
        -- A packet with no cell out yet is not cut, and its grant is dropped
        if !isundefined(region[d][c].queue[k].output) then
          o := region[d][c].queue[k].output;
          if o != d then
            if lock[o][c].started then
              lock[o][c].cut := true;
            else
              undefine lock[o][c];
            end;
          end;
        end;
      end;
    end;
    undefine region[d][c].slot;
    undefine region[d][c].queue;
    region[d][c].count := 0;
    region[d][c].entries := 0;
    region[d][c].granted := 0;
  end;

  -- Outputs, whose open packets are discarded at their source
  for c : channel_t do
    if !isundefined(lock[d][c].owner) then
      if lock[d][c].owner != d & !lock[d][c].cut then
        alias h : region[lock[d][c].owner][c].queue[0] do
          undefine h.output;
          if lock[d][c].started then
            lose(h.packet);
            h.discard := true;
          end;
        end;
      end;
    end;
    undefine lock[d][c];
    counter[d][c] := CREDIT_LIMIT;
  end;

  -- Ingress pipe
  for c : channel_t do
    for k : 0..CREDIT_LIMIT-1 do
      if !isundefined(ingress[d][c].buffer[k].packet) then
        lose(ingress[d][c].buffer[k].packet);
      end;
    end;
    if !isundefined(ingress[d][c].open) then
      lose(ingress[d][c].open);
    end;
    undefine ingress[d][c];
    ingress[d][c].count := 0;
  end;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "idle"
begin
  for p : packet_t do
    packet[p].fate := WAITING;
    undefine packet[p].channel;
    undefine packet[p].dest;
  end;
  for e : pipe_t do
    for c : channel_t do
      undefine egress[e].entry[c];
      egress[e].credits[c] := 0;
      undefine region[e][c].slot;
      undefine region[e][c].queue;
      region[e][c].count := 0;
      region[e][c].entries := 0;
      region[e][c].granted := 0;
      undefine lock[e][c];
      counter[e][c] := CREDIT_LIMIT;
      undefine ingress[e][c];
      ingress[e][c].count := 0;
    end;
  end;
  for e : pipe_t do
    for c : channel_t do
      return_credits(e, c);
    end;
  end;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------
-- Egress pipes
-- ----------------------------------------------------------------------

ruleset p : packet_t; h : pipe_t; d : pipe_t do
  rule "new packet enters an egress pipe"
    packet[p].fate = WAITING & isundefined(egress[h].entry[0].packet)
  ==>
  begin
    packet[p].fate := ACTIVE;
    packet[p].channel := 0;
    packet[p].dest := d;
    egress[h].entry[0].packet := p;
    egress[h].entry[0].ready := length(p);
    egress[h].entry[0].sent := 0;
  end;
end;

-- Cell written into the cell buffer as it arrives at the intake
procedure intake_write(i : pipe_t; cell : cell_t);
var
  c : channel_t;
  n : entries_t;
begin
  c := cell.channel;
  alias r : region[i][c] do
    if r.granted = 0 then
      error "cell at intake without an intake credit";
    end;
    r.granted := r.granted - 1;

    if r.count = REGION then
      error "cell at intake with its region full";
    end;
    if !isundefined(r.slot[r.count].packet) then
      error "slot written while another cell owns it";
    end;
    r.slot[r.count] := cell;
    r.count := r.count + 1;

    if cell.index = 0 then
      if r.entries > 0 then
        if !r.queue[r.entries-1].closed then
          error "start cell while a packet is open at intake";
        end;
      end;
      if r.entries = DESC_ENTRIES+1 then
        error "descriptor queue full at a start cell";
      end;
      n := r.entries;
      r.queue[n].packet := cell.packet;
      r.queue[n].arrived := 0;
      r.queue[n].taken := 0;
      r.queue[n].closed := false;
      r.queue[n].discard := false;
      r.entries := r.entries + 1;
    end;

    n := r.entries - 1;
    if r.queue[n].closed | r.queue[n].packet != cell.packet | r.queue[n].arrived != cell.index then
      error "cell out of order at intake";
    end;
    r.queue[n].arrived := r.queue[n].arrived + 1;
    if cell.last then
      if closed_entries(i, c) = DESC_ENTRIES then
        error "descriptor written with no free entry";
      end;
      r.queue[n].closed := true;
    end;
  end;
end;

ruleset e : pipe_t; c : channel_t do
  rule "egress sends a cell"
    !isundefined(egress[e].entry[c].packet)
    & egress[e].entry[c].ready = length(egress[e].entry[c].packet)
    & egress[e].credits[c] > 0
  ==>
  var
    cell : cell_t;
  begin
    alias x : egress[e].entry[c] do
      cell.packet := x.packet;
      cell.index := x.sent;
      cell.channel := c;
      cell.last := x.sent + 1 = length(x.packet);
      cell.errored := false;
      egress[e].credits[c] := egress[e].credits[c] - 1;
      x.sent := x.sent + 1;
      if x.sent = length(x.packet) then
        undefine x;
      end;
    end;
    intake_write(e, cell);
    return_credits(e, c);
  end;
end;

-- ----------------------------------------------------------------------
-- Intake and cell buffer
-- ----------------------------------------------------------------------

ruleset i : pipe_t; c : channel_t do
  -- Rest of a packet cut by an output reset
  rule "source discards a cut packet"
    !isundefined(region[i][c].queue[0].packet)
    & region[i][c].queue[0].discard
    & (head_has_cell(i, c) | region[i][c].queue[0].closed)
  ==>
  var
    cell : cell_t;
  begin
    if head_has_cell(i, c) then
      cell := take_cell(i, c);
    end;
    if region[i][c].queue[0].closed & region[i][c].queue[0].taken = region[i][c].queue[0].arrived then
      pop_entry(i, c);
    end;
    return_credits(i, c);
  end;
end;

-- ----------------------------------------------------------------------
-- Allocator and crossbar
-- ----------------------------------------------------------------------

ruleset q : pipe_t; c : channel_t; i : pipe_t do
  rule "output grants a packet"
    !isundefined(region[i][c].queue[0].packet)
    & isundefined(region[i][c].queue[0].output)
    & !region[i][c].queue[0].discard
    & region[i][c].queue[0].arrived > 0
    & packet[region[i][c].queue[0].packet].dest = q
    & counter[q][c] > 0
    & lock_free(q, c, i)
  ==>
  begin
    if !isundefined(lock[q][c].owner) then
      error "lock granted while another input owns it";
    end;
    region[i][c].queue[0].output := q;
    lock[q][c].owner := i;
    lock[q][c].packet := region[i][c].queue[0].packet;
    lock[q][c].started := false;
    lock[q][c].cut := false;
  end;
end;

ruleset q : pipe_t; c : channel_t do
  rule "output moves a cell"
    can_move(q, c) & !lock[q][c].cut & escape_first(q, c)
  ==>
  var
    i    : pipe_t;
    cell : cell_t;
  begin
    i := lock[q][c].owner;
    if region[i][c].queue[0].output != q | region[i][c].queue[0].packet != lock[q][c].packet then
      error "lock owner does not hold the packet";
    end;
    cell := take_cell(i, c);
    counter[q][c] := counter[q][c] - 1;
    lock[q][c].started := true;
    receive(q, c, cell);
    if cell.last then
      pop_entry(i, c);
      undefine lock[q][c];
    end;
    return_credits(i, c);
  end;

  rule "output closes a cut packet"
    can_move(q, c) & lock[q][c].cut & escape_first(q, c)
  ==>
  var
    cell : cell_t;
  begin
    cell.packet := lock[q][c].packet;
    cell.index := 0;
    cell.channel := c;
    cell.last := true;
    cell.errored := true;
    counter[q][c] := counter[q][c] - 1;
    receive(q, c, cell);
    undefine lock[q][c];
  end;
end;

-- ----------------------------------------------------------------------
-- Ingress pipes
-- ----------------------------------------------------------------------

ruleset q : pipe_t; c : channel_t do
  rule "ingress drains a cell"
    ingress[q][c].count > 0
    & (c = ESCAPE | ingress[q][c].buffer[0].index > 0 | ingress[q][c].buffer[0].errored)
  ==>
  var
    cell : cell_t;
  begin
    cell := ingress[q][c].buffer[0];
    pop_ingress(q, c);
    if cell.errored then
      if c != ESCAPE then
        if isundefined(egress[q].entry[c+1].packet) then
          error "error cell for a packet the ingress never passed on";
        end;
        if egress[q].entry[c+1].packet != cell.packet then
          error "error cell for a packet the ingress never passed on";
        end;
        undefine egress[q].entry[c+1];
      end;
      lose(cell.packet);
    elsif c = ESCAPE then
      if cell.last then
        if packet[cell.packet].fate = ACTIVE then
          packet[cell.packet].fate := DELIVERED;
        end;
      end;
    else
      if isundefined(egress[q].entry[c+1].packet) then
        error "ingress lost the packet it was passing on";
      end;
      if egress[q].entry[c+1].packet != cell.packet then
        error "ingress lost the packet it was passing on";
      end;
      egress[q].entry[c+1].ready := egress[q].entry[c+1].ready + 1;
    end;
  end;
end;

-- A start cell on channel 0 or 1 needs a place in the egress pipe on the
-- next channel, so the ingress back-pressures through the egress.
ruleset q : pipe_t; c : 0..ESCAPE-1; d : pipe_t do
  rule "ingress passes a packet to the next pass"
    ingress[q][c].count > 0
    & ingress[q][c].buffer[0].index = 0
    & !ingress[q][c].buffer[0].errored
    & isundefined(egress[q].entry[c+1].packet)
  ==>
  var
    cell : cell_t;
  begin
    cell := ingress[q][c].buffer[0];
    pop_ingress(q, c);
    packet[cell.packet].channel := c+1;
    packet[cell.packet].dest := d;
    egress[q].entry[c+1].packet := cell.packet;
    egress[q].entry[c+1].ready := 1;
    egress[q].entry[c+1].sent := 0;
  end;
end;

-- ----------------------------------------------------------------------
-- Reset and end of traffic
-- ----------------------------------------------------------------------

ruleset d : pipe_t do
  rule "core domain reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    reset_domain(d);
    for c : channel_t do
      return_credits(d, c);
    end;
  end;
end;

rule "traffic finished"
  finished()
==>
begin
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a lock has exactly one owner"
  forall q : pipe_t do forall c : channel_t do
    isundefined(lock[q][c].owner) | lock[q][c].cut
    | (region[lock[q][c].owner][c].queue[0].output = q
       & region[lock[q][c].owner][c].queue[0].packet = lock[q][c].packet)
  end end;

invariant "a granted packet owns its lock"
  forall i : pipe_t do forall c : channel_t do
    (isundefined(region[i][c].queue[0].output)
     | lock[region[i][c].queue[0].output][c].owner = i)
    & forall k : position_t do
        k = 0 | isundefined(region[i][c].queue[k].output)
      end
  end end;

invariant "slot count matches the descriptors"
  forall i : pipe_t do forall c : channel_t do
    region[i][c].count = queued_cells(i, c)
  end end;

invariant "intake credits are conserved"
  forall i : pipe_t do forall c : channel_t do
    egress[i].credits[c] = region[i][c].granted
    & region[i][c].count + region[i][c].granted <= REGION
  end end;

invariant "delivery credits are conserved"
  forall q : pipe_t do forall c : channel_t do
    counter[q][c] + ingress[q][c].count = CREDIT_LIMIT
  end end;

invariant "no packet is lost without a reset"
  resets_left < RESETS | forall p : packet_t do packet[p].fate != LOST end;
