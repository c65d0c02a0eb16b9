// Verdict pipeline of BISHA-KSG.
// An order taken at edge n reads the account and symbol macros at edge n+1, selects its account slot and symbol flag
// by edge n+2, looks up its desk and firm flags by edge n+3 and loads its verdict into the output register at edge n+4.
// Every flag write of the kill manager is compared with the orders between their flag read and their verdict, and a
// kill sets the race bit of a matching order while a release clears the flag bit that it read. The unit owns the
// functional ports of both table macros and lends them to the kill manager on request.
module ksg_verdict
  import ksg_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // orders
  input  logic ord_in_valid,
  output logic ord_in_ready,
  input  logic [127:0] ord_in_data,
  output logic ord_out_valid,
  output logic [127:0] ord_out_data,
  output logic [7:0] ord_out_verdict,

  // account table macro
  output logic acct_ce,
  output logic acct_we,
  output logic [7:0] acct_addr,
  output logic [255:0] acct_wdata,
  // bit 15 of every account slot is spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] acct_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // symbol flag macro
  output logic sym_ce,
  output logic sym_we,
  output logic [5:0] sym_addr,
  output logic [255:0] sym_wdata,
  input  logic [255:0] sym_rdata,

  // kill manager
  input  logic km_acct_ce,
  input  logic km_acct_we,
  input  logic [7:0] km_acct_addr,
  input  logic [255:0] km_acct_wdata,
  input  logic km_sym_ce,
  input  logic km_sym_we,
  input  logic [5:0] km_sym_addr,
  input  logic [255:0] km_sym_wdata,
  input  logic hold_orders,
  input  logic init_done,
  input  logic broadcast_valid,
  input  logic broadcast_kill,
  input  logic [2:0] broadcast_level,
  input  logic [13:0] broadcast_node,

  // flag lookups
  output logic [7:0] session_read,
  input  logic session_killed,
  output logic [7:0] desk_read,
  input  logic desk_killed,
  output logic [5:0] firm_read,
  input  logic firm_killed,

  // live table
  output logic acc_valid,
  output logic [10:0] acc_handle,
  output logic [63:0] acc_entry,
  output logic [10:0] chk_handle,
  input  logic chk_busy,
  output logic [3:0] inflight_valid,
  output logic [11:0] inflight_bank,
  input  logic wbuf_throttle,

  // events
  output logic ev_order,
  output logic ev_accept,
  output logic ev_reject
);

  // pin registers
  logic in_valid_q;
  logic [127:0] in_data_q;
  logic in_taken_q;
  logic ready_q;

  always_ff @(posedge clk) begin
    in_valid_q <= ord_in_valid;
    in_data_q <= ord_in_data;
  end

  // in_taken_q remembers that ready was 1 at the edge that loaded the pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      in_taken_q <= 1'b0;
    end else begin
      ready_q <= init_done && !hold_orders && !wbuf_throttle;
      in_taken_q <= ready_q;
    end
  end

  assign ord_in_ready = ready_q;

  logic s0_valid;
  assign s0_valid = in_valid_q && in_taken_q;

  // flag write broadcast by level
  logic broadcast_session;
  logic broadcast_desk;
  logic broadcast_firm;
  logic broadcast_account;
  logic broadcast_symbol;
  logic broadcast_release;

  assign broadcast_session = broadcast_valid && broadcast_level == LEVEL_SESSION;
  assign broadcast_desk = broadcast_valid && broadcast_level == LEVEL_DESK;
  assign broadcast_firm = broadcast_valid && broadcast_level == LEVEL_FIRM;
  assign broadcast_account = broadcast_valid && broadcast_level == LEVEL_ACCOUNT;
  assign broadcast_symbol = broadcast_valid && broadcast_level == LEVEL_SYMBOL;
  assign broadcast_release = !broadcast_kill;

  // cycle 1: macro addresses and session flag
  logic [7:0] s0_session;
  assign s0_session = in_data_q[ORD_SESSION_LSB +: 8];
  assign session_read = s0_session;

  assign acct_ce = km_acct_ce || s0_valid;
  assign acct_we = km_acct_we;
  assign acct_addr = km_acct_ce ? km_acct_addr : in_data_q[ORD_ACCOUNT_LSB + 4 +: 8];
  assign acct_wdata = km_acct_wdata;

  assign sym_ce = km_sym_ce || s0_valid;
  assign sym_we = km_sym_we;
  assign sym_addr = km_sym_ce ? km_sym_addr : in_data_q[ORD_SYMBOL_LSB + 8 +: 6];
  assign sym_wdata = km_sym_wdata;

  logic s0_session_hit;
  assign s0_session_hit = broadcast_session && s0_session == broadcast_node[7:0];

  logic s1_valid;
  logic [127:0] s1_data;
  logic s1_session_killed;
  logic s1_race;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= in_data_q;
    s1_session_killed <= session_killed && !(s0_session_hit && broadcast_release);
    s1_race <= s0_session_hit && broadcast_kill;
  end

  // cycle 2: account slot and symbol flag from the macro words
  logic [14:0] account_slots [16];
  logic [14:0] account_slot;
  logic [7:0] s1_session;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    assign account_slots[slot] = acct_rdata[16 * slot +: 15];
  end

  assign account_slot = account_slots[s1_data[ORD_ACCOUNT_LSB +: 4]];
  assign s1_session = s1_data[ORD_SESSION_LSB +: 8];

  logic s1_session_hit;
  assign s1_session_hit = broadcast_session && s1_session == broadcast_node[7:0];

  logic s2_valid;
  logic [127:0] s2_data;
  logic [7:0] s2_desk;
  logic [5:0] s2_firm;
  logic s2_account_killed;
  logic s2_symbol_killed;
  logic s2_session_killed;
  logic s2_race;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_desk <= account_slot[ACCT_DESK_LSB +: 8];
    s2_firm <= account_slot[ACCT_FIRM_LSB +: 6];
    s2_account_killed <= account_slot[ACCT_KILL_BIT];
    s2_symbol_killed <= sym_rdata[s1_data[ORD_SYMBOL_LSB +: 8]];
    s2_session_killed <= s1_session_killed && !(s1_session_hit && broadcast_release);
    s2_race <= s1_race || (s1_session_hit && broadcast_kill);
  end

  // cycle 3: desk and firm flags, handle lookup
  logic [7:0] s2_session;
  assign s2_session = s2_data[ORD_SESSION_LSB +: 8];
  assign desk_read = s2_desk;
  assign firm_read = s2_firm;
  assign chk_handle = s2_data[ORD_HANDLE_LSB +: 11];

  logic s2_session_hit;
  logic s2_desk_hit;
  logic s2_firm_hit;

  assign s2_session_hit = broadcast_session && s2_session == broadcast_node[7:0];
  assign s2_desk_hit = broadcast_desk && s2_desk == broadcast_node[7:0];
  assign s2_firm_hit = broadcast_firm && s2_firm == broadcast_node[5:0];

  logic s3_valid;
  logic [127:0] s3_data;
  logic [7:0] s3_desk;
  logic [5:0] s3_firm;
  logic s3_firm_killed;
  logic s3_desk_killed;
  logic s3_account_killed;
  logic s3_symbol_killed;
  logic s3_session_killed;
  logic s3_race;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_data <= s2_data;
    s3_desk <= s2_desk;
    s3_firm <= s2_firm;
    s3_firm_killed <= firm_killed && !(s2_firm_hit && broadcast_release);
    s3_desk_killed <= desk_killed && !(s2_desk_hit && broadcast_release);
    s3_account_killed <= s2_account_killed;
    s3_symbol_killed <= s2_symbol_killed;
    s3_session_killed <= s2_session_killed && !(s2_session_hit && broadcast_release);
    s3_race <= s2_race || ((s2_session_hit || s2_desk_hit || s2_firm_hit) && broadcast_kill);
  end

  // cycle 4: race check, handle check and verdict
  logic [7:0] s3_session;
  logic [11:0] s3_account;
  logic [13:0] s3_symbol;
  logic [10:0] s3_handle;
  logic s3_session_hit;
  logic s3_desk_hit;
  logic s3_firm_hit;
  logic s3_account_hit;
  logic s3_symbol_hit;
  logic race_hit;
  logic handle_busy;
  logic [7:1] reject;

  assign s3_session = s3_data[ORD_SESSION_LSB +: 8];
  assign s3_account = s3_data[ORD_ACCOUNT_LSB +: 12];
  assign s3_symbol = s3_data[ORD_SYMBOL_LSB +: 14];
  assign s3_handle = s3_data[ORD_HANDLE_LSB +: 11];

  assign s3_session_hit = broadcast_session && s3_session == broadcast_node[7:0];
  assign s3_desk_hit = broadcast_desk && s3_desk == broadcast_node[7:0];
  assign s3_firm_hit = broadcast_firm && s3_firm == broadcast_node[5:0];
  assign s3_account_hit = broadcast_account && s3_account == broadcast_node[11:0];
  assign s3_symbol_hit = broadcast_symbol && s3_symbol == broadcast_node;

  assign race_hit = s3_race
    || ((s3_session_hit || s3_desk_hit || s3_firm_hit || s3_account_hit || s3_symbol_hit) && broadcast_kill);

  // the order in the output register is not yet LIVE in the live table
  assign handle_busy = chk_busy || (acc_valid && acc_handle == s3_handle);

  assign reject[VERDICT_FIRM] = s3_firm_killed && !(s3_firm_hit && broadcast_release);
  assign reject[VERDICT_DESK] = s3_desk_killed && !(s3_desk_hit && broadcast_release);
  assign reject[VERDICT_ACCOUNT] = s3_account_killed && !(s3_account_hit && broadcast_release);
  assign reject[VERDICT_SYMBOL] = s3_symbol_killed && !(s3_symbol_hit && broadcast_release);
  assign reject[VERDICT_SESSION] = s3_session_killed && !(s3_session_hit && broadcast_release);
  assign reject[VERDICT_HANDLE] = handle_busy;
  assign reject[VERDICT_RACE] = race_hit;

  logic out_valid;
  logic [127:0] out_data;
  logic [7:0] out_verdict;
  logic [7:0] out_desk;
  logic [5:0] out_firm;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_verdict <= '0;
    end else begin
      out_valid <= s3_valid;
      out_verdict <= s3_valid ? {reject, reject == '0} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= s3_data;
    out_desk <= s3_desk;
    out_firm <= s3_firm;
  end

  assign ord_out_valid = out_valid;
  assign ord_out_data = out_data;
  assign ord_out_verdict = out_verdict;

  // accepted order to the live table
  assign acc_valid = out_verdict[VERDICT_ACCEPT];
  assign acc_handle = out_data[ORD_HANDLE_LSB +: 11];

  always_comb begin
    acc_entry = '0;
    acc_entry[ENT_FIRM_LSB +: 6] = out_firm;
    acc_entry[ENT_DESK_LSB +: 8] = out_desk;
    acc_entry[ENT_ACCOUNT_LSB +: 12] = out_data[ORD_ACCOUNT_LSB +: 12];
    acc_entry[ENT_SYMBOL_LSB +: 14] = out_data[ORD_SYMBOL_LSB +: 14];
    acc_entry[ENT_SESSION_LSB +: 8] = out_data[ORD_SESSION_LSB +: 8];
    acc_entry[ENT_PORT_LSB +: 2] = out_data[ORD_PORT_LSB +: 2];
    acc_entry[ENT_SIDE_BIT] = out_data[ORD_SIDE_BIT];
  end

  // orders in flight, stage i in bit i
  assign inflight_valid = {s3_valid, s2_valid, s1_valid, s0_valid};
  assign inflight_bank = {s3_data[2:0], s2_data[2:0], s1_data[2:0], in_data_q[2:0]};

  assign ev_order = s0_valid;
  assign ev_accept = out_verdict[VERDICT_ACCEPT];
  assign ev_reject = out_valid && !out_verdict[VERDICT_ACCEPT];

  // The kill manager may take a table macro only in a cycle in which no order reads it.
  a_table_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(s0_valid && (km_acct_ce || km_sym_ce)));

  // An account or symbol flag is written while only the last stage can hold an order that read the old word.
  a_table_broadcast_stage: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(broadcast_account || broadcast_symbol) || (!s0_valid && !s1_valid && !s2_valid));

endmodule
