-- SIZES
const
  SET_COUNT : 1;
  WAY_COUNT : 2;
  TAG_COUNT : 2;
  REQUEST_ENTRIES : 2;
  FILL_ENTRIES : 1;
  READ_SLOTS : 2;            -- reserved READs at the memory side
  TAG_BUFFER : 3;
  MERGE_CYCLES : 4;          -- first pass in L2 to merged line in L5, 4 lanes

-- SWITCHES
-- Each one set to false brings back a fault that the model must find.
  AGE_ONE_WAY : true;
  TAG_ERROR_REWRITE : true;
  DOUBLE_ERROR_REPLAY : true;
  SET_STATE_BYPASS : true;
  STALE_CLEARS_COPIES : true;
  TAG_BUFFER_STALL : true;
  SECOND_PASS_CHECKS_WAY : true;

type
  SetIndex : scalarset(SET_COUNT);
  TagValue : scalarset(TAG_COUNT);
  Domain : 0..1;
  Way : 0..WAY_COUNT-1;
  WayOrNone : 0..WAY_COUNT;
  Age : 0..WAY_COUNT-1;
  RequestIndex : 0..REQUEST_ENTRIES-1;
  FillIndex : 0..FILL_ENTRIES-1;
  Revision : enum { A0, B0 };

  Opcode : enum { READ, WRITE_FULL, WRITE_PARTIAL };
  Phase : enum { WAITING, ISSUED, MERGING, MERGED, ISSUED_AGAIN };
  Kind : enum { REQUEST, SECOND_PASS, FILL, CLEAN_READ };
  Check : enum { GOOD, SINGLE, DOUBLE };
  Fault : enum { FAULT_NONE, FAULT_SINGLE, FAULT_DOUBLE, FAULT_USED };
  CleanStep : enum { CLEAN_NONE, CLEAN_WAITING, CLEAN_ISSUED };

  Entry : record
    valid : boolean;
    dirty : boolean;
    pending : boolean;
    secure : Domain;
    tag : TagValue;
  end;
  Row : array [Way] of Entry;
  Checks : array [Way] of Check;
  Ages : array [Way] of Age;
  Mask : array [Way] of boolean;

  SetState : record
    ages : Ages;
    updated : boolean;
  end;

  Request : record
    op : Opcode;
    domain : Domain;
    set : SetIndex;
    tag : TagValue;
    phase : Phase;
    replay : boolean;        -- issued before, so it issues as a replay
    way : Way;               -- second pass
    wait : 0..MERGE_CYCLES;
    retried : boolean;       -- replayed once for a tag error
  end;

  Fill : record
    valid : boolean;
    issued : boolean;
    domain : Domain;
    set : SetIndex;
    tag : TagValue;
    way : Way;
    retried : boolean;
  end;

  Read : record
    valid : boolean;
    domain : Domain;
    set : SetIndex;
    tag : TagValue;
    way : Way;
  end;

  Stage : record
    valid : boolean;
    kind : Kind;
    request : RequestIndex;
    fill : FillIndex;
    set : SetIndex;
    way : Way;               -- clean read
    row : Row;               -- L1 register, stage 2 only
    checks : Checks;
    state : SetState;
  end;

  TagWrite : record
    set : SetIndex;
    mask : Mask;
    row : Row;
  end;

  SetWrite : record
    valid : boolean;
    set : SetIndex;
    state : SetState;
  end;

  -- a dirty line that only the data array holds
  Line : record
    unsaved : boolean;
    domain : Domain;
    tag : TagValue;
  end;

var
  revision : Revision;
  guide : array [Domain] of Mask;
  fault : Fault;

  -- storage
  macro : array [SetIndex] of Row;
  macro_check : array [SetIndex] of Checks;
  buffer : array [0..TAG_BUFFER-1] of TagWrite;
  buffer_count : 0..TAG_BUFFER;
  flops : array [SetIndex] of SetState;
  bypass : SetWrite;
  lines : array [SetIndex] of array [Way] of Line;

  -- pipeline
  stage1 : Stage;            -- in L1 this cycle
  stage2 : Stage;            -- in L2 this cycle
  requests : array [RequestIndex] of Request;
  request_count : 0..REQUEST_ENTRIES;
  fills : array [FillIndex] of Fill;
  reads : array [0..READ_SLOTS-1] of Read;
  clean : array [Way] of CleanStep;
  clean_set : SetIndex;

  -- reference
  tags : array [SetIndex] of Row;
  state : array [SetIndex] of SetState;

-- TABLES

procedure InvalidEntry(var e : Entry);
begin
  e.valid := false;
  e.dirty := false;
  e.pending := false;
  undefine e.secure;
  undefine e.tag;
end;

function SameEntry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid | a.dirty != b.dirty | a.pending != b.pending then
    return false;
  endif;
  if a.valid | a.pending then
    return a.secure = b.secure & a.tag = b.tag;
  endif;
  return true;
end;

procedure ApplyWrite(var row : Row; var checks : Checks; write : TagWrite);
begin
  for w : Way do
    if write.mask[w] then
      row[w] := write.row[w];
      checks[w] := GOOD;
    endif;
  endfor;
end;

procedure ApplyBuffer(s : SetIndex; var row : Row; var checks : Checks);
begin
  for i : 0..TAG_BUFFER-1 do
    if i < buffer_count then
      if buffer[i].set = s then
        ApplyWrite(row, checks, buffer[i]);
      endif;
    endif;
  endfor;
end;

procedure Touch(var ages : Ages; w : Way);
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

-- Two ways made most recent in parallel, as a lookup did before ages were
-- limited to one way per lookup.
procedure TouchTwo(var ages : Ages; w : Way; v : Way);
var
  old : Ages;
begin
  old := ages;
  for x : Way do
    if x = w | x = v then
      ages[x] := 0;
    elsif old[x] < old[w] | old[x] < old[v] then
      ages[x] := old[x] + 1;
    endif;
  endfor;
end;

function Victim(row : Row; d : Domain) : WayOrNone;
var
  choice : WayOrNone;
begin
  choice := WAY_COUNT;
  for w : Way do
    if choice = WAY_COUNT & guide[d][w] & !row[w].pending & !row[w].valid then
      choice := w;
    endif;
  endfor;
  return choice;
end;

function Oldest(row : Row; ages : Ages; d : Domain) : WayOrNone;
var
  choice : WayOrNone;
begin
  choice := Victim(row, d);
  if choice = WAY_COUNT then
    for w : Way do
      if guide[d][w] & !row[w].pending then
        if choice = WAY_COUNT then
          choice := w;
        elsif ages[w] > ages[choice] then
          choice := w;
        endif;
      endif;
    endfor;
  endif;
  return choice;
end;

function Match(row : Row; d : Domain; t : TagValue; own : boolean) : WayOrNone;
begin
  for w : Way do
    if row[w].valid then
      if row[w].tag = t & (row[w].secure = d) = own then
        return w;
      endif;
    endif;
  endfor;
  return WAY_COUNT;
end;

-- DATA ARRAY

procedure SaveLine(s : SetIndex; w : Way);
begin
  lines[s][w].unsaved := false;
  undefine lines[s][w].domain;
  undefine lines[s][w].tag;
end;

procedure WriteLine(s : SetIndex; w : Way; d : Domain; t : TagValue; dirty : boolean);
begin
  if lines[s][w].unsaved then
    assert lines[s][w].domain = d & lines[s][w].tag = t "dirty line overwritten before its writeback";
  endif;
  if dirty then
    lines[s][w].unsaved := true;
    lines[s][w].domain := d;
    lines[s][w].tag := t;
  else
    SaveLine(s, w);
  endif;
end;

-- ENTRIES

function LineBusy(d : Domain; s : SetIndex; t : TagValue) : boolean;
begin
  for i : RequestIndex do
    if i < request_count then
      if requests[i].domain = d & requests[i].set = s & requests[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  for i : 0..READ_SLOTS-1 do
    if reads[i].valid then
      if reads[i].domain = d & reads[i].set = s & reads[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  for i : FillIndex do
    if fills[i].valid then
      if fills[i].domain = d & fills[i].set = s & fills[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A request in the pipe holds a memory-side entry from L0 on.
function FreeReadSlot() : boolean;
var
  used : 0..READ_SLOTS + REQUEST_ENTRIES;
begin
  used := 0;
  for i : 0..READ_SLOTS-1 do
    if reads[i].valid then
      used := used + 1;
    endif;
  endfor;
  for i : RequestIndex do
    if i < request_count then
      if requests[i].phase = ISSUED then
        used := used + 1;
      endif;
    endif;
  endfor;
  return used < READ_SLOTS;
end;

procedure AddRead(d : Domain; s : SetIndex; t : TagValue; w : Way);
var
  done : boolean;
begin
  done := false;
  for i : 0..READ_SLOTS-1 do
    if !done & !reads[i].valid then
      reads[i].valid := true;
      reads[i].domain := d;
      reads[i].set := s;
      reads[i].tag := t;
      reads[i].way := w;
      done := true;
    endif;
  endfor;
  assert done "no memory-side entry for a READ";
end;

procedure ClearStage(var st : Stage);
begin
  undefine st;
  st.valid := false;
end;

procedure FreeFill(i : FillIndex);
begin
  undefine fills[i];
  fills[i].valid := false;
end;

-- Entries stay in arrival order, so a freed entry moves the younger ones
-- down and the stages that point at them.
procedure FreeRequest(i : RequestIndex; var next1 : Stage; var next2 : Stage);
begin
  for j : RequestIndex do
    if j >= i & j < REQUEST_ENTRIES-1 then
      requests[j] := requests[j+1];
    endif;
  endfor;
  undefine requests[REQUEST_ENTRIES-1];
  request_count := request_count - 1;
  if next1.valid then
    if (next1.kind = REQUEST | next1.kind = SECOND_PASS) & next1.request > i then
      next1.request := next1.request - 1;
    endif;
  endif;
  if next2.valid then
    if (next2.kind = REQUEST | next2.kind = SECOND_PASS) & next2.request > i then
      next2.request := next2.request - 1;
    endif;
  endif;
end;

-- Put an item back so that L0 issues it again.
procedure Unissue(st : Stage);
begin
  switch st.kind
  case REQUEST:
    requests[st.request].phase := WAITING;
    requests[st.request].replay := true;
  case SECOND_PASS:
    requests[st.request].phase := MERGED;
  case FILL:
    fills[st.fill].issued := false;
  case CLEAN_READ:
    clean[st.way] := CLEAN_WAITING;
  endswitch;
end;

-- L0 ISSUE

function Cleaning() : boolean;
begin
  for w : Way do
    if clean[w] != CLEAN_NONE then
      return true;
    endif;
  endfor;
  return false;
end;

-- A tag writer issues only if the buffer has room for its own row and for
-- those of the writers already in L1 and L2.
function TagRoom(st : Stage) : boolean;
var
  writers : 0..3;
begin
  if !TAG_BUFFER_STALL | st.kind = CLEAN_READ then
    return true;
  endif;
  writers := 1;
  if stage1.valid then
    if stage1.kind != CLEAN_READ then
      writers := writers + 1;
    endif;
  endif;
  if stage2.valid then
    if stage2.kind != CLEAN_READ then
      writers := writers + 1;
    endif;
  endif;
  return buffer_count + writers <= TAG_BUFFER;
end;

-- fill, then replay, then tag-write drain, then request
function IssueChoice() : Stage;
var
  st : Stage;
begin
  ClearStage(st);

  for i : FillIndex do
    if !st.valid & fills[i].valid & !fills[i].issued then
      st.valid := true;
      st.kind := FILL;
      st.fill := i;
      st.set := fills[i].set;
    endif;
  endfor;
  if st.valid then
    return st;
  endif;

  -- clean reads come first among the replays, and hold every request
  for w : Way do
    if !st.valid & clean[w] = CLEAN_WAITING then
      st.valid := true;
      st.kind := CLEAN_READ;
      st.set := clean_set;
      st.way := w;
    endif;
  endfor;
  if st.valid | Cleaning() then
    return st;
  endif;

  for i : RequestIndex do
    if !st.valid & i < request_count then
      if requests[i].phase = MERGED then
        st.valid := true;
        st.kind := SECOND_PASS;
        st.request := i;
        st.set := requests[i].set;
      elsif requests[i].phase = WAITING & requests[i].replay & FreeReadSlot() then
        st.valid := true;
        st.kind := REQUEST;
        st.request := i;
        st.set := requests[i].set;
      endif;
    endif;
  endfor;
  if st.valid | buffer_count > 0 then
    return st;
  endif;

  -- new requests keep arrival order behind any replay
  for i : RequestIndex do
    if !st.valid & i < request_count then
      if requests[i].phase = WAITING & !requests[i].replay & FreeReadSlot() then
        if forall j : RequestIndex do
             j >= i | requests[j].phase != WAITING
           endforall then
          st.valid := true;
          st.kind := REQUEST;
          st.request := i;
          st.set := requests[i].set;
        endif;
      endif;
    endif;
  endfor;
  return st;
end;

-- START

ruleset r : Revision do
  startstate "reset"
  begin
    revision := r;
    for w : Way do
      guide[0][w] := (w < WAY_COUNT / 2);
      guide[1][w] := (w >= WAY_COUNT / 2);
    endfor;
    fault := FAULT_NONE;

    for s : SetIndex do
      for w : Way do
        InvalidEntry(macro[s][w]);
        macro_check[s][w] := GOOD;
        InvalidEntry(tags[s][w]);
        flops[s].ages[w] := w;
        SaveLine(s, w);
      endfor;
      flops[s].updated := true;
    endfor;
    state := flops;
    undefine buffer;
    buffer_count := 0;
    undefine bypass;
    bypass.valid := false;

    ClearStage(stage1);
    ClearStage(stage2);
    undefine requests;
    request_count := 0;
    for i : FillIndex do
      FreeFill(i);
    endfor;
    undefine reads;
    for i : 0..READ_SLOTS-1 do
      reads[i].valid := false;
    endfor;
    for w : Way do
      clean[w] := CLEAN_NONE;
    endfor;
    undefine clean_set;
  end;
endruleset;

-- REQUESTER AND MEMORY SIDE

ruleset op : Opcode; d : Domain; s : SetIndex; t : TagValue do
  rule "request arrives"
    request_count < REQUEST_ENTRIES & !LineBusy(d, s, t)
  ==>
  begin
    requests[request_count].op := op;
    requests[request_count].domain := d;
    requests[request_count].set := s;
    requests[request_count].tag := t;
    requests[request_count].phase := WAITING;
    requests[request_count].replay := false;
    requests[request_count].retried := false;
    request_count := request_count + 1;
  end;
endruleset;

ruleset i : 0..READ_SLOTS-1; f : FillIndex do
  rule "FILL arrives"
    reads[i].valid & !fills[f].valid
  ==>
  begin
    fills[f].valid := true;
    fills[f].issued := false;
    fills[f].domain := reads[i].domain;
    fills[f].set := reads[i].set;
    fills[f].tag := reads[i].tag;
    fills[f].way := reads[i].way;
    fills[f].retried := false;
    undefine reads[i];
    reads[i].valid := false;
  end;
endruleset;

-- A guide write waits for the drain, so no request is in the bank, but
-- fills may still be in flight. Domain 0 moves once from way 0 to way 1,
-- which it then shares with domain 1.
rule "guide write"
  guide[0][0] & request_count = 0 & !Cleaning()
  & (!stage1.valid | stage1.kind = FILL) & (!stage2.valid | stage2.kind = FILL)
==>
begin
  guide[0][0] := false;
  guide[0][1] := true;
  for s : SetIndex do
    flops[s].updated := false;
    state[s].updated := false;
  endfor;

  -- A FILL in flight writes back the flag it read, so the copies in the L2
  -- register and the last-write register are cleared too.
  if STALE_CLEARS_COPIES then
    if stage2.valid then
      stage2.state.updated := false;
    endif;
    if bypass.valid then
      bypass.state.updated := false;
    endif;
  endif;
end;

-- One fault per run, which lands in the next tag write that drains.
ruleset double : boolean do
  rule "arm tag fault"
    fault = FAULT_NONE
  ==>
  begin
    fault := (double ? FAULT_DOUBLE : FAULT_SINGLE);
  end;
endruleset;

-- CLOCK

rule "clock"
  true
==>
var
  issue : Stage;
  drain : boolean;
  next1 : Stage;
  next2 : Stage;
  view : Row;
  checks : Checks;
  current : SetState;
  write : TagWrite;
  writing : boolean;
  set_write : SetWrite;
  replay : boolean;
  st : Stage;
  s : SetIndex;
  r : Request;
  f : Fill;
  own : WayOrNone;
  other : WayOrNone;
  victim : WayOrNone;
  bad : boolean;
  fault_done : boolean;
  done : boolean;
begin
  -- L0 choice, from the state at the start of the cycle
  issue := IssueChoice();
  if issue.valid & !TagRoom(issue) then
    cover "lookup held for room in the tag write buffer" true;
    ClearStage(issue);
  endif;
  drain := !issue.valid & buffer_count > 0;

  -- merged line ready after L5
  for i : RequestIndex do
    if i < request_count then
      if requests[i].phase = MERGING then
        if requests[i].wait > 1 then
          requests[i].wait := requests[i].wait - 1;
        else
          requests[i].phase := MERGED;
          undefine requests[i].wait;
        endif;
      endif;
    endif;
  endfor;

  writing := false;
  undefine write;
  undefine set_write;
  set_write.valid := false;
  replay := false;
  bad := false;
  done := false;
  ClearStage(next1);
  ClearStage(next2);

  -- L2
  st := stage2;
  if st.valid then
    s := st.set;
    view := st.row;
    checks := st.checks;
    ApplyBuffer(s, view, checks);
    if SET_STATE_BYPASS & bypass.valid & bypass.set = s then
      current := bypass.state;
    else
      current := st.state;
    endif;

    if st.kind != CLEAN_READ then
      -- the lookup must see every earlier write
      for w : Way do
        if checks[w] = GOOD then
          assert SameEntry(view[w], tags[s][w]) "L2 sees a stale tag entry";
        endif;
      endfor;
      assert current.ages = state[s].ages "L2 sees stale ages";
      assert current.updated = state[s].updated "L2 sees a stale update flag";
      if st.kind = REQUEST then
        cover "lookup right after a write to its set" bypass.valid & bypass.set = s;
      endif;

      -- tag check
      bad := false;
      write.set := s;
      for w : Way do
        write.mask[w] := false;
        if checks[w] != GOOD then
          bad := true;
          write.mask[w] := true;
          if checks[w] = SINGLE then
            write.row[w] := tags[s][w];
          else
            InvalidEntry(write.row[w]);
            InvalidEntry(tags[s][w]);
            SaveLine(s, w);
          endif;
        endif;
      endfor;
    endif;

    if st.kind = CLEAN_READ then
      assert clean[st.way] = CLEAN_ISSUED & clean_set = s "clean read out of place";
      SaveLine(s, st.way);
      clean[st.way] := CLEAN_NONE;
      cover "dirty line of a stale set written back" true;

    elsif bad then
      cover "single tag error corrected and replayed" exists w : Way do checks[w] = SINGLE endexists;
      cover "FILL meets a double tag error in another way"
        st.kind = FILL & exists w : Way do checks[w] = DOUBLE & w != fills[st.fill].way endexists;
      writing := true;
      if st.kind = FILL then
        assert !fills[st.fill].retried "replay after a tag error found the error again";
        fills[st.fill].retried := true;
      else
        assert !requests[st.request].retried "replay after a tag error found the error again";
        requests[st.request].retried := true;
      endif;
      if !TAG_ERROR_REWRITE then
        writing := false;
      endif;
      if DOUBLE_ERROR_REPLAY | forall w : Way do checks[w] != DOUBLE endforall then
        replay := true;
      elsif st.kind = FILL then
        -- without a replay the fill is dropped
        FreeFill(st.fill);
      else
        done := true;
      endif;

    elsif st.kind = FILL then
      f := fills[st.fill];
      if view[f.way].pending & view[f.way].tag = f.tag & view[f.way].secure = f.domain then
        write.set := s;
        for w : Way do
          write.mask[w] := (w = f.way);
        endfor;
        write.row[f.way] := view[f.way];
        write.row[f.way].pending := false;
        if guide[f.domain][f.way] then
          write.row[f.way].valid := true;
          WriteLine(s, f.way, f.domain, f.tag, false);
          set_write.valid := true;
          set_write.set := s;
          set_write.state := current;
          Touch(set_write.state.ages, f.way);
        else
          cover "FILL for a way that left its guide" true;
          InvalidEntry(write.row[f.way]);
        endif;
        writing := true;
      endif;
      FreeFill(st.fill);

    elsif st.kind = SECOND_PASS then
      r := requests[st.request];
      if !SECOND_PASS_CHECKS_WAY
         | view[r.way].pending & view[r.way].tag = r.tag & view[r.way].secure = r.domain then
        write.set := s;
        for w : Way do
          write.mask[w] := (w = r.way);
        endfor;
        write.row[r.way].valid := true;
        write.row[r.way].dirty := true;
        write.row[r.way].pending := false;
        write.row[r.way].secure := r.domain;
        write.row[r.way].tag := r.tag;
        writing := true;
        WriteLine(s, r.way, r.domain, r.tag, true);
      else
        -- the way was lost to a tag error, so the line goes to memory as a
        -- WRITEBACK and the tables stay as they are
        cover "second pass finds its way lost to a tag error" true;
      endif;
      done := true;

    elsif !current.updated then
      -- first touch of a stale set: clean it, then replay
      r := requests[st.request];
      write.set := s;
      for w : Way do
        write.mask[w] := false;
        if view[w].valid then
          if !guide[view[w].secure][w] then
            write.mask[w] := true;
            if view[w].dirty then
              clean[w] := CLEAN_WAITING;
              clean_set := s;
            endif;
            InvalidEntry(write.row[w]);
          endif;
        endif;
      endfor;
      writing := exists w : Way do write.mask[w] endexists;
      set_write.valid := true;
      set_write.set := s;
      set_write.state := current;
      set_write.state.updated := true;
      replay := true;

    else
      -- lookup
      r := requests[st.request];
      own := Match(view, r.domain, r.tag, true);
      other := Match(view, r.domain, r.tag, false);
      victim := WAY_COUNT;
      if own = WAY_COUNT & r.op != WRITE_PARTIAL then
        victim := Oldest(view, current.ages, r.domain);
        if victim != WAY_COUNT then
          assert !tags[s][victim].pending "pending way taken by a second victim choice";
        endif;
        cover "victim choice passes over a pending way"
          exists w : Way do guide[r.domain][w] & view[w].pending endexists;
      endif;
      cover "hit beside a match of the other domain" own != WAY_COUNT & other != WAY_COUNT;

      set_write.set := s;
      set_write.state := current;
      if own != WAY_COUNT then
        set_write.valid := true;
        if !AGE_ONE_WAY & revision = A0 & other != WAY_COUNT then
          TouchTwo(set_write.state.ages, own, other);
        else
          Touch(set_write.state.ages, own);
        endif;
      elsif r.op = WRITE_FULL & victim != WAY_COUNT then
        set_write.valid := true;
        Touch(set_write.state.ages, victim);
      elsif revision = A0 & other != WAY_COUNT then
        set_write.valid := true;
        Touch(set_write.state.ages, other);
      endif;

      write.set := s;
      for w : Way do
        write.mask[w] := false;
      endfor;
      switch r.op
      case READ:
        if own = WAY_COUNT & victim != WAY_COUNT then
          if view[victim].valid & view[victim].dirty then
            SaveLine(s, victim);
          endif;
          write.mask[victim] := true;
          write.row[victim].valid := false;
          write.row[victim].dirty := false;
          write.row[victim].pending := true;
          write.row[victim].secure := r.domain;
          write.row[victim].tag := r.tag;
          writing := true;
          AddRead(r.domain, s, r.tag, victim);
        endif;
        done := true;

      case WRITE_FULL:
        if own != WAY_COUNT then
          WriteLine(s, own, r.domain, r.tag, true);
          if !view[own].dirty then
            write.mask[own] := true;
            write.row[own] := view[own];
            write.row[own].dirty := true;
            writing := true;
          endif;
          done := true;
        elsif victim != WAY_COUNT then
          write.mask[victim] := true;
          write.row[victim].secure := r.domain;
          write.row[victim].tag := r.tag;
          writing := true;
          if view[victim].valid & view[victim].dirty then
            -- first pass reads the dirty victim, the second writes the line
            SaveLine(s, victim);
            write.row[victim].valid := false;
            write.row[victim].dirty := false;
            write.row[victim].pending := true;
            requests[st.request].phase := MERGING;
            requests[st.request].wait := MERGE_CYCLES;
            requests[st.request].way := victim;
          else
            WriteLine(s, victim, r.domain, r.tag, true);
            write.row[victim].valid := true;
            write.row[victim].dirty := true;
            write.row[victim].pending := false;
            done := true;
          endif;
        else
          done := true;
        endif;

      case WRITE_PARTIAL:
        if own != WAY_COUNT then
          -- first pass reads the line, the second writes the merge
          write.mask[own] := true;
          write.row[own] := view[own];
          write.row[own].pending := true;
          writing := true;
          requests[st.request].phase := MERGING;
          requests[st.request].wait := MERGE_CYCLES;
          requests[st.request].way := own;
        else
          done := true;
        endif;
      endswitch;
    endif;

    -- reference follows the decision at once
    if writing & !bad then
      ApplyWrite(tags[s], checks, write);
    endif;
    if set_write.valid then
      state[s] := set_write.state;
    endif;

    if replay then
      Unissue(st);
    endif;
  endif;

  -- L1: tag macro output with the buffer and this cycle's L2 write
  -- bypassed, set row from the flops
  if stage1.valid & !replay then
    next2 := stage1;
    next2.row := macro[stage1.set];
    next2.checks := macro_check[stage1.set];
    ApplyBuffer(stage1.set, next2.row, next2.checks);
    if writing & write.set = stage1.set then
      ApplyWrite(next2.row, next2.checks, write);
    endif;
    next2.state := flops[stage1.set];
  elsif stage1.valid then
    Unissue(stage1);
  endif;

  -- L0
  if issue.valid & !replay then
    next1 := issue;
    switch issue.kind
    case REQUEST:
      requests[issue.request].phase := ISSUED;
    case SECOND_PASS:
      requests[issue.request].phase := ISSUED_AGAIN;
    case FILL:
      fills[issue.fill].issued := true;
    case CLEAN_READ:
      clean[issue.way] := CLEAN_ISSUED;
    endswitch;
  endif;

  -- tag write buffer
  if drain then
    fault_done := false;
    for w : Way do
      if buffer[0].mask[w] then
        macro[buffer[0].set][w] := buffer[0].row[w];
        macro_check[buffer[0].set][w] := GOOD;
        if !fault_done & (fault = FAULT_SINGLE | fault = FAULT_DOUBLE) then
          macro_check[buffer[0].set][w] := (fault = FAULT_SINGLE ? SINGLE : DOUBLE);
          fault_done := true;
        endif;
      endif;
    endfor;
    if fault_done then
      fault := FAULT_USED;
    endif;
    for i : 0..TAG_BUFFER-1 do
      if i < TAG_BUFFER-1 then
        buffer[i] := buffer[i+1];
      endif;
    endfor;
    undefine buffer[TAG_BUFFER-1];
    buffer_count := buffer_count - 1;
  endif;
  if writing then
    assert buffer_count < TAG_BUFFER "tag write buffer overflow";
    buffer[buffer_count] := write;
    buffer_count := buffer_count + 1;
  endif;

  -- set-state flops and their bypass
  if set_write.valid then
    flops[set_write.set] := set_write.state;
    bypass := set_write;
  else
    undefine bypass;
    bypass.valid := false;
  endif;

  if done then
    FreeRequest(stage2.request, next1, next2);
  endif;
  stage1 := next1;
  stage2 := next2;
end;

-- PROPERTIES

invariant "ages are a permutation"
  forall s : SetIndex do forall w : Way do forall x : Way do
    w = x | (state[s].ages[w] != state[s].ages[x] & flops[s].ages[w] != flops[s].ages[x])
  endforall endforall endforall;

invariant "one copy of a line per domain"
  forall s : SetIndex do forall w : Way do forall x : Way do
    w = x | !(tags[s][w].valid | tags[s][w].pending) | !(tags[s][x].valid | tags[s][x].pending)
    | tags[s][w].secure != tags[s][x].secure | tags[s][w].tag != tags[s][x].tag
  endforall endforall endforall;

invariant "line outside its guide only in a stale set"
  forall s : SetIndex do forall w : Way do
    !tags[s][w].valid | guide[tags[s][w].secure][w] | !state[s].updated
  endforall endforall;

invariant "pending way has its owner"
  forall s : SetIndex do forall w : Way do
    !tags[s][w].pending
    | exists i : 0..READ_SLOTS-1 do
        reads[i].valid & reads[i].set = s & reads[i].way = w
        & reads[i].tag = tags[s][w].tag & reads[i].domain = tags[s][w].secure
      endexists
    | exists i : FillIndex do
        fills[i].valid & fills[i].set = s & fills[i].way = w
        & fills[i].tag = tags[s][w].tag & fills[i].domain = tags[s][w].secure
      endexists
    | exists i : RequestIndex do
        i < request_count & requests[i].set = s
        & (requests[i].phase = MERGING | requests[i].phase = MERGED | requests[i].phase = ISSUED_AGAIN)
        & requests[i].way = w & requests[i].tag = tags[s][w].tag & requests[i].domain = tags[s][w].secure
      endexists
  endforall endforall;

invariant "dirty line is held by the data array"
  forall s : SetIndex do forall w : Way do
    !(tags[s][w].valid & tags[s][w].dirty)
    | (lines[s][w].unsaved
       & lines[s][w].domain = tags[s][w].secure & lines[s][w].tag = tags[s][w].tag)
  endforall endforall;
