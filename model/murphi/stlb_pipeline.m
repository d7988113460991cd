-- ============================================================================
-- stlb_pipeline.m
-- Cycle model of one bank and the invalidation engine
-- ============================================================================

-- ---------------------------------------------------------------- switches
const
  FIX_R1 : true;
  FIX_R2 : true;
  FIX_S1 : true;
  FIX_S2 : true;
  FIX_S5 : true;
  FIX_M1 : true;
  FIX_M2 : true;

-- ---------------------------------------------------------------- sizes
  SETS            : 2;
  LAG_LIMIT       : 1;
  FILL_WAIT_LIMIT : 2;
  DONE_BOUND      : 12;
  AGE_NONE        : 6;

-- ---------------------------------------------------------------- types
type
  set_t     : 0..SETS-1;
  pointer_t : 0..SETS;
  asid_t    : enum { ASID_A, ASID_B };
  size_t    : enum { SIZE_4K, SIZE_2M };
  kind_t    : enum { KIND_ADDRESS, KIND_ASID, KIND_ALL };
  ghost_t   : enum { FRESH, STALE_OPEN, STALE_DONE };
  age_t     : 1..AGE_NONE;

  lookup_in_t : enum { LOOK_NONE, LOOK_OTHER, LOOK_SET0, LOOK_SET1 };
  fill_in_t   : enum { FILL_NONE, FILL_A4K_0, FILL_A4K_1, FILL_A2M_0, FILL_A2M_1, FILL_B4K_1 };
  tlbi_in_t   : enum { TLBI_NONE, TLBI_ADDRESS, TLBI_ASID, TLBI_ALL };
  slot_t      : enum { SLOT_IDLE, SLOT_WRITE, SLOT_SWEEP, SLOT_PROBE, SLOT_LOOKUP };

  -- Both keys of a set share one tag, and each way is named by the ASID of
  -- the key it holds. The 2 MB page covers both sets.
  entry_t : record
    valid : boolean;
    size  : size_t;
    stale : boolean;
  end;

  fill_t : record
    set       : set_t;
    asid      : asid_t;
    size      : size_t;
    must_drop : boolean;
    drop      : boolean;
    before    : boolean;
    during    : boolean;
  end;

  bank_fill_t : record
    stage : 0..3;
    fill  : fill_t;
  end;

  -- fields of an offer that the port's compare reads
  offer_key_t : record
    set  : set_t;
    asid : asid_t;
    size : size_t;
  end;

  sweep_stage_t : record
    valid : boolean;
    set   : set_t;
    mask  : array [asid_t] of boolean;
  end;

  -- One lookup is followed through the pipeline. Other lookups take slots
  -- and count for completion, but their results are not followed.
  observed_t : record
    age      : 0..5;
    set      : set_t;
    captured : boolean;
    young    : boolean;
    hit      : boolean;
    size     : size_t;
    ghost    : ghost_t;
  end;

-- ---------------------------------------------------------------- state
var
  entry       : array [set_t] of array [asid_t] of entry_t;
  large_held  : boolean;

  offer_valid : boolean;
  offer       : fill_t;
  offer_q_ok  : boolean;
  offer_q     : offer_key_t;
  open_last   : boolean;
  buffer_full : boolean;
  buffer      : fill_t;
  checking    : boolean;
  fill_wait   : 0..FILL_WAIT_LIMIT;
  bank_fill   : bank_fill_t;

  sweep_read  : sweep_stage_t;
  sweep_match : sweep_stage_t;
  sweep_clear : sweep_stage_t;

  -- Ages count cycles since a lookup was at the bank pins, so age 1 is its
  -- C2 read and age 5 its response at C6. The ages kept are those of the
  -- youngest lookup, marked lookup and older lookup in flight.
  observed    : observed_t;
  lookup_age  : age_t;
  marked_age  : age_t;
  older_age   : age_t;

  open        : boolean;
  criterion   : kind_t;
  sweep_next  : pointer_t;
  sweep_last  : set_t;
  lag         : 0..LAG_LIMIT;
  clear_pulse : boolean;
  done_q      : boolean;
  first_open  : boolean;
  stale_offer : boolean;
  wait        : 0..DONE_BOUND+1;

-- ---------------------------------------------------------------- match
-- The address invalidation names set 0 and ASID A.
function tlbi_match(kind : kind_t; set : set_t; asid : asid_t; size : size_t) : boolean;
begin
  switch kind
  case KIND_ALL:
    return true;
  case KIND_ASID:
    return asid = ASID_A;
  case KIND_ADDRESS:
    return asid = ASID_A & (set = 0 | size = SIZE_2M);
  endswitch;
  return true;
end;

function fill_match(f : fill_t) : boolean;
begin
  return open & tlbi_match(criterion, f.set, f.asid, f.size);
end;

-- The port compares the offer of the cycle before, from its register, with
-- the criterion while tlbi_open (a+1 through the tlbi_done cycle) is high or
-- was high in the cycle before.
function offer_hit() : boolean;
begin
  return offer_q_ok & (open | done_q | open_last) &
         tlbi_match(criterion, offer_q.set, offer_q.asid, offer_q.size);
end;

-- ---------------------------------------------------------------- inputs
function fill_of(i : fill_in_t) : fill_t;
var f : fill_t;
begin
  undefine f;
  f.set  := (i = FILL_A4K_0 | i = FILL_A2M_0) ? 0 : 1;
  f.asid := (i = FILL_B4K_1) ? ASID_B : ASID_A;
  f.size := (i = FILL_A2M_0 | i = FILL_A2M_1) ? SIZE_2M : SIZE_4K;
  return f;
end;

function kind_of(i : tlbi_in_t) : kind_t;
begin
  switch i
  case TLBI_ADDRESS:
    return KIND_ADDRESS;
  case TLBI_ASID:
    return KIND_ASID;
  else
    return KIND_ALL;
  endswitch;
end;

-- ---------------------------------------------------------------- engine terms
function sweep_over() : boolean;
begin
  if criterion = KIND_ALL then
    return !clear_pulse;
  endif;
  if first_open then
    return false;
  endif;
  return sweep_next > sweep_last & !sweep_read.valid & !sweep_match.valid & !sweep_clear.valid;
end;

function fill_blocks(f : fill_t) : boolean;
begin
  return f.before | (!FIX_S5 & f.during);
end;

function done_condition() : boolean;
begin
  if !open | !sweep_over() then
    return false;
  endif;

  -- lookups
  if FIX_R2 then
    if FIX_S2 then
      if marked_age < 5 then
        return false;
      endif;
    else
      if marked_age < 3 then
        return false;
      endif;
    endif;
  else
    if older_age < 5 then
      return false;
    endif;
  endif;

  -- fills held before the invalidation opened
  if buffer_full then
    if fill_blocks(buffer) then
      return false;
    endif;
  endif;
  if bank_fill.stage = 1 | bank_fill.stage = 2 then
    if fill_blocks(bank_fill.fill) then
      return false;
    endif;
  endif;

  -- matching offer of the acceptance cycle, until the port drops it
  if FIX_S1 & stale_offer then
    return false;
  endif;
  return true;
end;

-- ---------------------------------------------------------------- arbiter
-- A fill is not offered to the arbiter in its check cycle.
function probe_wants() : boolean;
begin
  return buffer_full & !checking & bank_fill.stage != 1 & bank_fill.stage != 2;
end;

function sweep_wants() : boolean;
begin
  return open & !first_open & criterion != KIND_ALL & sweep_next <= sweep_last;
end;

-- A lookup may go ahead of a waiting probe until the probe has been passed
-- over FILL_WAIT_LIMIT times.
function slot_of(lookup : boolean; lookup_first : boolean) : slot_t;
begin
  if bank_fill.stage = 2 then
    return SLOT_WRITE;
  endif;
  if sweep_wants() & lag = LAG_LIMIT then
    return SLOT_SWEEP;
  endif;
  if probe_wants() then
    if lookup & lookup_first & fill_wait < FILL_WAIT_LIMIT then
      return SLOT_LOOKUP;
    endif;
    return SLOT_PROBE;
  endif;
  if lookup then
    return SLOT_LOOKUP;
  endif;
  if sweep_wants() then
    return SLOT_SWEEP;
  endif;
  return SLOT_IDLE;
end;

function contested() : boolean;
begin
  return bank_fill.stage != 2 & !(sweep_wants() & lag = LAG_LIMIT) &
         probe_wants() & fill_wait < FILL_WAIT_LIMIT;
end;

-- ---------------------------------------------------------------- helpers
procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.size;
  undefine e.stale;
end;

procedure clear_stage(var s : sweep_stage_t);
begin
  s.valid := false;
  undefine s.set;
  undefine s.mask;
end;

procedure mark_fill(var f : fill_t; kind : kind_t; held : boolean);
begin
  if tlbi_match(kind, f.set, f.asid, f.size) then
    f.must_drop := true;
  endif;
  if held then
    f.before := true;
  endif;
end;

function age_after(age : age_t) : age_t;
begin
  return age = AGE_NONE ? AGE_NONE : age + 1;
end;

-- ---------------------------------------------------------------- one clock cycle
procedure cycle(lookup_in : lookup_in_t; fill_in : fill_in_t; tlbi_in : tlbi_in_t; lookup_first : boolean);
var slot             : slot_t;
var accept           : boolean;
var done_now         : boolean;
var over_now         : boolean;
var next_open        : boolean;
var next_kind        : kind_t;
var next_entry       : array [set_t] of array [asid_t] of entry_t;
var next_large       : boolean;
var next_offer_valid : boolean;
var next_offer       : fill_t;
var next_offer_q_ok  : boolean;
var next_offer_q     : offer_key_t;
var next_buffer_full : boolean;
var next_buffer      : fill_t;
var next_checking    : boolean;
var hit_now          : boolean;
var port_drop        : boolean;
var loaded           : boolean;
var next_bank        : bank_fill_t;
var next_read        : sweep_stage_t;
var next_match       : sweep_stage_t;
var next_clear       : sweep_stage_t;
var next_observed    : observed_t;
var next_lookup      : age_t;
var next_marked      : age_t;
var next_older       : age_t;
var drop_final       : boolean;
var forward          : boolean;
var written          : boolean;
var written_set      : set_t;
var written_way      : asid_t;
var active           : boolean;
begin
  slot     := slot_of(lookup_in != LOOK_NONE, lookup_first);
  accept   := tlbi_in != TLBI_NONE;
  done_now := done_condition();
  over_now := open & sweep_over();
  hit_now  := offer_hit();

  -- engine state of the next cycle
  next_open := open;
  undefine next_kind;
  if !isundefined(criterion) then
    next_kind := criterion;
  endif;
  if accept then
    next_open := true;
    next_kind := kind_of(tlbi_in);
  elsif done_now then
    next_open := false;
  endif;

  next_entry := entry;
  next_large := large_held;
  written    := false;
  undefine written_set;
  undefine written_way;

  -- walker offer, held until accepted. A new offer comes from a walk that
  -- read the table after every acceptance so far.
  next_offer_valid := offer_valid;
  next_offer       := offer;
  if fill_in != FILL_NONE then
    next_offer_valid     := true;
    next_offer           := fill_of(fill_in);
    next_offer.must_drop := false;
    next_offer.drop      := false;
  endif;

  -- offer register, loaded from the walker pins of this cycle
  next_offer_q_ok := next_offer_valid;
  undefine next_offer_q;
  if next_offer_valid then
    next_offer_q.set  := next_offer.set;
    next_offer_q.asid := next_offer.asid;
    next_offer_q.size := next_offer.size;
  endif;

  -- fill buffer, the check cycle drops a fill that the offer register
  -- matches, and a checked fill waits for its probe
  next_buffer_full := buffer_full;
  next_buffer      := buffer;
  next_checking    := false;
  port_drop        := false;
  if buffer_full then
    if checking then
      if FIX_R1 & FIX_M1 & hit_now then
        next_buffer_full := false;
        undefine next_buffer;
        port_drop        := true;
      endif;
    elsif slot = SLOT_PROBE then
      next_buffer_full := false;
      undefine next_buffer;
    endif;
  endif;

  -- fill port, ready is high while the buffer is empty. A matching fill
  -- accepted from a+1 through the tlbi_done cycle must not be written, and
  -- one accepted in a is marked with the acceptance below.
  loaded := next_offer_valid & !buffer_full;
  if loaded then
    next_buffer_full   := true;
    next_buffer        := next_offer;
    next_buffer.drop   := false;
    next_buffer.before := false;
    next_buffer.during := !FIX_S5 & open;
    if (open | done_q) & tlbi_match(criterion, next_offer.set, next_offer.asid, next_offer.size) then
      next_buffer.must_drop := true;
    endif;
    next_checking      := true;
    next_offer_valid   := false;
    undefine next_offer;
  endif;

  if slot = SLOT_PROBE then
    fill_wait := 0;
  elsif buffer_full & probe_wants() & slot = SLOT_LOOKUP then
    fill_wait := fill_wait + 1;
  elsif !next_buffer_full then
    fill_wait := 0;
  endif;

  -- bank fill pipeline, the drop bit is compared in every cycle
  undefine next_bank;
  next_bank.stage := 0;
  if bank_fill.stage = 1 | bank_fill.stage = 2 then
    next_bank := bank_fill;
    next_bank.stage := bank_fill.stage + 1;
    if FIX_R1 & fill_match(bank_fill.fill) then
      next_bank.fill.drop := true;
    endif;
  elsif bank_fill.stage = 3 then
    if FIX_R1 then
      drop_final := bank_fill.fill.drop | fill_match(bank_fill.fill);
    else
      drop_final := fill_match(bank_fill.fill);
    endif;
    if !drop_final then
      if bank_fill.fill.must_drop then
        error "fill that matched an open invalidation was written";
      endif;
      if sweep_read.valid then
        error "sweep read and fill write in one cycle";
      endif;
      written     := true;
      written_set := bank_fill.fill.set;
      written_way := bank_fill.fill.asid;
      next_entry[written_set][written_way].valid := true;
      next_entry[written_set][written_way].size  := bank_fill.fill.size;
      next_entry[written_set][written_way].stale := false;
      if bank_fill.fill.size = SIZE_2M then
        next_large := true;
      endif;
    endif;
  endif;
  if slot = SLOT_PROBE then
    next_bank.stage := 1;
    next_bank.fill  := buffer;
  endif;

  -- sweep pipeline, a way written after the read is skipped
  next_match := sweep_read;
  if sweep_read.valid then
    for w : asid_t do
      next_match.mask[w] := entry[sweep_read.set][w].valid &
        tlbi_match(criterion, sweep_read.set, w, entry[sweep_read.set][w].size);
    endfor;
  endif;
  next_clear := sweep_match;
  if sweep_match.valid & written then
    if sweep_match.set = written_set then
      next_clear.mask[written_way] := false;
    endif;
  endif;
  if sweep_clear.valid then
    for w : asid_t do
      if sweep_clear.mask[w] then
        if !(written & sweep_clear.set = written_set & written_way = w) then
          if entry[sweep_clear.set][w].valid then
            if !tlbi_match(criterion, sweep_clear.set, w, entry[sweep_clear.set][w].size) then
              error "sweep cleared an entry that the invalidation does not match";
            endif;
          endif;
          clear_entry(next_entry[sweep_clear.set][w]);
        endif;
      endif;
    endfor;
  endif;
  clear_stage(next_read);
  if slot = SLOT_SWEEP then
    next_read.valid := true;
    next_read.set   := sweep_next;
    undefine next_read.mask;
  endif;

  -- invalidate-all clears every valid flop at the end of its pulse
  if clear_pulse then
    for s : set_t do
      for w : asid_t do
        clear_entry(next_entry[s][w]);
      endfor;
    endfor;
    next_large := false;
  endif;

  -- observed lookup
  next_observed := observed;
  if observed.age = 1 then
    -- read in C2, a fill written in this lookup's C3 is forwarded
    forward := false;
    if bank_fill.stage = 2 then
      if bank_fill.fill.set = observed.set & bank_fill.fill.asid = ASID_A then
        if FIX_R1 then
          forward := !(bank_fill.fill.drop | fill_match(bank_fill.fill) |
                       (next_open & tlbi_match(next_kind, bank_fill.fill.set, ASID_A, bank_fill.fill.size)));
        else
          forward := !(next_open & tlbi_match(next_kind, bank_fill.fill.set, ASID_A, bank_fill.fill.size));
        endif;
      endif;
    endif;
    next_observed.captured := open;
    next_observed.young    := open;
    if forward then
      next_observed.hit   := true;
      next_observed.size  := bank_fill.fill.size;
      next_observed.ghost := bank_fill.fill.must_drop ? STALE_OPEN : FRESH;
    else
      next_observed.hit := entry[observed.set][ASID_A].valid;
      if next_observed.hit then
        next_observed.size  := entry[observed.set][ASID_A].size;
        next_observed.ghost := entry[observed.set][ASID_A].stale ? STALE_OPEN : FRESH;
      endif;
    endif;
    if !next_observed.hit then
      undefine next_observed.captured;
      undefine next_observed.young;
    endif;
  elsif observed.age = 3 then
    -- filter in C4
    if observed.hit then
      active := FIX_R2 ? observed.captured : open;
      if active then
        if tlbi_match(criterion, observed.set, ASID_A, observed.size) then
          next_observed.hit := false;
          undefine next_observed.captured;
          undefine next_observed.young;
          undefine next_observed.size;
          undefine next_observed.ghost;
        endif;
      endif;
    endif;
  elsif observed.age = 5 then
    -- response at C6
    if observed.hit then
      if observed.ghost = STALE_DONE then
        error "stale translation returned after tlbi_done";
      endif;
      if observed.young & observed.ghost != FRESH then
        error "lookup that read after acceptance hit a stale entry";
      endif;
    endif;
    undefine next_observed;
    next_observed.age := 0;
  endif;
  if observed.age != 0 & observed.age != 5 then
    next_observed.age := observed.age + 1;
  endif;
  if slot = SLOT_LOOKUP & lookup_in != LOOK_OTHER then
    undefine next_observed;
    next_observed.age := 1;
    next_observed.set := (lookup_in = LOOK_SET0) ? 0 : 1;
  endif;

  -- ages of the youngest lookup, marked lookup and older lookup
  next_lookup := (slot = SLOT_LOOKUP) ? 1 : age_after(lookup_age);
  next_marked := age_after(marked_age);
  next_older  := age_after(older_age);
  if lookup_age = 1 & open & !over_now then
    next_marked := 2;
  endif;

  -- engine
  if accept then
    criterion   := next_kind;
    clear_pulse := criterion = KIND_ALL;
    wait        := 0;
    if !FIX_M2 then
      sweep_last := (criterion = KIND_ADDRESS & !large_held) ? 0 : SETS-1;
    endif;

    -- state that the invalidation makes stale
    for s : set_t do
      for w : asid_t do
        if next_entry[s][w].valid then
          if tlbi_match(criterion, s, w, next_entry[s][w].size) then
            next_entry[s][w].stale := true;
          endif;
        endif;
      endfor;
    endfor;
    if next_observed.age >= 2 then
      if next_observed.hit then
        next_observed.young := false;
        if tlbi_match(criterion, next_observed.set, ASID_A, next_observed.size) then
          if next_observed.ghost = FRESH then
            next_observed.ghost := STALE_OPEN;
          endif;
        endif;
      endif;
    endif;
    if next_offer_valid then
      mark_fill(next_offer, criterion, false);
    endif;
    if next_buffer_full then
      mark_fill(next_buffer, criterion, !loaded);
    endif;
    if next_bank.stage != 0 then
      mark_fill(next_bank.fill, criterion, true);
    endif;
    next_marked := next_lookup;
    next_older  := FIX_R2 ? AGE_NONE : next_lookup;
  elsif done_now then
    for s : set_t do
      for w : asid_t do
        if next_entry[s][w].valid then
          if next_entry[s][w].stale then
            error "stale entry left valid at tlbi_done";
          endif;
        endif;
      endfor;
    endfor;
    if next_observed.age >= 2 then
      if next_observed.hit then
        if next_observed.ghost = STALE_OPEN then
          next_observed.ghost := STALE_DONE;
        endif;
      endif;
    endif;
    if next_buffer_full then
      next_buffer.before := false;
      next_buffer.during := false;
    endif;
    if next_bank.stage != 0 then
      next_bank.fill.before := false;
      next_bank.fill.during := false;
    endif;
    next_marked := AGE_NONE;
    next_older  := AGE_NONE;
    undefine sweep_next;
    undefine sweep_last;
    undefine lag;
    clear_pulse := false;
    wait        := 0;
  elsif first_open then
    -- The sweep starts in a+1 from the criterion registers and the
    -- large_held flag of that cycle, so a splinter written at the
    -- acceptance edge is swept. Its first read comes in a+2 at the earliest.
    sweep_next  := (criterion = KIND_ALL) ? SETS : 0;
    if FIX_M2 then
      sweep_last := (criterion = KIND_ADDRESS & !large_held) ? 0 : SETS-1;
    endif;
    lag         := 0;
    clear_pulse := false;
    wait        := wait + 1;
  elsif open then
    if slot = SLOT_SWEEP then
      sweep_next := sweep_next + 1;
      lag        := 0;
    elsif !sweep_wants() then
      lag := 0;
    elsif lag < LAG_LIMIT then
      lag := lag + 1;
    endif;
    clear_pulse := false;
    if wait <= DONE_BOUND then
      wait := wait + 1;
    endif;
  endif;
  if !next_open then
    next_marked := AGE_NONE;
    next_older  := AGE_NONE;
  endif;
  -- The flag is set in a+1 from the hit on the offer of a, unless the port
  -- drops that fill then, and cleared by the next drop at the port.
  stale_offer := ((first_open & hit_now) | stale_offer) & !port_drop;
  first_open  := accept;
  open_last   := open | done_q;
  done_q      := done_now;
  open        := next_open;

  entry       := next_entry;
  large_held  := next_large;
  offer_valid := next_offer_valid;
  offer       := next_offer;
  offer_q_ok  := next_offer_q_ok;
  offer_q     := next_offer_q;
  buffer_full := next_buffer_full;
  buffer      := next_buffer;
  checking    := next_checking;
  bank_fill   := next_bank;
  sweep_read  := next_read;
  sweep_match := next_match;
  sweep_clear := next_clear;
  observed    := next_observed;
  lookup_age  := next_lookup;
  marked_age  := next_marked;
  older_age   := next_older;
end;

-- ---------------------------------------------------------------- start
startstate "reset"
begin
  for s : set_t do
    for w : asid_t do
      clear_entry(entry[s][w]);
    endfor;
  endfor;
  large_held  := false;

  offer_valid := false;
  undefine offer;
  offer_q_ok  := false;
  undefine offer_q;
  open_last   := false;
  buffer_full := false;
  undefine buffer;
  checking    := false;
  fill_wait   := 0;
  undefine bank_fill;
  bank_fill.stage := 0;

  clear_stage(sweep_read);
  clear_stage(sweep_match);
  clear_stage(sweep_clear);

  undefine observed;
  observed.age := 0;
  lookup_age := AGE_NONE;
  marked_age := AGE_NONE;
  older_age  := AGE_NONE;

  open        := false;
  undefine criterion;
  undefine sweep_next;
  undefine sweep_last;
  undefine lag;
  clear_pulse := false;
  done_q      := false;
  first_open  := false;
  stale_offer := false;
  wait        := 0;
end;

-- ---------------------------------------------------------------- clock
-- The walker may offer a new fill in any cycle in which none is waiting, so
-- matching fills can follow each other without end.
ruleset lookup_in : lookup_in_t; fill_in : fill_in_t; tlbi_in : tlbi_in_t; lookup_first : boolean do
  rule "clock"
    (fill_in = FILL_NONE | !offer_valid) &
    (tlbi_in = TLBI_NONE | (!open & !done_q)) &
    (lookup_in = LOOK_NONE | lookup_in = LOOK_OTHER | observed.age = 0) &
    (lookup_in = LOOK_NONE | slot_of(true, lookup_first) = SLOT_LOOKUP) &
    (!lookup_first | (lookup_in != LOOK_NONE & contested()))
  ==>
  begin
    cycle(lookup_in, fill_in, tlbi_in, lookup_first);
  end;
endruleset;

-- ---------------------------------------------------------------- properties
-- The bound holds under every input sequence, so it also shows that every
-- accepted invalidation completes.
invariant "invalidation completes within the bound"
  wait <= DONE_BOUND;
