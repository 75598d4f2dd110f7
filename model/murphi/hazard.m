-- Hazard ordering of the write path, one core_clk edge per rule firing.

const
  ENTRIES : 2;
  LBA_TOP : 3;
  COUNT_TOP : 2;

  -- LBA registers up to the compare (pin register and second stage)
  LOOKUP_DEPTH : 2;

  -- the compare also sees the push in the transport stage
  PUSH_BYPASS : true;

  -- the compare leaves out the entry that the retire in transport frees
  RETIRE_MASK : true;

  -- the compare is registered before the sector acts on it
  HIT_REGISTERED : true;

  -- bc_full is high while entries and pushes in flight reach ENTRIES - FULL_MARGIN
  FULL_MARGIN : 1;

  -- registers inside the band cache between bc_full and its push decision
  BC_FULL_DELAY : 0;

  PENDING_TOP : ENTRIES + 3;

type
  lba_t : 0..LBA_TOP;
  stop_t : 0..LBA_TOP + COUNT_TOP;
  count_t : 0..COUNT_TOP;
  used_t : 0..ENTRIES;
  pending_used_t : 0..PENDING_TOP;
  depth_t : 1..LOOKUP_DEPTH;
  list_size_t : 0..ENTRIES + 2;

  entry_t : record
    start : lba_t;
    stop : stop_t;
  end;

  pin_t : record
    push : boolean;
    retire : boolean;
    start : lba_t;
    count : count_t;
  end;

  transport_t : record
    push : boolean;
    retire : boolean;
    start : lba_t;
    stop : stop_t;
  end;

  pending_t : record
    start : lba_t;
    stop : stop_t;
    before_first : boolean;
  end;

var
  -- TRACKER
  table : array [0 .. ENTRIES - 1] of entry_t;
  used : used_t;
  pin : pin_t;
  transport : transport_t;
  bc_full : boolean;
  retire_empty : boolean;
  push_overflow : boolean;

  -- SECTOR LOOKUP PIPELINE
  lba_valid : array [depth_t] of boolean;
  lba_stage : array [depth_t] of lba_t;
  hit_register : boolean;
  armed : boolean;
  compared : boolean;
  hit_expected : boolean;

  -- BAND CACHE
  pending : array [0 .. PENDING_TOP - 1] of pending_t;
  pending_used : pending_used_t;
  bc_full_seen : boolean;
  retire_empty_sent : boolean;

-- HELPERS
function covers(start : lba_t; stop : stop_t; lba : lba_t) : boolean;
begin
  return start <= lba & lba < stop;
end;

function table_hit(lba : lba_t) : boolean;
begin
  for i := 0 to ENTRIES - 1 do
    if i < used then
      if covers(table[i].start, table[i].stop, lba) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Table as the lookup sees it, with the bypass and the retire mask.
function lookup_hit(lba : lba_t) : boolean;
begin
  for i := 0 to ENTRIES - 1 do
    if i < used then
      if !(RETIRE_MASK & transport.retire & i = 0) then
        if covers(table[i].start, table[i].stop, lba) then
          return true;
        endif;
      endif;
    endif;
  endfor;
  if PUSH_BYPASS & transport.push then
    if used < ENTRIES | (transport.retire & used > 0) then
      if covers(transport.start, transport.stop, lba) then
        return true;
      endif;
    endif;
  endif;
  return false;
end;

function sector_idle() : boolean;
begin
  for d : depth_t do
    if lba_valid[d] then
      return false;
    endif;
  endfor;
  return true;
end;

function in_flight() : list_size_t;
var
  total : list_size_t;
begin
  total := used;
  if pin.push then
    total := total + 1;
  endif;
  if transport.push then
    total := total + 1;
  endif;
  return total;
end;

function band_cache_may_push() : boolean;
begin
  if BC_FULL_DELAY = 0 then
    return !bc_full;
  else
    return !bc_full_seen;
  endif;
end;

-- The table with both east stages applied (retire before push, as in the
-- table write) must equal the band cache's own list of pending writes.
function table_matches_band_cache() : boolean;
var
  start : array [0 .. ENTRIES + 1] of lba_t;
  stop : array [0 .. ENTRIES + 1] of stop_t;
  size : list_size_t;
begin
  size := used;
  for i := 0 to ENTRIES - 1 do
    if i < used then
      start[i] := table[i].start;
      stop[i] := table[i].stop;
    endif;
  endfor;

  -- transport stage
  if transport.retire & size > 0 then
    for i := 0 to ENTRIES do
      if i + 1 < size then
        start[i] := start[i + 1];
        stop[i] := stop[i + 1];
      endif;
    endfor;
    size := size - 1;
  endif;
  if transport.push then
    start[size] := transport.start;
    stop[size] := transport.stop;
    size := size + 1;
  endif;

  -- pin stage
  if pin.retire & size > 0 then
    for i := 0 to ENTRIES do
      if i + 1 < size then
        start[i] := start[i + 1];
        stop[i] := stop[i + 1];
      endif;
    endfor;
    size := size - 1;
  endif;
  if pin.push then
    start[size] := pin.start;
    stop[size] := pin.start + pin.count;
    size := size + 1;
  endif;

  if size != pending_used then
    return false;
  endif;
  for i := 0 to ENTRIES + 1 do
    if i < size then
      if start[i] != pending[i].start | stop[i] != pending[i].stop then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- CORE CLOCK EDGE
-- The parameters are the values on the east and north pins in the cycle
-- before the edge. Every register takes its next value from the state
-- before the edge.
ruleset push : boolean; start : lba_t; count : count_t; retire : boolean;
        first : boolean; lba : lba_t do
  rule "core_clk edge"
    (push | (start = 0 & count = 0))
    & (first | lba = 0)
    & (!push | band_cache_may_push())
    & (!first | sector_idle())
  ==>
  var
    deciding : boolean;
    hit : boolean;
    released : boolean;
    full_next : boolean;
  begin
    -- LOOKUP
    -- The sector acts on the compare of this cycle, or of the previous one
    -- when the hit is registered.
    deciding := false;
    hit := false;
    if HIT_REGISTERED then
      if armed then
        deciding := true;
        hit := hit_register;
      endif;
    else
      if lba_valid[LOOKUP_DEPTH] then
        deciding := true;
        hit := lookup_hit(lba_stage[LOOKUP_DEPTH]);
      endif;
    endif;
    if deciding then
      if !compared then
        assert hit = hit_expected
          "first lookup differs from the writes pending at the first word's edge";
        compared := true;
      endif;
      if !hit then
        for i := 0 to PENDING_TOP - 1 do
          if i < pending_used then
            assert !(pending[i].before_first & covers(pending[i].start, pending[i].stop, lba_stage[LOOKUP_DEPTH]))
              "sector released over a write pushed at or before its first word";
          endif;
        endfor;
      endif;
    endif;
    released := deciding & !hit;

    -- HIT REGISTER
    if HIT_REGISTERED then
      if lba_valid[LOOKUP_DEPTH] & !released then
        hit_register := lookup_hit(lba_stage[LOOKUP_DEPTH]);
        armed := true;
      else
        undefine hit_register;
        armed := false;
      endif;
    endif;

    -- FULL FLAG
    full_next := in_flight() >= ENTRIES - FULL_MARGIN;

    -- TABLE WRITE
    if transport.retire then
      if used = 0 then
        retire_empty := true;
      else
        for i := 0 to ENTRIES - 2 do
          if i + 1 < used then
            table[i] := table[i + 1];
          endif;
        endfor;
        used := used - 1;
        undefine table[used];
      endif;
    endif;
    if transport.push then
      if used = ENTRIES then
        push_overflow := true;
      else
        table[used].start := transport.start;
        table[used].stop := transport.stop;
        used := used + 1;
      endif;
    endif;

    -- TRANSPORT STAGE
    transport.push := pin.push;
    transport.retire := pin.retire;
    if pin.push then
      transport.start := pin.start;
      transport.stop := pin.start + pin.count;
    else
      undefine transport.start;
      undefine transport.stop;
    endif;

    -- PIN STAGE
    pin.push := push;
    pin.retire := retire;
    if push then
      pin.start := start;
      pin.count := count;
    else
      undefine pin.start;
      undefine pin.count;
    endif;

    -- BAND CACHE LIST
    if retire then
      if pending_used = 0 then
        retire_empty_sent := true;
      else
        for i := 0 to PENDING_TOP - 2 do
          if i + 1 < pending_used then
            pending[i] := pending[i + 1];
          endif;
        endfor;
        pending_used := pending_used - 1;
        undefine pending[pending_used];
      endif;
    endif;
    if push then
      assert pending_used < PENDING_TOP "band cache list bound of the model";
      pending[pending_used].start := start;
      pending[pending_used].stop := start + count;
      pending[pending_used].before_first := false;
      pending_used := pending_used + 1;
    endif;

    -- SECTOR PIPELINE
    if released then
      lba_valid[LOOKUP_DEPTH] := false;
      undefine lba_stage[LOOKUP_DEPTH];
      compared := false;
      undefine hit_expected;
      for i := 0 to PENDING_TOP - 1 do
        if i < pending_used then
          pending[i].before_first := false;
        endif;
      endfor;
    endif;
    for d := LOOKUP_DEPTH to 2 by -1 do
      if lba_valid[d - 1] then
        lba_valid[d] := true;
        lba_stage[d] := lba_stage[d - 1];
        lba_valid[d - 1] := false;
        undefine lba_stage[d - 1];
      endif;
    endfor;
    if first then
      lba_valid[1] := true;
      lba_stage[1] := lba;
      hit_expected := false;
      for i := 0 to PENDING_TOP - 1 do
        if i < pending_used then
          pending[i].before_first := true;
          if covers(pending[i].start, pending[i].stop, lba) then
            hit_expected := true;
          endif;
        endif;
      endfor;
    endif;

    -- PORT REGISTERS
    if BC_FULL_DELAY != 0 then
      bc_full_seen := bc_full;
    endif;
    bc_full := full_next;
  end;
end;

startstate "after reset"
begin
  undefine table;
  used := 0;
  pin.push := false;
  pin.retire := false;
  undefine pin.start;
  undefine pin.count;
  transport.push := false;
  transport.retire := false;
  undefine transport.start;
  undefine transport.stop;
  bc_full := false;
  retire_empty := false;
  push_overflow := false;
  for d : depth_t do
    lba_valid[d] := false;
  endfor;
  undefine lba_stage;
  undefine hit_register;
  armed := false;
  compared := false;
  undefine hit_expected;
  undefine pending;
  pending_used := 0;
  bc_full_seen := false;
  retire_empty_sent := false;
end;

-- PROPERTIES
invariant "no push dropped while the band cache honours bc_full"
  !push_overflow;

invariant "retire frees the oldest entry and push and retire both take effect"
  table_matches_band_cache();

invariant "retire on an empty table is flagged only when the band cache sent one"
  retire_empty -> retire_empty_sent;

invariant "retire on an empty table is flagged once it reaches the table"
  (retire_empty_sent & !pin.retire & !transport.retire) -> retire_empty;

liveness "a stalled sector is released"
  !lba_valid[LOOKUP_DEPTH];
