-- Tag read-modify-write pipeline of txs, one rule per clock edge. The inputs
-- of a cycle (lookup, pin, release, fill completion) are chosen by the
-- environment rules before the edge, within what the scan set, the release
-- unit and the context port can send.
--
-- Way 3 holds the line of a fifth connection that stays pinned and gets no
-- operations, so four connections share ways 0 to 2 and lookups replace
-- lines while still reading and comparing all four ways. The operation queue
-- has two entries instead of four. Left out: the other set of each tag word
-- (writes are masked to one set), the recency bit and the search start at
-- qpn[9:8] (a miss takes the lowest invalid way, else the lowest replaceable
-- one), dirty bits and tag clearing.
-- A fill completion for another word of a macro is modelled as a write that
-- takes that macro's write port and changes no modelled line.

const
  WAY_COUNT : 4;
  ACTIVE_WAYS : 3;
  CONN_COUNT : 4;
  PIN_LIMIT : 2;
  QUEUE_DEPTH : 2;

  -- rule switches, true for the specified rule
  FILL_WAITS_FOR_PORT : true;
  -- false: a colliding fill waits one cycle only
  FILL_WAITS_UNTIL_FREE : true;
  FORWARD_FROM_WRITES : true;

type
  way_t : 0..WAY_COUNT-1;
  conn_t : scalarset(CONN_COUNT);
  pins_t : 0..PIN_LIMIT;

  ghost_state_t : enum {G_NONE, G_LOOKUP, G_FILLING, G_FILL_SENT, G_RESIDENT};

  line_t : record
    valid : boolean;
    background : boolean;
    tag : conn_t;
    filling : boolean;
    pins : pins_t;
  end;

  operation_t : record
    valid : boolean;
    way : way_t;
    tag : conn_t;
    release : pins_t;
    pin : boolean;
  end;

  fill_input_t : record
    valid : boolean;
    other_word : boolean;
    waited : boolean;
    way : way_t;
    conn : conn_t;
  end;

  ghost_t : record
    state : ghost_state_t;
    way : way_t;
    pins : pins_t;
    pin_pending : boolean;
  end;

  stale_t : record
    valid : boolean;
    line : line_t;
  end;

var
  lines : array [way_t] of line_t;

  -- inputs of the coming edge
  lookup_input : conn_t;
  lookup_input_valid : boolean;
  pin_input : operation_t;
  release_input : operation_t;
  fill_input : fill_input_t;

  -- single-way operation queue, oldest first
  queue : array [0..QUEUE_DEPTH-1] of operation_t;

  -- reads taken at the last edge
  read_lookup_valid : boolean;
  read_lookup : conn_t;
  read_ops : array [way_t] of operation_t;
  stale : array [way_t] of stale_t;

  -- fill completion waiting for its write port
  fill_register : fill_input_t;

  ghost : array [conn_t] of ghost_t;

procedure clear_operation(var o : operation_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_fill(var f : fill_input_t);
begin
  undefine f;
  f.valid := false;
end;

function queue_has(w : way_t; c : conn_t) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
           queue[i].valid & queue[i].way = w & queue[i].tag = c
         end;
end;

function queue_free() : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if !queue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function inputs_pending() : 0..2;
begin
  if pin_input.valid & release_input.valid then
    return 2;
  elsif pin_input.valid | release_input.valid then
    return 1;
  end;
  return 0;
end;

-- a line with an operation in the queue or in the read register
function line_busy(c : conn_t) : boolean;
begin
  if ghost[c].state = G_NONE | ghost[c].state = G_LOOKUP then
    return false;
  end;
  return queue_has(ghost[c].way, c)
       | (read_ops[ghost[c].way].valid & read_ops[ghost[c].way].tag = c)
       | (pin_input.valid & pin_input.tag = c)
       | (release_input.valid & release_input.tag = c)
       | (fill_register.valid & !fill_register.other_word & fill_register.conn = c)
       | (fill_input.valid & !fill_input.other_word & fill_input.conn = c);
end;

-- data seen by an operation that read way w at the last edge
function read_data(w : way_t) : line_t;
begin
  if !FORWARD_FROM_WRITES & stale[w].valid then
    return stale[w].line;
  end;
  return lines[w];
end;

procedure enqueue(o : operation_t);
var placed : boolean;
begin
  placed := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if !placed & queue[i].valid & queue[i].way = o.way & queue[i].tag = o.tag then
      -- merge: releases add up, at most one pin waits per connection
      assert !(queue[i].pin & o.pin) "two pins of one line queued";
      if queue[i].release + o.release > PIN_LIMIT then
        error "merged release count overflows";
      end;
      queue[i].release := queue[i].release + o.release;
      queue[i].pin := queue[i].pin | o.pin;
      placed := true;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if !placed & !queue[i].valid then
      queue[i] := o;
      placed := true;
    end;
  end;
  assert placed "operation queue overflow";
end;

startstate "tags cleared"
begin
  for w : way_t do
    lines[w].valid := w >= ACTIVE_WAYS;
    lines[w].background := w >= ACTIVE_WAYS;
    undefine lines[w].tag;
    lines[w].filling := false;
    if w >= ACTIVE_WAYS then
      lines[w].pins := PIN_LIMIT;
    else
      lines[w].pins := 0;
    end;
    clear_operation(read_ops[w]);
    undefine stale[w].line;
    stale[w].valid := false;
  end;
  for c : conn_t do
    ghost[c].state := G_NONE;
    undefine ghost[c].way;
    ghost[c].pins := 0;
    ghost[c].pin_pending := false;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    clear_operation(queue[i]);
  end;
  lookup_input_valid := false;
  undefine lookup_input;
  clear_operation(pin_input);
  clear_operation(release_input);
  clear_fill(fill_input);
  clear_fill(fill_register);
  read_lookup_valid := false;
  undefine read_lookup;
end;

-- environment: inputs of the coming cycle

ruleset c : conn_t do
  -- single-way operations go first: no lookup while the queue holds one
  rule "lookup input"
    !lookup_input_valid & (ghost[c].state = G_NONE | ghost[c].state = G_RESIDENT)
    & queue_free() = QUEUE_DEPTH
  ==>
  begin
    lookup_input_valid := true;
    lookup_input := c;
    ghost[c].state := G_LOOKUP;
  end;

  rule "pin input"
    !pin_input.valid & ghost[c].state = G_RESIDENT & !ghost[c].pin_pending
    & (queue_has(ghost[c].way, c) | queue_free() > inputs_pending())
  ==>
  begin
    pin_input.valid := true;
    pin_input.way := ghost[c].way;
    pin_input.tag := c;
    pin_input.release := 0;
    pin_input.pin := true;
    ghost[c].pin_pending := true;
  end;

  rule "release input"
    !release_input.valid & ghost[c].pins > 0
    & (queue_has(ghost[c].way, c) | queue_free() > inputs_pending())
  ==>
  begin
    release_input.valid := true;
    release_input.way := ghost[c].way;
    release_input.tag := c;
    release_input.release := 1;
    release_input.pin := false;
    ghost[c].pins := ghost[c].pins - 1;
  end;

  rule "fill input"
    !fill_input.valid & !fill_register.valid & ghost[c].state = G_FILLING
  ==>
  begin
    fill_input.valid := true;
    fill_input.other_word := false;
    fill_input.waited := false;
    fill_input.way := ghost[c].way;
    fill_input.conn := c;
    ghost[c].state := G_FILL_SENT;
  end;
end;

ruleset w : 0..ACTIVE_WAYS-1 do
  rule "fill input for another word"
    !fill_input.valid & !fill_register.valid
  ==>
  begin
    fill_input.valid := true;
    fill_input.other_word := true;
    fill_input.waited := false;
    fill_input.way := w;
  end;
end;

-- one clock edge

rule "clock"
  true
==>
var written : array [way_t] of boolean;
    before : array [way_t] of line_t;
    data : line_t;
    hit : boolean;
    chosen : way_t;
    found : boolean;
    taken : array [way_t] of boolean;
    victim : conn_t;
begin
  for w : way_t do
    written[w] := false;
    before[w] := lines[w];
    taken[w] := false;
  end;

  -- modify and write for the lookup read at the last edge
  if read_lookup_valid then
    hit := false;
    for w : way_t do
      data := read_data(w);
      if !hit & data.valid & !data.background & data.tag = read_lookup then
        hit := true;
        chosen := w;
      end;
    end;
    if hit then
      data := read_data(chosen);
      lines[chosen] := data;
      ghost[read_lookup].way := chosen;
      if data.filling then
        ghost[read_lookup].state := G_FILL_SENT;
      else
        ghost[read_lookup].state := G_RESIDENT;
      end;
      if data.pins < PIN_LIMIT then
        lines[chosen].pins := data.pins + 1;
        ghost[read_lookup].pins := ghost[read_lookup].pins + 1;
      end;
      written[chosen] := true;
    else
      found := false;
      for w : way_t do
        data := read_data(w);
        if !found & !data.valid then
          found := true;
          chosen := w;
        end;
      end;
      for w : way_t do
        data := read_data(w);
        if !found & data.pins = 0 & !data.filling then
          found := true;
          chosen := w;
        end;
      end;
      if found then
        data := read_data(chosen);
        if data.valid then
          assert !data.background "pinned line replaced";
          victim := data.tag;
          assert ghost[victim].pins = 0 "line replaced while pinned";
          assert ghost[victim].state = G_RESIDENT | ghost[victim].state = G_LOOKUP
                 "line replaced before its fill";
          if ghost[victim].state = G_RESIDENT then
            ghost[victim].state := G_NONE;
          end;
          undefine ghost[victim].way;
        end;
        lines[chosen].valid := true;
        lines[chosen].background := false;
        lines[chosen].tag := read_lookup;
        lines[chosen].filling := true;
        lines[chosen].pins := 1;
        written[chosen] := true;
        ghost[read_lookup].state := G_FILLING;
        ghost[read_lookup].way := chosen;
        ghost[read_lookup].pins := 1;
      else
        ghost[read_lookup].state := G_NONE;
      end;
    end;
    read_lookup_valid := false;
    undefine read_lookup;
  end;

  -- modify and write for single-way operations read at the last edge
  for w : way_t do
    if read_ops[w].valid then
      data := read_data(w);
      written[w] := true;
      if data.valid & !data.background & data.tag = read_ops[w].tag then
        if read_ops[w].release >= data.pins then
          data.pins := 0;
        else
          data.pins := data.pins - read_ops[w].release;
        end;
        if read_ops[w].pin then
          if !data.filling & data.pins < PIN_LIMIT then
            data.pins := data.pins + 1;
            ghost[read_ops[w].tag].pins := ghost[read_ops[w].tag].pins + 1;
          end;
        end;
        -- masked write of the pin count only
        lines[w].pins := data.pins;
      end;
      if read_ops[w].pin then
        ghost[read_ops[w].tag].pin_pending := false;
      end;
      clear_operation(read_ops[w]);
    end;
  end;

  -- masked fill write, in a cycle when its macro's write port is free
  if fill_register.valid & written[fill_register.way] & FILL_WAITS_FOR_PORT
     & (FILL_WAITS_UNTIL_FREE | !fill_register.waited) then
    fill_register.waited := true;
  elsif fill_register.valid then
    if written[fill_register.way] then
      error "two writes to one tag macro in a cycle";
    end;
    if !fill_register.other_word then
      if !(lines[fill_register.way].valid & lines[fill_register.way].filling
           & lines[fill_register.way].tag = fill_register.conn) then
        error "fill for a line that is not being filled";
      end;
      lines[fill_register.way].filling := false;
      ghost[fill_register.conn].state := G_RESIDENT;
    end;
    written[fill_register.way] := true;
    clear_fill(fill_register);
  end;
  if fill_input.valid then
    assert !fill_register.valid "fill register overflow";
    fill_register := fill_input;
    fill_register.waited := false;
    clear_fill(fill_input);
  end;

  -- reads for the next cycle: a lookup takes every port
  for w : way_t do
    undefine stale[w].line;
    stale[w].valid := false;
  end;
  if lookup_input_valid then
    read_lookup_valid := true;
    read_lookup := lookup_input;
    lookup_input_valid := false;
    undefine lookup_input;
    for w : way_t do
      taken[w] := true;
    end;
  else
    for i := 0 to QUEUE_DEPTH - 1 do
      if queue[i].valid & !taken[queue[i].way] then
        taken[queue[i].way] := true;
        read_ops[queue[i].way] := queue[i];
        clear_operation(queue[i]);
      end;
    end;
    -- close the gaps left by issued entries
    for i := 0 to QUEUE_DEPTH - 2 do
      if !queue[i].valid & queue[i + 1].valid then
        queue[i] := queue[i + 1];
        clear_operation(queue[i + 1]);
      end;
    end;
  end;
  if !FORWARD_FROM_WRITES then
    for w : way_t do
      if taken[w] & written[w] then
        stale[w].valid := true;
        stale[w].line := before[w];
      end;
    end;
  end;

  -- new single-way operations join the queue
  if release_input.valid then
    enqueue(release_input);
    clear_operation(release_input);
  end;
  if pin_input.valid then
    enqueue(pin_input);
    clear_operation(pin_input);
  end;
end;

invariant "pin count equals pins taken minus returned"
  forall c : conn_t do
    (ghost[c].state = G_NONE | ghost[c].state = G_LOOKUP | line_busy(c))
    | (lines[ghost[c].way].valid & lines[ghost[c].way].tag = c
       & lines[ghost[c].way].pins = ghost[c].pins)
  end;

invariant "fill completion never lost"
  forall c : conn_t do
    ghost[c].state != G_RESIDENT | line_busy(c)
    | (lines[ghost[c].way].valid & lines[ghost[c].way].tag = c
       & !lines[ghost[c].way].filling)
  end;

liveness "queued operations drain"
  !queue[0].valid & !fill_register.valid
  & forall w : way_t do !read_ops[w].valid end;
