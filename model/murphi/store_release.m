-- each step of a unit is one rule, so the units interleave in every order. Refill
-- requests, fill words and write completions travel as one-slot messages.

const
  PROGRAM_LENGTH : 3;
  STORE_BUFFER_DEPTH : 2;
  INJECTIONS : 1;
  PARITY_ERRORS : 1;

  -- ordering rules, each one switched off in a failing variant
  LOAD_WAITS_FOR_MATCH : true;
  REFILL_WAITS_FOR_BUS_STORES : true;
  REFILL_WAITS_FOR_SET_STORES : true;
  REFILL_WAITS_FOR_LINE_STORES : true;
  WAITING_LOAD_FREES_ARRAYS : true;
  WRITE_BUFFER_KEPT_ON_RECOVERY : true;
  ABORTED_FILL_DROPPED : true;

type
  -- words 0 and 1 are line A, 2 and 3 line B (both set 0), 4 and 5 line C (set 1)
  word_t : 0..5;
  line_t : 0..2;
  set_t : 0..1;
  way_t : 0..1;
  offset_t : 0..1;
  value_t : 0..2;
  index_t : 0..PROGRAM_LENGTH-1;
  count_t : 0..PROGRAM_LENGTH;
  entry_t : 0..STORE_BUFFER_DEPTH-1;
  depth_t : 0..STORE_BUFFER_DEPTH;
  write_count_t : 0..2;

  instruction_t : record
    store : boolean;
    word : word_t;
    value : value_t;
  end;

  progress_t : enum { WAITING, IN_MEM, IN_COMMIT, RETIRED };

  result_t : record
    hit : boolean;
    way : way_t;
    value : value_t;
  end;

  cache_way_t : record
    valid : boolean;
    line : line_t;
    data : array [offset_t] of value_t;
  end;

  write_buffer_t : record
    valid : boolean;
    index : index_t;
    word : word_t;
    value : value_t;
    way : way_t;
  end;

  store_entry_t : record
    index : index_t;
    word : word_t;
    value : value_t;
    sent : boolean;
  end;

  dcache_state_t : enum { CACHE_IDLE, REFILL_WAIT, REFILL };
  bus_state_t : enum { BUS_IDLE, BUS_WRITE, BUS_READ };
  recovery_state_t : enum { RECOVERY_IDLE, RESTORE };

  refill_message_t : record
    full : boolean;
    line : line_t;
  end;

  -- source is the word the bus read, kept only to check the install
  fill_message_t : record
    full : boolean;
    value : value_t;
    source : word_t;
  end;

  bus_write_t : record
    index : index_t;
    word : word_t;
    value : value_t;
  end;

var
  program : array [index_t] of instruction_t;
  known : count_t;
  next_fetch : count_t;
  retired : count_t;
  progress : array [index_t] of progress_t;
  result : array [index_t] of result_t;

  mem_busy : boolean;
  mem_index : index_t;

  cache : array [set_t] of array [way_t] of cache_way_t;
  dcache_state : dcache_state_t;
  dcache_index : index_t;
  dcache_line : line_t;
  dcache_way : way_t;
  dcache_received : offset_t;

  write_buffer : write_buffer_t;
  store_buffer : array [entry_t] of store_entry_t;
  store_count : depth_t;

  bus_state : bus_state_t;
  bus_line : line_t;
  bus_offset : offset_t;
  bus_discard : boolean;
  bus_write : bus_write_t;

  refill_request : refill_message_t;
  fill : fill_message_t;
  write_done : boolean;

  flag : boolean;
  recovery : recovery_state_t;
  injections_left : 0..INJECTIONS;
  parity_errors_left : 0..PARITY_ERRORS;

  memory : array [word_t] of value_t;
  architectural : array [word_t] of value_t;
  bus_writes : array [index_t] of write_count_t;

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

function program_word(choice : 0..3) : word_t;
begin
  return choice = 3 ? 4 : choice;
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

-- older stores that looked up the cache and are not retired
function pending_store(index : index_t) : boolean;
begin
  return progress[index] = IN_COMMIT & program[index].store;
end;

function load_matches(word : word_t) : boolean;
begin
  return (exists index : index_t do
            pending_store(index) & program[index].word = word
          end)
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
    for index : index_t do
      if pending_store(index) & result[index].hit
         & set_of(line_of(program[index].word)) = set_of(line) then
        return false;
      end;
    end;
    if write_buffer.valid & set_of(line_of(write_buffer.word)) = set_of(line) then
      return false;
    end;
  end;
  if REFILL_WAITS_FOR_LINE_STORES then
    for index : index_t do
      if pending_store(index) & line_of(program[index].word) = line then
        return false;
      end;
    end;
  end;
  return true;
end;

function arrays_free() : boolean;
begin
  return WAITING_LOAD_FREES_ARRAYS | !(mem_busy & !program[mem_index].store);
end;

function drained() : boolean;
begin
  return store_count = 0 & bus_state != BUS_WRITE & !write_done;
end;

procedure issue(index : index_t);
begin
  mem_busy := true;
  mem_index := index;
  progress[index] := IN_MEM;
  next_fetch := next_fetch + 1;
end;

procedure complete(index : index_t; hit : boolean; way : way_t; value : value_t);
begin
  progress[index] := IN_COMMIT;
  result[index].hit := hit;
  if hit then
    result[index].way := way;
  else
    undefine result[index].way;
  end;
  if program[index].store then
    undefine result[index].value;
  else
    result[index].value := value;
  end;
  mem_busy := false;
  undefine mem_index;
end;

procedure clear_write_buffer();
begin
  write_buffer.valid := false;
  undefine write_buffer.index;
  undefine write_buffer.word;
  undefine write_buffer.value;
  undefine write_buffer.way;
end;

procedure clear_dcache();
begin
  dcache_state := CACHE_IDLE;
  undefine dcache_index;
  undefine dcache_line;
  undefine dcache_way;
  undefine dcache_received;
end;

procedure clear_bus();
begin
  bus_state := BUS_IDLE;
  undefine bus_line;
  undefine bus_offset;
  undefine bus_discard;
  undefine bus_write;
end;

-- starting cache contents, way 0 filled first since the ways are symmetric
ruleset set_zero : 0..3; set_one : boolean do
  startstate
  begin
    undefine program;
    known := 0;
    next_fetch := 0;
    retired := 0;
    for index : index_t do
      progress[index] := WAITING;
    end;
    undefine result;
    mem_busy := false;
    undefine mem_index;

    for set : set_t do
      for way : way_t do
        cache[set][way].valid := false;
        undefine cache[set][way].line;
        undefine cache[set][way].data;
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
    if set_one then
      cache[1][0].valid := true;
      cache[1][0].line := 2;
      cache[1][0].data[0] := 0;
      cache[1][0].data[1] := 0;
    end;
    clear_dcache();

    clear_write_buffer();
    undefine store_buffer;
    store_count := 0;
    clear_bus();
    undefine refill_request;
    refill_request.full := false;
    undefine fill;
    fill.full := false;
    write_done := false;

    flag := false;
    recovery := RECOVERY_IDLE;
    injections_left := INJECTIONS;
    parity_errors_left := PARITY_ERRORS;

    for word : word_t do
      memory[word] := 0;
      architectural[word] := 0;
    end;
    for index : index_t do
      bus_writes[index] := 0;
    end;
  end;
end;

-- fetch and MEM
ruleset store : boolean; choice : 0..3; value : 1..2 do
  rule "fetch new instruction"
    next_fetch = known & known < PROGRAM_LENGTH & !mem_busy & !flag
    & recovery = RECOVERY_IDLE & (store | value = 1) & !(store & choice = 3)
  ==>
    program[known].store := store;
    program[known].word := program_word(choice);
    if store then
      program[known].value := value;
    else
      undefine program[known].value;
    end;
    known := known + 1;
    issue(next_fetch);
  end;
end;

rule "fetch again"
  next_fetch < known & !mem_busy & !flag & recovery = RECOVERY_IDLE
==>
  issue(next_fetch);
end;

rule "MEM looks up the cache"
  mem_busy & dcache_state = CACHE_IDLE
  & (program[mem_index].store | !LOAD_WAITS_FOR_MATCH
     | !load_matches(program[mem_index].word))
==>
  alias index : mem_index; word : program[mem_index].word do
    if hits(line_of(word)) then
      complete(index, true, hit_way(line_of(word)),
               cache[set_of(line_of(word))][hit_way(line_of(word))].data[offset_of(word)]);
    elsif program[index].store then
      complete(index, false, 0, 0);
    else
      dcache_state := REFILL_WAIT;
      dcache_index := index;
      dcache_line := line_of(word);
    end;
  end;
end;

rule "MEM load finds a parity error"
  mem_busy & dcache_state = CACHE_IDLE & parity_errors_left > 0
  & !program[mem_index].store & hits(line_of(program[mem_index].word))
  & (!LOAD_WAITS_FOR_MATCH | !load_matches(program[mem_index].word))
==>
  alias line : line_of(program[mem_index].word) do
    cache[set_of(line)][hit_way(line)].valid := false;
    dcache_state := REFILL_WAIT;
    dcache_index := mem_index;
    dcache_line := line;
  end;
  parity_errors_left := parity_errors_left - 1;
end;

-- refill
ruleset victim : way_t do
  rule "cache starts refill"
    dcache_state = REFILL_WAIT & !refill_request.full & refill_may_start(dcache_line)
  ==>
    alias way : cache[set_of(dcache_line)][victim] do
      way.valid := false;
      way.line := dcache_line;
      undefine way.data;
    end;
    dcache_way := victim;
    dcache_received := 0;
    dcache_state := REFILL;
    refill_request.full := true;
    refill_request.line := dcache_line;
  end;
end;

rule "cache takes fill word"
  fill.full
==>
  if dcache_state != REFILL then
    error "fill word with no refill";
  end;
  assert fill.source = word_of(dcache_line, dcache_received) "fill word of another refill taken";
  cache[set_of(dcache_line)][dcache_way].data[dcache_received] := fill.value;
  undefine fill;
  fill.full := false;
  if dcache_received = 1 then
    cache[set_of(dcache_line)][dcache_way].valid := true;
    if !mem_busy | mem_index != dcache_index then
      error "refill completes for no load";
    end;
    complete(dcache_index, false, 0,
             cache[set_of(dcache_line)][dcache_way].data[offset_of(program[dcache_index].word)]);
    clear_dcache();
  else
    dcache_received := dcache_received + 1;
  end;
end;

-- commit
rule "commit retires"
  retired < PROGRAM_LENGTH & !flag & recovery = RECOVERY_IDLE
  & progress[retired] = IN_COMMIT
  & (!program[retired].store
     | (store_count < STORE_BUFFER_DEPTH & !(result[retired].hit & write_buffer.valid)))
==>
  alias index : retired; instruction : program[retired] do
    if instruction.store then
      architectural[instruction.word] := instruction.value;
      store_buffer[store_count].index := index;
      store_buffer[store_count].word := instruction.word;
      store_buffer[store_count].value := instruction.value;
      store_buffer[store_count].sent := false;
      store_count := store_count + 1;
      if result[index].hit then
        write_buffer.valid := true;
        write_buffer.index := index;
        write_buffer.word := instruction.word;
        write_buffer.value := instruction.value;
        write_buffer.way := result[index].way;
      end;
    else
      assert result[index].value = architectural[instruction.word] "load returned a stale value";
    end;
    progress[index] := RETIRED;
    undefine result[index];
  end;
  retired := retired + 1;
end;

rule "write buffer writes the cache"
  write_buffer.valid & arrays_free()
==>
  alias line : line_of(write_buffer.word); way : write_buffer.way do
    assert write_buffer.index < retired "unretired store in the cache";
    assert !(cache[set_of(line)][way].valid & cache[set_of(line)][way].line != line)
      "write buffer write lands in a line that replaced its own";
    assert !(dcache_state = REFILL & set_of(dcache_line) = set_of(line) & dcache_way = way)
      "write buffer write lands in a line being filled";
    if cache[set_of(line)][way].valid then
      cache[set_of(line)][way].data[offset_of(write_buffer.word)] := write_buffer.value;
    end;
  end;
  clear_write_buffer();
end;

-- store buffer and bus unit
rule "bus takes store"
  store_count > 0 & !store_buffer[0].sent & bus_state = BUS_IDLE
==>
  bus_state := BUS_WRITE;
  bus_write.index := store_buffer[0].index;
  bus_write.word := store_buffer[0].word;
  bus_write.value := store_buffer[0].value;
  store_buffer[0].sent := true;
end;

rule "bus completes write"
  bus_state = BUS_WRITE & !write_done
==>
  alias index : bus_write.index do
    assert index < retired "unretired store on the bus";
    assert bus_writes[index] = 0 "store written twice";
    assert forall older : index_t do
             (older < index & program[older].store) -> bus_writes[older] = 1
           end "stores out of order on the bus";
    bus_writes[index] := bus_writes[index] + 1;
  end;
  memory[bus_write.word] := bus_write.value;
  write_done := true;
  clear_bus();
end;

rule "store buffer takes write done"
  write_done
==>
  if store_count = 0 then
    error "write done with an empty store buffer";
  end;
  if !store_buffer[0].sent then
    error "write done for an unsent store";
  end;
  for entry : entry_t do
    if entry + 1 < store_count then
      store_buffer[entry] := store_buffer[entry + 1];
    end;
  end;
  store_count := store_count - 1;
  undefine store_buffer[store_count];
  write_done := false;
end;

rule "bus takes refill"
  refill_request.full & bus_state = BUS_IDLE
==>
  bus_state := BUS_READ;
  bus_line := refill_request.line;
  bus_offset := 0;
  bus_discard := false;
  undefine refill_request;
  refill_request.full := false;
end;

rule "bus reads fill word"
  bus_state = BUS_READ & !fill.full
==>
  if !bus_discard then
    fill.full := true;
    fill.value := memory[word_of(bus_line, bus_offset)];
    fill.source := word_of(bus_line, bus_offset);
  end;
  if bus_offset = 1 then
    clear_bus();
  else
    bus_offset := bus_offset + 1;
  end;
end;

-- error flag and recovery
rule "error flag rises"
  injections_left > 0 & !flag & retired < PROGRAM_LENGTH
==>
  flag := true;
  injections_left := injections_left - 1;
end;

rule "recovery flushes"
  flag & recovery = RECOVERY_IDLE
==>
  mem_busy := false;
  undefine mem_index;
  for index : index_t do
    if progress[index] = IN_MEM | progress[index] = IN_COMMIT then
      progress[index] := WAITING;
      undefine result[index];
    end;
  end;

  if dcache_state = REFILL then
    cache[set_of(dcache_line)][dcache_way].valid := false;
  end;
  clear_dcache();

  if ABORTED_FILL_DROPPED then
    undefine refill_request;
    refill_request.full := false;
    undefine fill;
    fill.full := false;
    if bus_state = BUS_READ then
      bus_discard := true;
    end;
  end;

  if !WRITE_BUFFER_KEPT_ON_RECOVERY then
    clear_write_buffer();
  end;

  flag := false;
  recovery := RESTORE;
end;

rule "recovery restarts fetch"
  recovery = RESTORE
==>
  next_fetch := retired;
  assert forall index : index_t do
           (progress[index] = RETIRED) = (index < next_fetch)
         end "replay does not start at the oldest unretired instruction";
  recovery := RECOVERY_IDLE;
end;

rule "finished"
  retired = PROGRAM_LENGTH & drained() & !write_buffer.valid & bus_state = BUS_IDLE
==>
end;

invariant "cache holds the retired value"
  forall set : set_t do forall way : way_t do forall offset : offset_t do
    cache[set][way].valid
    -> (cache[set][way].data[offset] = architectural[word_of(cache[set][way].line, offset)]
        | (write_buffer.valid & write_buffer.way = way
           & write_buffer.word = word_of(cache[set][way].line, offset)))
  end end end;

invariant "every retired store written once when drained"
  drained()
  -> forall index : index_t do
       (index < retired & program[index].store) -> bus_writes[index] = 1
     end;

invariant "memory matches once drained"
  drained() -> forall word : word_t do memory[word] = architectural[word] end;

liveness "program retires and drains"
  retired = PROGRAM_LENGTH & drained() & !write_buffer.valid;
