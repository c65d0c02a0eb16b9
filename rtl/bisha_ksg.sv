// BISHA-KSG kill-switch and cancel-on-disconnect engine. Orders are checked in a five-cycle verdict
// pipeline against kill flags, accepted orders are kept in the live-order table, and every kill queues a
// sweep that turns the live orders under its node into cancels on four exchange ports.
module bisha_ksg
  import ksg_pkg::*;
#(
  parameter int KILL_SLOTS = 2
) (
  // clocks, resets and test
  input  logic core_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic tap_tck,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  input  logic tap_trst_n,

  // orders
  input  logic ord_in_valid,
  output logic ord_in_ready,
  input  logic [127:0] ord_in_data,
  output logic ord_out_valid,
  output logic [127:0] ord_out_data,
  output logic [7:0] ord_out_verdict,

  // retire ports
  input  logic [3:0] ret_valid,
  input  logic [63:0] ret_data,

  // kill commands
  input  logic kill_valid,
  output logic kill_ready,
  input  logic [31:0] kill_data,
  output logic kill_ack_valid,
  output logic [31:0] kill_ack_data,

  // cancels to the exchange ports
  output logic [3:0] cxl_valid,
  output logic [127:0] cxl_data,
  input  logic [3:0] cxl_credit,

  // configuration ring
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data
);

  // The delay lines put the shift groups at least 300 ps apart at their flops at
  // the FF corner. The 5% derates take a tenth of each line's delay off the gap,
  // so every later line needs more stages than the one before it.
  localparam int DELAY_STAGES_G1 = 12;
  localparam int DELAY_STAGES_G2 = 26;
  localparam int DELAY_STAGES_G3 = 43;

  // shift group clocks
  logic scan_clk_g1;
  logic scan_clk_g2;
  logic scan_clk_g3;
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_ring;

  ksg_clock_delay #(
    .STAGES(DELAY_STAGES_G1)
  ) u_scan_delay_g1 (
    .clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(scan_clk_g1)
  );

  ksg_clock_delay #(
    .STAGES(DELAY_STAGES_G2)
  ) u_scan_delay_g2 (
    .clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(scan_clk_g2)
  );

  ksg_clock_delay #(
    .STAGES(DELAY_STAGES_G3)
  ) u_scan_delay_g3 (
    .clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(scan_clk_g3)
  );

  ksg_clock_mux u_clk_mux_g0 (
    .clk0(core_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(clk_g0)
  );

  ksg_clock_mux u_clk_mux_g1 (
    .clk0(core_clk),
    .clk1(scan_clk_g1),
    .select(test_mode),
    .clk_out(clk_g1)
  );

  ksg_clock_mux u_clk_mux_g2 (
    .clk0(core_clk),
    .clk1(scan_clk_g2),
    .select(test_mode),
    .clk_out(clk_g2)
  );

  ksg_clock_mux u_clk_mux_g3 (
    .clk0(core_clk),
    .clk1(scan_clk_g3),
    .select(test_mode),
    .clk_out(clk_g3)
  );

  ksg_clock_mux u_clk_mux_ring (
    .clk0(ring_clk),
    .clk1(scan_clk_g3),
    .select(test_mode),
    .clk_out(clk_ring)
  );

  // resets
  logic rst_core;
  logic rst_ring;
  logic bist_busy;
  logic rst_func;

  ksg_reset_sync u_core_reset_sync (
    .clk(clk_g3),
    .rst_n(rst_n),
    .rst(rst_core)
  );

  ksg_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .rst(rst_ring)
  );

  // BIST overwrites every table, so the functional units restart after it
  assign rst_func = rst_core | bist_busy;

  // chains
  assign scan_out = '0;

  // macro buses
  logic acct_ce;
  logic acct_we;
  logic [7:0] acct_addr;
  logic [255:0] acct_wdata;
  logic [255:0] acct_rdata;
  logic sym_ce;
  logic sym_we;
  logic [5:0] sym_addr;
  logic [255:0] sym_wdata;
  logic [255:0] sym_rdata;
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [63:0] bank_addr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;
  logic [3:0] q_wen;
  logic [27:0] q_waddr;
  logic [255:0] q_wdata;
  logic [3:0] q_ren;
  logic [27:0] q_raddr;
  logic [255:0] q_rdata;

  // BIST buses
  logic bist_ce;
  logic bist_symbol_ce;
  logic bist_we;
  logic bist_queue_wen;
  logic bist_queue_ren;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [16:0] bist_status;
  logic bist_request;

  // macros
  ksg_sram_account u_sram_account (
    .clk(clk_g0),
    .test_mode(test_mode),
    .ce(acct_ce),
    .we(acct_we),
    .addr(acct_addr),
    .wdata(acct_wdata),
    .rdata(acct_rdata),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({256{bist_data}})
  );

  ksg_sram_symbol u_sram_symbol (
    .clk(clk_g0),
    .test_mode(test_mode),
    .ce(sym_ce),
    .we(sym_we),
    .addr(sym_addr),
    .wdata(sym_wdata),
    .rdata(sym_rdata),
    .bist_sel(bist_busy),
    .bist_ce(bist_symbol_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata({256{bist_data}})
  );

  ksg_sram_bank u_sram_bank0 (
    .clk(clk_g0),
    .test_mode(test_mode),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[7:0]),
    .wdata(bank_wdata[63:0]),
    .rdata(bank_rdata[63:0]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank1 (
    .clk(clk_g0),
    .test_mode(test_mode),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[15:8]),
    .wdata(bank_wdata[127:64]),
    .rdata(bank_rdata[127:64]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank2 (
    .clk(clk_g1),
    .test_mode(test_mode),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[23:16]),
    .wdata(bank_wdata[191:128]),
    .rdata(bank_rdata[191:128]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank3 (
    .clk(clk_g1),
    .test_mode(test_mode),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[31:24]),
    .wdata(bank_wdata[255:192]),
    .rdata(bank_rdata[255:192]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank4 (
    .clk(clk_g2),
    .test_mode(test_mode),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_addr[39:32]),
    .wdata(bank_wdata[319:256]),
    .rdata(bank_rdata[319:256]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank5 (
    .clk(clk_g2),
    .test_mode(test_mode),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_addr[47:40]),
    .wdata(bank_wdata[383:320]),
    .rdata(bank_rdata[383:320]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank6 (
    .clk(clk_g3),
    .test_mode(test_mode),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_addr[55:48]),
    .wdata(bank_wdata[447:384]),
    .rdata(bank_rdata[447:384]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_bank u_sram_bank7 (
    .clk(clk_g3),
    .test_mode(test_mode),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_addr[63:56]),
    .wdata(bank_wdata[511:448]),
    .rdata(bank_rdata[511:448]),
    .bist_sel(bist_busy),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  ksg_sram_queue u_sram_queue0 (
    .clk(clk_g3),
    .test_mode(test_mode),
    .wen(q_wen[0]),
    .waddr(q_waddr[6:0]),
    .wdata(q_wdata[63:0]),
    .ren(q_ren[0]),
    .raddr(q_raddr[6:0]),
    .rdata(q_rdata[63:0]),
    .bist_sel(bist_busy),
    .bist_wen(bist_queue_wen),
    .bist_waddr(bist_addr[6:0]),
    .bist_wdata({64{bist_data}}),
    .bist_ren(bist_queue_ren),
    .bist_raddr(bist_addr[6:0])
  );

  ksg_sram_queue u_sram_queue1 (
    .clk(clk_g3),
    .test_mode(test_mode),
    .wen(q_wen[1]),
    .waddr(q_waddr[13:7]),
    .wdata(q_wdata[127:64]),
    .ren(q_ren[1]),
    .raddr(q_raddr[13:7]),
    .rdata(q_rdata[127:64]),
    .bist_sel(bist_busy),
    .bist_wen(bist_queue_wen),
    .bist_waddr(bist_addr[6:0]),
    .bist_wdata({64{bist_data}}),
    .bist_ren(bist_queue_ren),
    .bist_raddr(bist_addr[6:0])
  );

  ksg_sram_queue u_sram_queue2 (
    .clk(clk_g3),
    .test_mode(test_mode),
    .wen(q_wen[2]),
    .waddr(q_waddr[20:14]),
    .wdata(q_wdata[191:128]),
    .ren(q_ren[2]),
    .raddr(q_raddr[20:14]),
    .rdata(q_rdata[191:128]),
    .bist_sel(bist_busy),
    .bist_wen(bist_queue_wen),
    .bist_waddr(bist_addr[6:0]),
    .bist_wdata({64{bist_data}}),
    .bist_ren(bist_queue_ren),
    .bist_raddr(bist_addr[6:0])
  );

  ksg_sram_queue u_sram_queue3 (
    .clk(clk_g3),
    .test_mode(test_mode),
    .wen(q_wen[3]),
    .waddr(q_waddr[27:21]),
    .wdata(q_wdata[255:192]),
    .ren(q_ren[3]),
    .raddr(q_raddr[27:21]),
    .rdata(q_rdata[255:192]),
    .bist_sel(bist_busy),
    .bist_wen(bist_queue_wen),
    .bist_waddr(bist_addr[6:0]),
    .bist_wdata({64{bist_data}}),
    .bist_ren(bist_queue_ren),
    .bist_raddr(bist_addr[6:0])
  );


  // verdict pipeline and flags
  logic km_acct_ce;
  logic km_acct_we;
  logic [7:0] km_acct_addr;
  logic [255:0] km_acct_wdata;
  logic km_sym_ce;
  logic km_sym_we;
  logic [5:0] km_sym_addr;
  logic [255:0] km_sym_wdata;
  logic hold_orders;
  logic init_done;
  logic broadcast_valid;
  logic broadcast_kill;
  logic [2:0] broadcast_level;
  logic [13:0] broadcast_node;
  logic [7:0] session_read;
  logic session_killed;
  logic [7:0] desk_read;
  logic desk_killed;
  logic [5:0] firm_read;
  logic firm_killed;
  logic flag_we;
  logic acc_valid;
  logic [10:0] acc_handle;
  logic [63:0] acc_entry;
  logic [10:0] chk_handle;
  logic chk_busy;
  logic [3:0] inflight_valid;
  logic [11:0] inflight_bank;
  logic wbuf_throttle;
  logic ev_order;
  logic ev_accept;
  logic ev_reject;

  ksg_verdict u_verdict (
    .clk(clk_g0),
    .rst(rst_func),
    .ord_in_valid(ord_in_valid),
    .ord_in_ready(ord_in_ready),
    .ord_in_data(ord_in_data),
    .ord_out_valid(ord_out_valid),
    .ord_out_data(ord_out_data),
    .ord_out_verdict(ord_out_verdict),
    .acct_ce(acct_ce),
    .acct_we(acct_we),
    .acct_addr(acct_addr),
    .acct_wdata(acct_wdata),
    .acct_rdata(acct_rdata),
    .sym_ce(sym_ce),
    .sym_we(sym_we),
    .sym_addr(sym_addr),
    .sym_wdata(sym_wdata),
    .sym_rdata(sym_rdata),
    .km_acct_ce(km_acct_ce),
    .km_acct_we(km_acct_we),
    .km_acct_addr(km_acct_addr),
    .km_acct_wdata(km_acct_wdata),
    .km_sym_ce(km_sym_ce),
    .km_sym_we(km_sym_we),
    .km_sym_addr(km_sym_addr),
    .km_sym_wdata(km_sym_wdata),
    .hold_orders(hold_orders),
    .init_done(init_done),
    .broadcast_valid(broadcast_valid),
    .broadcast_kill(broadcast_kill),
    .broadcast_level(broadcast_level),
    .broadcast_node(broadcast_node),
    .session_read(session_read),
    .session_killed(session_killed),
    .desk_read(desk_read),
    .desk_killed(desk_killed),
    .firm_read(firm_read),
    .firm_killed(firm_killed),
    .acc_valid(acc_valid),
    .acc_handle(acc_handle),
    .acc_entry(acc_entry),
    .chk_handle(chk_handle),
    .chk_busy(chk_busy),
    .inflight_valid(inflight_valid),
    .inflight_bank(inflight_bank),
    .wbuf_throttle(wbuf_throttle),
    .ev_order(ev_order),
    .ev_accept(ev_accept),
    .ev_reject(ev_reject)
  );

  ksg_flags u_flags (
    .clk(clk_g0),
    .rst(rst_func),
    .scan_en(scan_en),
    .session_read(session_read),
    .session_killed(session_killed),
    .desk_read(desk_read),
    .desk_killed(desk_killed),
    .firm_read(firm_read),
    .firm_killed(firm_killed),
    .flag_we(flag_we),
    .flag_level(broadcast_level),
    .flag_node(broadcast_node[7:0]),
    .flag_set(broadcast_kill)
  );

  // kill manager
  logic [4:0] kq_count;
  logic [KILL_SLOTS*3-1:0] kq_level;
  logic [KILL_SLOTS*14-1:0] kq_node;
  logic sw_take;
  logic sw_pass_done;
  logic cfg_acct_valid;
  logic [11:0] cfg_acct_index;
  logic [7:0] cfg_acct_desk;
  logic [5:0] cfg_acct_firm;
  logic cfg_acct_done;
  logic ev_kill;
  logic ev_release;
  logic ev_drop;

  ksg_kill_manager #(
    .KILL_SLOTS(KILL_SLOTS)
  ) u_kill_manager (
    .clk(clk_g2),
    .rst(rst_func),
    .scan_en(scan_en),
    .kill_valid(kill_valid),
    .kill_ready(kill_ready),
    .kill_data(kill_data),
    .kill_ack_valid(kill_ack_valid),
    .kill_ack_data(kill_ack_data),
    .km_acct_ce(km_acct_ce),
    .km_acct_we(km_acct_we),
    .km_acct_addr(km_acct_addr),
    .km_acct_wdata(km_acct_wdata),
    .acct_rdata(acct_rdata),
    .km_sym_ce(km_sym_ce),
    .km_sym_we(km_sym_we),
    .km_sym_addr(km_sym_addr),
    .km_sym_wdata(km_sym_wdata),
    .sym_rdata(sym_rdata),
    .hold_orders(hold_orders),
    .init_done(init_done),
    .flag_we(flag_we),
    .broadcast_valid(broadcast_valid),
    .broadcast_kill(broadcast_kill),
    .broadcast_level(broadcast_level),
    .broadcast_node(broadcast_node),
    .kq_count(kq_count),
    .kq_level(kq_level),
    .kq_node(kq_node),
    .sw_take(sw_take),
    .sw_pass_done(sw_pass_done),
    .cfg_acct_valid(cfg_acct_valid),
    .cfg_acct_index(cfg_acct_index),
    .cfg_acct_desk(cfg_acct_desk),
    .cfg_acct_firm(cfg_acct_firm),
    .cfg_acct_done(cfg_acct_done),
    .ev_kill(ev_kill),
    .ev_release(ev_release),
    .ev_drop(ev_drop)
  );

  // live-order table and sweeper
  logic sw_issue;
  logic sw_read;
  logic [7:0] sw_row;
  logic [7:0] sw_row_next;
  logic [3:0] sw_rescan;
  logic sw_hold;
  logic rd_valid;
  logic [7:0] rd_row;
  logic [7:0] rd_live;
  logic [8*(ENT_PORT_LSB+2)-1:0] rd_entry;
  logic [31:0] rd_owed;
  logic [3:0] ret_apply;
  logic [43:0] ret_handle;
  logic mt_valid;
  logic [7:0] mt_row;
  logic [7:0] mt_mask;
  logic [43:0] cx_handle;
  logic [3:0] fetch_req;
  logic [31:0] fetch_row;
  logic [3:0] fetch_grant;
  logic [3:0] fetch_valid;
  logic [31:0] fetch_state;
  logic [3:0] wd_write;
  logic [7:0] wd_row;
  logic [31:0] wd_mask;
  logic [3:0] cq_full;
  logic [3:0] cq_idle;
  logic [2:0] ev_retire;
  logic ev_handle_busy;
  logic ev_flush;
  logic ev_pass;
  logic [3:0] ev_queue_full;
  logic [3:0] ev_cancel;
  logic [3:0] ev_stale;

  assign cx_handle = {cxl_data[106:96], cxl_data[74:64], cxl_data[42:32], cxl_data[10:0]};

  ksg_live_table u_live_table (
    .clk(clk_g3),
    .clk_pair({clk_g3, clk_g2, clk_g1, clk_g0}),
    .rst(rst_func),
    .scan_en(scan_en),
    .init_done(init_done),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .acc_valid(acc_valid),
    .acc_handle(acc_handle),
    .acc_entry(acc_entry),
    .chk_handle(chk_handle),
    .chk_busy(chk_busy),
    .inflight_valid(inflight_valid),
    .inflight_bank(inflight_bank),
    .wbuf_throttle(wbuf_throttle),
    .sw_issue(sw_issue),
    .sw_read(sw_read),
    .sw_row(sw_row),
    .sw_row_next(sw_row_next),
    .sw_rescan(sw_rescan),
    .sw_hold(sw_hold),
    .rd_valid(rd_valid),
    .rd_row(rd_row),
    .rd_live(rd_live),
    .rd_entry(rd_entry),
    .rd_owed(rd_owed),
    .ret_apply(ret_apply),
    .ret_handle(ret_handle),
    .mt_valid(mt_valid),
    .mt_row(mt_row),
    .mt_mask(mt_mask),
    .cx_valid(cxl_valid),
    .cx_handle(cx_handle),
    .fetch_req(fetch_req),
    .fetch_row(fetch_row),
    .fetch_grant(fetch_grant),
    .fetch_valid(fetch_valid),
    .fetch_state(fetch_state),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .ev_retire(ev_retire),
    .ev_flush(ev_flush)
  );

  ksg_sweeper #(
    .KILL_SLOTS(KILL_SLOTS)
  ) u_sweeper (
    .clk(clk_g3),
    .rst(rst_func),
    .kq_count(kq_count),
    .kq_level(kq_level),
    .kq_node(kq_node),
    .sw_take(sw_take),
    .sw_pass_done(sw_pass_done),
    .sw_issue(sw_issue),
    .sw_read(sw_read),
    .sw_row(sw_row),
    .sw_row_next(sw_row_next),
    .sw_rescan(sw_rescan),
    .sw_hold(sw_hold),
    .rd_valid(rd_valid),
    .rd_row(rd_row),
    .rd_live(rd_live),
    .rd_entry(rd_entry),
    .rd_owed(rd_owed),
    .ret_apply(ret_apply),
    .ret_handle(ret_handle),
    .mt_valid(mt_valid),
    .mt_row(mt_row),
    .mt_mask(mt_mask),
    .wd_write(wd_write),
    .wd_row(wd_row),
    .wd_mask(wd_mask),
    .cq_full(cq_full),
    .cq_idle(cq_idle),
    .ev_pass(ev_pass),
    .ev_queue_full(ev_queue_full)
  );

  // cancel ports
  ksg_cancel_port #(
    .PORT(0)
  ) u_cancel_port0 (
    .clk(clk_g3),
    .rst(rst_func),
    .scan_en(scan_en),
    .init_done(init_done),
    .cxl_credit(cxl_credit[0]),
    .cxl_valid(cxl_valid[0]),
    .cxl_data(cxl_data[31:0]),
    .wd_write(wd_write[0]),
    .wd_row(wd_row),
    .wd_mask(wd_mask[7:0]),
    .cq_full(cq_full[0]),
    .cq_idle(cq_idle[0]),
    .q_wen(q_wen[0]),
    .q_waddr(q_waddr[6:0]),
    .q_wdata(q_wdata[63:0]),
    .q_ren(q_ren[0]),
    .q_raddr(q_raddr[6:0]),
    .q_rdata(q_rdata[63:0]),
    .fetch_req(fetch_req[0]),
    .fetch_row(fetch_row[7:0]),
    .fetch_grant(fetch_grant[0]),
    .fetch_valid(fetch_valid[0]),
    .fetch_state(fetch_state),
    .ret_apply(ret_apply),
    .ret_handle(ret_handle),
    .ev_cancel(ev_cancel[0]),
    .ev_stale(ev_stale[0])
  );

  ksg_cancel_port #(
    .PORT(1)
  ) u_cancel_port1 (
    .clk(clk_g3),
    .rst(rst_func),
    .scan_en(scan_en),
    .init_done(init_done),
    .cxl_credit(cxl_credit[1]),
    .cxl_valid(cxl_valid[1]),
    .cxl_data(cxl_data[63:32]),
    .wd_write(wd_write[1]),
    .wd_row(wd_row),
    .wd_mask(wd_mask[15:8]),
    .cq_full(cq_full[1]),
    .cq_idle(cq_idle[1]),
    .q_wen(q_wen[1]),
    .q_waddr(q_waddr[13:7]),
    .q_wdata(q_wdata[127:64]),
    .q_ren(q_ren[1]),
    .q_raddr(q_raddr[13:7]),
    .q_rdata(q_rdata[127:64]),
    .fetch_req(fetch_req[1]),
    .fetch_row(fetch_row[15:8]),
    .fetch_grant(fetch_grant[1]),
    .fetch_valid(fetch_valid[1]),
    .fetch_state(fetch_state),
    .ret_apply(ret_apply),
    .ret_handle(ret_handle),
    .ev_cancel(ev_cancel[1]),
    .ev_stale(ev_stale[1])
  );

  ksg_cancel_port #(
    .PORT(2)
  ) u_cancel_port2 (
    .clk(clk_g3),
    .rst(rst_func),
    .scan_en(scan_en),
    .init_done(init_done),
    .cxl_credit(cxl_credit[2]),
    .cxl_valid(cxl_valid[2]),
    .cxl_data(cxl_data[95:64]),
    .wd_write(wd_write[2]),
    .wd_row(wd_row),
    .wd_mask(wd_mask[23:16]),
    .cq_full(cq_full[2]),
    .cq_idle(cq_idle[2]),
    .q_wen(q_wen[2]),
    .q_waddr(q_waddr[20:14]),
    .q_wdata(q_wdata[191:128]),
    .q_ren(q_ren[2]),
    .q_raddr(q_raddr[20:14]),
    .q_rdata(q_rdata[191:128]),
    .fetch_req(fetch_req[2]),
    .fetch_row(fetch_row[23:16]),
    .fetch_grant(fetch_grant[2]),
    .fetch_valid(fetch_valid[2]),
    .fetch_state(fetch_state),
    .ret_apply(ret_apply),
    .ret_handle(ret_handle),
    .ev_cancel(ev_cancel[2]),
    .ev_stale(ev_stale[2])
  );

  ksg_cancel_port #(
    .PORT(3)
  ) u_cancel_port3 (
    .clk(clk_g3),
    .rst(rst_func),
    .scan_en(scan_en),
    .init_done(init_done),
    .cxl_credit(cxl_credit[3]),
    .cxl_valid(cxl_valid[3]),
    .cxl_data(cxl_data[127:96]),
    .wd_write(wd_write[3]),
    .wd_row(wd_row),
    .wd_mask(wd_mask[31:24]),
    .cq_full(cq_full[3]),
    .cq_idle(cq_idle[3]),
    .q_wen(q_wen[3]),
    .q_waddr(q_waddr[27:21]),
    .q_wdata(q_wdata[255:192]),
    .q_ren(q_ren[3]),
    .q_raddr(q_raddr[27:21]),
    .q_rdata(q_rdata[255:192]),
    .fetch_req(fetch_req[3]),
    .fetch_row(fetch_row[31:24]),
    .fetch_grant(fetch_grant[3]),
    .fetch_valid(fetch_valid[3]),
    .fetch_state(fetch_state),
    .ret_apply(ret_apply),
    .ret_handle(ret_handle),
    .ev_cancel(ev_cancel[3]),
    .ev_stale(ev_stale[3])
  );

  // counters and configuration ring
  logic [511:0] snapshot;
  logic snap_request;
  logic snap_done;
  logic acct_request;
  logic [11:0] acct_index;
  logic [13:0] acct_value;
  logic acct_done;
  logic core_ready;
  logic core_reset;

  // counted from the output register, which already holds the verdict
  assign ev_handle_busy = ord_out_valid && ord_out_verdict[VERDICT_HANDLE];

  ksg_counters u_counters (
    .clk(clk_g1),
    .rst(rst_func),
    .scan_en(scan_en),
    .ev_order(ev_order),
    .ev_accept(ev_accept),
    .ev_reject(ev_reject),
    .ev_kill(ev_kill),
    .ev_release(ev_release),
    .ev_drop(ev_drop),
    .ev_cancel(ev_cancel),
    .ev_retire(ev_retire),
    .ev_handle_busy(ev_handle_busy),
    .ev_pass(ev_pass),
    .ev_flush(ev_flush),
    .ev_stale(ev_stale),
    .ev_queue_full(ev_queue_full),
    .snapshot(snapshot),
    .ring_rst(rst_ring),
    .snap_request(snap_request),
    .snap_done(snap_done),
    .acct_request(acct_request),
    .acct_index(acct_index),
    .acct_value(acct_value),
    .acct_done(acct_done),
    .core_ready(core_ready),
    .core_reset(core_reset),
    .cfg_acct_valid(cfg_acct_valid),
    .cfg_acct_index(cfg_acct_index),
    .cfg_acct_desk(cfg_acct_desk),
    .cfg_acct_firm(cfg_acct_firm),
    .cfg_acct_done(cfg_acct_done),
    .init_done(init_done)
  );

  ksg_ring_node #(
    .KILL_SLOTS(KILL_SLOTS)
  ) u_ring_node (
    .clk(clk_ring),
    .rst(rst_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .acct_request(acct_request),
    .acct_index_held(acct_index),
    .acct_value(acct_value),
    .snap_request(snap_request),
    .acct_done(acct_done),
    .snap_done(snap_done),
    .core_ready(core_ready),
    .core_reset(core_reset),
    .snapshot(snapshot)
  );

  // memory BIST and test access port
  ksg_mbist u_mbist (
    .clk(clk_g3),
    .rst(rst_core),
    .scan_en(scan_en),
    .tap_trst_n(tap_trst_n),
    .tap_request(bist_request),
    .bist_busy(bist_busy),
    .bist_ce(bist_ce),
    .bist_symbol_ce(bist_symbol_ce),
    .bist_we(bist_we),
    .bist_queue_wen(bist_queue_wen),
    .bist_queue_ren(bist_queue_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bank_rdata(bank_rdata),
    .account_rdata(acct_rdata),
    .symbol_rdata(sym_rdata),
    .queue_rdata(q_rdata),
    .status(bist_status)
  );

  ksg_tap u_tap (
    .tck(tap_tck),
    .trst_n(tap_trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_status(bist_status),
    .bist_request(bist_request)
  );

endmodule
