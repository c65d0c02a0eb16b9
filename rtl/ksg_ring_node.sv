// Configuration ring node on ring_clk. Every word passes an input register
// and an output register, which gives the two-cycle latency. On its way a
// header gets its hop count or served bit changed, and the data word of a
// frame served here is replaced by the register read or stored into the
// register written. Account writes and counter snapshots go to the core as
// toggles with the data held until the core answers, and a core reset seen in
// between ends the transfer. A ring reset alone moves neither request toggle.
module ksg_ring_node #(
  parameter int KILL_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  // ring
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  // to the core clock domain
  output logic acct_request,
  output logic [11:0] acct_index_held,
  output logic [13:0] acct_value,
  output logic snap_request,

  // from the core clock domain
  input  logic acct_done,
  input  logic snap_done,
  input  logic core_ready,
  input  logic core_reset,
  input  logic [511:0] snapshot
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SCRATCH = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_ACCT_INDEX = 10'h004;
  localparam logic [9:0] ADDR_ACCT_VALUE = 10'h005;
  localparam logic [9:0] ADDR_CONFIG = 10'h006;
  localparam logic [9:0] ADDR_SNAP = 10'h008;
  localparam logic [15:0] NODE_ID = 16'h4B53;

  logic in_valid;
  logic [15:0] in_data;
  logic expect_data;
  logic in_header;
  logic in_payload;
  logic [15:0] header_out;
  logic frame_serve;
  logic frame_write;
  logic [9:0] frame_addr;
  logic serve_read;
  logic serve_write;
  logic [15:0] read_value;
  logic [15:0] count_half;
  logic count_addr;
  logic [3:0] core_sync;
  logic acct_done_sync;
  logic snap_done_sync;
  logic core_ready_sync;
  logic core_reset_sync;
  logic acct_done_seen;
  logic snap_done_seen;
  logic [15:0] scratch;
  logic [11:0] acct_index;
  logic acct_busy;
  logic snap_busy;
  logic snap_held;
  logic error_dropped;
  logic error_lost;
  logic write_acct_value;
  logic write_snap;
  logic acct_start;
  logic acct_finish;
  logic snap_start;
  logic snap_finish;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // frame position: a valid word is a header unless the word before was one
  assign in_header = in_valid && !expect_data;
  assign in_payload = in_valid && expect_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= in_header;
    end
  end

  // header on its way: served here, counted down, or passed unchanged
  always_comb begin
    header_out = in_data;
    if (!in_data[15] && in_data[13:10] == 4'd0) begin
      header_out[15] = 1'b1;
    end else if (!in_data[15]) begin
      header_out[13:10] = in_data[13:10] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_serve <= 1'b0;
    end else begin
      frame_serve <= in_header && !in_data[15] && in_data[13:10] == 4'd0;
    end
    frame_write <= in_data[14];
    frame_addr <= in_data[9:0];
  end

  assign serve_read = in_payload && frame_serve && !frame_write;
  assign serve_write = in_payload && frame_serve && frame_write;

  // Output register. A header leaves only if the next word is valid too, so
  // the raw ring_in_valid is used here beside the input register: a lone word
  // is dropped without giving up the two-cycle latency.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_payload || (in_header && ring_in_valid);
    end
    if (in_header) begin
      ring_out_data <= header_out;
    end else if (serve_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // COUNT at 0x010 to 0x02F, halves of the held snapshot
  assign count_addr = frame_addr[9:6] == 4'd0 && frame_addr[5] != frame_addr[4];
  assign count_half = snapshot[16*{frame_addr[5], frame_addr[3:0]} +: 16];

  // register read
  always_comb begin
    case (frame_addr)
      ADDR_ID: read_value = NODE_ID;
      ADDR_SCRATCH: read_value = scratch;
      ADDR_STATUS: read_value = {13'd0, snap_busy, acct_busy, core_ready_sync};
      ADDR_ERROR: read_value = {14'd0, error_lost, error_dropped};
      ADDR_ACCT_INDEX: read_value = {4'd0, acct_index};
      ADDR_ACCT_VALUE: read_value = {2'd0, acct_value};
      ADDR_CONFIG: read_value = 16'(KILL_SLOTS);
      default: begin
        // the snapshot is read only while it is held
        if (count_addr && snap_held && !snap_busy) begin
          read_value = count_half;
        end else begin
          read_value = '0;
        end
      end
    endcase
  end

  // core state and answers
  ksg_sync #(
    .WIDTH(4)
  ) u_core_sync (
    .clk(clk),
    .d({core_reset, core_ready, snap_done, acct_done}),
    .q(core_sync)
  );

  assign core_reset_sync = core_sync[3];
  assign core_ready_sync = core_sync[2];
  assign snap_done_sync = core_sync[1];
  assign acct_done_sync = core_sync[0];

  // A core reset drops the transfer in flight. The core's done toggles keep
  // their value through its reset, so only a real answer reads as one.
  always_ff @(posedge clk) begin
    acct_done_seen <= acct_done_sync;
    snap_done_seen <= snap_done_sync;
  end

  // register writes
  assign write_acct_value = serve_write && frame_addr == ADDR_ACCT_VALUE;
  assign write_snap = serve_write && frame_addr == ADDR_SNAP;
  // The reset term covers a cycle in which the two synchronizers disagree.
  // Without it ACCT_INDEX would move for a write that is never sent.
  assign acct_start = write_acct_value && !acct_busy && core_ready_sync && !core_reset_sync;
  assign acct_finish = acct_done_sync != acct_done_seen;
  assign snap_start = write_snap && !snap_busy;
  assign snap_finish = snap_done_sync != snap_done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (serve_write && frame_addr == ADDR_SCRATCH) begin
      scratch <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acct_index <= '0;
      acct_value <= '0;
    end else if (acct_start) begin
      acct_index <= acct_index + 12'd1;
      acct_value <= in_data[13:0];
    end else if (serve_write && frame_addr == ADDR_ACCT_INDEX) begin
      acct_index <= in_data[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (acct_start) begin
      acct_index_held <= acct_index;
    end
  end

  // error bits, a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      error_dropped <= 1'b0;
      error_lost <= 1'b0;
    end else begin
      if (write_acct_value && !acct_start) begin
        error_dropped <= 1'b1;
      end else if (serve_write && frame_addr == ADDR_ERROR && in_data[0]) begin
        error_dropped <= 1'b0;
      end
      if (acct_busy && core_reset_sync) begin
        error_lost <= 1'b1;
      end else if (serve_write && frame_addr == ADDR_ERROR && in_data[1]) begin
        error_lost <= 1'b0;
      end
    end
  end

  // account write handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      acct_busy <= 1'b0;
    end else if (core_reset_sync) begin
      acct_busy <= 1'b0;
    end else if (acct_start) begin
      acct_busy <= 1'b1;
    end else if (acct_finish) begin
      acct_busy <= 1'b0;
    end
  end

  // snapshot handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_busy <= 1'b0;
    end else if (core_reset_sync) begin
      snap_busy <= 1'b0;
    end else if (snap_start) begin
      snap_busy <= 1'b1;
    end else if (snap_finish) begin
      snap_busy <= 1'b0;
    end
  end

  // The request toggles move only with a request, and are cleared only while
  // both clock domains are in reset, as at power-on.
  always_ff @(posedge clk) begin
    if (rst && core_reset_sync) begin
      acct_request <= 1'b0;
      snap_request <= 1'b0;
    end else if (!rst && !core_reset_sync) begin
      if (acct_start) begin
        acct_request <= !acct_request;
      end
      if (snap_start) begin
        snap_request <= !snap_request;
      end
    end
  end

  // The snapshot registers sit in the core, so a ring reset hides them until the next snapshot
  always_ff @(posedge clk) begin
    if (rst || core_reset_sync) begin
      snap_held <= 1'b0;
    end else if (snap_busy && snap_finish) begin
      snap_held <= 1'b1;
    end
  end

endmodule
