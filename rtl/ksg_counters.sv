// Event counters of the core, their snapshot for the configuration ring, and
// the core side of the ring's two toggle handshakes. Events are registered
// and added to sixteen 32-bit wrapping counters. A change of the ring's
// snapshot toggle copies the counters into the snapshot registers, which
// takes four cycles, and then answers. A change of the account toggle takes
// the ring's held index and value to the kill manager, whose done goes back
// to the ring unless a ring reset came in between. A reset of one side
// moves no toggle, so neither side can read the other's reset as an event.
module ksg_counters (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // events
  input  logic ev_order,
  input  logic ev_accept,
  input  logic ev_reject,
  input  logic ev_kill,
  input  logic ev_release,
  input  logic ev_drop,
  input  logic [3:0] ev_cancel,
  input  logic [2:0] ev_retire,
  input  logic ev_handle_busy,
  input  logic ev_pass,
  input  logic ev_flush,
  input  logic [3:0] ev_stale,
  input  logic [3:0] ev_queue_full,

  // held snapshot, read by the ring
  output logic [511:0] snapshot,

  // ring handshakes, inputs from the ring clock domain
  input  logic ring_rst,
  input  logic snap_request,
  output logic snap_done,
  input  logic acct_request,
  input  logic [11:0] acct_index,
  input  logic [13:0] acct_value,
  output logic acct_done,
  output logic core_ready,
  output logic core_reset,

  // account writes to the kill manager
  output logic cfg_acct_valid,
  output logic [11:0] cfg_acct_index,
  output logic [7:0] cfg_acct_desk,
  output logic [5:0] cfg_acct_firm,
  input  logic cfg_acct_done,
  input  logic init_done
);

  localparam int COUNTERS = 16;

  // over three ring cycles
  localparam logic [3:0] RESET_STRETCH = 4'd15;

  logic [2:0] increment [COUNTERS];
  // Packed, since its bytes are clocked by four different gates, and an array
  // written on several clocks stays an unmapped memory in sign-off's RTL reader.
  logic [COUNTERS-1:0][3:0][7:0] count;
  logic [2:0] carry [COUNTERS];
  logic [3:0] snap_step;
  logic [2:0] ring_sync;
  logic ring_reset_seen;
  logic snap_request_sync;
  logic acct_request_sync;
  logic [1:0] quiet;
  logic window;
  logic snap_seen;
  logic snap_take;
  logic acct_seen;
  logic acct_take;
  logic acct_pending;
  logic acct_report;
  logic [3:0] reset_hold;

  // event registers
  always_ff @(posedge clk) begin
    increment[0] <= {2'd0, ev_order};
    increment[1] <= {2'd0, ev_accept};
    increment[2] <= {2'd0, ev_reject};
    increment[3] <= {2'd0, ev_kill};
    increment[4] <= {2'd0, ev_release};
    increment[5] <= {2'd0, ev_drop};
    for (int port = 0; port < 4; port++) begin
      increment[6+port] <= {2'd0, ev_cancel[port]};
    end
    increment[10] <= ev_retire;
    increment[11] <= {2'd0, ev_handle_busy};
    increment[12] <= {2'd0, ev_pass};
    increment[13] <= {2'd0, ev_flush};
    increment[14] <= 3'(ev_stale[0]) + 3'(ev_stale[1]) + 3'(ev_stale[2]) + 3'(ev_stale[3]);
    increment[15] <= 3'(ev_queue_full[0]) + 3'(ev_queue_full[1]) + 3'(ev_queue_full[2]) + 3'(ev_queue_full[3]);
  end

  // Each counter is four bytes with the carries between them registered, to
  // keep the adders short. A carry reaches byte k k cycles late, so a
  // snapshot takes byte k k cycles after the request.
  logic [8:0] sum [COUNTERS][4];
  logic [2:0] carry_any;

  always_comb begin
    carry_any = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      sum[i][0] = 9'(count[i][0]) + 9'(increment[i]);
      for (int k = 1; k < 4; k++) begin
        sum[i][k] = 9'(count[i][k]) + 9'(carry[i][k-1]);
      end
      carry_any = carry_any | carry[i];
    end
  end

  // The carries stay on the free clock, because a carry set at one edge must
  // fall back to 0 at the next.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        carry[i] <= '0;
      end else begin
        carry[i] <= {sum[i][2][8], sum[i][1][8], sum[i][0][8]};
      end
    end
  end

  // The low bytes of the order, accept, reject and retire counters count in
  // most cycles of the peak and stay on the free clock. The low bytes of the
  // other twelve share a gate that opens with any of their increments, and
  // byte k of all counters is clocked only with a carry into byte k. A closed
  // gate holds a byte, which is what its adder gives without an increment or
  // a carry.
  localparam logic [COUNTERS-1:0] BUSY_COUNTERS = 16'b0000_0100_0000_0111;

  logic rare_increment;

  always_comb begin
    rare_increment = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (!BUSY_COUNTERS[i]) begin
        rare_increment = rare_increment || increment[i] != 3'd0;
      end
    end
  end

  logic rare_clk;

  ksg_clock_gate u_low_gate (
    .clk(clk),
    .enable(rare_increment || rst),
    .test_enable(scan_en),
    .gated_clk(rare_clk)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_low_byte
    if (BUSY_COUNTERS[i]) begin : g_free
      always_ff @(posedge clk) begin
        if (rst) begin
          count[i][0] <= '0;
        end else begin
          count[i][0] <= sum[i][0][7:0];
        end
      end
    end else begin : g_gated
      always_ff @(posedge rare_clk) begin
        if (rst) begin
          count[i][0] <= '0;
        end else begin
          count[i][0] <= sum[i][0][7:0];
        end
      end
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_high_byte
    logic byte_clk;

    ksg_clock_gate u_gate (
      .clk(clk),
      .enable(carry_any[k-1] || rst),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
      always_ff @(posedge byte_clk) begin
        if (rst) begin
          count[i][k] <= '0;
        end else begin
          count[i][k] <= sum[i][k][7:0];
        end
      end
    end
  end

  // ring requests
  ksg_sync #(
    .WIDTH(3)
  ) u_ring_sync (
    .clk(clk),
    .d({ring_rst, snap_request, acct_request}),
    .q(ring_sync)
  );

  assign ring_reset_seen = ring_sync[2];
  assign snap_request_sync = ring_sync[1];
  assign acct_request_sync = ring_sync[0];

  // Around either reset the last-seen toggles follow the synchronized ones,
  // so a request sent before the ring saw a core reset is dropped. The
  // window stays open while the ring is told of the reset and two cycles
  // after, since the ring can flip a request until its synchronizer shows it.
  always_ff @(posedge clk) begin
    quiet <= {quiet[0], rst || core_reset || ring_reset_seen};
  end

  assign window = rst || core_reset || ring_reset_seen || quiet != 2'b00;

  // snapshot
  always_ff @(posedge clk) begin
    snap_seen <= snap_request_sync;
  end

  assign snap_take = snap_request_sync != snap_seen && !window;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_step <= '0;
    end else begin
      snap_step <= {snap_step[2:0], snap_take};
    end
  end

  // The done toggles move only with an answer, and are cleared only while
  // both clock domains are in reset, as at power-on.
  always_ff @(posedge clk) begin
    if (rst && ring_reset_seen) begin
      snap_done <= 1'b0;
    end else if (snap_step[3] && !rst) begin
      snap_done <= !snap_done;
    end
  end

  // One gate for each byte column of the snapshot. It opens exactly when the
  // column is reset or taken, so the registers need no hold path.
  for (genvar k = 0; k < 4; k++) begin : g_snapshot
    logic column_clk;

    ksg_clock_gate u_gate (
      .clk(clk),
      .enable(snap_step[k] || rst),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
      always_ff @(posedge column_clk) begin
        if (rst) begin
          snapshot[32*i+8*k +: 8] <= '0;
        end else begin
          snapshot[32*i+8*k +: 8] <= count[i][k];
        end
      end
    end
  end

  // account write, one at a time
  assign acct_take = acct_request_sync != acct_seen && !window && !acct_pending;

  always_ff @(posedge clk) begin
    if (window || acct_take) begin
      acct_seen <= acct_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acct_pending <= 1'b0;
    end else if (acct_take) begin
      acct_pending <= 1'b1;
    end else if (cfg_acct_done) begin
      acct_pending <= 1'b0;
    end
  end

  // a write taken before a ring reset completes here but is not reported
  always_ff @(posedge clk) begin
    if (window) begin
      acct_report <= 1'b0;
    end else if (acct_take) begin
      acct_report <= 1'b1;
    end else if (cfg_acct_done) begin
      acct_report <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && ring_reset_seen) begin
      acct_done <= 1'b0;
    end else if (cfg_acct_done && acct_report && !window) begin
      acct_done <= !acct_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_acct_valid <= 1'b0;
    end else begin
      cfg_acct_valid <= acct_take;
    end
  end

  // held ring data, stable since before the toggle moved
  logic acct_clk;

  ksg_clock_gate u_acct_gate (
    .clk(clk),
    .enable(acct_take || rst),
    .test_enable(scan_en),
    .gated_clk(acct_clk)
  );

  always_ff @(posedge acct_clk) begin
    if (acct_take) begin
      cfg_acct_index <= acct_index;
      cfg_acct_desk <= acct_value[7:0];
      cfg_acct_firm <= acct_value[13:8];
    end
  end

  // Core state for the ring. The reset flag is stretched so that the slower
  // ring clock samples even a one-cycle core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_hold <= RESET_STRETCH;
    end else if (reset_hold != 4'd0) begin
      reset_hold <= reset_hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_reset <= rst || reset_hold != 4'd0;
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

endmodule
