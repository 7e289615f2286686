-- ==========================================================================
-- mbx_line_pipe.m -- line pipeline, watch and home mask, cycle by cycle
-- ==========================================================================

-- Left out: loads (only the bank stall they cause is kept), core reset,
-- parity errors, the status and lookup commands and the other slices. One
-- set is modelled with two ways, and only its first line gets stores and
-- arms. Words have one-bit values, so a byte mask is one bit, and words 0
-- and 1 of the model stand for words 0 and 4 of the line, one in each half
-- of the zeroing install. The links from the home to the slice are one
-- credited queue.

const
  WAYS         : 2;
  WORDS        : 2;
  STORES       : 2;
  ARMS         : 2;
  COMMANDS     : 2;
  LINK_ENTRIES : 2;

type
  way_t       : 0 .. WAYS - 1;
  way_count_t : 0 .. WAYS;
  word_t      : 0 .. WORDS - 1;
  value_t     : 0 .. 1;
  seq_t       : 1 .. STORES;
  link_t      : 0 .. LINK_ENTRIES;
  entry_t     : 0 .. LINK_ENTRIES - 1;
  tag_t       : enum { FREE, LINE, LINE_B, OTHER };
  cond_t      : enum { EQ, NE, GE, ANY };
  kind_t      : enum { UPDATE, ARM, INSTALL, REMOVE };
  status_t    : enum { STATUS_OK, STATUS_MISS, STATUS_FIRED };
  code_t      : enum { CODE_OK, CODE_FULL, CODE_ABSENT };
  step_t      : enum { IDLE, SUB_INSTALL, SUB_MASK, UNSUB_MASK, UNSUB_REMOVE };
  command_t   : enum { DO_INSTALL, DO_REMOVE, DO_MASK_SET, DO_MASK_CLEAR };
  start_t     : enum { SET_FREE, LINE_BESIDE_OTHER };

  store_t : record
    word  : word_t;
    value : value_t;
    seq   : seq_t;
  end;

  link_queue_t : record
    entry    : array [entry_t] of store_t;
    count    : link_t;
    arrived  : link_t;
    reserved : link_t;
  end;

  arm_request_t : record
    valid : boolean;
    word  : word_t;
    value : value_t;
    mask  : value_t;
    cond  : cond_t;
  end;

  -- stage L1 registers, plus the outcome the reference expects
  slot_stage_t : record
    valid         : boolean;
    kind          : kind_t;
    hit           : boolean;
    full          : boolean;
    allocate      : boolean;
    line_b        : boolean;
    slot          : way_t;
    word          : word_t;
    data          : value_t;
    mask          : value_t;
    cond          : cond_t;
    seq           : seq_t;
    expect_fire   : boolean;
    expect_status : status_t;
  end;

  -- stage L2 registers
  compare_stage_t : record
    valid         : boolean;
    kind          : kind_t;
    hit           : boolean;
    full          : boolean;
    slot          : way_t;
    can_fire      : boolean;
    disarm        : boolean;
    operand       : value_t;
    bank_mask     : value_t;
    cond          : cond_t;
    expect_fire   : boolean;
    expect_status : status_t;
  end;

  watch_setting_t : record
    word : word_t;
    mask : value_t;
    cond : cond_t;
  end;

  response_t : record
    valid : boolean;
    code  : code_t;
    slot  : way_t;
  end;

var
  -- inputs left
  stores_left       : 0 .. STORES;
  arms_left         : 0 .. ARMS;
  commands_left     : 0 .. COMMANDS;

  -- home
  offered           : store_t;
  offered_valid     : boolean;
  ordered           : 0 .. STORES;
  mask_ours         : boolean;
  mask_other        : boolean;
  mask_b            : boolean;
  mask_out_ours     : boolean;
  mask_out_other    : boolean;
  command_pending   : boolean;
  command_set       : boolean;
  command_line_b    : boolean;
  command_active    : boolean;
  command_write     : boolean;
  mask_valid        : boolean;
  granted           : store_t;
  granted_deliver   : boolean;
  home_response     : boolean;
  home_response_bit : boolean;

  -- links to the slice
  link              : link_queue_t;

  -- command sequencer and bus
  step              : step_t;
  step_line_b       : boolean;
  bus_valid         : boolean;
  bus_command       : command_t;
  pipe_command      : boolean;
  pipe_install      : boolean;
  pipe_line_b       : boolean;
  pipe_response     : response_t;

  -- core port
  arm_request       : arm_request_t;

  -- tags, line pipeline and results
  tags              : array [way_t] of tag_t;
  update_turn       : boolean;
  p1                : slot_stage_t;
  zero_phase        : word_t;
  p2                : compare_stage_t;

  -- data banks
  words             : array [way_t] of array [word_t] of value_t;
  bank_out          : value_t;

  -- watch
  setting           : array [way_t] of watch_setting_t;
  compare_value     : array [way_t] of value_t;
  value_out         : value_t;
  armed             : array [way_t] of boolean;

  -- reference, updated when the home grants and when stage L1 picks
  ref_mask          : boolean;
  ref_mask_b        : boolean;
  ref_words         : array [word_t] of value_t;
  ref_armed         : boolean;
  ref_setting       : watch_setting_t;
  ref_value         : value_t;

  -- order and slot records
  last_applied      : 0 .. STORES;
  known_slot        : array [boolean] of way_t;

-- --------------------------------------------------------------------------
-- Tag lookup and status
-- --------------------------------------------------------------------------

function masked(value: value_t; mask: value_t): value_t;
begin
  return (mask = 1) ? value : 0;
end;

function way_of(tag: tag_t): way_count_t;
begin
  for w: way_t do
    if tags[w] = tag then
      return w;
    end;
  end;
  return WAYS;
end;

function line_tag(line_b: boolean): tag_t;
begin
  return line_b ? LINE_B : LINE;
end;

function line_way(): way_count_t;
begin
  return way_of(LINE);
end;

function free_way(): way_count_t;
begin
  return way_of(FREE);
end;

function present(): boolean;
begin
  return line_way() < WAYS;
end;

function other_ways(): way_count_t;
var
  count : way_count_t;
begin
  count := 0;
  for w: way_t do
    if tags[w] = OTHER then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Stage L2 needs a data bank, so a load retry can stall it
function bank_request(): boolean;
begin
  return p1.valid & (p1.allocate | (p1.hit & (p1.kind = UPDATE | p1.kind = ARM)));
end;

function busy(): boolean;
begin
  return offered_valid | command_pending | command_active | command_write | mask_valid
       | home_response | link.count > 0 | link.reserved > 0 | bus_valid | pipe_command
       | pipe_response.valid | arm_request.valid | p1.valid | p2.valid | step != IDLE;
end;

-- --------------------------------------------------------------------------
-- Reference
-- --------------------------------------------------------------------------

function update_holds(cond: cond_t; word: value_t; mask: value_t; compare: value_t): boolean;
begin
  switch cond
  case EQ:  return masked(word, mask) = compare;
  case NE:  return masked(word, mask) != compare;
  case GE:  return masked(word, mask) >= compare;
  case ANY: return true;
  end;
end;

function arm_holds(cond: cond_t; current: value_t; mask: value_t; compare: value_t): boolean;
begin
  switch cond
  case EQ:  return masked(current, mask) = compare;
  case NE:  return masked(current, mask) != compare;
  case GE:  return masked(current, mask) >= compare;
  case ANY: return false;
  end;
end;

-- The operation that stage L1 picks takes effect here at once, in pick
-- order, and its wake and status are kept for the check in stage L3.
procedure reference_pick(var stage: slot_stage_t);
begin
  stage.expect_fire := false;

  switch stage.kind
  case UPDATE:
    if present() then
      ref_words[stage.word] := stage.data;
      if ref_armed & ref_setting.word = stage.word then
        if update_holds(ref_setting.cond, stage.data, ref_setting.mask, ref_value) then
          stage.expect_fire := true;
          ref_armed         := false;
        end;
      end;
    end;

  case ARM:
    if present() then
      ref_setting.word := stage.word;
      ref_setting.mask := stage.mask;
      ref_setting.cond := stage.cond;
      ref_value        := masked(stage.data, stage.mask);
      if arm_holds(stage.cond, ref_words[stage.word], stage.mask, ref_value) then
        stage.expect_fire   := true;
        stage.expect_status := STATUS_FIRED;
        ref_armed           := false;
      else
        stage.expect_status := STATUS_OK;
        ref_armed           := true;
      end;
    else
      stage.expect_status := STATUS_MISS;
    end;

  case INSTALL:
    if !stage.line_b & !present() & free_way() < WAYS then
      for w: word_t do
        ref_words[w] := 0;
      end;
      ref_armed := false;
      undefine ref_setting;
      undefine ref_value;
    end;

  case REMOVE:
    if !stage.line_b then
      undefine ref_words;
      ref_armed := false;
      undefine ref_setting;
      undefine ref_value;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Stage L3: armed test, masked compare, armed flag and wake
-- --------------------------------------------------------------------------

procedure stage_l3();
var
  macro_operand : value_t;
  greater       : boolean;
  equal         : boolean;
  holds         : boolean;
  live          : boolean;
  fire          : boolean;
begin
  pipe_response.valid := false;
  undefine pipe_response.code;
  undefine pipe_response.slot;

  if !p2.valid then
    return;
  end;

  -- The armed flag is read first, so that a compare select left unknown by
  -- an unarmed slot is never used.
  live := false;
  if p2.kind = ARM then
    live := p2.can_fire;
  elsif p2.kind = UPDATE & p2.hit then
    if armed[p2.slot] then
      live := p2.can_fire;
    end;
  end;

  holds := false;
  if live then
    if p2.kind = ARM then
      macro_operand := masked(bank_out, p2.bank_mask);
    else
      macro_operand := value_out;
    end;
    greater := p2.operand > macro_operand;
    equal   := p2.operand = macro_operand;

    -- one select per outcome, as decoded in stage L2
    holds := (p2.cond = EQ & equal)
           | (p2.cond = NE & !equal)
           | (p2.kind = UPDATE & p2.cond = GE & (greater | equal))
           | (p2.kind = ARM & p2.cond = GE & !greater)
           | (p2.kind = UPDATE & p2.cond = ANY);
  end;

  fire := live & holds;

  if p2.disarm then
    armed[p2.slot] := false;
  elsif live then
    armed[p2.slot] := !holds;
  end;

  -- results against the reference
  switch p2.kind
  case UPDATE:
    assert "update wake differs from the reference" fire = p2.expect_fire;
  case ARM:
    assert "arm wake differs from the reference" fire = p2.expect_fire;
    if !p2.hit then
      assert "arm status differs from the reference" p2.expect_status = STATUS_MISS;
    elsif holds then
      assert "arm status differs from the reference" p2.expect_status = STATUS_FIRED;
    else
      assert "arm status differs from the reference" p2.expect_status = STATUS_OK;
    end;
  else
    assert "command woke the core" !fire;
    pipe_response.valid := true;
    if p2.kind = INSTALL then
      if p2.full & !p2.hit then
        pipe_response.code := CODE_FULL;
      else
        pipe_response.code := CODE_OK;
        pipe_response.slot := p2.slot;
      end;
    elsif p2.hit then
      pipe_response.code := CODE_OK;
      pipe_response.slot := p2.slot;
    else
      pipe_response.code := CODE_ABSENT;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Stage L2: data bank and compare value access
-- --------------------------------------------------------------------------

procedure stage_l2(stall: boolean);
var
  access     : boolean;
  word_match : boolean;
  moves      : boolean;
begin
  undefine bank_out;
  undefine value_out;

  if !p1.valid then
    undefine p2;
    p2.valid := false;
    return;
  end;

  moves  := !stall & !(p1.allocate & zero_phase = 0);
  access := p1.hit & (p1.kind = UPDATE | p1.kind = ARM);

  if !stall then
    -- data banks
    if p1.allocate then
      words[p1.slot][zero_phase] := 0;
      zero_phase := (zero_phase = 0) ? 1 : 0;
    elsif access & p1.kind = UPDATE then
      assert "update applied out of the home's order" p1.seq > last_applied;
      last_applied := p1.seq;
      words[p1.slot][p1.word] := p1.data;
    elsif access then
      bank_out := words[p1.slot][p1.word];
    end;

    -- watch macro and settings
    if p1.hit & p1.kind = ARM then
      compare_value[p1.slot] := masked(p1.data, p1.mask);
      setting[p1.slot].word  := p1.word;
      setting[p1.slot].mask  := p1.mask;
      setting[p1.slot].cond  := p1.cond;
    elsif p1.hit & p1.kind = UPDATE & !isundefined(setting[p1.slot].word) then
      if setting[p1.slot].word = p1.word & !isundefined(compare_value[p1.slot]) then
        value_out := compare_value[p1.slot];
      end;
    end;
  end;

  if !moves then
    undefine p2;
    p2.valid := false;
    return;
  end;

  -- compare register
  p2.valid         := true;
  p2.kind          := p1.kind;
  p2.hit           := p1.hit;
  p2.full          := p1.full;
  p2.slot          := p1.slot;
  p2.disarm        := p1.allocate | (p1.kind = REMOVE & p1.hit);
  p2.expect_fire   := p1.expect_fire;
  undefine p2.expect_status;
  undefine p2.operand;
  undefine p2.bank_mask;
  undefine p2.cond;

  switch p1.kind
  case ARM:
    p2.expect_status := p1.expect_status;
    p2.can_fire  := p1.hit;
    p2.operand   := masked(p1.data, p1.mask);
    p2.bank_mask := p1.mask;
    p2.cond      := p1.cond;

  case UPDATE:
    -- A slot never armed since reset has unknown settings. The select is
    -- left unknown then, and stage L3 must not use it.
    if !p1.hit then
      p2.can_fire := false;
    elsif isundefined(setting[p1.slot].word) then
      undefine p2.can_fire;
    else
      word_match  := setting[p1.slot].word = p1.word;
      p2.can_fire := word_match;
      if word_match then
        p2.operand := masked(p1.data, setting[p1.slot].mask);
        p2.cond    := setting[p1.slot].cond;
      end;
    end;

  else
    p2.can_fire := false;
  end;
end;

-- --------------------------------------------------------------------------
-- Stage L1: pick one operation and look up its tag
-- --------------------------------------------------------------------------

procedure stage_l1(open: boolean);
var
  arm_first    : boolean;
  pick_cmd     : boolean;
  pick_arm     : boolean;
  pick_update  : boolean;
  update_valid : boolean;
  hit_way      : way_count_t;
  new_way      : way_count_t;
begin
  if !open then
    return;
  end;

  update_valid := link.arrived > 0;
  arm_first    := arm_request.valid & !update_turn;
  pick_cmd     := pipe_command;
  pick_arm     := !pipe_command & !update_turn & arm_request.valid;
  pick_update  := !pipe_command & !arm_first & update_valid;

  update_turn := pick_arm & update_valid;

  undefine p1;
  p1.valid := pick_cmd | pick_arm | pick_update;
  if !p1.valid then
    return;
  end;

  if pick_cmd then
    hit_way := way_of(line_tag(pipe_line_b));
  else
    hit_way := line_way();
  end;
  new_way  := free_way();
  p1.hit   := hit_way < WAYS;
  p1.full  := new_way = WAYS;
  p1.allocate := false;
  if p1.hit then
    p1.slot := hit_way;
  elsif !p1.full then
    p1.slot := new_way;
  else
    p1.slot := 0;
  end;

  if pick_cmd then
    p1.kind     := pipe_install ? INSTALL : REMOVE;
    p1.line_b   := pipe_line_b;
    p1.allocate := pipe_install & !p1.hit & !p1.full;
    p1.word     := 0;
    p1.data     := 0;
    pipe_command := false;
    undefine pipe_install;
    undefine pipe_line_b;

  elsif pick_arm then
    p1.kind := ARM;
    p1.word := arm_request.word;
    p1.data := arm_request.value;
    p1.mask := arm_request.mask;
    p1.cond := arm_request.cond;
    undefine arm_request;
    arm_request.valid := false;

  else
    p1.kind := UPDATE;
    p1.word := link.entry[0].word;
    p1.data := link.entry[0].value;
    p1.seq  := link.entry[0].seq;
    for i: entry_t do
      if i + 1 < link.count then
        link.entry[i] := link.entry[i + 1];
      end;
    end;
    link.count   := link.count - 1;
    link.arrived := link.arrived - 1;
    undefine link.entry[link.count];
  end;

  reference_pick(p1);

  -- Tag write at the end of the stage, so the next pick sees it
  if p1.kind = INSTALL & p1.allocate then
    tags[p1.slot] := line_tag(p1.line_b);
  elsif p1.kind = REMOVE & p1.hit then
    tags[p1.slot] := FREE;
  end;
end;

-- --------------------------------------------------------------------------
-- Home: grant, mask read and read-modify-write
-- --------------------------------------------------------------------------

procedure home_cycle(credit: boolean);
var
  grant_command : boolean;
  grant_store   : boolean;
  read_other    : boolean;
begin
  grant_command := command_pending & !command_write;
  grant_store   := !command_pending & !command_write & offered_valid & credit;

  -- multicast former, one cycle after the grant
  if mask_valid then
    assert "store met another mask than its order gives" mask_out_ours = granted_deliver;
    link.reserved := link.reserved - 1;
    if mask_out_ours then
      link.entry[link.count] := granted;
      link.count := link.count + 1;
    end;
  end;

  -- response of the command granted a cycle ago
  home_response := command_active;
  undefine home_response_bit;
  if command_active then
    home_response_bit := command_set;
  end;

  -- mask macro port, the write of a read-modify-write first
  if command_write then
    assert "mask write without its read" !isundefined(mask_out_other);
    read_other := mask_out_other;
    if command_line_b then
      mask_out_ours  := mask_b;
      mask_out_other := false;
      mask_b         := command_set;
      assert "mask write changed another bit" !read_other;
    else
      mask_out_ours  := mask_ours;
      mask_out_other := mask_other;
      mask_ours      := command_set;
      mask_other     := read_other;
    end;
  elsif grant_command & command_line_b then
    mask_out_ours  := mask_b;
    mask_out_other := false;
  elsif grant_command | grant_store then
    mask_out_ours  := mask_ours;
    mask_out_other := mask_other;
  else
    undefine mask_out_ours;
    undefine mask_out_other;
  end;

  -- grant
  command_active := grant_command;
  command_write  := grant_command;
  if grant_command then
    command_pending := false;
    if command_line_b then
      ref_mask_b := command_set;
    else
      ref_mask := command_set;
    end;
  end;

  mask_valid := grant_store;
  undefine granted;
  undefine granted_deliver;
  if grant_store then
    ordered         := ordered + 1;
    granted.word    := offered.word;
    granted.value   := offered.value;
    granted.seq     := ordered;
    granted_deliver := ref_mask;
    link.reserved   := link.reserved + 1;
    offered_valid   := false;
    undefine offered;
  end;
end;

-- --------------------------------------------------------------------------
-- Command sequencer and command bus
-- --------------------------------------------------------------------------

procedure send(command: command_t);
begin
  assert "command bus busy" !bus_valid;
  bus_valid   := true;
  bus_command := command;
end;

procedure finish();
begin
  step := IDLE;
  undefine step_line_b;
end;

procedure sequencer_cycle(deliver: boolean; response: response_t; home_done: boolean; home_bit: boolean);
begin
  -- delivery of the command on the bus
  if deliver then
    switch bus_command
    case DO_INSTALL, DO_REMOVE:
      assert "second command in the slice" !pipe_command;
      pipe_command := true;
      pipe_install := bus_command = DO_INSTALL;
      pipe_line_b  := step_line_b;
    case DO_MASK_SET, DO_MASK_CLEAR:
      assert "second command at the home" !command_pending & !command_active & !command_write;
      command_pending := true;
      command_set     := bus_command = DO_MASK_SET;
      command_line_b  := step_line_b;
    end;
    bus_valid := false;
    undefine bus_command;
  end;

  -- responses
  if response.valid then
    switch step
    case SUB_INSTALL:
      if response.code = CODE_OK then
        assert "install answered with a slot the line does not hold"
          tags[response.slot] = line_tag(step_line_b);
        if !isundefined(known_slot[step_line_b]) then
          assert "repeated subscribe moved the line" response.slot = known_slot[step_line_b];
        end;
        known_slot[step_line_b] := response.slot;
        step := SUB_MASK;
        send(DO_MASK_SET);
      else
        assert "unexpected response to install" response.code = CODE_FULL;
        assert "full set with the line present" isundefined(known_slot[step_line_b]);
        finish();
      end;
    case UNSUB_REMOVE:
      if response.code = CODE_OK then
        assert "remove freed another slot" response.slot = known_slot[step_line_b];
      else
        assert "unexpected response to remove"
          response.code = CODE_ABSENT & isundefined(known_slot[step_line_b]);
      end;
      undefine known_slot[step_line_b];
      finish();
    else
      assert "slice response with no slice command" false;
    end;
  end;

  if home_done then
    switch step
    case SUB_MASK:
      assert "mask set answered with the bit clear" home_bit;
      finish();
    case UNSUB_MASK:
      assert "mask clear answered with the bit set" !home_bit;
      step := UNSUB_REMOVE;
      send(DO_REMOVE);
    else
      assert "home response with no mask command" false;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

procedure initialise(start: start_t);
begin
  stores_left   := STORES;
  arms_left     := ARMS;
  commands_left := COMMANDS;

  undefine offered;
  offered_valid   := false;
  ordered         := 0;
  mask_ours       := false;
  mask_other      := true;
  mask_b          := false;
  undefine mask_out_ours;
  undefine mask_out_other;
  command_pending := false;
  undefine command_set;
  undefine command_line_b;
  command_active  := false;
  command_write   := false;
  mask_valid      := false;
  undefine granted;
  undefine granted_deliver;
  home_response   := false;
  undefine home_response_bit;

  undefine link;
  link.count    := 0;
  link.arrived  := 0;
  link.reserved := 0;

  step         := IDLE;
  undefine step_line_b;
  bus_valid    := false;
  undefine bus_command;
  pipe_command := false;
  undefine pipe_install;
  undefine pipe_line_b;
  undefine pipe_response;
  pipe_response.valid := false;

  undefine arm_request;
  arm_request.valid := false;

  for w: way_t do
    tags[w] := FREE;
  end;
  update_turn := false;
  undefine p1;
  p1.valid    := false;
  zero_phase  := 0;
  undefine p2;
  p2.valid    := false;

  -- The macros and the setting flops have no reset, the armed flags do.
  undefine words;
  undefine bank_out;
  undefine setting;
  undefine compare_value;
  undefine value_out;
  for w: way_t do
    armed[w] := false;
  end;

  ref_mask     := false;
  ref_mask_b   := false;
  undefine ref_words;
  ref_armed    := false;
  undefine ref_setting;
  undefine ref_value;
  last_applied := 0;
  undefine known_slot;

  -- as left by a subscribe, with the other way held by another line
  if start = LINE_BESIDE_OTHER then
    tags[0]           := LINE;
    tags[1]           := OTHER;
    mask_ours         := true;
    ref_mask          := true;
    known_slot[false] := 0;
    for w: word_t do
      words[0][w]  := 0;
      ref_words[w] := 0;
    end;
  end;
end;

-- A run starts from a free set, or with the line subscribed in way 0 and
-- another line in way 1. In the second case a subscribe is for line B,
-- which gets way 0 only after the line has been removed, so the way passes
-- to another line while updates and arms of the first are in flight. The
-- other subscriber's mask bit is set, so a read-modify-write that drops the
-- bits it does not change shows up.
ruleset start: start_t do
  startstate
  begin
    initialise(start);
  end;
end;

-- --------------------------------------------------------------------------
-- Inputs
-- --------------------------------------------------------------------------

ruleset word: word_t; value: value_t do
  rule "a store reaches the home"
    stores_left > 0 & !offered_valid
  ==>
  begin
    offered_valid := true;
    offered.word  := word;
    offered.value := value;
    stores_left   := stores_left - 1;
  end;
end;

-- A masked-off value bit is stored and compared as zero, so value 0 stands
-- for both values under a clear mask bit.
ruleset word: word_t; value: value_t; mask: value_t; cond: cond_t do
  rule "the core sends an arm"
    arms_left > 0 & !arm_request.valid & (mask = 0 -> value = 0)
  ==>
  begin
    arm_request.valid := true;
    arm_request.word  := word;
    arm_request.value := value;
    arm_request.mask  := mask;
    arm_request.cond  := cond;
    arms_left         := arms_left - 1;
  end;
end;

-- In a run with another line in the set, a subscribe is for line B
rule "the sequencer starts a subscribe"
  commands_left > 0 & step = IDLE
==>
begin
  step          := SUB_INSTALL;
  step_line_b   := other_ways() > 0;
  commands_left := commands_left - 1;
  send(DO_INSTALL);
end;

rule "the sequencer starts an unsubscribe"
  commands_left > 0 & step = IDLE
==>
begin
  step          := UNSUB_MASK;
  step_line_b   := false;
  commands_left := commands_left - 1;
  send(DO_MASK_CLEAR);
end;

-- --------------------------------------------------------------------------
-- Clock
-- --------------------------------------------------------------------------

-- A stall is a load retry taking the bank. A link word reaches the slice's
-- update queue, and a command its unit, one cycle after it is sent.
ruleset stall: boolean do
  rule "clock"
    busy() & (stall -> bank_request())
  ==>
  var
    open      : boolean;
    credit    : boolean;
    deliver   : boolean;
    response  : response_t;
    home_done : boolean;
    home_bit  : boolean;
  begin
    open      := !stall & !(p1.valid & p1.allocate & zero_phase = 0);
    credit    := link.count + link.reserved < LINK_ENTRIES;
    deliver   := bus_valid;
    response  := pipe_response;
    home_done := home_response;
    undefine home_bit;
    if home_response then
      home_bit := home_response_bit;
    end;

    stage_l3();
    stage_l2(stall);
    stage_l1(open);
    link.arrived := link.count;
    home_cycle(credit);
    sequencer_cycle(deliver, response, home_done, home_bit);
  end;
end;

-- --------------------------------------------------------------------------
-- End of a run
-- --------------------------------------------------------------------------

-- Every input is used and everything has drained. The run starts again, so
-- a clock that changes nothing before then is reported as a deadlock.
rule "all inputs done"
  !busy() & stores_left = 0 & arms_left = 0 & commands_left = 0
==>
begin
  initialise(other_ways() > 0 ? LINE_BESIDE_OTHER : SET_FREE);
end;

-- --------------------------------------------------------------------------
-- Ownership
-- --------------------------------------------------------------------------

invariant "a line holds at most one slot"
  forall v: way_t do
    forall w: way_t do
      (v != w & (tags[v] = LINE | tags[v] = LINE_B)) -> tags[w] != tags[v]
    end
  end;

invariant "mask bit and tag agree between commands"
  (step = IDLE & !bus_valid) ->
    (mask_ours = present() & mask_b = (way_of(LINE_B) < WAYS));

invariant "mask write-back keeps the other subscriber's bit"
  mask_other;

invariant "mask matches its reference between commands"
  (step = IDLE & !bus_valid) -> (mask_ours = ref_mask & mask_b = ref_mask_b);

-- --------------------------------------------------------------------------
-- Data and watch
-- --------------------------------------------------------------------------

invariant "quiet line matches the reference"
  (!p1.valid & !p2.valid & present()) ->
    ((forall w: word_t do words[line_way()][w] = ref_words[w] end)
     & armed[line_way()] = ref_armed
     & (ref_armed ->
          (setting[line_way()].word = ref_setting.word
           & setting[line_way()].mask = ref_setting.mask
           & setting[line_way()].cond = ref_setting.cond
           & compare_value[line_way()] = ref_value)));

-- Line B gets no stores and no arms, so it must stay as its install left it.
invariant "quiet second line is zero and disarmed"
  (!p1.valid & !p2.valid & way_of(LINE_B) < WAYS) ->
    ((forall w: word_t do words[way_of(LINE_B)][w] = 0 end)
     & !armed[way_of(LINE_B)]);
