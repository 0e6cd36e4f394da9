-- one rule is one core clock cycle, and the choices made in the cycle are its parameters

const
  PROGRAM_LENGTH : 3;
  STORE_BUFFER_DEPTH : 2;
  COMMIT_STAGES : 3;
  FRONT_END_GAP : 2;
  RESTART_CYCLES : 3;
  PROGRESS_BOUND : 30;

  -- ordering rules, each one switched off in a failing variant
  LOAD_WAITS_FOR_MATCH : true;
  REFILL_WAITS_FOR_BUS_STORES : true;
  REFILL_WAITS_FOR_SET_STORES : true;
  REFILL_WAITS_FOR_LINE_STORES : true;
  WAITING_LOAD_FREES_ARRAYS : true;
  WRITE_BUFFER_KEPT_ON_RECOVERY : true;
  ABORTED_FILL_DROPPED : true;
  BURST_TAKEN_AT_FLUSH_DROPPED : true;
  RECENT_FILL_INVALIDATED : true;
  WRITE_BUFFER_CARRIES_PARITY : true;

type
  -- words 0 and 1 are line A, 2 and 3 line B (both set 0), 4 and 5 line C (set 1)
  word_t : 0..5;
  line_t : 0..2;
  set_t : 0..1;
  way_t : 0..1;
  offset_t : 0..1;
  value_t : 0..1;
  index_t : 0..PROGRAM_LENGTH-1;
  count_t : 0..PROGRAM_LENGTH;
  entry_t : 0..STORE_BUFFER_DEPTH-1;
  depth_t : 0..STORE_BUFFER_DEPTH;
  stage_t : 0..COMMIT_STAGES-1;
  phase_t : 0..2;
  write_count_t : 0..2;
  kind_t : 0..6;

  instruction_t : record
    store : boolean;
    word : word_t;
    value : value_t;
  end;

  lookup_state_t : enum { LOOKED_UP, MISSED, REREAD };

  slot_t : record
    valid : boolean;
    index : index_t;
    corrupt : boolean;
    state : lookup_state_t;
    hit : boolean;
    way : way_t;
    value : value_t;
  end;

  -- suspect marks data written by a corrupted fill or write, for the checks only
  cache_way_t : record
    valid : boolean;
    line : line_t;
    parity_bad : boolean;
    suspect : boolean;
    data : array [offset_t] of value_t;
  end;

  write_buffer_t : record
    valid : boolean;
    index : index_t;
    word : word_t;
    value : value_t;
    way : way_t;
    corrupt : boolean;
  end;

  store_entry_t : record
    index : index_t;
    word : word_t;
    value : value_t;
  end;

  bus_op_t : enum { BUS_IDLE, BUS_READ, BUS_WRITE };
  upset_t : enum { NO_UPSET, UPSET_MEM, UPSET_WB, UPSET_REFILL, UPSET_WRITE_BUFFER };

var
  program : array [index_t] of instruction_t;
  known : count_t;
  next_fetch : count_t;
  retired : count_t;
  restart_wait : 0..RESTART_CYCLES;
  gap : 0..FRONT_END_GAP;

  mem : slot_t;
  wb : slot_t;
  commit : array [stage_t] of slot_t;

  cache : array [set_t] of array [way_t] of cache_way_t;
  refilling : boolean;
  refill_line : line_t;
  refill_way : way_t;
  refill_received : offset_t;
  refill_corrupt : boolean;
  refill_request : boolean;

  -- an upset in the last cycles of a fill is flagged only after the fill ends, so
  -- recovery also invalidates the line filled in the two cycles before it
  recent_valid : boolean;
  recent_set : set_t;
  recent_way : way_t;
  recent_age : 0..1;

  fill_valid : boolean;
  fill_offset : offset_t;
  fill_value : value_t;
  fill_source : word_t;

  write_buffer : write_buffer_t;
  store_buffer : array [entry_t] of store_entry_t;
  store_count : depth_t;

  bus_phase : phase_t;
  bus_op : bus_op_t;
  bus_line : line_t;
  bus_offset : offset_t;
  bus_data_phase : boolean;
  bus_data_offset : offset_t;
  bus_discard : boolean;

  group : boolean;
  flag : boolean;
  injections_left : 0..1;

  memory : array [word_t] of value_t;
  architectural : array [word_t] of value_t;
  bus_writes : array [index_t] of write_count_t;
  idle_cycles : 0..PROGRESS_BOUND;

function line_of(word : word_t) : line_t;
begin
  return word / 2;
end;

function offset_of(word : word_t) : offset_t;
begin
  return word % 2;
end;

function set_of(line : line_t) : set_t;
begin
  return line = 2 ? 1 : 0;
end;

function word_of(line : line_t; offset : offset_t) : word_t;
begin
  return line * 2 + offset;
end;

function kind_word(kind : kind_t) : word_t;
begin
  if kind < 4 then
    return kind = 3 ? 4 : kind;
  end;
  return kind - 4;
end;

function hits(line : line_t) : boolean;
begin
  return exists way : way_t do
    cache[set_of(line)][way].valid & cache[set_of(line)][way].line = line
  end;
end;

function hit_way(line : line_t) : way_t;
begin
  for way : way_t do
    if cache[set_of(line)][way].valid & cache[set_of(line)][way].line = line then
      return way;
    end;
  end;
  error "hit_way without a hit";
end;

function is_store(slot : slot_t) : boolean;
begin
  return slot.valid & program[slot.index].store;
end;

function is_load(slot : slot_t) : boolean;
begin
  return slot.valid & !program[slot.index].store;
end;

function slot_word(slot : slot_t) : word_t;
begin
  return program[slot.index].word;
end;

-- stores between MEM and the write buffer
function load_matches(word : word_t) : boolean;
begin
  return (is_store(wb) & slot_word(wb) = word)
       | (exists stage : stage_t do is_store(commit[stage]) & slot_word(commit[stage]) = word end)
       | (write_buffer.valid & write_buffer.word = word);
end;

function refill_may_start(line : line_t) : boolean;
begin
  if REFILL_WAITS_FOR_BUS_STORES then
    for entry : entry_t do
      if entry < store_count & line_of(store_buffer[entry].word) = line then
        return false;
      end;
    end;
  end;
  if REFILL_WAITS_FOR_SET_STORES then
    for stage : stage_t do
      if is_store(commit[stage]) & commit[stage].hit
         & set_of(line_of(slot_word(commit[stage]))) = set_of(line) then
        return false;
      end;
    end;
    if write_buffer.valid & set_of(line_of(write_buffer.word)) = set_of(line) then
      return false;
    end;
  end;
  if REFILL_WAITS_FOR_LINE_STORES then
    for stage : stage_t do
      if is_store(commit[stage]) & line_of(slot_word(commit[stage])) = line then
        return false;
      end;
    end;
  end;
  return true;
end;

function drained() : boolean;
begin
  return store_count = 0 & bus_op != BUS_WRITE;
end;

function finished() : boolean;
begin
  return retired = PROGRAM_LENGTH & drained() & !write_buffer.valid;
end;

procedure clear_slot(var slot : slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_write_buffer();
begin
  undefine write_buffer;
  write_buffer.valid := false;
end;

procedure end_refill();
begin
  refilling := false;
  undefine refill_line;
  undefine refill_way;
  undefine refill_received;
  undefine refill_corrupt;
end;

procedure clear_fill();
begin
  fill_valid := false;
  undefine fill_offset;
  undefine fill_value;
  undefine fill_source;
end;

procedure clear_recent();
begin
  recent_valid := false;
  undefine recent_set;
  undefine recent_way;
  undefine recent_age;
end;

-- array read at the end of MEM, or again in WB after a refill
procedure look_up(var slot : slot_t);
var
  word : word_t;
  set : set_t;
  way : way_t;
begin
  word := slot_word(slot);
  set := set_of(line_of(word));
  if hits(line_of(word)) then
    way := hit_way(line_of(word));
  end;
  if program[slot.index].store then
    slot.state := LOOKED_UP;
    slot.hit := hits(line_of(word));
    if slot.hit then
      slot.way := way;
    end;
  elsif hits(line_of(word)) & !cache[set][way].parity_bad then
    slot.state := LOOKED_UP;
    slot.hit := true;
    slot.way := way;
    slot.value := cache[set][way].data[offset_of(word)];
    if cache[set][way].suspect then
      slot.corrupt := true;
    end;
  else
    if hits(line_of(word)) then
      cache[set][way].valid := false;
    end;
    slot.state := MISSED;
    slot.hit := false;
  end;
end;

-- starting contents of set 0, way 0 filled first since the ways are symmetric
ruleset set_zero : 0..3 do
  startstate
  begin
    undefine program;
    known := 0;
    next_fetch := 0;
    retired := 0;
    restart_wait := 0;
    gap := 0;
    clear_slot(mem);
    clear_slot(wb);
    for stage : stage_t do
      clear_slot(commit[stage]);
    end;

    for set : set_t do
      for way : way_t do
        undefine cache[set][way];
        cache[set][way].valid := false;
        cache[set][way].parity_bad := false;
        cache[set][way].suspect := false;
      end;
    end;
    if set_zero != 0 then
      cache[0][0].valid := true;
      cache[0][0].line := set_zero = 2 ? 1 : 0;
      cache[0][0].data[0] := 0;
      cache[0][0].data[1] := 0;
    end;
    if set_zero = 3 then
      cache[0][1].valid := true;
      cache[0][1].line := 1;
      cache[0][1].data[0] := 0;
      cache[0][1].data[1] := 0;
    end;
    end_refill();
    refill_request := false;
    clear_recent();
    clear_fill();

    clear_write_buffer();
    undefine store_buffer;
    store_count := 0;

    bus_phase := 0;
    bus_op := BUS_IDLE;
    undefine bus_line;
    undefine bus_offset;
    bus_data_phase := false;
    undefine bus_data_offset;
    undefine bus_discard;

    group := false;
    flag := false;
    injections_left := 1;

    for word : word_t do
      memory[word] := 0;
      architectural[word] := 0;
    end;
    for index : index_t do
      bus_writes[index] := 0;
    end;
    idle_cycles := 0;
  end;
end;

ruleset deliver : boolean; kind : kind_t; victim : way_t; refill_first : boolean; upset : upset_t do
rule "clock"
  -- a choice that cannot matter in this cycle is held at its first value
  (deliver | (next_fetch < PROGRAM_LENGTH & restart_wait = 0 & gap < FRONT_END_GAP))
  & (kind = 0 | (deliver & next_fetch = known & next_fetch < PROGRAM_LENGTH))
  & (victim = 0 | (!refilling & wb.valid & wb.state = MISSED))
  & (!refill_first | (bus_phase = 2 & refill_request & store_count > 0))
  & (upset = NO_UPSET
     | (injections_left > 0 & !group & !flag
        & (upset != UPSET_REFILL | refilling)
        & (upset != UPSET_WRITE_BUFFER | write_buffer.valid)))
==>
var
  flush : boolean;
  retire : boolean;
  advance : array [stage_t] of boolean;
  wb_advance : boolean;
  mem_advance : boolean;
  mem_free : boolean;
  take : boolean;
  load_read : boolean;
  fill_write : boolean;
  buffer_write : boolean;
  refill_start : boolean;
  refill_done : boolean;
  edge : boolean;
  next_group : boolean;
  retiring : slot_t;
  burst_taken : boolean;
begin
  flush := flag;

  -- who moves this cycle
  alias last : commit[COMMIT_STAGES - 1] do
    retire := !flush & last.valid
              & (!program[last.index].store
                 | (store_count < STORE_BUFFER_DEPTH & !(last.hit & write_buffer.valid)));
  end;
  advance[COMMIT_STAGES - 1] := retire;
  for back : 1..COMMIT_STAGES-1 do
    alias stage : COMMIT_STAGES - 1 - back do
      advance[stage] := commit[stage].valid & (!commit[stage + 1].valid | advance[stage + 1]);
    end;
  end;
  wb_advance := wb.valid & wb.state = LOOKED_UP & (!commit[0].valid | advance[0]);
  mem_advance := mem.valid & (!wb.valid | wb_advance)
                 & (program[mem.index].store | !LOAD_WAITS_FOR_MATCH | !load_matches(slot_word(mem)));
  mem_free := !mem.valid | mem_advance;
  take := !flush & deliver & mem_free & next_fetch < PROGRAM_LENGTH & restart_wait = 0;

  -- data array port
  load_read := !flush & mem_advance & !program[mem.index].store;
  if fill_valid & !refilling then
    error "fill word with no refill";
  end;
  fill_write := fill_valid;
  buffer_write := write_buffer.valid & !load_read & !fill_write
                  & !(wb.valid & wb.state = REREAD)
                  & (WAITING_LOAD_FREES_ARRAYS | !is_load(mem));
  refill_start := !flush & !refilling & wb.valid & wb.state = MISSED
                  & refill_may_start(line_of(slot_word(wb)));
  refill_done := fill_write & refill_received = 1;
  edge := bus_phase = 2;
  burst_taken := false;

  -- upset and error flag. A write buffer that carries its own parity is in no group.
  next_group := upset != NO_UPSET & !(upset = UPSET_WRITE_BUFFER & WRITE_BUFFER_CARRIES_PARITY);
  if upset != NO_UPSET then
    injections_left := 0;
  end;
  switch upset
    case UPSET_MEM:
      if mem.valid then
        mem.corrupt := true;
      end;
    case UPSET_WB:
      if wb.valid then
        wb.corrupt := true;
      end;
    case UPSET_REFILL:
      refill_corrupt := true;
    case UPSET_WRITE_BUFFER:
      write_buffer.corrupt := true;
  end;

  -- write buffer
  if buffer_write then
    alias line : line_of(write_buffer.word); way : cache[set_of(line_of(write_buffer.word))][write_buffer.way] do
      assert write_buffer.index < retired "unretired store in the cache";
      assert !(way.valid & way.line != line) "write buffer write lands in a line that replaced its own";
      assert !(refilling & set_of(refill_line) = set_of(line) & refill_way = write_buffer.way)
        "write buffer write lands in a line being filled";
      way.data[offset_of(write_buffer.word)] := write_buffer.value;
      if write_buffer.corrupt then
        if WRITE_BUFFER_CARRIES_PARITY then
          way.parity_bad := true;
        else
          way.suspect := true;
        end;
      end;
    end;
    clear_write_buffer();
  end;

  -- fill word into the arrays
  if fill_write then
    assert fill_source = word_of(refill_line, refill_received) "fill word of another refill taken";
    alias way : cache[set_of(refill_line)][refill_way] do
      way.data[refill_received] := fill_value;
      if refill_corrupt then
        way.suspect := true;
      end;
      if refill_done then
        way.valid := true;
        way.line := refill_line;
      end;
    end;
    if refill_done then
      if !(wb.valid & wb.state = MISSED) then
        error "refill completes for no load";
      end;
      recent_valid := true;
      recent_set := set_of(refill_line);
      recent_way := refill_way;
      recent_age := 0;
      end_refill();
    else
      refill_received := 1;
    end;
    clear_fill();
  elsif recent_valid & !flush then
    if recent_age = 1 then
      clear_recent();
    else
      recent_age := 1;
    end;
  end;

  -- bus unit, on the rising edge of bus_clk
  if edge then
    if bus_data_phase then
      if !bus_discard then
        assert !fill_valid "fill word overrun";
        fill_valid := true;
        fill_offset := bus_data_offset;
        fill_source := word_of(bus_line, bus_data_offset);
        fill_value := memory[fill_source];
      end;
      bus_data_phase := false;
      undefine bus_data_offset;
    end;
    switch bus_op
      case BUS_WRITE:
        alias index : store_buffer[0].index do
          assert index < retired "unretired store on the bus";
          assert bus_writes[index] = 0 "store written twice";
          assert forall older : index_t do
                   (older < index & program[older].store) -> bus_writes[older] = 1
                 end "stores out of order on the bus";
          bus_writes[index] := bus_writes[index] + 1;
        end;
        memory[store_buffer[0].word] := store_buffer[0].value;
        for entry : entry_t do
          if entry + 1 < store_count then
            store_buffer[entry] := store_buffer[entry + 1];
          end;
        end;
        store_count := store_count - 1;
        undefine store_buffer[store_count];
        bus_op := BUS_IDLE;
      case BUS_READ:
        bus_data_phase := true;
        bus_data_offset := bus_offset;
        if bus_offset = 0 then
          bus_offset := 1;
        else
          bus_op := BUS_IDLE;
          undefine bus_offset;
        end;
    end;
    if bus_op = BUS_IDLE then
      if refill_request & (refill_first | store_count = 0 | bus_data_phase) then
        bus_op := BUS_READ;
        bus_line := refill_line;
        bus_offset := 0;
        bus_discard := false;
        refill_request := false;
        burst_taken := true;
      elsif store_count > 0 & !bus_data_phase then
        bus_op := BUS_WRITE;
      elsif !bus_data_phase then
        undefine bus_line;
        undefine bus_discard;
      end;
    end;
    bus_phase := 0;
  else
    bus_phase := bus_phase + 1;
  end;

  -- retirement at the end of the last commit stage
  if retire then
    retiring := commit[COMMIT_STAGES - 1];
    assert !retiring.corrupt "corrupted instruction retired";
    assert retiring.index = retired "instruction retired out of order";
    alias instruction : program[retiring.index] do
      if instruction.store then
        architectural[instruction.word] := instruction.value;
        store_buffer[store_count].index := retiring.index;
        store_buffer[store_count].word := instruction.word;
        store_buffer[store_count].value := instruction.value;
        store_count := store_count + 1;
        if retiring.hit then
          write_buffer.valid := true;
          write_buffer.index := retiring.index;
          write_buffer.word := instruction.word;
          write_buffer.value := instruction.value;
          write_buffer.way := retiring.way;
          write_buffer.corrupt := false;
        end;
      else
        assert retiring.value = architectural[instruction.word] "load returned a stale value";
      end;
    end;
    retired := retired + 1;
  end;

  if flush then
    -- recovery
    clear_slot(mem);
    clear_slot(wb);
    for stage : stage_t do
      clear_slot(commit[stage]);
    end;
    if refilling then
      cache[set_of(refill_line)][refill_way].valid := false;
      end_refill();
    end;
    refill_request := false;
    if RECENT_FILL_INVALIDATED & recent_valid then
      cache[recent_set][recent_way].valid := false;
      clear_recent();
    end;
    -- a request that the bus unit takes at the flush edge is dropped too
    if ABORTED_FILL_DROPPED then
      clear_fill();
      if (bus_op = BUS_READ | bus_data_phase) & (BURST_TAKEN_AT_FLUSH_DROPPED | !burst_taken) then
        bus_discard := true;
      end;
    end;
    if !WRITE_BUFFER_KEPT_ON_RECOVERY then
      clear_write_buffer();
    end;
    next_fetch := retired;
    restart_wait := RESTART_CYCLES;
    gap := 0;
    group := false;
    flag := false;
  else
    -- pipeline moves, from the commit end back to MEM
    for back : 0..COMMIT_STAGES-2 do
      alias stage : COMMIT_STAGES - 1 - back do
        if advance[stage - 1] then
          commit[stage] := commit[stage - 1];
        elsif advance[stage] then
          clear_slot(commit[stage]);
        end;
      end;
    end;
    if wb_advance then
      commit[0] := wb;
    elsif advance[0] then
      clear_slot(commit[0]);
    end;

    if wb.valid & wb.state = REREAD then
      look_up(wb);
    elsif wb.valid & wb.state = MISSED & refill_done then
      wb.state := REREAD;
    end;
    if mem_advance then
      wb := mem;
      look_up(wb);
    elsif wb_advance then
      clear_slot(wb);
    end;

    if refill_start then
      alias way : cache[set_of(line_of(slot_word(wb)))][victim] do
        way.valid := false;
        way.line := line_of(slot_word(wb));
        way.parity_bad := false;
        way.suspect := false;
      end;
      refilling := true;
      refill_line := line_of(slot_word(wb));
      refill_way := victim;
      refill_received := 0;
      refill_corrupt := false;
      refill_request := true;
    end;

    -- front end
    if take then
      if next_fetch = known then
        program[known].store := kind >= 4;
        program[known].word := kind_word(kind);
        if kind >= 4 then
          program[known].value := 1;
        else
          undefine program[known].value;
        end;
        known := known + 1;
      end;
      mem.valid := true;
      mem.index := next_fetch;
      mem.corrupt := false;
      undefine mem.state;
      undefine mem.hit;
      undefine mem.way;
      undefine mem.value;
      next_fetch := next_fetch + 1;
    elsif mem_advance then
      clear_slot(mem);
    end;
    if !take & mem_free & next_fetch < PROGRAM_LENGTH & restart_wait = 0 then
      gap := gap + 1;
    else
      gap := 0;
    end;
    if restart_wait > 0 then
      restart_wait := restart_wait - 1;
    end;

    flag := group;
    group := next_group;
  end;

  -- forward progress, counted from the last retirement or flush
  if retire | flush | finished() then
    idle_cycles := 0;
  else
    assert idle_cycles + 1 < PROGRESS_BOUND "no progress within the bound";
    idle_cycles := idle_cycles + 1;
  end;
end;
end;

invariant "cache holds the retired value"
  forall set : set_t do forall way : way_t do forall offset : offset_t do
    (cache[set][way].valid & !cache[set][way].parity_bad & !cache[set][way].suspect)
    -> (cache[set][way].data[offset] = architectural[word_of(cache[set][way].line, offset)]
        | (write_buffer.valid & write_buffer.way = way
           & write_buffer.word = word_of(cache[set][way].line, offset)))
  end end end;

invariant "corrupted line valid after recovery"
  (!group & !flag)
  -> forall set : set_t do forall way : way_t do
       !(cache[set][way].valid & cache[set][way].suspect)
     end end;

invariant "every retired store written once when drained"
  drained()
  -> forall index : index_t do
       (index < retired & program[index].store) -> bus_writes[index] = 1
     end;

invariant "memory matches once drained"
  drained() -> forall word : word_t do memory[word] = architectural[word] end;
