-- one block, cycle by cycle: E1 grant, hold bits a cycle ahead, slots, lines, credits

const
  SAME_CYCLE_COMPARE: true;
  HOLD_UNCOMPARED: true;

  VAULTS: 1;
  SLOTS: 2;
  LINES: 2;
  IDS: 2;
  CREDITS: 3;
  WINDOW: 3;

  PACKET_TYPES: 6;
  ENQUEUE_CHOICES: VAULTS * PACKET_TYPES;
  RETURN_CHOICES: VAULTS * (1 + SLOTS * 2);

type
  vault_t: 0..VAULTS-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  block_t: 0..1;
  id_t: 0..IDS-1;
  credit_t: 0..CREDITS;

  kind_t: enum { READ, WRITE, ATOMIC };
  request_kind_t: enum { REQ_READ, REQ_WRITE, REQ_ATOMIC_READ, REQ_WRITE_BACK };
  line_state_t: enum { FREE, WAITING, READY };

  mask_t: array [block_t] of boolean;

  packet_t: record
    kind: kind_t;
    mask: mask_t;
  end;

  entry_t: record
    live: boolean;
    mask: mask_t;
    owed: 0..2;
  end;

  vault_state_t: record
    window: array [0..WINDOW-1] of packet_t;
    count: 0..WINDOW;
    started: boolean;
    left: mask_t;
    slot: slot_t;
    hold: boolean;
    credits: credit_t;
    entries: array [slot_t] of entry_t;
    plain_out: credit_t;
    retire_out: array [slot_t] of array [block_t] of boolean;
  end;

  line_record_t: record
    state: line_state_t;
    vault: vault_t;
    slot: slot_t;
    block: block_t;
    at_switch: boolean;
    data_vault: vault_t;
    data_slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    vault: vault_t;
    kind: request_kind_t;
    block: block_t;
    id: id_t;
    line: line_t;
  end;

var
  vault: array [vault_t] of vault_state_t;
  line: array [line_t] of line_record_t;
  ready: array [0..LINES-1] of line_t;
  ready_count: 0..LINES;
  round_robin: vault_t;
  stage: request_t;

-- helpers

function overlap(a: mask_t; b: mask_t): boolean;
begin
  return exists b0: block_t do a[b0] & b[b0] end;
end;

function packet_of(t: 1..PACKET_TYPES): packet_t;
var p: packet_t;
begin
  switch t
  case 1: p.kind := READ;   p.mask[0] := true;  p.mask[1] := false;
  case 2: p.kind := READ;   p.mask[0] := false; p.mask[1] := true;
  case 3: p.kind := WRITE;  p.mask[0] := false; p.mask[1] := true;
  case 4: p.kind := WRITE;  p.mask[0] := true;  p.mask[1] := true;
  case 5: p.kind := ATOMIC; p.mask[0] := true;  p.mask[1] := false;
  case 6: p.kind := ATOMIC; p.mask[0] := false; p.mask[1] := true;
  end;
  return p;
end;

function held_by(v: vault_t; m: mask_t): boolean;
begin
  return exists s: slot_t do vault[v].entries[s].live & overlap(vault[v].entries[s].mask, m) end;
end;

function held_in(e: array [slot_t] of entry_t; m: mask_t): boolean;
begin
  return exists s: slot_t do e[s].live & overlap(e[s].mask, m) end;
end;

function free_slot(v: vault_t): boolean;
begin
  return exists s: slot_t do !vault[v].entries[s].live end;
end;

function free_line(): boolean;
begin
  return exists i: line_t do line[i].state = FREE end;
end;

function need(v: vault_t): 1..2;
begin
  if vault[v].window[0].kind = ATOMIC then
    return 2;
  end;
  return 1;
end;

function eligible(v: vault_t): boolean;
begin
  if vault[v].count = 0 then
    return false;
  end;
  if vault[v].started then
    return vault[v].credits >= 1;
  end;
  return !vault[v].hold
         & vault[v].credits >= need(v)
         & (vault[v].window[0].kind = READ | free_slot(v))
         & (vault[v].window[0].kind != ATOMIC | free_line());
end;

function return_valid(r: 0..RETURN_CHOICES): boolean;
var v: vault_t;
    k: 0..SLOTS * 2;
begin
  if r = 0 then
    return true;
  end;
  v := (r - 1) / (1 + SLOTS * 2);
  k := (r - 1) % (1 + SLOTS * 2);
  if k = 0 then
    return vault[v].plain_out > 0;
  end;
  return vault[v].retire_out[(k - 1) / 2][(k - 1) % 2];
end;

-- reset

startstate "reset"
begin
  undefine vault;
  for v: vault_t do
    vault[v].count := 0;
    vault[v].started := false;
    vault[v].hold := false;
    vault[v].credits := CREDITS;
    vault[v].plain_out := 0;
    for s: slot_t do
      vault[v].entries[s].live := false;
      for b: block_t do
        vault[v].retire_out[s][b] := false;
      end;
    end;
  end;
  undefine line;
  for i: line_t do
    line[i].state := FREE;
    line[i].at_switch := false;
  end;
  undefine ready;
  ready_count := 0;
  round_robin := 0;
  undefine stage;
  stage.valid := false;
end;

-- one core cycle; the inputs are a packet entering a vault's prefetch, one credit and one line return

ruleset enqueue: 0..ENQUEUE_CHOICES; credit: 0..RETURN_CHOICES; amo: 0..LINES do
  rule "core cycle"
    (enqueue = 0 | vault[(enqueue - 1) / PACKET_TYPES].count < WINDOW)
    & return_valid(credit)
    & (amo = 0 | line[amo - 1].at_switch)
  ==>
  var old: array [vault_t] of vault_state_t;
      old_line: array [line_t] of line_record_t;
      granted: boolean;
      write_back: boolean;
      g: vault_t;
      s: slot_t;
      i: line_t;
      b: block_t;
      p: packet_t;
      leaves: boolean;
      fresh: packet_t;
      v: vault_t;
      k: 0..SLOTS * 2;
      issued: request_t;
  begin
    old := vault;
    old_line := line;
    undefine issued;
    issued.valid := false;

    -- E1: write-backs first, then round robin over eligible heads
    granted := false;
    write_back := ready_count > 0;
    if write_back then
      i := ready[0];
      g := line[i].vault;
      s := line[i].slot;
      if !vault[g].entries[s].live | vault[g].entries[s].owed != 1 then
        error "write-back without the slot of its atomic";
      end;
      issued.valid := true;
      issued.vault := g;
      issued.kind := REQ_WRITE_BACK;
      issued.block := line[i].block;
      issued.id := s;
      issued.line := i;
      line[i].state := FREE;
      undefine line[i].vault;
      undefine line[i].slot;
      undefine line[i].block;
      for j: 0..LINES-1 do
        if j + 1 < ready_count then
          ready[j] := ready[j + 1];
        end;
      end;
      ready_count := ready_count - 1;
      undefine ready[ready_count];
    else
      if eligible(round_robin) then
        g := round_robin;
        granted := true;
      elsif eligible((round_robin + 1) % VAULTS) then
        g := (round_robin + 1) % VAULTS;
        granted := true;
      end;
    end;

    leaves := false;
    if granted then
      round_robin := (g + 1) % VAULTS;
      p := old[g].window[0];
      if !old[g].started then
        -- first request: compare result, slot, line and credits checked above
        if held_by(g, p.mask) then
          error "granted a packet that overlaps a live entry";
        end;
        vault[g].credits := vault[g].credits - need(g);
        vault[g].left := p.mask;
        vault[g].started := true;
        if p.kind != READ then
          s := 0;
          while vault[g].entries[s].live do
            s := s + 1;
          end;
          vault[g].slot := s;
          vault[g].entries[s].live := true;
          vault[g].entries[s].mask := p.mask;
          vault[g].entries[s].owed := (p.kind = ATOMIC ? 1 : (p.mask[0] ? 1 : 0) + (p.mask[1] ? 1 : 0));
        end;
        if p.kind = ATOMIC then
          i := 0;
          while line[i].state != FREE do
            i := i + 1;
          end;
          line[i].state := WAITING;
          undefine line[i].data_vault;
          undefine line[i].data_slot;
          line[i].vault := g;
          line[i].slot := s;
          line[i].block := (p.mask[0] ? 0 : 1);
        end;
      else
        vault[g].credits := vault[g].credits - 1;
      end;

      b := (vault[g].left[0] ? 0 : 1);
      vault[g].left[b] := false;
      issued.valid := true;
      issued.vault := g;
      issued.block := b;
      switch p.kind
      case READ:
        issued.kind := REQ_READ;
        issued.id := 0;
      case WRITE:
        issued.kind := REQ_WRITE;
        issued.id := vault[g].slot;
      case ATOMIC:
        issued.kind := REQ_ATOMIC_READ;
        issued.id := i;
        issued.line := i;
      end;

      if !vault[g].left[0] & !vault[g].left[1] then
        leaves := true;
        vault[g].started := false;
        undefine vault[g].left;
        undefine vault[g].slot;
        for j: 0..WINDOW-1 do
          if j + 1 < vault[g].count then
            vault[g].window[j] := vault[g].window[j + 1];
          end;
        end;
        vault[g].count := vault[g].count - 1;
        undefine vault[g].window[vault[g].count];
      end;
    end;

    -- prefetch input
    if enqueue != 0 then
      v := (enqueue - 1) / PACKET_TYPES;
      fresh := packet_of((enqueue - 1) % PACKET_TYPES + 1);
      vault[v].window[vault[v].count] := fresh;
      vault[v].count := vault[v].count + 1;
    end;

    -- hold bits for the next cycle: entries live now plus the one allocated now;
    -- a packet that reaches the head without a compare is held for one cycle
    for u: vault_t do
      if vault[u].count = 0 | vault[u].started then
        vault[u].hold := false;
      elsif (granted & g = u & leaves ? old[u].count >= 2 : old[u].count >= 1) then
        vault[u].hold := held_in(old[u].entries, vault[u].window[0].mask)
                         | (SAME_CYCLE_COMPARE & granted & g = u & !old[u].started & p.kind != READ
                            & overlap(p.mask, vault[u].window[0].mask));
      else
        vault[u].hold := HOLD_UNCOMPARED;
      end;
    end;

    -- E2 to E4 in one stage: the line store is read, the ALU runs, the request reaches the switch
    if stage.valid then
      g := stage.vault;
      b := stage.block;
      for t: slot_t do
        if old[g].retire_out[t][b] then
          error "request overlaps an unfinished write of its vault";
        end;
      end;
      for j: line_t do
        if old_line[j].state != FREE & old_line[j].vault = g & old_line[j].block = b
           & !(stage.kind = REQ_ATOMIC_READ & stage.line = j) then
          error "request overlaps an atomic in progress in its vault";
        end;
      end;
      switch stage.kind
      case REQ_READ:
        vault[g].plain_out := vault[g].plain_out + 1;
      case REQ_WRITE:
        vault[g].retire_out[stage.id][b] := true;
      case REQ_ATOMIC_READ:
        if line[stage.line].state != WAITING | line[stage.line].vault != g | line[stage.line].block != b then
          error "atomic read names a line it does not own";
        end;
        vault[g].plain_out := vault[g].plain_out + 1;
        line[stage.line].at_switch := true;
      case REQ_WRITE_BACK:
        if old_line[stage.line].data_vault != g | old_line[stage.line].data_slot != stage.id then
          error "write-back carries another atomic's line";
        end;
        if line[stage.line].state = FREE then
          undefine line[stage.line].data_vault;
          undefine line[stage.line].data_slot;
        end;
        vault[g].retire_out[stage.id][b] := true;
      end;
    end;
    stage := issued;

    -- credit return
    if credit != 0 then
      v := (credit - 1) / (1 + SLOTS * 2);
      k := (credit - 1) % (1 + SLOTS * 2);
      if vault[v].credits = CREDITS then
        error "credit beyond the advertisement";
      end;
      vault[v].credits := vault[v].credits + 1;
      if k = 0 then
        vault[v].plain_out := vault[v].plain_out - 1;
      else
        s := (k - 1) / 2;
        vault[v].retire_out[s][(k - 1) % 2] := false;
        if !old[v].entries[s].live then
          error "retire of a free slot";
        end;
        vault[v].entries[s].owed := vault[v].entries[s].owed - 1;
        if vault[v].entries[s].owed = 0 then
          vault[v].entries[s].live := false;
          undefine vault[v].entries[s].mask;
          undefine vault[v].entries[s].owed;
        end;
      end;
    end;

    -- line return
    if amo != 0 then
      i := amo - 1;
      if line[i].state != WAITING then
        error "line return for a line that awaits none";
      end;
      line[i].at_switch := false;
      line[i].state := READY;
      line[i].data_vault := line[i].vault;
      line[i].data_slot := line[i].slot;
      ready[ready_count] := i;
      ready_count := ready_count + 1;
    end;
  end;
endruleset;

-- properties

function reserved(v: vault_t): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for i: line_t do
    if line[i].state != FREE then
      if line[i].vault = v then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credits_held(v: vault_t): 0..16;
var n: 0..16;
begin
  n := vault[v].credits + reserved(v) + vault[v].plain_out;
  for s: slot_t do
    for b: block_t do
      if vault[v].retire_out[s][b] then
        n := n + 1;
      end;
    end;
  end;
  if stage.valid then
    if stage.vault = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function owed_seen(v: vault_t; s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for b: block_t do
    if vault[v].retire_out[s][b] then
      n := n + 1;
    end;
  end;
  if stage.valid then
    if stage.vault = v & (stage.kind = REQ_WRITE | stage.kind = REQ_WRITE_BACK) & stage.id = s then
      n := n + 1;
    end;
  end;
  if vault[v].started then
    if vault[v].window[0].kind = WRITE & vault[v].slot = s then
      for b: block_t do
        if vault[v].left[b] then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: line_t do
    if line[i].state != FREE then
      if line[i].vault = v & line[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "credits conserved"
  forall v: vault_t do
    credits_held(v) = CREDITS
  end;

invariant "owed count matches the retires still to come"
  forall v: vault_t do
    forall s: slot_t do
      vault[v].entries[s].live -> vault[v].entries[s].owed = owed_seen(v, s)
    end
  end;

invariant "a line in use belongs to a live atomic slot"
  forall i: line_t do
    line[i].state != FREE -> vault[line[i].vault].entries[line[i].slot].live
  end;

invariant "the ready list holds exactly the returned lines"
  forall i: line_t do
    (line[i].state = READY) = (exists j: 0..LINES-1 do j < ready_count & ready[j] = i end)
  end;

liveness "every vault drains"
  ready_count = 0 & !stage.valid
  & forall v: vault_t do
      vault[v].count = 0 & forall s: slot_t do !vault[v].entries[s].live end
    end;
