// Sweeper: takes up to KILL_SLOTS queued kills, walks rows 0 to 255 of all banks through the
// live table, compares every LIVE entry against every slot, commits the matches and writes one
// cancel-queue word per row and exchange port. A queue that is full drops the rest of the pass's
// words for its port and flags the port, and once that queue is idle a later pass rescans it.
module ksg_sweeper
  import ksg_pkg::*;
#(
  parameter int KILL_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  // kill manager
  input  logic [4:0] kq_count,
  input  logic [3*KILL_SLOTS-1:0] kq_level,
  input  logic [14*KILL_SLOTS-1:0] kq_node,
  output logic sw_take,
  output logic sw_pass_done,

  // live table issue
  output logic sw_issue,
  output logic sw_read,
  output logic [7:0] sw_row,
  output logic [7:0] sw_row_next,
  output logic [3:0] sw_rescan,
  input  logic sw_hold,

  // live table read stage
  input  logic rd_valid,
  input  logic [7:0] rd_row,
  input  logic [7:0] rd_live,
  input  logic [8*(ENT_PORT_LSB+2)-1:0] rd_entry,
  input  logic [31:0] rd_owed,
  input  logic [3:0] ret_apply,
  input  logic [43:0] ret_handle,

  // match commit
  output logic mt_valid,
  output logic [7:0] mt_row,
  output logic [7:0] mt_mask,

  // cancel queues
  output logic [3:0] wd_write,
  output logic [7:0] wd_row,
  output logic [31:0] wd_mask,
  input  logic [3:0] cq_full,
  input  logic [3:0] cq_idle,

  // events
  output logic ev_pass,
  output logic [3:0] ev_queue_full
);

  localparam int SWEEP_BITS = ENT_PORT_LSB + 2;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_START,
    PASS_ISSUE
  } pass_state_t;

  pass_state_t pass_q;
  logic [3:0] rescan_flag_q;
  logic advance;
  logic last_row;
  logic start;
  logic [3:0] rescan_now;

  assign advance = sw_issue && !sw_hold;
  assign last_row = advance && sw_row == 8'd255;
  assign rescan_now = rescan_flag_q & cq_idle;
  assign start = pass_q == PASS_IDLE && (kq_count != 5'd0 || rescan_now != '0);
  assign sw_issue = pass_q == PASS_ISSUE;

  // pass control
  logic [3:0] lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_q <= PASS_IDLE;
      sw_read <= 1'b0;
      sw_take <= 1'b0;
      sw_pass_done <= 1'b0;
      sw_rescan <= '0;
      sw_row <= '0;
      sw_row_next <= 8'd1;
      rescan_flag_q <= '0;
      ev_pass <= 1'b0;
    end else begin
      sw_take <= 1'b0;
      sw_pass_done <= 1'b0;
      ev_pass <= 1'b0;
      case (pass_q)
        PASS_IDLE: begin
          if (start) begin
            pass_q <= PASS_START;
            sw_read <= kq_count != 5'd0;
            sw_take <= kq_count != 5'd0;
            sw_rescan <= rescan_now;
            ev_pass <= 1'b1;
          end
        end
        PASS_START: begin
          pass_q <= PASS_ISSUE;
        end
        default: begin
          if (last_row) begin
            pass_q <= PASS_IDLE;
            sw_read <= 1'b0;
            sw_pass_done <= sw_read;
          end
        end
      endcase
      if (advance) begin
        sw_row <= sw_row_next;
        sw_row_next <= sw_row_next + 8'd1;
      end
      rescan_flag_q <= (rescan_flag_q & ~(start ? rescan_now : 4'd0)) | lost;
    end
  end

  // kill slots, loaded in the take cycle from the oldest queued records
  logic [KILL_SLOTS-1:0] slot_valid_q;
  logic [2:0] slot_level_q [KILL_SLOTS];
  logic [13:0] slot_node_q [KILL_SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else if (pass_q == PASS_START) begin
      for (int s = 0; s < KILL_SLOTS; s++) begin
        slot_valid_q[s] <= sw_take && 5'(s) < kq_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_q == PASS_START) begin
      for (int s = 0; s < KILL_SLOTS; s++) begin
        slot_level_q[s] <= kq_level[3 * s +: 3];
        slot_node_q[s] <= kq_node[14 * s +: 14];
      end
    end
  end

  // retires of a row applied at the end of this cycle, as a bank mask
  function automatic logic [7:0] retired_mask(input logic [7:0] row, input logic [3:0] apply,
                                              input logic [43:0] handles);
    retired_mask = '0;
    for (int i = 0; i < 4; i++) begin
      if (apply[i] && handles[11 * i + 3 +: 8] == row) begin
        retired_mask[handles[11 * i +: 3]] = 1'b1;
      end
    end
  endfunction

  // field of an entry at a kill level
  function automatic logic [13:0] level_field(input logic [ENT_SESSION_LSB+7:0] entry, input logic [2:0] level);
    case (level)
      LEVEL_FIRM: level_field = 14'(entry[ENT_FIRM_LSB +: 6]);
      LEVEL_DESK: level_field = 14'(entry[ENT_DESK_LSB +: 8]);
      LEVEL_ACCOUNT: level_field = 14'(entry[ENT_ACCOUNT_LSB +: 12]);
      LEVEL_SYMBOL: level_field = entry[ENT_SYMBOL_LSB +: 14];
      default: level_field = 14'(entry[ENT_SESSION_LSB +: 8]);
    endcase
  endfunction

  // compare
  logic [7:0] match;
  logic [7:0] live;

  assign live = rd_live & ~retired_mask(rd_row, ret_apply, ret_handle);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic hit;
      hit = 1'b0;
      for (int s = 0; s < KILL_SLOTS; s++) begin
        hit = hit | (slot_valid_q[s]
                     && level_field(rd_entry[SWEEP_BITS * b +: ENT_SESSION_LSB + 8], slot_level_q[s]) == slot_node_q[s]);
      end
      match[b] = live[b] && hit;
    end
  end

  logic [15:0] port_q;
  logic [31:0] owed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mt_valid <= 1'b0;
      mt_mask <= '0;
      owed_q <= '0;
    end else begin
      mt_valid <= rd_valid;
      mt_mask <= match;
      owed_q <= rd_owed;
    end
  end

  always_ff @(posedge clk) begin
    mt_row <= rd_row;
    for (int b = 0; b < 8; b++) begin
      port_q[2 * b +: 2] <= rd_entry[SWEEP_BITS * b + ENT_PORT_LSB +: 2];
    end
  end

  // route: the committed matches of a row split by exchange port, plus the owed bits of a rescan
  logic [7:0] committed;
  logic [31:0] route;

  assign committed = mt_mask & ~retired_mask(mt_row, ret_apply, ret_handle);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        route[8 * p + b] = (committed[b] && port_q[2 * b +: 2] == 2'(p)) || owed_q[8 * p + b];
      end
    end
  end

  logic word_stage_q;
  logic [3:0] word_valid_q;
  logic [3:0] drop_q;
  logic [3:0] drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_stage_q <= 1'b0;
      word_valid_q <= '0;
    end else begin
      word_stage_q <= mt_valid;
      for (int p = 0; p < 4; p++) begin
        word_valid_q[p] <= mt_valid && route[8 * p +: 8] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    wd_row <= mt_row;
    wd_mask <= route;
  end

  // Once a word of a port is lost, the rest of that pass's words for the port are dropped too,
  // so that the rescan sends them after the words already queued and the pass stays ascending.
  // Row 0 opens the next pass.
  assign drop = drop_q & ~{4{word_stage_q && wd_row == 8'd0}};
  assign wd_write = word_valid_q & ~drop;
  assign lost = word_valid_q & (drop | cq_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q <= '0;
      ev_queue_full <= '0;
    end else begin
      drop_q <= drop | lost;
      ev_queue_full <= lost;
    end
  end

  a_take_not_with_done: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sw_take && sw_pass_done));

endmodule
