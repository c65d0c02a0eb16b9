// Player of the directed cases in tests/cases/, written by model/ksg_ref.py

  localparam int CASE_WORDS = 16384;
  logic [127:0] case_words[CASE_WORDS];
  int expected_port[$];
  int expected_handle[$];

  function automatic void cancel_mark();
    received_port.delete();
    received_handle.delete();
    for (int p = 0; p < 4; p++) last_cancel[p] = -1;
  endfunction

  task automatic case_cancel_check(int mode, int quiet, int limit, int max_descents, int step);
    int start;
    int want[4];
    int got[4];
    string where;
    where = $sformatf("case step %0d", step);
    for (int p = 0; p < 4; p++) want[p] = 0;
    foreach (expected_port[i]) want[expected_port[i]]++;
    start = cycle;
    forever begin
      bit enough;
      for (int p = 0; p < 4; p++) got[p] = 0;
      foreach (received_port[i]) got[received_port[i]]++;
      enough = 1;
      for (int p = 0; p < 4; p++) if (got[p] < want[p]) enough = 0;
      if (enough && cycle - last_cancel_edge >= quiet) break;
      @(posedge core_clk);
      if (cycle - start > limit) break;
    end
    for (int p = 0; p < 4; p++) begin
      int expect_list[$];
      int got_list[$];
      int falls;
      foreach (expected_port[i]) if (expected_port[i] == p) expect_list.push_back(expected_handle[i]);
      foreach (received_port[i]) if (received_port[i] == p) got_list.push_back(received_handle[i]);
      if (got_list.size() != expect_list.size()) begin
        fail($sformatf("%s: port %0d sent %0d cancels, the case expects %0d", where, p, got_list.size(),
                       expect_list.size()));
        continue;
      end
      falls = 0;
      for (int i = 1; i < got_list.size(); i++) if (got_list[i] < got_list[i - 1]) falls++;
      if (max_descents >= 0 && falls > max_descents)
        fail($sformatf("%s: port %0d cancels fall %0d times in handle order, at most %0d passes allowed", where, p,
                       falls, max_descents));
      if (mode == 1) begin
        foreach (got_list[i])
          if (got_list[i] != expect_list[i]) begin
            fail($sformatf("%s: port %0d cancel %0d is handle %0d, the case expects %0d", where, p, i, got_list[i],
                           expect_list[i]));
            break;
          end
      end else if (mode == 0) begin
        got_list.sort();
        expect_list.sort();
        foreach (got_list[i])
          if (got_list[i] != expect_list[i]) begin
            fail($sformatf("%s: port %0d cancelled handle set differs from the case near handle %0d", where, p,
                           expect_list[i]));
            break;
          end
      end
    end
    if (mode != 2) begin
      expected_port.delete();
      expected_handle.delete();
      cancel_mark();
    end
  endtask

  task automatic case_ready_check(int min_order_low, int max_kill_run, int min_kill_low, int step);
    if (order_ready_low < min_order_low)
      fail($sformatf("case step %0d: ord_in_ready was low in %0d cycles with an order offered, the case expects %0d or more",
                     step, order_ready_low, min_order_low));
    if (kill_ready_low < min_kill_low)
      fail($sformatf("case step %0d: kill_ready was low in %0d cycles with a command offered, the case expects %0d or more",
                     step, kill_ready_low, min_kill_low));
    if (max_kill_run > 0 && kill_ready_run_max > max_kill_run)
      fail($sformatf("case step %0d: kill_ready stayed low for %0d cycles, the case allows %0d", step, kill_ready_run_max,
                     max_kill_run));
    $display("case step %0d: ord_in_ready low %0d cycles, kill_ready low %0d cycles, longest %0d", step, order_ready_low,
             kill_ready_low, kill_ready_run_max);
  endtask

  task automatic run_case(string name);
    string path;
    int step;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh(path, case_words);
    cancel_mark();
    ready_mark();
    for (step = 0; step < CASE_WORDS; step++) begin
      logic [127:0] word;
      logic [7:0] op;
      word = case_words[step];
      op = word[127:120];
      if ($isunknown(op) || op == K_END) break;
      case (op)
        K_ORDER: begin
          order_item_t item;
          item.data = {payload_of(word[103:88]), word[47:0]};
          item.has_expect = 1;
          item.expect_verdict = word[119:112];
          item.expect_care = word[111:104];
          order_queue.push_back(item);
        end
        K_KILL: begin
          command_item_t item;
          item.data = word[31:0];
          item.expect_status = word[39:32] == 8'hFF ? -1 : int'(word[39:32]);
          item.min_latency = word[63:48];
          item.max_latency = word[79:64];
          command_queue.push_back(item);
        end
        K_RETIRE: retire_queue[word[17:16]].push_back(word[15:0]);
        K_CREDIT: credit_pending[word[1:0]] += word[31:16];
        K_CREDIT_AUTO: for (int p = 0; p < 4; p++) credit_auto[p] = word[p];
        K_WAIT: core_wait(word[31:0]);
        K_SYNC: core_sync(word[0], word[63:32] == 0 ? 20000 : int'(word[63:32]));
        K_DRAIN: core_drain(word[31:0], word[63:32] == 0 ? 20000 : int'(word[63:32]));
        K_CANCEL: begin
          expected_port.push_back(word[17:16]);
          expected_handle.push_back(word[10:0]);
        end
        K_CANCEL_CHECK:
          case_cancel_check(word[1:0], word[31:16], word[63:32] == 0 ? 20000 : int'(word[63:32]),
                            word[71:64] == 8'hFF ? -1 : int'(word[71:64]), step);
        K_ACCOUNT: begin
          if (word[32]) ring_account_start(word[11:0], word[23:16], word[29:24]);
          else ring_account(word[11:0], word[23:16], word[29:24]);
        end
        K_ACCOUNT_WAIT: ring_account_finish(word[11:0], word[23:16], word[29:24]);
        K_RING_WRITE: ring_write(word[9:0], word[31:16]);
        K_RING_READ: begin
          logic [15:0] value;
          ring_read(word[9:0], value);
          if (((value ^ word[31:16]) & word[47:32]) !== 16'h0)
            fail($sformatf("case step %0d: ring register %03h reads %04h, the case expects %04h under mask %04h", step,
                           word[9:0], value, word[31:16], word[47:32]));
        end
        K_COUNT: begin
          count_low[word[3:0]] = word[63:32];
          count_high[word[3:0]] = word[95:64];
        end
        K_SNAP_CHECK: snapshot_check($sformatf("case step %0d", step));
        K_MARK: begin
          cancel_mark();
          ready_mark();
        end
        K_READY_CHECK: case_ready_check(word[31:0], word[63:32], word[95:64], step);
        K_PRINT: $display("case %s: step %0d, mark %0d at cycle %0d", name, step, word[31:0], cycle);
        default: fail($sformatf("case step %0d: unknown step %02h", step, op));
      endcase
    end
    if (step == 0) fail($sformatf("case file %s is missing or empty", path));
    if (name == "reuse") edge_collisions();
    core_drain(200, 20000);
    snapshot_check({"case ", name, " end"});

    // The models' cases expect every port at zero credits and every handle free, which only a reset gives.
    if (name == "release") begin
      for (int p = 0; p < 4; p++) credit_auto[p] = 0;
      core_reset(24);
      wait_live(2000);
      model_cases();
    end
  endtask
