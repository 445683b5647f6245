-- SIZES
const
  SLOT_COUNT : 2;            -- transaction ids of the requester
  LINE_COUNT : 2;            -- tags that share the one set
  WAY_COUNT : 2;
  REQUEST_ENTRIES : 1;
  FILL_ENTRIES : 1;
  MEMORY_QUEUE : 2;
  MEMORY_READS : 1;          -- READs the memory side holds before mem_ready falls
  RESPONSE_QUEUE : 1;
  RESPONSE_CREDITS : 1;
  EPOCH_COUNT : 3;           -- stands in for the 4-bit epoch
  RESET_LIMIT : 2;           -- resets a READ may live through, EPOCH_COUNT - 1
  CURRENT_EPOCH : 0;
  REVISION_A0 : true;        -- a match of the other domain's tag ages its way

-- SWITCHES
-- Each one set to false brings back a fault that the model must find.
  FILL_CARRIES_POISON : true;
  WRITE_MISS_TO_MEMORY : true;

type
  Slot : scalarset(SLOT_COUNT);
  Line : scalarset(LINE_COUNT);
  Domain : 0..1;
  Way : 0..WAY_COUNT-1;
  WayOrNone : 0..WAY_COUNT;
  Age : 0..WAY_COUNT-1;
  Epoch : 0..EPOCH_COUNT-1;
  Resets : 0..RESET_LIMIT;

  Opcode : enum { READ, WRITE_FULL, WRITE_PARTIAL, CFG_GUIDE };
  MemoryOpcode : enum { MEM_READ, MEM_WRITEBACK, MEM_PARTIAL_DATA, MEM_PARTIAL_MASK };
  ResponseKind : enum { DATA, ACK };
  Guide : array [Way] of boolean;

  -- One copy of a line: whether it is the latest version, whether its words
  -- are really corrupt, and whether its check bits or header say so.
  Data : record
    current : boolean;
    corrupt : boolean;
    poison : boolean;
  end;

  Requester : record
    busy : boolean;
    op : Opcode;
    domain : Domain;
    line : Line;
  end;

  Request : record
    op : Opcode;
    slot : Slot;
    domain : Domain;
    line : Line;
    guide : Guide;
  end;

  -- a READ held by the memory side, then its FILL
  Fill : record
    slot : Slot;
    domain : Domain;
    line : Line;
    way : Way;
    reserved : boolean;
    epoch : Epoch;
    data : Data;
    resets : Resets;         -- resets since the READ left, not a header field
  end;

  Beat : record
    op : MemoryOpcode;
    slot : Slot;
    domain : Domain;
    line : Line;
    way : Way;
    reserved : boolean;
    epoch : Epoch;
    data : Data;
  end;

  Response : record
    kind : ResponseKind;
    slot : Slot;
    data : Data;
  end;

  Tag : record
    valid : boolean;
    dirty : boolean;
    pending : boolean;
    secure : Domain;
    line : Line;
    data : Data;
  end;

  Partial : record
    valid : boolean;
    domain : Domain;
    line : Line;
  end;

var
  requester : array [Slot] of Requester;
  request_credits : 0..REQUEST_ENTRIES;
  fill_credits : 0..FILL_ENTRIES;
  response_credits : 0..RESPONSE_CREDITS;

  requests : array [0..REQUEST_ENTRIES-1] of Request;
  request_count : 0..REQUEST_ENTRIES;
  fills : array [0..FILL_ENTRIES-1] of Fill;
  fill_count : 0..FILL_ENTRIES;
  beats : array [0..MEMORY_QUEUE-1] of Beat;
  beat_count : 0..MEMORY_QUEUE;
  responses : array [0..RESPONSE_QUEUE-1] of Response;
  response_count : 0..RESPONSE_QUEUE;

  guide : array [Domain] of Guide;
  tags : array [Way] of Tag;
  ages : array [Way] of Age;
  updated : boolean;

  memory : array [Domain] of array [Line] of Data;
  reads : array [0..MEMORY_READS-1] of Fill;
  read_count : 0..MEMORY_READS;
  partial : Partial;

-- SET

procedure ResetGuides();
begin
  for w : Way do
    guide[0][w] := (w < WAY_COUNT / 2);
    guide[1][w] := (w >= WAY_COUNT / 2);
  endfor;
end;

procedure ClearTag(w : Way);
begin
  tags[w].valid := false;
  tags[w].dirty := false;
  tags[w].pending := false;
  undefine tags[w].secure;
  undefine tags[w].line;
  undefine tags[w].data;
end;

procedure ClearSet();
begin
  for w : Way do
    ClearTag(w);
    ages[w] := w;
  endfor;
  updated := true;
end;

procedure Touch(w : Way);
var
  old : Age;
begin
  old := ages[w];
  for x : Way do
    if ages[x] < old then
      ages[x] := ages[x] + 1;
    endif;
  endfor;
  ages[w] := 0;
end;

function Victim(d : Domain) : WayOrNone;
var
  choice : WayOrNone;
begin
  choice := WAY_COUNT;

  -- lowest invalid way
  for w : Way do
    if choice = WAY_COUNT & guide[d][w] & !tags[w].pending & !tags[w].valid then
      choice := w;
    endif;
  endfor;

  -- else the oldest
  if choice = WAY_COUNT then
    for w : Way do
      if guide[d][w] & !tags[w].pending then
        if choice = WAY_COUNT then
          choice := w;
        elsif ages[w] > ages[choice] then
          choice := w;
        endif;
      endif;
    endfor;
  endif;

  if choice != WAY_COUNT then
    assert !tags[choice].pending "pending way chosen as victim";
  endif;
  return choice;
end;

function Match(d : Domain; l : Line; own : boolean) : WayOrNone;
begin
  for w : Way do
    if tags[w].valid then
      if tags[w].line = l & (tags[w].secure = d) = own then
        return w;
      endif;
    endif;
  endfor;
  return WAY_COUNT;
end;

-- QUEUES

procedure PushBeat(op : MemoryOpcode; d : Domain; l : Line; data : Data);
begin
  assert beat_count < MEMORY_QUEUE "memory-side entry not reserved";
  beats[beat_count].op := op;
  beats[beat_count].domain := d;
  beats[beat_count].line := l;
  beats[beat_count].data := data;
  beat_count := beat_count + 1;
end;

procedure PushRead(r : Request; w : WayOrNone);
begin
  assert beat_count < MEMORY_QUEUE "memory-side entry not reserved";
  beats[beat_count].op := MEM_READ;
  beats[beat_count].slot := r.slot;
  beats[beat_count].domain := r.domain;
  beats[beat_count].line := r.line;
  beats[beat_count].reserved := (w != WAY_COUNT);
  if w != WAY_COUNT then
    beats[beat_count].way := w;
  endif;
  beats[beat_count].epoch := CURRENT_EPOCH;
  beat_count := beat_count + 1;
end;

procedure PopBeat();
begin
  for i : 0..MEMORY_QUEUE-1 do
    if i < MEMORY_QUEUE-1 then
      beats[i] := beats[i+1];
    endif;
  endfor;
  undefine beats[MEMORY_QUEUE-1];
  beat_count := beat_count - 1;
end;

procedure Respond(kind : ResponseKind; s : Slot; data : Data);
begin
  assert response_count < RESPONSE_QUEUE "response entry not reserved";
  responses[response_count].kind := kind;
  responses[response_count].slot := s;
  if kind = DATA then
    responses[response_count].data := data;
  endif;
  response_count := response_count + 1;
end;

procedure Acknowledge(s : Slot);
var
  none : Data;
begin
  undefine none;
  Respond(ACK, s, none);
end;

procedure PopResponse();
begin
  for i : 0..RESPONSE_QUEUE-1 do
    if i < RESPONSE_QUEUE-1 then
      responses[i] := responses[i+1];
    endif;
  endfor;
  undefine responses[RESPONSE_QUEUE-1];
  response_count := response_count - 1;
end;

procedure PopRequest();
begin
  for i : 0..REQUEST_ENTRIES-1 do
    if i < REQUEST_ENTRIES-1 then
      requests[i] := requests[i+1];
    endif;
  endfor;
  undefine requests[REQUEST_ENTRIES-1];
  request_count := request_count - 1;
  request_credits := request_credits + 1;
end;

procedure PopFill();
begin
  for i : 0..FILL_ENTRIES-1 do
    if i < FILL_ENTRIES-1 then
      fills[i] := fills[i+1];
    endif;
  endfor;
  undefine fills[FILL_ENTRIES-1];
  fill_count := fill_count - 1;
  fill_credits := fill_credits + 1;
end;

procedure PopRead(i : 0..MEMORY_READS-1);
begin
  for j : 0..MEMORY_READS-1 do
    if j >= i & j < MEMORY_READS-1 then
      reads[j] := reads[j+1];
    endif;
  endfor;
  undefine reads[MEMORY_READS-1];
  read_count := read_count - 1;
end;

procedure Evict(w : Way);
begin
  if tags[w].valid & tags[w].dirty then
    PushBeat(MEM_WRITEBACK, tags[w].secure, tags[w].line, tags[w].data);
  endif;
  ClearTag(w);
end;

-- A write of a line leaves every other copy of it out of date.
procedure Supersede(d : Domain; l : Line);
begin
  memory[d][l].current := false;
  for i : 0..MEMORY_QUEUE-1 do
    if i < beat_count then
      if beats[i].op = MEM_WRITEBACK & beats[i].domain = d & beats[i].line = l then
        beats[i].data.current := false;
      endif;
    endif;
  endfor;
end;

procedure ClearPartial();
begin
  partial.valid := false;
  undefine partial.domain;
  undefine partial.line;
end;

procedure ClearTraffic();
begin
  for s : Slot do
    requester[s].busy := false;
    undefine requester[s].op;
    undefine requester[s].domain;
    undefine requester[s].line;
  endfor;
  undefine requests;
  request_count := 0;
  undefine fills;
  fill_count := 0;
  undefine beats;
  beat_count := 0;
  undefine responses;
  response_count := 0;
end;

-- REQUESTER

function LineFree(d : Domain; l : Line) : boolean;
begin
  for s : Slot do
    if requester[s].busy then
      if requester[s].op != CFG_GUIDE & requester[s].domain = d & requester[s].line = l then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure Send(s : Slot; r : Request);
begin
  assert request_count < REQUEST_ENTRIES "request sent without a free entry";
  requester[s].busy := true;
  requester[s].op := r.op;
  requester[s].domain := r.domain;
  if r.op != CFG_GUIDE then
    requester[s].line := r.line;
  endif;
  requests[request_count] := r;
  request_count := request_count + 1;
  request_credits := request_credits - 1;
end;

-- GUARDS

-- Memory-side and response entries are reserved before the lookup, for the
-- most that it can need.
function Reserved() : boolean;
begin
  return MEMORY_QUEUE - beat_count >= 2 & response_count < RESPONSE_QUEUE;
end;

function CanClean() : boolean;
begin
  return request_count > 0 & requests[0].op != CFG_GUIDE & !updated & Reserved();
end;

function CanLookup() : boolean;
begin
  return request_count > 0 & requests[0].op != CFG_GUIDE & updated & Reserved();
end;

function CanWriteGuide() : boolean;
begin
  return request_count > 0 & requests[0].op = CFG_GUIDE & response_count < RESPONSE_QUEUE;
end;

function CanFill() : boolean;
begin
  return fill_count > 0 & (fills[0].epoch != CURRENT_EPOCH | response_count < RESPONSE_QUEUE);
end;

function CanRespond() : boolean;
begin
  return response_count > 0 & response_credits > 0;
end;

function CanTakeBeat() : boolean;
begin
  return beat_count > 0 & (beats[0].op != MEM_READ | read_count < MEMORY_READS);
end;

function CanSendFill() : boolean;
begin
  return read_count > 0 & fill_credits > 0;
end;

function CanGiveCredit() : boolean;
begin
  return response_credits < RESPONSE_CREDITS;
end;

function Drained() : boolean;
begin
  for s : Slot do
    if requester[s].busy then
      return false;
    endif;
  endfor;
  return request_count = 0 & fill_count = 0 & beat_count = 0 & response_count = 0
       & read_count = 0 & !partial.valid
       & request_credits = REQUEST_ENTRIES & fill_credits = FILL_ENTRIES
       & response_credits = RESPONSE_CREDITS;
end;

-- START

-- Memory holds one line of domain 0 as corrupt, as it would after a
-- WRITEBACK with poison. Every copy made from it must stay poisoned.
ruleset l : Line do
  startstate "power-up"
  begin
    ClearTraffic();
    request_credits := REQUEST_ENTRIES;
    fill_credits := FILL_ENTRIES;
    response_credits := 0;
    ResetGuides();
    ClearSet();
    for d : Domain do
      for x : Line do
        memory[d][x].current := true;
        memory[d][x].corrupt := false;
        memory[d][x].poison := false;
      endfor;
    endfor;
    memory[0][l].corrupt := true;
    memory[0][l].poison := true;
    undefine reads;
    read_count := 0;
    ClearPartial();
  end;
endruleset;

-- REQUESTER RULES

ruleset s : Slot; d : Domain; l : Line; op : Opcode do
  rule "send READ or WRITE"
    op != CFG_GUIDE & !requester[s].busy & request_credits > 0 & LineFree(d, l)
  ==>
  var
    r : Request;
  begin
    undefine r;
    r.op := op;
    r.slot := s;
    r.domain := d;
    r.line := l;
    Send(s, r);
  end;
endruleset;

-- Only domain 0 rewrites its guide, to keep the state count down.
ruleset s : Slot; g0 : boolean; g1 : boolean do
  rule "send CFG_WRITE guide"
    !requester[s].busy & request_credits > 0
  ==>
  var
    r : Request;
  begin
    undefine r;
    r.op := CFG_GUIDE;
    r.slot := s;
    r.domain := 0;
    r.guide[0] := g0;
    r.guide[1] := g1;
    Send(s, r);
  end;
endruleset;

rule "mesh stop gives a response credit"
  CanGiveCredit()
==>
begin
  response_credits := response_credits + 1;
end;

-- BANK RULES

rule "clean stale set"
  CanClean()
==>
begin
  for w : Way do
    if tags[w].valid then
      if !guide[tags[w].secure][w] then
        cover "stale set cleaned with a writeback" tags[w].dirty;
        Evict(w);
      endif;
    endif;
  endfor;
  updated := true;
end;

rule "lookup"
  CanLookup()
==>
var
  r : Request;
  own : WayOrNone;
  other : WayOrNone;
  victim : WayOrNone;
  written : Data;
begin
  r := requests[0];
  own := Match(r.domain, r.line, true);
  other := Match(r.domain, r.line, false);
  victim := WAY_COUNT;
  if own = WAY_COUNT & r.op != WRITE_PARTIAL then
    victim := Victim(r.domain);
  endif;

  -- one way aged at most
  if own != WAY_COUNT then
    Touch(own);
  elsif r.op = WRITE_FULL & victim != WAY_COUNT then
    Touch(victim);
  elsif REVISION_A0 & other != WAY_COUNT then
    Touch(other);
  endif;

  switch r.op
  case READ:
    if own != WAY_COUNT then
      Respond(DATA, r.slot, tags[own].data);
    else
      cover "READ miss with no way to reserve" victim = WAY_COUNT;
      if victim != WAY_COUNT then
        Evict(victim);
        tags[victim].pending := true;
        tags[victim].secure := r.domain;
        tags[victim].line := r.line;
      endif;
      PushRead(r, victim);
    endif;

  case WRITE_FULL:
    written.current := true;
    written.corrupt := false;
    written.poison := false;
    Supersede(r.domain, r.line);
    if own != WAY_COUNT then
      tags[own].data := written;
      tags[own].dirty := true;
    elsif victim != WAY_COUNT then
      Evict(victim);
      tags[victim].valid := true;
      tags[victim].dirty := true;
      tags[victim].secure := r.domain;
      tags[victim].line := r.line;
      tags[victim].data := written;
    elsif WRITE_MISS_TO_MEMORY then
      cover "full WRITE miss with no way sent as a WRITEBACK" true;
      PushBeat(MEM_WRITEBACK, r.domain, r.line, written);
    endif;
    Acknowledge(r.slot);

  -- The merge is not modelled. A partial hit keeps the cached copy current,
  -- and a partial miss keeps memory current once its mask beat lands.
  case WRITE_PARTIAL:
    if own != WAY_COUNT then
      tags[own].dirty := true;
    else
      undefine written;
      PushBeat(MEM_PARTIAL_DATA, r.domain, r.line, written);
      PushBeat(MEM_PARTIAL_MASK, r.domain, r.line, written);
    endif;
    Acknowledge(r.slot);
  endswitch;

  PopRequest();
end;

rule "guide write"
  CanWriteGuide()
==>
begin
  guide[requests[0].domain] := requests[0].guide;
  updated := false;
  Acknowledge(requests[0].slot);
  PopRequest();
end;

rule "fill"
  CanFill()
==>
var
  f : Fill;
begin
  f := fills[0];
  if f.epoch = CURRENT_EPOCH then
    assert f.resets = 0 "FILL from before a reset accepted";
    if f.reserved then
      if tags[f.way].pending then
        if tags[f.way].line = f.line & tags[f.way].secure = f.domain then
          if guide[f.domain][f.way] then
            tags[f.way].pending := false;
            tags[f.way].valid := true;
            tags[f.way].data := f.data;
            Touch(f.way);
          else
            cover "FILL for a way that left its guide" true;
            ClearTag(f.way);
          endif;
        endif;
      endif;
    endif;
    cover "poisoned FILL returned as uncorrectable" f.data.poison;
    Respond(DATA, f.slot, f.data);
  else
    cover "FILL from before a reset dropped" true;
  endif;
  PopFill();
end;

-- The mesh stop takes a response at once and returns its credit with it.
rule "send response"
  CanRespond()
==>
var
  p : Response;
begin
  p := responses[0];
  assert requester[p.slot].busy "response without a request";
  if requester[p.slot].op = READ then
    assert p.kind = DATA "READ answered without DATA";
    if p.data.corrupt then
      assert p.data.poison "corrupt line returned without the uncorrectable flag";
    else
      assert !p.data.poison "good line returned as uncorrectable";
      assert p.data.current "READ returned stale data";
    endif;
  else
    assert p.kind = ACK "WRITE or CFG_WRITE answered without ACK";
  endif;
  requester[p.slot].busy := false;
  undefine requester[p.slot].op;
  undefine requester[p.slot].domain;
  undefine requester[p.slot].line;
  PopResponse();
end;

-- MEMORY SIDE RULES

rule "memory takes a beat"
  CanTakeBeat()
==>
var
  b : Beat;
begin
  b := beats[0];
  switch b.op
  case MEM_READ:
    assert !partial.valid "READ between the beats of a WRITE_PARTIAL";
    assert memory[b.domain][b.line].current "memory lacks the latest version of a line it is asked to read";
    reads[read_count].slot := b.slot;
    reads[read_count].domain := b.domain;
    reads[read_count].line := b.line;
    reads[read_count].reserved := b.reserved;
    if b.reserved then
      reads[read_count].way := b.way;
    endif;
    reads[read_count].epoch := b.epoch;
    reads[read_count].data := memory[b.domain][b.line];
    reads[read_count].resets := 0;
    read_count := read_count + 1;

  case MEM_WRITEBACK:
    assert !partial.valid "WRITEBACK between the beats of a WRITE_PARTIAL";
    memory[b.domain][b.line] := b.data;

  case MEM_PARTIAL_DATA:
    assert !partial.valid "WRITE_PARTIAL data beat while a mask is due";
    partial.valid := true;
    partial.domain := b.domain;
    partial.line := b.line;

  case MEM_PARTIAL_MASK:
    assert partial.valid "WRITE_PARTIAL mask beat without its data beat";
    assert partial.domain = b.domain & partial.line = b.line "WRITE_PARTIAL beats of two lines";
    ClearPartial();
  endswitch;
  PopBeat();
end;

ruleset i : 0..MEMORY_READS-1 do
  rule "memory sends a FILL"
    i < read_count & fill_credits > 0
  ==>
  begin
    assert fill_count < FILL_ENTRIES "FILL sent without a free fill entry";
    fills[fill_count] := reads[i];
    if !FILL_CARRIES_POISON then
      fills[fill_count].data.poison := false;
    endif;
    fill_count := fill_count + 1;
    fill_credits := fill_credits - 1;
    PopRead(i);
  end;
endruleset;

-- RESET OF THE SLICE

-- The memory side answers a READ within RESET_LIMIT resets, so a reset
-- waits while a READ that old is unanswered.
rule "reset"
  forall i : 0..MEMORY_READS-1 do i >= read_count | reads[i].resets < RESET_LIMIT endforall
==>
begin
  cover "reset between the beats of a WRITE_PARTIAL" partial.valid;
  cover "reset with a READ at the memory side" read_count > 0;
  ClearTraffic();

  -- credits restart from zero, then the slice returns all of its own
  request_credits := REQUEST_ENTRIES;
  fill_credits := FILL_ENTRIES;
  response_credits := 0;

  ResetGuides();
  ClearSet();

  -- dirty lines are lost, so what memory holds becomes the latest version
  ClearPartial();
  for d : Domain do
    for l : Line do
      memory[d][l].current := true;
    endfor;
  endfor;

  -- The slice's epoch steps by one. Epochs in flight are kept relative to
  -- it, so each of them steps back by one instead. Data read before the
  -- reset counts as out of date.
  for i : 0..MEMORY_READS-1 do
    if i < read_count then
      reads[i].epoch := (reads[i].epoch + EPOCH_COUNT - 1) % EPOCH_COUNT;
      reads[i].resets := reads[i].resets + 1;
      reads[i].data.current := false;
    endif;
  endfor;
end;

-- PROPERTIES

invariant "one copy of a line per domain"
  forall w : Way do forall x : Way do
    w = x | !(tags[w].valid | tags[w].pending) | !(tags[x].valid | tags[x].pending)
    | tags[w].secure != tags[x].secure | tags[w].line != tags[x].line
  endforall endforall;

invariant "ages are a permutation"
  forall w : Way do forall x : Way do
    w = x | ages[w] != ages[x]
  endforall endforall;

invariant "line outside its guide only in a stale set"
  forall w : Way do
    !tags[w].valid | guide[tags[w].secure][w] | !updated
  endforall;

invariant "cached line is the latest version"
  forall w : Way do
    !tags[w].valid | tags[w].data.current
  endforall;

invariant "pending way has its READ in flight"
  forall w : Way do
    !tags[w].pending
    | exists i : 0..MEMORY_QUEUE-1 do
        i < beat_count & beats[i].op = MEM_READ & beats[i].reserved & beats[i].way = w
      endexists
    | exists i : 0..MEMORY_READS-1 do
        i < read_count & reads[i].reserved & reads[i].way = w & reads[i].epoch = CURRENT_EPOCH
      endexists
    | exists i : 0..FILL_ENTRIES-1 do
        i < fill_count & fills[i].reserved & fills[i].way = w & fills[i].epoch = CURRENT_EPOCH
      endexists
  endforall;

cover "READ held back by mem_ready"
  beat_count > 0 & beats[0].op = MEM_READ & read_count = MEMORY_READS;

invariant "credits match free entries"
  request_credits + request_count = REQUEST_ENTRIES
  & fill_credits + fill_count = FILL_ENTRIES;

-- With requests and resets left out, every state that is not drained must
-- have a rule that moves traffic on. No such rule can fire for ever, so the
-- slice then drains.
invariant "no deadlock"
  Drained() | CanClean() | CanLookup() | CanWriteGuide() | CanFill() | CanRespond()
  | CanTakeBeat() | CanSendFill() | CanGiveCredit();
