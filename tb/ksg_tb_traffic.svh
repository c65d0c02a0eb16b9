// Random traffic: orders, kill commands, retires and credits, drawn from small pools of nodes

  int pool_accounts[$];
  int pool_symbols[$];
  int pool_sessions[$];
  int pool_firms[$];
  int pool_desks[$];

  // mix, in percent or per mille
  int busy_handle_percent = 2;
  int invalid_percent = 3;
  int release_percent = 45;
  int unused_node_percent = 15;
  int level_weight[5] = '{10, 20, 25, 25, 20};
  int credit_percent = 60;
  logic [3:0] credit_mask = 4'hF;
  int target_live = 2048;
  int release_delay_min = 100;
  int release_delay_max = 800;
  int command_tag = 0;

  typedef struct {
    int level;
    int node;
    int due;
  } release_t;
  release_t release_list[$];

  function automatic int pick(ref int list[$]);
    return list[$urandom_range(0, list.size() - 1)];
  endfunction

  // pools: accounts spread over the table words, each with a desk and firm of its own
  task automatic traffic_pools(int accounts, int symbols, int sessions, int firms, int desks);
    pool_accounts.delete();
    pool_symbols.delete();
    pool_sessions.delete();
    pool_firms.delete();
    pool_desks.delete();
    for (int i = 0; i < firms; i++) pool_firms.push_back(i);
    for (int i = 0; i < desks; i++) pool_desks.push_back(i);
    for (int i = 0; i < accounts; i++) pool_accounts.push_back((i * 131 + 7) % ACCOUNTS);
    for (int i = 0; i < symbols; i++) pool_symbols.push_back((i * 509 + 3) % NODE_SPACE);
    for (int i = 0; i < sessions; i++) pool_sessions.push_back((i * 37 + 1) % 256);
  endtask

  task automatic traffic_accounts();
    foreach (pool_accounts[i]) ring_account(pool_accounts[i], pick(pool_desks), pick(pool_firms));
  endtask

  function automatic void traffic_order(int e);
    order_item_t item;
    int handle;
    if (busy_list.size() != 0 && $urandom_range(0, 99) < busy_handle_percent) begin
      handle = busy_list[$urandom_range(0, busy_list.size() - 1)];
    end else begin
      if (free_list.size() == 0) return;
      handle = free_list[$urandom_range(0, free_list.size() - 1)];
    end
    item.data = order_word(handle, pick(pool_sessions), pick(pool_accounts), pick(pool_symbols), $urandom_range(0, 3),
                           $urandom_range(0, 1), {$urandom(), $urandom(), 16'($urandom())});
    item.has_expect = 0;
    item.expect_verdict = 0;
    item.expect_care = 0;
    order_queue.push_back(item);
  endfunction

  function automatic int pick_node(int level);
    if ($urandom_range(0, 99) < unused_node_percent) return $urandom_range(0, node_limit(level) - 1);
    case (level)
      FIRM: return pick(pool_firms);
      DESK: return pick(pool_desks);
      ACCOUNT: return pick(pool_accounts);
      SYMBOL: return pick(pool_symbols);
      default: return pick(pool_sessions);
    endcase
  endfunction

  function automatic logic [31:0] invalid_command();
    int tag;
    tag = command_tag++;
    case ($urandom_range(0, 3))
      0: return kill_word(OP_INVALID, $urandom_range(0, 4), $urandom_range(0, 63), tag);
      1: return kill_word($urandom_range(0, 1), $urandom_range(5, 7), $urandom_range(0, 63), tag);
      2: begin
        int level;
        level = $urandom_range(FIRM, SESSION);
        if (level == SYMBOL) level = FIRM;
        return kill_word($urandom_range(0, 1), level, $urandom_range(node_limit(level), NODE_SPACE - 1), tag);
      end
      default: return kill_word(OP_DROP, $urandom_range(0, 7), $urandom_range(256, NODE_SPACE - 1), tag);
    endcase
  endfunction

  function automatic void traffic_command(int e);
    command_item_t item;
    item.expect_status = -1;
    item.min_latency = 0;
    item.max_latency = 0;
    if (release_list.size() != 0 && release_list[0].due <= e && $urandom_range(0, 99) < release_percent) begin
      release_t pending;
      pending = release_list.pop_front();
      item.data = kill_word(OP_RELEASE, pending.level, pending.node, command_tag++);
    end else if ($urandom_range(0, 99) < invalid_percent) begin
      item.data = invalid_command();
    end else begin
      int draw;
      int level;
      int node;
      release_t pending;
      draw = $urandom_range(0, 99);
      level = FIRM;
      while (level < SESSION && draw >= level_weight[level]) begin
        draw -= level_weight[level];
        level++;
      end
      node = pick_node(level);
      if (level == SESSION && $urandom_range(0, 1)) item.data = kill_word(OP_DROP, $urandom_range(0, 7), node, command_tag++);
      else item.data = kill_word(OP_KILL, level, node, command_tag++);
      pending.level = level;
      pending.node = node;
      pending.due = e + $urandom_range(release_delay_min, release_delay_max);
      release_list.push_back(pending);
    end
    command_queue.push_back(item);
  endfunction

  // Every port retires every cycle: a busy handle at a rate that holds the live count near its target, else a
  // no-operation or a retire of a free handle, which changes nothing.
  function automatic void traffic_retire(int e, ref logic [3:0] valid, ref logic [63:0] data);
    for (int p = 0; p < 4; p++) begin
      int handle;
      int kind;
      if (valid[p]) continue;
      if (busy_list.size() != 0 && $urandom_range(0, 4 * target_live - 1) < busy_list.size()) begin
        // an exchange retires an order only after it has seen it; the same-edge case has its own check
        handle = busy_list[$urandom_range(0, busy_list.size() - 1)];
        kind = orders[holder[handle]].v < e ? $urandom_range(0, 2) : 3;
      end else if (free_list.size() != 0 && $urandom_range(0, 1)) begin
        handle = free_list[$urandom_range(0, free_list.size() - 1)];
        kind = $urandom_range(0, 2);
      end else begin
        handle = $urandom_range(0, HANDLES - 1);
        kind = 3;
      end
      valid[p] = 1;
      data[16 * p +: 16] = {3'd0, kind[1:0], handle[10:0]};
    end
  endfunction

  function automatic void traffic_credit(int e, ref logic [3:0] credit);
    for (int p = 0; p < 4; p++)
      if (credit_mask[p] && !credit[p] && credits[p] < 200 && $urandom_range(0, 99) < credit_percent) credit[p] = 1;
  endfunction

  task automatic traffic_on(bit orders_on, bit commands_on, bit retires_on, bit credits_on);
    @(posedge core_clk);
    traffic_orders = orders_on;
    traffic_commands = commands_on;
    traffic_retires = retires_on;
    traffic_credits = credits_on;
  endtask
