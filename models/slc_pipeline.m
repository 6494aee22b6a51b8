const
  TRACKER_ENTRIES: 2;
  WINDOW_DEPTH: 3;
  WAYS: 2;
  RETIRE_CYCLES: 3;
  FORCE_AFTER: 4;
  OFFER_EVERY_CYCLE: false;

type
  ident: 1..3;
  setkey: 0..1;
  index: 0..TRACKER_ENTRIES-1;
  optindex: 0..TRACKER_ENTRIES;
  way: 0..WAYS-1;
  optway: 0..WAYS;
  slot: 0..WINDOW_DEPTH-1;
  fill: 0..WINDOW_DEPTH;
  optslot: 0..WINDOW_DEPTH;
  countdown: 1..RETIRE_CYCLES;
  waitcount: 0..FORCE_AFTER;
  entrystate: enum { FREE, REQUEST, WAIT, INSTALL, RETIRE };
  holdmask: array [index] of boolean;

  stage: record
    valid: boolean;
    id: ident;
    watched: boolean;
    fresh: boolean;
    hit: boolean;
  end;

  windowentry: record
    id: ident;
    watched: boolean;
    ready: boolean;
    word: ident;
    failed: boolean;
    waitindex: index;
    hold: holdmask;
  end;

  trackerentry: record
    state: entrystate;
    id: ident;
    failed: boolean;
    left: countdown;
  end;

  line: record
    valid: boolean;
    tag: ident;
  end;

var
  stageH: stage;
  stageC: stage;
  stageM: stage;
  window: array [slot] of windowentry;
  count: fill;
  tracker: array [index] of trackerentry;
  installvalid: boolean;
  installindex: index;
  installwait: waitcount;
  requestheld: boolean;
  requestindex: index;
  newestvalid: boolean;
  newestkey: setkey;
  newestindex: index;
  cache: array [setkey] of array [way] of line;

-- identifiers 1 and 2 share bank 0 set 0, identifier 3 is bank 1 set 0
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

function Lookup(id: ident): boolean;
begin
  for w: way do
    if cache[SetOf(id)][w].valid & cache[SetOf(id)][w].tag = id then return true; endif;
  endfor;
  return false;
end;

function Stall(): boolean;
begin
  return stageM.valid & !stageM.hit & MatchOf(stageM.id) = TRACKER_ENTRIES
         & FirstFree() = TRACKER_ENTRIES;
end;

function Presented(): optindex;
begin
  if requestheld then return requestindex; endif;
  for i: index do
    if tracker[i].state = REQUEST then return i; endif;
  endfor;
  return TRACKER_ENTRIES;
end;

function InFlight(): fill;
var n: fill;
begin
  n := 0;
  if stageH.valid then n := n + 1; endif;
  if stageC.valid then n := n + 1; endif;
  if stageM.valid then n := n + 1; endif;
  return n;
end;

function Eligible(s: slot): boolean;
begin
  if s >= count | !window[s].ready then return false; endif;
  for i: index do
    if window[s].hold[i] then return false; endif;
  endfor;
  return !(newestvalid & newestkey = SetOf(window[s].id));
end;

function Oldest(): optslot;
begin
  for s: slot do
    if Eligible(s) then return s; endif;
  endfor;
  return WINDOW_DEPTH;
end;

function WatchedInFlight(): boolean;
begin
  if stageH.valid & stageH.watched then return true; endif;
  if stageC.valid & stageC.watched then return true; endif;
  if stageM.valid & stageM.watched then return true; endif;
  for s: slot do
    if s < count & window[s].watched then return true; endif;
  endfor;
  return false;
end;

function Accepting(): boolean;
begin
  return !Stall() & count + InFlight() + 1 <= WINDOW_DEPTH;
end;

-- one rule per clock edge, the inputs of the cycle are the ruleset parameters
ruleset offer: 0..3; watch: boolean; requestready: boolean;
        response: 0..TRACKER_ENTRIES; responseerror: boolean; outready: boolean do
rule "clock"
  (OFFER_EVERY_CYCLE ? offer > 0 : (offer = 0 | Accepting()))
  & (!watch | (offer > 0 & Accepting() & !WatchedInFlight()))
  & (!requestready | Presented() < TRACKER_ENTRIES)
  & (response = 0 | (!installvalid & tracker[response - 1].state = WAIT))
  & (!responseerror | response > 0)
  & (!outready | Oldest() < WINDOW_DEPTH)
==>
var
  stall, write, hconflict, cconflict, cread, hblock: boolean;
  mmove, cmove, hmove, accept, broadcast, allocate: boolean;
  bank: setkey;
  match, allocindex, presented: optindex;
  selected: optslot;
  victim: optway;
  tag: index;
  entering: windowentry;
  nextwindow: array [slot] of windowentry;
  nextcount: fill;
  nexttracker: array [index] of trackerentry;
  nextH, nextC, nextM: stage;
begin
  stall := Stall();
  broadcast := response > 0;
  if broadcast then tag := response - 1; endif;

  -- install arbitration
  write := false;
  hconflict := false;
  cconflict := false;
  cread := stageC.valid & (stall | !stageC.fresh);
  if installvalid then
    bank := SetOf(tracker[installindex].id);
    hconflict := stageH.valid & SetOf(stageH.id) = bank;
    cconflict := cread & SetOf(stageC.id) = bank;
    write := !(hconflict | cconflict) | installwait = FORCE_AFTER;
  endif;
  hblock := write & hconflict;
  cover stall "tracker-full stall";
  cover write & installwait = FORCE_AFTER "forced install";
  cover write & cconflict "forced install over a stalled re-read";

  -- stage M
  mmove := stageM.valid & !stall;
  allocate := false;
  if mmove then
    match := MatchOf(stageM.id);
    undefine entering;
    entering.id := stageM.id;
    entering.watched := stageM.watched;
    for i: index do
      entering.hold[i] := Pending(i) & SetOf(tracker[i].id) = SetOf(stageM.id);
    endfor;
    if match < TRACKER_ENTRIES then
      if Pending(match) then
        entering.ready := false;
        entering.waitindex := match;
      else
        entering.ready := true;
        entering.word := tracker[match].id;
        entering.failed := tracker[match].failed;
      endif;
    elsif stageM.hit then
      entering.ready := true;
      entering.word := stageM.id;
      entering.failed := false;
    else
      allocate := true;
      allocindex := FirstFree();
      entering.ready := false;
      entering.waitindex := allocindex;
    endif;
    cover match < TRACKER_ENTRIES & !Pending(match) "merge into install or retire";
    if broadcast then
      cover entering.hold[tag] "record enters in the broadcast cycle";
      if !entering.ready & entering.waitindex = tag then
        entering.ready := true;
        entering.word := tracker[tag].id;
        entering.failed := responseerror;
        undefine entering.waitindex;
      endif;
      entering.hold[tag] := false;
    endif;
  endif;

  -- stages C and H
  cmove := stageC.valid & stageC.fresh & !stall;
  hmove := stageH.valid & !stall & (!stageC.valid | cmove) & !hblock;
  accept := offer > 0 & Accepting() & (!stageH.valid | hmove);

  undefine nextM;
  nextM.valid := false;
  if stageM.valid & !mmove then
    nextM := stageM;
  elsif cmove then
    nextM := stageC;
    undefine nextM.fresh;
  endif;

  undefine nextC;
  nextC.valid := false;
  if stageC.valid & !cmove then
    nextC := stageC;
    if cread then
      if write & cconflict then
        -- the forced write took the port, so the record must read again
        nextC.fresh := false;
        undefine nextC.hit;
      else
        nextC.fresh := true;
        nextC.hit := Lookup(stageC.id);
      endif;
    endif;
  elsif hmove then
    nextC := stageH;
    nextC.fresh := true;
    nextC.hit := Lookup(stageH.id);
  endif;

  undefine nextH;
  nextH.valid := false;
  if stageH.valid & !hmove then
    nextH := stageH;
  elsif accept then
    nextH.valid := true;
    nextH.id := offer;
    nextH.watched := watch;
  endif;

  -- select loop
  cover newestvalid & exists s: slot do s < count & window[s].ready & SetOf(window[s].id) = newestkey
    & forall i: index do !window[s].hold[i] endforall endexists "newest miss holds a ready record";
  cover broadcast & responseerror "error response";
  selected := WINDOW_DEPTH;
  if outready then
    selected := Oldest();
    for s: slot do
      if s < selected & SetOf(window[s].id) = SetOf(window[selected].id) then
        error "record overtakes an older record of its set";
      endif;
    endfor;
    assert window[selected].word = window[selected].id
      "record leaves with the word of another identifier";
  endif;

  -- window update
  undefine nextwindow;
  nextcount := 0;
  for s: slot do
    if s < count & s != selected then
      nextwindow[nextcount] := window[s];
      if broadcast then
        if !window[s].ready & window[s].waitindex = tag then
          nextwindow[nextcount].ready := true;
          nextwindow[nextcount].word := tracker[tag].id;
          nextwindow[nextcount].failed := responseerror;
          undefine nextwindow[nextcount].waitindex;
        endif;
        nextwindow[nextcount].hold[tag] := false;
      endif;
      nextcount := nextcount + 1;
    endif;
  endfor;
  if mmove then
    assert nextcount < WINDOW_DEPTH "window overflow";
    nextwindow[nextcount] := entering;
    nextcount := nextcount + 1;
  endif;

  -- tracker update
  presented := Presented();
  nexttracker := tracker;
  for i: index do
    switch tracker[i].state
    case FREE:
      if allocate & allocindex = i then
        nexttracker[i].state := REQUEST;
        nexttracker[i].id := stageM.id;
      endif;
    case REQUEST:
      if presented = i & requestready then
        nexttracker[i].state := WAIT;
      endif;
    case WAIT:
      if broadcast & tag = i then
        nexttracker[i].failed := responseerror;
        if responseerror then
          nexttracker[i].state := RETIRE;
          nexttracker[i].left := RETIRE_CYCLES;
        else
          nexttracker[i].state := INSTALL;
        endif;
      endif;
    case INSTALL:
      if write & installindex = i then
        nexttracker[i].state := RETIRE;
        nexttracker[i].left := RETIRE_CYCLES;
      endif;
    case RETIRE:
      if tracker[i].left = 1 then
        undefine nexttracker[i];
        nexttracker[i].state := FREE;
      else
        nexttracker[i].left := tracker[i].left - 1;
      endif;
    endswitch;
  endfor;

  -- macro write, victim from the current valid bits
  if write then
    bank := SetOf(tracker[installindex].id);
    victim := WAYS;
    for w: way do
      if cache[bank][w].valid & cache[bank][w].tag = tracker[installindex].id then
        error "install of a tag already valid in its set";
      endif;
      if victim = WAYS & !cache[bank][w].valid then victim := w; endif;
    endfor;
    assert victim < WAYS "no invalid way for an install";
    cache[bank][victim].valid := true;
    cache[bank][victim].tag := tracker[installindex].id;
  endif;

  -- install register
  if write then
    installvalid := false;
    undefine installindex;
    undefine installwait;
  elsif installvalid then
    installwait := installwait + 1;
  endif;
  if broadcast & !responseerror then
    installvalid := true;
    installindex := tag;
    installwait := 0;
  endif;

  -- fill request port holds its entry until accepted
  if presented < TRACKER_ENTRIES & !requestready then
    requestheld := true;
    requestindex := presented;
  else
    requestheld := false;
    undefine requestindex;
  endif;

  -- newest-miss register
  if allocate then
    newestvalid := true;
    newestkey := SetOf(stageM.id);
    newestindex := allocindex;
  else
    newestvalid := false;
    undefine newestkey;
    undefine newestindex;
  endif;

  stageH := nextH;
  stageC := nextC;
  stageM := nextM;
  window := nextwindow;
  count := nextcount;
  tracker := nexttracker;
end;
endruleset;

startstate "reset"
begin
  undefine stageH;
  stageH.valid := false;
  undefine stageC;
  stageC.valid := false;
  undefine stageM;
  stageM.valid := false;
  undefine window;
  count := 0;
  for i: index do
    undefine tracker[i];
    tracker[i].state := FREE;
  endfor;
  installvalid := false;
  undefine installindex;
  undefine installwait;
  requestheld := false;
  undefine requestindex;
  newestvalid := false;
  undefine newestkey;
  undefine newestindex;
  for k: setkey do
    for w: way do
      undefine cache[k][w];
      cache[k][w].valid := false;
    endfor;
  endfor;
end;

-- ownership
invariant "one fill per identifier"
  forall i: index do forall j: index do
    i = j | tracker[i].state = FREE | tracker[j].state = FREE | tracker[i].id != tracker[j].id
  endforall endforall;

invariant "a waiting record is owned by a pending entry of its identifier"
  forall s: slot do
    s >= count | window[s].ready
    | (Pending(window[s].waitindex) & tracker[window[s].waitindex].id = window[s].id)
  endforall;

invariant "hold bits only for pending entries of the same set"
  forall s: slot do forall i: index do
    s >= count | !window[s].hold[i]
    | (Pending(i) & SetOf(tracker[i].id) = SetOf(window[s].id))
  endforall endforall;

invariant "install register names an entry in install"
  !installvalid | tracker[installindex].state = INSTALL;

-- data
invariant "no duplicate tags in a set"
  forall k: setkey do forall v: way do forall w: way do
    v = w | !cache[k][v].valid | !cache[k][w].valid | cache[k][v].tag != cache[k][w].tag
  endforall endforall endforall;

invariant "no record in the window is ready with another identifier's word"
  forall s: slot do
    s >= count | !window[s].ready | window[s].word = window[s].id
  endforall;

-- deadlock
liveness "every watched record leaves"
  !WatchedInFlight();
