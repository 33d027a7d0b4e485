const
  SLICES : 2;
  ENTRIES : 2;
  TAGS : 3;
  LINES : 3;
  VALUES : 3;
  STALE_RESPONSES : 1;

  FAULT : 0;
  RESPONSE_NOT_CHECKED : 1;
  WAITING_FROM_ALLOCATION : 2;
  NO_SLOT_CREDITS : 3;
  NO_MEDIA_CREDITS : 4;

type
  SliceId : 0..SLICES-1;
  Slot : 0..ENTRIES-1;
  Id : 0..ENTRIES;
  Tag : scalarset(TAGS);
  Line : 0..LINES-1;
  Value : 0..VALUES-1;
  Count : 0..ENTRIES;

  Request : record
    valid : boolean;
    write : boolean;
    line : Line;
    data : Value;
    tag : Tag;
  end;

  Descriptor : record
    slot : Slot;
    write : boolean;
    line : Line;
    data : Value;
  end;

  Completion : record
    valid : boolean;
    write : boolean;
    tag : Tag;
    data : Value;
  end;

  Slice : record
    free : array [Slot] of boolean;
    write_flag : array [Slot] of boolean;
    tag_table : array [Slot] of Tag;
    waiting : array [Slot] of boolean;
    ready : array [Slot] of boolean;
    data : array [Slot] of Value;
    queue : array [Slot] of Descriptor;
    queue_count : Count;
    credits_used : Count;
    credit_limit : 1..ENTRIES;
    output : Completion;
  end;

  Held : record
    valid : boolean;
    write : boolean;
    data : Value;
  end;

  Host : record
    busy : boolean;
    write : boolean;
    line : Line;
    value : Value;
  end;

var
  host : array [Tag] of Host;
  reference : array [Line] of Value;
  broadcast : Request;
  credits : array [SliceId] of Count;
  unmapped : Completion;
  slices : array [SliceId] of Slice;
  held : array [SliceId] of array [Slot] of Held;
  memory : array [Line] of Value;
  stale_left : 0..STALE_RESPONSES;
  draining : boolean;

-- line 0 maps to slice 0, line 1 to slice 1, and the last line hits no decoder
function Target(line : Line) : SliceId;
begin
  return line;
end;

function Mapped(line : Line) : boolean;
begin
  return line < SLICES;
end;

function BusyTags() : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for t : Tag do
    if host[t].busy then count := count + 1; end;
  end;
  return count;
end;

function InSlice(s : SliceId) : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for i : Slot do
    if !slices[s].free[i] then count := count + 1; end;
  end;
  if slices[s].output.valid then count := count + 1; end;
  return count;
end;

function AtMedia(s : SliceId) : Count;
var count : Count;
begin
  count := 0;
  for i : Slot do
    if held[s][i].valid then count := count + 1; end;
  end;
  return count;
end;

procedure Complete(c : Completion);
begin
  assert host[c.tag].busy "completion for a tag not in flight";
  assert host[c.tag].write = c.write "completion of the wrong kind";
  if !c.write then
    assert c.data = host[c.tag].value "read returned data out of order";
  end;
  undefine host[c.tag];
  host[c.tag].busy := false;
end;

procedure Accept(s : SliceId; id : Id; write : boolean; data : Value; stale : boolean);
var match : boolean;
begin
  match := id < ENTRIES & slices[s].waiting[id] & slices[s].write_flag[id] = write;
  if FAULT = RESPONSE_NOT_CHECKED then
    match := id < ENTRIES;
  end;
  if !stale then
    assert match "awaited response dropped";
  end;
  if match then
    assert slices[s].credits_used > 0 "media credit returned with none in use";
    slices[s].waiting[id] := false;
    slices[s].ready[id] := true;
    slices[s].credits_used := slices[s].credits_used - 1;
    if !write then
      slices[s].data[id] := data;
    end;
  end;
end;

-- host and decode

ruleset t : Tag; write : boolean; line : Line; value : 1..VALUES-1 do
  rule "host request"
    !draining & !host[t].busy & !broadcast.valid & (write | value = 1)
  ==>
    host[t].busy := true;
    host[t].write := write;
    host[t].line := line;
    if write & Mapped(line) then
      reference[line] := value;
    end;
    if Mapped(line) then
      host[t].value := reference[line];
    elsif write then
      host[t].value := value;
    else
      host[t].value := 0;
    end;
    broadcast.valid := true;
    broadcast.write := write;
    broadcast.line := line;
    broadcast.tag := t;
    if write then
      broadcast.data := value;
    end;
  end;
end;

rule "broadcast to a slice"
  broadcast.valid & Mapped(broadcast.line)
  & (credits[Target(broadcast.line)] > 0 | FAULT = NO_SLOT_CREDITS)
==>
var
  s : SliceId;
  slot : Slot;
begin
  s := Target(broadcast.line);
  if credits[s] > 0 then
    credits[s] := credits[s] - 1;
  end;
  assert exists i : Slot do slices[s].free[i] end "request with no free slot";
  slot := 0;
  while !slices[s].free[slot] do
    slot := slot + 1;
  end;
  slices[s].free[slot] := false;
  slices[s].write_flag[slot] := broadcast.write;
  slices[s].tag_table[slot] := broadcast.tag;
  if FAULT = WAITING_FROM_ALLOCATION then
    slices[s].waiting[slot] := true;
  end;
  slices[s].queue[slices[s].queue_count].slot := slot;
  slices[s].queue[slices[s].queue_count].write := broadcast.write;
  slices[s].queue[slices[s].queue_count].line := broadcast.line;
  if broadcast.write then
    slices[s].queue[slices[s].queue_count].data := broadcast.data;
  end;
  slices[s].queue_count := slices[s].queue_count + 1;
  undefine broadcast;
  broadcast.valid := false;
end;

rule "broadcast unmapped"
  broadcast.valid & !Mapped(broadcast.line) & !unmapped.valid
==>
  unmapped.valid := true;
  unmapped.write := broadcast.write;
  unmapped.tag := broadcast.tag;
  if !broadcast.write then
    unmapped.data := 0;
  end;
  undefine broadcast;
  broadcast.valid := false;
end;

-- slices and media

ruleset s : SliceId do
  rule "media request"
    slices[s].queue_count > 0
    & (slices[s].credits_used < slices[s].credit_limit | FAULT = NO_MEDIA_CREDITS)
  ==>
  var
    entry : Descriptor;
  begin
    entry := slices[s].queue[0];
    for k : Slot do
      if k + 1 < slices[s].queue_count then
        slices[s].queue[k] := slices[s].queue[k + 1];
      else
        undefine slices[s].queue[k];
      end;
    end;
    slices[s].queue_count := slices[s].queue_count - 1;
    if slices[s].credits_used < ENTRIES then
      slices[s].credits_used := slices[s].credits_used + 1;
    end;
    assert !held[s][entry.slot].valid "media request for a slot already at the media";
    assert AtMedia(s) < slices[s].credit_limit "media request beyond the credit limit";
    held[s][entry.slot].valid := true;
    held[s][entry.slot].write := entry.write;
    if entry.write then
      memory[entry.line] := entry.data;
    else
      assert memory[entry.line] = host[slices[s].tag_table[entry.slot]].value "read reached the media out of order";
      held[s][entry.slot].data := memory[entry.line];
    end;
    slices[s].waiting[entry.slot] := true;
  end;

  ruleset i : Slot do
    rule "media response"
      held[s][i].valid
    ==>
    var
      answer : Held;
    begin
      answer := held[s][i];
      undefine held[s][i];
      held[s][i].valid := false;
      if answer.write then
        Accept(s, i, true, 0, false);
      else
        Accept(s, i, false, answer.data, false);
      end;
    end;
  end;

  ruleset id : Id; write : boolean do
    rule "made-up response"
      !draining & stale_left > 0
      & (id >= ENTRIES | !held[s][id].valid | held[s][id].write != write)
    ==>
      stale_left := stale_left - 1;
      Accept(s, id, write, 0, true);
    end;
  end;

  -- any ready slot, because a direct completion may pass older ones
  ruleset picked : Slot do
    rule "completion of a ready slot"
      !slices[s].output.valid & slices[s].ready[picked]
    ==>
      slices[s].ready[picked] := false;
      slices[s].free[picked] := true;
      slices[s].output.valid := true;
      slices[s].output.write := slices[s].write_flag[picked];
      slices[s].output.tag := slices[s].tag_table[picked];
      if !slices[s].write_flag[picked] then
        slices[s].output.data := slices[s].data[picked];
      end;
      undefine slices[s].data[picked];
      undefine slices[s].write_flag[picked];
      undefine slices[s].tag_table[picked];
    end;
  end;

  -- merge into the host completion channels, in any order
  rule "slice completion"
    slices[s].output.valid
  ==>
    Complete(slices[s].output);
    undefine slices[s].output;
    slices[s].output.valid := false;
    credits[s] := credits[s] + 1;
  end;
end;

rule "unmapped completion"
  unmapped.valid
==>
  Complete(unmapped);
  undefine unmapped;
  unmapped.valid := false;
end;

-- draining stops new requests and made-up responses, so a state that cannot drain shows up as
-- a deadlock
rule "drain"
  !draining
==>
  draining := true;
end;

rule "resume"
  draining & BusyTags() = 0
==>
  draining := false;
end;

startstate
  undefine host;
  undefine broadcast;
  undefine unmapped;
  undefine slices;
  undefine held;
  for t : Tag do
    host[t].busy := false;
  end;
  for l : Line do
    reference[l] := 0;
    memory[l] := 0;
  end;
  broadcast.valid := false;
  unmapped.valid := false;
  for s : SliceId do
    credits[s] := ENTRIES;
    for i : Slot do
      slices[s].free[i] := true;
      slices[s].waiting[i] := false;
      slices[s].ready[i] := false;
      held[s][i].valid := false;
    end;
    slices[s].queue_count := 0;
    slices[s].credits_used := 0;
    slices[s].credit_limit := s + 1;
    slices[s].output.valid := false;
  end;
  stale_left := STALE_RESPONSES;
  draining := false;
end;

invariant "slot credits match the requests in each slice"
  forall s : SliceId do credits[s] + InSlice(s) = ENTRIES end;

invariant "media credits match the requests at the media"
  forall s : SliceId do slices[s].credits_used = AtMedia(s) end;

invariant "memory matches the reference when idle"
  BusyTags() = 0 -> forall l : Line do !Mapped(l) | memory[l] = reference[l] end;
