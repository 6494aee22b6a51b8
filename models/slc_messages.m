const
  TRACKER_ENTRIES: 2;
  RECORDS: 3;
  RESPONDER_RESET: true;

type
  ident: 1..3;
  setkey: 0..1;
  index: 0..TRACKER_ENTRIES-1;
  optindex: 0..TRACKER_ENTRIES;
  position: 0..RECORDS-1;
  fill: 0..RECORDS;
  optposition: 0..RECORDS;
  entrystate: enum { FREE, REQUEST, WAIT, INSTALL, RETIRE };
  holdmask: array [index] of boolean;

  lookup: record
    id: ident;
    read: boolean;
    hit: boolean;
    word: ident;
    stale: boolean;
  end;

  windowentry: record
    id: ident;
    ready: boolean;
    word: ident;
    failed: boolean;
    waitindex: index;
    hold: holdmask;
  end;

  trackerentry: record
    state: entrystate;
    id: ident;
    word: ident;
    failed: boolean;
    overtaken: boolean;
  end;

  request: record
    valid: boolean;
    id: ident;
  end;

  line: record
    valid: boolean;
    word: ident;
  end;

var
  pipe: array [position] of lookup;
  piped: fill;
  window: array [position] of windowentry;
  count: fill;
  tracker: array [index] of trackerentry;
  installvalid: boolean;
  installindex: index;
  responder: array [index] of request;
  invalidating: boolean;
  resetdone: boolean;
  cache: array [ident] of line;

-- identifiers 1 and 2 share a set, identifier 3 is in the other bank
function SetOf(id: ident): setkey;
begin
  if id = 3 then return 1; else return 0; endif;
end;

function Pending(i: index): boolean;
begin
  return tracker[i].state = REQUEST | tracker[i].state = WAIT;
end;

function MatchOf(id: ident): optindex;
begin
  for i: index do
    if tracker[i].state != FREE & tracker[i].id = id then return i; endif;
  endfor;
  return TRACKER_ENTRIES;
end;

function FirstFree(): optindex;
begin
  for i: index do
    if tracker[i].state = FREE then return i; endif;
  endfor;
  return TRACKER_ENTRIES;
end;

function HeadStalled(): boolean;
begin
  return piped > 0 & pipe[0].read & !pipe[0].hit
         & MatchOf(pipe[0].id) = TRACKER_ENTRIES & FirstFree() = TRACKER_ENTRIES;
end;

function Eligible(s: position): boolean;
begin
  if s >= count | !window[s].ready then return false; endif;
  for i: index do
    if window[s].hold[i] then return false; endif;
  endfor;
  return true;
end;

procedure Reset();
begin
  undefine pipe;
  piped := 0;
  undefine window;
  count := 0;
  for i: index do
    undefine tracker[i];
    tracker[i].state := FREE;
  endfor;
  installvalid := false;
  undefine installindex;
  invalidating := false;
  for id: ident do
    undefine cache[id];
    cache[id].valid := false;
  endfor;
end;

procedure ClearResponder();
begin
  for i: index do
    undefine responder[i];
    responder[i].valid := false;
  endfor;
end;

startstate "reset"
begin
  Reset();
  ClearResponder();
  resetdone := false;
end;

-- record accepted
ruleset id: ident do
rule "record"
  !invalidating & piped + count < RECORDS
==>
begin
  undefine pipe[piped];
  pipe[piped].id := id;
  pipe[piped].read := false;
  pipe[piped].stale := false;
  piped := piped + 1;
end;
endruleset;

-- tag and entry read, records read in acceptance order
ruleset p: position do
rule "read"
  p < piped & !pipe[p].read & (p = 0 | pipe[p - 1].read)
==>
begin
  pipe[p].read := true;
  pipe[p].hit := cache[pipe[p].id].valid;
  if pipe[p].hit then pipe[p].word := cache[pipe[p].id].word; endif;
end;
endruleset;

-- records behind a tracker-full stall read their sets again
ruleset p: position do
rule "read again"
  p > 0 & p < piped & pipe[p].read & HeadStalled()
==>
begin
  pipe[p].stale := false;
  pipe[p].hit := cache[pipe[p].id].valid;
  undefine pipe[p].word;
  if pipe[p].hit then pipe[p].word := cache[pipe[p].id].word; endif;
end;
endruleset;

-- tracker match and window entry of the oldest record
rule "match"
  piped > 0 & pipe[0].read & !HeadStalled()
==>
var
  entering: windowentry;
  match, allocindex: optindex;
begin
  undefine entering;
  entering.id := pipe[0].id;
  for i: index do
    entering.hold[i] := Pending(i) & SetOf(tracker[i].id) = SetOf(pipe[0].id);
  endfor;
  match := MatchOf(pipe[0].id);
  if match < TRACKER_ENTRIES then
    switch tracker[match].state
    case REQUEST, WAIT:
      entering.ready := false;
      entering.waitindex := match;
    case INSTALL, RETIRE:
      entering.ready := true;
      entering.failed := tracker[match].failed;
      if !entering.failed then entering.word := tracker[match].word; endif;
    else
      error "match on a free entry";
    endswitch;
  elsif pipe[0].hit then
    entering.ready := true;
    entering.failed := false;
    entering.word := pipe[0].word;
  else
    allocindex := FirstFree();
    tracker[allocindex].state := REQUEST;
    tracker[allocindex].id := pipe[0].id;
    tracker[allocindex].overtaken := false;
    entering.ready := false;
    entering.waitindex := allocindex;
  endif;
  window[count] := entering;
  count := count + 1;
  for p: position do
    if p + 1 < piped then pipe[p] := pipe[p + 1]; endif;
  endfor;
  piped := piped - 1;
  undefine pipe[piped];
end;

-- fill request accepted by the responder
ruleset i: index do
rule "fill request"
  tracker[i].state = REQUEST
==>
begin
  if responder[i].valid then
    error "fill request on a tag whose response is still outstanding";
  endif;
  responder[i].valid := true;
  responder[i].id := tracker[i].id;
  tracker[i].state := WAIT;
end;
endruleset;

-- fill response, broadcast when accepted by a waiting entry
procedure Respond(i: index; data: ident; failed: boolean; genuine: boolean);
begin
  switch tracker[i].state
  case WAIT:
    if !genuine then error "stray response accepted by a waiting entry"; endif;
    tracker[i].failed := failed;
    if failed then
      tracker[i].state := RETIRE;
    else
      tracker[i].word := data;
      tracker[i].state := INSTALL;
      installvalid := true;
      installindex := i;
    endif;
    for s: position do
      if s < count then
        if !window[s].ready & window[s].waitindex = i then
          window[s].ready := true;
          window[s].failed := failed;
          if !failed then window[s].word := data; endif;
          undefine window[s].waitindex;
        endif;
        window[s].hold[i] := false;
      endif;
    endfor;
  case FREE, REQUEST, INSTALL, RETIRE:
    if genuine then error "response to an accepted request dropped"; endif;
  endswitch;
end;

ruleset i: index; failed: boolean do
rule "fill response"
  responder[i].valid & !installvalid
==>
var data: ident;
begin
  data := responder[i].id;
  undefine responder[i];
  responder[i].valid := false;
  Respond(i, data, failed, true);
end;
endruleset;

-- a tag that names no waiting entry is accepted and dropped
ruleset i: index; data: ident do
rule "stray response"
  !installvalid & !responder[i].valid & tracker[i].state != WAIT
==>
begin
  Respond(i, data, false, false);
end;
endruleset;

-- macro write
rule "install"
  installvalid
==>
var id: ident;
begin
  id := tracker[installindex].id;
  if tracker[installindex].overtaken then
    error "fill requested before an invalidate installed after it";
  endif;
  if cache[id].valid then
    error "install of a tag already valid in its set";
  endif;
  cache[id].valid := true;
  cache[id].word := tracker[installindex].word;
  tracker[installindex].state := RETIRE;
  for p: position do
    if p < piped & pipe[p].read & pipe[p].id = id then pipe[p].stale := true; endif;
  endfor;
  installvalid := false;
  undefine installindex;
end;

-- retire ends once no record that read before the macro write is still ahead of M
ruleset i: index do
rule "retire"
  tracker[i].state = RETIRE
  & forall p: position do p >= piped | !pipe[p].stale | pipe[p].id != tracker[i].id endforall
==>
begin
  undefine tracker[i];
  tracker[i].state := FREE;
end;
endruleset;

-- select loop
rule "issue"
  exists s: position do Eligible(s) endexists
==>
var selected: optposition;
begin
  selected := RECORDS;
  for s: position do
    if selected = RECORDS & Eligible(s) then selected := s; endif;
  endfor;
  for s: position do
    if s < selected & SetOf(window[s].id) = SetOf(window[selected].id) then
      error "record overtakes an older record of its set";
    endif;
  endfor;
  if !window[selected].failed then
    assert window[selected].word = window[selected].id
      "record leaves with the word of another identifier";
  endif;
  for s: position do
    if s >= selected & s + 1 < count then window[s] := window[s + 1]; endif;
  endfor;
  count := count - 1;
  undefine window[count];
end;

-- invalidate
rule "invalidate command"
  !invalidating
==>
begin
  invalidating := true;
end;

rule "invalidate"
  invalidating & piped = 0 & forall i: index do tracker[i].state = FREE endforall
==>
begin
  for id: ident do
    undefine cache[id];
    cache[id].valid := false;
  endfor;
  for i: index do
    if tracker[i].state != FREE then tracker[i].overtaken := true; endif;
  endfor;
  invalidating := false;
end;

-- reset of the main domain, the responder is reset with it
-- one reset only, so that a reset cannot stand in for progress in the liveness check
rule "reset"
  !resetdone
==>
begin
  Reset();
  resetdone := true;
  if RESPONDER_RESET then ClearResponder(); endif;
end;

-- ownership
invariant "one fill per identifier"
  forall i: index do forall j: index do
    i = j | tracker[i].state = FREE | tracker[j].state = FREE | tracker[i].id != tracker[j].id
  endforall endforall;

invariant "a waiting record is owned by a pending entry of its identifier"
  forall s: position do
    s >= count | window[s].ready
    | (Pending(window[s].waitindex) & tracker[window[s].waitindex].id = window[s].id)
  endforall;

invariant "hold bits only for pending entries of the same set"
  forall s: position do forall i: index do
    s >= count | !window[s].hold[i]
    | (Pending(i) & SetOf(tracker[i].id) = SetOf(window[s].id))
  endforall endforall;

-- data
invariant "every valid line holds its own identifier's word"
  forall id: ident do !cache[id].valid | cache[id].word = id endforall;

-- deadlock
liveness "every accepted record leaves"
  piped = 0 & count = 0;
