// March C- memory BIST of all fourteen macros in parallel. One address
// counter takes every macro through the six March elements, one read or write
// a cycle, and a macro of fewer than 256 words sits out the addresses it
// lacks. Read data is compared in the cycle after the read, and a mismatch
// sets that macro's fail bit. A start is a rising edge of the TAP's request.
// A TAP reset can only lower the request, so it never makes a start, and a
// rising edge within two cycles of a core or TAP reset is dropped.
module ksg_mbist (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic tap_trst_n,
  input  logic tap_request,
  output logic bist_busy,
  output logic bist_ce,
  output logic bist_symbol_ce,
  output logic bist_we,
  output logic bist_queue_wen,
  output logic bist_queue_ren,
  output logic [7:0] bist_addr,
  output logic bist_data,
  input  logic [511:0] bank_rdata,
  input  logic [255:0] account_rdata,
  input  logic [255:0] symbol_rdata,
  input  logic [255:0] queue_rdata,
  output logic [16:0] status
);

  localparam int MACROS = 14;

  // Done follows the last compare by three cycles, so that no synchronizer
  // in the TAP can see done before the fail bits.
  localparam logic [7:0] DRAIN_CYCLES = 8'd3;

  typedef enum logic [2:0] {
    UP_WRITE_ZERO,
    UP_READ_ZERO,
    UP_READ_ONE,
    DOWN_READ_ZERO,
    DOWN_READ_ONE,
    UP_FINAL_READ,
    DRAIN
  } element_t;

  element_t element;
  element_t element_next;
  logic [7:0] addr_next;
  logic [7:0] addr_step;
  logic addr_last;
  logic descending;
  logic address_hold;
  logic hold_next;
  logic two_op;
  logic turnaround;
  logic we_next;
  logic data_next;
  logic finish;
  logic [1:0] tap_sync;
  logic request_seen;
  logic [1:0] quiet;
  logic start;
  logic check_main;
  logic check_symbol;
  logic check_queue;
  logic check_data;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail;
  logic fail_any;
  logic done;

  // start request from the TAP
  ksg_sync #(
    .WIDTH(2)
  ) u_tap_sync (
    .clk(clk),
    .d({tap_trst_n, tap_request}),
    .q(tap_sync)
  );

  always_ff @(posedge clk) begin
    quiet <= {quiet[0], rst || !tap_sync[1]};
    request_seen <= tap_sync[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= tap_sync[0] && !request_seen && tap_sync[1] && quiet == 2'b00 && !bist_busy;
    end
  end

  // next operation of the March sequence
  assign addr_step = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
  assign addr_last = bist_addr == (descending ? 8'h00 : 8'hFF);
  assign addr_next = address_hold ? bist_addr : addr_step;
  assign two_op = element inside {UP_READ_ZERO, UP_READ_ONE, DOWN_READ_ZERO, DOWN_READ_ONE};
  assign turnaround = element == UP_READ_ONE || element == DOWN_READ_ONE;

  // Whether the operation after the next one keeps its address. It is
  // registered a cycle ahead so that the address adder starts from flops.
  assign hold_next = (element == UP_WRITE_ZERO && addr_last)
                     || (two_op && bist_we && !(element == DOWN_READ_ONE && addr_last))
                     || (two_op && !bist_we && addr_last && turnaround);

  always_comb begin
    element_next = element;
    we_next = 1'b0;
    data_next = !bist_data;
    finish = 1'b0;
    case (element)
      UP_WRITE_ZERO: begin
        we_next = !addr_last;
        data_next = 1'b0;
        if (addr_last) begin
          element_next = UP_READ_ZERO;
        end
      end
      UP_READ_ZERO, UP_READ_ONE, DOWN_READ_ZERO, DOWN_READ_ONE: begin
        if (!bist_we) begin
          we_next = 1'b1;
        end else if (addr_last) begin
          element_next = element_t'(element + 3'd1);
          data_next = bist_data;
        end
      end
      UP_FINAL_READ: begin
        data_next = 1'b0;
        if (addr_last) begin
          element_next = DRAIN;
        end
      end
      default: begin
        finish = bist_addr == DRAIN_CYCLES;
      end
    endcase
  end

  // Operation registers. They change only with a reset, a start or while
  // busy, which is the whole enable of their gate, so they need no hold path.
  logic operation_clk;

  ksg_clock_gate u_operation_gate (
    .clk(clk),
    .enable(start || bist_busy || rst),
    .test_enable(scan_en),
    .gated_clk(operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      element <= UP_WRITE_ZERO;
      descending <= 1'b0;
      address_hold <= 1'b0;
      bist_addr <= '0;
      bist_we <= 1'b0;
      bist_data <= 1'b0;
      bist_ce <= 1'b0;
    end else if (start) begin
      bist_busy <= 1'b1;
      element <= UP_WRITE_ZERO;
      descending <= 1'b0;
      address_hold <= 1'b0;
      bist_addr <= '0;
      bist_we <= 1'b1;
      bist_data <= 1'b0;
      bist_ce <= 1'b1;
    end else begin
      bist_busy <= !finish;
      element <= element_next;
      descending <= element_next == DOWN_READ_ZERO || element_next == DOWN_READ_ONE;
      address_hold <= hold_next;
      bist_addr <= addr_next;
      bist_we <= we_next;
      bist_data <= data_next;
      bist_ce <= element_next != DRAIN;
    end
  end

  // the symbol table has 64 words and the cancel queues 128
  assign bist_symbol_ce = bist_ce && bist_addr[7:6] == 2'b00;
  assign bist_queue_wen = bist_ce && !bist_addr[7] && bist_we;
  assign bist_queue_ren = bist_ce && !bist_addr[7] && !bist_we;

  // read data is valid the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      check_main <= 1'b0;
      check_symbol <= 1'b0;
      check_queue <= 1'b0;
    end else begin
      check_main <= bist_ce && !bist_we;
      check_symbol <= bist_symbol_ce && !bist_we;
      check_queue <= bist_queue_ren;
    end
    check_data <= bist_data;
  end

  // Compare against the solid background: the word must be all ones or all
  // zeros, so each word is reduced first and the expected value picks the
  // reduction, which keeps check_data off the 1,280 data bits.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch[i] = check_main && (check_data ? bank_rdata[64*i +: 64] != '1 : bank_rdata[64*i +: 64] != '0);
    end
    mismatch[8] = check_main && (check_data ? account_rdata != '1 : account_rdata != '0);
    mismatch[9] = check_symbol && (check_data ? symbol_rdata != '1 : symbol_rdata != '0);
    for (int i = 0; i < 4; i++) begin
      mismatch[10+i] = check_queue && (check_data ? queue_rdata[64*i +: 64] != '1 : queue_rdata[64*i +: 64] != '0);
    end
  end

  // Status, held until the next start or core reset. A fail bit can only be
  // set in a compare cycle, so the gate opens on the compares, the finish, a
  // start or the reset.
  logic status_clk;

  ksg_clock_gate u_status_gate (
    .clk(clk),
    .enable(check_main || check_symbol || check_queue || finish || start || rst),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst || start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      done <= done || finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail_any <= 1'b0;
    end else begin
      fail_any <= fail != '0;
    end
  end

  assign status = {fail, fail_any, done, bist_busy};

  // the TAP may sample the status in any cycle after done rises
  a_status_whole: assert property (@(posedge clk) disable iff (rst !== 1'b0) !done || fail_any == (fail != '0));

endmodule
