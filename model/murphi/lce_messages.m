-- ------------------------------------------------------------------
-- lce_messages.m   slice, engine and fabric message protocol
-- ------------------------------------------------------------------

-- Two lines, each alone in its own region, and both regions in the one
-- metadata set, which has a single way here so that they evict each other.
-- A line has two bytes of one bit, and a sector is one byte.

-- ------------------------------------------------------------------
-- sizes and switches
-- ------------------------------------------------------------------

const
  BYTE_COUNT         : 2;
  OP_COUNT           : 2;
  MERGE_COUNT        : 1;
  ORT_COUNT          : 2;
  SLICE_ID_COUNT     : 1;
  UNDEFINED          : 2;

  -- repeated-value encoding, which writes one of the two sectors
  REPEATED_CODE      : false;

  -- core reset of the engine and both link partners
  CORE_RESET         : false;
  PARTIAL_LOW        : 0;       -- lowest value a partial store writes

  -- fault variants, each off by default
  FAULT_NO_LINE_HOLD : false;   -- only the merge-entry hold of the first plan
  FAULT_JOIN_ANY     : false;   -- a partial store joins any open entry
  FAULT_VICTIM_HITS  : false;   -- no filling flag, the victim still hits
  FAULT_MISS_IN_COMP : false;   -- a full store waits for its miss in the compressor
  FAULT_KEEP_RETURNS : false;   -- the fabric keeps its read returns through a reset

-- ------------------------------------------------------------------
-- types
-- ------------------------------------------------------------------

type
  Line       : scalarset(2);
  OrtId      : scalarset(ORT_COUNT);
  OrtCount   : 0..ORT_COUNT;
  SliceId    : scalarset(SLICE_ID_COUNT);
  ByteIndex  : 0..BYTE_COUNT-1;
  Value      : 0..1;
  Expect     : 0..UNDEFINED;
  LineData   : array [ByteIndex] of Value;
  Mask       : array [ByteIndex] of boolean;
  ExpectLine : array [ByteIndex] of Expect;
  Code       : enum { UNCOMPRESSED, ZERO, REPEATED };

  OpIndex    : 0..OP_COUNT-1;
  OpCount    : 0..OP_COUNT;
  OpKind     : enum { READ, FULL_STORE, PARTIAL_STORE };
  OpPhase    : enum { LOOKUP, ISSUE, FETCH, OPEN, COMPRESS };

  -- one request from its acceptance until it has issued east and written state
  Op : record
    kind       : OpKind;
    line       : Line;
    phase      : OpPhase;
    data       : LineData;
    mask       : Mask;
    slice_id   : SliceId;
    code       : Code;
    state_done : boolean;
  end;

  Destination : enum { TO_SLICE, TO_MERGE, TO_META };

  OrtEntry : record
    busy     : boolean;
    dest     : Destination;
    line     : Line;
    slice_id : SliceId;
    code     : Code;
  end;

  MetaWay : record
    valid       : boolean;
    region      : Line;
    code        : Code;
    dirty       : boolean;
    filling     : boolean;
    fill_region : Line;
    fill_issued : boolean;
  end;

  WriteBack : record
    pending : boolean;
    region  : Line;
    code    : Code;
  end;

  RequestKind : enum { READ_DATA, READ_META, WRITE_DATA, WRITE_META };

  FabricReturn : record
    valid   : boolean;
    is_meta : boolean;
    code    : Code;
    data    : LineData;
  end;

  SliceRead : record
    busy : boolean;
    line : Line;
    data : ExpectLine;
  end;

  WestReturn : record
    valid    : boolean;
    slice_id : SliceId;
    data     : LineData;
  end;

-- ------------------------------------------------------------------
-- state
-- ------------------------------------------------------------------

var
  -- slice
  ghost          : array [Line] of ExpectLine;
  slice_read     : array [SliceId] of SliceRead;

  -- engine
  sweeping       : boolean;
  ops            : array [OpIndex] of Op;
  op_count       : OpCount;
  ort            : array [OrtId] of OrtEntry;
  way            : MetaWay;
  write_back     : WriteBack;
  west_return    : WestReturn;

  -- fabric
  fabric_return  : array [OrtId] of FabricReturn;
  return_valid   : boolean;
  return_id      : OrtId;
  memory_data    : array [Line] of LineData;
  memory_code    : array [Line] of Code;

-- ------------------------------------------------------------------
-- encodings
-- ------------------------------------------------------------------

function encode(data : LineData) : Code;
begin
  if data[0] = 0 & data[1] = 0 then
    return ZERO;
  elsif REPEATED_CODE & data[0] = data[1] then
    return REPEATED;
  end;
  return UNCOMPRESSED;
end;

function decode(code : Code; stored : LineData) : LineData;
var result : LineData;
begin
  switch code
  case UNCOMPRESSED:
    result := stored;
  case ZERO:
    result[0] := 0;
    result[1] := 0;
  case REPEATED:
    result[0] := stored[0];
    result[1] := stored[0];
  end;
  return result;
end;

-- only the sectors of the encoding are kept, the rest is undefined
function sectors_of(code : Code; data : LineData) : LineData;
var result : LineData;
begin
  result := data;
  if code = REPEATED then
    undefine result[1];
  elsif code = ZERO then
    undefine result;
  end;
  return result;
end;

-- ------------------------------------------------------------------
-- engine helpers
-- ------------------------------------------------------------------

function is_store(kind : OpKind) : boolean;
begin
  return kind != READ;
end;

function is_merge_entry(i : OpIndex) : boolean;
begin
  return ops[i].kind = PARTIAL_STORE & ops[i].phase != LOOKUP;
end;

function merge_entries() : OpCount;
var count : OpCount;
begin
  count := 0;
  for i : OpIndex do
    if i < op_count & is_merge_entry(i) then
      count := count + 1;
    end;
  end;
  return count;
end;

function holds_compressor(i : OpIndex) : boolean;
begin
  if ops[i].phase = COMPRESS then
    return true;
  end;
  return FAULT_MISS_IN_COMP & ops[i].kind = FULL_STORE & ops[i].phase = LOOKUP &
         !exists j : OpIndex do
            j < i & ops[j].kind = FULL_STORE & ops[j].phase = LOOKUP
          end;
end;

function compressor_busy() : boolean;
begin
  return exists i : OpIndex do i < op_count & holds_compressor(i) end;
end;

function compressor_free_for(i : OpIndex) : boolean;
begin
  return !exists j : OpIndex do j < op_count & j != i & holds_compressor(j) end;
end;

-- same-line hold before the lookup
function held(i : OpIndex) : boolean;
begin
  if FAULT_NO_LINE_HOLD then
    return (ops[i].kind != PARTIAL_STORE) &
           exists j : OpIndex do
             j < i & ops[j].line = ops[i].line & is_merge_entry(j)
           end;
  end;
  return exists j : OpIndex do
           j < i & ops[j].line = ops[i].line &
           (is_store(ops[j].kind) | is_store(ops[i].kind))
         end;
end;

-- a partial store may join an open entry only when nothing younger
-- to that line waits behind it
function join_index(line : Line) : OpCount;
begin
  for i : OpIndex do
    if i < op_count & ops[i].kind = PARTIAL_STORE & ops[i].line = line &
       (ops[i].phase = FETCH | ops[i].phase = OPEN) then
      if FAULT_JOIN_ANY |
         !exists j : OpIndex do i < j & j < op_count & ops[j].line = line end then
        return i;
      end;
    end;
  end;
  return OP_COUNT;
end;

function hits(region : Line) : boolean;
begin
  return way.valid & way.region = region & (!way.filling | FAULT_VICTIM_HITS);
end;

function update_pending(region : Line) : boolean;
begin
  return exists i : OpIndex do
           i < op_count & ops[i].line = region &
           (ops[i].phase = COMPRESS | is_merge_entry(i))
         end;
end;

function west_ready() : boolean;
begin
  return !sweeping & op_count < OP_COUNT;
end;

procedure push_op(kind : OpKind; line : Line);
begin
  undefine ops[op_count];
  ops[op_count].kind := kind;
  ops[op_count].line := line;
  ops[op_count].phase := LOOKUP;
  op_count := op_count + 1;
end;

procedure remove_op(i : OpIndex);
begin
  for j : OpIndex do
    if j >= i & j + 1 < op_count then
      ops[j] := ops[j + 1];
    end;
  end;
  op_count := op_count - 1;
  undefine ops[op_count];
end;

-- The fabric takes a request in the cycle it is issued and serializes it
-- then, which keeps the order per address. Its read returns still leave in
-- any order. A write's e_wd beats go with its e_req.
procedure send_request(kind : RequestKind; line : Line; id : OrtId; code : Code;
                       data : LineData);
begin
  switch kind
  case WRITE_DATA:
    memory_data[line][0] := data[0];
    if code = UNCOMPRESSED then
      memory_data[line][1] := data[1];
    end;
  case WRITE_META:
    memory_code[line] := code;
  case READ_DATA:
    fabric_return[id].valid := true;
    fabric_return[id].is_meta := false;
    fabric_return[id].data := memory_data[line];
  case READ_META:
    fabric_return[id].valid := true;
    fabric_return[id].is_meta := true;
    fabric_return[id].code := memory_code[line];
  end;
end;


-- ------------------------------------------------------------------
-- fabric helpers
-- ------------------------------------------------------------------

function quiescent() : boolean;
begin
  return op_count = 0 &
         !return_valid & !west_return.valid &
         !write_back.pending & !way.filling &
         (forall id : OrtId do !ort[id].busy & !fabric_return[id].valid end) &
         (forall s : SliceId do !slice_read[s].busy end);
end;

-- ------------------------------------------------------------------
-- start
-- ------------------------------------------------------------------

procedure clear_engine(keep_returns : boolean);
begin
  undefine ops;
  op_count := 0;
  for id : OrtId do
    undefine ort[id];
    ort[id].busy := false;
    if !keep_returns then
      undefine fabric_return[id];
      fabric_return[id].valid := false;
    end;
  end;
  undefine way;
  way.valid := false;
  way.filling := false;
  undefine write_back;
  write_back.pending := false;
  undefine west_return;
  west_return.valid := false;
  if !keep_returns then
    return_valid := false;
    undefine return_id;
  end;
  for s : SliceId do
    undefine slice_read[s];
    slice_read[s].busy := false;
  end;
end;

startstate "cleared memory"
begin
  clear_engine(false);
  sweeping := false;
  for l : Line do
    for b : ByteIndex do
      memory_data[l][b] := 0;
      ghost[l][b] := 0;
    end;
    memory_code[l] := UNCOMPRESSED;
  end;
end;

-- ------------------------------------------------------------------
-- slice
-- ------------------------------------------------------------------

ruleset line : Line; low : Value; high : Value do
  rule "slice full store"
    west_ready()
  ==>
  begin
    push_op(FULL_STORE, line);
    ops[op_count - 1].data[0] := low;
    ops[op_count - 1].data[1] := high;
    ghost[line][0] := low;
    ghost[line][1] := high;
  end;
end;

ruleset line : Line; b : ByteIndex; v : PARTIAL_LOW..1 do
  rule "slice partial store"
    !sweeping & (join_index(line) < OP_COUNT | op_count < OP_COUNT)
  ==>
  var i : OpCount;
  begin
    i := join_index(line);
    if i = OP_COUNT then
      push_op(PARTIAL_STORE, line);
      i := op_count - 1;
      for k : ByteIndex do
        ops[i].mask[k] := false;
        ops[i].data[k] := 0;
      end;
    end;
    ops[i].mask[b] := true;
    ops[i].data[b] := v;
    -- a line left undefined by a reset stays so until a full store
    if ghost[line][0] != UNDEFINED then
      ghost[line][b] := v;
    end;
  end;
end;

ruleset line : Line; s : SliceId do
  rule "slice read"
    west_ready() & !slice_read[s].busy
  ==>
  begin
    push_op(READ, line);
    ops[op_count - 1].slice_id := s;
    slice_read[s].busy := true;
    slice_read[s].line := line;
    slice_read[s].data := ghost[line];
  end;
end;

rule "slice takes read return"
  west_return.valid
==>
begin
  alias s : west_return.slice_id do
    assert slice_read[s].busy "read return for an id the slice has not issued";
    for b : ByteIndex do
      assert slice_read[s].data[b] = UNDEFINED |
             slice_read[s].data[b] = west_return.data[b]
             "read return differs from the last store";
    end;
    undefine slice_read[s];
    slice_read[s].busy := false;
  end;
  undefine west_return;
  west_return.valid := false;
end;

-- ------------------------------------------------------------------
-- engine: lookup
-- ------------------------------------------------------------------

ruleset i : OpIndex do
  rule "metadata lookup hit"
    i < op_count & ops[i].phase = LOOKUP & !held(i) & hits(ops[i].line) &
    (ops[i].kind != FULL_STORE | compressor_free_for(i)) &
    (ops[i].kind != PARTIAL_STORE | merge_entries() < MERGE_COUNT)
  ==>
  begin
    switch ops[i].kind
    case READ:
      ops[i].code := way.code;
      ops[i].phase := ISSUE;
    case FULL_STORE:
      ops[i].code := encode(ops[i].data);
      ops[i].phase := COMPRESS;
        ops[i].state_done := false;
    case PARTIAL_STORE:
      ops[i].code := way.code;
      ops[i].phase := FETCH;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- engine: reads
-- ------------------------------------------------------------------

ruleset i : OpIndex; id : OrtId do
  rule "read issued east"
    i < op_count & ops[i].kind = READ & ops[i].phase = ISSUE &
    ops[i].code != ZERO & !ort[id].busy
  ==>
  var nothing : LineData;
  begin
    ort[id].busy := true;
    ort[id].dest := TO_SLICE;
    ort[id].line := ops[i].line;
    ort[id].slice_id := ops[i].slice_id;
    ort[id].code := ops[i].code;
    undefine nothing;
    send_request(READ_DATA, ops[i].line, id, ops[i].code, nothing);
    remove_op(i);
  end;
end;

ruleset i : OpIndex do
  rule "zero read answered west"
    i < op_count & ops[i].kind = READ & ops[i].phase = ISSUE &
    ops[i].code = ZERO & !west_return.valid
  ==>
  begin
    west_return.valid := true;
    west_return.slice_id := ops[i].slice_id;
    for b : ByteIndex do
      west_return.data[b] := 0;
    end;
    remove_op(i);
  end;
end;

-- ------------------------------------------------------------------
-- engine: merge entries
-- ------------------------------------------------------------------

ruleset i : OpIndex; id : OrtId do
  rule "old line fetched"
    i < op_count & ops[i].kind = PARTIAL_STORE & ops[i].phase = FETCH &
    ops[i].code != ZERO & !(ops[i].mask[0] & ops[i].mask[1]) &
    !ort[id].busy
  ==>
  var nothing : LineData;
  begin
    ort[id].busy := true;
    ort[id].dest := TO_MERGE;
    ort[id].line := ops[i].line;
    ort[id].code := ops[i].code;
    undefine nothing;
    send_request(READ_DATA, ops[i].line, id, ops[i].code, nothing);
    ops[i].phase := OPEN;
  end;
end;

-- a full entry, or an old line of zero encoding, needs no fetch
ruleset i : OpIndex do
  rule "merge without fetch"
    i < op_count & ops[i].kind = PARTIAL_STORE & ops[i].phase = FETCH &
    (ops[i].code = ZERO | (ops[i].mask[0] & ops[i].mask[1])) &
    !compressor_busy()
  ==>
  begin
    for b : ByteIndex do
      if !ops[i].mask[b] then
        ops[i].data[b] := 0;
      end;
    end;
    undefine ops[i].mask;
    ops[i].code := encode(ops[i].data);
    ops[i].phase := COMPRESS;
    ops[i].state_done := false;
  end;
end;

-- ------------------------------------------------------------------
-- engine: compressor, east write and state write
-- ------------------------------------------------------------------

ruleset i : OpIndex do
  rule "line write issued east"
    i < op_count & ops[i].phase = COMPRESS & ops[i].state_done
  ==>
  var id : OrtId;
  begin
    if ops[i].code != ZERO then
      undefine id;
      send_request(WRITE_DATA, ops[i].line, id, ops[i].code,
                   sectors_of(ops[i].code, ops[i].data));
    end;
    remove_op(i);
  end;

  rule "line state written"
    i < op_count & ops[i].phase = COMPRESS & !ops[i].state_done
  ==>
  begin
    assert way.valid & way.region = ops[i].line
      "state write for a region that is not in the cache";
    way.code := ops[i].code;
    way.dirty := true;
    ops[i].state_done := true;
  end;
end;

-- ------------------------------------------------------------------
-- engine: misses, write-backs and fills
-- ------------------------------------------------------------------

ruleset region : Line do
  rule "victim chosen"
    !way.filling & !write_back.pending & !hits(region) &
    (!way.valid | !update_pending(way.region)) &
    exists i : OpIndex do
      i < op_count & ops[i].phase = LOOKUP & ops[i].line = region & !held(i)
    end
  ==>
  begin
    if way.valid & way.dirty then
      write_back.pending := true;
      write_back.region := way.region;
      write_back.code := way.code;
    end;
    way.filling := true;
    way.fill_region := region;
    way.fill_issued := false;
  end;
end;

rule "dirty state written back"
  write_back.pending
==>
var id : OrtId;
var nothing : LineData;
begin
  undefine id;
  undefine nothing;
  send_request(WRITE_META, write_back.region, id, write_back.code, nothing);
  undefine write_back;
  write_back.pending := false;
end;

ruleset id : OrtId do
  rule "fill issued east"
    way.filling & !way.fill_issued & !ort[id].busy
  ==>
  var nothing : LineData;
  begin
    ort[id].busy := true;
    ort[id].dest := TO_META;
    ort[id].line := way.fill_region;
    undefine nothing;
    send_request(READ_META, way.fill_region, id, UNCOMPRESSED, nothing);
    way.fill_issued := true;
  end;
end;

-- ------------------------------------------------------------------
-- engine: read returns on e_rr
-- ------------------------------------------------------------------

function merge_index(line : Line) : OpCount;
begin
  for i : OpIndex do
    if i < op_count & ops[i].kind = PARTIAL_STORE & ops[i].phase = OPEN &
       ops[i].line = line then
      return i;
    end;
  end;
  return OP_COUNT;
end;

function return_accepted() : boolean;
begin
  if !ort[return_id].busy then
    return true;
  end;
  switch ort[return_id].dest
  case TO_SLICE:
    return !west_return.valid;
  case TO_MERGE:
    return !compressor_busy();
  case TO_META:
    return true;
  end;
end;

rule "read return taken from e_rr"
  return_valid & return_accepted()
==>
var i : OpCount;
var old : LineData;
begin
  alias id : return_id; entry : ort[return_id]; returned : fabric_return[return_id] do
    assert entry.busy "read return for an id the engine has not issued";
    switch entry.dest
    case TO_SLICE:
      assert !returned.is_meta "data return for a metadata fill";
      west_return.valid := true;
      west_return.slice_id := entry.slice_id;
      west_return.data := decode(entry.code, returned.data);

    case TO_MERGE:
      assert !returned.is_meta "data return for a metadata fill";
      i := merge_index(entry.line);
      assert i < OP_COUNT "old line returned with no open merge entry";
      old := decode(entry.code, returned.data);
      for b : ByteIndex do
        if !ops[i].mask[b] then
          ops[i].data[b] := old[b];
        end;
      end;
      undefine ops[i].mask;
      ops[i].code := encode(ops[i].data);
      ops[i].phase := COMPRESS;
        ops[i].state_done := false;

    case TO_META:
      assert returned.is_meta "metadata fill answered with line data";
      assert way.filling & way.fill_region = entry.line
        "metadata fill that no miss waits for";
      way.valid := true;
      way.region := way.fill_region;
      way.code := returned.code;
      way.dirty := false;
      way.filling := false;
      undefine way.fill_region;
      undefine way.fill_issued;
    end;

    undefine entry;
    entry.busy := false;
    undefine returned;
    returned.valid := false;
  end;
  return_valid := false;
  undefine return_id;
end;

-- ------------------------------------------------------------------
-- fabric
-- ------------------------------------------------------------------

-- e_rr_valid stays up until the engine takes the beat
ruleset id : OrtId do
  rule "fabric presents e_rr"
    !return_valid & fabric_return[id].valid
  ==>
  begin
    return_valid := true;
    return_id := id;
  end;
end;

-- ------------------------------------------------------------------
-- core reset of the engine and both link partners
-- ------------------------------------------------------------------

function line_in_flight(line : Line) : boolean;
begin
  return (exists i : OpIndex do
            i < op_count & ops[i].line = line & is_store(ops[i].kind)
          end) |
         (way.valid & way.region = line & way.dirty) |
         (write_back.pending & write_back.region = line);
end;

rule "core reset"
  CORE_RESET
==>
begin
  -- An undefined line is checked no more, so one content stands for all.
  for line : Line do
    if line_in_flight(line) then
      for b : ByteIndex do
        ghost[line][b] := UNDEFINED;
        memory_data[line][b] := 0;
      end;
      memory_code[line] := UNCOMPRESSED;
    end;
  end;
  clear_engine(FAULT_KEEP_RETURNS);
  sweeping := true;
end;

rule "tag sweep ends"
  sweeping
==>
begin
  sweeping := false;
end;

-- ------------------------------------------------------------------
-- properties
-- ------------------------------------------------------------------

invariant "one line in the compressor"
  (exists i : OpIndex do i < op_count & ops[i].phase = COMPRESS end) ->
  !exists i : OpIndex do
     exists j : OpIndex do
       i < j & j < op_count & ops[i].phase = COMPRESS & ops[j].phase = COMPRESS
     end
   end;

invariant "merge entries within the buffer"
  merge_entries() <= MERGE_COUNT;

function line_matches(line : Line) : boolean;
var code : Code;
var content : LineData;
begin
  code := memory_code[line];
  if way.valid & way.region = line then
    code := way.code;
  end;
  content := decode(code, memory_data[line]);
  return forall b : ByteIndex do
           ghost[line][b] = UNDEFINED | content[b] = ghost[line][b]
         end;
end;

invariant "memory holds the last store of every line when idle"
  quiescent() -> forall line : Line do line_matches(line) end;

invariant "a clean way matches memory when idle"
  (quiescent() & way.valid & !way.dirty) -> way.code = memory_code[way.region];
