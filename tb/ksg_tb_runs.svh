// Runs selected by +test=NAME; the directed cases are played by run_case

  function automatic void queue_order(int handle, int session, int account, int symbol, int port);
    order_item_t item;
    item.data = order_word(handle, session, account, symbol, port, 0, {$urandom(), $urandom(), 16'($urandom())});
    item.has_expect = 0;
    item.expect_verdict = 0;
    item.expect_care = 0;
    order_queue.push_back(item);
  endfunction

  function automatic void queue_command(int op, int level, int node, int expect_status);
    command_item_t item;
    item.data = kill_word(op, level, node, command_tag++);
    item.expect_status = expect_status;
    item.min_latency = 0;
    item.max_latency = 0;
    command_queue.push_back(item);
  endfunction

  function automatic int free_handle();
    return free_list[$urandom_range(0, free_list.size() - 1)];
  endfunction

  // random traffic for a number of cycles, then the command and order ports fall quiet
  task automatic traffic_phase(int cycles);
    traffic_on(1, 1, 1, 1);
    core_wait(cycles);
    traffic_on(0, 0, 0, 1);
    core_sync(0, 20000);
  endtask

  // Drain, then ord_in_ready must stay 1 with nothing offered, and the counters must match.
  task automatic run_drain_and_count(string label);
    traffic_on(0, 0, 0, 1);
    core_drain(300, 30000);
    repeat (100) begin
      @(negedge core_clk);
      if (ord_in_ready !== 1'b1) begin
        fail($sformatf("%s: ord_in_ready is %b with the core idle", label, ord_in_ready));
        break;
      end
    end
    snapshot_check(label);
  endtask

  // Collisions at exact edges: an acceptance and a retire of its handle at one edge, and two orders transferred
  // three and two cycles ahead of a retire of their handle
  task automatic edge_collisions();
    int handle;
    int id;
    int n;
    core_sync(0, 2000);
    handle = free_handle();
    queue_order(handle, 200, 4090, 16380, 0);
    id = orders.size();
    while (orders.size() <= id) @(posedge core_clk);
    n = orders[id].n;
    while (cycle < n + VERDICT_LATENCY - 1) @(posedge core_clk);
    retire_queue[0].push_back({3'd0, 2'd1, handle[10:0]});
    core_sync(0, 200);
    core_wait(4);
    queue_order(handle, 200, 4090, 16380, 0);
    core_sync(0, 200);
    retire_queue[1].push_back({3'd0, 2'd1, handle[10:0]});
    core_wait(4);
    queue_order(handle, 201, 4090, 16380, 1);
    core_sync(0, 200);
    queue_order(handle, 201, 4090, 16380, 1);
    queue_order(handle, 201, 4090, 16380, 1);
    id = orders.size();
    while (orders.size() <= id) @(posedge core_clk);
    n = orders[id].n;
    while (cycle < n + 2) @(posedge core_clk);
    retire_queue[2].push_back({3'd0, 2'd0, handle[10:0]});
    core_sync(0, 200);
    if (orders[id].verdict[V_HANDLE] !== 1'b1 || orders[id + 1].n != n + 1 || orders[id + 1].verdict[V_HANDLE] !== 1'b0)
      $display("edge collisions: the orders around the retire did not land three and two cycles ahead of it");
  endtask

  // Sustained workload: orders every cycle, every retire port busy, kills offered faster than the sweeper
  // takes them. The kill rate is measured between the first and the last burst of acknowledgements in the
  // window, since kills are taken in a burst each time a pass ends and frees its sweep records.
  task automatic run_workload();
    int warm;
    int window;
    int start_edge;
    int end_edge;
    int first;
    int last;
    int kills;
    int previous;
    real rate;
    real start_ns;
    real end_ns;
    traffic_pools(32, 128, 24, 24, 48);
    traffic_accounts();
    warm = 600;
    window = 3000;
    kill_done_cycles.delete();
    traffic_on(1, 1, 1, 1);
    core_wait(warm);
    start_edge = cycle;
    start_ns = $realtime;
    core_wait(window);
    end_edge = cycle;
    end_ns = $realtime;
    traffic_on(0, 0, 0, 1);

    first = -1;
    last = -1;
    previous = -1000000;
    foreach (kill_done_cycles[i]) begin
      int at;
      at = kill_done_cycles[i];
      if (at >= start_edge && at < end_edge && at - previous > 64) begin
        if (first < 0) first = at;
        last = at;
      end
      previous = at;
    end
    kills = 0;
    foreach (kill_done_cycles[i]) if (kill_done_cycles[i] >= first && kill_done_cycles[i] < last) kills++;
    if (first < 0 || last - first < 1000) begin
      fail($sformatf("workload: too few bursts of kill acknowledgements to measure (first %0d, last %0d)", first, last));
      rate = 0;
    end else begin
      rate = 1000.0 * kills / (last - first);
    end
    $display("workload: %0d kills acknowledged DONE between cycles %0d and %0d", kills, first, last);
    $display("FIGURE kills_per_kcycle %0.3f", rate);
    $display("FIGURE verdict_latency_cycles %0d", VERDICT_LATENCY);
    $display("FIGURE sweep_window_start_ns %0.1f", start_ns);
    $display("FIGURE sweep_window_end_ns %0.1f", end_ns);
    $display("workload: %0d orders, %0d accepted, %0d live at the end of the window", count[C_ORDERS], count[C_ACCEPTED],
             busy_list.size());
    run_drain_and_count("workload");
    if (snap_values[C_PASSES] * kill_slots < count[C_KILLS] + count[C_DROPS])
      fail($sformatf("workload: %0d passes can't have swept %0d kills with %0d slots", snap_values[C_PASSES],
                     count[C_KILLS] + count[C_DROPS], kill_slots));
  endtask

  // Every macro clock pin must take each scan_clk pulse while test_mode is 1, and no macro may be enabled then.
  int scan_edges = 0;
  int watch_scan_edges;
  longint unsigned watch_clock_edges [ksg_macro_watch::PINS];
  longint unsigned watch_enabled_edges;

  always @(posedge scan_clk) scan_edges++;

  function automatic void macro_watch_mark();
    watch_scan_edges = scan_edges;
    watch_clock_edges = ksg_macro_watch::clock_edges;
    watch_enabled_edges = ksg_macro_watch::enabled_edges;
  endfunction

  function automatic void macro_watch_check(string phase);
    longint unsigned pulses;
    longint unsigned taken;
    pulses = scan_edges - watch_scan_edges;
    if (ksg_macro_watch::pins != MACRO_CLOCK_PINS)
      fail($sformatf("%s: %0d macro clock pins reported, expected %0d", phase, ksg_macro_watch::pins, MACRO_CLOCK_PINS));
    if (pulses == 0) fail($sformatf("%s: no scan_clk pulse in the window", phase));
    for (int pin = 0; pin < ksg_macro_watch::pins && pin < ksg_macro_watch::PINS; pin++) begin
      taken = ksg_macro_watch::clock_edges[pin] - watch_clock_edges[pin];
      if (taken != pulses)
        fail($sformatf("%s: %s took %0d clock edges for %0d scan_clk pulses", phase, ksg_macro_watch::pin_name[pin], taken,
                       pulses));
    end
    if (ksg_macro_watch::enabled_edges != watch_enabled_edges)
      fail($sformatf("%s: %0d macro accesses enabled while test_mode is 1", phase,
                     ksg_macro_watch::enabled_edges - watch_enabled_edges));
  endfunction

  // Scan shift with core_clk running, one capture pulse between dead cycles, then back to functional mode through
  // a reset of the core and the ring, and a checked burst of traffic.
  task automatic run_shift_power();
    real start_ns;
    traffic_on(0, 0, 0, 0);
    @(negedge core_clk);
    judge_core = 0;
    judge_ring = 0;
    #5.0 test_mode = 1;
    #5.0 macro_watch_mark();
    scan_en = 1;
    #5.0 scan_clk_run = 1;
    start_ns = $realtime;
    for (int pulse = 0; pulse < 400; pulse++) begin
      @(posedge scan_clk);
      if (pulse == 399) scan_clk_run = 0;
      @(negedge scan_clk);
      scan_in = $urandom();
    end
    $display("FIGURE shift_window_start_ns %0.1f", start_ns);
    $display("FIGURE shift_window_end_ns %0.1f", $realtime);

    // one capture pulse between dead cycles
    #5.0 scan_en = 0;
    macro_watch_check("shift");
    macro_watch_mark();
    #2.5 scan_clk = 1;
    #0.01 macro_watch_check("capture");
    #2.49 scan_clk = 0;
    #5.0 test_mode = 0;
    #5.0;
    ring_hold = 8;
    core_reset(24);
    while (ring_hold > 0) @(posedge ring_clk);
    judge_ring = 1;
    wait_live(2000);
    read_config();
    traffic_pools(8, 32, 8, 6, 12);
    traffic_accounts();
    traffic_phase(1500);
    run_drain_and_count("shift_power");
  endtask

  // Lone core reset in mid-traffic: an order and a command are held valid from the first cycle after it, and
  // credits and retires sent while it lasts must be ignored.
  task automatic lone_core_reset(int cycles);
    logic [15:0] value;
    traffic_on(0, 0, 0, 0);
    if (order_queue.size() == 0) queue_order(free_handle(), pick(pool_sessions), pick(pool_accounts), pick(pool_symbols), 0);
    if (command_queue.size() == 0) queue_command(OP_KILL, SYMBOL, 16383, ST_DONE);
    ignored_inputs = 1;
    for (int p = 0; p < 4; p++) begin
      credit_pending[p] = cycles;
      for (int i = 0; i < cycles; i++) retire_queue[p].push_back({3'd0, 2'($urandom_range(0, 2)), 11'($urandom())});
    end
    reset_hold = cycles;
    @(posedge core_clk);
    ring_read(R_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS %04h during a core reset, core ready must be 0", value));
    wait_live(2000);
    ignored_inputs = 0;
  endtask

  // Two lone core resets in mid-traffic after a boot BIST, with MBIST_CTRL left as the current instruction:
  // one with a snapshot in flight, one with an account write in flight.
  task automatic run_reset_core();
    logic [16:0] status;
    logic [15:0] value;
    logic [3:0] captured;
    int took;
    int frame;
    int account;
    bit ok;
    mbist_run(6000, status, took);
    if (status[2:0] !== 3'b010 || status[16:3] !== 0) fail($sformatf("reset_core: boot BIST status %05h", status));
    wait_live(2000);
    tap_ir(IR_MBIST_CTRL, captured);
    traffic_pools(16, 64, 16, 12, 24);
    traffic_accounts();

    // snapshot in flight: the snapshot registers end cleared
    traffic_on(1, 1, 1, 1);
    core_wait(700);
    snapshot_check("reset_core before the first reset");
    core_wait(300);
    void'(ring_frame_push(ring_header(R_SNAP, 0, 1, 0), 16'h0001));
    while (ring_queue.size() > 2) @(posedge ring_clk);
    lone_core_reset(40);
    ring_poll_status(16'h0004, 400, ok);
    for (int i = 0; i < 2 * COUNTERS; i++) begin
      ring_read(R_COUNT + i, value);
      if (value !== 0) fail($sformatf("reset_core: snapshot register %03h reads %04h after the core reset", R_COUNT + i, value));
    end
    traffic_accounts();

    // account write in flight: lost with ERROR bit 1, and not replayed after the reset
    traffic_on(1, 1, 1, 1);
    core_wait(600);
    account = 4000;
    ring_write(R_ACCT_INDEX, account);
    acct_pending[account] = 1;
    acct_writes_open++;
    void'(ring_frame_push(ring_header(R_ACCT_VALUE, 0, 1, 0), {2'd0, 6'd9, 8'd99}));
    while (ring_queue.size() > 2) @(posedge ring_clk);
    queue_command(OP_KILL, FIRM, 9, ST_DONE);
    lone_core_reset(40);
    acct_busy_model = 0;
    error_model[1] = 1;
    acct_pending[account] = 0;
    acct_writes_open = 0;
    $display("reset_core: ready again %0d cycles after rst_n rose", init_cycles);
    ring_poll_status(16'h0006, 400, ok);
    ring_read(R_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("reset_core: STATUS %04h after initialization, core ready must be 1", value));
    ring_read(R_ERROR, value);
    ring_write(R_ERROR, 16'h0003);
    ring_read(R_ERROR, value);
    core_sync(0, 2000);
    queue_order(free_handle(), pick(pool_sessions), account, pick(pool_symbols), 1);
    core_sync(0, 2000);
    traffic_accounts();

    // traffic goes on: a replayed BIST start would stop it and clear the tables
    traffic_on(1, 1, 1, 1);
    core_wait(2500);
    traffic_on(0, 0, 0, 1);
    mbist_status(status);
    if (status !== 0) fail($sformatf("reset_core: MBIST_STATUS %05h after the core reset, expected cleared", status));
    run_drain_and_count("reset_core");
  endtask

  // Lone ring reset in mid-traffic with an account write and a snapshot just taken by the core
  task automatic run_reset_ring();
    logic [15:0] value;
    int account;
    ring_register_checks();
    ring_frame_checks();
    traffic_pools(16, 64, 16, 12, 24);
    traffic_accounts();
    ring_account(0, 3, 40);
    traffic_on(1, 1, 1, 1);
    core_wait(800);

    // the snapshot registers hold a complete snapshot; then a second snapshot and an account write are taken by the
    // core just before the ring reset
    snapshot_check("reset_ring before the reset");
    account = 4001;
    ring_write(R_ACCT_INDEX, account);
    acct_pending[account] = 1;
    acct_writes_open++;
    void'(ring_frame_push(ring_header(R_SNAP, 0, 1, 0), 16'h0001));
    void'(ring_frame_push(ring_header(R_ACCT_VALUE, 0, 1, 0), {2'd0, 6'd41, 8'd70}));
    while (ring_queue.size() > 2) @(posedge ring_clk);
    repeat (5) @(posedge ring_clk);
    ring_hold = 6;
    for (int i = 0; i < 3; i++) void'(ring_frame_push(ring_header(R_SCRATCH, 0, 1, 0), 16'hDEAD));
    while (ring_hold > 0) @(posedge ring_clk);
    // a frame in the first ring cycle after the reset is dropped
    ring_queue.delete();
    void'(ring_frame_push(ring_header(R_SCRATCH, 0, 1, 0), 16'hBEEF));
    ring_write(R_SCRATCH, 16'h1234);
    ring_read(R_SCRATCH, value);
    ring_read(R_STATUS, value);
    if (value[2:0] !== 3'b001) fail($sformatf("reset_ring: STATUS %04h after the ring reset, expected core ready only", value));
    ring_read(R_ERROR, value);
    ring_read(R_ACCT_INDEX, value);
    for (int i = 0; i < 2 * COUNTERS; i++) begin
      logic [15:0] kept;
      kept = i % 2 ? snap_values[i / 2][31:16] : snap_values[i / 2][15:0];
      ring_read(R_COUNT + i, value);
      if (value !== 0 && value === kept)
        fail($sformatf("reset_ring: snapshot register %03h reads %04h after the ring reset, its value before the reset",
                       R_COUNT + i, value));
      else if (value !== 0)
        fail($sformatf("reset_ring: snapshot register %03h reads %04h after the ring reset, a snapshot reported after it",
                       R_COUNT + i, value));
    end

    // the core finished the write, and nothing was replayed over account 0
    core_wait(300);
    acct_desk[account] = 70;
    acct_firm[account] = 41;
    acct_pending[account] = 0;
    acct_writes_open--;
    traffic_on(0, 0, 1, 1);
    core_sync(0, 4000);
    queue_command(OP_KILL, FIRM, 41, ST_DONE);
    queue_command(OP_KILL, FIRM, 40, ST_DONE);
    core_sync(0, 2000);
    queue_order(free_handle(), pick(pool_sessions), account, pick(pool_symbols), 2);
    queue_order(free_handle(), pick(pool_sessions), 0, pick(pool_symbols), 3);
    core_sync(0, 2000);
    traffic_on(1, 1, 1, 1);
    core_wait(1000);
    run_drain_and_count("reset_ring");
    ring_read(R_ERROR, value);
  endtask

  // Every ring register, from the ring side
  task automatic ring_register_checks();
    logic [15:0] value;
    int unknown[5] = '{'h007, 'h009, 'h00F, 'h030, 'h3FF};
    ring_read(R_ID, value);
    ring_write(R_ID, 16'h0000);
    ring_read(R_ID, value);
    ring_write(R_SCRATCH, 16'hA55A);
    ring_read(R_SCRATCH, value);
    ring_write(R_SCRATCH, 16'h5AA5);
    ring_read(R_SCRATCH, value);
    ring_read(R_STATUS, value);
    if (value[2:0] !== 3'b001) fail($sformatf("ring: STATUS %04h with the core idle, expected core ready only", value));
    ring_write(R_STATUS, 16'hFFFF);
    ring_read(R_ERROR, value);
    ring_write(R_CONFIG, 16'hFFF0);
    ring_read(R_CONFIG, value);
    ring_write(R_ACCT_INDEX, 16'h0ABC);
    ring_read(R_ACCT_INDEX, value);
    ring_read(R_SNAP, value);
    foreach (unknown[i]) begin
      ring_write(unknown[i], 16'hFFFF);
      ring_read(unknown[i], value);
    end
    // an account write while another is busy is dropped
    ring_write(R_ACCT_INDEX, 16'd3000);
    acct_pending[3000] = 1;
    acct_writes_open++;
    void'(ring_frame_push(ring_header(R_ACCT_VALUE, 0, 1, 0), {2'd0, 6'd1, 8'd2}));
    void'(ring_frame_push(ring_header(R_ACCT_VALUE, 0, 1, 0), {2'd0, 6'd3, 8'd4}));
    ring_account_finish(3000, 2, 1);
    ring_read(R_ERROR, value);
    ring_write(R_ERROR, 16'h0001);
    ring_read(R_ERROR, value);
    ring_write(R_ACCT_INDEX, 16'd3001);
    ring_account(3001, 8, 6);
    ring_read(R_ACCT_INDEX, value);
    ring_read(R_ACCT_VALUE, value);
  endtask

  // Frames that pass this node: hop counts, served frames, lone words
  task automatic ring_frame_checks();
    logic [15:0] value;
    int frame;
    for (int hops = 1; hops < 16; hops++) begin
      frame = ring_frame_push(ring_header(R_SCRATCH, hops, hops % 2, 0), 16'h1111 * hops);
      ring_wait_frame(frame, value);
    end
    frame = ring_frame_push(ring_header(R_SCRATCH, 0, 1, 1), 16'hC0DE);
    ring_wait_frame(frame, value);
    frame = ring_frame_push(ring_header(R_ID, 5, 0, 1), 16'h7777);
    ring_wait_frame(frame, value);
    ring_lone_push(ring_header(R_SCRATCH, 0, 1, 0));
    ring_lone_push(16'hFFFF);
    ring_read(R_SCRATCH, value);
  endtask

  // Lone TAP reset while BIST runs and again in mid-traffic, each followed at once by a TAP access
  task automatic run_reset_tap();
    logic [16:0] status;
    logic [3:0] captured;
    logic [63:0] out;
    int start;
    tap_check_idcode("after reset");
    mbist_start();
    start = cycle;
    while (!bist_seen && cycle - start < 200) @(posedge core_clk);
    if (!bist_seen) fail("reset_tap: BIST did not start");
    core_wait(300);
    tap_trst(2);
    tap_check_idcode("right after tap_trst_n");
    forever begin
      mbist_status(status);
      if (status[1] === 1'b1 || cycle - start > 6000) break;
    end
    if (status[2:0] !== 3'b010 || status[16:3] !== 0)
      fail($sformatf("reset_tap: BIST across a TAP reset ends with status %05h", status));
    wait_live(3000);

    // a start that the BIST synchronizer sees together with tap_trst_n is dropped
    mbist_start_met_by_trst();
    core_wait(300);
    if (ord_in_ready !== 1'b1 || kill_ready !== 1'b1)
      fail("reset_tap: the readies fell after a BIST start met by tap_trst_n, which must be dropped");
    mbist_status(status);
    if (status !== 17'b010)
      fail($sformatf("reset_tap: MBIST_STATUS %05h after a start met by tap_trst_n, expected done and kept", status));

    traffic_pools(16, 64, 16, 12, 24);
    traffic_accounts();
    traffic_on(1, 1, 1, 1);
    core_wait(800);
    tap_trst(2);
    tap_check_idcode("in mid-traffic right after tap_trst_n");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'h0);
    tap_check_bypass(4'h3);
    tap_check_bypass(4'hA);
    tap_pause_walk();
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, 64'h0, out);
    // snapshots under full traffic, where the low bytes of the fast counters wrap during the copy
    repeat (8) snapshot_check("reset_tap under traffic");
    core_wait(500);
    mbist_status(status);
    if (status !== 17'b010) fail($sformatf("reset_tap: MBIST_STATUS %05h after the TAP reset, expected done and kept", status));
    run_drain_and_count("reset_tap");
  endtask

  // BIST of all 14 macros from a core with live orders, owed cancels and killed nodes
  task automatic run_bist();
    logic [16:0] status;
    int handle;
    int start;
    traffic_pools(16, 64, 16, 12, 24);
    traffic_accounts();
    credit_mask = 4'b0111;
    traffic_phase(1500);
    queue_command(OP_KILL, FIRM, acct_firm[pool_accounts[0]], ST_DONE);
    queue_command(OP_DROP, SESSION, pool_sessions[0], ST_DONE);
    queue_command(OP_KILL, SYMBOL, pool_symbols[0], ST_DONE);
    core_sync(0, 4000);
    core_wait(1200);
    handle = busy_list.size() ? busy_list[0] : 0;
    $display("bist: %0d live orders before BIST", busy_list.size());

    traffic_on(0, 0, 0, 0);
    mbist_start();
    start = cycle;
    while (!bist_seen && cycle - start < 200) @(posedge core_clk);
    if (!bist_seen) fail("bist: BIST did not start");
    // held requests must not be taken, and retires and credits are ignored while BIST runs
    ignored_inputs = 1;
    queue_order(handle, 0, 0, 0, 0);
    queue_command(OP_KILL, DESK, 1, ST_DONE);
    for (int p = 0; p < 4; p++) begin
      credit_pending[p] = 100;
      for (int i = 0; i < 100; i++) retire_queue[p].push_back({3'd0, 2'($urandom_range(0, 2)), 11'($urandom())});
    end
    core_wait(50);
    mbist_status(status);
    if (status[1:0] !== 2'b01) fail($sformatf("bist: MBIST_STATUS %05h while running", status));
    forever begin
      mbist_status(status);
      if (status[1] === 1'b1 || cycle - start > 6000) break;
    end
    ignored_inputs = 0;
    if (status[2:0] !== 3'b010 || status[16:3] !== 0) fail($sformatf("bist: status %05h, expected done and passing", status));
    wait_live(2000);
    $display("FIGURE bist_cycles %0d", live_edge - bist_start_edge);
    if (live_edge - bist_start_edge > 4000 + 1024) fail($sformatf("bist: core ready %0d cycles after BIST began",
                                                                  live_edge - bist_start_edge));

    // tables empty: the old live handle, the killed nodes and account desks and firms are all clear
    core_sync(0, 2000);
    credit_mask = 4'hF;
    queue_order(free_handle(), pool_sessions[0], pool_accounts[0], pool_symbols[0], 3);
    queue_command(OP_KILL, FIRM, 0, ST_DONE);
    core_sync(0, 2000);
    queue_order(free_handle(), pool_sessions[1], pool_accounts[1], pool_symbols[1], 3);
    core_sync(0, 2000);
    snapshot_check("bist restart");
    traffic_on(0, 0, 0, 1);
    core_wait(500);
    traffic_phase(1000);
    run_drain_and_count("bist");
  endtask

  // macro instance names in the order of the MBIST_STATUS fail bits
  function automatic string macro_name(int bit_index);
    if (bit_index < 8) return $sformatf("u_sram_bank%0d", bit_index);
    if (bit_index == 8) return "u_sram_account";
    if (bit_index == 9) return "u_sram_symbol";
    return $sformatf("u_sram_queue%0d", bit_index - 10);
  endfunction

  function automatic bit text_within(string text, string name);
    if (text.len() == 0 || text.len() > name.len()) return 0;
    for (int start = 0; start + text.len() <= name.len(); start++)
      if (name.substr(start, start + text.len() - 1) == text) return 1;
    return 0;
  endfunction

  // BIST with a stuck bit in every macro whose instance name contains the +sram_fault text: fail, with
  // exactly the bits of those macros
  task automatic run_bist_fault();
    logic [16:0] status;
    logic [16:0] expect_status;
    string fault;
    int took;
    expect_status = 17'b110;
    if (!$value$plusargs("sram_fault=%s", fault)) fail("bist_fault: no +sram_fault given");
    for (int i = 0; i < 14; i++) if (text_within(fault, macro_name(i))) expect_status[3 + i] = 1;
    if (expect_status[16:3] == 0) fail($sformatf("bist_fault: +sram_fault=%s names no macro", fault));
    mbist_run(6000, status, took);
    if (status !== expect_status) fail($sformatf("bist_fault: status %05h, expected %05h", status, expect_status));
    wait_live(2000);
    $display("bist_fault: %s, status %05h after %0d cycles", fault, status, took);
  endtask
