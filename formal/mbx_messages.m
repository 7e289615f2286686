-- ==========================================================================
-- mbx_messages.m -- store and subscription messages of one line
-- ==========================================================================

-- Left out: core reset, configuration reset, the status command, parity
-- errors, loads and arms. Each producer sends two stores, and a command
-- starts only while a store is still to be delivered, so every run ends.
-- Slice 0 starts with none to all of its ways held by other lines of the
-- set. A credit returns in the step that frees its entry, because a later
-- return only makes the sender wait longer.

const
  PRODUCERS        : 2;
  SUBSCRIBERS      : 2;
  WAYS             : 2;
  STORES_EACH      : 2;
  STORES           : PRODUCERS * STORES_EACH;
  STORE_ENTRIES    : 4;
  HOME_ENTRIES     : 4;
  MCAST_ENTRIES    : 5;
  UPDATE_ENTRIES   : 4;
  MAX_ENTRIES      : 5;

  -- Set to true to require a zero copy when no store follows the mask set.
  -- An update left in flight by an earlier subscription of the same slice
  -- then breaks it, so the copy may start with that store.
  STRICT_SUBSCRIBE : false;

type
  producer_t : 0 .. PRODUCERS - 1;
  slice_t    : 0 .. SUBSCRIBERS - 1;
  way_t      : 0 .. WAYS - 1;
  value_t    : 0 .. STORES;
  store_t    : 1 .. STORES;
  count_t    : 0 .. MAX_ENTRIES;
  index_t    : 0 .. MAX_ENTRIES - 1;
  tag_t      : enum { FREE, LINE, OTHER };

  fifo_t : record
    entry : array [index_t] of store_t;
    count : count_t;
  end;

  multicast_t : record
    value   : store_t;
    pending : array [slice_t] of boolean;
  end;

  multicast_fifo_t : record
    entry : array [index_t] of multicast_t;
    count : count_t;
  end;

  op_t     : enum { INSTALL, REMOVE, MASK_SET, MASK_CLEAR };
  code_t   : enum { OK, FULL, ABSENT };
  source_t : enum { FROM_HOME, FROM_SLICE };
  step_t   : enum { IDLE, SUB_INSTALL, SUB_MASK, UNSUB_MASK, UNSUB_REMOVE };

  command_t : record
    valid  : boolean;
    op     : op_t;
    target : slice_t;
  end;

  response_t : record
    valid  : boolean;
    source : source_t;
    code   : code_t;
    slot   : way_t;
  end;

var
  -- producers and request path
  sent              : array [producer_t] of 0 .. STORES_EACH;
  store_credits     : array [producer_t] of count_t;
  request_in        : array [producer_t] of fifo_t;
  home_credits      : count_t;
  home_in           : fifo_t;

  -- home
  mask              : array [slice_t] of boolean;

  -- multicast and update path
  multicast_credits : count_t;
  multicast_in      : multicast_fifo_t;
  update_credits    : array [slice_t] of count_t;
  update_in         : array [slice_t] of fifo_t;

  -- subscribers
  tags              : array [slice_t] of array [way_t] of tag_t;
  copy              : array [slice_t] of value_t;

  -- command sequencer and command bus
  step              : step_t;
  target            : slice_t;
  command           : command_t;
  response          : response_t;

  -- reference
  ordered           : 0 .. STORES;
  position          : array [store_t] of store_t;
  last_applied      : array [slice_t] of 0 .. STORES;
  since_set         : array [slice_t] of value_t;
  set_at            : array [slice_t] of 0 .. STORES;
  slot              : array [slice_t] of way_t;

-- FIFOs

procedure push(var fifo: fifo_t; value: store_t; entries: count_t);
begin
  assert "flit sent without a credit" fifo.count < entries;
  fifo.entry[fifo.count] := value;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: fifo_t);
begin
  for i: index_t do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure pop_multicast(var fifo: multicast_fifo_t);
begin
  for i: index_t do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

-- tags

function way_of(s: slice_t; tag: tag_t): count_t;
begin
  for w: way_t do
    if tags[s][w] = tag then
      return w;
    end;
  end;
  return WAYS;
end;

function present(s: slice_t): boolean;
begin
  return way_of(s, LINE) < WAYS;
end;

function other_ways(): count_t;
var
  count : count_t;
begin
  count := 0;
  for w: way_t do
    if tags[0][w] = OTHER then
      count := count + 1;
    end;
  end;
  return count;
end;

-- command bus

procedure send_command(op: op_t; s: slice_t);
begin
  assert "command bus busy" !command.valid;
  command.valid  := true;
  command.op     := op;
  command.target := s;
end;

procedure finish_command();
begin
  command.valid := false;
  undefine command.op;
  undefine command.target;
end;

procedure respond(source: source_t; code: code_t; w: count_t);
begin
  assert "second response in flight" !response.valid;
  response.valid  := true;
  response.source := source;
  response.code   := code;
  if w < WAYS then
    response.slot := w;
  end;
end;

-- states

function data_path_empty(): boolean;
begin
  return (forall p: producer_t do request_in[p].count = 0 end)
       & home_in.count = 0
       & multicast_in.count = 0
       & (forall s: slice_t do update_in[s].count = 0 end);
end;

function data_path_can_move(): boolean;
begin
  return (exists p: producer_t do
            (sent[p] < STORES_EACH & store_credits[p] > 0)
            | (request_in[p].count > 0 & home_credits > 0)
          end)
       | (home_in.count > 0 & multicast_credits > 0)
       | (multicast_in.count > 0
          & exists s: slice_t do multicast_in.entry[0].pending[s] & update_credits[s] > 0 end)
       | (exists s: slice_t do update_in[s].count > 0 end);
end;

function stores_left(): boolean;
begin
  return !data_path_empty() | exists p: producer_t do sent[p] < STORES_EACH end;
end;

-- reset

procedure initialise(others: count_t);
begin
  undefine request_in;
  undefine home_in;
  undefine multicast_in;
  undefine update_in;
  undefine copy;
  undefine command;
  undefine response;
  undefine target;
  undefine position;
  undefine since_set;
  undefine set_at;
  undefine slot;

  for p: producer_t do
    sent[p]             := 0;
    store_credits[p]    := STORE_ENTRIES;
    request_in[p].count := 0;
  end;

  home_credits       := HOME_ENTRIES;
  home_in.count      := 0;
  multicast_credits  := MCAST_ENTRIES;
  multicast_in.count := 0;

  for s: slice_t do
    mask[s]            := false;
    update_credits[s]  := UPDATE_ENTRIES;
    update_in[s].count := 0;
    last_applied[s]    := 0;
    for w: way_t do
      tags[s][w] := FREE;
    end;
  end;

  -- other lines of the set
  for w: way_t do
    if w < others then
      tags[0][w] := OTHER;
    end;
  end;

  step           := IDLE;
  command.valid  := false;
  response.valid := false;
  ordered        := 0;
end;

ruleset others: 0 .. WAYS do
  startstate
  begin
    initialise(others);
  end;
end;

-- producers

ruleset p: producer_t do
  rule "producer sends a store"
    sent[p] < STORES_EACH & store_credits[p] > 0
  ==>
  begin
    push(request_in[p], p * STORES_EACH + sent[p] + 1, STORE_ENTRIES);
    store_credits[p] := store_credits[p] - 1;
    sent[p]          := sent[p] + 1;
  end;
end;

-- request crossbar

ruleset p: producer_t do
  rule "request crossbar forwards a store"
    request_in[p].count > 0 & home_credits > 0
  ==>
  begin
    push(home_in, request_in[p].entry[0], HOME_ENTRIES);
    home_credits := home_credits - 1;
    pop(request_in[p]);
    store_credits[p] := store_credits[p] + 1;
  end;
end;

-- home grant

rule "home grants a store"
  home_in.count > 0 & multicast_credits > 0
==>
var
  value : store_t;
begin
  value := home_in.entry[0];
  pop(home_in);
  home_credits := home_credits + 1;

  ordered         := ordered + 1;
  position[value] := ordered;

  -- The grant needs a credit in hand. A store that finds no bit set sends
  -- nothing and gives its credit back at once.
  if exists s: slice_t do mask[s] end then
    assert "flit sent without a credit" multicast_in.count < MCAST_ENTRIES;
    multicast_in.entry[multicast_in.count].value := value;
    for s: slice_t do
      multicast_in.entry[multicast_in.count].pending[s] := mask[s];
      if mask[s] then
        since_set[s] := value;
      end;
    end;
    multicast_in.count := multicast_in.count + 1;
    multicast_credits  := multicast_credits - 1;
  end;
end;

rule "home executes a mask command"
  command.valid & (command.op = MASK_SET | command.op = MASK_CLEAR)
==>
var
  s : slice_t;
begin
  s := command.target;
  if command.op = MASK_SET then
    if !mask[s] then
      since_set[s] := 0;
      set_at[s]    := ordered;
    end;
    mask[s] := true;
  else
    mask[s] := false;
    undefine since_set[s];
    undefine set_at[s];
  end;
  finish_command();
  respond(FROM_HOME, OK, WAYS);
end;

-- update crossbar

-- Only the head entry is served, as in the fanout split. It leaves once its
-- last subscriber has taken it.
ruleset s: slice_t do
  rule "update crossbar serves one subscriber"
    multicast_in.count > 0 & multicast_in.entry[0].pending[s] & update_credits[s] > 0
  ==>
  begin
    multicast_in.entry[0].pending[s] := false;
    push(update_in[s], multicast_in.entry[0].value, UPDATE_ENTRIES);
    update_credits[s] := update_credits[s] - 1;

    if !(exists d: slice_t do multicast_in.entry[0].pending[d] end) then
      pop_multicast(multicast_in);
      multicast_credits := multicast_credits + 1;
    end;
  end;
end;

-- subscribers

ruleset s: slice_t do
  rule "subscriber takes an update"
    update_in[s].count > 0
  ==>
  var
    value : store_t;
  begin
    value := update_in[s].entry[0];
    pop(update_in[s]);
    update_credits[s] := update_credits[s] + 1;

    -- no tag: dropped and counted
    if present(s) then
      assert "update older than one already applied" position[value] > last_applied[s];
      copy[s]         := value;
      last_applied[s] := position[value];
    end;
  end;

  rule "subscriber executes a command"
    command.valid & command.target = s & (command.op = INSTALL | command.op = REMOVE)
  ==>
  var
    w : count_t;
  begin
    w := way_of(s, LINE);
    if command.op = INSTALL then
      if w < WAYS then
        respond(FROM_SLICE, OK, w);
      else
        w := way_of(s, FREE);
        if w < WAYS then
          tags[s][w] := LINE;
          copy[s]    := 0;
          respond(FROM_SLICE, OK, w);
        else
          respond(FROM_SLICE, FULL, WAYS);
        end;
      end;
    else
      if w < WAYS then
        tags[s][w] := FREE;
        undefine copy[s];
        respond(FROM_SLICE, OK, w);
      else
        respond(FROM_SLICE, ABSENT, WAYS);
      end;
    end;
    finish_command();
  end;
end;

-- command sequencer

ruleset s: slice_t do
  rule "sequencer starts a subscribe"
    step = IDLE & stores_left()
  ==>
  begin
    step   := SUB_INSTALL;
    target := s;
    send_command(INSTALL, s);
  end;

  rule "sequencer starts an unsubscribe"
    step = IDLE & stores_left()
  ==>
  begin
    step   := UNSUB_MASK;
    target := s;
    send_command(MASK_CLEAR, s);
  end;
end;

rule "sequencer takes a response"
  response.valid
==>
begin
  switch step
  case SUB_INSTALL:
    assert "unexpected response to install" response.source = FROM_SLICE;
    if response.code = OK then
      assert "install answered with a slot the line does not hold"
        tags[target][response.slot] = LINE;
      if !isundefined(slot[target]) then
        assert "repeated subscribe moved the line" response.slot = slot[target];
      end;
      slot[target] := response.slot;
      step := SUB_MASK;
      send_command(MASK_SET, target);
    else
      assert "unexpected response to install" response.code = FULL;
      assert "full set with the line present" isundefined(slot[target]);
      step := IDLE;
    end;

  case SUB_MASK:
    assert "unexpected response to mask set" response.source = FROM_HOME;
    step := IDLE;

  case UNSUB_MASK:
    assert "unexpected response to mask clear" response.source = FROM_HOME;
    step := UNSUB_REMOVE;
    send_command(REMOVE, target);

  case UNSUB_REMOVE:
    assert "unexpected response to remove" response.source = FROM_SLICE;
    if response.code = OK then
      assert "remove freed another slot" response.slot = slot[target];
    else
      assert "absent line had a slot" isundefined(slot[target]);
    end;
    undefine slot[target];
    step := IDLE;

  else
    assert "response with no command" false;
  end;

  if step = IDLE then
    undefine target;
  end;
  response.valid := false;
  undefine response.source;
  undefine response.code;
  undefine response.slot;
end;

-- ownership

invariant "a line holds at most one slot"
  forall s: slice_t do
    forall v: way_t do
      forall w: way_t do
        (v != w & tags[s][v] = LINE) -> tags[s][w] != LINE
      end
    end
  end;

invariant "mask bit and tag agree between commands"
  step = IDLE -> forall s: slice_t do mask[s] = present(s) end;

invariant "credits conserved"
  (forall p: producer_t do store_credits[p] + request_in[p].count = STORE_ENTRIES end)
  & home_credits + home_in.count = HOME_ENTRIES
  & multicast_credits + multicast_in.count = MCAST_ENTRIES
  & (forall s: slice_t do update_credits[s] + update_in[s].count = UPDATE_ENTRIES end);

-- data

invariant "quiet copy is the last store after the mask set"
  (step = IDLE & data_path_empty()) ->
    forall s: slice_t do
      mask[s] ->
        (since_set[s] != 0
           ? copy[s] = since_set[s]
           : (copy[s] = 0 | (!STRICT_SUBSCRIBE & position[copy[s]] <= set_at[s])))
    end;

-- end of a run

-- Every store has been delivered and the sequencer is idle. The run starts
-- again, so that a state with no rule enabled is reported as a deadlock.
rule "all stores delivered"
  step = IDLE & !stores_left()
==>
begin
  initialise(other_ways());
end;

-- progress

invariant "every command has its next message in flight"
  step = IDLE | command.valid | response.valid;

-- Commands go on while a store is stuck, so the verifier would not see a
-- stuck data path as a deadlock. This checks it on its own.
invariant "a store in flight can always move"
  stores_left() -> data_path_can_move();
