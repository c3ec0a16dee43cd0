-- Bank-group partition pipeline

-- Left out. The model has two banks, one SRAM word per bank, bursts of two
-- words, one command lane and a backdoor queue of two. A run holds at most
-- three column commands and three backdoor requests, so long traffic is not
-- covered. Each bank's hit bit is chosen at reset and then stays, because ACT,
-- PRE, REF, window writes and MRR are left out, as are the timing checks, the
-- violation log, error injection and configuration reads. Launch and write
-- data come at fixed offsets from their command, so a change of CL or
-- PHY_WR_OFFSET is not covered. Data is checked through the read path only,
-- against what the SRAM held at the access, so ordering on one SRAM word is
-- left to the messages model.

-- Each rule firing is one clk edge at the partition's port registers. The
-- inputs that the top drives are chosen freely within the top's own rules.

const
  BANKS : 2;
  BURST : 2;
  READ_FIFO_DEPTH : 2;
  WRITE_QUEUE_DEPTH : 2;
  BACKDOOR_QUEUE_DEPTH : 2;
  CREDIT_DELAY : 2;

  COMMAND_BUDGET : 3;
  BACKDOOR_BUDGET : 3;

  -- A RD at the port is launched one edge later and reads the SRAM three
  -- edges after that. A WR's words reach the port three and four edges
  -- after it, so its SRAM edges trail those of a RD in the same edge by one.
  LAUNCH_STAGES : 4;
  WRITE_DELAY : 3;
  RETURN_EDGE : 6;
  RETURN_HISTORY : 8;

  -- legal bursts of the bank group start at least this many edges apart,
  -- counted from the edge of the earlier one
  BURST_GAP : 3;
  WAIT_LIMIT : 4;

  -- edges without input after which the partition must be empty
  DRAIN_LIMIT : 8;

  -- model switches
  ILLEGAL_BURSTS : 0;
  CHECK_WAIT_ALWAYS : false;
  CHECK_WRITE_LOSS : false;
  SHARED_READ_MUX : false;
  BACKDOOR_TAKES_BUSY_EDGE : false;
  TOP_IGNORES_CREDIT : false;

type
  Bank : 0 .. BANKS - 1;
  WordIndex : 0 .. BURST - 1;
  Bit : 0 .. 1;
  Data : enum { ZERO, LIVE_DATA, BACKDOOR_DATA, OTHER, FILL, UNKNOWN };

  Command : enum { NO_COMMAND, READ, WRITE };
  WriteWord : enum { WORD_ONE, WORD_DROP };
  BackdoorAction : enum { NO_REQUEST, BACKDOOR_READ, BACKDOOR_WRITE };
  Owner : enum { NOBODY, LIVE_READ, LIVE_WRITE, BACKDOOR };

  Lookup : record
    write : boolean;
    bank : Bank;
    hit : boolean;
  end;

  Access : record
    bank : Bank;
    hit : boolean;
  end;

  Burst : record
    bank : Bank;
    hit : boolean;
    word : WordIndex;
  end;

  BackdoorRequest : record
    write : boolean;
    bank : Bank;
    tag : Bit;
  end;

  LiveStage : record
    bank : Bank;
    hit : boolean;
    expected : Data;
  end;

  BackdoorStage : record
    write : boolean;
    bank : Bank;
    tag : Bit;
    expected : Data;
  end;

var
  -- word 0 of each bank, the word that backdoor requests use
  memory : array [Bank] of Data;
  hit_vector : array [Bank] of boolean;

  -- command lookup on its way in
  lookup : array [0 .. 1] of Lookup;

  read_fifo : array [0 .. READ_FIFO_DEPTH - 1] of Access;
  read_count : 0 .. READ_FIFO_DEPTH;
  write_queue : array [0 .. WRITE_QUEUE_DEPTH - 1] of Burst;
  write_count : 0 .. WRITE_QUEUE_DEPTH;

  launch : array [0 .. LAUNCH_STAGES - 1] of boolean;
  write_due : array [0 .. WRITE_DELAY - 1] of boolean;
  read_burst : Burst;
  -- wr_drop of the word at the port register and one edge on
  staged_write : array [0 .. 1] of boolean;
  backdoor_in : BackdoorRequest;

  backdoor_queue : array [0 .. BACKDOOR_QUEUE_DEPTH - 1] of BackdoorRequest;
  backdoor_count : 0 .. BACKDOOR_QUEUE_DEPTH;
  head_wait : 0 .. WAIT_LIMIT + 1;

  -- SRAM outputs, capture registers and the two read muxes
  sram_read : array [Bank] of boolean;
  sram_out : array [Bank] of Data;
  capture : array [Bank] of Data;
  live_stage : array [0 .. 1] of LiveStage;
  backdoor_stage : array [0 .. 1] of BackdoorStage;
  rd_valid : boolean;
  rd_data : Data;

  -- the top's side: credits, budgets and burst spacing
  credit : 0 .. BACKDOOR_QUEUE_DEPTH;
  credit_return : array [0 .. CREDIT_DELAY - 1] of boolean;
  write_words_left : 0 .. BURST;
  since_burst : 1 .. BURST_GAP;
  illegal_left : 0 .. ILLEGAL_BURSTS;
  commands_left : 0 .. COMMAND_BUDGET;
  backdoor_left : 0 .. BACKDOOR_BUDGET;
  answered : 0 .. BACKDOOR_BUDGET;
  quiet : 0 .. DRAIN_LIMIT;
  next_request_tag : Bit;
  next_response_tag : Bit;

  -- checker: read commands in flight, by age
  launch_history : array [0 .. RETURN_HISTORY - 1] of boolean;

function LiveReadAt(bank : Bank) : boolean;
begin
  if launch[LAUNCH_STAGES - 1] & read_count > 0 then
    return read_fifo[0].bank = bank;
  end;
  if !isundefined(read_burst.bank) then
    return read_burst.bank = bank;
  end;
  return false;
end;

function LiveWriteAt(bank : Bank) : boolean;
begin
  return !isundefined(staged_write[1]) & !staged_write[1] & write_count > 0
         & write_queue[0].bank = bank;
end;

function ReturnDue() : boolean;
var
  due : boolean;
begin
  due := false;
  for k := 0 to BURST - 1 do
    if launch_history[RETURN_EDGE + k] then
      due := true;
    end;
  end;
  return due;
end;

function Drained() : boolean;
var
  idle : boolean;
begin
  idle := isundefined(backdoor_in.bank) & backdoor_count = 0
          & isundefined(backdoor_stage[0].bank) & isundefined(backdoor_stage[1].bank)
          & read_count = 0 & write_count = 0 & isundefined(read_burst.bank)
          & isundefined(lookup[0].bank) & isundefined(lookup[1].bank)
          & isundefined(live_stage[0].bank) & isundefined(live_stage[1].bank)
          & isundefined(staged_write[0]) & isundefined(staged_write[1])
          & write_words_left = 0 & !rd_valid;
  for i := 0 to LAUNCH_STAGES - 1 do
    idle := idle & !launch[i];
  end;
  for i := 0 to WRITE_DELAY - 1 do
    idle := idle & !write_due[i];
  end;
  return idle;
end;

procedure Claim(var owner : Owner; claimant : Owner);
begin
  assert owner = NOBODY "two owners of one SRAM in one edge";
  owner := claimant;
end;

procedure PopReadFifo();
begin
  for i := 0 to READ_FIFO_DEPTH - 2 do
    if isundefined(read_fifo[i + 1].bank) then
      undefine read_fifo[i];
    else
      read_fifo[i] := read_fifo[i + 1];
    end;
  end;
  undefine read_fifo[READ_FIFO_DEPTH - 1];
  read_count := read_count - 1;
end;

procedure PopWriteQueue();
begin
  for i := 0 to WRITE_QUEUE_DEPTH - 2 do
    if isundefined(write_queue[i + 1].bank) then
      undefine write_queue[i];
    else
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  undefine write_queue[WRITE_QUEUE_DEPTH - 1];
  write_count := write_count - 1;
end;

procedure PopBackdoorQueue();
begin
  for i := 0 to BACKDOOR_QUEUE_DEPTH - 2 do
    if isundefined(backdoor_queue[i + 1].bank) then
      undefine backdoor_queue[i];
    else
      backdoor_queue[i] := backdoor_queue[i + 1];
    end;
  end;
  undefine backdoor_queue[BACKDOOR_QUEUE_DEPTH - 1];
  backdoor_count := backdoor_count - 1;
end;

-- Reset with any hit vector
ruleset first_hit : boolean; second_hit : boolean do
startstate "reset"
begin
  for b : Bank do
    memory[b] := ZERO;
    sram_read[b] := false;
    sram_out[b] := UNKNOWN;
  end;
  hit_vector[0] := first_hit;
  hit_vector[1] := second_hit;
  undefine lookup;
  undefine read_fifo;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  for i := 0 to LAUNCH_STAGES - 1 do
    launch[i] := false;
  end;
  for i := 0 to WRITE_DELAY - 1 do
    write_due[i] := false;
  end;
  undefine read_burst;
  undefine staged_write;
  undefine backdoor_in;
  undefine backdoor_queue;
  backdoor_count := 0;
  undefine head_wait;
  undefine capture;
  undefine live_stage;
  undefine backdoor_stage;
  rd_valid := false;
  rd_data := ZERO;
  credit := BACKDOOR_QUEUE_DEPTH;
  for i := 0 to CREDIT_DELAY - 1 do
    credit_return[i] := false;
  end;
  write_words_left := 0;
  since_burst := BURST_GAP;
  illegal_left := ILLEGAL_BURSTS;
  commands_left := COMMAND_BUDGET;
  backdoor_left := BACKDOOR_BUDGET;
  answered := 0;
  quiet := 0;
  next_request_tag := 0;
  next_response_tag := 0;
  for i := 0 to RETURN_HISTORY - 1 do
    launch_history[i] := false;
  end;
end;
end;

-- One clk edge with the top's inputs at the port registers
ruleset command : Command; command_bank : Bank; write_word : WriteWord;
        backdoor : BackdoorAction; backdoor_bank : Bank do
rule "edge"
  (backdoor = NO_REQUEST | ((credit > 0 | TOP_IGNORES_CREDIT) & backdoor_left > 0))
  & (command = NO_COMMAND | commands_left > 0)
  -- column commands keep the burst gap, or spend one illegal burst, and
  -- never come closer than a burst, which the top does not execute
  & (command = NO_COMMAND
     | since_burst >= BURST_GAP | (since_burst >= BURST & illegal_left > 0))
  -- take one choice of the fields that are not used
  & (command != NO_COMMAND | command_bank = 0)
  & (backdoor != NO_REQUEST | backdoor_bank = 0)
  & (write_due[WRITE_DELAY - 1] | write_words_left > 0 | write_word = WORD_DROP)
==>
var
  live_read : array [Bank] of boolean;
  live_write : array [Bank] of boolean;
  owner : array [Bank] of Owner;
  granted : boolean;
  request : BackdoorRequest;
  burst_starts : boolean;
begin
  -- collect this edge's live accesses
  for b : Bank do
    live_read[b] := LiveReadAt(b);
    live_write[b] := LiveWriteAt(b);
    owner[b] := NOBODY;
  end;

  -- spend the budgets
  burst_starts := command != NO_COMMAND;
  if burst_starts & since_burst < BURST_GAP then
    illegal_left := illegal_left - 1;
  end;
  if command != NO_COMMAND then
    commands_left := commands_left - 1;
  end;
  if command != NO_COMMAND | backdoor != NO_REQUEST then
    quiet := 0;
  elsif quiet < DRAIN_LIMIT then
    quiet := quiet + 1;
  end;

  -- check read return at its fixed latency
  assert rd_valid = ReturnDue() "live read not on rd_data at its fixed latency";

  -- drive the live and backdoor output registers
  if !isundefined(live_stage[1].bank) then
    rd_valid := true;
    if live_stage[1].hit then
      rd_data := capture[live_stage[1].bank];
    else
      rd_data := FILL;
    end;
    assert rd_data = live_stage[1].expected "live read data wrong";
  else
    rd_valid := false;
    rd_data := ZERO;
  end;
  if !isundefined(backdoor_stage[1].bank) then
    assert backdoor_stage[1].tag = next_response_tag "backdoor response out of order";
    assert answered < BACKDOOR_BUDGET - backdoor_left "backdoor response with no request";
    if !backdoor_stage[1].write then
      if SHARED_READ_MUX & !isundefined(live_stage[1].bank) then
        assert capture[live_stage[1].bank] = backdoor_stage[1].expected
          "backdoor read lost beside a live read";
      else
        assert capture[backdoor_stage[1].bank] = backdoor_stage[1].expected
          "backdoor read data wrong";
      end;
    end;
    answered := answered + 1;
    next_response_tag := 1 - next_response_tag;
  end;

  -- load each capture register only in the cycle after its bank's read
  for b : Bank do
    if sram_read[b] then
      capture[b] := sram_out[b];
    else
      undefine capture[b];
    end;
  end;
  if isundefined(live_stage[0].bank) then
    undefine live_stage[1];
  else
    live_stage[1] := live_stage[0];
  end;
  if isundefined(backdoor_stage[0].bank) then
    undefine backdoor_stage[1];
  else
    backdoor_stage[1] := backdoor_stage[0];
  end;
  undefine live_stage[0];
  undefine backdoor_stage[0];
  for b : Bank do
    sram_read[b] := false;
    sram_out[b] := UNKNOWN;
  end;

  -- read the live word, popping the FIFO at a launch three edges old
  if launch[LAUNCH_STAGES - 1] then
    assert read_count > 0 "launch with the read FIFO empty";
    assert isundefined(read_burst.bank) "launch while a read burst runs";
    read_burst.bank := read_fifo[0].bank;
    read_burst.hit := read_fifo[0].hit;
    read_burst.word := 0;
    PopReadFifo();
  end;
  if !isundefined(read_burst.bank) then
    Claim(owner[read_burst.bank], LIVE_READ);
    sram_read[read_burst.bank] := true;
    if read_burst.word = 0 then
      sram_out[read_burst.bank] := memory[read_burst.bank];
    else
      sram_out[read_burst.bank] := OTHER;
    end;
    live_stage[0].bank := read_burst.bank;
    live_stage[0].hit := read_burst.hit;
    if read_burst.hit then
      live_stage[0].expected := sram_out[read_burst.bank];
    else
      live_stage[0].expected := FILL;
    end;
    if read_burst.word = BURST - 1 then
      undefine read_burst;
    else
      read_burst.word := read_burst.word + 1;
    end;
  end;

  -- write the live word, unless a live read of the bank wins the edge
  if !isundefined(staged_write[1]) then
    assert write_count > 0 "write word with the write queue empty";
    if !staged_write[1] then
      if live_read[write_queue[0].bank] then
        assert !CHECK_WRITE_LOSS & ILLEGAL_BURSTS > 0 "live write word lost to a live read";
      else
        Claim(owner[write_queue[0].bank], LIVE_WRITE);
        if write_queue[0].hit & write_queue[0].word = 0 then
          memory[write_queue[0].bank] := LIVE_DATA;
        end;
      end;
    end;
    if write_queue[0].word = BURST - 1 then
      PopWriteQueue();
    else
      write_queue[0].word := write_queue[0].word + 1;
    end;
  end;

  -- grant the backdoor head a free edge of its bank
  granted := false;
  if backdoor_count > 0 then
    if BACKDOOR_TAKES_BUSY_EDGE
       | (!live_read[backdoor_queue[0].bank] & !live_write[backdoor_queue[0].bank]) then
      granted := true;
      Claim(owner[backdoor_queue[0].bank], BACKDOOR);
      backdoor_stage[0].write := backdoor_queue[0].write;
      backdoor_stage[0].bank := backdoor_queue[0].bank;
      backdoor_stage[0].tag := backdoor_queue[0].tag;
      if backdoor_queue[0].write then
        memory[backdoor_queue[0].bank] := BACKDOOR_DATA;
        backdoor_stage[0].expected := ZERO;
      else
        sram_read[backdoor_queue[0].bank] := true;
        sram_out[backdoor_queue[0].bank] := memory[backdoor_queue[0].bank];
        backdoor_stage[0].expected := memory[backdoor_queue[0].bank];
      end;
      PopBackdoorQueue();
      credit_return[CREDIT_DELAY - 1] := true;
      undefine head_wait;
    elsif isundefined(head_wait) then
      head_wait := 1;
    elsif head_wait <= WAIT_LIMIT then
      head_wait := head_wait + 1;
    end;
  end;
  if (ILLEGAL_BURSTS = 0 | CHECK_WAIT_ALWAYS) & !isundefined(head_wait) then
    assert head_wait <= WAIT_LIMIT "backdoor request starved";
  end;

  -- queue the command looked up two edges ago
  if !isundefined(lookup[1].bank) then
    if lookup[1].write then
      assert write_count < WRITE_QUEUE_DEPTH "write with the write queue full";
      write_queue[write_count].bank := lookup[1].bank;
      write_queue[write_count].hit := lookup[1].hit;
      write_queue[write_count].word := 0;
      write_count := write_count + 1;
    else
      assert read_count < READ_FIFO_DEPTH "read with the read FIFO full";
      read_fifo[read_count].bank := lookup[1].bank;
      read_fifo[read_count].hit := lookup[1].hit;
      read_count := read_count + 1;
    end;
  end;
  if isundefined(lookup[0].bank) then
    undefine lookup[1];
  else
    lookup[1] := lookup[0];
  end;
  undefine lookup[0];

  -- match the command at the port against the hit vector
  if command != NO_COMMAND then
    lookup[0].write := command = WRITE;
    lookup[0].bank := command_bank;
    lookup[0].hit := hit_vector[command_bank];
  end;

  -- move the launch and write word pipelines
  for i := LAUNCH_STAGES - 1 to 1 by -1 do
    launch[i] := launch[i - 1];
  end;
  launch[0] := command = READ;
  if isundefined(staged_write[0]) then
    undefine staged_write[1];
  else
    staged_write[1] := staged_write[0];
  end;
  undefine staged_write[0];
  if write_due[WRITE_DELAY - 1] | write_words_left > 0 then
    staged_write[0] := write_word = WORD_DROP;
  end;

  -- queue the backdoor request from the port register
  if !isundefined(backdoor_in.bank) then
    assert backdoor_count < BACKDOOR_QUEUE_DEPTH "backdoor request with the queue full";
    backdoor_queue[backdoor_count] := backdoor_in;
    backdoor_count := backdoor_count + 1;
    undefine backdoor_in;
  end;

  -- accept a backdoor request against the top's credit
  -- Saturate the credit count, so that a top that ignores credits fails the
  -- credit check rather than a range error.
  if backdoor != NO_REQUEST then
    request.write := backdoor = BACKDOOR_WRITE;
    request.bank := backdoor_bank;
    request.tag := next_request_tag;
    backdoor_in := request;
    if credit > 0 then
      credit := credit - 1;
    end;
    backdoor_left := backdoor_left - 1;
    next_request_tag := 1 - next_request_tag;
  end;

  -- keep the top's books
  if credit_return[0] & credit < BACKDOOR_QUEUE_DEPTH then
    credit := credit + 1;
  end;
  for i := 0 to CREDIT_DELAY - 2 do
    credit_return[i] := credit_return[i + 1];
  end;
  credit_return[CREDIT_DELAY - 1] := false;
  if write_due[WRITE_DELAY - 1] then
    write_words_left := BURST - 1;
  elsif write_words_left > 0 then
    write_words_left := write_words_left - 1;
  end;
  for i := WRITE_DELAY - 1 to 1 by -1 do
    write_due[i] := write_due[i - 1];
  end;
  write_due[0] := command = WRITE;
  if burst_starts then
    since_burst := 1;
  elsif since_burst < BURST_GAP then
    since_burst := since_burst + 1;
  end;
  for i := RETURN_HISTORY - 1 to 1 by -1 do
    launch_history[i] := launch_history[i - 1];
  end;
  launch_history[0] := command = READ;
end;
end;

-- Credit and response bookkeeping
invariant "credits add up"
  credit + backdoor_count + (isundefined(backdoor_in.bank) ? 0 : 1)
  + (credit_return[0] ? 1 : 0) + (credit_return[1] ? 1 : 0) = BACKDOOR_QUEUE_DEPTH;

invariant "every backdoor request answered once drained"
  Drained() -> answered = BACKDOOR_BUDGET - backdoor_left;

-- A stuck request or burst shows as a partition that never empties
invariant "partition empties without input"
  quiet = DRAIN_LIMIT -> Drained();
