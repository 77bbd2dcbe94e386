-- two links share one vault of the switch, two blocks of one region

const
  RESERVE_CREDIT: true;
  WRITE_BACK_PASSES: true;

  CREDITS: 2;
  SLOTS: 2;
  LINES: 1;
  QUEUE_PLACES: 1;
  SWITCH_PLACES: 4;
  VALUES: 2;

type
  link_t: scalarset(2);
  block_t: 0..1;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  id_t: 0..1;
  value_t: 0..VALUES-1;
  credit_t: 0..CREDITS;

  kind_t: enum { READ, WRITE, ATOMIC };
  request_kind_t: enum { REQ_READ, REQ_WRITE, REQ_ATOMIC_READ, REQ_WRITE_BACK };
  line_state_t: enum { FREE, WAITING, READY };

  mask_t: array [block_t] of boolean;

  packet_t: record
    kind: kind_t;
    mask: mask_t;
    left: mask_t;
    slot: slot_t;
  end;

  entry_t: record
    live: boolean;
    mask: mask_t;
    owed: 0..2;
  end;

  line_record_t: record
    state: line_state_t;
    slot: slot_t;
    block: block_t;
    value: value_t;
  end;

  request_t: record
    link: link_t;
    kind: request_kind_t;
    block: block_t;
    id: id_t;
    value: value_t;
  end;

  block_side_t: record
    queue: array [0..QUEUE_PLACES-1] of packet_t;
    count: 0..QUEUE_PLACES;
    entries: array [slot_t] of entry_t;
    lines: array [line_t] of line_record_t;
    credits: credit_t;
    returned_credits: 0..CREDITS;
    returned_retires: array [slot_t] of 0..2;
    returned_lines: array [line_t] of boolean;
    returned_values: array [line_t] of value_t;
  end;

var
  side: array [link_t] of block_side_t;
  switch_queue: array [0..SWITCH_PLACES-1] of request_t;
  switch_count: 0..SWITCH_PLACES;
  locked: array [block_t] of boolean;
  lock_owner: array [block_t] of link_t;
  lock_value: array [block_t] of value_t;
  memory: array [block_t] of value_t;

-- helpers

function overlap(a: mask_t; b: mask_t): boolean;
begin
  return exists b0: block_t do a[b0] & b[b0] end;
end;

function empty(a: mask_t): boolean;
begin
  return forall b0: block_t do !a[b0] end;
end;

function held(l: link_t; m: mask_t): boolean;
begin
  return exists s: slot_t do side[l].entries[s].live & overlap(side[l].entries[s].mask, m) end;
end;

function reserved(l: link_t): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  if RESERVE_CREDIT then
    for i: line_t do
      if side[l].lines[i].state != FREE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_back_ready(l: link_t): boolean;
begin
  return (exists i: line_t do side[l].lines[i].state = READY end)
         & (RESERVE_CREDIT | side[l].credits > 0);
end;

function blocked(i: 0..SWITCH_PLACES-1): boolean;
var b: block_t;
begin
  b := switch_queue[i].block;
  return switch_queue[i].kind != REQ_WRITE_BACK & locked[b] & lock_owner[b] != switch_queue[i].link;
end;

-- messages

procedure return_credit(l: link_t; retire: boolean; s: slot_t);
begin
  if retire then
    side[l].returned_retires[s] := side[l].returned_retires[s] + 1;
  else
    side[l].returned_credits := side[l].returned_credits + 1;
  end;
end;

procedure return_line(l: link_t; i: line_t; value: value_t);
begin
  if side[l].returned_lines[i] then
    error "second line return in flight for one line";
  end;
  side[l].returned_lines[i] := true;
  side[l].returned_values[i] := value;
end;

procedure issue(l: link_t; kind: request_kind_t; b: block_t; id: id_t; value: value_t);
var n: 0..SWITCH_PLACES;
begin
  -- a request may never depend on the switch keeping order
  for i := 0 to SWITCH_PLACES-1 do
    if i < switch_count then
      if switch_queue[i].link = l & switch_queue[i].block = b & switch_queue[i].kind != REQ_READ then
        error "request overlaps an unfinished write or atomic of its link";
      end;
    end;
  end;
  if locked[b] & lock_owner[b] = l & kind != REQ_WRITE_BACK then
    error "request inside its own link's open atomic";
  end;

  n := switch_count;
  if n = SWITCH_PLACES then
    error "switch queue overflow, a credit was spent twice";
  end;
  switch_queue[n].link := l;
  switch_queue[n].kind := kind;
  switch_queue[n].block := b;
  if kind != REQ_READ then
    switch_queue[n].id := id;
  end;
  if kind = REQ_WRITE_BACK then
    switch_queue[n].value := value;
  end;
  switch_count := n + 1;
end;

procedure execute(i: 0..SWITCH_PLACES-1);
var r: request_t;
begin
  r := switch_queue[i];
  switch r.kind
  case REQ_READ:
    return_credit(r.link, false, 0);
  case REQ_WRITE:
    if locked[r.block] then
      error "write executed on a locked block";
    end;
    memory[r.block] := 0;
    return_credit(r.link, true, r.id);
  case REQ_ATOMIC_READ:
    if locked[r.block] then
      error "atomic read executed on a locked block";
    end;
    locked[r.block] := true;
    lock_owner[r.block] := r.link;
    lock_value[r.block] := memory[r.block];
    return_line(r.link, r.id, memory[r.block]);
    return_credit(r.link, false, 0);
  case REQ_WRITE_BACK:
    if !locked[r.block] | lock_owner[r.block] != r.link then
      error "write-back without its lock";
    end;
    if memory[r.block] != lock_value[r.block] then
      error "block changed while locked";
    end;
    if r.value != (lock_value[r.block] + 1) % VALUES then
      error "write-back carries the wrong line";
    end;
    memory[r.block] := r.value;
    locked[r.block] := false;
    undefine lock_owner[r.block];
    undefine lock_value[r.block];
    return_credit(r.link, true, r.id);
  end;

  for j := 0 to SWITCH_PLACES-2 do
    if j >= i & j + 1 < switch_count then
      switch_queue[j] := switch_queue[j+1];
    end;
  end;
  switch_count := switch_count - 1;
  undefine switch_queue[switch_count];
end;

-- reset

startstate "reset"
begin
  undefine side;
  for l: link_t do
    side[l].count := 0;
    side[l].credits := CREDITS;
    side[l].returned_credits := 0;
    for s: slot_t do
      side[l].returned_retires[s] := 0;
    end;
    for i: line_t do
      side[l].returned_lines[i] := false;
    end;
    for s: slot_t do
      side[l].entries[s].live := false;
    end;
    for i: line_t do
      side[l].lines[i].state := FREE;
    end;
  end;
  undefine switch_queue;
  switch_count := 0;
  undefine lock_owner;
  undefine lock_value;
  for b: block_t do
    locked[b] := false;
    memory[b] := 0;
  end;
end;

-- host

ruleset l: link_t; k: kind_t; m: 1..3 do
  rule "host sends a packet"
    side[l].count < QUEUE_PLACES & m != 3
  ==>
  var n: 0..QUEUE_PLACES;
  begin
    n := side[l].count;
    side[l].queue[n].kind := k;
    side[l].queue[n].mask[0] := m != 2;
    side[l].queue[n].mask[1] := m != 1;
    side[l].queue[n].left := side[l].queue[n].mask;
    side[l].count := n + 1;
  end;
endruleset;

-- block: arbiter and tracker

ruleset l: link_t do
  rule "write-back granted"
    write_back_ready(l)
  ==>
  var i: line_t;
      s: slot_t;
  begin
    for j: line_t do
      if side[l].lines[j].state = READY then
        i := j;
      end;
    end;
    s := side[l].lines[i].slot;
    if !side[l].entries[s].live | side[l].entries[s].owed != 1 then
      error "write-back without the slot of its atomic";
    end;
    if !RESERVE_CREDIT then
      side[l].credits := side[l].credits - 1;
    end;
    issue(l, REQ_WRITE_BACK, side[l].lines[i].block, s, (side[l].lines[i].value + 1) % VALUES);
    side[l].lines[i].state := FREE;
    undefine side[l].lines[i].slot;
    undefine side[l].lines[i].block;
    undefine side[l].lines[i].value;
  end;

  rule "head granted"
    side[l].count > 0 & !write_back_ready(l)
  ==>
  var p: packet_t;
      b: block_t;
      s: slot_t;
      i: line_t;
      found: boolean;
      need: 0..2;
  begin
    p := side[l].queue[0];
    if p.left = p.mask then
      -- first request: tracker compare, slot, line and credits
      need := 1;
      if p.kind = ATOMIC & RESERVE_CREDIT then
        need := 2;
      end;
      if held(l, p.mask) | side[l].credits < need then
        return;
      end;
      if p.kind != READ then
        found := false;
        for j: slot_t do
          if !found & !side[l].entries[j].live then
            s := j;
            found := true;
          end;
        end;
        if !found then
          return;
        end;
      end;
      if p.kind = ATOMIC then
        found := false;
        for j: line_t do
          if !found & side[l].lines[j].state = FREE then
            i := j;
            found := true;
          end;
        end;
        if !found then
          return;
        end;
      end;
      if p.kind = WRITE then
        side[l].entries[s].live := true;
        side[l].entries[s].mask := p.mask;
        side[l].entries[s].owed := (p.mask[0] ? 1 : 0) + (p.mask[1] ? 1 : 0);
        side[l].queue[0].slot := s;
      elsif p.kind = ATOMIC then
        side[l].entries[s].live := true;
        side[l].entries[s].mask := p.mask;
        side[l].entries[s].owed := 1;
        side[l].lines[i].state := WAITING;
        side[l].lines[i].slot := s;
        side[l].lines[i].block := (p.mask[0] ? 0 : 1);
      end;
      side[l].credits := side[l].credits - need;
    else
      if side[l].credits = 0 then
        return;
      end;
      side[l].credits := side[l].credits - 1;
    end;

    p := side[l].queue[0];
    b := (p.left[0] ? 0 : 1);
    switch p.kind
    case READ:
      issue(l, REQ_READ, b, 0, 0);
    case WRITE:
      issue(l, REQ_WRITE, b, p.slot, 0);
    case ATOMIC:
      issue(l, REQ_ATOMIC_READ, b, i, 0);
    end;
    side[l].queue[0].left[b] := false;

    if empty(side[l].queue[0].left) then
      for j := 0 to QUEUE_PLACES-1 do
        if j + 1 < side[l].count then
          side[l].queue[j] := side[l].queue[j+1];
        end;
      end;
      side[l].count := side[l].count - 1;
      undefine side[l].queue[side[l].count];
    end;
  end;
endruleset;

-- block: returns from the switch, in any order

procedure count_credit(l: link_t);
begin
  if side[l].credits = CREDITS then
    error "credit beyond the advertisement";
  end;
  side[l].credits := side[l].credits + 1;
end;

ruleset l: link_t do
  rule "credit received"
    side[l].returned_credits > 0
  ==>
  begin
    side[l].returned_credits := side[l].returned_credits - 1;
    count_credit(l);
  end;
endruleset;

ruleset l: link_t; s: slot_t do
  rule "retiring credit received"
    side[l].returned_retires[s] > 0
  ==>
  begin
    side[l].returned_retires[s] := side[l].returned_retires[s] - 1;
    count_credit(l);
    if !side[l].entries[s].live then
      error "retire of a free slot";
    end;
    side[l].entries[s].owed := side[l].entries[s].owed - 1;
    if side[l].entries[s].owed = 0 then
      side[l].entries[s].live := false;
      undefine side[l].entries[s].mask;
      undefine side[l].entries[s].owed;
    end;
  end;
endruleset;

ruleset l: link_t; i: line_t do
  rule "line received"
    side[l].returned_lines[i]
  ==>
  begin
    if side[l].lines[i].state != WAITING then
      error "line return for a line that awaits none";
    end;
    side[l].lines[i].state := READY;
    side[l].lines[i].value := side[l].returned_values[i];
    side[l].returned_lines[i] := false;
    undefine side[l].returned_values[i];
  end;
endruleset;

-- switch: the vault takes requests in order, except write-backs under the fixed rule

rule "switch executes its oldest request"
  switch_count > 0 & !blocked(0)
==>
begin
  execute(0);
end;

ruleset i: 1..SWITCH_PLACES-1 do
  rule "write-back passes a locked request"
    WRITE_BACK_PASSES & i < switch_count & switch_queue[i].kind = REQ_WRITE_BACK & blocked(0)
  ==>
  begin
    execute(i);
  end;
endruleset;

-- properties

function credits_held(l: link_t): 0..CREDITS * 4;
var n: 0..CREDITS * 4;
begin
  n := side[l].credits + reserved(l);
  for i := 0 to SWITCH_PLACES-1 do
    if i < switch_count then
      if switch_queue[i].link = l then
        n := n + 1;
      end;
    end;
  end;
  n := n + side[l].returned_credits;
  for s: slot_t do
    n := n + side[l].returned_retires[s];
  end;
  return n;
end;

function owed_seen(l: link_t; s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to SWITCH_PLACES-1 do
    if i < switch_count then
      if switch_queue[i].link = l & (switch_queue[i].kind = REQ_WRITE | switch_queue[i].kind = REQ_WRITE_BACK)
         & switch_queue[i].id = s then
        n := n + 1;
      end;
    end;
  end;
  n := n + side[l].returned_retires[s];
  if side[l].count > 0 then
    if side[l].queue[0].kind = WRITE & side[l].queue[0].left != side[l].queue[0].mask then
      if side[l].queue[0].slot = s then
        for b: block_t do
          if side[l].queue[0].left[b] then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for i: line_t do
    if side[l].lines[i].state != FREE then
      if side[l].lines[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "credits conserved"
  forall l: link_t do
    credits_held(l) = CREDITS
  end;

invariant "owed count matches the retires still to come"
  forall l: link_t do
    forall s: slot_t do
      side[l].entries[s].live -> side[l].entries[s].owed = owed_seen(l, s)
    end
  end;

invariant "a live lock belongs to an atomic in flight"
  forall b: block_t do
    locked[b] -> exists s: slot_t do side[lock_owner[b]].entries[s].live end
  end;
