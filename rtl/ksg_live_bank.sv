// One bank of the live-order table: 256 handle states and ports, write buffer and macro port.
// Every handle of the bank sits in one row, so the handles are kept as bit slices over the rows.
// Accepted entries wait in a four-slot buffer until the bank is free of sweep reads, and a sweep
// read of a row whose entry is still buffered takes the buffered copy.
module ksg_live_bank
  import ksg_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // accepted order
  input  logic acc_valid,
  input  logic [10:0] acc_handle,
  input  logic [ENT_SIDE_BIT:0] acc_entry,

  // retires applied at the end of this cycle
  input  logic [3:0] ret_apply,
  input  logic [43:0] ret_handle,

  // sweep match commit
  input  logic mt_valid,
  input  logic [7:0] mt_row,
  input  logic mt_hit,

  // cancels leaving
  input  logic [3:0] cx_valid,
  input  logic [43:0] cx_handle,

  // handle check, by one-hot row
  input  logic [255:0] chk_line,
  output logic chk_busy,

  // row fetch for the emitters
  input  logic [255:0] fetch_line,
  output logic [3:0] fetch_state,

  // sweep issue
  input  logic [255:0] ahead_line,
  input  logic [7:0] ahead_row,
  input  logic issue,
  input  logic issue_read,
  input  logic [7:0] issue_row,
  input  logic [3:0] rescan,
  input  logic [7:0] read_row,

  // read stage towards the sweeper
  output logic read_live,
  output logic [3:0] read_owed,
  output logic [ENT_PORT_LSB+1:0] read_entry,

  // buffer fill
  output logic [2:0] count,

  // macro port
  output logic bank_ce,
  output logic bank_we,
  output logic [7:0] bank_addr,
  output logic [63:0] bank_wdata,
  // bits above the entry are never written with anything but zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] bank_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ENTRY_BITS = ENT_SIDE_BIT + 1;
  localparam int SWEEP_BITS = ENT_PORT_LSB + 2;
  localparam logic [2:0] BANK_ID = 3'(BANK);

  // handle state and stored port, one bit slice per state bit
  logic [255:0] state0;
  logic [255:0] state1;
  logic [255:0] port0;
  logic [255:0] port1;

  logic [255:0] busy;
  logic [255:0] owed;

  assign busy = state0 | state1;
  assign owed = state1 & ~state0;

  // requests aimed at this bank
  logic acc_here;
  logic [7:0] acc_row;
  logic [3:0] ret_here;
  logic [7:0] ret_row [4];
  logic [3:0] cx_here;
  logic [7:0] cx_row [4];

  assign acc_here = acc_valid && acc_handle[2:0] == BANK_ID;
  assign acc_row = acc_handle[10:3];

  for (genvar i = 0; i < 4; i++) begin : g_ports
    assign ret_here[i] = ret_apply[i] && ret_handle[11 * i +: 3] == BANK_ID;
    assign ret_row[i] = ret_handle[11 * i + 3 +: 8];
    assign cx_here[i] = cx_valid[i] && cx_handle[11 * i +: 3] == BANK_ID;
    assign cx_row[i] = cx_handle[11 * i + 3 +: 8];
  end

  // Row lines, decoded in two levels: a group of 16 rows, then the row within it. The group terms
  // also open the group's clock gate.
  logic [15:0] acc_group;
  logic [15:0] acc_low;
  logic [15:0] match_group;
  logic [15:0] match_low;
  logic [15:0] ret_group [4];
  logic [15:0] ret_low [4];
  logic [15:0] cancel_group [4];
  logic [15:0] cancel_low [4];

  always_comb begin
    acc_group = {15'b0, acc_here} << acc_row[7:4];
    acc_low = 16'b1 << acc_row[3:0];
    match_group = {15'b0, mt_valid && mt_hit} << mt_row[7:4];
    match_low = 16'b1 << mt_row[3:0];
    for (int i = 0; i < 4; i++) begin
      ret_group[i] = {15'b0, ret_here[i]} << ret_row[i][7:4];
      ret_low[i] = 16'b1 << ret_row[i][3:0];
      cancel_group[i] = {15'b0, cx_here[i]} << cx_row[i][7:4];
      cancel_low[i] = 16'b1 << cx_row[i][3:0];
    end
  end

  logic [255:0] acc_line;
  logic [255:0] ret_line;
  logic [255:0] match_line;
  logic [255:0] cancel_line;
  logic [15:0] group_write;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      acc_line[16 * g +: 16] = acc_low & {16{acc_group[g]}};
      match_line[16 * g +: 16] = match_low & {16{match_group[g]}};
      ret_line[16 * g +: 16] = '0;
      cancel_line[16 * g +: 16] = '0;
      group_write[g] = acc_group[g] | match_group[g];
      for (int i = 0; i < 4; i++) begin
        ret_line[16 * g +: 16] = ret_line[16 * g +: 16] | (ret_low[i] & {16{ret_group[i][g]}});
        cancel_line[16 * g +: 16] = cancel_line[16 * g +: 16] | (cancel_low[i] & {16{cancel_group[i][g]}});
        group_write[g] = group_write[g] | ret_group[i][g] | cancel_group[i][g];
      end
    end
  end

  // Per handle: an acceptance wins over a retire, a retire over a match or a cancel. The sweeper
  // commits matches of LIVE handles only, while a cancel may reach a handle retired after its
  // check, so only the cancel tests the state.
  logic [255:0] state0_next;
  logic [255:0] state1_next;

  assign state1_next = ~acc_line & ~ret_line & (state1 | match_line);
  assign state0_next = acc_line | (~ret_line & ((state0 & ~match_line) | (owed & cancel_line)));

  // One clock gate for each group of 16 rows. Every handle keeps its own hold path under the
  // gate, since a write opens the gate for all 16 rows of its group.
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic group_clk;

    ksg_clock_gate u_gate (
      .clk(clk),
      .enable(group_write[g] || rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        state0[16 * g +: 16] <= '0;
        state1[16 * g +: 16] <= '0;
      end else begin
        state0[16 * g +: 16] <= state0_next[16 * g +: 16];
        state1[16 * g +: 16] <= state1_next[16 * g +: 16];
      end
    end

    always_ff @(posedge group_clk) begin
      port0[16 * g +: 16] <= (acc_line[16 * g +: 16] & {16{acc_entry[ENT_PORT_LSB]}}) | (~acc_line[16 * g +: 16] & port0[16 * g +: 16]);
      port1[16 * g +: 16] <= (acc_line[16 * g +: 16] & {16{acc_entry[ENT_PORT_LSB + 1]}}) | (~acc_line[16 * g +: 16] & port1[16 * g +: 16]);
    end
  end

  // Lookups select a row by a one-hot line, which keeps the select fan-out off the long paths
  function automatic logic pick(input logic [255:0] line, input logic [255:0] bits);
    pick = (line & bits) != '0;
  endfunction

  assign chk_busy = pick(chk_line, busy);

  assign fetch_state = {pick(fetch_line, port1), pick(fetch_line, port0), pick(fetch_line, state1),
                        pick(fetch_line, state0)};

  // a retire at a given row of this bank
  function automatic logic retired_at(input logic [7:0] row, input logic [3:0] here,
                                      input logic [43:0] handles);
    retired_at = 1'b0;
    for (int i = 0; i < 4; i++) begin
      retired_at = retired_at | (here[i] && handles[11 * i + 3 +: 8] == row);
    end
  endfunction

  // look-ahead stage: the row issued in the next cycle, corrected for this edge
  logic ahead_live_q;
  logic [3:0] ahead_owed_q;
  logic ahead_live;
  logic [3:0] ahead_owed;
  logic [1:0] ahead_state;
  logic [1:0] ahead_port;

  assign ahead_state = {pick(ahead_line, state1), pick(ahead_line, state0)};
  assign ahead_port = {pick(ahead_line, port1), pick(ahead_line, port0)};
  assign ahead_live = (ahead_state == HANDLE_LIVE && !retired_at(ahead_row, ret_here, ret_handle))
                      || (acc_here && acc_row == ahead_row);

  for (genvar p = 0; p < 4; p++) begin : g_ahead
    assign ahead_owed[p] = ahead_state == HANDLE_OWED && ahead_port == 2'(p);
  end

  always_ff @(posedge clk) begin
    ahead_live_q <= ahead_live;
    ahead_owed_q <= ahead_owed;
  end

  // write buffer
  logic [3:0] slot_valid;
  logic [7:0] slot_row [4];
  logic [ENTRY_BITS-1:0] slot_entry [4];

  // Issue: read the issued row if its handle was LIVE a cycle ago, else write from the buffer. An
  // order accepted since can't be under the kills of the running pass, so it needs no read.
  logic read;
  logic pop;
  logic direct;
  logic push;
  logic [3:0] pop_slot;
  logic [3:0] push_slot;
  logic [3:0] merge_slot;
  logic [3:0] free_slot;
  logic [3:0] slot_valid_next;
  logic [7:0] pop_row;
  logic [ENTRY_BITS-1:0] pop_entry;

  assign read = issue_read && ahead_live_q;
  assign pop = !read && slot_valid != '0;
  assign direct = !read && slot_valid == '0 && acc_here;
  assign push = acc_here && !direct;

  always_comb begin
    pop_slot = slot_valid & (~slot_valid + 4'd1);
    free_slot = ~slot_valid & (slot_valid + 4'd1);
    for (int j = 0; j < 4; j++) begin
      merge_slot[j] = slot_valid[j] && slot_row[j] == acc_row;
    end
    if (!push) begin
      push_slot = '0;
    end else if (merge_slot != '0) begin
      push_slot = merge_slot;
    end else begin
      push_slot = free_slot;
    end
    slot_valid_next = (slot_valid & ~(pop ? pop_slot : 4'd0)) | push_slot;
    pop_row = '0;
    pop_entry = '0;
    for (int j = 0; j < 4; j++) begin
      pop_row = pop_row | (slot_row[j] & {8{pop_slot[j]}});
      pop_entry = pop_entry | (slot_entry[j] & {ENTRY_BITS{pop_slot[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (push_slot[j]) begin
        slot_row[j] <= acc_row;
        slot_entry[j] <= acc_entry;
      end
    end
  end

  assign count = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) + 3'(slot_valid[3]);

  // macro port registers
  logic [ENTRY_BITS-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= read || pop || direct;
      bank_we <= pop || direct;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      bank_addr <= issue_row;
    end else if (pop) begin
      bank_addr <= pop_row;
    end else if (direct) begin
      bank_addr <= acc_row;
    end
    if (pop) begin
      wdata_q <= pop_entry;
    end else if (direct) begin
      wdata_q <= acc_entry;
    end
  end

  assign bank_wdata = {{(64 - ENTRY_BITS){1'b0}}, wdata_q};

  // issue stage: LIVE at the read edge's start, and owed bits for a rescan
  logic issue_live_q;
  logic [3:0] issue_owed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_live_q <= 1'b0;
      issue_owed_q <= '0;
    end else begin
      issue_live_q <= read && !retired_at(issue_row, ret_here, ret_handle);
      issue_owed_q <= ahead_owed_q & rescan & {4{issue}};
    end
  end

  // read stage: buffered copy of the row being read, and LIVE after this edge's retires
  logic reading;
  logic [3:0] hit_slot;
  logic [SWEEP_BITS-1:0] hit_entry;
  logic copy_q;
  logic [SWEEP_BITS-1:0] copy_entry_q;

  assign reading = bank_ce && !bank_we;

  always_comb begin
    hit_entry = '0;
    for (int j = 0; j < 4; j++) begin
      hit_slot[j] = slot_valid[j] && slot_row[j] == read_row;
      hit_entry = hit_entry | (slot_entry[j][SWEEP_BITS-1:0] & {SWEEP_BITS{hit_slot[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_q <= 1'b0;
      read_live <= 1'b0;
      read_owed <= '0;
    end else begin
      copy_q <= reading && hit_slot != '0;
      read_live <= issue_live_q && !retired_at(read_row, ret_here, ret_handle);
      read_owed <= issue_owed_q;
    end
  end

  always_ff @(posedge clk) begin
    copy_entry_q <= hit_entry;
  end

  assign read_entry = copy_q ? copy_entry_q : bank_rdata[SWEEP_BITS-1:0];

  // entries never share a row in the buffer, and a push always finds a slot
  a_one_slot_per_row: assert property (@(posedge clk) disable iff (rst !== 1'b0) (hit_slot & (hit_slot - 4'd1)) == 4'd0);
  a_push_has_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || push_slot != '0);

  // a sweep match only ever lands on a LIVE handle, so no handle is owed twice for one order
  a_match_on_live: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(mt_valid && mt_hit) || {state1[mt_row], state0[mt_row]} == HANDLE_LIVE);

endmodule
