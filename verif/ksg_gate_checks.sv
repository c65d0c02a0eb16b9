// Gate-open assertions: a clock gate opens only in a cycle that writes or resets one of its registers

// Live-order bank: one gate for each group of 16 rows
module ksg_live_bank_gate_checks #(
  parameter int BANK = 0
) (
  input logic clk,
  input logic rst,
  input logic acc_valid,
  input logic [10:0] acc_handle,
  input logic [3:0] ret_apply,
  input logic [43:0] ret_handle,
  input logic mt_valid,
  input logic [7:0] mt_row,
  input logic mt_hit,
  input logic [3:0] cx_valid,
  input logic [43:0] cx_handle,
  input logic [15:0] gate_enable
);

  // A handle holds its row above the bank number, and a group is the row's upper four bits.
  function automatic logic in_group(logic [10:0] handle, int group);
    return handle[2:0] == 3'(BANK) && handle[10:7] == 4'(group);
  endfunction

  logic [15:0] written;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      written[g] = rst || (acc_valid && in_group(acc_handle, g)) || (mt_valid && mt_hit && mt_row[7:4] == 4'(g));
      for (int i = 0; i < 4; i++) begin
        written[g] = written[g] || (ret_apply[i] && in_group(ret_handle[11 * i +: 11], g))
          || (cx_valid[i] && in_group(cx_handle[11 * i +: 11], g));
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    open_only_on_write: assert property (@(posedge clk) gate_enable[g] |-> written[g])
      else $error("row group %0d of bank %0d clocked with no write or reset", g, BANK);
  end

endmodule

bind ksg_live_bank ksg_live_bank_gate_checks #(.BANK(BANK)) u_gate_checks (
  .clk(clk),
  .rst(rst),
  .acc_valid(acc_valid),
  .acc_handle(acc_handle),
  .ret_apply(ret_apply),
  .ret_handle(ret_handle),
  .mt_valid(mt_valid),
  .mt_row(mt_row),
  .mt_hit(mt_hit),
  .cx_valid(cx_valid),
  .cx_handle(cx_handle),
  .gate_enable({
    g_group[15].u_gate.enable, g_group[14].u_gate.enable, g_group[13].u_gate.enable, g_group[12].u_gate.enable,
    g_group[11].u_gate.enable, g_group[10].u_gate.enable, g_group[9].u_gate.enable, g_group[8].u_gate.enable,
    g_group[7].u_gate.enable, g_group[6].u_gate.enable, g_group[5].u_gate.enable, g_group[4].u_gate.enable,
    g_group[3].u_gate.enable, g_group[2].u_gate.enable, g_group[1].u_gate.enable, g_group[0].u_gate.enable
  })
);

// Flags: one gate for each group of 32 firm, desk or session flags
module ksg_flags_gate_checks (
  input logic clk,
  input logic rst,
  input logic flag_we,
  input logic [2:0] flag_level,
  input logic [7:0] flag_node,
  input logic [1:0] firm_enable,
  input logic [7:0] desk_enable,
  input logic [7:0] session_enable
);

  // Level codes of the command word. The package stays out of this file, so that it also builds with a
  // netlist, where no unit is left to bind to.
  localparam logic [2:0] LEVEL_FIRM = 3'd0;
  localparam logic [2:0] LEVEL_DESK = 3'd1;

  // Every level other than firm and desk writes a session flag, as in release 1.0.
  logic firm_write;
  logic desk_write;
  logic session_write;

  assign firm_write = flag_we && flag_level == LEVEL_FIRM;
  assign desk_write = flag_we && flag_level == LEVEL_DESK;
  assign session_write = flag_we && flag_level != LEVEL_FIRM && flag_level != LEVEL_DESK;

  for (genvar g = 0; g < 2; g++) begin : g_firm
    open_only_on_write: assert property (@(posedge clk) firm_enable[g] |-> rst || (firm_write && flag_node[5] == 1'(g)))
      else $error("firm flags %0d to %0d clocked with no write or reset", 32 * g, 32 * g + 31);
  end

  for (genvar g = 0; g < 8; g++) begin : g_desk
    open_only_on_write: assert property (@(posedge clk) desk_enable[g] |-> rst || (desk_write && flag_node[7:5] == 3'(g)))
      else $error("desk flags %0d to %0d clocked with no write or reset", 32 * g, 32 * g + 31);
  end

  for (genvar g = 0; g < 8; g++) begin : g_session
    open_only_on_write: assert property (@(posedge clk) session_enable[g] |-> rst || (session_write && flag_node[7:5] == 3'(g)))
      else $error("session flags %0d to %0d clocked with no write or reset", 32 * g, 32 * g + 31);
  end

endmodule

bind ksg_flags ksg_flags_gate_checks u_gate_checks (
  .clk(clk),
  .rst(rst),
  .flag_we(flag_we),
  .flag_level(flag_level),
  .flag_node(flag_node),
  .firm_enable({g_firm[1].u_gate.enable, g_firm[0].u_gate.enable}),
  .desk_enable({
    g_desk[7].u_gate.enable, g_desk[6].u_gate.enable, g_desk[5].u_gate.enable, g_desk[4].u_gate.enable,
    g_desk[3].u_gate.enable, g_desk[2].u_gate.enable, g_desk[1].u_gate.enable, g_desk[0].u_gate.enable
  }),
  .session_enable({
    g_session[7].u_gate.enable, g_session[6].u_gate.enable, g_session[5].u_gate.enable, g_session[4].u_gate.enable,
    g_session[3].u_gate.enable, g_session[2].u_gate.enable, g_session[1].u_gate.enable, g_session[0].u_gate.enable
  })
);

// Counters: the low bytes of the rarely counting counters, one gate for each upper byte and for each
// snapshot column, and the held account write
module ksg_counters_gate_checks (
  input logic clk,
  input logic rst,
  input logic [47:0] increment,
  input logic [47:0] carry,
  input logic [3:0] snap_step,
  input logic [2:0] ring_sync,
  input logic [1:0] quiet,
  input logic core_reset,
  input logic acct_seen,
  input logic acct_pending,
  input logic low_enable,
  input logic [3:1] high_enable,
  input logic [3:0] snapshot_enable,
  input logic acct_enable
);

  // The order, accept, reject and retire counters keep their low byte on the free clock.
  localparam logic [15:0] GATED_LOW = 16'b1111_1011_1111_1000;

  logic low_written;
  logic [3:1] high_written;
  logic window;
  logic acct_take;

  always_comb begin
    low_written = rst;
    for (int i = 0; i < 16; i++) begin
      low_written = low_written || (GATED_LOW[i] && increment[3 * i +: 3] != 3'd0);
    end
    for (int k = 1; k < 4; k++) begin
      high_written[k] = rst;
      for (int i = 0; i < 16; i++) begin
        high_written[k] = high_written[k] || carry[3 * i + k - 1];
      end
    end
  end

  assign window = rst || core_reset || ring_sync[2] || quiet != 2'b00;
  assign acct_take = ring_sync[0] != acct_seen && !window && !acct_pending;

  open_only_on_write_low: assert property (@(posedge clk) low_enable |-> low_written)
    else $error("counter low bytes (u_low_gate) clocked with no write or reset");

  for (genvar k = 1; k < 4; k++) begin : g_high
    open_only_on_write: assert property (@(posedge clk) high_enable[k] |-> high_written[k])
      else $error("counter byte %0d (g_high_byte[%0d].u_gate) clocked with no write or reset", k, k);
  end

  for (genvar k = 0; k < 4; k++) begin : g_snapshot
    open_only_on_write: assert property (@(posedge clk) snapshot_enable[k] |-> rst || snap_step[k])
      else $error("snapshot byte column %0d (g_snapshot[%0d].u_gate) clocked with no write or reset", k, k);
  end

  open_only_on_write_acct: assert property (@(posedge clk) acct_enable |-> rst || acct_take)
    else $error("account write data (u_acct_gate) clocked with no write or reset");

endmodule

bind ksg_counters ksg_counters_gate_checks u_gate_checks (
  .clk(clk),
  .rst(rst),
  .increment({
    increment[15], increment[14], increment[13], increment[12], increment[11], increment[10], increment[9], increment[8],
    increment[7], increment[6], increment[5], increment[4], increment[3], increment[2], increment[1], increment[0]
  }),
  .carry({
    carry[15], carry[14], carry[13], carry[12], carry[11], carry[10], carry[9], carry[8],
    carry[7], carry[6], carry[5], carry[4], carry[3], carry[2], carry[1], carry[0]
  }),
  .snap_step(snap_step),
  .ring_sync(ring_sync),
  .quiet(quiet),
  .core_reset(core_reset),
  .acct_seen(acct_seen),
  .acct_pending(acct_pending),
  .low_enable(u_low_gate.enable),
  .high_enable({g_high_byte[3].u_gate.enable, g_high_byte[2].u_gate.enable, g_high_byte[1].u_gate.enable}),
  .snapshot_enable({
    g_snapshot[3].u_gate.enable, g_snapshot[2].u_gate.enable, g_snapshot[1].u_gate.enable, g_snapshot[0].u_gate.enable
  }),
  .acct_enable(u_acct_gate.enable)
);

// Kill manager: command queue, job, merged word, acknowledgement, ring account write, record ring and
// record contents. The write selects that the command state machine decodes are read as they are.
module ksg_kill_manager_gate_checks (
  input logic clk,
  input logic rst,
  input logic [2:0] state,
  input logic cmd_valid_q,
  input logic cmd_taken_q,
  input logic dequeue,
  input logic job_load,
  input logic ack_load,
  input logic cfg_acct_valid,
  input logic enqueue,
  input logic sw_take,
  input logic sw_pass_done,
  input logic free_step,
  input logic youngest_clear,
  input logic mark_set,
  input logic mark_clear,
  input logic completion_end,
  input logic queue_enable,
  input logic job_enable,
  input logic word_enable,
  input logic ack_enable,
  input logic cfg_enable,
  input logic ring_enable,
  input logic record_enable
);

  // state encoding of the command state machine
  localparam logic [2:0] STATE_INIT = 3'd0;
  localparam logic [2:0] STATE_MERGE = 3'd6;

  logic new_cmd;

  assign new_cmd = cmd_valid_q && cmd_taken_q;

  open_only_on_write_queue: assert property (@(posedge clk) queue_enable |-> rst || dequeue || new_cmd)
    else $error("kill command queue (u_queue_gate) clocked with no write or reset");

  open_only_on_write_job: assert property (@(posedge clk) job_enable |-> rst || job_load || state == STATE_INIT)
    else $error("kill job registers (u_job_gate) clocked with no write or reset");

  open_only_on_write_word: assert property (@(posedge clk) word_enable |-> rst || state == STATE_MERGE)
    else $error("kill merged word (u_word_gate) clocked with no write or reset");

  open_only_on_write_ack: assert property (@(posedge clk) ack_enable |-> rst || ack_load)
    else $error("kill acknowledgement word (u_ack_gate) clocked with no write or reset");

  open_only_on_write_cfg: assert property (@(posedge clk) cfg_enable |-> rst || cfg_acct_valid)
    else $error("kill account write (u_cfg_gate) clocked with no write or reset");

  open_only_on_write_ring: assert property (@(posedge clk) ring_enable |-> rst || enqueue || sw_take || sw_pass_done
                                            || free_step || youngest_clear || mark_set || mark_clear || completion_end)
    else $error("kill record ring (u_ring_gate) clocked with no write or reset");

  open_only_on_write_record: assert property (@(posedge clk) record_enable |-> rst || enqueue || mark_set)
    else $error("kill record contents (u_record_gate) clocked with no write or reset");

endmodule

bind ksg_kill_manager ksg_kill_manager_gate_checks u_gate_checks (
  .clk(clk),
  .rst(rst),
  .state(state_q),
  .cmd_valid_q(cmd_valid_q),
  .cmd_taken_q(cmd_taken_q),
  .dequeue(dequeue),
  .job_load(job_load),
  .ack_load(ack_load),
  .cfg_acct_valid(cfg_acct_valid),
  .enqueue(enqueue),
  .sw_take(sw_take),
  .sw_pass_done(sw_pass_done),
  .free_step(free_step),
  .youngest_clear(youngest_clear),
  .mark_set(mark_set),
  .mark_clear(mark_clear),
  .completion_end(completion_end),
  .queue_enable(u_queue_gate.enable),
  .job_enable(u_job_gate.enable),
  .word_enable(u_word_gate.enable),
  .ack_enable(u_ack_gate.enable),
  .cfg_enable(u_cfg_gate.enable),
  .ring_enable(u_ring_gate.enable),
  .record_enable(u_record_gate.enable)
);

// Cancel port: queue pointers, word slots and the cancel word
module ksg_cancel_port_gate_checks #(
  parameter int PORT = 0
) (
  input logic clk,
  input logic rst,
  input logic wd_write,
  input logic [7:0] count_q,
  input logic fetched_q,
  input logic fill,
  input logic send,
  input logic skip,
  input logic [31:0] cxl_data,
  input logic pointer_enable,
  input logic slot_enable,
  input logic data_enable
);

  logic queue_write;
  logic queue_read;

  assign queue_write = wd_write && count_q != 8'd128;
  assign queue_read = count_q != 8'd0 && (!fetched_q || fill);

  open_only_on_write_pointer: assert property (@(posedge clk) pointer_enable |-> rst || queue_write || queue_read)
    else $error("cancel port %0d queue pointers (u_pointer_gate) clocked with no write or reset", PORT);

  open_only_on_write_slot: assert property (@(posedge clk) slot_enable |-> rst || fill || send || skip)
    else $error("cancel port %0d word slots (u_slot_gate) clocked with no write or reset", PORT);

  // the word is written back to zero in the cycle after a send
  open_only_on_write_data: assert property (@(posedge clk) data_enable |-> rst || send || cxl_data != 32'd0)
    else $error("cancel port %0d cancel word (u_data_gate) clocked with no write or reset", PORT);

endmodule

bind ksg_cancel_port ksg_cancel_port_gate_checks #(.PORT(PORT)) u_gate_checks (
  .clk(clk),
  .rst(rst),
  .wd_write(wd_write),
  .count_q(count_q),
  .fetched_q(fetched_q),
  .fill(fill),
  .send(send),
  .skip(skip),
  .cxl_data(cxl_data),
  .pointer_enable(u_pointer_gate.enable),
  .slot_enable(u_slot_gate.enable),
  .data_enable(u_data_gate.enable)
);

// Memory BIST: operation registers and status
module ksg_mbist_gate_checks (
  input logic clk,
  input logic rst,
  input logic start,
  input logic bist_busy,
  input logic check_main,
  input logic check_symbol,
  input logic check_queue,
  input logic finish,
  input logic operation_enable,
  input logic status_enable
);

  open_only_on_write_operation: assert property (@(posedge clk) operation_enable |-> rst || start || bist_busy)
    else $error("BIST operation registers (u_operation_gate) clocked with no write or reset");

  open_only_on_write_status: assert property (@(posedge clk)
    status_enable |-> rst || start || finish || check_main || check_symbol || check_queue)
    else $error("BIST status (u_status_gate) clocked with no write or reset");

endmodule

bind ksg_mbist ksg_mbist_gate_checks u_gate_checks (
  .clk(clk),
  .rst(rst),
  .start(start),
  .bist_busy(bist_busy),
  .check_main(check_main),
  .check_symbol(check_symbol),
  .check_queue(check_queue),
  .finish(finish),
  .operation_enable(u_operation_gate.enable),
  .status_enable(u_status_gate.enable)
);
