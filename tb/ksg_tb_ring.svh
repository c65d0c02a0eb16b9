// Configuration ring: driver, register model, and a check of every word that leaves the node

  typedef struct {
    bit valid;
    logic [15:0] data;
    int frame;
  } ring_item_t;

  int ring_cycle = 0;
  bit judge_ring = 0;
  int ring_hold = 0;
  int ring_reset_edge = -1;
  int ring_rise_edge = -1000;
  ring_item_t ring_queue[$];
  int frame_count = 0;

  // expected word on ring_out_* by ring cycle: valid, data, mask of the checked data bits, frame to record
  bit ring_expect_valid[int];
  logic [15:0] ring_expect_data[int];
  logic [15:0] ring_expect_mask[int];
  int ring_expect_frame[int];
  logic [15:0] frame_result[int];
  bit frame_seen[int];

  // register model of this node
  logic [15:0] reg_scratch;
  logic [11:0] reg_index;
  bit reg_index_known;
  logic [13:0] reg_value;
  bit reg_value_known;
  int reg_config = -1;
  bit acct_busy_model = 0;
  logic [1:0] error_model;
  logic [1:0] error_known;
  int kill_slots = -1;

  function automatic void ring_model_clear();
    reg_scratch = 0;
    reg_index = 0;
    reg_index_known = 1;
    reg_value = 0;
    reg_value_known = 1;
    acct_busy_model = 0;
    error_model = 0;
    error_known = 2'b11;
  endfunction

  // Read value of a register and the mask of bits the model knows; writes update the model.
  function automatic void ring_serve(bit write, int address, logic [15:0] data, output logic [15:0] value,
                                     output logic [15:0] mask);
    value = 0;
    mask = 16'hFFFF;
    if (write) begin
      case (address)
        R_SCRATCH: reg_scratch = data;
        R_ERROR: error_model = error_model & ~data[1:0];
        R_ACCT_INDEX: begin
          reg_index = data[11:0];
          reg_index_known = 1;
        end
        R_ACCT_VALUE: begin
          if (acct_busy_model || !core_live) begin
            error_model[0] = 1;
            reg_index_known = 0;
            reg_value_known = 0;
          end else begin
            reg_value = data[13:0];
            reg_index = reg_index + 1;
            acct_busy_model = 1;
          end
        end
        default: ;
      endcase
      value = data;
      return;
    end
    case (address)
      R_ID: value = RING_ID;
      R_SCRATCH: value = reg_scratch;
      R_STATUS: mask = 0;
      R_ERROR: begin
        value = {14'd0, error_model};
        mask = {14'd0, error_known};
      end
      R_ACCT_INDEX: begin
        value = {4'd0, reg_index};
        mask = reg_index_known ? 16'h0FFF : 16'h0000;
      end
      R_ACCT_VALUE: begin
        value = {2'd0, reg_value};
        mask = reg_value_known ? 16'h3FFF : 16'h0000;
      end
      R_CONFIG: begin
        value = reg_config;
        mask = reg_config < 0 ? 16'h0000 : 16'h000F;
      end
      R_SNAP: value = 0;
      default: if (address >= R_COUNT && address < R_COUNT + 32) mask = 0;
    endcase
  endfunction

  task automatic ring_cycle_step();
    int k;
    bit reset_cycle;
    ring_item_t item;
    ring_cycle++;
    k = ring_cycle;

    reset_cycle = 0;
    if (ring_hold > 0) begin
      if (ring_rst_n) begin
        ring_reset_edge = k;
        reset_cycle = 1;
        ring_model_clear();
        ring_expect_valid.delete();
        ring_expect_data.delete();
        ring_expect_mask.delete();
        ring_expect_frame.delete();
      end
      ring_rst_n = 0;
      ring_hold--;
    end else begin
      if (!ring_rst_n) ring_rise_edge = k;
      ring_rst_n = 1;
    end

    // the word leaving in ring cycle k
    if (judge_ring && !reset_cycle) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (!ring_expect_valid.exists(k)) begin
        if (ring_out_valid === 1'b1) fail($sformatf("ring: word %04h leaves in ring cycle %0d with no word due", ring_out_data, k));
      end else begin
        if (ring_out_valid !== ring_expect_valid[k])
          fail($sformatf("ring: ring_out_valid %b in ring cycle %0d, expected %b", ring_out_valid, k, ring_expect_valid[k]));
        else if (ring_expect_valid[k] && ((ring_out_data ^ ring_expect_data[k]) & ring_expect_mask[k]) !== 16'h0)
          fail($sformatf("ring: word %04h in ring cycle %0d, expected %04h under mask %04h", ring_out_data, k,
                         ring_expect_data[k], ring_expect_mask[k]));
        if (ring_expect_frame[k] >= 0) begin
          frame_result[ring_expect_frame[k]] = ring_out_data;
          frame_seen[ring_expect_frame[k]] = 1;
        end
        ring_expect_valid.delete(k);
        ring_expect_data.delete(k);
        ring_expect_mask.delete(k);
        ring_expect_frame.delete(k);
      end
    end

    // the word entering in ring cycle k, with a header and its data word entered together
    item.valid = 0;
    item.data = 0;
    item.frame = -1;
    if (ring_queue.size() != 0 && !reset_cycle) item = ring_queue.pop_front();
    ring_in_valid = item.valid;
    ring_in_data = item.valid ? item.data : 16'h0;
    if (!judge_ring) return;
    if (!item.valid) begin
      ring_expect_valid[k + 2] = 0;
      ring_expect_frame[k + 2] = -1;
    end else if (item.frame <= -2) begin
      // the data word of a frame, predicted with its header
    end else if (!ring_rst_n || k <= ring_rise_edge + 1 || item.frame == -1) begin
      // dropped: a lone word, or a word during reset and the two ring cycles after it
      ring_expect_valid[k + 2] = 0;
      ring_expect_frame[k + 2] = -1;
      if (item.frame >= 0 && ring_queue.size() != 0 && ring_queue[0].frame == -2) begin
        ring_expect_valid[k + 3] = 0;
        ring_expect_frame[k + 3] = -1;
        frame_seen[item.frame] = 1;
        frame_result[item.frame] = 'x;
      end
    end else begin
      logic [15:0] header;
      logic [15:0] data;
      logic [15:0] value;
      logic [15:0] mask;
      header = item.data;
      data = ring_queue.size() != 0 ? ring_queue[0].data : 16'h0;
      value = data;
      mask = 16'hFFFF;
      if (!header[15]) begin
        if (header[13:10] != 0) begin
          header[13:10] = header[13:10] - 1;
        end else begin
          header[15] = 1;
          ring_serve(header[14], header[9:0], data, value, mask);
        end
      end
      ring_expect_valid[k + 2] = 1;
      ring_expect_data[k + 2] = header;
      ring_expect_mask[k + 2] = 16'hFFFF;
      ring_expect_frame[k + 2] = -1;
      ring_expect_valid[k + 3] = 1;
      ring_expect_data[k + 3] = value;
      ring_expect_mask[k + 3] = mask;
      ring_expect_frame[k + 3] = item.frame;
    end
  endtask

  always @(negedge ring_clk) ring_cycle_step();

  task automatic ring_reset(int cycles);
    ring_hold = cycles;
    @(posedge ring_clk);
    while (ring_hold > 0) @(posedge ring_clk);
  endtask

  // one frame: header and data in consecutive ring cycles, then a gap; returns the frame number
  function automatic int ring_frame_push(logic [15:0] header, logic [15:0] data);
    ring_item_t item;
    int frame;
    frame = frame_count++;
    item.valid = 1;
    item.data = header;
    item.frame = frame;
    ring_queue.push_back(item);
    item.data = data;
    item.frame = -2;
    ring_queue.push_back(item);
    item.valid = 0;
    item.data = 0;
    item.frame = -1;
    ring_queue.push_back(item);
    return frame;
  endfunction

  function automatic void ring_lone_push(logic [15:0] word);
    ring_item_t item;
    item.valid = 1;
    item.data = word;
    item.frame = -1;
    ring_queue.push_back(item);
    item.valid = 0;
    item.data = 0;
    ring_queue.push_back(item);
  endfunction

  task automatic ring_wait_frame(int frame, output logic [15:0] data);
    int start;
    start = ring_cycle;
    while (!frame_seen.exists(frame)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 200) begin
        fail($sformatf("ring: frame %0d never came back", frame));
        data = 'x;
        return;
      end
    end
    data = frame_result[frame];
    frame_seen.delete(frame);
    frame_result.delete(frame);
  endtask

  task automatic ring_write(int address, logic [15:0] data);
    logic [15:0] back;
    int frame;
    frame = ring_frame_push(ring_header(address, 0, 1, 0), data);
    ring_wait_frame(frame, back);
  endtask

  task automatic ring_read(int address, output logic [15:0] data);
    int frame;
    frame = ring_frame_push(ring_header(address, 0, 0, 0), 16'h0);
    ring_wait_frame(frame, data);
  endtask

  // poll STATUS until the bits of mask are clear
  task automatic ring_poll_status(logic [15:0] mask, int limit, output bit ok);
    logic [15:0] status;
    int start;
    start = ring_cycle;
    ok = 0;
    forever begin
      ring_read(R_STATUS, status);
      if ((status & mask) == 0 && !$isunknown(status & mask)) begin
        ok = 1;
        return;
      end
      if (ring_cycle - start > limit) begin
        fail($sformatf("ring: STATUS %04h still busy under mask %04h after %0d ring cycles", status, mask, limit));
        return;
      end
    end
  endtask

  // Account write: the new desk and firm hold for orders transferred after STATUS bit 1 reads 0.
  task automatic ring_account_start(int account, int desk, int firm);
    if (!reg_index_known || reg_index != account) ring_write(R_ACCT_INDEX, account);
    acct_pending[account] = 1;
    acct_writes_open++;
    ring_write(R_ACCT_VALUE, {2'd0, firm[5:0], desk[7:0]});
  endtask

  task automatic ring_account_finish(int account, int desk, int firm);
    bit ok;
    ring_poll_status(16'h0002, 400, ok);
    acct_busy_model = 0;
    acct_desk[account] = desk;
    acct_firm[account] = firm;
    acct_pending[account] = 0;
    acct_writes_open--;
  endtask

  task automatic ring_account(int account, int desk, int firm);
    ring_account_start(account, desk, firm);
    ring_account_finish(account, desk, firm);
  endtask

  task automatic read_config();
    logic [15:0] value;
    ring_read(R_CONFIG, value);
    if ($isunknown(value) || value[3:0] < 2 || value[3:0] > 8)
      fail($sformatf("ring: CONFIG %04h does not hold a kill slot count of 2 to 8", value));
    reg_config = value;
    kill_slots = value[3:0];
  endtask

  // Snapshot of every counter, checked against the bench's own counts taken when SNAP was written and
  // when the snapshot was seen complete. Counters the bench can't count take the bounds given.
  longint count_low[COUNTERS];
  longint snap_values[COUNTERS];
  longint count_high[COUNTERS];

  function automatic void count_bounds_default();
    for (int i = 0; i < COUNTERS; i++) begin
      count_low[i] = -1;
      count_high[i] = -1;
    end
  endfunction

  task automatic snapshot_check(string label);
    longint counts_sent[COUNTERS];
    longint counts_done[COUNTERS];
    logic [15:0] words[64];
    int frames[64];
    bit ok;
    int start_cycle;
    start_cycle = cycle;
    counts_sent = count;
    ring_write(R_SNAP, 16'h0001);
    ring_poll_status(16'h0004, 400, ok);
    counts_done = count;
    for (int i = 0; i < 2 * COUNTERS; i++) frames[i] = ring_frame_push(ring_header(R_COUNT + i, 0, 0, 0), 16'h0);
    for (int i = 0; i < 2 * COUNTERS; i++) ring_wait_frame(frames[i], words[i]);
    for (int i = 0; i < COUNTERS; i++) begin
      longint value;
      longint low;
      longint high;
      value = {words[2 * i + 1], words[2 * i]};
      if ($isunknown({words[2 * i + 1], words[2 * i]})) begin
        fail($sformatf("%s: counter %0d reads unknown", label, i));
        continue;
      end
      low = counts_sent[i];
      high = counts_done[i];
      if (i >= C_PASSES) begin
        low = 0;
        high = 64'hFFFF_FFFF;
        if (i == C_PASSES) high = (cycle - live_edge) / 256 + 2;
      end
      if (count_low[i] >= 0 && count_low[i] > low) low = count_low[i];
      if (count_high[i] >= 0 && count_high[i] < high) high = count_high[i];
      if (value < low || value > high)
        fail($sformatf("%s: counter %0d is %0d, expected %0d to %0d", label, i, value, low, high));
      snap_values[i] = value;
    end
    $display("%s: passes %0d, flush cycles %0d, stale skips %0d, full-queue words %0d", label, snap_values[C_PASSES],
             snap_values[C_FLUSHES], snap_values[C_STALE], snap_values[C_QUEUE_FULL]);
    count_bounds_default();
  endtask

