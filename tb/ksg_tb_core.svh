// Core-clock drivers and monitors

  bit judge_core = 0;
  bit core_live = 0;
  int reset_edge = -1;
  int reset_rise_edge = 0;
  int reset_hold = 0;
  int live_edge = -1;
  int init_cycles = 0;
  bit bist_expected = 0;
  bit bist_seen = 0;
  int bist_start_edge = -1;

  // stimulus queues
  order_item_t order_queue[$];
  command_item_t command_queue[$];
  logic [15:0] retire_queue[4][$];
  int credit_pending[4] = '{default: 0};
  bit credit_auto[4] = '{default: 0};
  bit ignored_inputs = 0;

  // random traffic switches, set by the runs
  bit traffic_orders = 0;
  bit traffic_commands = 0;
  bit traffic_retires = 0;
  bit traffic_credits = 0;

  // ready statistics since the last mark
  int order_ready_low = 0;
  int kill_ready_low = 0;
  int kill_ready_run = 0;
  int kill_ready_run_max = 0;
  int order_ready_run = 0;
  localparam int READY_STUCK = 2000;

  // quiet tracking for drains
  int last_cancel_edge = 0;

  function automatic bit core_busy();
    return order_queue.size() != 0 || flights.size() != 0 || command_queue.size() != 0;
  endfunction

  function automatic void ready_mark();
    order_ready_low = 0;
    kill_ready_low = 0;
    kill_ready_run_max = 0;
  endfunction

  function automatic void x_check(string name, logic value);
    if ($isunknown(value)) fail($sformatf("%s is unknown", name));
  endfunction

  task automatic core_cycle();
    int e;
    bit reset_cycle;
    bit order_offer;
    bit command_offer;
    logic [3:0] retire_valid;
    logic [63:0] retire_data;
    logic [3:0] credit;
    cycle++;
    e = cycle;

    // reset request from a run
    reset_cycle = 0;
    if (reset_hold > 0) begin
      if (rst_n) begin
        reset_edge = e;
        reset_cycle = 1;
        core_model_clear();
        core_live = 0;
        bist_expected = 0;
        bist_seen = 0;
      end
      rst_n = 0;
      reset_hold--;
    end else begin
      if (!rst_n) reset_rise_edge = e;
      rst_n = 1;
    end

    // outputs in cycle e
    // The reset synchronizer holds the core out of reset for two more edges after the one that samples rst_n low,
    // so outputs are judged again from the third edge after it.
    if (judge_core && (reset_edge < 0 || e - reset_edge > 2)) begin
      x_check("ord_in_ready", ord_in_ready);
      x_check("kill_ready", kill_ready);
      x_check("ord_out_valid", ord_out_valid);
      x_check("kill_ack_valid", kill_ack_valid);
      for (int p = 0; p < 4; p++) x_check($sformatf("cxl_valid[%0d]", p), cxl_valid[p]);
      if (!rst_n || !core_live) begin
        if (ord_in_ready === 1'b1 && !rst_n) fail("ord_in_ready while rst_n is low");
        if (kill_ready === 1'b1 && !rst_n) fail("kill_ready while rst_n is low");
      end
      if (kill_ack_valid === 1'b1) check_ack(e, kill_ack_data);
      if (core_live) check_kill_ready(e, kill_ready);
      check_verdict(e, ord_out_valid === 1'b1, ord_out_data, ord_out_verdict);
      for (int p = 0; p < 4; p++)
        if (cxl_valid[p] === 1'b1) begin
          if (!core_live) fail($sformatf("cancel on port %0d while the core is in reset, initialization or BIST", p));
          check_cancel(e, p, cxl_data[32 * p +: 32]);
          last_cancel_edge = e;
        end
    end

    // start of a BIST run, seen as both readies falling after the TAP started it
    if (bist_expected && !bist_seen && rst_n && ord_in_ready === 1'b0 && kill_ready === 1'b0) begin
      bist_seen = 1;
      bist_start_edge = e;
      core_live = 0;
      core_model_clear();
    end

    // the core is live from the first ready after a reset or BIST
    if (rst_n && !core_live && (ord_in_ready === 1'b1 || kill_ready === 1'b1) && (!bist_expected || bist_seen)) begin
      core_live = 1;
      live_edge = e;
      init_cycles = bist_seen ? e - bist_start_edge : e - reset_rise_edge;
      bist_expected = 0;
      if (!judge_core) judge_core = 1;
    end

    // orders
    if (order_queue.size() == 0 && traffic_orders && core_live) traffic_order(e);
    order_offer = order_queue.size() != 0 && !reset_cycle;
    ord_in_valid = order_offer;
    ord_in_data = order_offer ? order_queue[0].data : '0;
    if (order_offer && ord_in_ready !== 1'b1 && core_live) begin
      order_ready_low++;
      order_ready_run++;
      if (order_ready_run == READY_STUCK) fail($sformatf("ord_in_ready low for %0d cycles with an order offered", READY_STUCK));
    end else begin
      order_ready_run = 0;
    end
    if (order_offer && ord_in_ready === 1'b1 && judge_core && rst_n) begin
      void'(order_transfer(e, order_queue[0].data, order_queue[0].has_expect, order_queue[0].expect_verdict,
                           order_queue[0].expect_care));
      void'(order_queue.pop_front());
    end

    // kill commands
    if (command_queue.size() == 0 && traffic_commands && core_live) traffic_command(e);
    command_offer = command_queue.size() != 0 && !reset_cycle;
    kill_valid = command_offer;
    kill_data = command_offer ? command_queue[0].data : '0;
    if (command_offer && kill_ready !== 1'b1 && core_live) begin
      kill_ready_low++;
      kill_ready_run++;
      if (kill_ready_run > kill_ready_run_max) kill_ready_run_max = kill_ready_run;
      if (kill_ready_run == READY_STUCK) fail($sformatf("kill_ready low for %0d cycles with a command offered", READY_STUCK));
    end else begin
      kill_ready_run = 0;
    end
    if (command_offer && kill_ready === 1'b1 && judge_core && rst_n) begin
      void'(command_transfer(e, command_queue[0].data, 1, command_queue[0].expect_status, command_queue[0].min_latency,
                             command_queue[0].max_latency));
      void'(command_queue.pop_front());
    end

    // retires: queued words first, then random traffic
    retire_valid = '0;
    retire_data = '0;
    for (int p = 0; p < 4; p++)
      if (retire_queue[p].size() != 0) begin
        retire_valid[p] = 1;
        retire_data[16 * p +: 16] = retire_queue[p].pop_front();
      end
    if (traffic_retires && core_live) traffic_retire(e, retire_valid, retire_data);
    ret_valid = retire_valid;
    ret_data = retire_data;
    if (core_live && judge_core) apply_retires(e, retire_valid, retire_data);
    else if (retire_valid != 0 && rst_n && judge_core && !ignored_inputs)
      fail("bench: retire driven while the core does not take retires");

    // credits
    credit = '0;
    for (int p = 0; p < 4; p++) begin
      if (credit_pending[p] > 0) begin
        credit[p] = 1;
        credit_pending[p]--;
      end else if (credit_auto[p] && core_live && credits[p] < 64) begin
        credit[p] = 1;
      end
    end
    if (traffic_credits && core_live) traffic_credit(e, credit);
    cxl_credit = credit;
    if (core_live && judge_core) begin
      for (int p = 0; p < 4; p++)
        if (credit[p] && credits[p] < 255) credits[p]++;
    end else if (credit != 0 && rst_n && judge_core && !ignored_inputs) begin
      fail("bench: credit driven while the core does not take credits");
    end
  endtask

  // Inputs change and outputs are read at the falling edge, so every value handled there belongs to the
  // next rising edge and a transfer is known before the design samples it.
  always @(negedge core_clk) core_cycle();

  // waits, in core cycles, for the run procedures
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic core_reset(int cycles);
    reset_hold = cycles;
    @(posedge core_clk);
    while (reset_hold > 0) @(posedge core_clk);
  endtask

  task automatic wait_live(int limit);
    int start;
    start = cycle;
    while (!core_live) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("the core did not become ready within %0d cycles", limit));
        return;
      end
    end
  endtask

  // all queued orders and commands out, every verdict in, every command acknowledged
  task automatic core_sync(bit releases_too, int limit);
    int start;
    start = cycle;
    forever begin
      if (!core_busy() && (releases_too ? commands_open() == 0 : commands_open_blocking() == 0)) break;
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("sync: %0d orders queued, %0d in flight, %0d commands queued, %0d unacknowledged after %0d cycles",
                       order_queue.size(), flights.size(), command_queue.size(), commands_open(), limit));
        return;
      end
    end
  endtask

  function automatic int commands_open_blocking();
    int open;
    open = 0;
    for (int i = first_unacked; i < cmds.size(); i++)
      if (!cmds[i].acked && (cmds[i].op != OP_RELEASE || cmds[i].invalid)) open++;
    return open;
  endfunction

  // every owed cancel out and no cancel for quiet cycles
  task automatic core_drain(int quiet, int limit);
    int list[$];
    int start;
    core_sync(1, limit);
    owed_list(list);
    start = cycle;
    forever begin
      int keep[$];
      foreach (list[i]) if (orders[list[i]].cancels == 0 && orders[list[i]].retired < 0) keep.push_back(list[i]);
      list = keep;
      if (list.size() == 0 && cycle - last_cancel_edge >= quiet) break;
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d owed cancels missing after %0d cycles, first handle %0d port %0d", list.size(), limit,
                       list.size() ? orders[list[0]].handle : -1, list.size() ? orders[list[0]].port : -1));
        return;
      end
    end
  endtask
