const
  ENTRIES : 3;
  LINES : 1;
  VALUES : 3;
  STALE_RESPONSES : 1;
  -- the RTL releases at 2 writes, and with three slots only 0 keeps a hold past its first cycle
  HOLD_RELEASE : 0;

  FAULT : 0;
  BYPASS_DATA_FROM_INGRESS : 1;
  BYPASS_PAST_POPPED : 2;
  BYPASS_PAST_CREDIT_LIMIT : 3;
  BYPASS_INTO_FULL_OUTPUT : 4;
  POP_PAST_CREDIT_LIMIT : 5;
  POP_INTO_FULL_STAGE : 6;
  DESCRIPTOR_INTO_FULL_LINE : 7;
  LINE_INTO_FULL_OUTPUT : 8;
  POP_IGNORES_PORT : 9;
  POP_CHECKED_AHEAD_ONLY : 10;
  WRITE_HOLD_NEVER_RELEASED : 11;
  NO_EARLY_READ : 12;
  EARLY_READ_PAST_HOLD : 13;
  EARLY_READ_BESIDE_PICK : 14;
  TAG_PORT_TO_EARLY_READ : 15;
  DIRECT_PAST_READ_STAGE : 16;
  DIRECT_PAST_FULL_OUTPUT : 17;
  DIRECT_SETS_READY : 18;
  SINGLE_RELEASE_PORT : 19;
  BUFFER_FOLLOWS_RESPONSE : 20;
  READ_IGNORES_PORT : 21;
  READ_INTO_FULL_STAGE : 22;
  READ_STAGE_INTO_FULL_OUTPUT : 23;
  PICK_INTO_FULL_REGISTER : 24;
  FREE_AT_PICK : 25;

type
  Slot : 0..ENTRIES-1;
  Id : 0..ENTRIES;
  Tag : scalarset(ENTRIES);
  Line : 0..LINES-1;
  Value : 0..VALUES-1;
  Count : 0..ENTRIES;
  Limit : 1..ENTRIES;

  Ingress : record
    valid : boolean;
    write : boolean;
    line : Line;
    data : Value;
    tag : Tag;
  end;

  Allocated : record
    valid : boolean;
    slot : Slot;
    write : boolean;
    line : Line;
    data : Value;
    tag : Tag;
  end;

  Descriptor : record
    slot : Slot;
    write : boolean;
    line : Line;
  end;

  Stage : record
    valid : boolean;
    entry : Descriptor;
  end;

  Entry : record
    tag : Tag;
    write : boolean;
  end;

  Picked : record
    valid : boolean;
    slot : Slot;
    write : boolean;
  end;

  MediaRequest : record
    valid : boolean;
    slot : Slot;
    write : boolean;
    line : Line;
    data : Value;
  end;

  -- stale marks a response that the media environment made up, for the checks only
  Response : record
    valid : boolean;
    stale : boolean;
    write : boolean;
    id : Id;
    data : Value;
  end;

  Completion : record
    valid : boolean;
    write : boolean;
    tag : Tag;
    data : Value;
  end;

  Slice : record
    ingress : Ingress;
    allocated : Allocated;
    free : array [Slot] of boolean;
    queue : array [Slot] of Descriptor;
    queue_count : Count;
    descriptor : Stage;
    line : Stage;
    write_buffer : array [Slot] of Value;
    write_read : Value;
    media : MediaRequest;
    credits_used : Count;
    credit_limit : Limit;
    write_flag : array [Slot] of boolean;
    waiting : array [Slot] of boolean;
    ready : array [Slot] of boolean;
    row_first : array [Slot] of array [Slot] of boolean;
    picked : Picked;
    tag_table : array [Slot] of Entry;
    response : Response;
    completion_buffer : array [Slot] of Value;
    tag_output : Entry;
    early_done : boolean;
    read : Completion;
    completion : Completion;
    write_backlog : Count;
    write_hold : boolean;
  end;

  Host : record
    busy : boolean;
    write : boolean;
    line : Line;
    value : Value;
  end;

  Held : record
    valid : boolean;
    write : boolean;
    data : Value;
  end;

var
  slice : Slice;
  credits : Count;
  host : array [Tag] of Host;
  reference : array [Line] of Value;
  memory : array [Line] of Value;
  held : array [Slot] of Held;
  stale_left : 0..STALE_RESPONSES;
  draining : boolean;
  top_hold : boolean;
  broadcast_hold : boolean;

function Elder(j : Slot; i : Slot) : boolean;
begin
  if j < i then
    return slice.row_first[j][i];
  elsif i < j then
    return !slice.row_first[i][j];
  else
    return false;
  end;
end;

function Oldest() : Slot;
var blocked : boolean;
begin
  for i : Slot do
    if slice.ready[i] then
      blocked := false;
      for j : Slot do
        if slice.ready[j] & Elder(j, i) then
          blocked := true;
        end;
      end;
      if !blocked then
        return i;
      end;
    end;
  end;
  error "no ready slot to pick";
end;

function AnyReady() : boolean;
begin
  return exists i : Slot do slice.ready[i] end;
end;

function HeldCount() : 0..2*ENTRIES;
var count : 0..2*ENTRIES;
begin
  count := 0;
  for i : Slot do
    if held[i].valid then
      count := count + 1;
    end;
  end;
  if slice.response.valid & !slice.response.stale then
    count := count + 1;
  end;
  return count;
end;

-- a made-up response is sent only when the slice can tell it from the awaited one at its check
function Distinguishable(id : Id; write : boolean; media_ready : boolean) : boolean;
begin
  if id >= ENTRIES then
    return true;
  end;
  if slice.media.valid & media_ready & slice.media.slot = id then
    return slice.media.write != write;
  end;
  if slice.waiting[id] & !(slice.response.valid & !slice.response.stale & slice.response.id = id) then
    return slice.write_flag[id] != write;
  end;
  return true;
end;

function FreeTag() : Tag;
begin
  for t : Tag do
    if !host[t].busy then
      return t;
    end;
  end;
  error "broadcast with no free tag";
end;

function Holders(s : Slot) : 0..16;
var count : 0..16;
begin
  count := 0;
  if slice.free[s] then count := count + 1; end;
  if slice.allocated.valid & slice.allocated.slot = s then count := count + 1; end;
  for k : Slot do
    if k < slice.queue_count & slice.queue[k].slot = s then count := count + 1; end;
  end;
  if slice.descriptor.valid & slice.descriptor.entry.slot = s then count := count + 1; end;
  if slice.line.valid & slice.line.entry.slot = s then count := count + 1; end;
  if slice.media.valid & slice.media.slot = s then count := count + 1; end;
  if held[s].valid then count := count + 1; end;
  if slice.response.valid & !slice.response.stale & slice.response.id = s then count := count + 1; end;
  if slice.ready[s] then count := count + 1; end;
  if slice.picked.valid & slice.picked.slot = s & FAULT != FREE_AT_PICK then count := count + 1; end;
  return count;
end;

function BusyTags() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for t : Tag do
    if host[t].busy then count := count + 1; end;
  end;
  return count;
end;

function QueuedWrites() : Count;
var count : Count;
begin
  count := 0;
  for k : Slot do
    if k < slice.queue_count & slice.queue[k].write then count := count + 1; end;
  end;
  if slice.descriptor.valid & slice.descriptor.entry.write then count := count + 1; end;
  return count;
end;

procedure Release(var next : Slice; slot : Slot);
begin
  next.free[slot] := true;
  undefine next.completion_buffer[slot];
  undefine next.write_flag[slot];
  undefine next.tag_table[slot];
  for j : Slot do
    if slot < j then undefine next.row_first[slot][j]; end;
    if j < slot then undefine next.row_first[j][slot]; end;
  end;
end;

procedure Cycle(kind : 0..2; line : Line; value : Value;
                media_ready : boolean; answer : 0..2; id : Id; answer_write : boolean;
                cpl_ready : boolean);
var
  next : Slice;
  accept : boolean;
  output_open : boolean;
  response_read : boolean;
  direct : boolean;
  store : boolean;
  buffer_write : boolean;
  early_read : boolean;
  output_free : boolean;
  credit_free : boolean;
  host_write : boolean;
  bypass : boolean;
  pop : boolean;
  descriptor_move : boolean;
  line_move : boolean;
  read_move : boolean;
  read_fire : boolean;
  pick_load : boolean;
  conflict : boolean;
  backlog : 0..2*ENTRIES;
  picked : Slot;
  slot : Slot;
  tag : Tag;
  c : Completion;
begin
  next := slice;

  -- completion side decisions
  accept := slice.response.valid & slice.response.id < ENTRIES & slice.waiting[slice.response.id]
    & slice.write_flag[slice.response.id] = slice.response.write;
  output_open := !slice.completion.valid | cpl_ready;
  read_move := slice.read.valid & (output_open | FAULT = READ_STAGE_INTO_FULL_OUTPUT);
  direct := accept & slice.early_done
    & (!slice.read.valid | FAULT = DIRECT_PAST_READ_STAGE)
    & (output_open | FAULT = DIRECT_PAST_FULL_OUTPUT);
  response_read := accept & !slice.response.write;
  store := response_read & !direct;
  buffer_write := store | (response_read & FAULT = BUFFER_FOLLOWS_RESPONSE);
  read_fire := slice.picked.valid & (!slice.read.valid | read_move | FAULT = READ_INTO_FULL_STAGE)
    & (!store | FAULT = READ_IGNORES_PORT);
  early_read := answer > 0
    & (!read_fire | FAULT = EARLY_READ_BESIDE_PICK | FAULT = TAG_PORT_TO_EARLY_READ
       | FAULT = DIRECT_PAST_READ_STAGE)
    & (!slice.read.valid | read_move | FAULT = EARLY_READ_PAST_HOLD);
  pick_load := AnyReady() & (!slice.picked.valid | read_fire | FAULT = PICK_INTO_FULL_REGISTER);

  -- issue side decisions
  output_free := !slice.media.valid | media_ready;
  credit_free := slice.credits_used < slice.credit_limit;
  host_write := slice.allocated.valid & slice.allocated.write;
  line_move := slice.line.valid & (output_free | FAULT = LINE_INTO_FULL_OUTPUT);
  descriptor_move := slice.descriptor.valid
    & (!slice.line.valid | output_free | FAULT = DESCRIPTOR_INTO_FULL_LINE)
    & (!(slice.descriptor.entry.write & host_write) | FAULT = POP_IGNORES_PORT
       | FAULT = POP_CHECKED_AHEAD_ONLY);
  pop := slice.queue_count > 0 & (credit_free | FAULT = POP_PAST_CREDIT_LIMIT)
    & (!slice.descriptor.valid | descriptor_move | FAULT = POP_INTO_FULL_STAGE)
    & (FAULT != POP_CHECKED_AHEAD_ONLY | !(slice.ingress.valid & slice.ingress.write));
  bypass := slice.allocated.valid & slice.queue_count = 0
    & (credit_free | FAULT = BYPASS_PAST_CREDIT_LIMIT)
    & (output_free | FAULT = BYPASS_INTO_FULL_OUTPUT)
    & ((!slice.descriptor.valid & !slice.line.valid) | FAULT = BYPASS_PAST_POPPED);
  conflict := slice.descriptor.valid & slice.descriptor.entry.write & host_write
    & (!slice.line.valid | output_free);

  -- completion register to the top
  if slice.completion.valid & cpl_ready then
    c := slice.completion;
    assert host[c.tag].busy "completion for a tag not in flight";
    assert host[c.tag].write = c.write "completion of the wrong kind";
    if !c.write then
      assert !isundefined(c.data) "completion data lost at the completion buffer port";
      assert c.data = host[c.tag].value "read returned data out of order";
    end;
    undefine host[c.tag];
    host[c.tag].busy := false;
    credits := credits + 1;
    undefine next.completion;
    next.completion.valid := false;
  end;

  -- media request port
  if slice.media.valid & media_ready then
    slot := slice.media.slot;
    assert !held[slot].valid "media request for a slot already at the media";
    assert HeldCount() < slice.credit_limit "media request beyond the credit limit";
    assert host[slice.tag_table[slot].tag].busy & host[slice.tag_table[slot].tag].write = slice.media.write
      & host[slice.tag_table[slot].tag].line = slice.media.line "media request of the wrong request";
    held[slot].valid := true;
    held[slot].write := slice.media.write;
    if slice.media.write then
      assert !isundefined(slice.media.data) "write data lost at the write buffer port";
      assert slice.media.data = host[slice.tag_table[slot].tag].value "write sent with the data of another request";
      memory[slice.media.line] := slice.media.data;
    else
      assert memory[slice.media.line] = host[slice.tag_table[slot].tag].value "read reached the media out of order";
      held[slot].data := memory[slice.media.line];
    end;
    next.waiting[slot] := true;
    undefine next.media;
    next.media.valid := false;
  end;

  -- media response port
  if answer = 1 then
    next.response.valid := true;
    next.response.stale := false;
    next.response.write := held[id].write;
    next.response.id := id;
    if held[id].write then
      undefine next.response.data;
    else
      next.response.data := held[id].data;
    end;
    undefine held[id];
    held[id].valid := false;
  elsif answer = 2 then
    next.response.valid := true;
    next.response.stale := true;
    next.response.write := answer_write;
    next.response.id := id;
    if answer_write then
      undefine next.response.data;
    else
      next.response.data := 0;
    end;
    stale_left := stale_left - 1;
  else
    undefine next.response;
    next.response.valid := false;
  end;

  -- response check, and the completion buffer write of a stored read response
  if slice.response.valid then
    if slice.response.stale then
      assert !accept "made-up response taken as the awaited one";
    else
      assert accept "awaited response dropped";
    end;
  end;
  if accept then
    slot := slice.response.id;
    next.waiting[slot] := false;
    next.credits_used := next.credits_used - 1;
    if !direct | FAULT = DIRECT_SETS_READY then
      next.ready[slot] := true;
    end;
    if buffer_write then
      next.completion_buffer[slot] := slice.response.data;
    end;
  end;

  -- read stage into the completion register, with the tag table's output
  if read_move then
    assert !isundefined(slice.tag_output.tag) & slice.tag_output.tag = slice.read.tag
      & slice.tag_output.write = slice.read.write "completion with the tag of another request";
    next.completion := slice.read;
    undefine next.read;
    next.read.valid := false;
  end;

  -- direct completion from the media response register and the early tag read
  if direct then
    slot := slice.response.id;
    assert !read_move "completion register loaded twice";
    assert !isundefined(slice.tag_output.tag) & slice.tag_output.tag = slice.tag_table[slot].tag
      & slice.tag_output.write = slice.tag_table[slot].write "completion with the tag of another request";
    next.completion.valid := true;
    next.completion.write := slice.tag_output.write;
    next.completion.tag := slice.tag_output.tag;
    if slice.tag_output.write then
      undefine next.completion.data;
    else
      next.completion.data := slice.response.data;
    end;
  end;

  -- picked slot register into the read stage
  -- the read stage keeps a copy of the entry, to check the tag table's output against when it moves
  if read_fire then
    slot := slice.picked.slot;
    next.read.valid := true;
    next.read.write := slice.tag_table[slot].write;
    next.read.tag := slice.tag_table[slot].tag;
    if slice.picked.write | buffer_write then
      undefine next.read.data;
    else
      next.read.data := slice.completion_buffer[slot];
    end;
    undefine next.picked;
    next.picked.valid := false;
  end;

  -- slot release, one port for the read of the picked slot and one for the direct completion
  -- with the slot freed at the pick it can belong to a new request by now, so its entries stay
  if read_fire & FAULT != FREE_AT_PICK then
    Release(next, slice.picked.slot);
  end;
  if direct & !(FAULT = SINGLE_RELEASE_PORT & slice.picked.valid) then
    Release(next, slice.response.id);
  end;

  -- tag table read port, the read of the picked slot first, then the early read at the media
  -- response port
  next.early_done := early_read;
  if read_fire & !(FAULT = TAG_PORT_TO_EARLY_READ & early_read) then
    next.tag_output := slice.tag_table[slice.picked.slot];
  elsif early_read & FAULT != NO_EARLY_READ then
    if id < ENTRIES & !isundefined(slice.tag_table[id].tag) then
      next.tag_output := slice.tag_table[id];
    else
      undefine next.tag_output;
    end;
  end;
  -- nothing reads the output again before the next read
  if !next.read.valid & !next.early_done then
    undefine next.tag_output;
  end;

  -- age pick into the picked slot register
  if pick_load then
    picked := Oldest();
    next.ready[picked] := false;
    next.picked.valid := true;
    next.picked.slot := picked;
    next.picked.write := slice.write_flag[picked];
    if FAULT = FREE_AT_PICK then
      next.free[picked] := true;
      undefine next.write_flag[picked];
      for j : Slot do
        if picked < j then undefine next.row_first[picked][j]; end;
        if j < picked then undefine next.row_first[j][picked]; end;
      end;
    end;
  end;

  -- line stage into the media request register
  if line_move then
    next.media.valid := true;
    next.media.slot := slice.line.entry.slot;
    next.media.write := slice.line.entry.write;
    next.media.line := slice.line.entry.line;
    if slice.line.entry.write & !isundefined(slice.write_read) then
      next.media.data := slice.write_read;
    else
      undefine next.media.data;
    end;
    undefine next.write_read;
    undefine next.line;
    next.line.valid := false;
  end;

  -- descriptor stage and write buffer read
  if descriptor_move then
    next.line := slice.descriptor;
    if slice.descriptor.entry.write then
      if host_write then
        undefine next.write_read;
      else
        next.write_read := slice.write_buffer[slice.descriptor.entry.slot];
      end;
      undefine next.write_buffer[slice.descriptor.entry.slot];
    end;
    undefine next.descriptor;
    next.descriptor.valid := false;
  end;

  -- queue pop
  if pop then
    next.descriptor.valid := true;
    next.descriptor.entry := slice.queue[0];
    for k : Slot do
      if k + 1 < slice.queue_count then
        next.queue[k] := slice.queue[k + 1];
      else
        undefine next.queue[k];
      end;
    end;
    next.queue_count := slice.queue_count - 1;
    next.credits_used := next.credits_used + 1;
  end;

  -- allocation stage, bypass or enqueue
  if slice.allocated.valid then
    slot := slice.allocated.slot;
    next.tag_table[slot].tag := slice.allocated.tag;
    next.tag_table[slot].write := slice.allocated.write;
    if bypass then
      assert !line_move "media request register loaded twice";
      next.media.valid := true;
      next.media.slot := slot;
      next.media.write := slice.allocated.write;
      next.media.line := slice.allocated.line;
      if !slice.allocated.write then
        undefine next.media.data;
      elsif FAULT = BYPASS_DATA_FROM_INGRESS & slice.ingress.valid & slice.ingress.write then
        next.media.data := slice.ingress.data;
      else
        next.media.data := slice.allocated.data;
      end;
      next.credits_used := next.credits_used + 1;
    else
      next.queue[next.queue_count].slot := slot;
      next.queue[next.queue_count].write := slice.allocated.write;
      next.queue[next.queue_count].line := slice.allocated.line;
      next.queue_count := next.queue_count + 1;
      if slice.allocated.write then
        next.write_buffer[slot] := slice.allocated.data;
      end;
    end;
    undefine next.allocated;
    next.allocated.valid := false;
  end;

  -- write hold, on a popped write that lost the write buffer port
  backlog := slice.write_backlog
    + ((slice.allocated.valid & !bypass & slice.allocated.write) ? 1 : 0)
    - ((descriptor_move & slice.descriptor.entry.write) ? 1 : 0);
  next.write_backlog := backlog;
  next.write_hold := conflict
    | (slice.write_hold & FAULT = WRITE_HOLD_NEVER_RELEASED)
    | (slice.write_hold & credit_free & output_free & backlog > HOLD_RELEASE);

  -- ingress register, slot allocation
  if slice.ingress.valid then
    assert exists i : Slot do slice.free[i] end "request with no free slot";
    slot := 0;
    while !slice.free[slot] do
      slot := slot + 1;
    end;
    next.free[slot] := false;
    next.write_flag[slot] := slice.ingress.write;
    for j : Slot do
      if slot < j & !next.free[j] then next.row_first[slot][j] := false; end;
      if j < slot & !next.free[j] then next.row_first[j][slot] := true; end;
    end;
    next.allocated.valid := true;
    next.allocated.slot := slot;
    next.allocated.write := slice.ingress.write;
    next.allocated.line := slice.ingress.line;
    next.allocated.tag := slice.ingress.tag;
    if slice.ingress.write then
      next.allocated.data := slice.ingress.data;
    else
      undefine next.allocated.data;
    end;
    undefine next.ingress;
    next.ingress.valid := false;
  end;

  -- broadcast from the top under a slot credit
  if kind > 0 then
    tag := FreeTag();
    credits := credits - 1;
    host[tag].busy := true;
    host[tag].write := kind = 2;
    host[tag].line := line;
    if kind = 2 then
      reference[line] := value;
    end;
    host[tag].value := reference[line];
    next.ingress.valid := true;
    next.ingress.write := kind = 2;
    next.ingress.line := line;
    next.ingress.tag := tag;
    if kind = 2 then
      next.ingress.data := value;
    end;
  end;

  -- the top's hold register and the one under which the broadcast register was loaded
  broadcast_hold := top_hold;
  top_hold := slice.write_hold;

  slice := next;
end;

-- request encodes none, a read of each line, or a write of each line and value; answer
-- encodes none, the response of each slot, or a made-up response of each id (one of them out
-- of range) and kind
-- a write is sent only if the top's hold register was clear when the broadcast register was
-- loaded
-- draining stops new requests and made-up responses and holds both readies high, so a
-- state in which nothing can move shows up as a deadlock
ruleset request : 0..LINES*VALUES; media_ready : boolean; answer : 0..3*ENTRIES+2;
        cpl_ready : boolean do
  rule "cycle"
    (media_ready -> slice.media.valid)
    & (cpl_ready -> slice.completion.valid)
    & (request > 0 -> credits > 0)
    & (request > LINES -> !broadcast_hold)
    & (answer > 0 & answer <= ENTRIES -> held[answer - 1].valid)
    & (answer > ENTRIES -> (stale_left > 0
        & Distinguishable((answer - ENTRIES - 1) / 2, (answer - ENTRIES - 1) % 2 = 1, media_ready)))
    & (draining -> (request = 0 & answer <= ENTRIES & media_ready = slice.media.valid
                    & cpl_ready = slice.completion.valid))
  ==>
  var
    kind : 0..2;
    line : Line;
    value : Value;
    answer_kind : 0..2;
    id : Id;
    answer_write : boolean;
  begin
    if request = 0 then
      kind := 0;
      line := 0;
      value := 0;
    elsif request <= LINES then
      kind := 1;
      line := request - 1;
      value := 0;
    else
      kind := 2;
      line := (request - LINES - 1) / (VALUES - 1);
      value := (request - LINES - 1) % (VALUES - 1) + 1;
    end;
    if answer = 0 then
      id := 0;
      answer_write := false;
      answer_kind := 0;
    elsif answer <= ENTRIES then
      id := answer - 1;
      answer_write := false;
      answer_kind := 1;
    else
      id := (answer - ENTRIES - 1) / 2;
      answer_write := (answer - ENTRIES - 1) % 2 = 1;
      answer_kind := 2;
    end;
    Cycle(kind, line, value, media_ready, answer_kind, id, answer_write, cpl_ready);
  end;
end;

rule "drain"
  !draining
==>
  draining := true;
end;

-- drained means idle with writes let through again, so a hold that stays set is a deadlock
rule "resume"
  draining & BusyTags() = 0 & !slice.write_hold & !top_hold & !broadcast_hold
==>
  draining := false;
end;

ruleset limit : Limit do
  startstate
    undefine slice;
    undefine host;
    undefine held;
    slice.ingress.valid := false;
    slice.allocated.valid := false;
    slice.queue_count := 0;
    slice.descriptor.valid := false;
    slice.line.valid := false;
    slice.media.valid := false;
    slice.credits_used := 0;
    slice.credit_limit := limit;
    slice.response.valid := false;
    slice.picked.valid := false;
    slice.early_done := false;
    slice.read.valid := false;
    slice.completion.valid := false;
    slice.write_backlog := 0;
    slice.write_hold := false;
    for i : Slot do
      slice.free[i] := true;
      slice.waiting[i] := false;
      slice.ready[i] := false;
      held[i].valid := false;
    end;
    for t : Tag do
      host[t].busy := false;
    end;
    for l : Line do
      reference[l] := 0;
      memory[l] := 0;
    end;
    credits := ENTRIES;
    stale_left := STALE_RESPONSES;
    draining := false;
    top_hold := false;
    broadcast_hold := false;
  end;
end;

invariant "every slot has exactly one holder"
  forall s : Slot do Holders(s) = 1 end;

invariant "slot credits match the requests in flight"
  credits + BusyTags() = ENTRIES;

invariant "media credits within the limit"
  slice.credits_used <= slice.credit_limit;

invariant "memory matches the reference when idle"
  BusyTags() = 0 -> forall l : Line do memory[l] = reference[l] end;

invariant "media credits match the requests past the queue"
  slice.credits_used = HeldCount()
    + (slice.descriptor.valid ? 1 : 0) + (slice.line.valid ? 1 : 0) + (slice.media.valid ? 1 : 0);

invariant "write backlog counts the writes in the queue and descriptor stage"
  slice.write_backlog = QueuedWrites();
