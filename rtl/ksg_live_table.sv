// Live-order table: eight banks with their handle states, the retire ports, the handle check,
// the write-buffer throttle and flushes, and the read path that feeds the sweeper.
// Each pair of banks runs on the root of its own shift group (clk_pair), and the retire ports, the
// handle check, the emitters' row fetch and the sweep issue and read stages run on clk.
module ksg_live_table
  import ksg_pkg::*;
(
  input  logic clk,
  input  logic [3:0] clk_pair,
  input  logic rst,
  input  logic scan_en,
  input  logic init_done,

  // retire ports
  input  logic [3:0] ret_valid,
  // bits 15:13 of every retire word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // verdict pipeline
  input  logic acc_valid,
  input  logic [10:0] acc_handle,
  // entry bits above the side bit are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] acc_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] chk_handle,
  output logic chk_busy,
  input  logic [3:0] inflight_valid,
  input  logic [11:0] inflight_bank,
  output logic wbuf_throttle,

  // sweeper
  input  logic sw_issue,
  input  logic sw_read,
  input  logic [7:0] sw_row,
  input  logic [7:0] sw_row_next,
  input  logic [3:0] sw_rescan,
  output logic sw_hold,
  output logic rd_valid,
  output logic [7:0] rd_row,
  output logic [7:0] rd_live,
  output logic [8*(ENT_PORT_LSB+2)-1:0] rd_entry,
  output logic [31:0] rd_owed,
  output logic [3:0] ret_apply,
  output logic [43:0] ret_handle,
  input  logic mt_valid,
  input  logic [7:0] mt_row,
  input  logic [7:0] mt_mask,

  // cancel ports
  input  logic [3:0] cx_valid,
  input  logic [43:0] cx_handle,
  input  logic [3:0] fetch_req,
  input  logic [31:0] fetch_row,
  output logic [3:0] fetch_grant,
  output logic [3:0] fetch_valid,
  output logic [31:0] fetch_state,

  // bank macros
  output logic [7:0] bank_ce,
  output logic [7:0] bank_we,
  output logic [63:0] bank_addr,
  output logic [511:0] bank_wdata,
  input  logic [511:0] bank_rdata,

  // events
  output logic [2:0] ev_retire,
  output logic ev_flush
);

  localparam int SWEEP_BITS = ENT_PORT_LSB + 2;

  // retire pin registers
  logic [3:0] ret_valid_q;
  logic [1:0] ret_kind_q [4];
  logic [10:0] ret_handle_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      ret_handle_q[i] <= ret_data[16 * i +: 11];
      ret_kind_q[i] <= ret_data[16 * i + 11 +: 2];
    end
  end

  // The order on the output register is applied one edge ahead of a retire taken at the edge
  // that samples it. Such a retire names the handle's earlier order, so the acceptance keeps it.
  logic acc_valid_q;
  logic [10:0] acc_handle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_handle_q <= acc_handle;
  end

  // kinds 0 to 2 free a handle, and nothing is retired before the tables are initialized
  logic [3:0] ret_taken;

  for (genvar i = 0; i < 4; i++) begin : g_retire
    assign ret_taken[i] = ret_valid_q[i] && ret_kind_q[i] != 2'd3 && init_done;
    assign ret_apply[i] = ret_taken[i] && !(acc_valid_q && acc_handle_q == ret_handle_q[i]);
    assign ret_handle[11 * i +: 11] = ret_handle_q[i];
  end

  // sweep issue control
  logic hold_q;
  logic issue;
  logic issue_read;
  logic [7:0] ahead_row;
  logic [255:0] row_line;
  logic [255:0] ahead_line;

  assign issue = sw_issue && !hold_q;
  assign issue_read = issue && sw_read;
  assign ahead_row = issue ? sw_row_next : sw_row;
  assign sw_hold = hold_q;

  // the next row's line is the current row's line rotated by one
  assign row_line = 256'(1) << sw_row;
  assign ahead_line = issue ? {row_line[254:0], row_line[255]} : row_line;

  logic issue_valid_q;
  logic [7:0] issue_row_q;
  logic read_valid_q;
  logic [7:0] read_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      read_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_row_q <= sw_row;
    read_row_q <= issue_row_q;
  end

  assign rd_valid = read_valid_q;
  assign rd_row = read_row_q;

  // row fetch for the emitters: one port a cycle, granted round robin, read in the next cycle
  logic [1:0] turn_q;
  logic [7:0] fetch_row_q;

  always_comb begin
    fetch_grant = '0;
    for (int k = 3; k >= 0; k--) begin
      if (fetch_req[2'(turn_q + 2'(k))]) begin
        fetch_grant = 4'b0001 << 2'(turn_q + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= '0;
      fetch_valid <= '0;
    end else begin
      fetch_valid <= fetch_grant;
      for (int p = 0; p < 4; p++) begin
        if (fetch_grant[p]) begin
          turn_q <= 2'(p + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fetch_grant[p]) begin
        fetch_row_q <= fetch_row[8 * p +: 8];
      end
    end
  end

  // one-hot rows of the lookups
  logic [255:0] chk_line;
  logic [255:0] fetch_line;

  assign chk_line = 256'(1) << chk_handle[10:3];
  assign fetch_line = 256'(1) << fetch_row_q;

  // banks
  logic [7:0] bank_chk;
  logic [3:0] bank_owed [8];
  logic [2:0] bank_count [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_clk;

    assign bank_clk = clk_pair[b / 2];

    ksg_live_bank #(
      .BANK(b)
    ) u_bank (
      .clk(bank_clk),
      .rst(rst),
      .scan_en(scan_en),
      .acc_valid(acc_valid),
      .acc_handle(acc_handle),
      .acc_entry(acc_entry[ENT_SIDE_BIT:0]),
      .ret_apply(ret_apply),
      .ret_handle(ret_handle),
      .mt_valid(mt_valid),
      .mt_row(mt_row),
      .mt_hit(mt_mask[b]),
      .cx_valid(cx_valid),
      .cx_handle(cx_handle),
      .chk_line(chk_line),
      .chk_busy(bank_chk[b]),
      .fetch_line(fetch_line),
      .fetch_state(fetch_state[4 * b +: 4]),
      .ahead_line(ahead_line),
      .ahead_row(ahead_row),
      .issue(issue),
      .issue_read(issue_read),
      .issue_row(sw_row),
      .rescan(sw_rescan),
      .read_row(issue_row_q),
      .read_live(rd_live[b]),
      .read_owed(bank_owed[b]),
      .read_entry(rd_entry[SWEEP_BITS * b +: SWEEP_BITS]),
      .count(bank_count[b]),
      .bank_ce(bank_ce[b]),
      .bank_we(bank_we[b]),
      .bank_addr(bank_addr[8 * b +: 8]),
      .bank_wdata(bank_wdata[64 * b +: 64]),
      .bank_rdata(bank_rdata[64 * b +: 64])
    );

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign rd_owed[8 * p + b] = bank_owed[b][p];
    end
  end

  // handle check: busy after this edge's retires and acceptance
  logic chk_retired;

  always_comb begin
    chk_retired = 1'b0;
    for (int i = 0; i < 4; i++) begin
      chk_retired = chk_retired | (ret_apply[i] && ret_handle_q[i] == chk_handle);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_busy <= 1'b0;
    end else begin
      chk_busy <= (acc_valid && acc_handle == chk_handle) || (bank_chk[chk_handle[2:0]] && !chk_retired);
    end
  end

  // write-buffer fill: buffered entries plus orders in flight to each bank
  logic [7:0] crowded;
  logic [7:0] urgent;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] fill;
      fill = 4'(bank_count[b]) + 4'(acc_valid && acc_handle[2:0] == 3'(b));
      for (int i = 0; i < 4; i++) begin
        fill = fill + 4'(inflight_valid[i] && inflight_bank[3 * i +: 3] == 3'(b));
      end
      crowded[b] = fill >= 4'd3;
      urgent[b] = bank_count[b] == 3'd4 || (bank_count[b] != 3'd0 && crowded[b]);
    end
  end

  assign wbuf_throttle = crowded != '0;

  // flush: hold the sweep row one cycle so that every buffer writes, at most one cycle in four
  logic [1:0] gap_q;
  logic flush;

  assign flush = sw_read && gap_q == 2'd0 && urgent != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      gap_q <= '0;
      ev_flush <= 1'b0;
    end else begin
      hold_q <= flush;
      if (flush) begin
        gap_q <= 2'd3;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
      ev_flush <= hold_q && sw_issue && sw_read;
    end
  end

  // retire events, every retire of kinds 0 to 2
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_retire <= '0;
    end else begin
      ev_retire <= 3'(ret_taken[0]) + 3'(ret_taken[1]) + 3'(ret_taken[2]) + 3'(ret_taken[3]);
    end
  end

  a_flush_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !hold_q || !($past(hold_q) || $past(hold_q, 2) || $past(hold_q, 3)));

endmodule
