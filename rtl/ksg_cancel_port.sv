// Cancel port of one exchange port: the cancel queue, the credit counter and the emitter.
// Queue words (row, bank mask) move into two word slots. For each slot the emitter fetches the
// row's handle states once from the live table and keeps the owed bits of this port exact by
// clearing every bit that a retire or its own cancel touches. The current slot sends its handles in
// ascending bank order, one a cycle, while credits last, and the live table moves each to SENT.
module ksg_cancel_port
  import ksg_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_done,

  // exchange port
  input  logic cxl_credit,
  output logic cxl_valid,
  output logic [31:0] cxl_data,

  // words from the sweeper
  input  logic wd_write,
  input  logic [7:0] wd_row,
  input  logic [7:0] wd_mask,
  output logic cq_full,
  output logic cq_idle,

  // queue macro
  output logic q_wen,
  output logic [6:0] q_waddr,
  output logic [63:0] q_wdata,
  output logic q_ren,
  output logic [6:0] q_raddr,
  // a word holds the mask in bits 7:0 and the row in bits 15:8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] q_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // row fetch from the live table
  output logic fetch_req,
  output logic [7:0] fetch_row,
  input  logic fetch_grant,
  input  logic fetch_valid,
  input  logic [31:0] fetch_state,

  // retires applied at the end of this cycle
  input  logic [3:0] ret_apply,
  input  logic [43:0] ret_handle,

  // events
  output logic ev_cancel,
  output logic ev_stale
);

  localparam logic [1:0] PORT_ID = 2'(PORT);

  // queue
  logic [6:0] wptr_q;
  logic [6:0] rptr_q;
  logic [7:0] count_q;

  assign cq_full = count_q == 8'd128;
  assign q_wen = wd_write && !cq_full;
  assign q_waddr = wptr_q;
  assign q_wdata = {48'b0, wd_row, wd_mask};
  assign q_raddr = rptr_q;

  // word slots: the head slot is the current word, the other one the next
  logic fetched_q;
  logic head_q;
  logic [1:0] slot_valid_q;
  logic [1:0] slot_have_q;
  logic [7:0] slot_row_q [2];
  logic [7:0] slot_mask_q [2];
  logic [7:0] slot_owed_q [2];
  logic fetch_slot_q;

  // credits
  logic credit_pin_q;
  logic [7:0] credit_q;
  logic credit_left;

  assign credit_left = credit_q != 8'd0;

  // candidate: the lowest bank left in the current word
  logic [7:0] cur_row;
  logic [7:0] cur_mask;
  logic [7:0] lowest;
  logic [2:0] bank;
  logic ready;
  logic owed;
  logic send;
  logic skip;
  logic pop;

  assign cur_row = slot_row_q[head_q];
  assign cur_mask = slot_mask_q[head_q];
  assign lowest = cur_mask & (~cur_mask + 8'd1);

  always_comb begin
    bank = '0;
    for (int b = 0; b < 8; b++) begin
      if (lowest[b]) begin
        bank = 3'(b);
      end
    end
  end

  assign ready = slot_valid_q[head_q] && slot_have_q[head_q];
  assign owed = (slot_owed_q[head_q] & lowest) != 8'd0;
  assign send = ready && owed && credit_left;
  assign skip = ready && !owed;
  assign pop = (send || skip) && (cur_mask & ~lowest) == 8'd0;

  // bits that a retire or a cancel of this port clears, per slot row
  function automatic logic [7:0] retired_mask(input logic [7:0] row, input logic [3:0] apply,
                                              input logic [43:0] handles);
    retired_mask = '0;
    for (int i = 0; i < 4; i++) begin
      if (apply[i] && handles[11 * i + 3 +: 8] == row) begin
        retired_mask[handles[11 * i +: 3]] = 1'b1;
      end
    end
  endfunction

  logic [7:0] clear_mask [2];
  logic [7:0] fetched_owed;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      clear_mask[s] = retired_mask(slot_row_q[s], ret_apply, ret_handle)
                      | (send && slot_row_q[s] == cur_row ? lowest : 8'd0);
    end
    for (int b = 0; b < 8; b++) begin
      fetched_owed[b] = fetch_state[4 * b +: 2] == HANDLE_OWED && fetch_state[4 * b + 2 +: 2] == PORT_ID;
    end
  end

  // The fetched states are those before the last edge, in which a cancel sent at that edge is not
  // SENT yet, so it is cleared here like a retire.
  logic [7:0] sent_mask;

  assign sent_mask = cxl_valid && cxl_data[10:3] == slot_row_q[fetch_slot_q] ? 8'(1) << cxl_data[2:0] : 8'd0;

  // fetch request: the current word first
  logic [1:0] want;
  logic fetch_slot;

  for (genvar s = 0; s < 2; s++) begin : g_want
    assign want[s] = slot_valid_q[s] && !slot_have_q[s] && !(fetch_valid && fetch_slot_q == 1'(s));
  end

  assign fetch_req = want != 2'b00;
  assign fetch_slot = want[head_q] ? head_q : !head_q;
  assign fetch_row = slot_row_q[fetch_slot];

  // slot fill from the macro's read register
  logic head_next;
  logic [1:0] valid_mid;
  logic fill;
  logic tail;

  assign head_next = head_q ^ pop;
  assign valid_mid = slot_valid_q & ~(pop ? (2'b01 << head_q) : 2'b00);
  assign fill = fetched_q && valid_mid != 2'b11;
  assign tail = valid_mid[head_next] ? !head_next : head_next;
  assign q_ren = count_q != 8'd0 && (!fetched_q || fill);

  // queue pointers, clocked only with a queue write or read
  logic pointer_clk;

  ksg_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(q_wen || q_ren || rst),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      wptr_q <= '0;
      rptr_q <= '0;
      count_q <= '0;
    end else begin
      if (q_wen) begin
        wptr_q <= wptr_q + 7'd1;
      end
      if (q_ren) begin
        rptr_q <= rptr_q + 7'd1;
      end
      count_q <= count_q + 8'(q_wen) - 8'(q_ren);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_q <= 1'b0;
      head_q <= 1'b0;
      slot_valid_q <= '0;
      slot_have_q <= '0;
    end else begin
      fetched_q <= q_ren || (fetched_q && !fill);
      head_q <= head_next;
      for (int s = 0; s < 2; s++) begin
        if (fill && tail == 1'(s)) begin
          slot_valid_q[s] <= 1'b1;
          slot_have_q[s] <= 1'b0;
        end else begin
          slot_valid_q[s] <= valid_mid[s];
          if (fetch_valid && fetch_slot_q == 1'(s)) begin
            slot_have_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Slot rows and masks change only with a fill or a step of the current
  // word. The owed bits stay on the free clock, because retires clear them in
  // any cycle and their next state is the block's slowest path.
  logic slot_clk;

  ksg_clock_gate u_slot_gate (
    .clk(clk),
    .enable(fill || send || skip || rst),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fill && tail == 1'(s)) begin
        slot_row_q[s] <= q_rdata[15:8];
        slot_mask_q[s] <= q_rdata[7:0];
      end else if (s == int'(head_q) && (send || skip)) begin
        slot_mask_q[s] <= cur_mask & ~lowest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_grant) begin
      fetch_slot_q <= fetch_slot;
    end
    for (int s = 0; s < 2; s++) begin
      if (fetch_valid && fetch_slot_q == 1'(s)) begin
        slot_owed_q[s] <= fetched_owed & ~clear_mask[s] & ~sent_mask;
      end else begin
        slot_owed_q[s] <= slot_owed_q[s] & ~clear_mask[s];
      end
    end
  end

  // credit counter, saturating at 255, deaf until the tables are initialized
  logic credit_add;

  assign credit_add = credit_pin_q && init_done && (credit_q != 8'd255 || send);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pin_q <= 1'b0;
      credit_q <= '0;
    end else begin
      credit_pin_q <= cxl_credit;
      credit_q <= credit_q + 8'(credit_add) - 8'(send);
    end
  end

  // cancel output and events
  always_ff @(posedge clk) begin
    if (rst) begin
      cxl_valid <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      cxl_valid <= send;
      ev_stale <= skip;
    end
  end

  // The cancel word falls back to zero after a send, so its gate also opens
  // while the word is not zero.
  logic data_clk;

  ksg_clock_gate u_data_gate (
    .clk(clk),
    .enable(send || cxl_data != 32'd0 || rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      cxl_data <= '0;
    end else begin
      cxl_data <= send ? {19'b0, PORT_ID, cur_row, bank} : 32'd0;
    end
  end

  assign ev_cancel = cxl_valid;
  assign cq_idle = count_q == 8'd0 && !fetched_q && slot_valid_q == 2'b00;

  a_no_read_when_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0) !q_ren || count_q != 8'd0);
  a_count_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) count_q <= 8'd128);
  a_fetch_for_a_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !fetch_valid || (slot_valid_q[fetch_slot_q] && !slot_have_q[fetch_slot_q]));

endmodule
