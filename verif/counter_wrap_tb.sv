// Counter wrap testbench: more than 65,536 orders, snapshots on both sides of the byte wraps
`timescale 1ns / 1ps

module counter_wrap_tb;
  import ksg_tb_pkg::*;

  // clocks, resets and test
  logic core_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic tap_tck = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic tap_trst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;

  // core ports
  logic ord_in_valid = 0;
  logic ord_in_ready;
  logic [127:0] ord_in_data = '0;
  logic ord_out_valid;
  logic [127:0] ord_out_data;
  logic [7:0] ord_out_verdict;
  logic [3:0] ret_valid = '0;
  logic [63:0] ret_data = '0;
  logic kill_valid = 0;
  logic kill_ready;
  logic [31:0] kill_data = '0;
  logic kill_ack_valid;
  logic [31:0] kill_ack_data;
  logic [3:0] cxl_valid;
  logic [127:0] cxl_data;
  logic [3:0] cxl_credit = '0;

  // ring ports
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  bisha_ksg dut (.*);

  initial forever #0.4848 core_clk = ~core_clk;

  initial begin
    #1.1;
    forever #2.0 ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // results
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("counter_wrap: %s", message);
  endfunction

  // Orders come in groups, one per handle in turn. Every 64th group sends its
  // handle twice in a row, so the second order is rejected with bit 6 and the
  // group is retired only after both verdicts.
  localparam int DUPLICATE_EVERY = 64;
  localparam int DOUBLE_RETIRE_EVERY = 100;
  localparam int NOOP_RETIRE_EVERY = 50;
  localparam int ORDER_ACCOUNTS = 4000;
  localparam int ORDER_SYMBOLS = 16000;
  localparam int ORDER_SESSIONS = 200;

  // bench counts, in the counter map's order
  longint count[COUNTERS];

  int cycle = 0;
  bit core_live = 0;
  int live_cycle = 0;
  longint order_limit = 0;
  int group = 0;
  bit second_pending = 0;

  typedef struct {
    int n;
    logic [127:0] data;
    logic [7:0] expect_verdict;
    int group;
    bit last;
  } flight_t;
  flight_t flights[$];
  bit group_accepted[int];

  typedef struct {
    int handle;
    int kind;
    bit twice;
    int due;
  } retire_t;
  retire_t retire_queue[$];

  // kill command port, one command at a time
  bit command_offer = 0;
  logic [31:0] command_word;
  bit command_open = 0;
  logic [31:0] command_sent;
  int command_status;
  int sweeps_closed = 0;
  bit commands_running = 0;

  function automatic bit group_twice(int index);
    return index % DUPLICATE_EVERY == DUPLICATE_EVERY - 1;
  endfunction

  function automatic logic [127:0] group_order(int index);
    logic [79:0] payload;
    payload = {index[15:0], ~index[15:0], index[31:16], 16'hC0DE, index[15:0] ^ 16'h5A5A};
    return order_word(index % HANDLES, index % ORDER_SESSIONS, index % ORDER_ACCOUNTS, index % ORDER_SYMBOLS, index % 4,
                      (index >> 3) & 1, payload);
  endfunction

  // Inputs change and outputs are read at the falling edge, for the rising edge that follows
  always @(negedge core_clk) begin
    int e;
    logic [3:0] retire_valid;
    logic [63:0] retire_data;
    int free_port;
    cycle++;
    e = cycle;

    // verdicts
    if (core_live) begin
      if ($isunknown(ord_out_valid)) fail($sformatf("ord_out_valid unknown in cycle %0d", e));
      if (flights.size() != 0 && flights[0].n + VERDICT_LATENCY == e) begin
        flight_t flight;
        flight = flights.pop_front();
        if (ord_out_valid !== 1'b1) begin
          fail($sformatf("no verdict in cycle %0d for the order of group %0d transferred at edge %0d", e, flight.group,
                         flight.n));
        end else begin
          if (ord_out_data !== flight.data)
            fail($sformatf("order record of group %0d changed in cycle %0d", flight.group, e));
          if (ord_out_verdict !== flight.expect_verdict)
            fail($sformatf("verdict %02h for group %0d in cycle %0d, expected %02h", ord_out_verdict, flight.group, e,
                           flight.expect_verdict));
          if (ord_out_verdict[V_ACCEPT] === 1'b1) begin
            count[C_ACCEPTED]++;
            group_accepted[flight.group] = 1;
          end else begin
            count[C_REJECTED]++;
            if (ord_out_verdict[V_HANDLE] === 1'b1) count[C_HANDLE_BUSY]++;
          end
        end
        if (flight.last && group_accepted.exists(flight.group)) begin
          retire_t retire;
          retire.handle = flight.group % HANDLES;
          retire.kind = flight.group % 3;
          retire.twice = flight.group % DOUBLE_RETIRE_EVERY == 7;
          // A retire at the acceptance's own edge finds the handle still FREE, so it goes one cycle later
          retire.due = e + 1;
          retire_queue.push_back(retire);
          group_accepted.delete(flight.group);
        end
      end else if (ord_out_valid === 1'b1) begin
        fail($sformatf("verdict in cycle %0d with no order due", e));
      end
    end

    // cancels, none owed in this run
    for (int p = 0; p < 4; p++)
      if (core_live && cxl_valid[p] !== 1'b0) begin
        count[C_CANCELS + p]++;
        fail($sformatf("cxl_valid[%0d] is %b in cycle %0d with no cancel owed", p, cxl_valid[p], e));
      end

    // acknowledgements
    if (core_live && kill_ack_valid === 1'b1) begin
      if (!command_open) begin
        fail($sformatf("acknowledgement %08h in cycle %0d with no command open", kill_ack_data, e));
      end else begin
        logic [31:0] echo;
        echo = command_sent;
        if (echo[1:0] == OP_DROP) echo[4:2] = SESSION;
        if (kill_ack_data[26:0] !== echo[26:0] || kill_ack_data[31:30] !== 2'b00)
          fail($sformatf("acknowledgement %08h does not echo command %08h", kill_ack_data, command_sent));
        command_status = kill_ack_data[29:27];
        if (command_status == ST_DONE) begin
          case (command_sent[1:0])
            OP_KILL: count[C_KILLS]++;
            OP_RELEASE: count[C_RELEASES]++;
            OP_DROP: count[C_DROPS]++;
            default: ;
          endcase
        end
        command_open = 0;
      end
    end else if (core_live && kill_ack_valid !== 1'b0) begin
      fail($sformatf("kill_ack_valid is %b in cycle %0d", kill_ack_valid, e));
    end

    // the core is live from its first ready after reset
    if (!core_live && rst_n && ord_in_ready === 1'b1) begin
      core_live = 1;
      live_cycle = e;
    end

    // orders, as long as the run's limit allows
    ord_in_valid = core_live && count[C_ORDERS] < order_limit;
    ord_in_data = ord_in_valid ? group_order(group) : '0;
    if (ord_in_valid && ord_in_ready === 1'b1) begin
      flight_t flight;
      flight.n = e;
      flight.data = ord_in_data;
      flight.group = group;
      flight.expect_verdict = second_pending ? 8'h40 : 8'h01;
      flight.last = second_pending || !group_twice(group);
      flights.push_back(flight);
      count[C_ORDERS]++;
      if (flight.last) begin
        group++;
        second_pending = 0;
      end else begin
        second_pending = 1;
      end
    end else if (core_live && $isunknown(ord_in_ready)) begin
      fail($sformatf("ord_in_ready unknown in cycle %0d", e));
    end

    // retires: each word on a port of its own, a no-op word now and then on a spare port
    retire_valid = '0;
    retire_data = '0;
    free_port = 0;
    while (retire_queue.size() != 0 && retire_queue[0].due <= e && free_port + (retire_queue[0].twice ? 2 : 1) <= 4) begin
      retire_t retire;
      retire = retire_queue.pop_front();
      repeat (retire.twice ? 2 : 1) begin
        retire_valid[free_port] = 1;
        retire_data[16 * free_port +: 16] = {3'b000, retire.kind[1:0], retire.handle[10:0]};
        count[C_RETIRES]++;
        free_port++;
      end
    end
    if (core_live && free_port < 4 && e % NOOP_RETIRE_EVERY == 0) begin
      retire_valid[free_port] = 1;
      retire_data[16 * free_port +: 16] = {3'b000, 2'd3, 11'(e % HANDLES)};
    end
    ret_valid = retire_valid;
    ret_data = retire_data;

    // kill commands
    kill_valid = command_offer;
    kill_data = command_offer ? command_word : '0;
    if (command_offer && kill_ready === 1'b1) begin
      command_offer = 0;
      command_open = 1;
      command_sent = command_word;
    end
  end

  // configuration ring driver, with every word that leaves checked
  typedef struct {
    logic [15:0] word;
    bit valid;
    bit header;
    int frame;
    bit mark;
  } ring_word_t;
  ring_word_t ring_send[$];
  int ring_cycle = 0;
  bit ring_judge = 0;
  logic [15:0] ring_expect_header[int];
  int ring_expect_frame[int];
  logic [15:0] ring_result[int];
  int frame_count = 0;

  // counts at the moment the data word of a marked frame enters, and the limit then given to orders
  longint mark_count[COUNTERS];
  int mark_sweeps = 0;
  longint mark_limit = -1;

  always @(negedge ring_clk) begin
    int k;
    ring_word_t item;
    ring_cycle++;
    k = ring_cycle;

    if (ring_judge) begin
      if (ring_expect_header.exists(k)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect_header[k])
          fail($sformatf("ring cycle %0d: header %b/%04h, expected %04h", k, ring_out_valid, ring_out_data,
                         ring_expect_header[k]));
        ring_expect_header.delete(k);
      end else if (ring_expect_frame.exists(k)) begin
        if (ring_out_valid !== 1'b1) fail($sformatf("ring cycle %0d: data word missing", k));
        ring_result[ring_expect_frame[k]] = ring_out_data;
        ring_expect_frame.delete(k);
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring cycle %0d: ring_out_valid %b with no word due", k, ring_out_valid));
      end
    end

    item.valid = 0;
    if (ring_send.size() != 0) item = ring_send.pop_front();
    ring_in_valid = item.valid;
    ring_in_data = item.valid ? item.word : 16'h0;
    if (!item.valid) begin
      // idle
    end else if (item.header) begin
      logic [15:0] served;
      served = item.word;
      served[15] = 1;
      ring_expect_header[k + 2] = served;
    end else begin
      ring_expect_frame[k + 2] = item.frame;
      if (item.mark) begin
        mark_count = count;
        mark_sweeps = sweeps_closed;
        if (mark_limit >= 0) order_limit = mark_limit;
      end
    end
  end

  function automatic int ring_push(bit write, int address, logic [15:0] data, bit mark);
    ring_word_t item;
    int frame;
    frame = frame_count++;
    item.valid = 1;
    item.header = 1;
    item.word = ring_header(address, 0, write, 0);
    item.frame = frame;
    item.mark = 0;
    ring_send.push_back(item);
    item.header = 0;
    item.word = data;
    item.mark = mark;
    ring_send.push_back(item);
    return frame;
  endfunction

  task automatic ring_wait(int frame, output logic [15:0] data);
    int start;
    start = ring_cycle;
    while (!ring_result.exists(frame)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 400) begin
        fail($sformatf("ring frame %0d never came back", frame));
        data = 'x;
        return;
      end
    end
    data = ring_result[frame];
    ring_result.delete(frame);
  endtask

  task automatic ring_read(int address, output logic [15:0] data);
    ring_wait(ring_push(0, address, 16'h0, 0), data);
  endtask

  task automatic ring_write(int address, logic [15:0] data, bit mark);
    logic [15:0] back;
    ring_wait(ring_push(1, address, data, mark), back);
    if (back !== data) fail($sformatf("ring write of %04h to %03h came back as %04h", data, address, back));
  endtask

  // run control
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic run_to(longint orders);
    int deadline;
    order_limit = orders;
    deadline = cycle + 4 * (orders - count[C_ORDERS]) + 5000;
    while (count[C_ORDERS] < orders) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        fail($sformatf("orders stalled at %0d of %0d", count[C_ORDERS], orders));
        return;
      end
    end
  endtask

  // every verdict in, every retire out and no command open, then the counters' own lag
  task automatic settle();
    int start;
    start = cycle;
    while (flights.size() != 0 || retire_queue.size() != 0 || second_pending || command_offer || command_open
           || commands_running) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail("the core did not settle within 20,000 cycles");
        return;
      end
    end
    core_wait(16);
  endtask

  // kill commands, each paired with a release of its node, on nodes that no order names
  task automatic command(logic [31:0] word);
    int start;
    command_word = word;
    command_offer = 1;
    start = cycle;
    while (command_offer || command_open) begin
      @(posedge core_clk);
      if (cycle - start > 5000) begin
        fail($sformatf("command %08h not acknowledged within 5,000 cycles", word));
        command_offer = 0;
        command_open = 0;
        return;
      end
    end
    if (command_status != ST_DONE)
      fail($sformatf("command %08h acknowledged %s, expected DONE", word, status_name(command_status)));
  endtask

  task automatic command_round(int tag);
    int level[6] = '{FIRM, DESK, ACCOUNT, SYMBOL, SESSION, SESSION};
    int node[6] = '{5, 200, ORDER_ACCOUNTS + 1, ORDER_SYMBOLS + 1, 250, 251};
    commands_running = 1;
    for (int i = 0; i < 6; i++) begin
      command(kill_word(i == 4 ? OP_DROP : OP_KILL, level[i], node[i], tag + 2 * i));
      command(kill_word(OP_RELEASE, level[i], node[i], tag + 2 * i + 1));
      sweeps_closed++;
    end
    commands_running = 0;
  endtask

  // Snapshot over the ring. A quiet snapshot stops orders and lets the core
  // settle, so every counter must match the bench exactly. A live one lets
  // orders run on to live_limit from the SNAP write on, and each counter must
  // lie between the bench's counts at the write and at the completion.
  int kill_slots = 0;

  task automatic snapshot(string label, bit quiet, longint live_limit, output longint values[COUNTERS]);
    longint low[COUNTERS];
    longint high[COUNTERS];
    logic [15:0] status;
    logic [15:0] words[2 * COUNTERS];
    int frames[2 * COUNTERS];
    int start;

    if (quiet) settle();
    mark_limit = quiet ? -1 : live_limit;
    ring_write(R_SNAP, 16'h0001, 1);
    low = mark_count;

    start = ring_cycle;
    forever begin
      ring_read(R_STATUS, status);
      if (!$isunknown(status) && status[2] == 1'b0) break;
      if (ring_cycle - start > 400) begin
        fail($sformatf("%s: STATUS %04h, snapshot still busy after 400 ring cycles", label, status));
        break;
      end
    end
    high = count;
    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS %04h without core ready", label, status));
    mark_limit = -1;

    for (int i = 0; i < 2 * COUNTERS; i++) frames[i] = ring_push(0, R_COUNT + i, 16'h0, 0);
    for (int i = 0; i < 2 * COUNTERS; i++) ring_wait(frames[i], words[i]);

    for (int i = 0; i < COUNTERS; i++) begin
      longint value;
      longint floor;
      longint ceiling;
      value = {words[2 * i + 1], words[2 * i]};
      values[i] = value;
      floor = low[i];
      ceiling = high[i];
      case (i)
        C_PASSES: begin
          floor = mark_sweeps;
          ceiling = (cycle - live_cycle) / 256 + 2;
        end
        C_FLUSHES: begin
          floor = 0;
          ceiling = cycle - live_cycle;
        end
        default: ;
      endcase
      if ($isunknown({words[2 * i + 1], words[2 * i]}))
        fail($sformatf("%s: counter %0d reads unknown", label, i));
      else if (value < floor || value > ceiling)
        fail($sformatf("%s: counter %0d is %0d (%08h), expected %0d to %0d", label, i, value, value, floor, ceiling));
      if (quiet && i != C_PASSES && i != C_FLUSHES && low[i] != high[i])
        fail($sformatf("%s: bench count %0d moved from %0d to %0d while the core was quiet", label, i, low[i], high[i]));
    end
    $display("snapshot %s: orders %0d (%08h), bench %0d to %0d; accepted %0d, rejected %0d, handle busy %0d, retires %0d",
             label, values[C_ORDERS], values[C_ORDERS], low[C_ORDERS], high[C_ORDERS], values[C_ACCEPTED],
             values[C_REJECTED], values[C_HANDLE_BUSY], values[C_RETIRES]);
    $display("snapshot %s: kills %0d, releases %0d, drops %0d, passes %0d, flush cycles %0d, stale %0d, queue full %0d",
             label, values[C_KILLS], values[C_RELEASES], values[C_DROPS], values[C_PASSES], values[C_FLUSHES],
             values[C_STALE], values[C_QUEUE_FULL]);
  endtask

  // A live snapshot that should catch the order counter on the wrap at
  // boundary. Orders stop short of it by the measured lag and start again as
  // the SNAP write enters the ring.
  task automatic snapshot_on_wrap(string label, longint boundary, longint lag, longint live_limit);
    longint values[COUNTERS];
    run_to(boundary - lag);
    snapshot(label, 0, live_limit, values);
    $display("snapshot %s: taken %0d orders from the wrap at %0d", label, values[C_ORDERS] - boundary, boundary);
  endtask

  task automatic snapshot_quiet(string label, longint orders);
    longint values[COUNTERS];
    run_to(orders);
    snapshot(label, 1, 0, values);
    if (values[C_ORDERS] != orders)
      fail($sformatf("%s: order counter %0d (%08h), bench sent exactly %0d (%08h)", label, values[C_ORDERS],
                     values[C_ORDERS], orders, orders));
  endtask

  localparam longint BYTE0_WRAP = 256;
  localparam longint BYTE1_WRAP = 65536;
  localparam longint CALIBRATION_ORDERS = 100;
  longint run_orders = 70000;

  initial begin
    longint values[COUNTERS];
    longint lag;
    logic [15:0] word;
    for (int i = 0; i < COUNTERS; i++) count[i] = 0;
    void'($value$plusargs("orders=%d", run_orders));
    if (run_orders < BYTE1_WRAP + 1000) run_orders = BYTE1_WRAP + 1000;

    // resets
    repeat (3) @(posedge tap_tck);
    tap_trst_n = 1;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1;
    core_wait(24);
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    ring_judge = 1;
    while (!core_live) begin
      @(posedge core_clk);
      if (cycle > 3000) begin
        fail("ord_in_ready never rose after reset");
        $finish;
      end
    end
    $display("core ready in cycle %0d", live_cycle);

    ring_read(R_ID, word);
    if (word !== RING_ID) fail($sformatf("ring ID %04h, expected %04h", word, RING_ID));
    ring_read(R_CONFIG, word);
    kill_slots = word[3:0];
    if ($isunknown(word) || kill_slots < 1) begin
      fail($sformatf("CONFIG %04h gives no kill slot count", word));
      kill_slots = 1;
    end

    // lag from the SNAP write to the copy, in orders at one a cycle
    run_to(CALIBRATION_ORDERS);
    snapshot("calibration", 0, BYTE0_WRAP - 56, values);
    lag = values[C_ORDERS] - CALIBRATION_ORDERS;
    $display("snapshot lag %0d orders", lag);
    if (lag < 1 || lag > 80) begin
      fail($sformatf("snapshot lag of %0d orders is out of range", lag));
      lag = 16;
    end

    // byte 0
    snapshot_quiet("byte0_before", BYTE0_WRAP - 2);
    snapshot_quiet("byte0_after", BYTE0_WRAP + 2);
    snapshot_on_wrap("byte0_live", 2 * BYTE0_WRAP, lag, 2000);

    run_to(2000);
    fork
      command_round(0);
    join_none

    // byte 1
    snapshot_quiet("byte1_before", BYTE1_WRAP - lag - 2);
    snapshot_on_wrap("byte1_live", BYTE1_WRAP, lag, BYTE1_WRAP + 4);
    snapshot_quiet("byte1_after", BYTE1_WRAP + 4);

    // accepts and retires wrap byte 1 here, with sweeps running
    run_to(BYTE1_WRAP + 500);
    fork
      command_round(100);
    join_none
    snapshot_quiet("final", run_orders);

    $display("counter_wrap: %0d orders, %0d accepted, %0d rejected, %0d retires, %0d cycles", count[C_ORDERS],
             count[C_ACCEPTED], count[C_REJECTED], count[C_RETIRES], cycle);
    if (count[C_ACCEPTED] < BYTE1_WRAP || count[C_RETIRES] < BYTE1_WRAP)
      fail("accepts or retires did not pass 65,536; the run is too short");
    if (errors == 0) $display("counter_wrap PASS");
    else $display("counter_wrap FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: no end within %0.0f ns", limit_ns));
    $display("counter_wrap FAIL: %0d errors", errors);
    $finish;
  end

endmodule
