-- Reorder unit valid-bit pipeline, one output

const
  INPUTS: 2;
  WINDOW: 2;
  SEQUENCES: 2 * WINDOW;
  ADDRESSES: INPUTS * WINDOW;

  -- Write schedule. Split: RAM A and RAM C are written in the cycle of the second beat, RAM B in the
  -- next, and the release reads RAM A and RAM C one cycle after the decision and RAM B the cycle after.
  -- Joint: both beats are registered, RAM A, B and C are written together in the next cycle, the
  -- release reads all three in the decision cycle, and the valid bit is cleared one cycle later.
  JOINT_WRITE: false;

  -- Cycle of the slot in which the release decision is taken
  DECIDE_PHASE: 1;

type
  Input: 0 .. INPUTS - 1;
  Sequence: 0 .. SEQUENCES - 1;
  Address: 0 .. ADDRESSES - 1;
  Phase: 0 .. 1;
  Accesses: 0 .. 3;

  Tag: record
    input: Input;
    sequence: Sequence;
  end;

  Transfer: record
    valid: boolean;
    address: Address;
    tag: Tag;
  end;

var
  -- slot phase, the first beat of a cell arrives in phase 0
  phase: Phase;

  -- window seen by ingress, a credit counts in the cycle it is sent
  base: array [Input] of Sequence;
  sent: array [Input] of array [Sequence] of boolean;

  -- arriving cell: first beat taken, then the write that completes it
  incoming: Transfer;
  writing: Transfer;

  -- tables, an entry is undefined once it has been read for release
  ram_a: array [Address] of Tag;
  ram_b: array [Address] of Tag;
  ram_c: array [Address] of Tag;
  store: array [Address] of Tag;
  valid: array [Address] of boolean;
  head_present: array [Input] of boolean;
  expected: array [Input] of Sequence;
  last_served: Input;

  -- release in flight
  read_a: Transfer;
  read_b: Transfer;
  clearing: Transfer;

  -- egress monitor
  egress_next: array [Input] of Sequence;

function successor(s: Sequence): Sequence;
begin
  return (s + 1) % SEQUENCES;
end;

function address_of(i: Input; s: Sequence): Address;
begin
  return i * WINDOW + s % WINDOW;
end;

function in_window(i: Input; s: Sequence): boolean;
begin
  return (s + SEQUENCES - base[i]) % SEQUENCES < WINDOW;
end;

function empty(t: Tag): boolean;
begin
  return isundefined(t.sequence);
end;

procedure clear_transfer(var t: Transfer);
begin
  t.valid := false;
  undefine t.address;
  undefine t.tag;
end;

procedure check_read(t: Tag; data: Tag);
begin
  if empty(data) then
    error "release reads a word whose write has not completed";
  endif;
  if data.input != t.input | data.sequence != t.sequence then
    error "release reads another cell";
  endif;
  if data.sequence != egress_next[t.input] then
    error "cell leaves out of order";
  endif;
end;

-- Advance one clock cycle
procedure clock(arrive: boolean; i: Input; s: Sequence; ready: boolean);
var
  accesses_a: Accesses;
  accesses_b: Accesses;
  accesses_c: Accesses;
  set_valid: boolean;
  set_address: Address;
  clear_valid: boolean;
  clear_address: Address;
  head: array [Input] of Sequence;
  chosen: boolean;
  j: Input;
  a: Address;
  t: Tag;
begin
  accesses_a := 0;
  accesses_b := 0;
  accesses_c := 0;
  set_valid := false;
  clear_valid := false;
  for p: Input do
    head[p] := expected[p];
  endfor;

  -- read the second beat of a split release
  if read_b.valid then
    a := read_b.address;
    accesses_b := accesses_b + 1;
    check_read(read_b.tag, ram_b[a]);
    undefine ram_b[a];
    egress_next[read_b.tag.input] := successor(egress_next[read_b.tag.input]);
    clear_transfer(read_b);
  endif;

  -- read the first beat and sideband of a split release
  if read_a.valid then
    a := read_a.address;
    accesses_a := accesses_a + 1;
    accesses_c := accesses_c + 1;
    check_read(read_a.tag, ram_a[a]);
    check_read(read_a.tag, ram_c[a]);
    undefine ram_a[a];
    undefine ram_c[a];
    read_b := read_a;
    clear_transfer(read_a);
  endif;

  -- clear the valid bit of a joint release
  if clearing.valid then
    clear_valid := true;
    clear_address := clearing.address;
    clear_transfer(clearing);
  endif;

  -- complete the write of the arriving cell
  if writing.valid then
    a := writing.address;
    t := writing.tag;
    if valid[a] then
      error "cell written to an occupied reorder slot";
    endif;
    if JOINT_WRITE then
      accesses_a := accesses_a + 1;
      accesses_c := accesses_c + 1;
      if !empty(ram_a[a]) | !empty(ram_c[a]) then
        error "RAM A or RAM C word overwritten before release";
      endif;
      ram_a[a] := t;
      ram_c[a] := t;
    endif;
    accesses_b := accesses_b + 1;
    if !empty(ram_b[a]) | !empty(store[a]) then
      error "RAM B word or store row overwritten before release";
    endif;
    ram_b[a] := t;
    store[a] := t;
    set_valid := true;
    set_address := a;
    clear_transfer(writing);
  endif;

  -- take the second beat and its stamp
  if incoming.valid then
    a := incoming.address;
    if !JOINT_WRITE then
      accesses_a := accesses_a + 1;
      accesses_c := accesses_c + 1;
      if !empty(ram_a[a]) | !empty(ram_c[a]) then
        error "RAM A or RAM C word overwritten before release";
      endif;
      ram_a[a] := incoming.tag;
      ram_c[a] := incoming.tag;
    endif;
    writing := incoming;
    clear_transfer(incoming);
  endif;

  -- take the first beat
  if arrive then
    incoming.valid := true;
    incoming.address := address_of(i, s);
    incoming.tag.input := i;
    incoming.tag.sequence := s;
    sent[i][s] := true;
  endif;

  -- choose round-robin among flows whose next cell is present
  if phase = DECIDE_PHASE & ready then
    chosen := false;
    for n: 1 .. INPUTS do
      if !chosen then
        j := (last_served + n) % INPUTS;
        if head_present[j] then
          chosen := true;
        endif;
      endif;
    endfor;

    if chosen then
      a := address_of(j, expected[j]);
      t.input := j;
      t.sequence := expected[j];

      -- register the store row
      check_read(t, store[a]);
      undefine store[a];

      if JOINT_WRITE then
        accesses_a := accesses_a + 1;
        accesses_b := accesses_b + 1;
        accesses_c := accesses_c + 1;
        check_read(t, ram_a[a]);
        check_read(t, ram_b[a]);
        check_read(t, ram_c[a]);
        undefine ram_a[a];
        undefine ram_b[a];
        undefine ram_c[a];
        egress_next[j] := successor(egress_next[j]);
        clearing.valid := true;
        clearing.address := a;
      else
        clear_valid := true;
        clear_address := a;
        read_a.valid := true;
        read_a.address := a;
        read_a.tag := t;
      endif;

      expected[j] := successor(expected[j]);
      last_served := j;

      -- return the credit
      if !sent[j][base[j]] then
        error "credit for a flow with no outstanding cell";
      endif;
      sent[j][base[j]] := false;
      base[j] := successor(base[j]);
    endif;
  endif;

  -- update valid bits, a set wins over a clear
  if clear_valid then
    valid[clear_address] := false;
  endif;
  if set_valid then
    valid[set_address] := true;
  endif;

  -- register presence from the new valid bits and the old expected slot
  for p: Input do
    head_present[p] := valid[address_of(p, head[p])];
  endfor;

  -- check single-port RAMs
  if accesses_a > 1 then
    error "RAM A accessed twice in one cycle";
  endif;
  if accesses_b > 1 then
    error "RAM B accessed twice in one cycle";
  endif;
  if accesses_c > 1 then
    error "RAM C accessed twice in one cycle";
  endif;

  phase := 1 - phase;
end;

startstate "reset"
  phase := 0;
  last_served := INPUTS - 1;
  clear_transfer(incoming);
  clear_transfer(writing);
  clear_transfer(read_a);
  clear_transfer(read_b);
  clear_transfer(clearing);
  for i: Input do
    base[i] := 0;
    expected[i] := 0;
    egress_next[i] := 0;
    head_present[i] := false;
    for s: Sequence do
      sent[i][s] := false;
    endfor;
  endfor;
  for a: Address do
    valid[a] := false;
    undefine ram_a[a];
    undefine ram_b[a];
    undefine ram_c[a];
    undefine store[a];
  endfor;
endstartstate;

-- Cycle with no first beat arriving
ruleset ready: boolean do
  rule "idle cycle"
    true
  ==>
  begin
    clock(false, 0, 0, ready);
  endrule;
endruleset;

-- Cycle in which the first beat of a cell arrives
ruleset i: Input; s: Sequence; ready: boolean do
  rule "arrival"
    phase = 0 & in_window(i, s) & !sent[i][s]
  ==>
  begin
    clock(true, i, s, ready);
  endrule;
endruleset;

invariant "valid slot holds a whole cell"
  forall a: Address do
    (valid[a] & !(clearing.valid & clearing.address = a)) ->
      (!empty(ram_a[a]) & !empty(ram_b[a]) & !empty(ram_c[a]) & !empty(store[a]) &
       address_of(ram_b[a].input, ram_b[a].sequence) = a)
  endforall;

invariant "expected cell is outstanding"
  forall i: Input do
    (valid[address_of(i, expected[i])] & !(clearing.valid & clearing.address = address_of(i, expected[i]))) ->
      sent[i][expected[i]]
  endforall;

invariant "presence register is exact at the decision"
  phase = DECIDE_PHASE ->
    forall i: Input do
      head_present[i] = valid[address_of(i, expected[i])]
    endforall;

liveness "every arriving cell can be released"
  !incoming.valid & !writing.valid & !read_a.valid & !read_b.valid & !clearing.valid &
  forall i: Input do
    forall s: Sequence do
      !sent[i][s]
    endforall
  endforall;
