// Directed cases from the Murphi models' counterexamples

  // Sessions stand for the models' firms, since orders carry them directly and need no account writes.
  // Handles from row 180 up are kept clear of the rescan case, which uses rows 0 to 159. A port that must hold
  // its words gets exactly the credits for its expected cancels, so that it is back at zero for the next case.
  localparam int MODEL_SESSION = 240;

  // an order and its verdict, by its index in orders[]
  task automatic model_order(int handle, int session, int port, output int id);
    id = orders.size() + order_queue.size();
    queue_order(handle, session, 5, 7, port);
    core_sync(0, 2000);
  endtask

  task automatic model_expect_verdict(int id, int bit_index, logic value, string label);
    core_sync(0, 2000);
    if (orders[id].verdict[bit_index] !== value)
      fail($sformatf("%s: order on handle %0d has verdict %08b, bit %0d must be %b", label, orders[id].handle,
                     orders[id].verdict, bit_index, value));
  endtask

  task automatic model_retire(int port, int kind, int handle);
    retire_queue[port].push_back({3'd0, 2'(kind), 11'(handle)});
    core_wait(4);
  endtask

  // One sweep pass is 256 rows plus a few cycles; this waits for any pass started so far.
  task automatic model_pass_wait();
    core_wait(700);
  endtask

  // Race check: the order reads the session flag before the kill writes it and has its verdict after the
  // acknowledgement. The offsets walk the kill across the order's five cycles.
  task automatic model_race();
    int id;
    int races;
    races = 0;
    credit_auto[3] = 1;
    for (int offset = 0; offset < 8; offset++) begin
      int session;
      session = MODEL_SESSION + offset % 4;
      id = orders.size() + order_queue.size();
      queue_order(1600 + 8 * offset, session, 5, 7, 3);
      while (orders.size() <= id) @(posedge core_clk);
      core_wait(offset);
      queue_command(OP_KILL, SESSION, session, ST_DONE);
      core_sync(0, 2000);
      if (orders[id].verdict[V_RACE] === 1'b1) races++;
      queue_command(OP_RELEASE, SESSION, session, ST_DONE);
      core_sync(1, 4000);
      model_retire(3, 0, 1600 + 8 * offset);
    end
    $display("model race: %0d of 8 orders rejected by the race check", races);
    if (races == 0) fail("model race: no order met its kill in flight");
  endtask

  // An order offered on a handle whose cancel is still owed is rejected as busy and leaves the cancel in place.
  task automatic model_owed_reuse();
    int first;
    int second;
    int handle;
    handle = 1801;
    cancel_mark();
    model_order(handle, MODEL_SESSION + 4, 1, first);
    model_expect_verdict(first, V_ACCEPT, 1'b1, "model owed reuse");
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 4, ST_DONE);
    core_sync(0, 2000);
    model_pass_wait();
    model_order(handle, MODEL_SESSION + 5, 2, second);
    model_expect_verdict(second, V_HANDLE, 1'b1, "model owed reuse");
    model_expect_verdict(second, V_ACCEPT, 1'b0, "model owed reuse");
    expected_port.push_back(1);
    expected_handle.push_back(handle);
    credit_pending[1] += 1;
    case_cancel_check(1, 100, 3000, -1, 1);
    model_retire(1, 0, handle);
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 4, ST_DONE);
    core_sync(1, 4000);
  endtask

  // A word still queued for a retired order must not cancel the handle's next order on another port, and the
  // next order gets its own cancel there. With both orders on one port the old word may send the new order's
  // cancel, but only once.
  task automatic model_stale_word(int first_port, int second_port);
    int first;
    int second;
    int handle;
    handle = 1900 + first_port;
    cancel_mark();
    model_order(handle, MODEL_SESSION + 6, first_port, first);
    model_expect_verdict(first, V_ACCEPT, 1'b1, "model stale word");
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 6, ST_DONE);
    core_sync(0, 2000);
    model_pass_wait();
    model_retire(first_port, 1, handle);
    model_order(handle, MODEL_SESSION + 7, second_port, second);
    model_expect_verdict(second, V_ACCEPT, 1'b1, "model stale word");
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 7, ST_DONE);
    core_sync(0, 2000);
    model_pass_wait();
    expected_port.push_back(second_port);
    expected_handle.push_back(handle);
    credit_pending[second_port] += 1;
    if (second_port != first_port) credit_pending[first_port] += 2;
    case_cancel_check(1, 200, 3000, -1, 2);
    model_retire(second_port, 0, handle);
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 6, ST_DONE);
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 7, ST_DONE);
    core_sync(1, 4000);
  endtask

  // More words than the queue, its read register and both word slots hold: the lost rows are rescanned once
  // the port is idle, and the port's cancels stay in ascending handle order.
  task automatic model_rescan();
    int rows;
    rows = 160;
    cancel_mark();
    for (int row = 0; row < rows; row++) begin
      queue_order(8 * row + row % 8, MODEL_SESSION + 8, 5, 7, 1);
      expected_port.push_back(1);
      expected_handle.push_back(8 * row + row % 8);
    end
    core_sync(0, 4000);
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 8, ST_DONE);
    core_sync(0, 2000);
    model_pass_wait();
    credit_pending[1] += rows;
    case_cancel_check(1, 200, 8000, 0, 3);
    for (int row = 0; row < rows; row++) retire_queue[row % 4].push_back({3'd0, 2'd0, 11'(8 * row + row % 8)});
    core_wait(rows / 4 + 8);
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 8, ST_DONE);
    core_sync(1, 4000);
  endtask

  // A release during the node's sweep waits for the pass: the flag stays set meanwhile, and an order accepted
  // after the release gets no cancel.
  task automatic model_release();
    int first;
    int blocked;
    int after;
    int release_command;
    cancel_mark();
    credit_auto[3] = 1;
    model_order(2000, MODEL_SESSION + 9, 3, first);
    model_expect_verdict(first, V_ACCEPT, 1'b1, "model release");
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 9, ST_DONE);
    core_sync(0, 2000);
    release_command = cmds.size() + command_queue.size();
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 9, ST_DONE);
    core_wait(4);
    model_order(2008, MODEL_SESSION + 9, 3, blocked);
    model_expect_verdict(blocked, V_ACCEPT, 1'b0, "model release");
    core_sync(1, 4000);
    if (cmds[release_command].a - cmds[release_command].c < 200)
      fail($sformatf("model release: acknowledged %0d cycles after its transfer, before the pass could end",
                     cmds[release_command].a - cmds[release_command].c));
    model_order(2016, MODEL_SESSION + 9, 3, after);
    model_expect_verdict(after, V_ACCEPT, 1'b1, "model release");
    model_pass_wait();
    expected_port.push_back(3);
    expected_handle.push_back(2000);
    case_cancel_check(1, 200, 3000, -1, 4);
    model_retire(3, 0, 2000);
    model_retire(3, 1, 2016);
  endtask

  // A kill of a node whose release waits supersedes the release, and a second release waits for the second pass.
  task automatic model_supersede();
    int release_command;
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 10, ST_DONE);
    core_sync(0, 2000);
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 10, ST_SUPERSEDED);
    core_wait(8);
    queue_command(OP_KILL, SESSION, MODEL_SESSION + 10, ST_DONE);
    core_sync(0, 2000);
    release_command = cmds.size() + command_queue.size();
    queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 10, ST_DONE);
    core_sync(1, 4000);
    if (cmds[release_command].a - cmds[release_command].c < 200)
      fail($sformatf("model supersede: second release acknowledged %0d cycles after its transfer",
                     cmds[release_command].a - cmds[release_command].c));
  endtask

  // A release that lands at the edge that ends its node's pass must still be acknowledged. The offsets walk
  // the release across the end of the pass, counted from the kill's acknowledgement.
  task automatic model_release_at_pass_end();
    int kill_command;
    int release_command;
    int waited;
    int marked;
    marked = 0;
    for (int offset = 248; offset < 264; offset++) begin
      kill_command = cmds.size() + command_queue.size();
      queue_command(OP_KILL, SESSION, MODEL_SESSION + 11, ST_DONE);
      core_sync(0, 2000);
      while (cycle < cmds[kill_command].a + offset) @(posedge core_clk);
      release_command = cmds.size() + command_queue.size();
      queue_command(OP_RELEASE, SESSION, MODEL_SESSION + 11, ST_DONE);
      core_sync(1, 4000);
      waited = cmds[release_command].a - cmds[release_command].c;
      $display("model release at pass end: offset %0d, acknowledged after %0d cycles", offset, waited);
      if (waited > ACK_FLOP_BOUND) marked++;
    end
    if (marked == 0 || marked == 16) fail("model release at pass end: the releases did not straddle the end of the pass");
  endtask

  task automatic model_cases();
    traffic_on(0, 0, 0, 0);
    core_sync(1, 4000);
    ready_mark();
    model_race();
    model_owed_reuse();
    model_stale_word(0, 1);
    model_stale_word(2, 2);
    model_rescan();
    model_release();
    model_supersede();
    model_release_at_pass_end();
    credit_auto[3] = 0;
    core_drain(200, 20000);
    snapshot_check("model cases end");
  endtask
