// Scoreboard of the core ports: handles, flags, verdicts, acknowledgements, cancels and counts

  // errors, by core cycle
  int cycle = 0;
  int errors = 0;
  int error_limit = 20;
  initial void'($value$plusargs("error_limit=%d", error_limit));

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // +trace prints every transfer and every output the scoreboard takes
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  // orders, commands and handles
  order_t orders[$];
  command_t cmds[$];
  int flights[$];
  int holder[HANDLES];
  int previous_holder[HANDLES];
  int inflight[HANDLES];
  int node_events[int][$];
  int first_unacked = 0;
  int expect_next_ack = -1;
  int last_release_ack = -1000000;

  // handle pools: free handles for new orders and busy ones for retires
  int free_list[$];
  int free_pos[HANDLES];
  int busy_list[$];
  int busy_pos[HANDLES];

  // account table as the bench wrote it
  int acct_desk[ACCOUNTS];
  int acct_firm[ACCOUNTS];
  bit acct_pending[ACCOUNTS] = '{default: 0};
  int acct_writes_open = 0;

  // credits and counts since the last core reset or BIST start
  int credits[4];
  longint count[COUNTERS];
  int last_cancel[4];
  int descents[4];
  int received_port[$];
  int received_handle[$];
  int kill_done_cycles[$];

  // Node view of one order: bit 0 flag known 1, bit 1 flag known 0, bit 2 race bit allowed,
  // bit 3 the order must be rejected by this flag or by the race check.
  function automatic int flag_view(int level, int node, int n);
    int v;
    int key;
    bit value;
    bit unknown;
    bit race;
    bit must;
    v = n + VERDICT_LATENCY;
    key = node_key(level, node);
    value = 0;
    unknown = 0;
    race = 0;
    must = 0;
    if (node_events.exists(key)) begin
      for (int i = 0; i < node_events[key].size(); i++) begin
        int id;
        id = node_events[key][i];
        if (v <= cmds[id].c) break;
        if (cmds[id].op == OP_RELEASE) begin
          if (cmds[id].acked && cmds[id].status == ST_SUPERSEDED) continue;
          if (cmds[id].acked && v >= cmds[id].a) begin
            value = 0;
            unknown = 0;
          end else if (value || unknown) begin
            unknown = 1;
          end
          must = 0;
        end else if (cmds[id].acked && n >= cmds[id].a) begin
          value = 1;
          unknown = 0;
          must = 0;
        end else begin
          race = 1;
          if (!value) unknown = 1;
          if (cmds[id].acked && v >= cmds[id].a) must = 1;
        end
      end
    end
    return (unknown ? 0 : (value ? 1 : 2)) | (race ? 4 : 0) | (must ? 8 : 0);
  endfunction

  function automatic int order_node(int id, int level);
    case (level)
      FIRM: return orders[id].firm;
      DESK: return orders[id].desk;
      ACCOUNT: return orders[id].account;
      SYMBOL: return orders[id].symbol;
      default: return orders[id].session;
    endcase
  endfunction

  // the handle check: busy if an earlier accepted order holds it and no retire at n+2 or earlier freed it
  function automatic bit handle_busy(int handle, int n);
    int id;
    id = holder[handle];
    if (id < 0) return 0;
    if (orders[id].retired >= 0 && orders[id].retired <= n + 2) return 0;
    return 1;
  endfunction

  // pools
  function automatic void pool_add(int handle);
    if (free_pos[handle] >= 0) return;
    free_pos[handle] = free_list.size();
    free_list.push_back(handle);
  endfunction

  function automatic void pool_remove(int handle);
    int pos;
    int last;
    pos = free_pos[handle];
    if (pos < 0) return;
    last = free_list[free_list.size() - 1];
    free_list[pos] = last;
    free_pos[last] = pos;
    void'(free_list.pop_back());
    free_pos[handle] = -1;
  endfunction

  function automatic void busy_add(int handle);
    if (busy_pos[handle] >= 0) return;
    busy_pos[handle] = busy_list.size();
    busy_list.push_back(handle);
  endfunction

  function automatic void busy_remove(int handle);
    int pos;
    int last;
    pos = busy_pos[handle];
    if (pos < 0) return;
    last = busy_list[busy_list.size() - 1];
    busy_list[pos] = last;
    busy_pos[last] = pos;
    void'(busy_list.pop_back());
    busy_pos[handle] = -1;
  endfunction

  function automatic void handle_settle(int handle);
    int id;
    id = holder[handle];
    if (inflight[handle] == 0 && (id < 0 || orders[id].retired >= 0)) pool_add(handle);
  endfunction

  // Everything in the core is cleared by a core reset or a BIST run.
  function automatic void core_model_clear();
    orders.delete();
    cmds.delete();
    flights.delete();
    node_events.delete();
    first_unacked = 0;
    expect_next_ack = -1;
    free_list.delete();
    busy_list.delete();
    received_port.delete();
    received_handle.delete();
    for (int h = 0; h < HANDLES; h++) begin
      holder[h] = -1;
      previous_holder[h] = -1;
      inflight[h] = 0;
      free_pos[h] = -1;
      busy_pos[h] = -1;
    end
    for (int h = 0; h < HANDLES; h++) pool_add(h);
    for (int a = 0; a < ACCOUNTS; a++) begin
      acct_desk[a] = 0;
      acct_firm[a] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      credits[p] = 0;
      last_cancel[p] = -1;
      descents[p] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) count[i] = 0;
  endfunction

  // transfers
  function automatic int order_transfer(int e, logic [127:0] data, bit has_expect, logic [7:0] expect_verdict,
                                        logic [7:0] expect_care);
    order_t order;
    int account;
    order.data = data;
    order.n = e;
    order.v = e + VERDICT_LATENCY;
    order.done = 0;
    order.accepted = 0;
    order.verdict = 0;
    order.handle = data[10:0];
    order.session = data[18:11];
    account = data[30:19];
    order.account = account;
    order.symbol = data[44:31];
    order.port = data[46:45];
    order.desk = acct_desk[account];
    order.firm = acct_firm[account];
    order.retired = -1;
    order.cancels = 0;
    order.cancel_at = -1;
    order.has_expect = has_expect;
    order.expect_verdict = expect_verdict;
    order.expect_care = expect_care;
    if (acct_pending[account]) fail($sformatf("bench: order on account %0d while its write is open", account));
    orders.push_back(order);
    flights.push_back(orders.size() - 1);
    inflight[order.handle]++;
    pool_remove(order.handle);
    count[C_ORDERS]++;
    if (trace) $display("trace %0d: order %032h", e, data);
    return orders.size() - 1;
  endfunction

  function automatic int command_transfer(int e, logic [31:0] data, bit bounded, int expect_status, int min_latency,
                                          int max_latency);
    command_t cmd;
    int id;
    cmd.data = data;
    cmd.c = e;
    cmd.a = -1;
    cmd.acked = 0;
    cmd.status = -1;
    cmd.invalid = kill_invalid(data);
    cmd.op = data[1:0];
    cmd.level = kill_level(data);
    cmd.node = data[18:5];
    cmd.expect_status = expect_status;
    cmd.ready_at = -1;
    cmd.min_latency = min_latency;
    cmd.max_latency = max_latency;
    cmd.bounded = bounded && acct_writes_open == 0 && !manager_busy(e);
    // a release of a node never killed since reset is answered at once
    if (cmd.op == OP_RELEASE && !cmd.invalid && node_events.exists(node_key(cmd.level, cmd.node))) cmd.bounded = 0;
    cmds.push_back(cmd);
    id = cmds.size() - 1;
    if (trace) $display("trace %0d: command %08h", e, data);
    if (!cmd.invalid) node_events[node_key(cmd.level, cmd.node)].push_back(id);
    return id;
  endfunction

  // verdict in cycle e
  function automatic void check_verdict(int e, bit valid, logic [127:0] data, logic [7:0] verdict);
    int id;
    logic [7:0] must1;
    logic [7:0] must0;
    bit race_allowed;
    string where;
    if (flights.size() == 0 || orders[flights[0]].v != e) begin
      if (valid) fail($sformatf("ord_out_valid with no order due (verdict %02h handle %0d)", verdict, data[10:0]));
      return;
    end
    id = flights.pop_front();
    inflight[orders[id].handle]--;
    where = $sformatf("order handle %0d transferred at %0d", orders[id].handle, orders[id].n);
    if (!valid) begin
      fail($sformatf("%s: no verdict in cycle %0d", where, e));
      handle_settle(orders[id].handle);
      return;
    end
    if (data !== orders[id].data) fail($sformatf("%s: record changed, %032h became %032h", where, orders[id].data, data));
    if ($isunknown(verdict)) begin
      fail($sformatf("%s: verdict %08b has unknown bits", where, verdict));
      verdict = 0;
    end

    must1 = 0;
    must0 = 0;
    race_allowed = 0;
    for (int level = FIRM; level <= SESSION; level++) begin
      int view;
      view = flag_view(level, order_node(id, level), orders[id].n);
      if (view[0]) must1[level + 1] = 1;
      if (view[1]) must0[level + 1] = 1;
      if (view[2]) race_allowed = 1;
      if (view[3] && !verdict[level + 1] && !verdict[V_RACE])
        fail($sformatf("%s: %s %0d killed before its verdict, yet neither bit %0d nor the race bit is set (verdict %02h)",
                       where, level_name(level), order_node(id, level), level + 1, verdict));
    end
    if (handle_busy(orders[id].handle, orders[id].n)) must1[V_HANDLE] = 1;
    else must0[V_HANDLE] = 1;
    if (!race_allowed) must0[V_RACE] = 1;
    if ((verdict & must1) != must1 || (verdict & must0) != 0)
      fail($sformatf("%s: verdict %08b, bits %08b must be 1 and bits %08b must be 0 (firm %0d desk %0d account %0d symbol %0d session %0d)",
                     where, verdict, must1, must0, orders[id].firm, orders[id].desk, orders[id].account, orders[id].symbol,
                     orders[id].session));
    if (verdict[V_ACCEPT] != (verdict[7:1] == 0)) fail($sformatf("%s: accept bit wrong in verdict %08b", where, verdict));
    if (orders[id].has_expect && ((verdict ^ orders[id].expect_verdict) & orders[id].expect_care) != 0)
      fail($sformatf("%s: verdict %08b, the case expects %08b under mask %08b", where, verdict, orders[id].expect_verdict,
                     orders[id].expect_care));

    if (trace) $display("trace %0d: verdict %08b handle %0d", e, verdict, orders[id].handle);
    orders[id].done = 1;
    orders[id].verdict = verdict;
    orders[id].accepted = verdict[V_ACCEPT];
    if (verdict[V_ACCEPT]) begin
      count[C_ACCEPTED]++;
      previous_holder[orders[id].handle] = holder[orders[id].handle];
      holder[orders[id].handle] = id;
      busy_add(orders[id].handle);
    end else begin
      count[C_REJECTED]++;
      if (verdict[V_HANDLE]) count[C_HANDLE_BUSY]++;
    end
    handle_settle(orders[id].handle);
  endfunction

  // retires sampled at edge e; a handle named by several ports is freed once
  function automatic void apply_retires(int e, logic [3:0] valid, logic [63:0] data);
    int freed[$];
    for (int p = 0; p < 4; p++) begin
      int handle;
      int kind;
      int id;
      bit same_edge;
      if (!valid[p]) continue;
      handle = data[16 * p +: 11];
      kind = data[16 * p + 11 +: 2];
      if (kind == 3) continue;
      if (trace) $display("trace %0d: retire handle %0d kind %0d port %0d", e, handle, kind, p);
      count[C_RETIRES]++;
      id = holder[handle];
      same_edge = 0;
      foreach (freed[i]) if (freed[i] == handle) same_edge = 1;
      if (!same_edge && id >= 0 && orders[id].retired < 0 && orders[id].v < e) begin
        orders[id].retired = e;
        busy_remove(handle);
        freed.push_back(handle);
      end
    end
    foreach (freed[i]) handle_settle(freed[i]);
  endfunction

  // legal cause of a cancel: a kill of one of the order's nodes, transferred earlier, not acknowledged before its acceptance
  function automatic bit cancel_cause(int id, int e);
    for (int level = FIRM; level <= SESSION; level++) begin
      int key;
      key = node_key(level, order_node(id, level));
      if (!node_events.exists(key)) continue;
      for (int i = 0; i < node_events[key].size(); i++) begin
        int k;
        k = node_events[key][i];
        if (cmds[k].op == OP_RELEASE) continue;
        if (cmds[k].c >= e) break;
        if (!cmds[k].acked || orders[id].v < cmds[k].a) return 1;
      end
    end
    return 0;
  endfunction

  // the kill that makes a cancel owed, if any: acknowledged DONE after the order's verdict
  function automatic bit cancel_owed(int id);
    for (int level = FIRM; level <= SESSION; level++) begin
      int key;
      key = node_key(level, order_node(id, level));
      if (!node_events.exists(key)) continue;
      for (int i = 0; i < node_events[key].size(); i++) begin
        int k;
        k = node_events[key][i];
        if (cmds[k].op == OP_RELEASE) continue;
        if (cmds[k].acked && cmds[k].status == ST_DONE && orders[id].v < cmds[k].a) return 1;
      end
    end
    return 0;
  endfunction

  // cancel on port p in cycle e
  function automatic void check_cancel(int e, int p, logic [31:0] word);
    int handle;
    int id;
    int previous;
    string where;
    if ($isunknown(word)) begin
      fail($sformatf("cancel on port %0d with unknown bits %08h", p, word));
      return;
    end
    handle = word[10:0];
    where = $sformatf("cancel of handle %0d on port %0d", handle, p);
    if (trace) $display("trace %0d: cancel %08h port %0d", e, word, p);
    if (word[12:11] != p[1:0]) fail($sformatf("%s: port field %0d", where, word[12:11]));
    if (word[31:13] != 0) fail($sformatf("%s: reserved bits %h", where, word[31:13]));
    if (credits[p] < 1) fail($sformatf("%s: the port has no credit", where));
    else credits[p]--;
    count[C_CANCELS + p]++;
    received_port.push_back(p);
    received_handle.push_back(handle);
    if (last_cancel[p] >= 0 && handle < last_cancel[p]) descents[p]++;
    last_cancel[p] = handle;

    id = holder[handle];
    previous = previous_holder[handle];
    if (previous >= 0 && id >= 0 && orders[previous].retired >= 0 && e <= orders[previous].retired + 3 &&
        orders[previous].port == p && orders[previous].cancels == 0)
      id = previous;
    if (id < 0) begin
      fail($sformatf("%s: the handle was never accepted", where));
      return;
    end
    if (orders[id].v >= e) fail($sformatf("%s: before the order's verdict", where));
    if (orders[id].retired >= 0 && e > orders[id].retired + 3)
      fail($sformatf("%s: retired at %0d, cancels are allowed up to cycle %0d", where, orders[id].retired,
                     orders[id].retired + 3));
    if (orders[id].port != p) fail($sformatf("%s: the order uses port %0d", where, orders[id].port));
    if (orders[id].cancels > 0) fail($sformatf("%s: second cancel, the first left in cycle %0d", where, orders[id].cancel_at));
    if (!cancel_cause(id, e)) fail($sformatf("%s: the order (verdict %0d) is under no kill that could match it", where,
                                             orders[id].v));
    orders[id].cancels++;
    orders[id].cancel_at = e;
  endfunction

  function automatic bit ack_matches(int id, logic [31:0] ack);
    logic [31:0] given;
    given = cmds[id].data;
    if (ack[1:0] != given[1:0]) return 0;
    if (ack[18:5] != given[18:5] || ack[26:19] != given[26:19]) return 0;
    if (given[1:0] == OP_DROP) return ack[4:2] == 3'd4;
    return ack[4:2] == given[4:2];
  endfunction

  // acknowledgement in cycle e
  function automatic void check_ack(int e, logic [31:0] ack);
    int id;
    int status;
    int latency;
    int other_release;
    string where;
    id = -1;
    other_release = last_release_ack;
    if ($isunknown(ack)) begin
      fail($sformatf("kill_ack_data %08h has unknown bits", ack));
      return;
    end
    while (first_unacked < cmds.size() && cmds[first_unacked].acked) first_unacked++;
    for (int i = first_unacked; i < cmds.size(); i++) begin
      bit waits;
      if (cmds[i].acked) continue;
      waits = cmds[i].op == OP_RELEASE && !cmds[i].invalid;
      if (ack_matches(i, ack)) begin
        id = i;
        break;
      end
      if (!waits) break;
    end
    if (id < 0) begin
      string due;
      due = "";
      for (int i = first_unacked, n = 0; i < cmds.size() && n < 4; i++)
        if (!cmds[i].acked) begin
          due = {due, $sformatf(" %08h(c%0d)", cmds[i].data, cmds[i].c)};
          n++;
        end
      fail($sformatf("kill_ack_data %08h matches no command due for an acknowledgement; due:%s", ack, due));
      return;
    end
    status = ack[29:27];
    latency = e - cmds[id].c;
    if (trace) $display("trace %0d: ack %08h", e, ack);
    where = $sformatf("acknowledgement of command %08h transferred at %0d", cmds[id].data, cmds[id].c);
    if (ack[31:30] != 0) fail($sformatf("%s: reserved bits set", where));
    if (expect_next_ack >= 0 && expect_next_ack != id)
      fail($sformatf("%s: the command that superseded a release must be acknowledged first", where));
    expect_next_ack = -1;

    if (cmds[id].invalid) begin
      if (status != ST_INVALID) fail($sformatf("%s: status %s, expected INVALID", where, status_name(status)));
    end else if (cmds[id].op != OP_RELEASE) begin
      if (status != ST_DONE) fail($sformatf("%s: status %s, expected DONE", where, status_name(status)));
    end else begin
      int later;
      later = -1;
      // a command taken in the cycle after the release is taken during its handling, not during a wait
      for (int i = id + 1; i < cmds.size(); i++)
        if (!cmds[i].invalid && cmds[i].level == cmds[id].level && cmds[i].node == cmds[id].node &&
            (status == ST_SUPERSEDED || cmds[i].c >= cmds[id].c + 2)) begin
          later = i;
          break;
        end
      if (status == ST_SUPERSEDED) begin
        // a superseding kill is answered next; a superseding release may itself wait
        if (later < 0 || cmds[later].acked) fail($sformatf("%s: SUPERSEDED with no later command of the node", where));
        else if (cmds[later].op != OP_RELEASE) expect_next_ack = later;
      end else if (status == ST_DONE) begin
        if (later >= 0) fail($sformatf("%s: DONE although a later command of the node came at %0d", where, cmds[later].c));
      end else begin
        fail($sformatf("%s: status %s for a release", where, status_name(status)));
      end
      last_release_ack = e;
    end

    if (latency < 1) fail($sformatf("%s: latency %0d", where, latency));
    if (cmds[id].ready_at >= 0 && cmds[id].ready_at <= e - 2)
      fail($sformatf("%s: kill_ready was 1 in cycle %0d while the command was handled", where, cmds[id].ready_at));
    if (cmds[id].bounded && other_release <= cmds[id].c) begin
      int bound;
      bound = (cmds[id].level == ACCOUNT || cmds[id].level == SYMBOL || cmds[id].invalid) ? ACK_TABLE_BOUND
                                                                                            : ACK_FLOP_BOUND;
      if (latency > bound) fail($sformatf("%s: latency %0d above %0d with the kill manager idle", where, latency, bound));
    end
    if (cmds[id].expect_status >= 0 && status != cmds[id].expect_status)
      fail($sformatf("%s: status %s, the case expects %s", where, status_name(status), status_name(cmds[id].expect_status)));
    if (cmds[id].min_latency > 0 && latency < cmds[id].min_latency)
      fail($sformatf("%s: latency %0d, the case expects at least %0d", where, latency, cmds[id].min_latency));
    if (cmds[id].max_latency > 0 && latency > cmds[id].max_latency)
      fail($sformatf("%s: latency %0d, the case expects at most %0d", where, latency, cmds[id].max_latency));

    cmds[id].acked = 1;
    cmds[id].a = e;
    cmds[id].status = status;
    if (status == ST_DONE && !cmds[id].invalid) begin
      case (cmds[id].op)
        OP_KILL: count[C_KILLS]++;
        OP_RELEASE: count[C_RELEASES]++;
        OP_DROP: count[C_DROPS]++;
        default: ;
      endcase
      if (cmds[id].op != OP_RELEASE) kill_done_cycles.push_back(e);
    end
  endfunction

  // The kill manager is busy while a command other than a waiting release is unanswered. A release is taken as
  // busy for the longest handling time, since it may not wait at all.
  function automatic bit manager_busy(int e);
    for (int i = first_unacked; i < cmds.size(); i++) begin
      if (cmds[i].acked) continue;
      if (cmds[i].op != OP_RELEASE || cmds[i].invalid) return 1;
      if (e - cmds[i].c <= ACK_TABLE_BOUND) return 1;
    end
    return 0;
  endfunction

  // kill_ready must be 0 while a kill, session drop or invalid command is being handled; the cycle just before
  // its acknowledgement is let go, and the acknowledgement settles it
  function automatic void check_kill_ready(int e, logic ready);
    if (ready !== 1'b1) return;
    for (int i = first_unacked; i < cmds.size(); i++)
      if (!cmds[i].acked && (cmds[i].op != OP_RELEASE || cmds[i].invalid) && cmds[i].c < e && cmds[i].ready_at < 0)
        cmds[i].ready_at = e;
  endfunction

  function automatic int commands_open();
    int open;
    open = 0;
    for (int i = first_unacked; i < cmds.size(); i++) if (!cmds[i].acked) open++;
    return open;
  endfunction

  // orders that still wait for their own cancel
  function automatic void owed_list(ref int list[$]);
    list.delete();
    foreach (orders[i])
      if (orders[i].accepted && orders[i].retired < 0 && orders[i].cancels == 0 && cancel_owed(i)) list.push_back(i);
  endfunction
