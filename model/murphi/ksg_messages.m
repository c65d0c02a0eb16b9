-- BISHA-KSG kill, release, order, retire, cancel and credit messages

const
  BANKS: 2;
  ROWS: 2;
  HANDLES: BANKS * ROWS;
  PORTS: 2;
  FIRMS: 2;
  SESSION: FIRMS;
  KILL_SLOTS: 2;
  RECORDS: 2;
  QUEUE_DEPTH: 1;
  IN_FLIGHT: 1;
  ORDER_BUDGET: 2;
  COMMAND_BUDGET: 3;

  -- Rumur proves a liveness property long after the search, and at full size
  -- that takes far longer than the search itself. The full-size run checks
  -- deadlock as a state without an enabled rule, and a second run with two
  -- commands proves the drain as a liveness property.
  CHECK_DRAIN: 0;

  -- Deliberate protocol faults, selected by the runner. FAULT 0 is the
  -- decided protocol.
  NO_FAULT: 0;
  NO_PORT_CHECK: 1;
  ACCEPT_OWED: 2;
  NO_RACE_CHECK: 3;
  NO_RESCAN: 5;
  RELEASE_AT_ONCE: 7;
  FAULT: 0;

type
  Handle: 0..HANDLES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Port: scalarset(PORTS);
  Firm: 0..FIRMS-1;
  Node: 0..SESSION;
  Slot: 0..KILL_SLOTS-1;
  RecordIndex: 0..RECORDS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  FlightIndex: 0..IN_FLIGHT-1;

  HandleState: enum { FREE, LIVE, OWED, SENT };
  Operation: enum { KILL, RELEASE };
  ManagerPhase: enum { MANAGER_IDLE, EXECUTE, BROADCAST };
  AckStatus: enum { ACK_KILL, ACK_DONE, ACK_SUPERSEDED };

  Order: record
    handle: Handle;
    firm: Firm;
    port: Port;
  end;

  -- an order between its flag read and its verdict
  Flight: record
    valid: boolean;
    order: Order;
    reject: boolean;
  end;

  SweepRecord: record
    valid: boolean;
    node: Node;
    mark: boolean;
  end;

  Mask: array[Bank] of boolean;

  Word: record
    row: Row;
    mask: Mask;
    first: boolean;
  end;

  CancelQueue: record
    count: 0..QUEUE_DEPTH;
    word: array[QueueIndex] of Word;
  end;

  Emitter: record
    valid: boolean;
    word: Word;
  end;

  Manager: record
    phase: ManagerPhase;
    operation: Operation;
    node: Node;
  end;

  Sweeper: record
    busy: boolean;
    row: Row;
    slot: array[Slot] of SweepRecord;
    rescan_port: array[Port] of boolean;
    port_written: array[Port] of boolean;
    dropping: array[Port] of boolean;
  end;

var
  -- block
  flight: array[FlightIndex] of Flight;
  handle_state: array[Handle] of HandleState;
  stored_port: array[Handle] of Port;
  entry_firm: array[Handle] of Firm;
  flag: array[Node] of boolean;
  manager: Manager;
  command_waiting: boolean;
  record_queue: array[RecordIndex] of SweepRecord;
  done_pending: array[Node] of boolean;
  sweeper: Sweeper;
  rescan_flag: array[Port] of boolean;
  cancel_queue: array[Port] of CancelQueue;
  emitter: array[Port] of Emitter;
  credit: array[Port] of 0..1;

  -- exchange ports
  exchange_open: array[Handle] of boolean;
  retire_sent: array[Handle] of boolean;
  credit_owed: array[Port] of boolean;

  -- command source
  kill_open: array[Node] of boolean;
  release_open: array[Node] of 0..2;
  node_killed: array[Node] of boolean;
  orders_left: 0..ORDER_BUDGET;
  commands_left: 0..COMMAND_BUDGET;

  -- reference state for the checks
  order_live: array[Handle] of boolean;
  order_due: array[Handle] of boolean;
  order_cancelled: array[Handle] of boolean;
  last_cancel: array[Port] of Handle;


function handle_at(r: Row; b: Bank): Handle;
begin
  return r * BANKS + b;
end;

function covers(n: Node; f: Firm): boolean;
begin
  return n = SESSION | n = f;
end;

function youngest_record(n: Node): -1..RECORDS+KILL_SLOTS-1;
var place: -1..RECORDS+KILL_SLOTS-1;
begin
  place := -1;
  for i: RecordIndex do
    if record_queue[i].valid then
      if record_queue[i].node = n then
        place := i;
      endif;
    endif;
  endfor;
  if place >= 0 then
    return place;
  endif;
  if sweeper.busy then
    for k: Slot do
      if sweeper.slot[k].valid then
        if sweeper.slot[k].node = n then
          place := RECORDS + k;
        endif;
      endif;
    endfor;
  endif;
  return place;
end;

function marked(place: -1..RECORDS+KILL_SLOTS-1): boolean;
begin
  if place < 0 then
    return false;
  elsif place < RECORDS then
    return record_queue[place].mark;
  else
    return sweeper.slot[place - RECORDS].mark;
  endif;
end;

procedure set_mark(place: -1..RECORDS+KILL_SLOTS-1; value: boolean);
begin
  if place < RECORDS then
    record_queue[place].mark := value;
  else
    sweeper.slot[place - RECORDS].mark := value;
  endif;
end;

function record_count(): 0..RECORDS;
var count: 0..RECORDS;
begin
  count := 0;
  for i: RecordIndex do
    if record_queue[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function mask_empty(m: Mask): boolean;
begin
  return forall b: Bank do !m[b] endforall;
end;

-- acknowledgement as the command source sees it
procedure acknowledge(status: AckStatus; n: Node);
begin
  if status = ACK_KILL then
    assert kill_open[n] "kill acknowledgement without a kill";
    kill_open[n] := false;
    node_killed[n] := true;
    -- every live order under the node is now owed a cancel
    for h: Handle do
      if order_live[h] then
        if covers(n, entry_firm[h]) then
          order_due[h] := true;
        endif;
      endif;
    endfor;
  else
    assert release_open[n] > 0 "release acknowledgement without a release";
    release_open[n] := release_open[n] - 1;
    if status = ACK_DONE then
      node_killed[n] := false;
    endif;
  endif;
end;

procedure end_release(n: Node);
begin
  flag[n] := false;
  acknowledge(ACK_DONE, n);
end;

procedure push_word(p: Port; r: Row; m: Mask);
var n: QueueIndex;
begin
  n := cancel_queue[p].count;
  cancel_queue[p].word[n].row := r;
  cancel_queue[p].word[n].mask := m;
  cancel_queue[p].word[n].first := !sweeper.port_written[p];
  cancel_queue[p].count := n + 1;
  sweeper.port_written[p] := true;
end;

procedure retire(h: Handle);
begin
  handle_state[h] := FREE;
  undefine stored_port[h];
  undefine entry_firm[h];
  order_live[h] := false;
  order_due[h] := false;
  order_cancelled[h] := false;
  -- the emitters keep their owed bits exact
  for p: Port do
    if emitter[p].valid then
      if emitter[p].word.row = h / BANKS then
        emitter[p].word.mask[h % BANKS] := false;
      endif;
    endif;
  endfor;
end;

function completion_pending(): boolean;
begin
  return exists n: Node do done_pending[n] endexists;
end;

function quiet(): boolean;
begin
  return manager.phase = MANAGER_IDLE & !command_waiting
       & !completion_pending()
       & !record_queue[0].valid
       & !sweeper.busy
       & (forall i: FlightIndex do !flight[i].valid endforall)
       & (forall p: Port do
            !rescan_flag[p] & cancel_queue[p].count = 0 & !emitter[p].valid
          endforall);
end;


-- command source: ready is low while a release completion waits

ruleset n: Node do
  rule "kill command"
    !command_waiting & manager.phase = MANAGER_IDLE & commands_left > 0
    & record_count() < RECORDS & !completion_pending()
  ==>
  begin
    command_waiting := true;
    manager.operation := KILL;
    manager.node := n;
    kill_open[n] := true;
    commands_left := commands_left - 1;
  end;

  rule "release command"
    !command_waiting & manager.phase = MANAGER_IDLE & commands_left > 0
    & release_open[n] < 2 & !completion_pending()
  ==>
  begin
    command_waiting := true;
    manager.operation := RELEASE;
    manager.node := n;
    release_open[n] := release_open[n] + 1;
    commands_left := commands_left - 1;
  end;
end;


-- kill manager: a command already taken goes ahead of a release completion

ruleset n: Node do
  rule "release ends"
    done_pending[n] & manager.phase = MANAGER_IDLE & !command_waiting
  ==>
  begin
    done_pending[n] := false;
    end_release(n);
  end;
end;

-- A mark whose pass has ended and whose completion has not run yet is
-- superseded like a mark on a queued or running record.
rule "kill sets the flag"
  command_waiting & manager.operation = KILL
==>
var place: -1..RECORDS+KILL_SLOTS-1;
begin
  command_waiting := false;
  manager.phase := BROADCAST;
  flag[manager.node] := true;
  place := youngest_record(manager.node);
  if marked(place) then
    set_mark(place, false);
    acknowledge(ACK_SUPERSEDED, manager.node);
  elsif done_pending[manager.node] then
    done_pending[manager.node] := false;
    acknowledge(ACK_SUPERSEDED, manager.node);
  endif;
end;

-- the broadcast, the acknowledgement and the sweep record are one step
rule "kill acknowledged"
  manager.phase = BROADCAST
==>
var found: boolean;
begin
  if FAULT != NO_RACE_CHECK then
    for i: FlightIndex do
      if flight[i].valid then
        if covers(manager.node, flight[i].order.firm) then
          flight[i].reject := true;
        endif;
      endif;
    endfor;
  endif;
  acknowledge(ACK_KILL, manager.node);
  found := false;
  for i: RecordIndex do
    if !record_queue[i].valid & !found then
      found := true;
      record_queue[i].valid := true;
      record_queue[i].node := manager.node;
      record_queue[i].mark := false;
    endif;
  endfor;
  assert found "sweep record queue overflow";
  undefine manager;
  manager.phase := MANAGER_IDLE;
end;

rule "release taken"
  command_waiting & manager.operation = RELEASE
==>
var place: -1..RECORDS+KILL_SLOTS-1;
begin
  command_waiting := false;
  if done_pending[manager.node] then
    done_pending[manager.node] := false;
    acknowledge(ACK_SUPERSEDED, manager.node);
  endif;
  place := youngest_record(manager.node);
  if place >= 0 & FAULT != RELEASE_AT_ONCE then
    if marked(place) then
      acknowledge(ACK_SUPERSEDED, manager.node);
    else
      set_mark(place, true);
    endif;
  else
    end_release(manager.node);
  endif;
  undefine manager;
  manager.phase := MANAGER_IDLE;
end;
-- verdict path

-- An order reads its flags as it is taken. Its verdict may come at any later
-- point, and a kill acknowledged in between must reject it.
ruleset h: Handle; f: Firm; p: Port do
  rule "order taken"
    orders_left > 0 & !flight[IN_FLIGHT - 1].valid
  ==>
  var done: boolean;
  begin
    done := false;
    for i: FlightIndex do
      if !flight[i].valid & !done then
        done := true;
        flight[i].valid := true;
        flight[i].order.handle := h;
        flight[i].order.firm := f;
        flight[i].order.port := p;
        flight[i].reject := flag[f] | flag[SESSION];
      endif;
    endfor;
    orders_left := orders_left - 1;
  end;
end;

rule "verdict"
  flight[0].valid
==>
var h: Handle;
    accept: boolean;
begin
  h := flight[0].order.handle;
  if FAULT = ACCEPT_OWED then
    accept := !flight[0].reject & handle_state[h] != LIVE;
  else
    accept := !flight[0].reject & handle_state[h] = FREE;
  endif;
  if accept then
    assert !node_killed[flight[0].order.firm] & !node_killed[SESSION]
           "order accepted under an acknowledged kill";
    handle_state[h] := LIVE;
    stored_port[h] := flight[0].order.port;
    entry_firm[h] := flight[0].order.firm;
    order_live[h] := true;
    order_due[h] := false;
    order_cancelled[h] := false;
    assert !exchange_open[h] "order for a handle the exchange still holds";
    exchange_open[h] := true;
  endif;
  for k: FlightIndex do
    if k + 1 < IN_FLIGHT then
      flight[k] := flight[k + 1];
    endif;
  endfor;
  undefine flight[IN_FLIGHT - 1];
  flight[IN_FLIGHT - 1].valid := false;
end;


-- sweeper

function port_idle(p: Port): boolean;
begin
  return cancel_queue[p].count = 0 & !emitter[p].valid;
end;

-- A pass takes the queued records and rescans every flagged port that is
-- idle, both at once.
rule "pass starts"
  !sweeper.busy
  & (record_queue[0].valid
     | exists p: Port do rescan_flag[p] & port_idle(p) endexists)
==>
var loaded: 0..KILL_SLOTS;
begin
  sweeper.busy := true;
  sweeper.row := 0;
  for p: Port do
    sweeper.port_written[p] := false;
    sweeper.dropping[p] := false;
    sweeper.rescan_port[p] := rescan_flag[p] & port_idle(p);
    if sweeper.rescan_port[p] then
      rescan_flag[p] := false;
    endif;
  endfor;
  loaded := 0;
  for k: Slot do
    if record_queue[k].valid then
      sweeper.slot[k] := record_queue[k];
      loaded := loaded + 1;
    else
      undefine sweeper.slot[k];
      sweeper.slot[k].valid := false;
    endif;
  endfor;
  for i: RecordIndex do
    if i + loaded < RECORDS then
      record_queue[i] := record_queue[i + loaded];
    else
      undefine record_queue[i];
      record_queue[i].valid := false;
    endif;
  endfor;
end;

-- Once a word of a port is lost, the rest of the pass's words for that port
-- are dropped as well, so that the rescan sends them after the words already
-- queued.
rule "row swept"
  sweeper.busy
==>
var h: Handle;
    port_mask: array[Port] of Mask;
    hit: boolean;
begin
  for p: Port do
    for b: Bank do
      port_mask[p][b] := false;
    endfor;
  endfor;
  for b: Bank do
    h := handle_at(sweeper.row, b);
    if handle_state[h] = OWED then
      if sweeper.rescan_port[stored_port[h]] then
        port_mask[stored_port[h]][b] := true;
      endif;
    elsif handle_state[h] = LIVE then
      hit := false;
      for k: Slot do
        if sweeper.slot[k].valid then
          if covers(sweeper.slot[k].node, entry_firm[h]) then
            hit := true;
          endif;
        endif;
      endfor;
      if hit then
        handle_state[h] := OWED;
        port_mask[stored_port[h]][b] := true;
      endif;
    endif;
  endfor;
  for p: Port do
    if !mask_empty(port_mask[p]) then
      if cancel_queue[p].count < QUEUE_DEPTH & !sweeper.dropping[p] then
        push_word(p, sweeper.row, port_mask[p]);
      else
        sweeper.dropping[p] := true;
        if FAULT != NO_RESCAN then
          rescan_flag[p] := true;
        endif;
      endif;
    endif;
  endfor;
  if sweeper.row = ROWS - 1 then
    for k: Slot do
      if sweeper.slot[k].valid then
        if sweeper.slot[k].mark then
          done_pending[sweeper.slot[k].node] := true;
        endif;
      endif;
    endfor;
    undefine sweeper;
    sweeper.busy := false;
  else
    sweeper.row := sweeper.row + 1;
  endif;
end;


-- A cancel that finds the order already filled is dropped by the exchange.
procedure exchange_cancel(p: Port; h: Handle);
begin
  if exchange_open[h] then
    assert stored_port[h] = p "cancel on the wrong exchange port";
    exchange_open[h] := false;
    assert !retire_sent[h] "second retire for one handle";
    retire_sent[h] := true;
  endif;
  credit_owed[p] := true;
end;

-- emitters

ruleset p: Port do
  -- the word's owed bits are fetched once, as it is read
  rule "word read"
    !emitter[p].valid & cancel_queue[p].count > 0
  ==>
  var h: Handle;
  begin
    emitter[p].valid := true;
    emitter[p].word := cancel_queue[p].word[0];
    if emitter[p].word.first then
      undefine last_cancel[p];
    endif;
    for b: Bank do
      h := handle_at(emitter[p].word.row, b);
      if handle_state[h] != OWED then
        emitter[p].word.mask[b] := false;
      elsif FAULT != NO_PORT_CHECK & stored_port[h] != p then
        emitter[p].word.mask[b] := false;
      endif;
    endfor;
    for i: QueueIndex do
      if i + 1 < cancel_queue[p].count then
        cancel_queue[p].word[i] := cancel_queue[p].word[i + 1];
      endif;
    endfor;
    cancel_queue[p].count := cancel_queue[p].count - 1;
    undefine cancel_queue[p].word[cancel_queue[p].count];
  end;

  rule "word ends"
    emitter[p].valid & mask_empty(emitter[p].word.mask)
  ==>
  begin
    undefine emitter[p];
    emitter[p].valid := false;
    if cancel_queue[p].count = 0 & !(sweeper.busy & sweeper.port_written[p]) then
      undefine last_cancel[p];
    endif;
  end;

  rule "cancel sent"
    emitter[p].valid & !mask_empty(emitter[p].word.mask) & credit[p] > 0
  ==>
  var lowest: 0..BANKS;
      h: Handle;
  begin
    lowest := BANKS;
    for b: Bank do
      if emitter[p].word.mask[b] & lowest = BANKS then
        lowest := b;
      endif;
    endfor;
    h := handle_at(emitter[p].word.row, lowest);
    assert handle_state[h] = OWED "cancel for a handle that is not owed";
    assert order_live[h] "cancel after the retire of its order";
    assert order_due[h] "cancel for an order under no kill";
    assert !order_cancelled[h] "second cancel for one order";
    if !isundefined(last_cancel[p]) then
      assert h > last_cancel[p] "cancels of one pass out of handle order";
    endif;
    order_cancelled[h] := true;
    last_cancel[p] := h;
    handle_state[h] := SENT;
    credit[p] := 0;
    exchange_cancel(p, h);
    emitter[p].word.mask[lowest] := false;
  end;
end;


-- exchange ports

ruleset p: Port do
  rule "credit returned"
    credit_owed[p]
  ==>
  begin
    credit_owed[p] := false;
    assert credit[p] = 0 "credit beyond the port window";
    credit[p] := 1;
  end;

end;

ruleset h: Handle do
  rule "exchange fills or rejects"
    exchange_open[h]
  ==>
  begin
    exchange_open[h] := false;
    assert !retire_sent[h] "second retire for one handle";
    retire_sent[h] := true;
  end;
end;

ruleset h: Handle do
  rule "retire applied"
    retire_sent[h]
  ==>
  begin
    retire_sent[h] := false;
    assert handle_state[h] != FREE "retire of a free handle";
    retire(h);
  end;
end;

-- keeps the end state from reading as a deadlock
rule "quiet"
  quiet()
==>
begin
end;


startstate "reset"
begin
  for i: FlightIndex do
    undefine flight[i];
    flight[i].valid := false;
  endfor;
  for h: Handle do
    handle_state[h] := FREE;
    undefine stored_port[h];
    undefine entry_firm[h];
    order_live[h] := false;
    order_due[h] := false;
    order_cancelled[h] := false;
    retire_sent[h] := false;
    exchange_open[h] := false;
  endfor;
  for n: Node do
    flag[n] := false;
    done_pending[n] := false;
    kill_open[n] := false;
    release_open[n] := 0;
    node_killed[n] := false;
  endfor;
  undefine manager;
  manager.phase := MANAGER_IDLE;
  command_waiting := false;
  for i: RecordIndex do
    undefine record_queue[i];
    record_queue[i].valid := false;
  endfor;
  undefine sweeper;
  sweeper.busy := false;
  for p: Port do
    rescan_flag[p] := false;
    undefine cancel_queue[p];
    cancel_queue[p].count := 0;
    undefine emitter[p];
    emitter[p].valid := false;
    credit[p] := 0;
    credit_owed[p] := true;
    undefine last_cancel[p];
  endfor;
  orders_left := ORDER_BUDGET;
  commands_left := COMMAND_BUDGET;
end;


invariant "handle state follows its order"
  forall h: Handle do (handle_state[h] != FREE) = order_live[h] endforall;

invariant "acknowledged kill keeps its flag"
  forall n: Node do !node_killed[n] | flag[n] endforall;

invariant "no owed cancel left behind"
  quiet() ->
    forall h: Handle do
      !(order_live[h] & order_due[h] & !order_cancelled[h])
    endforall;

-- Every command is acknowledged, every sweep ends and every owed cancel
-- leaves: from every state the block can get back to quiet.
invariant "a quiet block has no open command"
  quiet() -> forall n: Node do !kill_open[n] & release_open[n] = 0 endforall;

liveness "everything drains"
  CHECK_DRAIN = 0 | quiet();

-- Cases the model must reach. A case that needs more orders or commands
-- than the run allows counts as reached.
cover "race check rejects an order in flight"
  manager.phase = BROADCAST
  & exists i: FlightIndex do
      flight[i].valid & !flight[i].reject
      & covers(manager.node, flight[i].order.firm)
    endexists;

cover "order offered on an owed handle"
  ORDER_BUDGET < 2
  | exists i: FlightIndex do
      flight[i].valid & handle_state[flight[i].order.handle] = OWED
    endexists;

cover "stale word for a handle owed on the other port"
  ORDER_BUDGET < 2 | COMMAND_BUDGET < 2
  | exists p: Port do exists b: Bank do
      cancel_queue[p].count > 0 & cancel_queue[p].word[0].mask[b]
      & handle_state[handle_at(cancel_queue[p].word[0].row, b)] = OWED
      & stored_port[handle_at(cancel_queue[p].word[0].row, b)] != p
    endexists endexists;

cover "release marked on a queued sweep"
  COMMAND_BUDGET < 2
  | exists i: RecordIndex do record_queue[i].valid & record_queue[i].mark endexists;

cover "kill of a marked node"
  COMMAND_BUDGET < 3
  | (command_waiting & manager.operation = KILL & marked(youngest_record(manager.node)));

cover "kill of a node whose release waits for its completion"
  COMMAND_BUDGET < 3
  | (command_waiting & manager.operation = KILL & done_pending[manager.node]);

cover "rescan pass"
  ORDER_BUDGET < 2
  | (sweeper.busy & exists p: Port do sweeper.rescan_port[p] endexists);

cover "word lost to a full queue"
  ORDER_BUDGET < 2 | (sweeper.busy & exists p: Port do sweeper.dropping[p] endexists);

cover "cancel owed on a filled order"
  exists h: Handle do handle_state[h] = OWED & retire_sent[h] endexists;
