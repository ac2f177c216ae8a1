-- ------------------------------------------------------------------
-- lce_meta_pipe.m   metadata pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- One metadata set with two regions of two lines each and two state codes.
-- With one way the regions evict each other. With two ways they replace
-- each other in the update buffer. Two ways with three regions do not
-- finish in five minutes.

-- The clock rule is one cycle, with that cycle's fabric return as its
-- parameter. A slice request is taken between two clock edges, at most one
-- a cycle, and takes part from the next cycle on.

-- ------------------------------------------------------------------
-- sizes and switches
-- ------------------------------------------------------------------

const
  WAY_COUNT          : 1;
  REGION_COUNT       : 2;
  LINE_COUNT         : 2;       -- lines of a region
  CODE_COUNT         : 2;
  OP_COUNT           : 2;
  MERGE_COUNT        : 1;
  COMPRESS_CYCLES    : 3;

  -- fault variants, each off by default
  FAULT_NO_FORWARD   : false;   -- updates check the update buffer only
  FAULT_VICTIM_HITS  : false;   -- no filling flag, the victim still hits
  FAULT_EVICT_BUSY   : false;   -- a way with a pending update may be evicted
  FAULT_NO_LINE_HOLD : false;   -- no same-line hold before the lookup
  FAULT_ARRIVAL_WORD : false;   -- a merge writes back the word read at arrival

-- ------------------------------------------------------------------
-- types
-- ------------------------------------------------------------------

type
  Region     : scalarset(REGION_COUNT);
  Way        : scalarset(WAY_COUNT);
  LineIndex  : 0..LINE_COUNT-1;
  Code       : 0..CODE_COUNT-1;
  Word       : array [LineIndex] of Code;
  OpId       : 0..OP_COUNT-1;
  OpCount    : 0..OP_COUNT;
  Stage      : 1..COMPRESS_CYCLES;

  OpKind     : enum { READ, FULL_STORE, PARTIAL_STORE };
  OpPhase    : enum { LOOKUP, READY, FETCH, COMPRESS };

  Op : record
    valid     : boolean;
    rank      : OpId;       -- age, 0 is the oldest
    kind      : OpKind;
    region    : Region;
    index     : LineIndex;
    phase     : OpPhase;
    way       : Way;
    code      : Code;       -- new code of a store
    issued    : boolean;    -- old-line fetch sent east
    stage     : Stage;
    latest    : boolean;    -- youngest store accepted to its line
    arrival   : Word;       -- state word at the lookup, fault variant only
  end;

  WordEntry : record
    valid  : boolean;
    way    : Way;
    region : Region;
    word   : Word;
  end;

  Tag : record
    valid  : boolean;
    region : Region;
  end;

  Fill : record
    active      : boolean;
    way         : Way;
    region      : Region;
    victim_read : boolean;   -- victim state read, written back if dirty
    issued      : boolean;
    word        : Word;      -- returned metadata
  end;

  WestInput  : enum { WEST_READ, WEST_FULL, WEST_PARTIAL };
  EastInput  : enum { EAST_IDLE, EAST_FILL, EAST_FETCH };

-- ------------------------------------------------------------------
-- state
-- ------------------------------------------------------------------

var
  -- tables
  tag          : array [Way] of Tag;                -- tag macro word
  state        : array [Way] of Word;               -- state macros
  dirty        : array [Way] of boolean;
  filling      : array [Way] of boolean;
  lru          : Way;                               -- pseudo-LRU: next victim
  update_buffer: WordEntry;                         -- state update buffer
  write_stage  : WordEntry;                         -- replaced entry on its way to the macro
  install      : WordEntry;                         -- state read done, installs next cycle
  install_late : boolean;                           -- install already waited a cycle
  fill         : Fill;
  ops          : array [OpId] of Op;
  op_count     : OpCount;
  west_taken   : boolean;

  -- memory and reference
  memory       : array [Region] of Word;
  ghost        : array [Region] of Word;

-- ------------------------------------------------------------------
-- helpers
-- ------------------------------------------------------------------

function is_store(kind : OpKind) : boolean;
begin
  return kind != READ;
end;

function same_line(i : OpId; j : OpId) : boolean;
begin
  return ops[i].region = ops[j].region & ops[i].index = ops[j].index;
end;

function held(i : OpId) : boolean;
begin
  if FAULT_NO_LINE_HOLD then
    return false;
  end;
  return exists j : OpId do
           ops[j].valid & ops[j].rank < ops[i].rank & same_line(i, j) &
           (is_store(ops[i].kind) | is_store(ops[j].kind))
         end;
end;

function hit(w : Way; r : Region) : boolean;
begin
  return tag[w].valid & tag[w].region = r & (!filling[w] | FAULT_VICTIM_HITS);
end;

-- a request that missed waits for the fill and lets younger ones look up
function waits_for_fill(i : OpId) : boolean;
begin
  return fill.active & !exists v : Way do hit(v, ops[i].region) end;
end;

function merge_entries() : OpCount;
var count : OpCount;
begin
  count := 0;
  for i : OpId do
    if ops[i].valid & ops[i].kind = PARTIAL_STORE & ops[i].phase != LOOKUP then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a way with an op past its lookup has a state update pending
function update_pending(w : Way) : boolean;
begin
  return (exists i : OpId do
            ops[i].valid & ops[i].phase != LOOKUP & is_store(ops[i].kind) &
            ops[i].way = w
          end) |
         (install.valid & install.way = w);
end;

-- newest copy of a cached region's word: buffer, then install, then write stage
function current_word(w : Way; r : Region) : Word;
begin
  if update_buffer.valid & update_buffer.region = r then
    return update_buffer.word;
  elsif install.valid & install.region = r then
    return install.word;
  elsif write_stage.valid & write_stage.region = r then
    return write_stage.word;
  end;
  return state[w];
end;

-- where the line's state stands at present
function stored_word(r : Region) : Word;
begin
  if update_buffer.valid & update_buffer.region = r then
    return update_buffer.word;
  elsif install.valid & install.region = r then
    return install.word;
  elsif write_stage.valid & write_stage.region = r then
    return write_stage.word;
  end;
  for w : Way do
    if tag[w].valid & tag[w].region = r then
      return state[w];
    end;
  end;
  return memory[r];
end;

function store_in_flight(r : Region; k : LineIndex) : boolean;
begin
  return exists i : OpId do
           ops[i].valid & is_store(ops[i].kind) & ops[i].region = r & ops[i].index = k
         end;
end;

procedure retire(i : OpId);
begin
  for j : OpId do
    if ops[j].valid & ops[j].rank > ops[i].rank then
      ops[j].rank := ops[j].rank - 1;
    end;
  end;
  undefine ops[i];
  ops[i].valid := false;
  op_count := op_count - 1;
end;

function free_op() : OpCount;
begin
  for i : OpId do
    if !ops[i].valid then
      return i;
    end;
  end;
  return OP_COUNT;
end;

function open_entry(r : Region; k : LineIndex) : OpCount;
begin
  for i : OpId do
    if ops[i].valid & ops[i].kind = PARTIAL_STORE & ops[i].phase = FETCH &
       ops[i].region = r & ops[i].index = k &
       !exists j : OpId do
          ops[j].valid & ops[j].rank > ops[i].rank & same_line(i, j)
        end then
      return i;
    end;
  end;
  return OP_COUNT;
end;

function stage_op(s : Stage) : OpCount;
begin
  for i : OpId do
    if ops[i].valid & ops[i].phase = COMPRESS & ops[i].stage = s then
      return i;
    end;
  end;
  return OP_COUNT;
end;

-- ------------------------------------------------------------------
-- start
-- ------------------------------------------------------------------

startstate "after the tag sweep"
begin
  for w : Way do
    tag[w].valid := false;
    undefine tag[w].region;
    undefine state[w];
    dirty[w] := false;
    filling[w] := false;
  end;
  undefine lru;
  for w : Way do
    lru := w;
  end;
  undefine update_buffer;
  update_buffer.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine install;
  install.valid := false;
  undefine install_late;
  undefine fill;
  fill.active := false;
  for i : OpId do
    undefine ops[i];
    ops[i].valid := false;
  end;
  op_count := 0;
  west_taken := false;
  for r : Region do
    for k : LineIndex do
      memory[r][k] := 0;
      ghost[r][k] := 0;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- one clock cycle
-- ------------------------------------------------------------------

ruleset east : EastInput; merged_code : Code do
  rule "clock"
    (east != EAST_FETCH -> merged_code = 0) &
    -- a fabric return only for a request that is out
    (east = EAST_FILL -> fill.active & fill.issued) &
    (east = EAST_FETCH -> exists i : OpId do
                            ops[i].valid & ops[i].phase = FETCH & ops[i].issued
                          end)
  ==>
  var tag_port    : boolean;
  var state_port  : array [Way] of boolean;
  var east_port   : boolean;
  var entering    : OpCount;
  var stalled     : boolean;
  var i           : OpCount;
  var w           : Way;
  var word        : Word;
  var victim_ok   : boolean;
  var used        : boolean;
  begin
    tag_port := false;
    for v : Way do
      state_port[v] := false;
    end;
    east_port := false;

    -- fill write, never waits
    if east = EAST_FILL then
      w := fill.way;
      assert !(update_buffer.valid & update_buffer.region = fill.region) &
             !(write_stage.valid & write_stage.region = fill.region) &
             !(install.valid & install.region = fill.region)
        "fill of a region whose word is still buffered";
      tag[w].valid := true;
      tag[w].region := fill.region;
      state[w] := fill.word;
      dirty[w] := false;
      filling[w] := false;
      tag_port := true;
      state_port[w] := true;
      for v : Way do
        if v != w then
          lru := v;
        end;
      end;
      undefine fill;
      fill.active := false;
    end;

    -- write stage to its state macro
    if write_stage.valid & !state_port[write_stage.way] then
      state[write_stage.way] := write_stage.word;
      state_port[write_stage.way] := true;
      undefine write_stage;
      write_stage.valid := false;
    end;

    -- install into the update buffer, the replaced entry to the write stage
    if install.valid & !write_stage.valid then
      if update_buffer.valid then
        write_stage := update_buffer;
      end;
      update_buffer := install;
      undefine install;
      install.valid := false;
      undefine install_late;
    elsif install.valid then
      assert !install_late "state word installed more than 2 cycles after its read";
      install_late := true;
    end;

    -- state update stage, fed by compressor stage 3
    stalled := false;
    i := stage_op(COMPRESS_CYCLES);
    if i < OP_COUNT then
      alias op : ops[i] do
        assert tag[op.way].valid & tag[op.way].region = op.region
          "state update for a way that no longer holds its region";
        if FAULT_ARRIVAL_WORD & op.kind = PARTIAL_STORE then
          if state_port[op.way] then
            stalled := true;
          else
            state_port[op.way] := true;
            word := op.arrival;
            word[op.index] := op.code;
            state[op.way] := word;
            if update_buffer.valid & update_buffer.region = op.region then
              update_buffer.word := word;
            end;
          end;
        elsif update_buffer.valid & update_buffer.region = op.region then
          update_buffer.word[op.index] := op.code;
        elsif !FAULT_NO_FORWARD & install.valid & install.region = op.region then
          install.word[op.index] := op.code;
        elsif !FAULT_NO_FORWARD & write_stage.valid & write_stage.region = op.region then
          write_stage.word[op.index] := op.code;
        elsif !install.valid & !state_port[op.way] then
          state_port[op.way] := true;
          install.valid := true;
          install.way := op.way;
          install.region := op.region;
          install.word := state[op.way];
          install.word[op.index] := op.code;
          install_late := false;
        else
          stalled := true;
        end;
        if !stalled then
          -- memory's word is dead until the write-back overwrites it
          dirty[op.way] := true;
          undefine memory[op.region];
          assert op.latest |
                 exists j : OpId do
                   ops[j].valid & ops[j].latest & ops[j].region = op.region &
                   ops[j].index = op.index
                 end
            "an older store wrote its state after a younger one";
          ghost[op.region][op.index] := op.code;
          retire(i);
        end;
      end;
    end;

    -- compressor stages advance together unless stage 3 is stalled
    if !stalled then
      for j : OpId do
        if ops[j].valid & ops[j].phase = COMPRESS & ops[j].stage < COMPRESS_CYCLES then
          ops[j].stage := ops[j].stage + 1;
        end;
      end;
    end;
    entering := OP_COUNT;
    if !stalled | stage_op(1) = OP_COUNT then
      -- old line from e_rr first, then a full store
      if east = EAST_FETCH then
        for j : OpId do
          if ops[j].valid & ops[j].phase = FETCH & ops[j].issued then
            entering := j;
            ops[j].code := merged_code;
          end;
        end;
      else
        for j : OpId do
          if entering = OP_COUNT & ops[j].valid & ops[j].phase = READY then
            entering := j;
          end;
        end;
      end;
      if entering < OP_COUNT then
        ops[entering].phase := COMPRESS;
        ops[entering].stage := 1;
        undefine ops[entering].issued;
      end;
    end;
    -- an old line that the compressor cannot take stays on e_rr

    -- victim read and write-back, then the fill request
    if fill.active & !fill.victim_read then
      w := fill.way;
      if tag[w].valid & update_buffer.valid & update_buffer.region = tag[w].region then
        if !write_stage.valid & !install.valid then
          write_stage := update_buffer;
          undefine update_buffer;
          update_buffer.valid := false;
        end;
      elsif !(tag[w].valid & write_stage.valid & write_stage.region = tag[w].region) &
            !(tag[w].valid & install.valid & install.region = tag[w].region) &
            !state_port[w] & !east_port then
        state_port[w] := true;
        if tag[w].valid & dirty[w] then
          memory[tag[w].region] := state[w];
          east_port := true;
        end;
        dirty[w] := false;
        fill.victim_read := true;
      end;
    end;
    if fill.active & fill.victim_read & !fill.issued & !east_port then
      fill.word := memory[fill.region];
      fill.issued := true;
      east_port := true;
    end;

    -- old-line fetch requests
    for j : OpId do
      if !east_port & ops[j].valid & ops[j].phase = FETCH & !ops[j].issued then
        ops[j].issued := true;
        east_port := true;
      end;
    end;

    -- lookup of the oldest request that may go, reading every macro
    i := OP_COUNT;
    for j : OpId do
      if ops[j].valid & ops[j].phase = LOOKUP & !held(j) & !waits_for_fill(j) &
         (i = OP_COUNT | ops[j].rank < ops[i].rank) then
        i := j;
      end;
    end;
    if i < OP_COUNT & !tag_port & forall v : Way do !state_port[v] end then
      tag_port := true;
      for v : Way do
        state_port[v] := true;
      end;
      alias op : ops[i] do
        undefine w;
        for v : Way do
          if hit(v, op.region) then
            w := v;
          end;
        end;
        if !isundefined(w) then
          word := current_word(w, op.region);
          used := true;
          if op.kind = READ then
            assert word[op.index] = ghost[op.region][op.index]
              "read looks up a code other than the last store's";
            retire(i);
          elsif op.kind = FULL_STORE then
            op.way := w;
            op.phase := READY;
          elsif merge_entries() < MERGE_COUNT then
            assert word[op.index] = ghost[op.region][op.index]
              "merge entry keeps an old code other than the last store's";
            op.way := w;
            op.phase := FETCH;
            op.issued := false;
            if FAULT_ARRIVAL_WORD then
              op.arrival := word;
            end;
          else
            used := false;
          end;
          if used then
            for v : Way do
              if v != w then
                lru := v;
              end;
            end;
          end;
        elsif !fill.active then
          -- victim: an empty way, else the pseudo-LRU way, else the other one
          undefine w;
          for v : Way do
            victim_ok := !filling[v] & (FAULT_EVICT_BUSY | !update_pending(v));
            if victim_ok & isundefined(w) & !tag[v].valid then
              w := v;
            end;
          end;
          if isundefined(w) & !filling[lru] &
             (FAULT_EVICT_BUSY | !update_pending(lru)) then
            w := lru;
          end;
          for v : Way do
            victim_ok := !filling[v] & (FAULT_EVICT_BUSY | !update_pending(v));
            if victim_ok & isundefined(w) then
              w := v;
            end;
          end;
          if !isundefined(w) then
            filling[w] := true;
            fill.active := true;
            fill.way := w;
            fill.region := op.region;
            fill.victim_read := false;
            fill.issued := false;
          end;
        end;
      end;
    end;

    west_taken := false;
  end;
end;

-- ------------------------------------------------------------------
-- slice requests
-- ------------------------------------------------------------------

ruleset west : WestInput; west_region : Region; west_index : LineIndex;
        west_code : Code do
  rule "slice request"
    !west_taken & (west != WEST_FULL -> west_code = 0) &
    (free_op() < OP_COUNT |
     (west = WEST_PARTIAL & open_entry(west_region, west_index) < OP_COUNT))
  ==>
  var i : OpCount;
  begin
    west_taken := true;
    i := OP_COUNT;
    if west = WEST_PARTIAL then
      i := open_entry(west_region, west_index);
    end;
    if i < OP_COUNT then
      ops[i].latest := true;
    else
      i := free_op();
      if i < OP_COUNT then
        undefine ops[i];
        ops[i].valid := true;
        ops[i].rank := op_count;
        ops[i].region := west_region;
        ops[i].index := west_index;
        ops[i].phase := LOOKUP;
        switch west
        case WEST_READ:
          ops[i].kind := READ;
          ops[i].latest := false;
        case WEST_FULL:
          ops[i].kind := FULL_STORE;
          ops[i].code := west_code;
          ops[i].latest := true;
        case WEST_PARTIAL:
          ops[i].kind := PARTIAL_STORE;
          ops[i].latest := true;
        end;
        op_count := op_count + 1;
      end;
    end;
    if i < OP_COUNT & west != WEST_READ then
      for j : OpId do
        if j != i & ops[j].valid & same_line(i, j) then
          ops[j].latest := false;
        end;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- properties
-- ------------------------------------------------------------------

function line_holds_last_store(r : Region; k : LineIndex) : boolean;
var word : Word;
begin
  word := stored_word(r);
  return store_in_flight(r, k) | word[k] = ghost[r][k];
end;

invariant "every line's state is the last store's code"
  forall r : Region do
    forall k : LineIndex do
      line_holds_last_store(r, k)
    end
  end;

invariant "one region per way"
  forall v : Way do
    forall x : Way do
      (v != x & tag[v].valid & tag[x].valid) -> tag[v].region != tag[x].region
    end
  end;

function clean_way_matches(v : Way) : boolean;
var word : Word;
begin
  if !tag[v].valid | dirty[v] | filling[v] then
    return true;
  end;
  word := current_word(v, tag[v].region);
  return forall k : LineIndex do word[k] = memory[tag[v].region][k] end;
end;

invariant "a clean way matches memory"
  forall v : Way do clean_way_matches(v) end;

invariant "merge entries within the buffer"
  merge_entries() <= MERGE_COUNT;
