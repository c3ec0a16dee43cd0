-- Messages on one SRAM word

-- Left out. The model holds one bank, whose SRAM is shared by the modelled
-- word and all its other words, so other banks and bank groups are left out.
-- Commands use the one phase, latency and write offset given below, and the
-- legal gaps are one set of tCCD and turnaround values, so other phases,
-- latencies, offsets and gaps are not covered.
-- tRCD, tRP and the other bank timings, REF, MRR, MRW and the violation log
-- are left out. The backdoor has two credits and an order buffer of three. A
-- run with illegal traffic holds one illegal command and one backdoor
-- request, so ordering under illegal traffic is not covered.

-- Time runs in clk edges. Live commands are taken in phase 0 at CL 32 with
-- PHY_WR_OFFSET 0, and their decision is moved 8 edges late, so a RD decided
-- at edge t reads its bank at t + 1 to t + 4 (real command at t - 8) and a WR
-- writes it at t + 13 to t + 16. Backdoor edges are real edges.

const
  READ_EDGE : 1;
  WRITE_EDGE : 13;
  BURST : 4;
  HORIZON : 17;
  COMMAND_SHIFT : 8;

  BACKDOOR_EDGE : 6;
  RESPONSE_DELAY : 2;
  CREDIT_DELAY : 2;
  CREDITS : 2;
  ORDER_DEPTH : 3;

  -- legal gaps between column commands of one bank group, in clk cycles
  READ_READ_GAP : 6;
  WRITE_WRITE_GAP : 11;
  READ_WRITE_GAP : 6;
  WRITE_READ_GAP : 16;
  OVERLAP_GAP : 4;
  READ_LIMIT : 6;
  WRITE_LIMIT : 16;

  WAIT_LIMIT : 8;

  -- model switches, where a request budget of 0 leaves requests unbounded
  ILLEGAL_COMMANDS : 0;
  REQUEST_BUDGET : 0;
  CHECK_WAIT_ALWAYS : false;
  CHECK_WRITE_LOSS : false;
  BACKDOOR_TAKES_BUSY_EDGE : false;

type
  Live : enum { READ_OTHER, READ_WORD, WRITE_OTHER, WRITE_WORD };
  Value : enum { RESET_VALUE, LIVE_VALUE, BACKDOOR_VALUE };
  Tag : 0 .. ORDER_DEPTH - 1;
  Command : enum { IDLE, ACTIVATE_HIT, ACTIVATE_MISS, PRECHARGE,
                   READ_WORD_COMMAND, READ_OTHER_COMMAND,
                   WRITE_WORD_COMMAND, WRITE_OTHER_COMMAND, WINDOW_WRITE };
  HostAction : enum { NO_REQUEST, BACKDOOR_READ, BACKDOOR_WRITE };
  Owner : enum { NOBODY, LIVE, BACKDOOR };

  Request : record
    write : boolean;
    tag : Tag;
    countdown : 0 .. BACKDOOR_EDGE;
  end;

  Response : record
    write : boolean;
    tag : Tag;
    data : Value;
  end;

var
  bank_open : boolean;
  window_hit : boolean;
  since_read : 0 .. READ_LIMIT;
  since_write : 0 .. WRITE_LIMIT;
  schedule : array [0 .. HORIZON - 1] of Live;
  word : Value;

  queue : array [0 .. CREDITS - 1] of Request;
  queue_count : 0 .. CREDITS;
  head_wait : 0 .. WAIT_LIMIT + 1;
  credit : 0 .. CREDITS;
  credit_return : array [0 .. CREDIT_DELAY - 1] of boolean;

  response_pipe : array [0 .. RESPONSE_DELAY - 1] of Response;
  buffer : array [0 .. ORDER_DEPTH - 1] of Response;
  buffer_count : 0 .. ORDER_DEPTH;
  outstanding : 0 .. ORDER_DEPTH;
  next_request_tag : Tag;
  next_response_tag : Tag;

  -- value the SRAM word held at each backdoor read's own edge
  read_value : array [Tag] of Value;

  collisions : boolean;
  illegal_left : 0 .. ILLEGAL_COMMANDS;
  requests_left : 0 .. REQUEST_BUDGET;

function Bump(gap : 0 .. WRITE_LIMIT; limit : 0 .. WRITE_LIMIT) : 0 .. WRITE_LIMIT;
begin
  if gap < limit then
    return gap + 1;
  end;
  return gap;
end;

function IsWrite(command : Command) : boolean;
begin
  return command = WRITE_WORD_COMMAND | command = WRITE_OTHER_COMMAND;
end;

-- Legal DDR5 traffic, widened to every spacing that keeps bursts apart
function Legal(command : Command) : boolean;
begin
  switch command
  case ACTIVATE_HIT, ACTIVATE_MISS:
    return !bank_open;
  case READ_WORD_COMMAND, READ_OTHER_COMMAND:
    return bank_open & since_read >= READ_READ_GAP & since_write >= WRITE_READ_GAP;
  case WRITE_WORD_COMMAND, WRITE_OTHER_COMMAND:
    return bank_open & since_write >= WRITE_WRITE_GAP & since_read >= READ_WRITE_GAP;
  else
    return true;
  end;
end;

function CreditsInFlight() : 0 .. CREDIT_DELAY;
var
  count : 0 .. CREDIT_DELAY;
begin
  count := 0;
  for i := 0 to CREDIT_DELAY - 1 do
    if credit_return[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Pop the backdoor queue head
procedure PopQueue();
begin
  for i := 0 to CREDITS - 2 do
    if isundefined(queue[i + 1].tag) then
      undefine queue[i];
    else
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[CREDITS - 1];
  queue_count := queue_count - 1;
end;

-- Take the SRAM word for this edge
procedure Claim(var owner : Owner; claimant : Owner);
begin
  assert owner = NOBODY "two owners of the SRAM in one edge";
  owner := claimant;
end;

-- Schedule the words of a read burst, which wins over any write word there
procedure ScheduleRead(command : Command);
begin
  for k := 0 to BURST - 1 do
    if !isundefined(schedule[READ_EDGE + k]) then
      assert schedule[READ_EDGE + k] = WRITE_WORD | schedule[READ_EDGE + k] = WRITE_OTHER
        "two live reads in one edge";
      assert !CHECK_WRITE_LOSS "live write word lost to a live read";
      collisions := true;
    end;
    if k = 0 & command = READ_WORD_COMMAND & bank_open & window_hit then
      schedule[READ_EDGE + k] := READ_WORD;
    else
      schedule[READ_EDGE + k] := READ_OTHER;
    end;
  end;
end;

-- Schedule the words of a write burst that arrive with data. A word for a
-- closed bank or a window miss still holds its SRAM edge with the write
-- enable off, so the free edges follow from the DFI traffic alone.
procedure ScheduleWrite(command : Command; missing : 0 .. BURST);
begin
  for k := 0 to BURST - 1 do
    assert isundefined(schedule[WRITE_EDGE + k]) "two live accesses in one write edge";
    if k != missing then
      if k = 0 & command = WRITE_WORD_COMMAND & bank_open & window_hit then
        schedule[WRITE_EDGE + k] := WRITE_WORD;
      else
        schedule[WRITE_EDGE + k] := WRITE_OTHER;
      end;
    end;
  end;
end;

startstate "reset"
begin
  bank_open := false;
  window_hit := false;
  since_read := READ_LIMIT;
  since_write := WRITE_LIMIT;
  for i := 0 to HORIZON - 1 do
    undefine schedule[i];
  end;
  word := RESET_VALUE;
  for i := 0 to CREDITS - 1 do
    undefine queue[i];
  end;
  queue_count := 0;
  undefine head_wait;
  credit := CREDITS;
  for i := 0 to CREDIT_DELAY - 1 do
    credit_return[i] := false;
  end;
  for i := 0 to RESPONSE_DELAY - 1 do
    undefine response_pipe[i];
  end;
  for i := 0 to ORDER_DEPTH - 1 do
    undefine buffer[i];
  end;
  buffer_count := 0;
  outstanding := 0;
  next_request_tag := 0;
  next_response_tag := 0;
  for t : Tag do
    undefine read_value[t];
  end;
  collisions := false;
  illegal_left := ILLEGAL_COMMANDS;
  requests_left := REQUEST_BUDGET;
end;

-- One clk edge with the controller's command and the host's moves
ruleset command : Command; missing : 0 .. BURST; host : HostAction; host_ready : boolean do
rule "edge"
  (missing = BURST | IsWrite(command))
  & ((missing = BURST & Legal(command)) | illegal_left > 0)
  & (REQUEST_BUDGET = 0 | requests_left > 0 | host = NO_REQUEST)
==>
var
  owner : Owner;
  issued : boolean;
  response : Response;
begin
  owner := NOBODY;
  if missing != BURST | !Legal(command) then
    illegal_left := illegal_left - 1;
  end;

  -- apply this edge's live access
  if !isundefined(schedule[0]) then
    Claim(owner, LIVE);
    if schedule[0] = WRITE_WORD then
      word := LIVE_VALUE;
    end;
  end;

  -- issue the backdoor head in a free edge of the bank
  issued := false;
  if queue_count > 0 & queue[0].countdown = 0 then
    if isundefined(schedule[0]) | BACKDOOR_TAKES_BUSY_EDGE then
      Claim(owner, BACKDOOR);
      undefine response;
      response.write := queue[0].write;
      response.tag := queue[0].tag;
      if queue[0].write then
        word := BACKDOOR_VALUE;
        response.data := RESET_VALUE;
      else
        response.data := word;
        read_value[queue[0].tag] := word;
      end;
      assert isundefined(response_pipe[RESPONSE_DELAY - 1].tag) "two responses in one edge";
      response_pipe[RESPONSE_DELAY - 1] := response;
      PopQueue();
      credit_return[CREDIT_DELAY - 1] := true;
      issued := true;
      undefine head_wait;
    else
      if isundefined(head_wait) then
        head_wait := 1;
      elsif head_wait <= WAIT_LIMIT then
        head_wait := head_wait + 1;
      end;
    end;
  end;
  if (ILLEGAL_COMMANDS = 0 | CHECK_WAIT_ALWAYS) & !isundefined(head_wait) then
    assert head_wait <= WAIT_LIMIT "backdoor request starved";
  end;

  -- deliver the oldest response to the host
  if host_ready & buffer_count > 0 then
    assert buffer[0].tag = next_response_tag "backdoor response out of order";
    if !buffer[0].write then
      assert buffer[0].data = read_value[buffer[0].tag] "backdoor read data changed in flight";
      undefine read_value[buffer[0].tag];
    end;
    for i := 0 to ORDER_DEPTH - 2 do
      if isundefined(buffer[i + 1].tag) then
        undefine buffer[i];
      else
        buffer[i] := buffer[i + 1];
      end;
    end;
    undefine buffer[ORDER_DEPTH - 1];
    buffer_count := buffer_count - 1;
    outstanding := outstanding - 1;
    next_response_tag := (next_response_tag + 1) % ORDER_DEPTH;
  end;

  -- move responses from the partition into the top's buffer
  if !isundefined(response_pipe[0].tag) then
    assert buffer_count < ORDER_DEPTH "response with no room in the top";
    buffer[buffer_count] := response_pipe[0];
    buffer_count := buffer_count + 1;
  end;
  for i := 0 to RESPONSE_DELAY - 2 do
    if isundefined(response_pipe[i + 1].tag) then
      undefine response_pipe[i];
    else
      response_pipe[i] := response_pipe[i + 1];
    end;
  end;
  undefine response_pipe[RESPONSE_DELAY - 1];

  -- accept a host request against the partition's credit
  if host != NO_REQUEST & credit > 0 & outstanding < ORDER_DEPTH then
    assert queue_count < CREDITS "backdoor request with the partition queue full";
    queue[queue_count].write := host = BACKDOOR_WRITE;
    queue[queue_count].tag := next_request_tag;
    queue[queue_count].countdown := BACKDOOR_EDGE;
    queue_count := queue_count + 1;
    credit := credit - 1;
    outstanding := outstanding + 1;
    next_request_tag := (next_request_tag + 1) % ORDER_DEPTH;
    if REQUEST_BUDGET > 0 then
      requests_left := requests_left - 1;
    end;
  end;

  -- decode the controller's command
  switch command
  case ACTIVATE_HIT:
    bank_open := true;
    window_hit := true;
  case ACTIVATE_MISS:
    bank_open := true;
    window_hit := false;
  case PRECHARGE:
    bank_open := false;
    window_hit := false;
  case WINDOW_WRITE:
    window_hit := false;
  case READ_WORD_COMMAND, READ_OTHER_COMMAND:
    if since_read >= OVERLAP_GAP then
      ScheduleRead(command);
      since_read := 0;
    end;
  case WRITE_WORD_COMMAND, WRITE_OTHER_COMMAND:
    if since_write >= OVERLAP_GAP then
      ScheduleWrite(command, missing);
      since_write := 0;
    end;
  end;

  -- advance one edge
  for i := 0 to HORIZON - 2 do
    if isundefined(schedule[i + 1]) then
      undefine schedule[i];
    else
      schedule[i] := schedule[i + 1];
    end;
  end;
  undefine schedule[HORIZON - 1];
  since_read := Bump(since_read, READ_LIMIT);
  since_write := Bump(since_write, WRITE_LIMIT);
  for i := 0 to CREDITS - 1 do
    if i < queue_count & queue[i].countdown > 0 then
      queue[i].countdown := queue[i].countdown - 1;
    end;
  end;
  if credit_return[0] then
    credit := credit + 1;
  end;
  for i := 0 to CREDIT_DELAY - 2 do
    credit_return[i] := credit_return[i + 1];
  end;
  credit_return[CREDIT_DELAY - 1] := false;
end;
end;

-- Credit and order bookkeeping
invariant "credits add up"
  credit + queue_count + CreditsInFlight() = CREDITS;

invariant "outstanding add up"
  outstanding >= buffer_count + queue_count;
