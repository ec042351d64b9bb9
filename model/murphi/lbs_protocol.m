-- Window, credit and resequencing protocol

const
  INPUTS: 2;
  TILES: 4;
  WINDOW: 2;
  SEQUENCES: 2 * WINDOW;

  -- Ingress holds a flow once this many of its cells are uncredited
  HOLD_AT: WINDOW;

  QUEUE_DEPTH: INPUTS * HOLD_AT;

type
  Input: 0 .. INPUTS - 1;
  Tile: scalarset(TILES);
  Sequence: 0 .. SEQUENCES - 1;
  Slot: 0 .. WINDOW - 1;
  Count: 0 .. HOLD_AT;
  QueueIndex: 0 .. QUEUE_DEPTH - 1;
  QueueCount: 0 .. QUEUE_DEPTH;

  Cell: record
    input: Input;
    sequence: Sequence;
  end;

  Queue: record
    count: QueueCount;
    entry: array [QueueIndex] of Cell;
  end;

  ReorderSlot: record
    valid: boolean;
    cell: Cell;
  end;

var
  -- ingress, per flow
  next_sequence: array [Input] of Sequence;
  uncredited: array [Input] of Count;

  -- VOQ of the output in each tile
  queue: array [Tile] of Queue;

  -- reorder unit
  slot: array [Input] of array [Slot] of ReorderSlot;
  expected: array [Input] of Sequence;

  -- credits on their way back to ingress
  credit: array [Input] of Count;

  -- egress monitor
  egress_next: array [Input] of Sequence;

function successor(s: Sequence): Sequence;
begin
  return (s + 1) % SEQUENCES;
end;

function distance(base: Sequence; s: Sequence): Sequence;
begin
  return (s + SEQUENCES - base) % SEQUENCES;
end;

-- count cells of a flow that own one reorder slot
function owners(i: Input; s: Slot): 0 .. QUEUE_DEPTH + 1;
var
  n: 0 .. QUEUE_DEPTH + 1;
begin
  n := 0;
  for k: Tile do
    for q: QueueIndex do
      if q < queue[k].count then
        if queue[k].entry[q].input = i & queue[k].entry[q].sequence % WINDOW = s then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  if slot[i][s].valid then
    n := n + 1;
  endif;
  return n;
end;

function in_flight(i: Input): 0 .. QUEUE_DEPTH + WINDOW + HOLD_AT;
var
  n: 0 .. QUEUE_DEPTH + WINDOW + HOLD_AT;
begin
  n := credit[i];
  for k: Tile do
    for q: QueueIndex do
      if q < queue[k].count then
        if queue[k].entry[q].input = i then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for s: Slot do
    if slot[i][s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

startstate "reset"
  for i: Input do
    next_sequence[i] := 0;
    uncredited[i] := 0;
    expected[i] := 0;
    credit[i] := 0;
    egress_next[i] := 0;
    for s: Slot do
      slot[i][s].valid := false;
      undefine slot[i][s].cell;
    endfor;
  endfor;
  for k: Tile do
    queue[k].count := 0;
    undefine queue[k].entry;
  endfor;
endstartstate;

-- Stamp a cell and send it to a tile
ruleset i: Input; k: Tile do
  rule "stamp"
    uncredited[i] < HOLD_AT
  ==>
  begin
    assert queue[k].count < QUEUE_DEPTH "VOQ overflow";
    queue[k].entry[queue[k].count].input := i;
    queue[k].entry[queue[k].count].sequence := next_sequence[i];
    queue[k].count := queue[k].count + 1;
    next_sequence[i] := successor(next_sequence[i]);
    uncredited[i] := uncredited[i] + 1;
  endrule;
endruleset;

-- Deliver the head of a VOQ to the reorder unit
ruleset k: Tile do
  rule "deliver"
    queue[k].count > 0
  ==>
  var
    c: Cell;
    s: Slot;
  begin
    c := queue[k].entry[0];
    for q: QueueIndex do
      if q + 1 < queue[k].count then
        queue[k].entry[q] := queue[k].entry[q + 1];
      endif;
    endfor;
    queue[k].count := queue[k].count - 1;
    undefine queue[k].entry[queue[k].count];

    s := c.sequence % WINDOW;
    if slot[c.input][s].valid then
      error "cell arrived at an occupied reorder slot";
    endif;
    if distance(expected[c.input], c.sequence) >= WINDOW then
      error "cell outside the window of its flow";
    endif;
    slot[c.input][s].valid := true;
    slot[c.input][s].cell := c;
  endrule;
endruleset;

-- Release the next expected cell of a flow
ruleset i: Input do
  rule "release"
    slot[i][expected[i] % WINDOW].valid
  ==>
  var
    c: Cell;
  begin
    c := slot[i][expected[i] % WINDOW].cell;
    slot[i][expected[i] % WINDOW].valid := false;
    undefine slot[i][expected[i] % WINDOW].cell;
    expected[i] := successor(expected[i]);

    -- check the cell at the egress port
    if c.input != i then
      error "released cell belongs to another input";
    endif;
    if c.sequence != egress_next[i] then
      error "released cell out of order";
    endif;
    egress_next[i] := successor(egress_next[i]);

    assert credit[i] < HOLD_AT "credit counter overflow";
    credit[i] := credit[i] + 1;
  endrule;
endruleset;

-- Return a credit to ingress
ruleset i: Input do
  rule "credit"
    credit[i] > 0
  ==>
  begin
    if uncredited[i] = 0 then
      error "credit for a flow with no outstanding cell";
    endif;
    credit[i] := credit[i] - 1;
    uncredited[i] := uncredited[i] - 1;
  endrule;
endruleset;

invariant "one owner per reorder slot"
  forall i: Input do
    forall s: Slot do
      owners(i, s) <= 1
    endforall
  endforall;

invariant "reorder slot holds its own cell"
  forall i: Input do
    forall s: Slot do
      slot[i][s].valid ->
        (slot[i][s].cell.input = i & slot[i][s].cell.sequence % WINDOW = s)
    endforall
  endforall;

invariant "every uncredited cell is accounted for"
  forall i: Input do
    in_flight(i) = uncredited[i]
  endforall;

liveness "every stamped cell can be released and credited"
  forall i: Input do
    uncredited[i] = 0
  endforall;
