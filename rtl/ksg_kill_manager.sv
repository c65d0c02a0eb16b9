// Kill manager of BISHA-KSG.
// Commands enter a two-entry queue and are handled one at a time. Firm, desk and session flags are written in the
// flag flops, account and symbol flags by a read-modify-write of their macro word while the verdict pipeline holds
// orders back. Every flag write is broadcast to the verdict pipeline and acknowledged at the same edge, and a kill
// queues a sweep record in a 16-entry ring kept in age order. A release whose node still has a queued or running
// record becomes a mark on the youngest one and is completed when that record's pass ends.
module ksg_kill_manager
  import ksg_pkg::*;
#(
  parameter int KILL_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // kill commands
  input  logic kill_valid,
  output logic kill_ready,
  // bits 31:27 of a command are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] kill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic kill_ack_valid,
  output logic [31:0] kill_ack_data,

  // table macros, through the verdict pipeline
  output logic km_acct_ce,
  output logic km_acct_we,
  output logic [7:0] km_acct_addr,
  output logic [255:0] km_acct_wdata,
  input  logic [255:0] acct_rdata,
  output logic km_sym_ce,
  output logic km_sym_we,
  output logic [5:0] km_sym_addr,
  output logic [255:0] km_sym_wdata,
  input  logic [255:0] sym_rdata,
  output logic hold_orders,
  output logic init_done,

  // flag writes and their broadcast
  output logic flag_we,
  output logic broadcast_valid,
  output logic broadcast_kill,
  output logic [2:0] broadcast_level,
  output logic [13:0] broadcast_node,

  // sweeper
  output logic [4:0] kq_count,
  output logic [KILL_SLOTS*3-1:0] kq_level,
  output logic [KILL_SLOTS*14-1:0] kq_node,
  input  logic sw_take,
  input  logic sw_pass_done,

  // account writes from the ring
  input  logic cfg_acct_valid,
  input  logic [11:0] cfg_acct_index,
  input  logic [7:0] cfg_acct_desk,
  input  logic [5:0] cfg_acct_firm,
  output logic cfg_acct_done,

  // events
  output logic ev_kill,
  output logic ev_release,
  output logic ev_drop
);

  localparam int RECORDS = 16;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_FLAG,
    STATE_HOLD_FIRST,
    STATE_HOLD_SECOND,
    STATE_READ,
    STATE_MERGE,
    STATE_WRITE
  } state_t;

  typedef enum logic [1:0] {
    SOURCE_HEAD,
    SOURCE_RECORD,
    SOURCE_CFG
  } source_t;

  // pin registers
  logic cmd_valid_q;
  logic [26:0] cmd_data_q;
  logic cmd_taken_q;
  logic ready_q;
  logic new_cmd;

  always_ff @(posedge clk) begin
    cmd_valid_q <= kill_valid;
    cmd_data_q <= kill_data[26:0];
  end

  assign new_cmd = cmd_valid_q && cmd_taken_q;
  assign kill_ready = ready_q;

  // command queue, head in entry 0
  logic [26:0] queue_data [2];
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic queue_slot;
  logic dequeue;

  assign queue_count_next = queue_count - 2'(dequeue) + 2'(new_cmd);
  assign queue_slot = (queue_count - 2'(dequeue)) != 2'd0;

  logic queue_clk;

  ksg_clock_gate u_queue_gate (
    .clk(clk),
    .enable(dequeue || new_cmd || rst),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (dequeue) begin
      queue_data[0] <= queue_data[1];
    end
    if (new_cmd) begin
      queue_data[queue_slot] <= cmd_data_q;
    end
  end

  // head command decode
  logic [1:0] head_op;
  logic [2:0] head_given_level;
  logic [2:0] head_level;
  logic [13:0] head_node;
  logic [7:0] head_tag;
  logic head_node_ok;
  logic head_invalid;
  logic head_is_kill;
  logic head_is_table;

  assign head_op = queue_data[0][KILL_OP_LSB +: 2];
  assign head_given_level = queue_data[0][KILL_LEVEL_LSB +: 3];
  assign head_node = queue_data[0][KILL_NODE_LSB +: 14];
  assign head_tag = queue_data[0][KILL_TAG_LSB +: 8];
  assign head_level = head_op == OP_SESSION_DROP ? LEVEL_SESSION : head_given_level;

  always_comb begin
    case (head_level)
      LEVEL_FIRM: head_node_ok = head_node[13:6] == '0;
      LEVEL_DESK: head_node_ok = head_node[13:8] == '0;
      LEVEL_ACCOUNT: head_node_ok = head_node[13:12] == '0;
      LEVEL_SESSION: head_node_ok = head_node[13:8] == '0;
      default: head_node_ok = 1'b1;
    endcase
  end

  assign head_invalid = head_op == OP_RESERVED || head_level > LEVEL_SESSION || !head_node_ok;
  assign head_is_kill = head_op == OP_KILL || head_op == OP_SESSION_DROP;
  assign head_is_table = head_level == LEVEL_ACCOUNT || head_level == LEVEL_SYMBOL;

  // sweep records
  logic [2:0] rec_level [RECORDS];
  logic [13:0] rec_node [RECORDS];
  logic [7:0] rec_tag [RECORDS];
  logic [RECORDS-1:0] rec_mark;
  logic [RECORDS-1:0] rec_youngest;
  logic [RECORDS-1:0] rec_active;
  logic [RECORDS-1:0] rec_running;
  logic [RECORDS-1:0] rec_mark_next;
  logic [RECORDS-1:0] rec_youngest_next;
  logic [RECORDS-1:0] rec_active_next;
  logic [RECORDS-1:0] rec_running_next;

  // five-bit pointers, so that a full ring differs from an empty one
  logic [4:0] tail_q;
  logic [4:0] queue_head_q;
  logic [4:0] free_head_q;
  logic [4:0] used;
  logic [4:0] take_count;
  logic [3:0] tail_index;
  logic [3:0] free_index;

  assign used = tail_q - free_head_q;
  assign kq_count = tail_q - queue_head_q;
  assign take_count = kq_count > 5'(KILL_SLOTS) ? 5'(KILL_SLOTS) : kq_count;
  assign tail_index = tail_q[3:0];
  assign free_index = free_head_q[3:0];

  for (genvar slot = 0; slot < KILL_SLOTS; slot++) begin : g_kq
    logic [3:0] index;
    assign index = queue_head_q[3:0] + 4'(slot);
    assign kq_level[3 * slot +: 3] = rec_level[index];
    assign kq_node[14 * slot +: 14] = rec_node[index];
  end

  // records against the head command
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] in_take;
  logic [RECORDS-1:0] waiting_match;
  logic marked_match;
  logic [7:0] superseded_tag;

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic [3:0] offset;
    assign offset = 4'(index) - queue_head_q[3:0];
    assign match[index] = rec_level[index] == head_level && rec_node[index] == head_node;
    assign in_take[index] = sw_take && {1'b0, offset} < take_count;
  end

  assign waiting_match = match & rec_youngest & rec_active;
  assign marked_match = (match & rec_mark) != '0;

  always_comb begin
    superseded_tag = '0;
    for (int index = 0; index < RECORDS; index++) begin
      if (match[index] && rec_mark[index]) begin
        superseded_tag = superseded_tag | rec_tag[index];
      end
    end
  end

  // the oldest record, once its pass has ended
  logic oldest_ended;
  logic free_step;
  logic completion_ready;

  assign oldest_ended = free_head_q != tail_q && !rec_active[free_index];
  assign free_step = oldest_ended && !rec_mark[free_index];
  assign completion_ready = oldest_ended && rec_mark[free_index];

  // a kill waits at the head while all records are in use
  logic head_stalled;
  logic command_ready;

  assign head_stalled = head_is_kill && !head_invalid && used == 5'(RECORDS);
  assign command_ready = queue_count != 2'd0 && !head_stalled;

  // job registers
  state_t state_q;
  state_t state_next;
  logic [1:0] job_op;
  logic [2:0] job_level;
  logic [13:0] job_node;
  logic [7:0] job_tag;
  logic job_kill;
  logic job_cfg;
  logic job_completion;
  logic job_symbol;
  logic [7:0] addr_q;
  logic [255:0] word_q;
  logic init_done_q;

  logic cfg_pending_q;
  logic cfg_pending_next;
  logic [11:0] cfg_index_q;
  logic [7:0] cfg_desk_q;
  logic [5:0] cfg_firm_q;
  logic cfg_done_q;

  logic ack_valid_q;
  logic [29:0] ack_data_q;

  // control of one edge
  logic job_load;
  source_t job_source;
  logic ack_load;
  logic [29:0] ack_next;
  logic enqueue;
  logic youngest_clear;
  logic mark_clear;
  logic mark_set;
  logic completion_end;
  logic cfg_end;

  function automatic logic [29:0] ack_word(input logic [1:0] op, input logic [2:0] level, input logic [13:0] node,
                                           input logic [7:0] tag, input ack_status_t status);
    ack_word = {status, tag, node, level, op};
  endfunction

  always_comb begin
    state_next = state_q;
    job_load = 1'b0;
    job_source = SOURCE_HEAD;
    dequeue = 1'b0;
    ack_load = 1'b0;
    ack_next = ack_word(job_op, job_level, job_node, job_tag, ACK_DONE);
    enqueue = 1'b0;
    youngest_clear = 1'b0;
    mark_clear = 1'b0;
    mark_set = 1'b0;
    completion_end = 1'b0;
    cfg_end = 1'b0;

    case (state_q)
      STATE_INIT: begin
        if (addr_q == 8'd255) begin
          state_next = STATE_IDLE;
        end
      end

      // A command goes ahead of release completions and ring writes, and so does one still in the pin register.
      // Ready is low while either of them is pending, so a command taken with ready high is never held up.
      STATE_IDLE: begin
        if (command_ready) begin
          dequeue = 1'b1;
          if (head_invalid) begin
            ack_load = 1'b1;
            ack_next = ack_word(head_op, head_level, head_node, head_tag, ACK_INVALID);
          end else if (head_is_kill) begin
            job_load = 1'b1;
            youngest_clear = 1'b1;
            state_next = head_is_table ? STATE_HOLD_FIRST : STATE_FLAG;
            if (marked_match) begin
              mark_clear = 1'b1;
              ack_load = 1'b1;
              ack_next = ack_word(OP_RELEASE, head_level, head_node, superseded_tag, ACK_SUPERSEDED);
            end
          end else begin
            // a mark whose pass has just ended, and whose completion has not run yet, is superseded as well
            if (marked_match) begin
              mark_clear = 1'b1;
              ack_load = 1'b1;
              ack_next = ack_word(OP_RELEASE, head_level, head_node, superseded_tag, ACK_SUPERSEDED);
            end
            if (waiting_match != '0) begin
              mark_set = 1'b1;
            end else begin
              job_load = 1'b1;
              state_next = head_is_table ? STATE_HOLD_FIRST : STATE_FLAG;
            end
          end
        end else if (!new_cmd) begin
          if (completion_ready) begin
            job_load = 1'b1;
            job_source = SOURCE_RECORD;
            state_next = rec_level[free_index] == LEVEL_ACCOUNT || rec_level[free_index] == LEVEL_SYMBOL
              ? STATE_HOLD_FIRST : STATE_FLAG;
          end else if (cfg_pending_q) begin
            job_load = 1'b1;
            job_source = SOURCE_CFG;
            state_next = STATE_HOLD_FIRST;
          end
        end
      end

      STATE_FLAG: begin
        ack_load = 1'b1;
        enqueue = job_kill;
        completion_end = job_completion;
        state_next = STATE_IDLE;
      end

      STATE_HOLD_FIRST: state_next = STATE_HOLD_SECOND;
      STATE_HOLD_SECOND: state_next = STATE_READ;
      STATE_READ: state_next = STATE_MERGE;
      STATE_MERGE: state_next = STATE_WRITE;

      STATE_WRITE: begin
        cfg_end = job_cfg;
        ack_load = !job_cfg;
        enqueue = job_kill;
        completion_end = job_completion;
        state_next = STATE_IDLE;
      end
    endcase
  end

  // job registers
  logic job_clk;

  ksg_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load || state_q == STATE_INIT || rst),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (job_load) begin
      case (job_source)
        SOURCE_RECORD: begin
          job_op <= OP_RELEASE;
          job_level <= rec_level[free_index];
          job_node <= rec_node[free_index];
          job_tag <= rec_tag[free_index];
          job_kill <= 1'b0;
          job_cfg <= 1'b0;
          job_completion <= 1'b1;
          job_symbol <= rec_level[free_index] == LEVEL_SYMBOL;
          addr_q <= rec_level[free_index] == LEVEL_SYMBOL
            ? {2'b00, rec_node[free_index][13:8]} : rec_node[free_index][11:4];
        end
        SOURCE_CFG: begin
          job_level <= LEVEL_ACCOUNT;
          job_node <= {2'b00, cfg_index_q};
          job_kill <= 1'b0;
          job_cfg <= 1'b1;
          job_completion <= 1'b0;
          job_symbol <= 1'b0;
          addr_q <= cfg_index_q[11:4];
        end
        default: begin
          job_op <= head_op;
          job_level <= head_level;
          job_node <= head_node;
          job_tag <= head_tag;
          job_kill <= head_is_kill;
          job_cfg <= 1'b0;
          job_completion <= 1'b0;
          job_symbol <= head_level == LEVEL_SYMBOL;
          addr_q <= head_level == LEVEL_SYMBOL ? {2'b00, head_node[13:8]} : head_node[11:4];
        end
      endcase
    end else if (state_q == STATE_INIT) begin
      addr_q <= addr_q + 8'd1;
    end
    if (rst) begin
      addr_q <= '0;
    end
  end

  // merged table word
  logic [255:0] field_mask;
  logic [255:0] field_value;
  logic [255:0] merged;

  for (genvar slot = 0; slot < 16; slot++) begin : g_field
    logic selected;
    assign selected = job_node[3:0] == 4'(slot);
    assign field_mask[16 * slot +: 16] = !selected ? 16'h0000 : job_cfg ? 16'h3fff : 16'h4000;
    assign field_value[16 * slot +: 16] = job_cfg ? {2'b00, cfg_firm_q, cfg_desk_q} : {1'b0, job_kill, 14'd0};
  end

  always_comb begin
    if (job_symbol) begin
      merged = sym_rdata;
      merged[job_node[7:0]] = job_kill;
    end else begin
      merged = (acct_rdata & ~field_mask) | (field_value & field_mask);
    end
  end

  // The word is written only in the merge state, which is also the whole
  // enable of its gate, so it needs no hold path.
  logic word_clk;

  ksg_clock_gate u_word_gate (
    .clk(clk),
    .enable(state_q == STATE_MERGE || rst),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      word_q <= '0;
    end else begin
      word_q <= merged;
    end
  end

  // state, acknowledgement and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_INIT;
      init_done_q <= 1'b0;
      ack_valid_q <= 1'b0;
      ready_q <= 1'b0;
      cmd_taken_q <= 1'b0;
      queue_count <= '0;
      cfg_done_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_next == STATE_IDLE) begin
        init_done_q <= 1'b1;
      end
      ack_valid_q <= ack_load;
      // The pin register makes a transfer visible a cycle late, so the transfer itself also drops ready, one gate
      // behind the pin: a second command would otherwise wait behind the first and miss the acknowledgement bound.
      ready_q <= !(kill_valid && ready_q) && state_next == STATE_IDLE && queue_count_next == 2'd0
        && used + 5'(enqueue) - 5'(free_step) != 5'(RECORDS)
        && !cfg_pending_next && (rec_mark_next & ~rec_active_next) == '0;
      cmd_taken_q <= ready_q;
      queue_count <= queue_count_next;
      cfg_done_q <= cfg_end;
    end
  end

  // acknowledgement word, loaded on its own gate's whole enable
  logic ack_clk;

  ksg_clock_gate u_ack_gate (
    .clk(clk),
    .enable(ack_load || rst),
    .test_enable(scan_en),
    .gated_clk(ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst) begin
      ack_data_q <= '0;
    end else begin
      ack_data_q <= ack_next;
    end
  end

  assign kill_ack_valid = ack_valid_q;
  assign kill_ack_data = {2'b00, ack_data_q};

  // ring account write, one at a time
  assign cfg_pending_next = cfg_acct_valid || (cfg_pending_q && !cfg_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending_q <= 1'b0;
    end else begin
      cfg_pending_q <= cfg_pending_next;
    end
  end

  logic cfg_clk;

  ksg_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_acct_valid || rst),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_acct_valid) begin
      cfg_index_q <= cfg_acct_index;
      cfg_desk_q <= cfg_acct_desk;
      cfg_firm_q <= cfg_acct_firm;
    end
  end

  assign cfg_acct_done = cfg_done_q;

  // record ring
  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      if (enqueue && tail_index == 4'(index)) begin
        rec_mark_next[index] = 1'b0;
        rec_youngest_next[index] = 1'b1;
        rec_active_next[index] = 1'b1;
        rec_running_next[index] = 1'b0;
      end else begin
        rec_running_next[index] = (rec_running[index] && !sw_pass_done) || in_take[index];
        rec_active_next[index] = rec_active[index] && !(rec_running[index] && sw_pass_done);
        // records never written compare as unknown in a four-state simulation, so only set bits are cleared
        rec_youngest_next[index] = rec_youngest[index] && !(youngest_clear && match[index] && rec_youngest[index]);
        if (mark_set && waiting_match[index]) begin
          rec_mark_next[index] = 1'b1;
        end else if (mark_clear && match[index] && rec_mark[index]) begin
          rec_mark_next[index] = 1'b0;
        end else if (completion_end && free_index == 4'(index)) begin
          rec_mark_next[index] = 1'b0;
        end else begin
          rec_mark_next[index] = rec_mark[index];
        end
      end
    end
  end

  // Ring pointers and record flags hold unless a record is queued, taken,
  // ended, freed or marked, or a youngest flag or mark is cleared.
  logic ring_clk;

  ksg_clock_gate u_ring_gate (
    .clk(clk),
    .enable(enqueue || sw_take || sw_pass_done || free_step || youngest_clear || mark_set || mark_clear
            || completion_end || rst),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      tail_q <= '0;
      queue_head_q <= '0;
      free_head_q <= '0;
      rec_mark <= '0;
      rec_youngest <= '0;
      rec_active <= '0;
      rec_running <= '0;
    end else begin
      tail_q <= tail_q + 5'(enqueue);
      queue_head_q <= queue_head_q + (sw_take ? take_count : 5'd0);
      free_head_q <= free_head_q + 5'(free_step);
      rec_mark <= rec_mark_next;
      rec_youngest <= rec_youngest_next;
      rec_active <= rec_active_next;
      rec_running <= rec_running_next;
    end
  end

  // record contents
  logic record_clk;

  ksg_clock_gate u_record_gate (
    .clk(clk),
    .enable(enqueue || mark_set || rst),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int index = 0; index < RECORDS; index++) begin
      if (enqueue && tail_index == 4'(index)) begin
        rec_level[index] <= job_level;
        rec_node[index] <= job_node;
      end
      if (mark_set && waiting_match[index]) begin
        rec_tag[index] <= head_tag;
      end
    end
  end

  // outputs decoded from the state
  logic init_cycle;
  logic table_cycle;
  logic write_cycle;

  assign init_cycle = state_q == STATE_INIT;
  assign table_cycle = state_q == STATE_READ || state_q == STATE_WRITE;
  assign write_cycle = init_cycle || state_q == STATE_WRITE;

  assign km_acct_ce = init_cycle || (table_cycle && !job_symbol);
  assign km_acct_we = write_cycle;
  assign km_acct_addr = addr_q;
  assign km_acct_wdata = word_q;
  assign km_sym_ce = (init_cycle && addr_q[7:6] == 2'b00) || (table_cycle && job_symbol);
  assign km_sym_we = write_cycle;
  assign km_sym_addr = addr_q[5:0];
  assign km_sym_wdata = word_q;

  assign hold_orders = state_q == STATE_HOLD_FIRST || state_q == STATE_HOLD_SECOND || state_q == STATE_READ;
  assign init_done = init_done_q;

  assign flag_we = state_q == STATE_FLAG;

  assign broadcast_valid = state_q == STATE_FLAG || (state_q == STATE_WRITE && !job_cfg);
  assign broadcast_kill = job_kill;
  assign broadcast_level = job_level;
  assign broadcast_node = job_node;

  // events on acknowledgements with status DONE
  logic ack_done;
  assign ack_done = ack_valid_q && ack_data_q[29:27] == ACK_DONE;
  assign ev_kill = ack_done && ack_data_q[1:0] == OP_KILL;
  assign ev_release = ack_done && ack_data_q[1:0] == OP_RELEASE;
  assign ev_drop = ack_done && ack_data_q[1:0] == OP_SESSION_DROP;

  // checks
  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(new_cmd && queue_count == 2'd2 && !dequeue));

  a_record_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(enqueue && used == 5'(RECORDS)));

  a_cfg_single: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cfg_acct_valid && cfg_pending_q));

  // A command is acknowledged, and a kill's sweep record queued, at the edge that writes its flag.
  a_ack_with_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !broadcast_valid || (ack_load && enqueue == broadcast_kill && ack_next[29:27] == ACK_DONE));

  a_done_with_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(ack_load && ack_next[29:27] == ACK_DONE) || broadcast_valid);

endmodule
