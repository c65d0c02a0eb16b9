-- BISHA-KSG verdict pipeline, live table, sweeper and cancel ports, cycle by cycle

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
  BUFFER_DEPTH: 4;
  READY_LIMIT: 3;
  FLUSH_GAP: 4;
  ORDER_BUDGET: 2;
  COMMAND_BUDGET: 3;
  DRAIN_LIMIT: 40;

  -- verdict stages kept from the specification (cycles 1, 3 and 4)
  SESSION_READ: 0;
  FIRM_READ: 1;
  VERDICT: 2;

  -- Deliberate protocol faults, selected by the runner. FAULT 0 is the
  -- decided protocol.
  NO_FAULT: 0;
  NO_PORT_CHECK: 1;
  ACCEPT_OWED: 2;
  SHORT_BROADCAST: 3;
  OLDEST_BYPASS: 4;
  NO_RESCAN: 5;
  DIRECT_DONE: 6;
  RELEASE_AT_ONCE: 7;
  NO_READY_FLUSH: 8;
  FAULT: 0;

  -- inputs of one cycle: an order (handle, firm, port), and a command, a
  -- retire or the credits of one port
  ORDER_CHOICES: HANDLES * FIRMS * PORTS;
  COMMAND_CHOICES: 2 * (SESSION + 1);
  EVENT_CHOICES: COMMAND_CHOICES + HANDLES + PORTS;

type
  Handle: 0..HANDLES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Port: 0..PORTS-1;
  Firm: 0..FIRMS-1;
  Node: 0..SESSION;
  Stage: 0..VERDICT;
  Slot: 0..KILL_SLOTS-1;
  RecordIndex: 0..RECORDS-1;
  BufferIndex: 0..BUFFER_DEPTH-1;
  QueueIndex: 0..QUEUE_DEPTH-1;

  HandleState: enum { FREE, LIVE, OWED, SENT };
  Operation: enum { KILL, RELEASE };
  ManagerPhase: enum { MANAGER_IDLE, EXECUTE, BROADCAST };
  AckStatus: enum { ACK_KILL, ACK_DONE, ACK_SUPERSEDED };

  Order: record
    handle: Handle;
    firm: Firm;
    port: Port;
  end;

  PipeStage: record
    valid: boolean;
    order: Order;
    reject: boolean;
  end;

  Entry: record
    row: Row;
    firm: Firm;
  end;

  WriteBuffer: record
    count: 0..BUFFER_DEPTH;
    entry: array[BufferIndex] of Entry;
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
    reads: boolean;
    row: Row;
    slot: array[Slot] of SweepRecord;
    rescan_port: array[Port] of boolean;
    port_written: array[Port] of boolean;
    dropping: array[Port] of boolean;
  end;

var
  -- verdict pipeline
  stage: array[Stage] of PipeStage;
  order_ready: boolean;

  -- live table
  handle_state: array[Handle] of HandleState;
  stored_port: array[Handle] of Port;
  bank_data: array[Handle] of Firm;
  write_buffer: array[Bank] of WriteBuffer;
  flush_wait: 0..FLUSH_GAP-1;
  bank_free: array[Bank] of boolean;
  ready_hold: array[Bank] of 0..FLUSH_GAP;

  -- kill manager
  flag: array[Node] of boolean;
  manager: Manager;
  kill_ready: boolean;
  record_queue: array[RecordIndex] of SweepRecord;
  done_pending: array[Node] of boolean;

  -- sweeper and cancel ports
  sweeper: Sweeper;
  rescan_flag: array[Port] of boolean;
  cancel_queue: array[Port] of CancelQueue;
  emitter: array[Port] of Emitter;
  credit_flowing: array[Port] of boolean;

  -- environment budgets
  orders_left: 0..ORDER_BUDGET;
  commands_left: 0..COMMAND_BUDGET;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

  -- reference state for the checks
  order_live: array[Handle] of boolean;
  order_firm: array[Handle] of Firm;
  order_port: array[Handle] of Port;
  order_due: array[Handle] of boolean;
  order_cancelled: array[Handle] of boolean;
  node_killed: array[Node] of boolean;
  release_open: array[Node] of 0..2;
  last_cancel: array[Port] of Handle;


function handle_at(r: Row; b: Bank): Handle;
begin
  return r * BANKS + b;
end;

function covers(n: Node; f: Firm): boolean;
begin
  return n = SESSION | n = f;
end;

function in_flight(b: Bank): 0..VERDICT+1;
var count: 0..VERDICT+1;
begin
  count := 0;
  for s: Stage do
    if stage[s].valid then
      if stage[s].order.handle % BANKS = b then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- The kill is broadcast to the stages behind the flag read of its level, up
-- to and including the verdict.
function race_hit(s: Stage): boolean;
begin
  if manager.phase != BROADCAST | !stage[s].valid then
    return false;
  endif;
  if !covers(manager.node, stage[s].order.firm) then
    return false;
  endif;
  if FAULT = SHORT_BROADCAST & s = VERDICT then
    return false;
  endif;
  if manager.node = SESSION then
    return s != SESSION_READ;
  else
    return s = VERDICT;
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

-- Youngest sweep record of a node, as a queue index, or RECORDS plus the
-- slot index when it is in the running pass, or -1.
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

function event_allowed(event: 0..EVENT_CHOICES): boolean;
begin
  if event = 0 then
    return true;
  elsif event <= COMMAND_CHOICES then
    return kill_ready & commands_left > 0;
  elsif event <= COMMAND_CHOICES + HANDLES then
    return !draining & handle_state[event - COMMAND_CHOICES - 1] != FREE;
  else
    return !credit_flowing[event - COMMAND_CHOICES - HANDLES - 1];
  endif;
end;

function mask_empty(m: Mask): boolean;
begin
  return forall b: Bank do !m[b] endforall;
end;

-- acknowledgement as the command source sees it
procedure acknowledge(status: AckStatus; n: Node);
begin
  if status = ACK_KILL then
    node_killed[n] := true;
  else
    assert release_open[n] > 0 "acknowledgement of a release that is not open";
    release_open[n] := release_open[n] - 1;
    if status = ACK_DONE then
      node_killed[n] := false;
    endif;
  endif;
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

function sweep_quiet(): boolean;
begin
  return manager.phase = MANAGER_IDLE
       & (forall n: Node do !done_pending[n] endforall)
       & !record_queue[0].valid
       & !sweeper.busy
       & (forall p: Port do
            !rescan_flag[p] & cancel_queue[p].count = 0 & !emitter[p].valid
          endforall);
end;

function block_quiet(): boolean;
begin
  return sweep_quiet()
       & (forall b: Bank do write_buffer[b].count = 0 endforall)
       & (forall s: Stage do !stage[s].valid endforall);
end;


-- one clock cycle: every register is computed from the values before the edge
procedure clock(order_choice: 0..ORDER_CHOICES; event: 0..EVENT_CHOICES);
var
  old_state: array[Handle] of HandleState;
  retire_valid: boolean;
  retire_handle: Handle;
  command_taken: boolean;
  command_operation: Operation;
  command_node: Node;
  accept: boolean;
  accepted: Order;
  reject_next: array[Stage] of boolean;
  ready_next: boolean;
  holding: array[Bank] of boolean;
  old_slot_mark: array[Slot] of boolean;
  acks: 0..3;
  flag_set: array[Node] of boolean;
  flag_clear: array[Node] of boolean;
  kill_acked: boolean;
  found: boolean;
  place: -1..RECORDS+KILL_SLOTS-1;
  flush: boolean;
  bank_writes: array[Bank] of boolean;
  entry: Entry;
  matched: array[Handle] of boolean;
  port_mask: array[Port] of Mask;
  pass_ends: boolean;
  h: Handle;
  sent: array[Port] of boolean;
  sent_handle: array[Port] of Handle;
  eligible: boolean;
  lowest: 0..BANKS;
  loaded: 0..KILL_SLOTS;
  rescan_ready: boolean;
begin
  for i: Handle do
    old_state[i] := handle_state[i];
    matched[i] := false;
  endfor;
  for n: Node do
    flag_set[n] := false;
    flag_clear[n] := false;
  endfor;
  acks := 0;
  kill_acked := false;

  -- environment inputs
  retire_valid := false;
  command_taken := false;
  if event > 0 & event <= COMMAND_CHOICES then
    command_taken := true;
    if event <= SESSION + 1 then
      command_operation := KILL;
    else
      command_operation := RELEASE;
    endif;
    command_node := (event - 1) % (SESSION + 1);
    commands_left := commands_left - 1;
    if command_operation = RELEASE then
      assert release_open[command_node] < 2 "too many open releases";
      release_open[command_node] := release_open[command_node] + 1;
    endif;
  elsif event > COMMAND_CHOICES & event <= COMMAND_CHOICES + HANDLES then
    retire_valid := true;
    retire_handle := event - COMMAND_CHOICES - 1;
  elsif event > COMMAND_CHOICES + HANDLES then
    credit_flowing[event - COMMAND_CHOICES - HANDLES - 1] := true;
  endif;

  -- ready and flush view of the write buffers
  ready_next := true;
  for b: Bank do
    holding[b] := false;
    if write_buffer[b].count + in_flight(b) >= READY_LIMIT then
      ready_next := false;
      holding[b] := write_buffer[b].count > 0;
    endif;
  endfor;

  -- flag reads and the race check
  for s: Stage do
    reject_next[s] := false;
  endfor;
  if stage[SESSION_READ].valid then
    reject_next[FIRM_READ] := stage[SESSION_READ].reject | flag[SESSION];
  endif;
  if stage[FIRM_READ].valid then
    reject_next[VERDICT] := stage[FIRM_READ].reject
                          | flag[stage[FIRM_READ].order.firm]
                          | race_hit(FIRM_READ);
  endif;

  -- verdict
  accept := false;
  if stage[VERDICT].valid then
    accepted := stage[VERDICT].order;
    accept := !stage[VERDICT].reject & !race_hit(VERDICT);
    if FAULT = ACCEPT_OWED then
      accept := accept & old_state[accepted.handle] != LIVE;
    else
      accept := accept & old_state[accepted.handle] = FREE;
    endif;
  endif;

  for k: Slot do
    old_slot_mark[k] := false;
    if sweeper.busy then
      if sweeper.slot[k].valid then
        old_slot_mark[k] := sweeper.slot[k].mark;
      endif;
    endif;
  endfor;

  -- kill manager: a command in the command register goes ahead of a release
  -- completion, and a mark whose pass has ended is superseded like any other
  if manager.phase = BROADCAST then
    kill_acked := true;
    acks := acks + 1;
  elsif manager.phase = EXECUTE then
    place := youngest_record(manager.node);
    if manager.operation = KILL then
      flag_set[manager.node] := true;
      if marked(place) then
        set_mark(place, false);
        acknowledge(ACK_SUPERSEDED, manager.node);
        acks := acks + 1;
      elsif done_pending[manager.node] then
        done_pending[manager.node] := false;
        acknowledge(ACK_SUPERSEDED, manager.node);
        acks := acks + 1;
      endif;
      manager.phase := BROADCAST;
    elsif done_pending[manager.node] then
      -- the release itself is handled in the next cycle
      done_pending[manager.node] := false;
      acknowledge(ACK_SUPERSEDED, manager.node);
      acks := acks + 1;
    else
      if place >= 0 & FAULT != RELEASE_AT_ONCE then
        if marked(place) then
          acknowledge(ACK_SUPERSEDED, manager.node);
          acks := acks + 1;
        else
          set_mark(place, true);
        endif;
      else
        flag_clear[manager.node] := true;
        acknowledge(ACK_DONE, manager.node);
        acks := acks + 1;
      endif;
      manager.phase := MANAGER_IDLE;
      undefine manager.operation;
      undefine manager.node;
    endif;
  else
    found := false;
    for n: Node do
      if done_pending[n] & !found then
        found := true;
        done_pending[n] := false;
        flag_clear[n] := true;
        acknowledge(ACK_DONE, n);
        acks := acks + 1;
      endif;
    endfor;
  endif;

  -- write buffers: a flush cycle holds the sweeper row
  flush := false;
  if sweeper.busy & flush_wait = 0 then
    if sweeper.reads then
      for b: Bank do
        if write_buffer[b].count = BUFFER_DEPTH then
          flush := true;
        endif;
        if holding[b] & FAULT != NO_READY_FLUSH then
          flush := true;
        endif;
      endfor;
    endif;
  endif;
  for b: Bank do
    bank_writes[b] := false;
    if write_buffer[b].count > 0 then
      if flush | !sweeper.busy | bank_free[b] then
        bank_writes[b] := true;
      elsif !sweeper.reads then
        bank_writes[b] := true;
      endif;
    endif;
  endfor;

  -- sweeper row read
  for p: Port do
    for b: Bank do
      port_mask[p][b] := false;
    endfor;
  endfor;
  pass_ends := false;
  if sweeper.busy & !flush then
    for b: Bank do
      h := handle_at(sweeper.row, b);
      if old_state[h] = OWED then
        if sweeper.rescan_port[stored_port[h]] then
          port_mask[stored_port[h]][b] := true;
        endif;
      elsif old_state[h] = LIVE & sweeper.reads then
        -- a row with a buffered write is read from the buffer
        found := false;
        for i: BufferIndex do
          if i < write_buffer[b].count then
            if write_buffer[b].entry[i].row = sweeper.row then
              if FAULT != OLDEST_BYPASS | !found then
                entry := write_buffer[b].entry[i];
              endif;
              found := true;
            endif;
          endif;
        endfor;
        if !found then
          assert !bank_writes[b] "bank read and written in one cycle";
          assert !isundefined(bank_data[h]) "sweeper read an unwritten entry";
          entry.row := sweeper.row;
          entry.firm := bank_data[h];
        endif;
        assert entry.firm = order_firm[h] "sweeper read a stale entry";
        for k: Slot do
          if sweeper.slot[k].valid then
            if covers(sweeper.slot[k].node, entry.firm) then
              matched[h] := true;
            endif;
          endif;
        endfor;
        if matched[h] then
          port_mask[stored_port[h]][b] := true;
        endif;
      endif;
    endfor;
    pass_ends := sweeper.row = ROWS - 1;
  endif;

  -- emitters: a word's owed bits are fetched as it is loaded, and then kept
  -- exact by the retires and the port's own cancels
  for p: Port do
    sent[p] := false;
    if emitter[p].valid then
      if mask_empty(emitter[p].word.mask) then
        undefine emitter[p];
        emitter[p].valid := false;
      elsif credit_flowing[p] then
        lowest := BANKS;
        for b: Bank do
          if emitter[p].word.mask[b] & lowest = BANKS then
            lowest := b;
          endif;
        endfor;
        sent[p] := true;
        sent_handle[p] := handle_at(emitter[p].word.row, lowest);
        assert old_state[sent_handle[p]] = OWED "cancel for a handle that is not owed";
        emitter[p].word.mask[lowest] := false;
        if mask_empty(emitter[p].word.mask) then
          undefine emitter[p];
          emitter[p].valid := false;
        endif;
      endif;
    elsif cancel_queue[p].count > 0 then
      emitter[p].valid := true;
      emitter[p].word := cancel_queue[p].word[0];
      if emitter[p].word.first then
        undefine last_cancel[p];
      endif;
      for b: Bank do
        h := handle_at(emitter[p].word.row, b);
        eligible := old_state[h] = OWED;
        if FAULT != NO_PORT_CHECK then
          eligible := eligible & stored_port[h] = p;
        endif;
        if !eligible then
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
    endif;
  endfor;

  -- cancels leaving at this edge
  for p: Port do
    if sent[p] then
      h := sent_handle[p];
      assert order_live[h] "cancel after the retire of its order";
      assert order_port[h] = p "cancel on the wrong exchange port";
      assert order_due[h] "cancel for an order under no kill";
      assert !order_cancelled[h] "second cancel for one order";
      if !isundefined(last_cancel[p]) then
        assert h > last_cancel[p] "cancels of one pass out of handle order";
      endif;
      order_cancelled[h] := true;
      last_cancel[p] := h;
    endif;
  endfor;

  -- cancel queue words of the row; a full queue sets the rescan flag, and the
  -- rest of the pass's words for that port are dropped as well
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

  -- handle states: a retire wins over a match or a cancel at the same edge
  for i: Handle do
    if matched[i] then
      handle_state[i] := OWED;
    endif;
  endfor;
  for p: Port do
    if sent[p] then
      handle_state[sent_handle[p]] := SENT;
    endif;
  endfor;
  if retire_valid then
    for p: Port do
      if emitter[p].valid then
        if emitter[p].word.row = retire_handle / BANKS then
          emitter[p].word.mask[retire_handle % BANKS] := false;
        endif;
      endif;
    endfor;
    handle_state[retire_handle] := FREE;
    undefine stored_port[retire_handle];
    order_live[retire_handle] := false;
    undefine order_firm[retire_handle];
    undefine order_port[retire_handle];
    order_due[retire_handle] := false;
    order_cancelled[retire_handle] := false;
  endif;

  -- bank writes
  for b: Bank do
    if bank_writes[b] then
      entry := write_buffer[b].entry[0];
      bank_data[handle_at(entry.row, b)] := entry.firm;
      for i: BufferIndex do
        if i + 1 < write_buffer[b].count then
          write_buffer[b].entry[i] := write_buffer[b].entry[i + 1];
        endif;
      endfor;
      write_buffer[b].count := write_buffer[b].count - 1;
      undefine write_buffer[b].entry[write_buffer[b].count];
    endif;
  endfor;

  -- accept: the handle goes LIVE and its entry joins the write buffer
  if accept then
    h := accepted.handle;
    assert !node_killed[accepted.firm] & !node_killed[SESSION]
           "order accepted under an acknowledged kill";
    if kill_acked then
      assert !covers(manager.node, accepted.firm)
             "order accepted at the acknowledgement of its kill";
    endif;
    assert !order_live[h] "order accepted on a handle that is still in use";
    handle_state[h] := LIVE;
    stored_port[h] := accepted.port;
    alias buffer: write_buffer[h % BANKS] do
      assert buffer.count < BUFFER_DEPTH "write buffer overflow";
      buffer.entry[buffer.count].row := h / BANKS;
      buffer.entry[buffer.count].firm := accepted.firm;
      buffer.count := buffer.count + 1;
    endalias;
    order_live[h] := true;
    order_firm[h] := accepted.firm;
    order_port[h] := accepted.port;
    order_due[h] := false;
    order_cancelled[h] := false;
  endif;

  -- kill acknowledgement: every live order under the node is now owed a cancel
  if kill_acked then
    acknowledge(ACK_KILL, manager.node);
    for i: Handle do
      if order_live[i] then
        if covers(manager.node, order_firm[i]) then
          order_due[i] := true;
        endif;
      endif;
    endfor;
  endif;

  -- pass end and pass start
  if pass_ends then
    if sweeper.reads then
      for k: Slot do
        if sweeper.slot[k].valid then
          if FAULT = DIRECT_DONE then
            if old_slot_mark[k] then
              flag_clear[sweeper.slot[k].node] := true;
              acknowledge(ACK_DONE, sweeper.slot[k].node);
              acks := acks + 1;
            endif;
          elsif sweeper.slot[k].mark then
            assert !done_pending[sweeper.slot[k].node] "second release end for one node";
            done_pending[sweeper.slot[k].node] := true;
          endif;
        endif;
      endfor;
    endif;
    undefine sweeper;
    sweeper.busy := false;
  elsif sweeper.busy & !flush then
    sweeper.row := sweeper.row + 1;
  elsif !sweeper.busy then
    -- a pass takes the queued records and rescans every flagged idle port
    rescan_ready := false;
    for p: Port do
      if rescan_flag[p] & cancel_queue[p].count = 0 & !emitter[p].valid then
        rescan_ready := true;
      endif;
    endfor;
    if rescan_ready | record_queue[0].valid then
      sweeper.busy := true;
      sweeper.reads := record_queue[0].valid;
      sweeper.row := 0;
      for p: Port do
        sweeper.port_written[p] := false;
        sweeper.dropping[p] := false;
        sweeper.rescan_port[p] := rescan_flag[p] & cancel_queue[p].count = 0 & !emitter[p].valid;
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
    endif;
  endif;

  -- sweep record of the acknowledged kill
  if kill_acked then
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
  endif;

  -- flags and the acknowledgement port
  for n: Node do
    if flag_set[n] then
      flag[n] := true;
    endif;
    if flag_clear[n] then
      assert !flag_set[n] "flag set and cleared in one cycle";
      flag[n] := false;
    endif;
  endfor;
  assert acks <= 1 "two acknowledgements in one cycle";

  -- command register
  if command_taken then
    manager.phase := EXECUTE;
    manager.operation := command_operation;
    manager.node := command_node;
  endif;
  kill_ready := manager.phase = MANAGER_IDLE & record_count() < RECORDS
              & (forall n: Node do !done_pending[n] endforall);

  -- flush spacing, and the live view of the next sweeper row a cycle ahead
  if flush then
    flush_wait := FLUSH_GAP - 1;
  elsif flush_wait > 0 then
    flush_wait := flush_wait - 1;
  endif;
  for b: Bank do
    bank_free[b] := true;
    if sweeper.busy then
      if sweeper.reads then
        bank_free[b] := old_state[handle_at(sweeper.row, b)] != LIVE;
      endif;
    endif;
    if holding[b] & !bank_writes[b] then
      if ready_hold[b] < FLUSH_GAP then
        ready_hold[b] := ready_hold[b] + 1;
      endif;
    else
      ready_hold[b] := 0;
    endif;
  endfor;
  order_ready := ready_next;

  -- pipeline shift
  stage[VERDICT] := stage[FIRM_READ];
  stage[FIRM_READ] := stage[SESSION_READ];
  for s: Stage do
    if s != SESSION_READ & stage[s].valid then
      stage[s].reject := reject_next[s];
    endif;
  endfor;
  if order_choice > 0 then
    stage[SESSION_READ].valid := true;
    stage[SESSION_READ].order.handle := (order_choice - 1) / (FIRMS * PORTS);
    stage[SESSION_READ].order.firm := ((order_choice - 1) / PORTS) % FIRMS;
    stage[SESSION_READ].order.port := (order_choice - 1) % PORTS;
    stage[SESSION_READ].reject := false;
    orders_left := orders_left - 1;
  else
    undefine stage[SESSION_READ];
    stage[SESSION_READ].valid := false;
  endif;

  -- idle fields
  for i: Handle do
    if handle_state[i] = FREE then
      undefine bank_data[i];
    endif;
  endfor;
  for p: Port do
    if !emitter[p].valid & cancel_queue[p].count = 0 then
      if !sweeper.busy then
        undefine last_cancel[p];
      elsif !sweeper.port_written[p] then
        undefine last_cancel[p];
      endif;
    endif;
  endfor;
end;


-- Port 0 starts without credits. The ports are alike, and the first cycle's
-- event can give port 0 its credits, so this start stands for the others.
ruleset starved: 1..1 do
  startstate "reset"
  begin
    for s: Stage do
      undefine stage[s];
      stage[s].valid := false;
    endfor;
    order_ready := true;
    for i: Handle do
      handle_state[i] := FREE;
      undefine stored_port[i];
      undefine bank_data[i];
      order_live[i] := false;
      undefine order_firm[i];
      undefine order_port[i];
      order_due[i] := false;
      order_cancelled[i] := false;
    endfor;
    for b: Bank do
      undefine write_buffer[b];
      write_buffer[b].count := 0;
      bank_free[b] := true;
      ready_hold[b] := 0;
    endfor;
    flush_wait := 0;
    for n: Node do
      flag[n] := false;
      done_pending[n] := false;
      node_killed[n] := false;
      release_open[n] := 0;
    endfor;
    undefine manager;
    manager.phase := MANAGER_IDLE;
    kill_ready := true;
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
      credit_flowing[p] := starved != p + 1;
      undefine last_cancel[p];
    endfor;
    orders_left := ORDER_BUDGET;
    commands_left := COMMAND_BUDGET;
    draining := false;
    drain_cycles := 0;
  end;
end;


-- At most one order and one other input a cycle: a kill command, a retire
-- or the return of credits to a starved port.
ruleset order_choice: 0..ORDER_CHOICES; event: 0..EVENT_CHOICES do
  rule "cycle"
    (order_choice = 0 | (order_ready & orders_left > 0))
    & event_allowed(event)
    & !(draining & block_quiet())
  ==>
  begin
    clock(order_choice, event);
    if draining then
      if block_quiet() then
        drain_cycles := 0;
      elsif drain_cycles < DRAIN_LIMIT then
        drain_cycles := drain_cycles + 1;
      endif;
    endif;
  end;
end;

-- From any state the sources may stop: no more orders, commands or retires,
-- and every port gets its credits. The block must then drain.
rule "sources stop"
  !draining
==>
begin
  draining := true;
  orders_left := 0;
  commands_left := 0;
  for p: Port do
    credit_flowing[p] := true;
  endfor;
  drain_cycles := 0;
end;

rule "drained"
  draining & block_quiet()
==>
begin
end;


-- ownership
invariant "handle state follows its order"
  forall i: Handle do (handle_state[i] != FREE) = order_live[i] endforall;

invariant "stored port is the order port"
  forall i: Handle do
    handle_state[i] = FREE | stored_port[i] = order_port[i]
  endforall;

invariant "acknowledged kill keeps its flag"
  forall n: Node do !node_killed[n] | flag[n] endforall;

-- every owed cancel has left once the sweeper and the cancel ports are quiet
invariant "no owed cancel left behind"
  sweep_quiet() ->
    forall i: Handle do
      !(order_live[i] & order_due[i] & !order_cancelled[i])
    endforall;

invariant "write buffer holding ready low is written within the flush gap"
  forall b: Bank do ready_hold[b] < FLUSH_GAP endforall;

-- Every command is acknowledged, every sweep ends and every owed cancel
-- leaves once the sources stop and credits come.
invariant "a quiet block has no open command"
  sweep_quiet() -> forall n: Node do release_open[n] = 0 endforall;

invariant "the block drains once the sources stop"
  !draining | drain_cycles < DRAIN_LIMIT;

-- Cases the model must reach. A case that needs more orders or commands
-- than the run allows counts as reached. A word is lost only when the
-- emitter holds a word of an earlier pass, which takes three orders and two
-- kills; a stale word waits in the queue only behind such a word, and needs
-- two ports as well.
cover "race check rejects an order in flight"
  exists s: Stage do race_hit(s) & !stage[s].reject endexists;

cover "order offered on an owed handle"
  ORDER_BUDGET < 2
  | (stage[VERDICT].valid & handle_state[stage[VERDICT].order.handle] = OWED);

cover "stale word for a handle owed on the other port"
  ORDER_BUDGET < 3 | COMMAND_BUDGET < 2 | PORTS < 2
  | exists p: Port do exists b: Bank do
      cancel_queue[p].count > 0 & cancel_queue[p].word[0].mask[b]
      & handle_state[handle_at(cancel_queue[p].word[0].row, b)] = OWED
      & stored_port[handle_at(cancel_queue[p].word[0].row, b)] != p
    endexists endexists;

cover "release marked on a running sweep"
  COMMAND_BUDGET < 2
  | (sweeper.busy & sweeper.reads
     & exists k: Slot do sweeper.slot[k].valid & sweeper.slot[k].mark endexists);

cover "kill of a node whose release waits for its completion"
  COMMAND_BUDGET < 3
  | (manager.phase = EXECUTE & manager.operation = KILL & done_pending[manager.node]);

cover "rescan pass"
  ORDER_BUDGET < 3 | COMMAND_BUDGET < 2 | (sweeper.busy & exists p: Port do sweeper.rescan_port[p] endexists);

cover "kill pass while a port waits for its rescan"
  ORDER_BUDGET < 3 | COMMAND_BUDGET < 2
  | (sweeper.busy & sweeper.reads & exists p: Port do rescan_flag[p] endexists);

cover "word lost to a full queue"
  ORDER_BUDGET < 3 | COMMAND_BUDGET < 2 | (sweeper.busy & exists p: Port do sweeper.dropping[p] endexists);

cover "ready held low by a write buffer"
  ORDER_BUDGET < 3
  | (!order_ready & exists b: Bank do write_buffer[b].count > 0 endexists);

cover "flush cycle"
  ORDER_BUDGET < 3 | flush_wait = FLUSH_GAP - 1;

cover "two buffered writes of one row"
  ORDER_BUDGET < 3
  | exists b: Bank do
      write_buffer[b].count >= 2 & write_buffer[b].entry[0].row = write_buffer[b].entry[1].row
    endexists;
