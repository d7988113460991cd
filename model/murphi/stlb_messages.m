-- ============================================================================
-- stlb_messages.m
-- Message order of lookups, fills and invalidations
-- ============================================================================

-- ---------------------------------------------------------------- switches
const
  FIX_R1 : true;
  FIX_R2 : true;
  FIX_S1 : true;
  FIX_S2 : true;
  FIX_S5 : true;

-- ---------------------------------------------------------------- sizes
  REQUESTERS      : 1;
  BANKS           : 2;
  LATE_FILL_LIMIT : 2;

-- ---------------------------------------------------------------- types
type
  bank_t  : 0..BANKS-1;
  req_t   : 0..REQUESTERS-1;
  asid_t  : enum { ASID_A, ASID_B };
  size_t  : enum { SIZE_4K, SIZE_2M };
  kind_t  : enum { KIND_ADDRESS, KIND_ASID, KIND_ALL };
  ghost_t : enum { FRESH, STALE_OPEN, STALE_DONE };

  -- Page p sits in bank p. The 2 MB page holds both pages, so its splinters
  -- land in both banks. With one key per ASID and two ways a set never needs
  -- a victim, so each way is named by the ASID of the key it holds.
  entry_t : record
    valid : boolean;
    size  : size_t;
    ghost : ghost_t;
  end;

  fill_t : record
    page      : bank_t;
    asid      : asid_t;
    size      : size_t;
    drop      : boolean;
    must_drop : boolean;
    before    : boolean;
    during    : boolean;
  end;

  lookup_t : record
    stage    : enum { L_NONE, L_QUEUED, L_READ, L_RESPONSE };
    page     : bank_t;
    young    : boolean;
    captured : boolean;
    hit      : boolean;
    size     : size_t;
    ghost    : ghost_t;
    marked   : boolean;
    older    : boolean;
  end;

  sweep_t : record
    reading : boolean;
    ways    : array [asid_t] of boolean;
  end;

-- ---------------------------------------------------------------- state
var
  entry       : array [bank_t] of array [asid_t] of entry_t;
  large_held  : array [bank_t] of boolean;

  requester   : array [req_t] of enum { R_IDLE, R_WAITING };
  lookup      : array [req_t] of lookup_t;

  offer_valid : boolean;
  offer       : fill_t;
  buffer_full : boolean;
  buffer      : fill_t;
  checking    : boolean;
  stale_offer : boolean;
  probe_full  : boolean;
  probe       : fill_t;

  engine      : enum { E_IDLE, E_OPEN };
  criterion   : kind_t;
  expect      : array [bank_t] of enum { X_NONE, X_WAIT, X_DONE };
  sweep_msg   : array [bank_t] of enum { M_NONE, M_SWEEP, M_CLEAR_ALL };
  sweep       : array [bank_t] of sweep_t;
  swept_msg   : array [bank_t] of boolean;
  late_fills  : 0..LATE_FILL_LIMIT+1;

  invalidator  : enum { I_IDLE, I_REQUESTED, I_WAITING };
  request_kind : kind_t;
  done_msg     : boolean;

-- ---------------------------------------------------------------- match
-- The address invalidation names page 0 and ASID A.
function tlbi_match(kind : kind_t; page : bank_t; asid : asid_t; size : size_t) : boolean;
begin
  switch kind
  case KIND_ALL:
    return true;
  case KIND_ASID:
    return asid = ASID_A;
  case KIND_ADDRESS:
    return asid = ASID_A & (page = 0 | size = SIZE_2M);
  endswitch;
  return true;
end;

function fill_match(f : fill_t) : boolean;
begin
  return engine = E_OPEN & tlbi_match(criterion, f.page, f.asid, f.size);
end;

-- ---------------------------------------------------------------- completion terms
function clears_pending() : boolean;
begin
  return exists b : bank_t do sweep_msg[b] != M_NONE | sweep[b].reading endexists;
end;

function sweep_over() : boolean;
begin
  return forall b : bank_t do expect[b] != X_WAIT endforall;
end;

function lookups_pending() : boolean;
begin
  return exists r : req_t do
    lookup[r].stage != L_NONE &
    (FIX_R2
       ? (FIX_S2
            ? lookup[r].marked
            : lookup[r].marked & lookup[r].stage = L_READ)
       : lookup[r].older)
  endexists;
end;

function fills_pending(count_during : boolean) : boolean;
begin
  return (buffer_full & (buffer.before | (count_during & buffer.during))) |
         (probe_full & (probe.before | (count_during & probe.during)));
end;

-- Completion waits only for a matching fill that was offered and not
-- accepted at acceptance, until the port drops it. The walker holds that
-- offer, and the next drop at the port is its own.
function offer_pending() : boolean;
begin
  return FIX_S1 & stale_offer;
end;

function work_left() : boolean;
begin
  return !sweep_over() | lookups_pending() | fills_pending(false) | offer_pending();
end;

-- tlbi_done is raised as soon as its condition holds, before any other
-- event, so every event that could share its cycle is ordered after it.
function done_due() : boolean;
begin
  return engine = E_OPEN & !work_left() & (FIX_S5 | !fills_pending(true));
end;

-- The check of an accepted fill depends only on the engine, so it is taken
-- before every other step but the engine's acceptance and tlbi_done.
function settled() : boolean;
begin
  return !done_due() & !checking;
end;

-- ---------------------------------------------------------------- helpers
procedure clear_entry(b : bank_t; w : asid_t);
begin
  entry[b][w].valid := false;
  undefine entry[b][w].size;
  undefine entry[b][w].ghost;
end;

procedure mark_fill(var f : fill_t);
begin
  if tlbi_match(criterion, f.page, f.asid, f.size) then
    f.must_drop := true;
    if FIX_R1 then
      f.drop := true;
    endif;
  endif;
  f.before := true;
end;

-- ---------------------------------------------------------------- start
startstate "reset"
begin
  for b : bank_t do
    for w : asid_t do
      clear_entry(b, w);
    endfor;
    large_held[b] := false;
    expect[b]     := X_NONE;
    sweep_msg[b]  := M_NONE;
    sweep[b].reading := false;
    undefine sweep[b].ways;
    swept_msg[b]  := false;
  endfor;

  for r : req_t do
    requester[r] := R_IDLE;
    undefine lookup[r];
    lookup[r].stage := L_NONE;
  endfor;

  offer_valid := false;
  undefine offer;
  buffer_full := false;
  undefine buffer;
  checking    := false;
  stale_offer := false;
  probe_full  := false;
  undefine probe;

  engine     := E_IDLE;
  undefine criterion;
  late_fills := 0;

  invalidator := I_IDLE;
  undefine request_kind;
  done_msg    := false;
end;

-- ---------------------------------------------------------------- lookups
ruleset r : req_t; p : bank_t do
  rule "requester sends lookup"
    settled() & requester[r] = R_IDLE
  ==>
  begin
    requester[r]     := R_WAITING;
    lookup[r].stage  := L_QUEUED;
    lookup[r].page   := p;
    lookup[r].young  := engine = E_OPEN;
    lookup[r].marked := false;
    lookup[r].older  := false;
  end;
endruleset;

ruleset r : req_t do
  rule "bank reads lookup set"
    settled() & lookup[r].stage = L_QUEUED
  ==>
  var b : bank_t;
  begin
    b := lookup[r].page;
    lookup[r].hit := entry[b][ASID_A].valid;
    if lookup[r].hit then
      lookup[r].size     := entry[b][ASID_A].size;
      lookup[r].ghost    := entry[b][ASID_A].ghost;
      lookup[r].captured := engine = E_OPEN;
    endif;
    lookup[r].marked := engine = E_OPEN & clears_pending();
    lookup[r].stage  := L_READ;
  end;

  rule "bank filters lookup and sends response"
    settled() & lookup[r].stage = L_READ
  ==>
  var active : boolean;
  begin
    if lookup[r].hit then
      active := FIX_R2 ? lookup[r].captured : engine = E_OPEN;
      if active & tlbi_match(criterion, lookup[r].page, ASID_A, lookup[r].size) then
        lookup[r].hit := false;
        undefine lookup[r].size;
        undefine lookup[r].ghost;
      endif;
    endif;
    undefine lookup[r].captured;
    if !lookup[r].hit then
      undefine lookup[r].page;
      undefine lookup[r].young;
    endif;
    lookup[r].stage := L_RESPONSE;
  end;

  rule "requester receives response"
    settled() & lookup[r].stage = L_RESPONSE
  ==>
  begin
    if requester[r] != R_WAITING then
      error "response without a request";
    endif;
    if lookup[r].hit then
      if lookup[r].ghost = STALE_DONE then
        error "stale translation returned after tlbi_done";
      endif;
      if lookup[r].young & lookup[r].ghost != FRESH then
        error "lookup accepted after the invalidation hit a stale entry";
      endif;
    endif;
    requester[r] := R_IDLE;
    undefine lookup[r];
    lookup[r].stage := L_NONE;
  end;
endruleset;

-- ---------------------------------------------------------------- walker and fill port
-- A new offer comes from a walk that read the table after every acceptance
-- so far, so only its acceptance while open makes it one to drop.
ruleset p : bank_t; a : asid_t; s : size_t do
  rule "walker offers fill"
    settled() & !offer_valid & (a = ASID_A | (s = SIZE_4K & p = 1))
  ==>
  begin
    offer_valid     := true;
    offer.page      := p;
    offer.asid      := a;
    offer.size      := s;
    offer.must_drop := false;
  end;
endruleset;

rule "fill port accepts fill"
  settled() & offer_valid & !buffer_full
==>
begin
  if engine = E_OPEN & !work_left() & late_fills <= LATE_FILL_LIMIT then
    late_fills := late_fills + 1;
  endif;
  buffer_full   := true;
  buffer        := offer;
  buffer.must_drop := offer.must_drop | fill_match(offer);
  buffer.drop   := false;
  buffer.before := false;
  buffer.during := !FIX_S5 & engine = E_OPEN;
  checking      := true;
  offer_valid   := false;
  undefine offer;
end;

-- The registered compare of the check cycle drops a fill that matches the
-- invalidation open at that time.
rule "fill port checks fill"
  !done_due() & buffer_full & checking
==>
begin
  if FIX_R1 & fill_match(buffer) then
    buffer_full := false;
    undefine buffer;
    stale_offer := false;
  endif;
  checking := false;
end;

rule "fill port sends probe"
  settled() & buffer_full & !checking & !probe_full
==>
begin
  probe_full  := true;
  probe       := buffer;
  buffer_full := false;
  undefine buffer;
end;

rule "bank writes fill"
  settled() & probe_full
==>
var b : bank_t;
var target : asid_t;
begin
  b := probe.page;
  if (FIX_R1 & probe.drop) | fill_match(probe) then
    -- dropped in the bank
  else
    if probe.must_drop then
      error "fill that matched an open invalidation was written";
    endif;
    target := probe.asid;
    entry[b][target].valid := true;
    entry[b][target].size  := probe.size;
    entry[b][target].ghost := FRESH;
    if probe.size = SIZE_2M then
      large_held[b] := true;
    endif;
    if sweep[b].reading then
      sweep[b].ways[target] := false;
    endif;
  endif;
  probe_full := false;
  undefine probe;
end;

-- ---------------------------------------------------------------- invalidations
ruleset k : kind_t do
  rule "requester sends invalidation"
    !done_due() & invalidator = I_IDLE
  ==>
  begin
    invalidator  := I_REQUESTED;
    request_kind := k;
  end;
endruleset;

rule "engine accepts invalidation"
  !done_due() & invalidator = I_REQUESTED & engine = E_IDLE
==>
begin
  engine      := E_OPEN;
  criterion   := request_kind;
  invalidator := I_WAITING;
  undefine request_kind;
  late_fills  := 0;

  -- sweep plan
  for b : bank_t do
    switch criterion
    case KIND_ALL:
      sweep_msg[b] := M_CLEAR_ALL;
      expect[b]    := X_WAIT;
    case KIND_ASID:
      sweep_msg[b] := M_SWEEP;
      expect[b]    := X_WAIT;
    case KIND_ADDRESS:
      if b = 0 | large_held[b] then
        sweep_msg[b] := M_SWEEP;
        expect[b]    := X_WAIT;
      else
        expect[b]    := X_NONE;
      endif;
    endswitch;
  endfor;

  -- entries and lookups that the invalidation makes stale
  for b : bank_t do
    for w : asid_t do
      if entry[b][w].valid then
        if tlbi_match(criterion, b, w, entry[b][w].size) then
          entry[b][w].ghost := STALE_OPEN;
        endif;
      endif;
    endfor;
  endfor;
  for r : req_t do
    if lookup[r].stage != L_NONE then
      if lookup[r].stage != L_RESPONSE | lookup[r].hit then
        lookup[r].young := false;
      endif;
      lookup[r].older := !FIX_R2;
      if lookup[r].stage != L_QUEUED then
        lookup[r].marked := true;
        if lookup[r].hit then
          if tlbi_match(criterion, lookup[r].page, ASID_A, lookup[r].size) then
            lookup[r].ghost := STALE_OPEN;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- fills from walks that read the old table. A fill in its check cycle
  -- was compared before the acceptance, with nothing open.
  checking := false;
  if offer_valid then
    if tlbi_match(criterion, offer.page, offer.asid, offer.size) then
      offer.must_drop := true;
      stale_offer     := true;
    endif;
  endif;
  if buffer_full then
    mark_fill(buffer);
  endif;
  if probe_full then
    mark_fill(probe);
  endif;
end;

ruleset b : bank_t do
  rule "bank receives sweep"
    settled() & sweep_msg[b] != M_NONE
  ==>
  begin
    if sweep[b].reading then
      error "sweep while a clear is pending";
    endif;
    if sweep_msg[b] = M_CLEAR_ALL then
      for w : asid_t do
        clear_entry(b, w);
      endfor;
      large_held[b] := false;
      if swept_msg[b] then
        error "second clear acknowledge";
      endif;
      swept_msg[b] := true;
    else
      sweep[b].reading := true;
      for w : asid_t do
        sweep[b].ways[w] := entry[b][w].valid &
          tlbi_match(criterion, b, w, entry[b][w].size);
      endfor;
    endif;
    sweep_msg[b] := M_NONE;
  end;

  rule "bank clears swept ways"
    settled() & sweep[b].reading
  ==>
  begin
    for w : asid_t do
      if sweep[b].ways[w] then
        if entry[b][w].valid then
          if !tlbi_match(criterion, b, w, entry[b][w].size) then
            error "sweep cleared an entry that the invalidation does not match";
          endif;
        endif;
        clear_entry(b, w);
      endif;
    endfor;
    sweep[b].reading := false;
    undefine sweep[b].ways;
    if swept_msg[b] then
      error "second clear acknowledge";
    endif;
    swept_msg[b] := true;
  end;

  rule "engine receives clear acknowledge"
    settled() & swept_msg[b]
  ==>
  begin
    if engine != E_OPEN | expect[b] != X_WAIT then
      error "unexpected clear acknowledge";
    endif;
    expect[b]    := X_DONE;
    swept_msg[b] := false;
  end;
endruleset;

rule "engine raises tlbi_done"
  done_due()
==>
begin
  for b : bank_t do
    for w : asid_t do
      if entry[b][w].valid then
        if entry[b][w].ghost != FRESH then
          error "stale entry left valid at tlbi_done";
        endif;
      endif;
    endfor;
    expect[b] := X_NONE;
  endfor;

  for r : req_t do
    if lookup[r].stage != L_NONE then
      lookup[r].marked := false;
      lookup[r].older  := false;
      if lookup[r].stage != L_QUEUED then
        if lookup[r].hit then
          if lookup[r].ghost = STALE_OPEN then
            lookup[r].ghost := STALE_DONE;
          endif;
        endif;
      endif;
    endif;
  endfor;

  if buffer_full then
    buffer.before := false;
    buffer.during := false;
  endif;
  if probe_full then
    probe.before := false;
    probe.during := false;
  endif;

  if done_msg then
    error "tlbi_done raised twice";
  endif;
  done_msg   := true;
  engine     := E_IDLE;
  late_fills := 0;
end;

rule "requester receives tlbi_done"
  settled() & done_msg
==>
begin
  if invalidator != I_WAITING then
    error "tlbi_done without an open invalidation";
  endif;
  invalidator := I_IDLE;
  done_msg    := false;
end;

-- ---------------------------------------------------------------- properties
invariant "completion waits for no late fill stream"
  late_fills <= LATE_FILL_LIMIT;

invariant "an open invalidation has a requester waiting"
  engine = E_IDLE | invalidator = I_WAITING;

liveness "every accepted invalidation completes"
  invalidator != I_WAITING;
